module ceb_timebase
  import ceb_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  output logic [COARSE_BITS-1:0] timebase,
  output logic [COARSE_BITS-1:0] sample_time
);

  // sample_time trails timebase by one cycle: it is the coarse time of the hits that the input registers took at the last edge
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      timebase <= '0;
      sample_time <= '1;
    end else begin
      timebase <= timebase + COARSE_BITS'(1);
      sample_time <= timebase;
    end
  end

endmodule
