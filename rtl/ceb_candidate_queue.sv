module ceb_candidate_queue
  import ceb_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset_n,
  input  logic                           test_mode,

  input  logic                           push_valid,
  input  logic [TIME_BITS-1:0]           push_time,
  input  logic [ADDRESS_BITS-1:0]        push_address,
  output logic [CANDIDATE_DEPTH-1:0]     store,
  output logic [COUNT_BITS-1:0]          occupancy,
  output logic                           oldest_valid,
  output logic [ADDRESS_BITS-1:0]        oldest_address,

  input  logic [WINDOW_BITS+1:0]         horizon,
  output logic                           head_present,
  output logic                           head_claimed,
  output logic                           head_closed,
  output logic                           head_equal,
  output logic [CANDIDATE_DEPTH-1:0]     head,
  output logic [TIME_BITS-1:0]           head_time,
  input  logic                           select,
  output logic [CANDIDATE_DEPTH-1:0]     next_head,
  input  logic                           hold_release,

  input  logic [TIME_BITS-1:WINDOW_BITS] window_start_high,
  input  logic [WINDOW_BITS-1:0]         window_start_low,
  input  logic [TIME_BITS-1:WINDOW_BITS] window_end_flip,
  input  logic [WINDOW_BITS-1:0]         window_end_low,
  input  logic                           window_cross,

  output logic                           window_hit,
  output logic [COUNT_BITS-1:0]          window_count,
  output logic [ADDRESS_BITS-1:0]        window_first_address,

  input  logic                           accept,
  output logic [CANDIDATE_DEPTH-1:0]     claim,
  output logic                           idle
);

  localparam int DEPTH = CANDIDATE_DEPTH;
  localparam int LOW_BITS = WINDOW_BITS;
  localparam int CLOSE_BITS = WINDOW_BITS + 2;

  // entry state: valid from push to free, pending until the head passes it, closed once its
  // window can take no later hit, claimed by an accepted window, and held from its selection
  // until the candidates of its time have compared
  logic [DEPTH-1:0]        entry_valid;
  logic [DEPTH-1:0]        entry_pending;
  logic [DEPTH-1:0]        entry_closed;
  logic [DEPTH-1:0]        entry_claimed;
  logic [DEPTH-1:0]        entry_hold;
  logic [TIME_BITS-1:0]    entry_time [DEPTH];
  logic [ADDRESS_BITS-1:0] entry_address [DEPTH];

  // ring pointers, one-hot
  logic [DEPTH-1:0]        free;
  logic [DEPTH-1:0]        tail;
  logic [DEPTH-1:0]        compare_free;

  logic                    advance;
  logic [DEPTH-1:0]        waiting;
  logic [DEPTH-1:0]        after_first;
  logic [DEPTH-1:0]        after;
  logic                    after_found;
  logic                    present_next;
  logic [DEPTH-1:0]        skippable;
  logic [DEPTH-1:0]        passing;
  logic [DEPTH-1:0]        holding;
  logic [DEPTH-1:0]        open;
  logic [DEPTH-1:0]        frontier;
  logic                    frontier_found;
  logic [CLOSE_BITS-1:0]   frontier_time;
  logic [CLOSE_BITS-1:0]   frontier_distance;
  logic [DEPTH-1:0]        closing;
  logic [DEPTH-1:0]        done;
  logic [DEPTH-1:0]        done_unheld;
  logic [DEPTH-1:0]        freeing;
  logic [DEPTH-1:0]        freeing_unheld;
  logic [DEPTH-1:0]        freeing_all;
  logic [DEPTH-1:0]        free_next;
  logic [DEPTH-1:0]        free_next_unheld;
  logic [DEPTH-1:0]        free_next_all;
  logic [DEPTH-1:0]        staying_all;
  logic [DEPTH-1:0]        staying_unheld;
  logic [COUNT_BITS-1:0]   occupancy_all;
  logic [COUNT_BITS-1:0]   occupancy_unheld;

  logic [DEPTH-1:0]        in_window;
  logic [DEPTH-1:0]        window_compared;
  logic [DEPTH-1:0]        window_reduced;
  logic [DEPTH-1:0]        window_claimable;
  logic [DEPTH-1:0]        run_start;

  function automatic logic [DEPTH-1:0] rotate(input logic [DEPTH-1:0] slots);
    return {slots[DEPTH-2:0], slots[DEPTH-1]};
  endfunction

  // first slot of a set, walking the ring from a one-hot start for a number of steps
  function automatic logic [DEPTH-1:0] first_of(input logic [DEPTH-1:0] start, input logic [DEPTH-1:0] slots, input int steps);
    logic [DEPTH-1:0] result;
    logic             searching;
    result = '0;
    for (int origin = 0; origin < DEPTH; origin++) begin
      searching = start[origin];
      for (int step = 0; step < steps; step++) begin
        result[(origin + step) % DEPTH] = result[(origin + step) % DEPTH] | (searching & slots[(origin + step) % DEPTH]);
        searching = searching & ~slots[(origin + step) % DEPTH];
      end
    end
    return result;
  endfunction

  // slots of the unbroken run of a set that begins at a one-hot start
  function automatic logic [DEPTH-1:0] run_of(input logic [DEPTH-1:0] start, input logic [DEPTH-1:0] slots);
    logic [DEPTH-1:0] result;
    logic             running;
    result = '0;
    for (int origin = 0; origin < DEPTH; origin++) begin
      running = start[origin];
      for (int step = 0; step < DEPTH; step++) begin
        running = running & slots[(origin + step) % DEPTH];
        result[(origin + step) % DEPTH] = result[(origin + step) % DEPTH] | running;
      end
    end
    return result;
  endfunction

  // entry storage, written only by a push
  for (genvar slot = 0; slot < DEPTH; slot++) begin : gen_entry
    logic                        store_clk;
    logic [TIME_BITS-1:0]        stored_time;
    logic [ADDRESS_BITS-1:0]     stored_address;
    logic [TIME_BITS-1:LOW_BITS] high_difference;
    logic                        start_high_equal;
    logic                        end_high_equal;
    logic                        low_before_end;

    ceb_clock_gate u_store_gate (
      .clk         (clk),
      .enable      (store[slot]),
      .test_enable (test_mode),
      .gated_clk   (store_clk)
    );

    always_ff @(posedge store_clk) begin
      stored_time <= push_time;
      stored_address <= push_address;
    end

    assign entry_time[slot] = stored_time;
    assign entry_address[slot] = stored_address;

    // a pending entry is never older than the candidate, so only the end of the window is compared;
    // the high part equals that of the start, or that of the end when the window crosses into it
    assign high_difference = stored_time[TIME_BITS-1:LOW_BITS] ^ window_start_high;
    assign start_high_equal = ~|high_difference;
    assign end_high_equal = ~|(high_difference ^ window_end_flip);
    assign low_before_end = stored_time[LOW_BITS-1:0] <= window_end_low;
    assign in_window[slot] = entry_hold[slot] | (entry_pending[slot] & ((start_high_equal & (window_cross | low_before_end)) | (window_cross & end_high_equal & low_before_end)));
  end

  assign store = tail & {DEPTH{push_valid}};

  // head; whether it is present is kept in a register of its own, since every path of S0 starts there
  assign head_claimed = |(entry_pending & entry_claimed & head);
  assign head_closed = |(entry_closed & head);
  assign advance = select | head_claimed;

  always_comb begin
    head_time = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      head_time = head_time | (entry_time[slot] & {TIME_BITS{head[slot]}});
    end
  end

  // the head has the time of the last selected candidate, so the entries held for it stay
  assign head_equal = head_time == {window_start_high, window_start_low};

  // first unclaimed pending entry behind the head; without one the head moves to the tail
  assign waiting = entry_pending & ~entry_claimed;
  assign after_first = first_of(rotate(head), waiting, DEPTH - 1);
  assign after_found = |after_first;
  assign after = after_found ? after_first : tail;

  // entries that the head passes: the selected or claimed head and the claimed run behind it
  assign skippable = entry_pending & entry_claimed;
  assign passing = (head | (run_of(rotate(head), skippable) & ~head)) & {DEPTH{advance}};
  assign holding = head & {DEPTH{select}};

  // head of the next cycle for the order matrices; select arrives late, so it steers the last mux only
  assign present_next = (advance ? after_found : head_present) | push_valid;
  assign next_head = (advance ? after : head) & {DEPTH{present_next}};

  // window closing: entries close in time order, so only the oldest open one is compared, and
  // its distance to the horizon stays below 2^17 sixteenths however long it has waited
  assign open = entry_pending & ~entry_claimed & ~entry_closed;
  assign frontier = first_of(head, open, DEPTH);
  assign frontier_found = |frontier;

  always_comb begin
    frontier_time = frontier_found ? '0 : push_time[CLOSE_BITS-1:0];
    for (int slot = 0; slot < DEPTH; slot++) begin
      frontier_time = frontier_time | (entry_time[slot][CLOSE_BITS-1:0] & {CLOSE_BITS{frontier[slot]}});
    end
  end

  assign frontier_distance = horizon - frontier_time;
  assign closing = (frontier_found ? frontier : store) & {DEPTH{~frontier_distance[CLOSE_BITS-1]}};

  // passed entries are freed in ring order once nothing compares against them any more; both
  // outcomes of the hold release are formed first, because the release comes late in the cycle
  assign done = entry_valid & ~entry_pending;
  assign done_unheld = done & ~entry_hold;
  assign freeing_all = run_of(free, done);
  assign freeing_unheld = run_of(free, done_unheld);
  assign free_next_all = first_of(free, ~freeing_all, DEPTH);
  assign free_next_unheld = first_of(free, ~freeing_unheld, DEPTH);
  assign freeing = hold_release ? freeing_all : freeing_unheld;
  assign free_next = hold_release ? free_next_all : free_next_unheld;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      entry_valid <= '0;
      entry_pending <= '0;
      entry_closed <= '0;
      entry_claimed <= '0;
      entry_hold <= '0;
      free <= DEPTH'(1);
      head <= DEPTH'(1);
      head_present <= 1'b0;
      tail <= DEPTH'(1);
    end else begin
      entry_valid <= store | (entry_valid & ~freeing);
      entry_pending <= store | (entry_pending & ~passing);
      entry_closed <= closing | (entry_closed & ~store);
      entry_claimed <= ~store & (entry_claimed | claim);
      entry_hold <= holding | (entry_hold & ~{DEPTH{hold_release}});
      free <= (|free_next) ? free_next : free;
      head <= advance ? after : head;
      head_present <= present_next;
      tail <= push_valid ? rotate(tail) : tail;
    end
  end

  // S1: registered in-window bit of every unclaimed entry
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      window_compared <= '0;
      window_claimable <= '0;
      compare_free <= DEPTH'(1);
    end else begin
      window_compared <= entry_valid & ~entry_claimed & ~claim & in_window;
      window_claimable <= window_reduced & entry_valid;
      compare_free <= free;
    end
  end

  // S2: count and first buffer address of the in-window run, less the claims of the accept in S3;
  // the run begins where the slot before it is out of the window, or at the oldest entry of S1
  assign window_reduced = window_compared & ~claim;
  assign window_hit = |window_reduced;
  assign run_start = window_reduced & (compare_free | ~rotate(window_reduced));

  always_comb begin
    window_count = '0;
    window_first_address = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      window_count = window_count + COUNT_BITS'(window_reduced[slot]);
      window_first_address = window_first_address | (entry_address[slot] & {ADDRESS_BITS{run_start[slot]}});
    end
  end

  // S3: claims of an accepted window
  assign claim = window_claimable & {DEPTH{accept}};

  // occupancy for busy, counted after this cycle's frees: a freed slot can take a new hit only two
  // edges later, since the hits already on their way were admitted without it
  assign staying_all = entry_valid & ~freeing_all;
  assign staying_unheld = entry_valid & ~freeing_unheld;

  always_comb begin
    occupancy_all = '0;
    occupancy_unheld = '0;
    oldest_address = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      occupancy_all = occupancy_all + COUNT_BITS'(staying_all[slot]);
      occupancy_unheld = occupancy_unheld + COUNT_BITS'(staying_unheld[slot]);
      oldest_address = oldest_address | (entry_address[slot] & {ADDRESS_BITS{free[slot]}});
    end
  end

  assign occupancy = hold_release ? occupancy_all : occupancy_unheld;

  assign oldest_valid = |(entry_valid & free);
  assign idle = ~|entry_valid;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
    end else begin
      assert (!(push_valid && |(entry_valid & tail)))
        else $error("candidate queue overflow");
      assert (!(select && !(head_present && head_closed && !head_claimed)))
        else $error("selection of an absent, open or claimed head");
      assert (head_present == |(entry_pending & head))
        else $error("head presence out of step with the pending entries");
    end
  end

endmodule
