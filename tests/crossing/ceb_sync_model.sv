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
  localparam int HISTORY = 16;

  // wire bound of this synchronizer, from +wire_bound.PATH=PS, where PATH is
  // the instance path below the bench. +wire_delayN=PS fixes the delay of
  // bit N, capped at the bound.
  string instance_name;
  string path;
  int plusarg_value;
  longint wire_bound = 0;
  longint fixed_delay [WIDTH];
  int errors = 0;
  int checked = 0;
  int reset_mixes = 0;
  int clear_mixes = 0;

  // the flush-state synchronizers are found by their instance names. with
  // +skew=1 their bits take the longest wire and every other bit the
  // shortest, so a pointer arrives up to the bound before the flush state.
  int skew = 0;
  logic flush_state = 0;

  // bits that the whole-value check takes together. a flush-state word
  // carries the phase pair in its two top bits and, since release 1.1, the
  // reset request and acknowledge as levels of their own below them, which
  // may change at one edge together and are checked bit by bit only.
  logic [WIDTH-1:0] whole_mask = '1;

  initial begin
    instance_name = $sformatf("%m");
    path = instance_name;
    for (int i = 0; i < instance_name.len(); i++) begin
      if (instance_name[i] == ".") begin
        path = instance_name.substr(i + 1, instance_name.len() - 1);
        break;
      end
    end
    if ($value$plusargs({"wire_bound.", path, "=%d"}, plusarg_value)) begin
      wire_bound = plusarg_value;
    end else begin
      errors++;
      $display("ERROR %0t: no +wire_bound.%s plusarg for this synchronizer", $time, path);
    end
    if (!$value$plusargs("skew=%d", skew)) skew = 0;
    for (int i = 0; i + 5 <= path.len(); i++) begin
      if (path.substr(i, i + 4) == "phase") flush_state = 1;
    end
    if (flush_state && WIDTH > 2) begin
      whole_mask = '0;
      whole_mask[WIDTH-1] = 1'b1;
      whole_mask[WIDTH-2] = 1'b1;
    end
    for (int i = 0; i < WIDTH; i++) begin
      fixed_delay[i] = -1;
      if ($value$plusargs($sformatf("wire_delay%0d=%%d", i), plusarg_value)) begin
        fixed_delay[i] = (plusarg_value > wire_bound) ? wire_bound : plusarg_value;
      end
    end
  end

  // driven by the bench: the sending domain's reset for the flush-state
  // synchronizers, so that a change made by its assertion can be told
  // apart, and the receiving domain's flush for the pointers
  logic source_reset_n = 1;
  logic receiver_flushing = 0;
  longint source_reset_time = -1;
  int source_resets = 0;

  // the random start leaves the pointers inconsistent until the bench
  // starts its word checks, and the flush state until the first reset of
  // the sending domain, so only the bits are checked before then. a window
  // that reaches back before the random start is also checked bit by bit.
  logic whole_value_check = 0;

  always @(negedge source_reset_n) begin
    source_reset_time = $time;
    source_resets++;
    whole_value_check = 1;
  end

  // each bit on its own wire, with a delay of at most the bound. a clock
  // edge and a reset assertion in one time step can make a bit change twice
  // in zero time, so both changes take the same wire delay.
  logic [WIDTH-1:0] wire_value;
  longint wire_change [WIDTH];
  longint source_change [WIDTH];
  longint scheduled [WIDTH];

  for (genvar i = 0; i < WIDTH; i++) begin : gen_bit
    initial begin
      wire_value[i] = data_in[i];
      wire_change[i] = 0;
      source_change[i] = -1;
      scheduled[i] = 0;
    end

    always @(data_in[i]) begin
      longint arrival;
      if (source_change[i] == $time) begin
        arrival = scheduled[i];
      end else if (fixed_delay[i] >= 0) begin
        arrival = $time + fixed_delay[i];
      end else if (skew != 0) begin
        arrival = $time + (flush_state ? wire_bound : 0);
      end else begin
        arrival = $time + longint'($urandom_range(0, 32'(wire_bound)));
      end
      if (arrival <= scheduled[i] && source_change[i] != $time) arrival = scheduled[i] + 1;
      source_change[i] = $time;
      scheduled[i] = arrival;
      wire_value[i] <= #(arrival - $time) data_in[i];
    end

    always @(wire_value[i]) begin
      wire_change[i] = $time;
    end
  end

  // source values, the times they were set and whether a reset set them.
  // bits that change in one time step are one change.
  logic [WIDTH-1:0] source_value [HISTORY];
  longint source_start [HISTORY];
  logic source_by_reset [HISTORY];
  int newest = 0;

  initial begin
    for (int k = 0; k < HISTORY; k++) begin
      source_value[k] = 'x;
      source_start[k] = -longint'(1) << 40;
      source_by_reset[k] = 0;
    end
  end

  always @(data_in) begin
    if (source_start[newest] != $time) begin
      newest = (newest + 1) % HISTORY;
      source_by_reset[newest] = 0;
    end
    source_value[newest] = data_in;
    source_start[newest] = $time;
    if (source_reset_time == $time) source_by_reset[newest] = 1;
  end

  // every capture is checked against the source history within the bound
  // and the metastability window before the edge. each captured bit must be
  // a value that the bit held there. a value that the source never held as
  // a whole is taken only across a change made by the sending domain's reset
  // (flush state) or across a pointer clear (a change of several bits to
  // zero) while the receiving domain is flushing, and is counted. any other
  // value fails.
  function automatic string history_text(int count);
    string text;
    text = "";
    for (int j = 0; j < count; j++) begin
      int entry;
      entry = (newest + HISTORY - j) % HISTORY;
      text = {text, $sformatf("\n  source %b from %0d", source_value[entry], source_start[entry])};
      if (source_by_reset[entry]) text = {text, " by reset"};
    end
    return text;
  endfunction

  task automatic report(string message);
    errors++;
    if (errors <= 5) $display("ERROR %0t: %s %s%s", $time, path, message, history_text(4));
  endtask

  task automatic check_capture(input logic [WIDTH-1:0] captured);
    longint window_start;
    logic [WIDTH-1:0] held_low;
    logic [WIDTH-1:0] held_high;
    logic found;
    logic complete;
    logic reset_change;
    logic clear_change;
    logic unknown;
    logic [WIDTH-1:0] difference;
    int older_ones;
    int changed_bits;
    int clocked_bits;
    int k;
    int older;

    window_start = $time - wire_bound - METASTABLE_WINDOW - 2;
    held_low = '0;
    held_high = '0;
    found = 0;
    complete = 0;
    reset_change = 0;
    clear_change = 0;
    unknown = 0;
    clocked_bits = 1;
    k = newest;
    for (int step = 0; step < HISTORY; step++) begin
      for (int i = 0; i < WIDTH; i++) begin
        if (source_value[k][i] !== 1'b1) held_low[i] = 1'b1;
        if (source_value[k][i] !== 1'b0) held_high[i] = 1'b1;
      end
      if ((source_value[k] & whole_mask) === (captured & whole_mask)) found = 1;
      if ($isunknown(source_value[k])) unknown = 1;
      if (source_start[k] <= window_start) begin
        complete = 1;
        break;
      end
      older = (k + HISTORY - 1) % HISTORY;
      // Icarus miscounts $countones of an expression on array elements, so
      // the operands are copied out first
      difference = (source_value[k] ^ source_value[older]) & whole_mask;
      changed_bits = $countones(difference);
      difference = source_value[older];
      older_ones = $countones(difference);
      if (source_by_reset[k]) reset_change = 1;
      if (source_value[k] === '0 && older_ones > 1) clear_change = 1;
      if (!source_by_reset[k] && changed_bits > clocked_bits) clocked_bits = changed_bits;
      k = older;
    end

    checked++;
    if (!complete) begin
      report($sformatf("changed %0d times within %0d ps, more than the model keeps", HISTORY, $time - window_start));
    end else if ((captured & ~held_high) != '0 || (~captured & ~held_low) != '0) begin
      report($sformatf("captured %b, a bit of which did not hold that value in the last %0d ps", captured,
                       $time - window_start));
    end else if (!found && !unknown && whole_value_check) begin
      if (flush_state && reset_change) begin
        reset_mixes++;
      end else if (!flush_state && clear_change && receiver_flushing) begin
        clear_mixes++;
      end else if (clocked_bits > 1) begin
        report($sformatf("captured %b, which the source did not hold in the last %0d ps, across a clocked change of %0d bits",
                         captured, $time - window_start, clocked_bits));
      end else begin
        report($sformatf("captured %b, which the source did not hold in the last %0d ps", captured,
                         $time - window_start));
      end
    end
  endtask

  // a bit that changed within the metastability window is captured as a random value
  logic [WIDTH-1:0] sync_stage1;
  logic [WIDTH-1:0] sync_stage2;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sync_stage1 <= '0;
      sync_stage2 <= '0;
    end else begin
      logic [WIDTH-1:0] captured;
      for (int i = 0; i < WIDTH; i++) begin
        if ($time - wire_change[i] < METASTABLE_WINDOW) begin
          captured[i] = 1'($urandom);
        end else begin
          captured[i] = wire_value[i];
        end
      end
      check_capture(captured);
      sync_stage1 <= captured;
      sync_stage2 <= sync_stage1;
    end
  end

  assign data_out = sync_stage2;

endmodule
