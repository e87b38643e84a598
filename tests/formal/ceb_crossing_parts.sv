module ceb_crossing_parts #(
  parameter int PART = 0,
  parameter logic [2:0] CHECKS = 3'b011,
  parameter int OPEN_EDGES = 3,
  parameter int MARK_SLOT = -1,
  parameter int POINTERS = 0,
  parameter bit CHECK_BOUND = 0,
  parameter int FLUSH_BOUND = 28,
  parameter int EVT_PERIOD = 4,
  parameter int LINK_PERIOD = 4
) (
  input logic        formal_clock,
  input logic        clk_evt,
  input logic        clk_link,
  input logic        rst_evt_n,
  input logic        rst_link_n,
  input logic [29:0] capture_choice,
  input logic        write_valid,
  input logic        link_evt_ready,
  input logic        cmd_valid,
  input logic        read_ready,
  input logic        link_mark_choice,
  input logic        command_mark_choice,
  input logic        free_output_idle,
  input logic        free_evt_flush_active,
  input logic        free_evt_fifo_clear,
  input logic        free_link_flush_active,
  input logic        free_link_fifo_clear
);

  // the instance name is the scope that ceb_sync_formal reaches upwards for
  // the solver step, the clock edges and the capture choices
  ceb_crossing_parts_proof #(
    .PART        (PART),
    .CHECKS      (CHECKS),
    .OPEN_EDGES  (OPEN_EDGES),
    .MARK_SLOT   (MARK_SLOT),
    .POINTERS    (POINTERS),
    .CHECK_BOUND (CHECK_BOUND),
    .FLUSH_BOUND (FLUSH_BOUND),
    .EVT_PERIOD  (EVT_PERIOD),
    .LINK_PERIOD (LINK_PERIOD)
  ) ceb_crossing_proof (
    .*
  );

endmodule
