// The kit's edge-triggered UDPs are evaluated as blocking logic in Verilator, so a flop's new
// value reaches the next flop on the same clock edge and register chains collapse in zero delay.
// These modules take the place of the three flop UDPs that the netlist's cells use, with
// nonblocking updates, and the defines keep the kit's own definitions out.

`define SKY130_FD_SC_HD__UDP_DFF_P_V
`define SKY130_FD_SC_HD__UDP_DFF_PR_V
`define SKY130_FD_SC_HD__UDP_DFF_PS_V

module sky130_fd_sc_hd__udp_dff$P (
  output reg Q,
  input      D,
  input      CLK
);

  always @(posedge CLK) Q <= D;

endmodule

module sky130_fd_sc_hd__udp_dff$PR (
  output reg Q,
  input      D,
  input      CLK,
  input      RESET
);

  always @(posedge CLK or posedge RESET)
    if (RESET) Q <= 1'b0;
    else Q <= D;

endmodule

module sky130_fd_sc_hd__udp_dff$PS (
  output reg Q,
  input      D,
  input      CLK,
  input      SET
);

  always @(posedge CLK or posedge SET)
    if (SET) Q <= 1'b1;
    else Q <= D;

endmodule
