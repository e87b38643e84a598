module ceb_sync #(
  parameter int WIDTH = 1,
  parameter bit DESTINATION_LINK = 0,
  parameter int CHOICE_OFFSET = 0
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // DESTINATION_LINK and CHOICE_OFFSET are set per instance by defparam in
  // ceb_crossing_proof. the registers below run on its formal_clock, one
  // update per solver step, and see the clock edges that it decodes.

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
  // a later edge that still takes the old value. the two can therefore
  // always share one solver step, and a bit takes its old or its new value
  // only at an edge in the step of its change.
  logic [WIDTH-1:0] previous_in;
  logic [WIDTH-1:0] changed;
  logic [WIDTH-1:0] capture;
  logic take;
  logic reset_previous;

  assign changed = previous_in ^ data_in;
  assign capture = (previous_in & ~changed) | (choice & changed);
  assign take = destination_edge && reset_n && reset_previous;

  logic [WIDTH-1:0] stage1_held;
  logic [WIDTH-1:0] stage2_held;
  logic [WIDTH-1:0] sync_stage1;
  logic [WIDTH-1:0] sync_stage2;

  assign sync_stage1 = !reset_n ? '0 : take ? capture : stage1_held;
  assign sync_stage2 = !reset_n ? '0 : take ? stage1_held : stage2_held;
  assign data_out = sync_stage2;

  // values that the source held at the capture, before and after its step
  logic [WIDTH-1:0] stage1_oldest_held;
  logic [WIDTH-1:0] stage1_newest_held;
  logic [WIDTH-1:0] stage2_oldest_held;
  logic [WIDTH-1:0] stage2_newest_held;
  logic [WIDTH-1:0] stage1_oldest;
  logic [WIDTH-1:0] stage1_newest;
  logic [WIDTH-1:0] held_oldest;
  logic [WIDTH-1:0] held_newest;

  assign stage1_oldest = !reset_n ? '0 : take ? previous_in : stage1_oldest_held;
  assign stage1_newest = !reset_n ? '0 : take ? data_in : stage1_newest_held;
  assign held_oldest = !reset_n ? '0 : take ? stage1_oldest_held : stage2_oldest_held;
  assign held_newest = !reset_n ? '0 : take ? stage1_newest_held : stage2_newest_held;

  // the flush phase is the upper two bits of the flush-state crossings
  logic [1:0] held_phase_oldest;
  logic [1:0] held_phase_newest;

  assign held_phase_oldest = held_oldest[WIDTH-1 -: 2];
  assign held_phase_newest = held_newest[WIDTH-1 -: 2];

  always_ff @(posedge ceb_crossing_proof.formal_clock) begin
    previous_in <= data_in;
    reset_previous <= reset_n;
    stage1_held <= sync_stage1;
    stage2_held <= sync_stage2;
    stage1_oldest_held <= stage1_oldest;
    stage1_newest_held <= stage1_newest;
    stage2_oldest_held <= held_oldest;
    stage2_newest_held <= held_newest;
  end

endmodule
