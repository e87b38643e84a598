module ceb_link_fifo
  import ceb_pkg::*;
(
  input  logic                 clk_evt,
  input  logic                 evt_reset_n,
  input  logic                 evt_fifo_clear,
  input  logic                 evt_flush_active,
  input  logic                 write_valid,
  input  logic [WORD_BITS-1:0] write_data,
  output logic                 write_ready,

  input  logic                 clk_link,
  input  logic                 link_reset_n,
  input  logic                 link_fifo_clear,
  input  logic                 link_flush_active,
  output logic [WORD_BITS-1:0] link_evt_data,
  output logic                 link_evt_valid,
  input  logic                 link_evt_ready,
  output logic                 output_idle,

  input  logic                 test_mode
);

  localparam int INDEX_BITS = $clog2(LINK_FIFO_DEPTH);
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
    .clk      (clk_evt),
    .reset_n  (evt_reset_n),
    .data_in  (read_gray),
    .data_out (read_gray_seen)
  );

  assign full = write_gray == {~read_gray_seen[POINTER_BITS-1:POINTER_BITS-2], read_gray_seen[POINTER_BITS-3:0]};
  assign write_ready = !evt_flush_active && !full;
  assign write_fire = write_valid && write_ready;
  assign write_pointer_next = write_pointer + 1'b1;

  // the read side sees a word one cycle after it was written, and nothing
  // new once a flush has started, so a write cut short by the assertion of
  // rst_evt_n is never published.
  always_ff @(posedge clk_evt) begin
    if (evt_fifo_clear) begin
      write_pointer <= '0;
      write_gray <= '0;
      write_gray_published <= '0;
    end else begin
      if (write_fire) begin
        write_pointer <= write_pointer_next;
        write_gray <= to_gray(write_pointer_next);
      end
      if (!evt_flush_active) begin
        write_gray_published <= write_gray;
      end
    end
  end

  // storage, one clock gate per word
  logic [WORD_BITS-1:0] storage [LINK_FIFO_DEPTH];

  for (genvar word = 0; word < LINK_FIFO_DEPTH; word++) begin : gen_word
    logic word_enable;
    logic word_clock;
    logic [WORD_BITS-1:0] word_data;

    assign word_enable = write_fire && (write_pointer[INDEX_BITS-1:0] == INDEX_BITS'(word));

    ceb_clock_gate u_word_gate (
      .clk         (clk_evt),
      .enable      (word_enable),
      .test_enable (test_mode),
      .gated_clk   (word_clock)
    );

    always_ff @(posedge word_clock) begin
      word_data <= write_data;
    end

    assign storage[word] = word_data;
  end

  // read side
  logic empty;
  logic load;
  logic output_clock;

  ceb_sync #(
    .WIDTH (POINTER_BITS)
  ) u_write_pointer_sync (
    .clk      (clk_link),
    .reset_n  (link_reset_n),
    .data_in  (write_gray_published),
    .data_out (write_gray_seen)
  );

  assign empty = read_gray == write_gray_seen;
  assign load = !link_flush_active && !empty && (!link_evt_valid || link_evt_ready);
  assign read_pointer_next = read_pointer + 1'b1;

  always_ff @(posedge clk_link) begin
    if (link_fifo_clear) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (load) begin
      read_pointer <= read_pointer_next;
      read_gray <= to_gray(read_pointer_next);
    end
  end

  // output register
  always_ff @(posedge clk_link or negedge link_reset_n) begin
    if (!link_reset_n) begin
      link_evt_valid <= 1'b0;
    end else if (load) begin
      link_evt_valid <= 1'b1;
    end else if (link_evt_ready) begin
      link_evt_valid <= 1'b0;
    end
  end

  ceb_clock_gate u_output_gate (
    .clk         (clk_link),
    .enable      (load),
    .test_enable (test_mode),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    link_evt_data <= storage[read_pointer[INDEX_BITS-1:0]];
  end

  assign output_idle = !link_evt_valid;

endmodule
