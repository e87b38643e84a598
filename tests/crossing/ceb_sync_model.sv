`timescale 1ps/1ps
module ceb_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  localparam longint METASTABLE_WINDOW = 150;

  // destination period, measured
  longint period = 8000;
  longint last_edge = 0;

  always @(posedge clk) begin
    if (last_edge != 0) period = $time - last_edge;
    last_edge = $time;
  end

  // with +skew=1 the flush phase bits take the longest wire and every other
  // bit the shortest, so a pointer arrives up to a cycle before the phase.
  // the phase synchronizers are found by their instance names.
  int skew = 0;
  logic phase_wire = 0;

  initial begin
    string name;
    name = $sformatf("%m");
    if (!$value$plusargs("skew=%d", skew)) skew = 0;
    for (int i = 0; i + 5 <= name.len(); i++) begin
      if (name.substr(i, i + 4) == "phase") phase_wire = 1;
    end
  end

  // each bit on its own wire, with a random delay below the destination period
  logic [WIDTH-1:0] wire_value;
  longint wire_change [WIDTH];
  longint scheduled [WIDTH];

  for (genvar i = 0; i < WIDTH; i++) begin : gen_bit
    initial begin
      wire_value[i] = data_in[i];
      wire_change[i] = 0;
      scheduled[i] = 0;
    end

    always @(data_in[i]) begin
      longint arrival;
      if (skew != 0) begin
        arrival = $time + (phase_wire ? period - 200 : 0);
      end else begin
        arrival = $time + longint'($urandom_range(0, 32'(period - 200)));
      end
      if (arrival <= scheduled[i]) arrival = scheduled[i] + 1;
      scheduled[i] = arrival;
      wire_value[i] <= #(arrival - $time) data_in[i];
    end

    always @(wire_value[i]) begin
      wire_change[i] = $time;
    end
  end

  // a bit that changed within the metastability window is captured as a random value
  logic [WIDTH-1:0] sync_stage1;
  logic [WIDTH-1:0] sync_stage2;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sync_stage1 <= '0;
      sync_stage2 <= '0;
    end else begin
      for (int i = 0; i < WIDTH; i++) begin
        if ($time - wire_change[i] < METASTABLE_WINDOW) begin
          sync_stage1[i] <= 1'($urandom);
        end else begin
          sync_stage1[i] <= wire_value[i];
        end
      end
      sync_stage2 <= sync_stage1;
    end
  end

  assign data_out = sync_stage2;

endmodule
