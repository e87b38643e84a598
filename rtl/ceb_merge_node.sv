module ceb_merge_node
  import ceb_pkg::*;
(
  input  logic       clk,
  input  logic       reset_n,
  input  logic       test_mode,

  input  logic       a_valid,
  input  sort_item_t a_item,
  output logic       a_ready,

  input  logic       b_valid,
  input  sort_item_t b_item,
  output logic       b_ready,

  output logic       out_valid,
  output sort_item_t out_item,
  input  logic       out_ready,

  output logic       idle
);

  localparam int SORT_TIME_BITS = RECORD_COARSE_BITS + FINE_BITS;
  localparam int SORT_TIME_LSB = RECORD_BITS - SORT_TIME_BITS;

  // output buffer, head entry drives the output
  sort_item_t head_item;
  sort_item_t tail_item;
  logic head_valid;
  logic tail_valid;

  // winner
  // the sign of the 18-bit difference keeps an event in order across a wrap of
  // coarse[13:0], because an event spans less than 2^17 sixteenths; input a always
  // carries the lower channels, so equal times go to a
  logic [SORT_TIME_BITS-1:0] a_time;
  logic [SORT_TIME_BITS-1:0] b_time;
  logic [SORT_TIME_BITS-1:0] time_difference;
  logic b_earlier;
  logic a_token;
  logic b_token;
  logic take_allowed;

  assign a_time = a_item.record[RECORD_BITS-1:SORT_TIME_LSB];
  assign b_time = b_item.record[RECORD_BITS-1:SORT_TIME_LSB];
  assign time_difference = b_time - a_time;
  assign b_earlier = time_difference[SORT_TIME_BITS-1];
  assign a_token = a_item.end_of_event;
  assign b_token = b_item.end_of_event;
  assign take_allowed = a_valid & b_valid & !tail_valid;

  // a token leaves only with the other input's token of the same event
  assign a_ready = take_allowed & (a_token ? b_token : (b_token | !b_earlier));
  assign b_ready = take_allowed & (b_token ? a_token : (a_token | b_earlier));

  logic push;
  logic pop;
  sort_item_t push_item;

  assign push = a_ready | b_ready;
  assign pop = head_valid & out_ready;
  assign push_item = a_ready ? a_item : b_item;

  // buffer update
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= tail_valid | push | (head_valid & !pop);
      tail_valid <= (tail_valid & !pop) | (push & head_valid & !pop);
    end
  end

  logic head_load;
  logic tail_load;
  logic head_clock;
  logic tail_clock;

  assign head_load = (pop & tail_valid) | (push & (pop | !head_valid));
  assign tail_load = push & head_valid & !pop;

  ceb_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_mode),
    .gated_clk   (head_clock)
  );

  ceb_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_load),
    .test_enable (test_mode),
    .gated_clk   (tail_clock)
  );

  always_ff @(posedge head_clock) begin
    head_item <= tail_valid ? tail_item : push_item;
  end

  always_ff @(posedge tail_clock) begin
    tail_item <= push_item;
  end

  assign out_valid = head_valid;
  assign out_item = head_item;
  assign idle = !head_valid;

endmodule
