module ceb_sync #(
  parameter int WIDTH = 1,
  parameter bit DESTINATION_LINK = 0,
  parameter int CHOICE_OFFSET = 0,
  parameter int CROSSING_STEPS = 1
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // DESTINATION_LINK, CHOICE_OFFSET and CROSSING_STEPS are set per instance
  // by defparam in ceb_crossing_proof. the registers below run on its
  // formal_clock, one update per solver step, and see the clock edges that
  // it decodes.

  logic destination_edge;
  logic [WIDTH-1:0] choice;

  assign destination_edge = DESTINATION_LINK ? ceb_crossing_proof.link_edge : ceb_crossing_proof.evt_edge;
  assign choice = ceb_crossing_proof.capture_choice[CHOICE_OFFSET +: WIDTH];

  // instance wired to the clock that the defparam names
  always_comb begin
    assert (clk == (DESTINATION_LINK ? ceb_crossing_proof.clk_link : ceb_crossing_proof.clk_evt));
  end

  // first stage
  // the crossing bound is half the shorter period, and no clock phase is
  // shorter than that, so no edge of either clock falls between a change and
  // a later edge that still takes the old value. with free clocks the two
  // can therefore always share one solver step, and a bit takes its old or
  // its new value only at an edge in the step of its change. with fixed
  // periods a step is a fixed time, and a bit takes any value that it held
  // within the last CROSSING_STEPS steps, half the shorter period.
  logic [CROSSING_STEPS-1:0][WIDTH-1:0] history;
  logic [WIDTH-1:0] previous_in;
  logic [WIDTH-1:0] changed;
  logic [WIDTH-1:0] capture;
  logic take;
  logic reset_previous;

  assign previous_in = history[0];

  always_comb begin
    changed = previous_in ^ data_in;
    for (int k = 1; k < CROSSING_STEPS; k++) begin
      changed = changed | (history[k] ^ previous_in);
    end
  end

  assign capture = (previous_in & ~changed) | (choice & changed);
  assign take = destination_edge && reset_n && reset_previous;

  logic [WIDTH-1:0] stage1_held;
  logic [WIDTH-1:0] stage2_held;
  logic [WIDTH-1:0] sync_stage1;
  logic [WIDTH-1:0] sync_stage2;

  assign sync_stage1 = !reset_n ? '0 : take ? capture : stage1_held;
  assign sync_stage2 = !reset_n ? '0 : take ? stage1_held : stage2_held;
  assign data_out = sync_stage2;

  // values that the source held in the window of the capture, newest first.
  // a clocked step and a reset can both fall in one window.
  localparam int WINDOW_BITS = (CROSSING_STEPS + 1) * WIDTH;

  logic [WINDOW_BITS-1:0] window;
  logic [WINDOW_BITS-1:0] stage1_window_held;
  logic [WINDOW_BITS-1:0] stage2_window_held;
  logic [WINDOW_BITS-1:0] stage1_window;
  logic [WINDOW_BITS-1:0] held_window;

  assign window = {history, data_in};
  assign stage1_window = !reset_n ? '0 : take ? window : stage1_window_held;
  assign held_window = !reset_n ? '0 : take ? stage1_window_held : stage2_window_held;

  // the flush phase is the upper two bits of the flush-state crossings
  logic [2*(CROSSING_STEPS+1)-1:0] held_phases;

  always_comb begin
    for (int k = 0; k <= CROSSING_STEPS; k++) begin
      held_phases[2*k +: 2] = held_window[k*WIDTH + WIDTH - 2 +: 2];
    end
  end

  always_ff @(posedge ceb_crossing_proof.formal_clock) begin
    history[0] <= data_in;
    for (int k = 1; k < CROSSING_STEPS; k++) begin
      history[k] <= history[k-1];
    end
    reset_previous <= reset_n;
    stage1_held <= sync_stage1;
    stage2_held <= sync_stage2;
    stage1_window_held <= stage1_window;
    stage2_window_held <= held_window;
  end

endmodule
