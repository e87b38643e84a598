module ceb_matcher
  import ceb_pkg::*;
(
  input  logic                                                 clk,
  input  logic                                                 reset_n,
  input  logic                                                 test_mode,
  input  logic [COARSE_BITS-1:0]                               timebase,
  input  logic [WINDOW_BITS-1:0]                               window,
  input  logic [3:0]                                           majority,
  input  logic [CHANNELS-1:0]                                  required,
  input  logic [CHANNELS-1:0]                                  veto,

  input  logic [CHANNELS-1:0][CANDIDATE_DEPTH-1:0]             store,
  input  logic [CHANNELS-1:0][FINE_BITS-1:0]                   store_fine,
  output logic [WINDOW_BITS+1:0]                               horizon,
  input  logic [CHANNELS-1:0]                                  head_present,
  input  logic [CHANNELS-1:0]                                  head_claimed,
  input  logic [CHANNELS-1:0]                                  head_closed,
  input  logic [CHANNELS-1:0]                                  head_equal,
  input  logic [CHANNELS-1:0][CANDIDATE_DEPTH-1:0]             head,
  input  logic [CHANNELS-1:0][TIME_BITS-1:0]                   head_time,
  output logic [CHANNELS-1:0]                                  select,
  input  logic [CHANNELS-1:0][CANDIDATE_DEPTH-1:0]             next_head,
  output logic                                                 hold_release,

  output logic [CHANNELS/2-1:0][TIME_BITS-1:WINDOW_BITS]       window_start_high,
  output logic [CHANNELS/2-1:0][WINDOW_BITS-1:0]               window_start_low,
  output logic [CHANNELS/2-1:0][TIME_BITS-1:WINDOW_BITS]       window_end_flip,
  output logic [CHANNELS/2-1:0][WINDOW_BITS-1:0]               window_end_low,
  output logic [CHANNELS/2-1:0]                                window_cross,

  input  logic [CHANNELS-1:0]                                  window_hit,
  input  logic [CHANNELS-1:0][COUNT_BITS-1:0]                  window_count,
  input  logic [CHANNELS-1:0][ADDRESS_BITS-1:0]                window_first_address,
  input  logic [CHANNELS-1:0][CANDIDATE_DEPTH-1:0]             claim,
  output logic                                                 accept,

  input  logic [$clog2(EVENT_QUEUE_DEPTH+1)-1:0]               event_count,
  output logic                                                 event_prepare,
  output event_descriptor_t                                    event_descriptor,

  output logic [COUNTER_BITS-1:0]                              accept_count,
  output logic [COUNTER_BITS-1:0]                              reject_count,
  output logic                                                 idle
);

  localparam int DEPTH = CANDIDATE_DEPTH;
  localparam int CLOSE_BITS = WINDOW_BITS + 2;
  localparam int PAIRS = CHANNELS * (CHANNELS - 1) / 2;
  localparam int LOW_BITS = WINDOW_BITS;
  localparam int MASK_COUNT_BITS = $clog2(CHANNELS + 1);
  localparam int EVENT_COUNT_BITS = $clog2(EVENT_QUEUE_DEPTH + 1);
  localparam int AGE_BITS = 4;

  function automatic int pair_index(input int first, input int second);
    return first * (2 * CHANNELS - first - 1) / 2 + second - first - 1;
  endfunction

  // S0 state: order of the heads
  logic [PAIRS-1:0]                              pair_older;
  logic [PAIRS-1:0]                              pair_older_next;
  logic [CHANNELS-1:0]                           oldest;
  logic                                          stall;
  logic                                          selecting;

  // S0 outputs
  logic [TIME_BITS-1:0]                          oldest_time;
  logic                                          window_clk;
  logic [DEPTH-1:0]                              selected_slot;
  logic [CHANNEL_BITS-1:0]                       selected_channel;
  logic                                          selected_claim;
  logic [LOW_BITS:0]                             end_low;
  logic [TIME_BITS-1:LOW_BITS]                   end_flip;

  // S1 to S3
  logic                                          compare_valid;
  logic                                          compare_absorbed;
  logic [CHANNEL_BITS-1:0]                       compare_channel;
  logic [DEPTH-1:0]                              compare_slot;
  logic                                          reduce_valid;
  logic                                          reduce_absorbed;
  logic [CHANNEL_BITS-1:0]                       reduce_channel;
  logic [DEPTH-1:0]                              reduce_slot;
  logic [TIME_BITS-1:0]                          reduce_time;
  logic                                          decide_valid;
  logic                                          decide_absorbed;
  logic [CHANNEL_BITS-1:0]                       decide_channel;
  logic [TIME_BITS-1:0]                          decide_time;
  logic [CHANNELS-1:0]                           decide_mask;
  logic [MASK_COUNT_BITS-1:0]                    decide_mask_count;
  logic [RECORD_COUNT_BITS-1:0]                  decide_record_count;
  logic [CHANNELS-1:0][COUNT_BITS-1:0]           decide_count;
  logic [CHANNELS-1:0][ADDRESS_BITS-1:0]         decide_first_address;
  logic [MASK_COUNT_BITS-1:0]                    reduce_mask_count;
  logic [RECORD_COUNT_BITS-1:0]                  reduce_record_count;
  logic [CHANNELS-1:0][MASK_COUNT_BITS-1:0]      mask_sum;
  logic [CHANNELS-1:0][RECORD_COUNT_BITS-1:0]    record_sum;
  logic                                          compare_live;
  logic                                          reduce_live;
  logic                                          decide_live;
  logic                                          reject;
  logic                                          accept_pulse;
  logic                                          reject_pulse;
  logic                                          accept_clk;
  logic                                          reject_clk;
  logic [EVENT_COUNT_BITS:0]                     event_demand;
  logic                                          stall_next;
  logic                                          compare_live_next;
  logic                                          reduce_live_next;
  logic                                          decide_live_next;

  function automatic logic head_older(input logic [PAIRS-1:0] older, input int first, input int second);
    if (first < second) begin
      return older[pair_index(first, second)];
    end
    return ~older[pair_index(second, first)];
  endfunction

  // order of every entry of one channel against every entry of another: entries arrive in time
  // order, so only hits pushed in the same cycle need their fine times compared; the bits of the
  // heads of the next cycle are then picked out and registered
  for (genvar first = 0; first < CHANNELS - 1; first++) begin : gen_first
    for (genvar second = first + 1; second < CHANNELS; second++) begin : gen_second
      logic                        order_clk;
      logic                        first_older;
      logic [DEPTH-1:0][DEPTH-1:0] order;
      logic [DEPTH-1:0][DEPTH-1:0] order_next;

      assign first_older = store_fine[first] <= store_fine[second];

      always_comb begin
        for (int row = 0; row < DEPTH; row++) begin
          for (int column = 0; column < DEPTH; column++) begin
            order_next[row][column] = store[second][column] ? (~store[first][row] | first_older) : (order[row][column] & ~store[first][row]);
          end
        end
      end

      ceb_clock_gate u_order_gate (
        .clk         (clk),
        .enable      (|store[first] | |store[second]),
        .test_enable (test_mode),
        .gated_clk   (order_clk)
      );

      always_ff @(posedge order_clk) begin
        order <= order_next;
      end

      always_comb begin
        pair_older_next[pair_index(first, second)] = 1'b0;
        for (int row = 0; row < DEPTH; row++) begin
          for (int column = 0; column < DEPTH; column++) begin
            pair_older_next[pair_index(first, second)] = pair_older_next[pair_index(first, second)] | (next_head[first][row] & next_head[second][column] & order_next[row][column]);
          end
        end
      end
    end
  end

  // the horizon is the low part of the last time whose window is closed in the next cycle
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      horizon <= '0;
    end else begin
      horizon <= {timebase[CLOSE_BITS-FINE_BITS-1:0] + (CLOSE_BITS - FINE_BITS)'(1), {FINE_BITS{1'b1}}} - CLOSE_BITS'(window);
    end
  end

  // S0: the oldest present head is taken when its window has closed; a claimed head only blocks younger ones
  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      oldest[channel] = head_present[channel];
      for (int other = 0; other < CHANNELS; other++) begin
        if (other != channel) begin
          oldest[channel] = oldest[channel] & (~head_present[other] | head_older(pair_older, channel, other));
        end
      end
    end
  end

  // an accept in S3 needs a free event queue entry for every live candidate ahead of it; the stall
  // is registered from the next cycle's counts, taking an accept now as a push and no pop
  assign compare_live = compare_valid & ~compare_absorbed;
  assign reduce_live = reduce_valid & ~reduce_absorbed;
  assign compare_live_next = selecting & ~selected_claim;
  assign reduce_live_next = compare_live & ~|(claim[compare_channel] & compare_slot);
  assign decide_live_next = reduce_live & ~|(claim[reduce_channel] & reduce_slot);
  assign event_demand = (EVENT_COUNT_BITS + 1)'(event_count) + (EVENT_COUNT_BITS + 1)'(accept) + (EVENT_COUNT_BITS + 1)'(compare_live_next) + (EVENT_COUNT_BITS + 1)'(reduce_live_next) + (EVENT_COUNT_BITS + 1)'(decide_live_next);
  assign stall_next = event_demand >= (EVENT_COUNT_BITS + 1)'(EVENT_QUEUE_DEPTH);

  assign select = oldest & head_closed & ~head_claimed & {CHANNELS{~stall}};
  assign selecting = |select;

  // candidates of equal time are selected back to back, and their entries stay until the last of them
  // has compared; a claimed head of that time also holds them, until it is skipped
  assign hold_release = ~|(oldest & head_equal);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pair_older <= '0;
      stall <= 1'b0;
    end else begin
      pair_older <= pair_older_next;
      stall <= stall_next;
    end
  end

  // oldest head, which is the selected candidate whenever there is one, and its window
  always_comb begin
    oldest_time = '0;
    selected_slot = '0;
    selected_channel = '0;
    selected_claim = 1'b0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      oldest_time = oldest_time | (head_time[channel] & {TIME_BITS{oldest[channel]}});
      selected_slot = selected_slot | (head[channel] & {DEPTH{select[channel]}});
      selected_channel = selected_channel | (CHANNEL_BITS'(channel) & {CHANNEL_BITS{select[channel]}});
      selected_claim = selected_claim | (select[channel] & |(claim[channel] & head[channel]));
    end
  end

  assign end_low = (LOW_BITS + 1)'(oldest_time[LOW_BITS-1:0]) + (LOW_BITS + 1)'(window);

  // high bits that change when the window crosses into the next high value; the queues use them
  // only when it crosses, so they do not wait for the carry of the low sum
  assign end_flip = oldest_time[TIME_BITS-1:LOW_BITS] ^ (oldest_time[TIME_BITS-1:LOW_BITS] + (TIME_BITS - LOW_BITS)'(1));

  // one copy of the window beside each pair of queues, loaded on a selection only, so that it also
  // keeps the time of the last selected candidate
  ceb_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (selecting),
    .test_enable (test_mode),
    .gated_clk   (window_clk)
  );

  for (genvar pair = 0; pair < CHANNELS / 2; pair++) begin : gen_window_copy
    logic [TIME_BITS-1:0]        start_copy;
    logic [TIME_BITS-1:LOW_BITS] flip_copy;
    logic [LOW_BITS-1:0]         end_copy;
    logic                        cross_copy;

    // kept apart in synthesis, so that each copy can be placed beside its pair of queues
    (* keep *) always_ff @(posedge window_clk) begin
      start_copy <= oldest_time;
      flip_copy <= end_flip;
      end_copy <= end_low[LOW_BITS-1:0];
      cross_copy <= end_low[LOW_BITS];
    end

    assign window_start_high[pair] = start_copy[TIME_BITS-1:LOW_BITS];
    assign window_start_low[pair] = start_copy[LOW_BITS-1:0];
    assign window_end_flip[pair] = flip_copy;
    assign window_end_low[pair] = end_copy;
    assign window_cross[pair] = cross_copy;
  end

  // S1 to S3 control; an accept in S3 absorbs younger candidates that it claims
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      compare_valid <= 1'b0;
      compare_absorbed <= 1'b0;
      reduce_valid <= 1'b0;
      reduce_absorbed <= 1'b0;
      decide_valid <= 1'b0;
      decide_absorbed <= 1'b0;
      accept_pulse <= 1'b0;
      reject_pulse <= 1'b0;
    end else begin
      compare_valid <= selecting;
      compare_absorbed <= selected_claim;
      reduce_valid <= compare_valid;
      reduce_absorbed <= compare_absorbed | |(claim[compare_channel] & compare_slot);
      decide_valid <= reduce_valid;
      decide_absorbed <= reduce_absorbed | |(claim[reduce_channel] & reduce_slot);
      accept_pulse <= accept;
      reject_pulse <= reject;
    end
  end

  // S2: sums over the channels, as balanced trees
  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      mask_sum[channel] = MASK_COUNT_BITS'(window_hit[channel]);
      record_sum[channel] = RECORD_COUNT_BITS'(window_count[channel]);
    end
    for (int span = 1; span < CHANNELS; span = span * 2) begin
      for (int channel = 0; channel < CHANNELS; channel = channel + 2 * span) begin
        mask_sum[channel] = mask_sum[channel] + mask_sum[channel + span];
        record_sum[channel] = record_sum[channel] + record_sum[channel + span];
      end
    end
  end

  assign reduce_mask_count = mask_sum[0];
  assign reduce_record_count = record_sum[0];

  always_ff @(posedge clk) begin
    compare_channel <= selected_channel;
    compare_slot <= selected_slot;
    reduce_channel <= compare_channel;
    reduce_slot <= compare_slot;
    reduce_time <= gen_window_copy[0].start_copy;
    decide_channel <= reduce_channel;
    decide_time <= reduce_time;
    decide_mask <= window_hit;
    decide_mask_count <= reduce_mask_count;
    decide_record_count <= reduce_record_count;
    decide_count <= window_count;
    decide_first_address <= window_first_address;
  end

  // S3: decide
  assign decide_live = decide_valid & ~decide_absorbed;
  assign accept = decide_live & (decide_mask_count >= MASK_COUNT_BITS'(majority)) & ((decide_mask & required) == required) & ~|(decide_mask & veto);
  assign reject = decide_live & ~accept;

  assign event_prepare = decide_live;
  assign event_descriptor.candidate_time = decide_time;
  assign event_descriptor.candidate_channel = decide_channel;
  assign event_descriptor.hit_mask = decide_mask;
  assign event_descriptor.record_count = decide_record_count;
  assign event_descriptor.count = decide_count;
  assign event_descriptor.first_address = decide_first_address;

  // decision counters, one cycle behind the decision
  ceb_clock_gate u_accept_gate (
    .clk         (clk),
    .enable      (accept_pulse),
    .test_enable (test_mode),
    .gated_clk   (accept_clk)
  );

  always_ff @(posedge accept_clk or negedge reset_n) begin
    if (!reset_n) begin
      accept_count <= '0;
    end else begin
      accept_count <= accept_count + COUNTER_BITS'(1);
    end
  end

  ceb_clock_gate u_reject_gate (
    .clk         (clk),
    .enable      (reject_pulse),
    .test_enable (test_mode),
    .gated_clk   (reject_clk)
  );

  always_ff @(posedge reject_clk or negedge reset_n) begin
    if (!reset_n) begin
      reject_count <= '0;
    end else begin
      reject_count <= reject_count + COUNTER_BITS'(1);
    end
  end

  assign idle = ~(compare_valid | reduce_valid | decide_valid | accept_pulse | reject_pulse);

  // accept latency: a decision comes at most 6 cycles after the later of its window's close and the
  // cycle in which it became the oldest undecided candidate with the event queue not full
  logic [AGE_BITS-1:0]  decision_age;
  logic [AGE_BITS-1:0]  full_age;
  logic [TIME_BITS-1:0] close_slack;
  logic                 event_full;

  assign event_full = event_count == EVENT_COUNT_BITS'(EVENT_QUEUE_DEPTH);
  assign close_slack = decide_time + TIME_BITS'(window) + TIME_BITS'(7 * 16) - {timebase, {FINE_BITS{1'b0}}};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      decision_age <= '1;
      full_age <= '1;
    end else begin
      decision_age <= decide_live ? AGE_BITS'(1) : decision_age + AGE_BITS'(decision_age != '1);
      full_age <= event_full ? AGE_BITS'(1) : full_age + AGE_BITS'(full_age != '1);
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
    end else begin
      assert (!decide_live || !close_slack[TIME_BITS-1] || decision_age <= AGE_BITS'(7) || full_age <= AGE_BITS'(7))
        else $error("candidate decided more than 6 cycles after its window closed and it became the oldest");
      assert ($countones(select) <= 1)
        else $error("more than one head selected");
      assert (!(accept && event_full))
        else $error("accept into a full event queue");
    end
  end

endmodule
