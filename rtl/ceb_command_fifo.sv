module ceb_command_fifo
  import ceb_pkg::*;
(
  input  logic                    clk_link,
  input  logic                    link_reset_n,
  input  logic                    link_fifo_clear,
  input  logic                    link_flush_active,
  input  logic [COMMAND_BITS-1:0] cmd_data,
  input  logic                    cmd_valid,
  output logic                    cmd_ready,

  input  logic                    clk_evt,
  input  logic                    evt_reset_n,
  input  logic                    evt_fifo_clear,
  input  logic                    evt_flush_active,
  output logic                    read_valid,
  output logic [COMMAND_BITS-1:0] read_data,
  input  logic                    read_ready,

  input  logic                    test_mode
);

  localparam int INDEX_BITS = $clog2(COMMAND_FIFO_DEPTH);
  localparam int POINTER_BITS = INDEX_BITS + 1;

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  // the pointers have no reset. they hold through a reset and are cleared
  // only by the flush, once the other side is known to be blocked.

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] write_gray_published;
  logic [POINTER_BITS-1:0] write_gray_seen;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_pointer_next;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_gray_seen;
  logic full;
  logic write_fire;

  // write side
  ceb_sync #(
    .WIDTH (POINTER_BITS)
  ) u_read_pointer_sync (
    .clk      (clk_link),
    .reset_n  (link_reset_n),
    .data_in  (read_gray),
    .data_out (read_gray_seen)
  );

  assign full = write_gray == {~read_gray_seen[POINTER_BITS-1:POINTER_BITS-2], read_gray_seen[POINTER_BITS-3:0]};
  assign cmd_ready = !link_flush_active && !full;
  assign write_fire = cmd_valid && cmd_ready;
  assign write_pointer_next = write_pointer + 1'b1;

  // the read side sees a word one cycle after it was written, and nothing
  // new once a flush has started, so a write cut short by the assertion of
  // rst_link_n is never published.
  always_ff @(posedge clk_link) begin
    if (link_fifo_clear) begin
      write_pointer <= '0;
      write_gray <= '0;
      write_gray_published <= '0;
    end else begin
      if (write_fire) begin
        write_pointer <= write_pointer_next;
        write_gray <= to_gray(write_pointer_next);
      end
      if (!link_flush_active) begin
        write_gray_published <= write_gray;
      end
    end
  end

  // storage, one clock gate per word
  logic [COMMAND_BITS-1:0] storage [COMMAND_FIFO_DEPTH];

  for (genvar word = 0; word < COMMAND_FIFO_DEPTH; word++) begin : gen_word
    logic word_enable;
    logic word_clock;
    logic [COMMAND_BITS-1:0] word_data;

    assign word_enable = write_fire && (write_pointer[INDEX_BITS-1:0] == INDEX_BITS'(word));

    ceb_clock_gate u_word_gate (
      .clk         (clk_link),
      .enable      (word_enable),
      .test_enable (test_mode),
      .gated_clk   (word_clock)
    );

    always_ff @(posedge word_clock) begin
      word_data <= cmd_data;
    end

    assign storage[word] = word_data;
  end

  // read side
  logic empty;

  ceb_sync #(
    .WIDTH (POINTER_BITS)
  ) u_write_pointer_sync (
    .clk      (clk_evt),
    .reset_n  (evt_reset_n),
    .data_in  (write_gray_published),
    .data_out (write_gray_seen)
  );

  assign empty = read_gray == write_gray_seen;
  assign read_valid = !evt_flush_active && !empty;
  assign read_data = storage[read_pointer[INDEX_BITS-1:0]];
  assign read_pointer_next = read_pointer + 1'b1;

  always_ff @(posedge clk_evt) begin
    if (evt_fifo_clear) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read_valid && read_ready) begin
      read_pointer <= read_pointer_next;
      read_gray <= to_gray(read_pointer_next);
    end
  end

endmodule
