`timescale 1ns/1ps

module ceb_tb;

  // word types, opcodes and registers
  localparam logic [3:0] TYPE_HEADER0 = 4'h1;
  localparam logic [3:0] TYPE_HEADER1 = 4'h2;
  localparam logic [3:0] TYPE_RECORD = 4'h3;
  localparam logic [3:0] TYPE_REGISTER = 4'h4;
  localparam logic [3:0] TYPE_HISTORY = 4'h5;
  localparam logic [3:0] TYPE_RESTART = 4'hF;

  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;
  localparam int OP_HISTORY = 3;
  localparam int OP_SNAPSHOT = 4;
  localparam int OP_RESUME = 5;

  localparam int CTRL = 'h000;
  localparam int STATUS = 'h001;
  localparam int WINDOW = 'h002;
  localparam int MAJORITY = 'h003;
  localparam int REQUIRED = 'h004;
  localparam int VETO = 'h005;
  localparam int ENABLE = 'h006;
  localparam int RESTART = 'h007;
  localparam int ACTIVE_BASE = 'h012;
  localparam int HITS_BASE = 'h020;
  localparam int DROPS_BASE = 'h028;
  localparam int ACCEPTS = 'h030;
  localparam int REJECTS = 'h031;
  localparam int WORDS = 'h032;
  localparam int TIME_LOW = 'h033;
  localparam int TIME_HIGH = 'h034;
  localparam int SNAP_BASE = 'h040;

  // readings of the specification that the bench depends on
  // first record at the link FIFO: window close + 6 to decide + 12 to the FIFO, all on clk_evt
  localparam int DECIDE_LIMIT = 6;
  localparam int FIRST_RECORD_LIMIT = 12;
  // the FIFO crossing: write pointer register, two synchronizer stages, output register, transfer edge
  localparam int CROSSING_LINK_CYCLES = 5;
  // flush end after the later release, in cycles of the slower clock
  localparam int FLUSH_LIMIT = 28;
  // clk_evt edges after a release of rst_evt_n in which the counters may still be held in reset
  localparam int RESET_SYNC_EDGES = 3;
  // clk_evt edges from a release of rst_evt_n to the cycle of timebase 0, accepted range
  localparam int TIMEBASE_OFFSET_MIN = 1;
  localparam int TIMEBASE_OFFSET_MAX = 48;
  // edges of its own clock that one domain takes to see the other's reset: two synchronizer
  // stages, the flush state and the port register, and one edge of margin
  localparam int REQUEST_LINK_EDGES = 5;
  localparam int REQUEST_EVT_EDGES = 6;
  // clk_evt edges from taking a hit to its buffer write, for history reads
  localparam int HISTORY_WRITE_DELAY = 8;
  // a HISTORY packet right behind a SNAPSHOT is decoded in the next cycle, held by the fetcher in
  // the one after, and reads in the third
  localparam int HISTORY_AFTER_SNAPSHOT = 3;
  // clk_evt edges without other hits before an event whose latency is checked
  localparam int ISOLATION_EDGES = 30;
  // events that a flush of the link FIFO may take with it
  localparam int FLUSH_EVENTS_MAX = 10;
  // words that a flush of the link FIFO may take with it, for WORDS
  localparam int FLUSH_WORDS_MAX = 48;
  // command FIFO words, the only reason besides a reset or a flush for cmd_ready to fall
  localparam int COMMAND_FIFO_WORDS = 4;
  // the command FIFO and the words in flight in front of a blocked read
  localparam int BLOCKED_COMMANDS_MIN = 4;
  localparam int BLOCKED_COMMANDS_MAX = 8;
  // the n-th hit taken on a channel after rst_evt_n is written at buffer address n mod 512
  localparam int BUFFER_DEPTH = 512;
  // a hit taken at the edge that ends cycle n is counted in cycle n + 1, so a snapshot in cycle s
  // holds the hits and drops of cycles up to s - 2
  localparam int SNAPSHOT_LAG = 1;
  // buffer slots left free in front of a record that is still needed
  localparam int BUFFER_RESERVE = 2;
  // read-back words that leave room in the link FIFO for exactly the two header words of the next event
  localparam int PROTECT_READBACKS = 16;

  localparam int MAX_GENERATIONS = 256;
  localparam int MAX_SLOTS = 512;

  // readback kinds
  localparam int RB_EXACT = 0;
  localparam int RB_ANY = 1;
  localparam int RB_RANGE = 2;
  localparam int RB_TIMEBASE = 3;
  localparam int RB_WORDS = 4;
  localparam int RB_CAPTURE = 5;
  localparam int RB_HISTORY = 6;
  localparam int RB_HISTORY_BLOCK = 7;

  typedef struct {
    int window;
    int majority;
    int required;
    int veto;
    int enable;
  } config_t;

  typedef struct {
    int kind;
    logic [63:0] word;
    int command;
    int low;
    int high;
    int slot;
    int channel;
    int address;
    int block;
    bit optional;
  } readback_t;

  // clocks, resets and ports
  real evt_period = 8.70;
  real link_period = 8.0;
  real link_phase = 2.9;
  logic clk_evt = 1'b0;
  logic clk_link = 1'b0;
  logic rst_evt_n = 1'b1;
  logic rst_link_n = 1'b1;

  logic [7:0] fe_hit_valid = '0;
  logic [111:0] fe_hit_energy = '0;
  logic [31:0] fe_hit_fine = '0;
  logic [7:0] fe_busy;
  logic [63:0] link_evt_data;
  logic link_evt_valid;
  logic link_evt_ready = 1'b0;
  logic [31:0] cmd_data = '0;
  logic cmd_valid = 1'b0;
  logic cmd_ready;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  ceb dut (
    .clk_evt(clk_evt),
    .rst_evt_n(rst_evt_n),
    .clk_link(clk_link),
    .rst_link_n(rst_link_n),
    .fe_hit_valid(fe_hit_valid),
    .fe_hit_energy(fe_hit_energy),
    .fe_hit_fine(fe_hit_fine),
    .fe_busy(fe_busy),
    .link_evt_data(link_evt_data),
    .link_evt_valid(link_evt_valid),
    .link_evt_ready(link_evt_ready),
    .cmd_data(cmd_data),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state
  string test_name = "workload";
  bit trace = 0;
  logic [7:0] traced_busy = 8'h00;
  logic traced_ready = 1'b0;
  int unsigned seed = 1;
  longint unsigned random_state = 64'h9E3779B97F4A7C15;
  int errors = 0;
  int checks = 0;
  int evt_cycle = 0;
  int link_cycle = 0;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("BENCH FAIL %s (time %0t, clk_evt cycle %0d)", message, $realtime, evt_cycle);
      $error("%s", message);
    end
  endfunction

  // hit stimulus
  int unsigned hit_rate [8];
  int burst_left [8];
  bit access_all_channels = 0;
  bit stimulus_idle = 0;
  bit hold_valid = 0;
  int hold_valid_after = 0;
  int script_cycle [$];
  int script_channel [$];
  int script_fine [$];
  int script_energy [$];
  int script_drop [$];
  int script_base = 0;
  int expect_taken [8];
  int fine_fixed [8] = '{-1, -1, -1, -1, -1, -1, -1, -1};

  // taken hits in order of time, then channel
  int hit_cycle [$];
  int hit_fine [$];
  int hit_energy [$];
  int hit_channel [$];
  int hit_epoch [$];
  int hit_slot [$];
  int drop_cycle [$];
  int drop_channel [$];
  int drop_gen [$];
  bit drop_sure [$];

  // epochs share one active configuration; generations start at rst_evt_n
  config_t epoch_config [$];
  bit epoch_configured [$];
  int epoch_gen [$];
  int epoch_first [$];
  int epoch_now = 0;
  int epoch_after_command = -1;
  config_t epoch_next_config;
  int gen_now = 0;
  int gen_first_epoch [MAX_GENERATIONS];
  int gen_release_cycle [MAX_GENERATIONS];
  int gen_offset [MAX_GENERATIONS];
  bit gen_offset_known [MAX_GENERATIONS];
  int gen_taken [MAX_GENERATIONS][8];
  int gen_drops [MAX_GENERATIONS][8];
  int gen_drops_unsure [MAX_GENERATIONS][8];
  int gen_link_flushes [MAX_GENERATIONS];
  int gen_slot [8];

  // per clk_evt edge, for latency checks
  int edge_taken [$];
  int edge_ready_low [$];
  int edge_commands [$];
  int edge_resets [$];
  realtime edge_time [$];
  int ready_low_total = 0;
  int reset_total = 0;

  // reset tracking
  bit evt_in_reset = 0;
  bit link_in_reset = 0;
  int evt_unsure_until = -1;
  int evt_first_edge_check = 0;
  int link_first_edge_check = 0;
  int link_request_edges = -1;
  int words_after_request = 0;
  int words_since_open = -1;
  bit evt_request_pending = 0;
  bit evt_release_checked = 0;
  int evt_request_edges = -1;
  bit link_release_checked = 0;
  realtime last_evt_edge = 0;
  realtime last_link_edge = 0;
  realtime last_evt_reset = -1;
  realtime last_link_reset = -1;
  realtime last_release = 0;
  bit outputs_judged = 0;

  // command stream
  logic [31:0] command_queue [$];
  int commands_queued = 0;
  int commands_sent = 0;
  int command_sent_cycle [$];
  bit command_pause = 0;
  int command_gap_rate = 0;
  int tag_next = 1;

  // link stream
  int ready_mode = 0;
  int unsigned ready_rate = 65536;
  bit rx_in_event = 0;
  int rx_event_length = 0;
  int rx_position = 0;
  bit rx_after_restart = 0;
  int rx_gen = 0;
  int rx_flushes = 0;
  int rx_words_gen = 0;
  int rx_words_total = 0;
  int rx_readbacks = 0;
  int rx_restarts = 0;
  int rx_last_restart = 0;
  int rx_restart_history [$];
  int rx_last_word_cycle = 0;
  logic [63:0] rx_word [$];
  int rx_event_first [$];
  int rx_event_size [$];
  int rx_event_gen [$];
  int rx_event_flushes [$];
  bit rx_event_partial [$];
  realtime rx_event_record_time [$];
  int rx_event_record_edge [$];
  bit rx_event_latency_done [$];
  int rx_current_first = 0;
  realtime rx_current_record_time = 0;
  int rx_current_record_edge = 0;
  bit prev_valid_pending = 0;
  logic [63:0] prev_data;
  bit link_reset_since_edge = 0;

  // the word pending on a stalled link when rst_evt_n is asserted alone
  bit held_word_watch = 0;
  bit held_word_taken = 0;
  logic [63:0] held_word;

  // read-back expectations
  readback_t readback_queue [$];
  logic [31:0] captured [MAX_SLOTS];
  bit captured_valid [MAX_SLOTS];

  // directed file expectations
  bit file_mode = 0;
  readback_t file_readback_queue [$];
  logic [63:0] file_event_word [$];
  int file_event_block [$];
  logic [63:0] file_restart_word [$];
  int block_base [$];
  int block_gen [$];

  // shadow of the configuration as the bench has written it
  config_t staged;
  config_t active;
  int shadow_run = 0;
  int shadow_restart = 0;
  bit known_stopped = 1;
  bit known_running = 0;

  // expected events of one generation
  int ex_candidate [$];
  int ex_first [$];
  int ex_size [$];
  int ex_member [$];
  int ex_mask [$];
  int ex_rejects = 0;
  int ex_gen = -1;

  // latency figures
  int largest_event = 0;
  int snapshots_exact = 0;
  int engine_held = 0;
  int latency_checked = 0;
  int latency_worst_edges = -1;

  function automatic config_t reset_config();
    config_t value;
    value.window = 'h40;
    value.majority = 2;
    value.required = 0;
    value.veto = 0;
    value.enable = 'hFF;
    return value;
  endfunction

  function automatic config_t make_config(int window, int majority, int required, int veto, int enable);
    config_t value;
    value.window = window & 'hFFFF;
    value.majority = majority & 'hF;
    value.required = required & 'hFF;
    value.veto = veto & 'hFF;
    value.enable = enable & 'hFF;
    return value;
  endfunction

  // clocks
  initial begin
    void'($value$plusargs("test=%s", test_name));
    trace = $test$plusargs("trace");
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", evt_period));
    void'($value$plusargs("link_period_ns=%f", link_period));
    random_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'h2545F4914F6CDD1D);
    for (int i = 0; i < 8; i++) void'(random32());
    fork
      forever begin
        #(evt_period / 2.0);
        clk_evt = ~clk_evt;
      end
      begin
        #(link_phase);
        forever begin
          #(link_period / 2.0);
          clk_link = ~clk_link;
        end
      end
    join_none
  end

  // generations and epochs
  function automatic void new_epoch(config_t value, bit configured);
    epoch_config.push_back(value);
    epoch_configured.push_back(configured);
    epoch_gen.push_back(gen_now);
    epoch_first.push_back(hit_cycle.size());
    epoch_now = epoch_config.size() - 1;
  endfunction

  function automatic void sb_epoch_now(config_t value);
    new_epoch(value, 1);
  endfunction

  function automatic void sb_epoch_after(int command, config_t value);
    epoch_after_command = command;
    epoch_next_config = value;
  endfunction

  function automatic void new_generation();
    gen_now++;
    if (gen_now >= MAX_GENERATIONS) begin
      fail("too many resets for the bench's tables");
      gen_now = MAX_GENERATIONS - 1;
    end
    gen_first_epoch[gen_now] = epoch_config.size();
    gen_offset_known[gen_now] = 0;
    gen_release_cycle[gen_now] = evt_cycle;
    gen_link_flushes[gen_now] = 0;
    for (int k = 0; k < 8; k++) begin
      gen_taken[gen_now][k] = 0;
      gen_drops[gen_now][k] = 0;
      gen_drops_unsure[gen_now][k] = 0;
      gen_slot[k] = 0;
    end
    new_epoch(reset_config(), 0);
  endfunction

  // clk_evt monitor and hit driver
  always @(posedge clk_evt) begin
    int order [8];
    int count;
    bit all_busy;
    evt_cycle = evt_cycle + 1;
    last_evt_edge = $realtime;

    // taken hits and drops
    count = 0;
    if (outputs_judged) begin
      for (int k = 0; k < 8; k++) begin
        if (fe_hit_valid[k] === 1'b1) begin
          if (fe_busy[k] === 1'b0) begin
            order[count] = k;
            count++;
            if (expect_taken[k] == 2) fail($sformatf("directed hit on channel %0d taken while it had to be dropped", k));
          end else begin
            if (fe_busy[k] !== 1'b1) fail($sformatf("fe_busy[%0d] is unknown", k));
            if (expect_taken[k] == 1) fail($sformatf("directed hit on channel %0d dropped", k));
            if (evt_in_reset || evt_cycle <= evt_unsure_until) gen_drops_unsure[gen_now][k]++;
            else gen_drops[gen_now][k]++;
            drop_cycle.push_back(evt_cycle);
            drop_channel.push_back(k);
            drop_gen.push_back(gen_now);
            drop_sure.push_back(!(evt_in_reset || evt_cycle <= evt_unsure_until));
          end
        end
      end
    end
    for (int i = 1; i < count; i++) begin
      for (int j = i; j > 0; j--) begin
        int a;
        int b;
        a = order[j - 1];
        b = order[j];
        if (fe_hit_fine[4*b +: 4] < fe_hit_fine[4*a +: 4]) begin
          order[j - 1] = b;
          order[j] = a;
        end
      end
    end
    for (int i = 0; i < count; i++) begin
      int k;
      k = order[i];
      if (!epoch_configured[epoch_now]) fail($sformatf("hit taken on channel %0d while the block was not started", k));
      if (evt_in_reset) fail($sformatf("hit taken on channel %0d during rst_evt_n", k));
      hit_cycle.push_back(evt_cycle);
      hit_fine.push_back(int'(fe_hit_fine[4*k +: 4]));
      hit_energy.push_back(int'(fe_hit_energy[14*k +: 14]));
      hit_channel.push_back(k);
      hit_epoch.push_back(epoch_now);
      hit_slot.push_back(gen_slot[k]);
      gen_slot[k] = (gen_slot[k] + 1) % BUFFER_DEPTH;
      gen_taken[gen_now][k]++;
    end

    // busy where the specification fixes it
    all_busy = (fe_busy === 8'hFF);
    if (trace && fe_busy !== traced_busy) $display("%0t clk_evt cycle %0d fe_busy %02h", $realtime, evt_cycle, fe_busy);
    traced_busy = fe_busy;
    if (evt_request_edges >= 0) evt_request_edges++;
    if (outputs_judged) begin
      if (evt_in_reset && !all_busy) fail($sformatf("fe_busy %02h during rst_evt_n", fe_busy));
      if (scan_out !== 8'h00) fail($sformatf("scan_out %02h in functional operation", scan_out));
      if (evt_request_edges >= REQUEST_EVT_EDGES && (link_in_reset || !link_release_checked)) begin
        if (!all_busy) fail($sformatf("fe_busy %02h during rst_link_n or in the first clk_evt cycle after it", fe_busy));
        if (!link_in_reset) begin
          link_release_checked = 1;
          access_all_channels = 0;
        end
      end
      if (evt_first_edge_check > 0) begin
        if (!all_busy) fail($sformatf("fe_busy %02h in the first cycle after a reset", fe_busy));
        evt_first_edge_check--;
        access_all_channels = 0;
      end
      if (known_stopped && !all_busy) fail($sformatf("fe_busy %02h while the block is stopped", fe_busy));
      if (epoch_configured[epoch_now] && (fe_busy | 8'(epoch_config[epoch_now].enable)) != 8'hFF)
        fail($sformatf("fe_busy %02h low on a disabled channel (enable %02h)", fe_busy, epoch_config[epoch_now].enable));
    end

    // epoch switch at the stop that follows a command
    if (epoch_after_command >= 0 && commands_sent > epoch_after_command && all_busy) begin
      new_epoch(epoch_next_config, 1);
      epoch_after_command = -1;
    end

    if (hold_valid && !evt_in_reset && !link_in_reset) begin
      if (hold_valid_after > 0) hold_valid_after--;
      else hold_valid = 0;
    end

    edge_taken.push_back(hit_cycle.size());
    edge_ready_low.push_back(ready_low_total);
    edge_commands.push_back(commands_sent);
    edge_resets.push_back(reset_total + (evt_in_reset || link_in_reset ? 1 : 0));
    edge_time.push_back($realtime);

    // next cycle's hits
    if (!stimulus_idle) begin
      logic [7:0] valid;
      logic [111:0] energy;
      logic [31:0] fine;
      valid = '0;
      energy = '0;
      fine = '0;
      for (int k = 0; k < 8; k++) begin
        expect_taken[k] = 0;
        energy[14*k +: 14] = 14'(random32());
        fine[4*k +: 4] = 4'(random32());
        if (fine_fixed[k] >= 0) fine[4*k +: 4] = 4'(fine_fixed[k]);
        if (burst_left[k] > 0) begin
          valid[k] = 1'b1;
          burst_left[k]--;
        end else if (hit_rate[k] != 0 && (random32() & 32'hFFFF) < hit_rate[k]) begin
          valid[k] = 1'b1;
        end
      end
      if (access_all_channels || hold_valid) valid = 8'hFF;
      while (script_cycle.size() > 0 && script_base + script_cycle[0] <= evt_cycle + 1) begin
        int k;
        k = script_channel[0];
        if (script_base + script_cycle[0] == evt_cycle + 1) begin
          valid[k] = 1'b1;
          fine[4*k +: 4] = 4'(script_fine[0]);
          energy[14*k +: 14] = 14'(script_energy[0]);
          expect_taken[k] = script_drop[0] == 0 ? 1 : script_drop[0] == 1 ? 2 : 0;
        end else begin
          fail("directed hit scheduled in the past");
        end
        void'(script_cycle.pop_front());
        void'(script_channel.pop_front());
        void'(script_fine.pop_front());
        void'(script_energy.pop_front());
        void'(script_drop.pop_front());
      end
      fe_hit_valid <= valid;
      fe_hit_energy <= energy;
      fe_hit_fine <= fine;
    end else begin
      fe_hit_valid <= '0;
    end
  end

  // outputs change only at their own clock's edges or at an asserted reset
  always @(fe_busy) begin
    if (outputs_judged && $realtime != last_evt_edge && $realtime != last_evt_reset)
      fail($sformatf("fe_busy changed between clk_evt edges to %02h", fe_busy));
  end

  always @(link_evt_valid or link_evt_data or cmd_ready) begin
    if (outputs_judged && $realtime != last_link_edge && $realtime != last_link_reset)
      fail("a link output changed between clk_link edges");
  end

  // clk_link monitor, command driver and ready driver
  always @(posedge clk_link) begin
    bit transfer;
    link_cycle++;
    last_link_edge = $realtime;
    transfer = (link_evt_valid === 1'b1) && (link_evt_ready === 1'b1);

    if (outputs_judged) begin
      if (link_in_reset) begin
        if (link_evt_valid !== 1'b0) fail("link_evt_valid high during rst_link_n");
        if (cmd_ready !== 1'b0) fail("cmd_ready high during rst_link_n");
      end
      if (link_first_edge_check > 0) begin
        if (link_evt_valid !== 1'b0) fail("link_evt_valid high in the first clk_link cycle after rst_link_n");
        if (cmd_ready !== 1'b0) fail("cmd_ready high in the first clk_link cycle after rst_link_n");
        link_first_edge_check--;
      end
      if (link_request_edges >= 0) begin
        link_request_edges++;
        if (link_request_edges >= REQUEST_LINK_EDGES && evt_request_pending) begin
          if (evt_in_reset || !evt_release_checked) begin
            if (cmd_ready !== 1'b0) fail("cmd_ready high during rst_evt_n or in the first clk_link cycle after it");
            if (!evt_in_reset) evt_release_checked = 1;
          end
          if (transfer && link_evt_data[63:60] != TYPE_RESTART) words_after_request++;
          if (words_after_request > 1) fail("more than the held word left the link after rst_evt_n");
        end
      end
      if (link_evt_valid === 1'bx || cmd_ready === 1'bx) fail("link_evt_valid or cmd_ready unknown");

      // after a flush cmd_ready rises once and falls again only on a full command FIFO or a new reset,
      // and rst_evt_n may take REQUEST_LINK_EDGES to close the port
      if (link_in_reset || link_reset_since_edge || (link_request_edges >= 0 && link_request_edges < REQUEST_LINK_EDGES)) begin
        words_since_open = -1;
      end else if (cmd_ready === 1'b1) begin
        if (words_since_open < 0) words_since_open = 0;
        if (cmd_valid) words_since_open++;
      end else if (words_since_open >= 0 && words_since_open < COMMAND_FIFO_WORDS) begin
        fail($sformatf("cmd_ready fell after %0d command words with no reset and no full command FIFO, so it rose before the flush ended",
                       words_since_open));
        words_since_open = COMMAND_FIFO_WORDS;
      end
      if (prev_valid_pending && !link_reset_since_edge && !link_in_reset) begin
        if (link_evt_valid !== 1'b1) fail("link_evt_valid fell before its word was taken");
        else if (link_evt_data !== prev_data) fail("link_evt_data changed before its word was taken");
      end
    end
    if (held_word_watch && outputs_judged) begin
      checks++;
      if (link_evt_valid !== 1'b1 || link_evt_data !== held_word) begin
        fail($sformatf("the word held over rst_evt_n was dropped or changed (valid %b, data %016h, held %016h)",
                       link_evt_valid, link_evt_data, held_word));
        held_word_watch = 0;
      end else if (transfer) begin
        held_word_watch = 0;
        held_word_taken = 1;
      end
    end
    prev_valid_pending = (link_evt_valid === 1'b1) && !transfer;
    prev_data = link_evt_data;
    link_reset_since_edge = 0;
    if (link_evt_ready !== 1'b1) ready_low_total++;

    if (transfer && outputs_judged) receive_word(link_evt_data);

    // command stream
    if (cmd_valid && cmd_ready === 1'b1) begin
      if (trace) $display("%0t command word %08h", $realtime, cmd_data);
      command_sent_cycle.push_back(evt_cycle);
      commands_sent++;
      void'(command_queue.pop_front());
    end
    if (cmd_valid && cmd_ready !== 1'b1) begin
      cmd_valid <= 1'b1;
    end else if (command_queue.size() > 0 && !command_pause
                 && (command_gap_rate == 0 || (random32() & 32'hFFFF) >= command_gap_rate)) begin
      cmd_valid <= 1'b1;
      cmd_data <= command_queue[0];
    end else begin
      cmd_valid <= 1'b0;
    end

    // ready
    if (trace && link_evt_ready !== traced_ready) $display("%0t link_evt_ready %b", $realtime, link_evt_ready);
    traced_ready = link_evt_ready;
    case (ready_mode)
      0: link_evt_ready <= 1'b1;
      1: link_evt_ready <= 1'b0;
      default: link_evt_ready <= (random32() & 32'hFFFF) < ready_rate;
    endcase
  end

  // received words
  function automatic void receive_word(logic [63:0] word);
    logic [3:0] kind;
    kind = word[63:60];
    if (trace) $display("%0t link word %016h", $realtime, word);
    rx_words_total++;
    rx_words_gen++;
    rx_last_word_cycle = evt_cycle;
    if (rx_after_restart && !(kind inside {TYPE_HEADER0, TYPE_REGISTER, TYPE_HISTORY, TYPE_RESTART}))
      fail($sformatf("word %016h follows a restart word", word));
    rx_after_restart = 0;
    case (kind)
      TYPE_HEADER0: begin
        if (rx_in_event) begin
          fail($sformatf("header 0 %016h inside an event", word));
          close_event(1);
        end
        if (word[59:56] != 0 || word[47:46] != 0 || word[39:32] != 0) fail($sformatf("header 0 %016h has bits set outside its fields", word));
        rx_in_event = 1;
        rx_position = 1;
        rx_event_length = 2 + int'(word[45:40]);
        rx_current_first = rx_word.size();
        rx_word.push_back(word);
      end
      TYPE_HEADER1, TYPE_RECORD: begin
        if (!rx_in_event || (kind == TYPE_HEADER1) != (rx_position == 1)) begin
          fail($sformatf("word %016h out of place in the event stream", word));
        end else begin
          if (rx_position == 2) begin
            rx_current_record_time = $realtime;
            rx_current_record_edge = evt_cycle;
          end
          if (kind == TYPE_HEADER1) calibrate_from(word);
          rx_word.push_back(word);
          rx_position++;
          if (rx_position == rx_event_length) close_event(0);
        end
      end
      TYPE_REGISTER, TYPE_HISTORY: begin
        if (rx_in_event) fail($sformatf("read-back %016h inside an event", word));
        rx_readbacks++;
        check_readback(word);
      end
      TYPE_RESTART: begin
        if (rx_in_event) close_event(1);
        if (word[59:16] != 0) fail($sformatf("restart word %016h has bits set outside its field", word));
        receive_restart(int'(word[15:0]));
      end
      default: fail($sformatf("word %016h of unknown type", word));
    endcase
  endfunction

  function automatic void close_event(bit partial);
    rx_event_first.push_back(rx_current_first);
    rx_event_size.push_back(rx_word.size() - rx_current_first);
    rx_event_gen.push_back(rx_gen);
    rx_event_flushes.push_back(rx_flushes);
    rx_event_partial.push_back(partial);
    rx_event_record_time.push_back(rx_current_record_time);
    rx_event_record_edge.push_back(rx_current_record_edge);
    rx_event_latency_done.push_back(0);
    rx_in_event = 0;
    if (file_mode) check_file_event(rx_event_first.size() - 1);
  endfunction

  function automatic void receive_restart(int number);
    rx_restarts++;
    rx_last_restart = number;
    rx_restart_history.push_back(number);
    rx_after_restart = 1;
    if (file_mode) begin
      if (file_restart_word.size() == 0) fail($sformatf("restart word %0d not expected", number));
      else begin
        checks++;
        if (file_restart_word[0][15:0] != 16'(number)) fail($sformatf("restart word %0d, expected %0d", number, file_restart_word[0][15:0]));
        void'(file_restart_word.pop_front());
      end
    end
    if (rx_gen != gen_now) begin
      check_generation(rx_gen, 0);
      rx_gen = gen_now;
      rx_flushes = 0;
      rx_words_gen = 1;
    end else begin
      rx_flushes++;
    end
    evt_request_pending = 0;
    link_request_edges = -1;
    while (readback_queue.size() > 0) begin
      if (!readback_queue[0].optional) fail($sformatf("read-back for address %0h missing before a restart word", readback_queue[0].word[47:32]));
      void'(readback_queue.pop_front());
    end
  endfunction

  // time base of a generation from its first header 1
  function automatic void calibrate_from(logic [63:0] header1);
    int number;
    int candidate;
    int offset;
    if (gen_offset_known[rx_gen]) return;
    if (file_mode) return;
    number = int'(rx_word[rx_current_first][31:0]);
    sb_match(rx_gen);
    if (number >= ex_candidate.size()) begin
      fail($sformatf("event %0d arrived, but the taken hits give only %0d events", number, ex_candidate.size()));
      return;
    end
    candidate = ex_candidate[number];
    offset = hit_cycle[candidate] - int'(header1[51:4]);
    set_offset(rx_gen, offset);
  endfunction

  function automatic void set_offset(int g, int offset);
    int relative = offset - gen_release_cycle[g];
    if (relative < TIMEBASE_OFFSET_MIN || relative > TIMEBASE_OFFSET_MAX)
      fail($sformatf("timebase 0 falls %0d clk_evt edges after the release of rst_evt_n", relative));
    gen_offset[g] = offset;
    gen_offset_known[g] = 1;
    check_timebase_reads();
    $display("generation %0d: timebase 0 is %0d clk_evt edges after the release of rst_evt_n", g, relative);
  endfunction

  function automatic logic [31:0] record_of(int index);
    int g = epoch_gen[hit_epoch[index]];
    int coarse = hit_cycle[index] - gen_offset[g];
    if (!gen_offset_known[g]) fail("a record is needed before its timebase is known");
    return {14'(coarse), 4'(hit_fine[index]), 14'(hit_energy[index])};
  endfunction

  // coincidence matching of one generation's taken hits
  function automatic void sb_match(int g);
    int first_hit;
    int last_hit;
    ex_candidate.delete();
    ex_first.delete();
    ex_size.delete();
    ex_member.delete();
    ex_mask.delete();
    ex_rejects = 0;
    ex_gen = g;
    for (int e = gen_first_epoch[g]; e < epoch_config.size() && epoch_gen[e] == g; e++) begin
      bit claimed [];
      config_t c = epoch_config[e];
      first_hit = epoch_first[e];
      last_hit = (e + 1 < epoch_config.size()) ? epoch_first[e + 1] : hit_cycle.size();
      if (last_hit <= first_hit) continue;
      claimed = new[last_hit - first_hit];
      for (int i = first_hit; i < last_hit; i++) begin
        longint time_i;
        int low;
        int mask;
        int members;
        bit accept;
        if (claimed[i - first_hit]) continue;
        time_i = longint'(hit_cycle[i]) * 16 + hit_fine[i];
        low = i;
        while (low > first_hit && longint'(hit_cycle[low - 1]) * 16 + hit_fine[low - 1] == time_i) low--;
        mask = 0;
        members = 0;
        for (int j = low; j < last_hit; j++) begin
          longint time_j = longint'(hit_cycle[j]) * 16 + hit_fine[j];
          if (time_j > time_i + c.window) break;
          if (!claimed[j - first_hit]) mask |= 1 << hit_channel[j];
        end
        accept = ($countones(mask) >= c.majority) && ((mask & c.required) == c.required) && ((mask & c.veto) == 0);
        if (!accept) begin
          ex_rejects++;
          continue;
        end
        ex_candidate.push_back(i);
        ex_first.push_back(ex_member.size());
        ex_mask.push_back(mask);
        for (int j = low; j < last_hit; j++) begin
          longint time_j = longint'(hit_cycle[j]) * 16 + hit_fine[j];
          if (time_j > time_i + c.window) break;
          if (!claimed[j - first_hit]) begin
            claimed[j - first_hit] = 1;
            ex_member.push_back(j);
            members++;
          end
        end
        ex_size.push_back(members);
      end
    end
  endfunction

  function automatic logic [63:0] expected_word(int event_index, int position);
    int candidate = ex_candidate[event_index];
    int g = ex_gen;
    if (position == 0)
      return {TYPE_HEADER0, 4'h0, 8'(ex_mask[event_index]), 2'b00, 6'(ex_size[event_index]), 8'h00, 32'(event_index)};
    if (position == 1)
      return {TYPE_HEADER1, 1'b0, 3'(hit_channel[candidate]), 4'h0,
              48'(longint'(hit_cycle[candidate]) - gen_offset[g]), 4'(hit_fine[candidate])};
    begin
      int member = ex_member[ex_first[event_index] + position - 2];
      return {TYPE_RECORD, 1'b0, 3'(hit_channel[member]), 24'h0, record_of(member)};
    end
  endfunction

  // received events of a generation against the taken hits
  function automatic void check_generation(int g, bit complete);
    int expected_index = 0;
    int previous_flushes = 0;
    int mismatches = 0;
    int received = 0;
    sb_match(g);
    for (int r = 0; r < rx_event_first.size(); r++) begin
      int number;
      int first;
      int size;
      if (rx_event_gen[r] != g) continue;
      first = rx_event_first[r];
      size = rx_event_size[r];
      number = int'(rx_word[first][31:0]);
      received++;
      if (rx_event_flushes[r] != previous_flushes) begin
        if (number >= expected_index && number <= expected_index + FLUSH_EVENTS_MAX) expected_index = number;
        previous_flushes = rx_event_flushes[r];
      end
      if (expected_index >= ex_candidate.size()) begin
        fail($sformatf("event %0d arrived, but the taken hits give only %0d events", number, ex_candidate.size()));
        mismatches++;
        break;
      end
      if (!gen_offset_known[g]) begin
        fail("events arrived but the timebase was not found");
        break;
      end
      if (ex_size[expected_index] > largest_event) largest_event = ex_size[expected_index];
      if (!rx_event_partial[r] && size != ex_size[expected_index] + 2) begin
        fail($sformatf("event %0d has %0d words, expected %0d", number, size, ex_size[expected_index] + 2));
        mismatches++;
      end
      for (int p = 0; p < size && p < ex_size[expected_index] + 2; p++) begin
        logic [63:0] want = expected_word(expected_index, p);
        checks++;
        if (rx_word[first + p] !== want) begin
          mismatches++;
          if (mismatches <= 8) fail($sformatf("generation %0d event %0d word %0d is %016h, expected %016h", g, expected_index, p, rx_word[first + p], want));
        end
      end
      if (!rx_event_partial[r] && !rx_event_latency_done[r]) begin
        rx_event_latency_done[r] = 1;
        check_latency(expected_index, r);
      end
      expected_index++;
      if (mismatches > 8) break;
    end
    if (complete && mismatches == 0 && expected_index != ex_candidate.size())
      fail($sformatf("generation %0d: %0d events arrived, the taken hits give %0d", g, expected_index, ex_candidate.size()));
    $display("generation %0d: %0d hits taken, %0d events expected, %0d received, %0d rejects expected",
             g, count_hits(g), ex_candidate.size(), received, ex_rejects);
  endfunction

  function automatic int count_hits(int g);
    int total = 0;
    for (int k = 0; k < 8; k++) total += gen_taken[g][k];
    return total;
  endfunction

  // window close to first record at the link port, for events alone on an idle path
  function automatic void check_latency(int event_index, int r);
    int candidate = ex_candidate[event_index];
    config_t c = epoch_config[hit_epoch[candidate]];
    int window_cycles = (c.window >> 4) + 1;
    int close_edge = hit_cycle[candidate] + ((hit_fine[candidate] + c.window) >> 4) + 1;
    int arrival_edge = rx_event_record_edge[r];
    int first_edge = hit_cycle[candidate] - window_cycles - ISOLATION_EDGES;
    int quiet_edge = close_edge - 12;
    realtime bound;
    if (rx_event_size[r] < 3) return;
    if (first_edge < 1 || arrival_edge >= edge_taken.size() || arrival_edge < close_edge) return;
    if (edge_taken[close_edge] - edge_taken[first_edge - 1] != ex_size[event_index]) return;
    if (edge_ready_low[arrival_edge] != edge_ready_low[quiet_edge]) return;
    if (edge_commands[arrival_edge] != edge_commands[quiet_edge]) return;
    if (edge_resets[arrival_edge] != edge_resets[first_edge]) return;
    bound = edge_time[close_edge] + (DECIDE_LIMIT + FIRST_RECORD_LIMIT) * evt_period + CROSSING_LINK_CYCLES * link_period + 0.01;
    latency_checked++;
    if (arrival_edge - close_edge > latency_worst_edges) latency_worst_edges = arrival_edge - close_edge;
    if (rx_event_record_time[r] > bound)
      fail($sformatf("event %0d: first record at the link %0.1f ns after its window closed, limit %0.1f ns",
                     event_index, rx_event_record_time[r] - edge_time[close_edge], bound - edge_time[close_edge]));
  endfunction

  // read-backs
  function automatic void check_readback(logic [63:0] word);
    readback_t e;
    if (file_mode) begin
      if (file_readback_queue.size() == 0) begin
        fail($sformatf("unexpected read-back %016h", word));
        return;
      end
      e = file_readback_queue.pop_front();
    end else begin
      forever begin
        if (readback_queue.size() == 0) begin
          fail($sformatf("unexpected read-back %016h", word));
          return;
        end
        e = readback_queue[0];
        if (word[63:32] != e.word[63:32] && e.optional) begin
          void'(readback_queue.pop_front());
          continue;
        end
        break;
      end
      void'(readback_queue.pop_front());
    end
    checks++;
    if (word[63:32] != e.word[63:32]) begin
      fail($sformatf("read-back %016h, expected type, tag and address %08h", word, e.word[63:32]));
      return;
    end
    if (word[59:56] != 0) fail($sformatf("read-back %016h has bits set outside its fields", word));
    case (e.kind)
      RB_EXACT: if (word[31:0] !== e.word[31:0]) fail($sformatf("read-back of %03h is %08h, expected %08h", e.word[47:32], word[31:0], e.word[31:0]));
      RB_ANY: ;
      RB_RANGE: if (longint'(word[31:0]) < e.low || longint'(word[31:0]) > e.high)
        fail($sformatf("read-back of %03h is %0d, expected %0d to %0d", e.word[47:32], word[31:0], e.low, e.high));
      RB_TIMEBASE: begin
        timebase_value.push_back(int'(word[31:0]));
        timebase_low.push_back(command_sent_cycle[e.command] - 1);
        timebase_high.push_back(evt_cycle);
        timebase_gen.push_back(gen_now);
        check_timebase_reads();
      end
      RB_WORDS: begin
        int low = rx_words_gen - 1;
        int high = low + gen_link_flushes[gen_now] * FLUSH_WORDS_MAX;
        if (e.low >= 0) begin
          low = e.low;
          high = e.high;
        end
        if (longint'(word[31:0]) < low || longint'(word[31:0]) > high)
          fail($sformatf("WORDS read-back %0d, expected %0d to %0d", word[31:0], low, high));
      end
      RB_CAPTURE: begin
        captured[e.slot] = word[31:0];
        captured_valid[e.slot] = 1;
      end
      RB_HISTORY: begin
        if (e.block != 0) begin
          marked_word.push_back(word[31:0]);
          marked_channel.push_back(e.channel);
          marked_address.push_back(e.address);
          marked_slot.push_back(e.slot);
        end else begin
          check_history(word, e);
        end
      end
      RB_HISTORY_BLOCK: begin
        int b = e.block;
        int g = block_gen[b];
        logic [63:0] want = e.word;
        if (!gen_offset_known[g]) fail("history read before the bench knows the timebase");
        want[31:18] = want[31:18] + 14'(block_base[b] - gen_offset[g]);
        if (word[31:0] !== want[31:0]) fail($sformatf("history read-back %016h, expected %016h", word, want));
      end
      default: ;
    endcase
  endfunction

  // a timebase read is judged once its generation's timebase is known
  int timebase_value [$];
  int timebase_low [$];
  int timebase_high [$];
  int timebase_gen [$];

  function automatic void check_timebase_reads();
    for (int i = timebase_value.size() - 1; i >= 0; i--) begin
      int g = timebase_gen[i];
      if (!gen_offset_known[g]) continue;
      checks++;
      if (timebase_value[i] < timebase_low[i] - gen_offset[g] || timebase_value[i] > timebase_high[i] - gen_offset[g])
        fail($sformatf("timebase read-back %0d outside %0d to %0d", timebase_value[i],
                       timebase_low[i] - gen_offset[g], timebase_high[i] - gen_offset[g]));
      timebase_value.delete(i);
      timebase_low.delete(i);
      timebase_high.delete(i);
      timebase_gen.delete(i);
    end
  endfunction

  int history_contested = 0;
  int history_new = 0;

  // history reads right behind a SNAPSHOT, judged once the snapshot time has been read
  logic [31:0] marked_word [$];
  int marked_channel [$];
  int marked_address [$];
  int marked_slot [$];
  int marked_met = 0;
  int marked_missed = 0;

  function automatic void history_marked(int channel, int address, int slot);
    void'(command(header(OP_SNAPSHOT, next_tag(), 0)));
    history_read(channel, address);
    readback_queue[readback_queue.size() - 1].block = 1;
    readback_queue[readback_queue.size() - 1].slot = slot;
    read_capture(SNAP_BASE + 'h13, slot);
  endfunction

  // a read in cycle c returns the newest record taken up to cycle c - 1, the one written in cycle c included
  function automatic void check_marked_history();
    int g = gen_now;
    while (marked_word.size() > 0) begin
      int slot = marked_slot.pop_front();
      int channel = marked_channel.pop_front();
      int address = marked_address.pop_front();
      logic [31:0] word = marked_word.pop_front();
      int read_cycle;
      int newest = -1;
      if (!captured_valid[slot]) begin
        fail("snapshot time of a history read missing");
        continue;
      end
      read_cycle = int'(captured[slot]) + HISTORY_AFTER_SNAPSHOT;
      for (int i = epoch_first[gen_first_epoch[g]]; i < hit_cycle.size(); i++)
        if (hit_channel[i] == channel && hit_slot[i] == address && hit_cycle[i] - gen_offset[g] <= read_cycle - 1) newest = i;
      if (newest < 0) continue;
      if (hit_cycle[newest] - gen_offset[g] == read_cycle - 1) marked_met++;
      for (int i = newest + 1; i < hit_cycle.size(); i++)
        if (hit_channel[i] == channel && hit_slot[i] == address && hit_cycle[i] - gen_offset[g] == read_cycle) marked_missed++;
      checks++;
      if (word !== record_of(newest))
        fail($sformatf("history read of channel %0d address %0d in cycle %0d returned %08h, expected %08h, taken in cycle %0d",
                       channel, address, read_cycle, word, record_of(newest), hit_cycle[newest] - gen_offset[g]));
    end
  endfunction

  // clk_evt edge that took the newest record at a buffer address, or -1
  function automatic int taken_edge(int channel, int address);
    for (int i = hit_cycle.size() - 1; i >= 0; i--)
      if (hit_channel[i] == channel && hit_slot[i] == address) return hit_cycle[i];
    return -1;
  endfunction

  function automatic void check_history(logic [63:0] word, readback_t e);
    int sent = command_sent_cycle[e.command];
    bit matched = 0;
    bit defined = 0;
    bit contested = 0;
    for (int i = hit_cycle.size() - 1; i >= 0; i--) begin
      if (hit_channel[i] != e.channel || hit_slot[i] != e.address) continue;
      if (hit_cycle[i] > sent - HISTORY_WRITE_DELAY) begin
        contested = 1;
        if (word[31:0] == record_of(i)) begin
          matched = 1;
          history_new++;
        end
        continue;
      end
      defined = 1;
      if (word[31:0] == record_of(i)) matched = 1;
      break;
    end
    if (contested) begin
      history_contested++;
      fail($sformatf("history read of channel %0d address %0d met a write without a snapshot to place it", e.channel, e.address));
    end
    checks++;
    if (!matched && defined)
      fail($sformatf("history read-back %016h matches no record written at channel %0d address %0d", word, e.channel, e.address));
  endfunction

  // commands
  function automatic logic [31:0] header(int opcode, int tag, int argument);
    return {1'b1, 3'(opcode), 8'(tag), 4'h0, 16'(argument)};
  endfunction

  // tags ED and EE are kept for commands that must never run
  function automatic int next_tag();
    tag_next = (tag_next + 1) & 'hFF;
    if (tag_next == 'hED) tag_next = 'hEF;
    return tag_next;
  endfunction

  function automatic int command(logic [31:0] word);
    command_queue.push_back(word);
    commands_queued++;
    return commands_queued - 1;
  endfunction

  function automatic void expect_readback(int kind, int opcode, int tag, int address, logic [31:0] value, int command_index);
    readback_t e;
    e.kind = kind;
    e.word = {opcode == OP_HISTORY ? TYPE_HISTORY : TYPE_REGISTER, 4'h0, 8'(tag), 16'(address), value};
    e.command = command_index;
    e.low = -1;
    e.high = -1;
    e.slot = 0;
    e.channel = 0;
    e.address = 0;
    e.block = 0;
    e.optional = 0;
    readback_queue.push_back(e);
  endfunction

  function automatic void write_register(int address, int value);
    void'(command(header(OP_WRITE, next_tag(), address)));
    void'(command(32'(value & 'hFFFF)));
    case (address)
      CTRL: begin
        shadow_run = value & 1;
        if (shadow_run) known_stopped = 0;
        else known_running = 0;
      end
      WINDOW: staged.window = value & 'hFFFF;
      MAJORITY: staged.majority = value & 'hF;
      REQUIRED: staged.required = value & 'hFF;
      VETO: staged.veto = value & 'hFF;
      ENABLE: staged.enable = value & 'hFF;
      default: ;
    endcase
  endfunction

  function automatic int register_read(int address, int kind, logic [31:0] value);
    int tag = next_tag();
    int index = command(header(OP_READ, tag, address));
    expect_readback(kind, OP_READ, tag, address, value, index);
    return index;
  endfunction

  function automatic void read_expect(int address, logic [31:0] value);
    void'(register_read(address, RB_EXACT, value));
  endfunction

  function automatic void read_capture(int address, int slot);
    void'(register_read(address, RB_CAPTURE, 0));
    readback_queue[readback_queue.size() - 1].slot = slot;
    captured_valid[slot] = 0;
  endfunction

  function automatic void read_range(int address, int low, int high);
    void'(register_read(address, RB_RANGE, 0));
    readback_queue[readback_queue.size() - 1].low = low;
    readback_queue[readback_queue.size() - 1].high = high;
  endfunction

  function automatic void history_read(int channel, int address);
    int tag = next_tag();
    int argument = (channel << 9) | address;
    int index = command(header(OP_HISTORY, tag, argument));
    expect_readback(RB_HISTORY, OP_HISTORY, tag, argument, 0, index);
    readback_queue[readback_queue.size() - 1].channel = channel;
    readback_queue[readback_queue.size() - 1].address = address;
  endfunction

  function automatic int config_field(config_t c, int address);
    case (address)
      WINDOW: return c.window;
      MAJORITY: return c.majority;
      REQUIRED: return c.required;
      VETO: return c.veto;
      ENABLE: return c.enable;
      default: return 0;
    endcase
  endfunction

  // a hit dropped at the edge that ends cycle n counts from cycle 0 of its generation on
  function automatic int drops_before(int g, int channel, int last_edge);
    int count = 0;
    for (int i = 0; i < drop_cycle.size(); i++)
      if (drop_gen[i] == g && drop_channel[i] == channel && drop_cycle[i] >= gen_offset[g] && drop_cycle[i] <= last_edge) count++;
    return count;
  endfunction

  function automatic int hits_before(int g, int channel, int last_edge);
    int count = 0;
    for (int i = epoch_first[gen_first_epoch[g]]; i < hit_cycle.size(); i++)
      if (hit_channel[i] == channel && hit_cycle[i] <= last_edge) count++;
    return count;
  endfunction

  // reads whose values the bench knows while the block is quiet
  function automatic void read_known(int address);
    int g = gen_now;
    if (address == CTRL) read_expect(address, shadow_run);
    else if (address == STATUS) read_expect(address, known_running ? 2 : 1);
    else if (address >= WINDOW && address <= ENABLE) read_expect(address, config_field(staged, address));
    else if (address == RESTART) read_expect(address, shadow_restart);
    else if (address >= ACTIVE_BASE && address <= ACTIVE_BASE + 4) read_expect(address, config_field(active, address - ACTIVE_BASE + WINDOW));
    else if (address >= HITS_BASE && address < HITS_BASE + 8) read_expect(address, gen_taken[g][address - HITS_BASE]);
    else if (address >= DROPS_BASE && address < DROPS_BASE + 8) begin
      if (gen_offset_known[g]) read_expect(address, drops_before(g, address - DROPS_BASE, evt_cycle));
      else read_range(address, gen_drops[g][address - DROPS_BASE], gen_drops[g][address - DROPS_BASE] + gen_drops_unsure[g][address - DROPS_BASE]);
    end
    else if (address == ACCEPTS || address == REJECTS) begin
      sb_match(g);
      read_expect(address, address == ACCEPTS ? ex_candidate.size() : ex_rejects);
    end
    else if (address == WORDS) void'(register_read(address, RB_WORDS, 0));
    else if (address == TIME_LOW) void'(register_read(address, RB_TIMEBASE, 0));
    else if (address == TIME_HIGH) read_expect(address, 0);
    else read_expect(address, 0);
  endfunction

  function automatic void read_counters();
    for (int a = HITS_BASE; a <= TIME_HIGH; a++) read_known(a);
  endfunction

  function automatic void read_configuration();
    read_known(CTRL);
    read_known(STATUS);
    for (int a = WINDOW; a <= RESTART; a++) read_known(a);
    for (int a = ACTIVE_BASE; a < ACTIVE_BASE + 5; a++) read_known(a);
  endfunction

  function automatic void configure(config_t c);
    write_register(WINDOW, c.window);
    write_register(MAJORITY, c.majority);
    write_register(REQUIRED, c.required);
    write_register(VETO, c.veto);
    write_register(ENABLE, c.enable);
  endfunction

  // waits
  task automatic wait_evt(int cycles);
    repeat (cycles) @(posedge clk_evt);
  endtask

  task automatic wait_commands(int limit);
    int start = evt_cycle;
    while ((command_queue.size() > 0 || readback_queue.size() > 0) && evt_cycle - start < limit) @(posedge clk_evt);
    if (command_queue.size() > 0 || readback_queue.size() > 0) begin
      fail($sformatf("%0d command words and %0d read-backs still outstanding after %0d cycles",
                     command_queue.size(), readback_queue.size(), limit));
      command_queue.delete();
      readback_queue.delete();
    end
  endtask

  // quiet: no word on the link for the given cycles, counted from now at the earliest
  task automatic wait_quiet(int cycles, int limit);
    int start;
    wait_commands(limit);
    start = evt_cycle;
    while (evt_cycle - (rx_last_word_cycle > start ? rx_last_word_cycle : start) < cycles && evt_cycle - start < limit)
      @(posedge clk_evt);
    if (evt_cycle - (rx_last_word_cycle > start ? rx_last_word_cycle : start) < cycles) fail("the link did not fall quiet");
    if (rx_in_event) fail("the link fell quiet inside an event");
    @(posedge clk_link);
    if (cmd_ready !== 1'b1) fail("cmd_ready low while the block is quiet");
  endtask

  task automatic sync_commands();
    read_known(CTRL);
    wait_commands(20000);
  endtask

  // the block must be stopped: no hit is taken between the epoch switch and the start
  task automatic start_block();
    sb_epoch_now(staged);
    write_register(CTRL, 1);
    active = staged;
    sync_commands();
    known_running = 1;
  endtask

  task automatic stop_block(int settle);
    write_register(CTRL, 0);
    sync_commands();
    wait_evt(settle);
    known_stopped = 1;
  endtask

  task automatic stop_hits();
    for (int k = 0; k < 8; k++) begin
      hit_rate[k] = 0;
      burst_left[k] = 0;
    end
  endtask

  task automatic expect_busy_low(logic [7:0] mask, int limit);
    int start = evt_cycle;
    while ((fe_busy & mask) != 0 && evt_cycle - start < limit) @(posedge clk_evt);
    if ((fe_busy & mask) != 0) fail($sformatf("fe_busy %02h still high %0d cycles after its reason ended", fe_busy, limit));
  endtask

  // resets
  task automatic assert_evt_reset();
    if (trace) $display("%0t rst_evt_n asserted at clk_evt cycle %0d", $realtime, evt_cycle);
    rst_evt_n = 1'b0;
    last_evt_reset = $realtime;
    evt_in_reset = 1;
    reset_total++;
    new_generation();
    for (int i = 0; i < readback_queue.size(); i++) readback_queue[i].optional = 1;
    epoch_after_command = -1;
    staged = reset_config();
    active = reset_config();
    shadow_run = 0;
    shadow_restart = 0;
    known_stopped = !file_mode;
    known_running = 0;
    evt_request_pending = 1;
    evt_release_checked = 0;
    link_request_edges = 0;
    words_after_request = 0;
  endtask

  task automatic release_evt_reset();
    if (trace) $display("%0t rst_evt_n released at clk_evt cycle %0d", $realtime, evt_cycle);
    rst_evt_n = 1'b1;
    evt_in_reset = 0;
    gen_release_cycle[gen_now] = evt_cycle;
    evt_unsure_until = evt_cycle + RESET_SYNC_EDGES;
    evt_first_edge_check = 1;
    last_release = $realtime;
  endtask

  task automatic assert_link_reset();
    if (trace) $display("%0t rst_link_n asserted at clk_evt cycle %0d", $realtime, evt_cycle);
    rst_link_n = 1'b0;
    last_link_reset = $realtime;
    link_reset_since_edge = 1;
    link_in_reset = 1;
    reset_total++;
    gen_link_flushes[gen_now]++;
    evt_request_edges = 0;
    link_release_checked = 0;
    for (int i = 0; i < readback_queue.size(); i++) readback_queue[i].optional = 1;
  endtask

  task automatic release_link_reset();
    if (trace) $display("%0t rst_link_n released at clk_evt cycle %0d", $realtime, evt_cycle);
    rst_link_n = 1'b1;
    link_in_reset = 0;
    link_first_edge_check = 1;
    last_release = $realtime;
  endtask

  // resets change away from clock edges, as asynchronous inputs from outside would
  function automatic bit near_edge(realtime now);
    real evt_phase = now - $floor(now / (evt_period / 2.0)) * (evt_period / 2.0);
    real link_offset = now - link_phase;
    real link_half = link_period / 2.0;
    real link_phase_now = link_offset - $floor(link_offset / link_half) * link_half;
    return evt_phase < 0.3 || evt_period / 2.0 - evt_phase < 0.3 || link_phase_now < 0.3 || link_half - link_phase_now < 0.3;
  endfunction

  task automatic off_edge();
    #(0.31);
    while (near_edge($realtime)) #(0.17);
  endtask

  // each reset for its cycles; hits on every channel in the first clk_evt cycle after the releases
  task automatic pulse_resets(bit evt, bit link, real evt_cycles, real link_cycles);
    off_edge();
    if (!file_mode) begin
      hold_valid = 1;
      hold_valid_after = RESET_SYNC_EDGES + 8;
    end
    fork
      if (evt) begin
        assert_evt_reset();
        #(evt_cycles * evt_period - evt_period);
        access_all_channels = 1;
        #(evt_period);
        release_evt_reset();
      end
      if (link) begin
        assert_link_reset();
        if (link_cycles * link_period > evt_period && !file_mode) begin
          #(link_cycles * link_period - evt_period);
          access_all_channels = 1;
          #(evt_period);
        end else begin
          #(link_cycles * link_period);
        end
        release_link_reset();
      end
    join
  endtask

  // restart words after a reset, then resume
  task automatic recover(bit evt_involved, int previous_restart, int resets, realtime release_time, realtime held_wait);
    int first_restart = rx_restarts;
    int start = evt_cycle;
    realtime bound;
    bit ready_seen = 0;
    bound = release_time + held_wait + FLUSH_LIMIT * (evt_period > link_period ? evt_period : link_period) + 2 * link_period;
    while (!ready_seen && $realtime < bound + 100.0) begin
      @(posedge clk_link);
      if (cmd_ready === 1'b1) ready_seen = 1;
    end
    if (!ready_seen) fail("cmd_ready did not rise after the flush");
    else if ($realtime > bound)
      fail($sformatf("flush ended %0.1f ns after the later release, limit %0.1f ns", $realtime - release_time, bound - release_time));
    while (rx_restarts == first_restart && evt_cycle - start < 3000) @(posedge clk_evt);
    if (rx_restarts == first_restart) begin
      fail("no restart word after a reset");
      return;
    end
    wait_evt(60);
    for (int i = first_restart + 1; i < rx_restarts; i++)
      if (rx_restart_history[i] != rx_restart_history[i - 1] + 1) fail("restart numbers after a reset do not count up by one");
    if (evt_involved) begin
      if (rx_last_restart < 1 || rx_last_restart > resets) fail($sformatf("restart number %0d after rst_evt_n", rx_last_restart));
      if (resets == 1 && rx_last_restart != 1) fail($sformatf("restart number %0d after rst_evt_n alone", rx_last_restart));
    end else begin
      if (rx_last_restart < previous_restart + 1 || rx_last_restart > previous_restart + resets)
        fail($sformatf("restart number %0d after rst_link_n, previous %0d", rx_last_restart, previous_restart));
    end
    shadow_restart = rx_last_restart;
  endtask

  task automatic resume(int number);
    void'(command(header(OP_RESUME, next_tag(), 0)));
    void'(command(32'(number & 'hFFFF)));
  endtask

  // commands that must not run: sent after the reset and before the restart word is seen
  task automatic send_forbidden();
    void'(command(header(OP_WRITE, next_tag(), WINDOW)));
    void'(command(32'h0123));
    void'(command(header(OP_READ, 'hEE, CTRL)));
    void'(command(header(OP_WRITE, next_tag(), MAJORITY)));
    void'(command(32'h000F));
  endtask

  task automatic resume_checked(int number);
    resume((number + 5) & 'hFFFF);
    void'(command(header(OP_READ, 'hED, CTRL)));
    resume(number);
    read_known(RESTART);
    read_known(WINDOW);
    read_known(MAJORITY);
    wait_commands(20000);
  endtask

  task automatic power_up();
    fork
      assert_evt_reset();
      assert_link_reset();
    join
    wait_evt(2);
    outputs_judged = 1;
    wait_evt(3);
    #(0.37 * evt_period);
    release_link_reset();
    #(1.3 * evt_period);
    release_evt_reset();
    recover(1, 0, 2, $realtime, 0);
    resume(rx_last_restart);
    read_known(RESTART);
    wait_commands(20000);
  endtask

  // timebase of a generation from one accepted event
  task automatic calibrate(config_t run);
    configure(make_config(0, 1, 0, 0, 'hFF));
    start_block();
    script_base = evt_cycle + 4;
    script_cycle.push_back(0);
    script_channel.push_back(0);
    script_fine.push_back(5);
    script_energy.push_back(321);
    script_drop.push_back(0);
    wait_evt(80);
    stop_block(10);
    configure(run);
  endtask

  task automatic finish_generation();
    check_generation(gen_now, 1);
  endtask

  // sustained workload
  int snapshot_index [MAX_SLOTS];

  task automatic snapshot_capture(int base);
    snapshot_index[base] = command(header(OP_SNAPSHOT, next_tag(), 0));
    for (int a = 0; a <= 'h14; a++) read_capture(SNAP_BASE + a, base + a);
  endtask

  function automatic longint captured_time(int base);
    return {captured[base + 'h14][15:0], captured[base + 'h13]};
  endfunction

  // the snapshot in cycle s holds the hits and drops of cycles up to s - 1 - SNAPSHOT_LAG on every channel
  function automatic void check_snapshot(int base);
    int g = gen_now;
    int last_edge;
    int wrong = 0;
    for (int a = 0; a <= 'h14; a++) if (!captured_valid[base + a]) begin
      fail("snapshot read-back missing");
      return;
    end
    if (!gen_offset_known[g]) begin
      fail("snapshot checked before the timebase is known");
      return;
    end
    last_edge = int'(captured_time(base)) + gen_offset[g] - 1 - SNAPSHOT_LAG;
    if (last_edge + 1 + SNAPSHOT_LAG < command_sent_cycle[snapshot_index[base]]) fail("snapshot taken before its command arrived");
    for (int k = 0; k < 8; k++) begin
      int hits = hits_before(g, k, last_edge);
      int drops = drops_before(g, k, last_edge);
      checks++;
      if (captured[base + k] != hits) begin
        wrong++;
        fail($sformatf("SNAP_HITS[%0d] is %0d at timebase %0d, expected %0d", k, captured[base + k], captured_time(base), hits));
      end
      if (captured[base + 8 + k] != drops) begin
        wrong++;
        fail($sformatf("SNAP_DROPS[%0d] is %0d at timebase %0d, expected %0d", k, captured[base + 8 + k], captured_time(base), drops));
      end
    end
    if (wrong == 0) snapshots_exact++;
  endfunction

  function automatic void print_figure(string name, longint count, longint cycles);
    longint hundredths;
    if (cycles <= 0) begin
      fail($sformatf("no cycles measured for %s", name));
      return;
    end
    hundredths = (count * 100000) / cycles;
    $display("FIGURE %s %0d.%02d", name, hundredths / 100, hundredths % 100);
    $display("%s: %0d in %0d clk_evt cycles", name, count, cycles);
  endfunction

  task automatic test_workload();
    config_t reject_all = make_config(64, 9, 0, 0, 'hFF);
    config_t accept_all = make_config(64, 1, 0, 0, 'hFF);
    longint cycles;
    longint count;
    power_up();
    calibrate(reject_all);

    // decisions with every candidate rejected
    start_block();
    for (int k = 0; k < 8; k++) hit_rate[k] = 32768;
    wait_evt(400);
    snapshot_capture(0);
    wait_evt(20100);
    snapshot_capture(32);
    wait_commands(20000);
    stop_hits();
    wait_quiet(40, 20000);
    cycles = captured_time(32) - captured_time(0);
    count = longint'(captured[32 + 'h10] + captured[32 + 'h11] - captured['h10] - captured['h11]);
    print_figure("decisions_per_kcycle", count, cycles);
    if (count < cycles) fail($sformatf("%0d decisions in %0d cycles: fewer than one per clk_evt cycle", count, cycles));
    if (cycles < 20000) fail("decision phase shorter than 20000 cycles");
    check_snapshot(0);
    check_snapshot(32);
    read_counters();
    wait_commands(20000);

    // output words with every candidate accepted
    stop_block(20);
    configure(accept_all);
    start_block();
    for (int k = 0; k < 8; k++) hit_rate[k] = 13107;
    wait_evt(400);
    snapshot_capture(64);
    wait_evt(20100);
    snapshot_capture(96);
    wait_commands(20000);
    stop_hits();
    wait_quiet(40, 20000);
    cycles = captured_time(96) - captured_time(64);
    count = longint'(captured[96 + 'h12] - captured[64 + 'h12]);
    print_figure("words_per_kcycle", count, cycles);
    if (count < cycles) fail($sformatf("%0d output words in %0d cycles: fewer than one per clk_evt cycle", count, cycles));
    if (cycles < 20000) fail("output phase shorter than 20000 cycles");
    check_snapshot(64);
    check_snapshot(96);
    finish_generation();
    read_counters();
    read_configuration();
    wait_commands(20000);
  endtask

  // directed cases from the reference model
  task automatic load_expected(string path);
    int fd;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot read %s", path));
      return;
    end
    while (!$feof(fd)) begin
      int kind;
      int block;
      int reference;
      logic [63:0] word;
      readback_t e;
      line = "";
      void'($fgets(line, fd));
      if (line.len() < 2 || line[0] == "#") continue;
      if ($sscanf(line, "%h %h %h %h", kind, word, block, reference) != 4) begin
        fail($sformatf("unparsed line in %s: %s", path, line));
        continue;
      end
      e.word = word;
      e.command = reference;
      e.low = -1;
      e.high = -1;
      e.slot = 0;
      e.channel = 0;
      e.address = 0;
      e.block = block;
      e.optional = 0;
      case (kind)
        1: begin
          file_event_word.push_back(word);
          file_event_block.push_back(block);
        end
        2: begin
          e.kind = RB_EXACT;
          file_readback_queue.push_back(e);
        end
        3: begin
          e.kind = RB_HISTORY_BLOCK;
          file_readback_queue.push_back(e);
        end
        4: begin
          e.kind = RB_ANY;
          file_readback_queue.push_back(e);
        end
        5: begin
          e.kind = RB_TIMEBASE;
          file_readback_queue.push_back(e);
        end
        6: file_restart_word.push_back(word);
        default: fail($sformatf("unknown kind in %s: %s", path, line));
      endcase
    end
    $fclose(fd);
    $display("%s: %0d event words, %0d read-backs, %0d restart words expected", path,
             file_event_word.size(), file_readback_queue.size(), file_restart_word.size());
  endtask

  function automatic void check_file_event(int r);
    int first = rx_event_first[r];
    int g = rx_event_gen[r];
    for (int p = 0; p < rx_event_size[r]; p++) begin
      logic [63:0] got = rx_word[first + p];
      logic [63:0] want;
      int b;
      if (file_event_word.size() == 0) begin
        fail($sformatf("event word %016h beyond the expected stream", got));
        return;
      end
      want = file_event_word.pop_front();
      b = file_event_block.pop_front();
      if (want[63:60] == TYPE_HEADER1) begin
        if (!gen_offset_known[g]) set_offset(g, block_base[b] + int'(want[51:4]) - int'(got[51:4]));
        want[51:0] = want[51:0] + (52'(block_base[b] - gen_offset[g]) << 4);
      end
      if (want[63:60] == TYPE_RECORD) want[31:18] = want[31:18] + 14'(block_base[b] - gen_offset[g]);
      checks++;
      if (got !== want) fail($sformatf("event word %016h, expected %016h", got, want));
    end
    if (rx_event_partial[r]) fail("partial event in the directed stream");
  endfunction

  task automatic test_directed();
    int fd;
    string line;
    int pending_cycle [$];
    int pending_channel [$];
    int pending_fine [$];
    int pending_energy [$];
    bit pending_drop [$];
    int next_base = -1;
    int last_reset = 0;
    bit done = 0;
    load_expected("tests/cases/directed.exp");
    file_mode = 1;
    known_stopped = 0;
    fd = $fopen("tests/cases/directed.stim", "r");
    if (fd == 0) begin
      fail("cannot read tests/cases/directed.stim");
      return;
    end
    while (!done && !$feof(fd)) begin
      int op;
      int a;
      int b;
      int c;
      int d;
      line = "";
      void'($fgets(line, fd));
      if (line.len() < 2 || line[0] == "#") continue;
      a = 0;
      b = 0;
      c = 0;
      d = 0;
      if ($sscanf(line, "%h %h %h %h %h", op, a, b, c, d) < 1) begin
        fail($sformatf("unparsed step: %s", line));
        continue;
      end
      case (op)
        0: done = 1;
        1: void'(command(32'(a)));
        2: begin
          int start = evt_cycle;
          while ((rx_readbacks < a || command_queue.size() > 0) && evt_cycle - start < 20000) @(posedge clk_evt);
          if (rx_readbacks < a) fail($sformatf("%0d read-backs after 20000 cycles, expected %0d", rx_readbacks, a));
        end
        3: wait_evt(a);
        4: begin
          pending_cycle.push_back(a);
          pending_channel.push_back(b & 7);
          pending_fine.push_back(c);
          pending_energy.push_back(d);
          pending_drop.push_back((b & 'h10) != 0);
        end
        5: begin
          int base = next_base >= 0 ? next_base : evt_cycle + 3;
          int start = evt_cycle;
          next_base = -1;
          while (pending_cycle.size() > 0) begin
            int best = 0;
            for (int i = 1; i < pending_cycle.size(); i++) if (pending_cycle[i] < pending_cycle[best]) best = i;
            script_cycle.push_back(pending_cycle[best]);
            script_channel.push_back(pending_channel[best]);
            script_fine.push_back(pending_fine[best]);
            script_energy.push_back(pending_energy[best]);
            script_drop.push_back(pending_drop[best]);
            pending_cycle.delete(best);
            pending_channel.delete(best);
            pending_fine.delete(best);
            pending_energy.delete(best);
            pending_drop.delete(best);
          end
          script_base = base;
          block_base.push_back(base);
          block_gen.push_back(gen_now);
          while (script_cycle.size() > 0 && evt_cycle - start < 100000) @(posedge clk_evt);
        end
        6: begin
          last_reset = a;
          fork
            pulse_resets(a & 1, (a & 2) != 0, b, b);
            begin
              if (!outputs_judged) begin
                wait_evt(2);
                outputs_judged = 1;
              end
            end
          join
        end
        7: begin
          recover(last_reset & 1, shadow_restart, last_reset == 3 ? 2 : 1, last_release, 0);
        end
        8: begin
          if (!gen_offset_known[gen_now]) fail("block placed in time before the timebase is known");
          else begin
            if (evt_cycle + 3 > a + gen_offset[gen_now]) fail("block placed in time too late");
            while (evt_cycle + 3 < a + gen_offset[gen_now]) @(posedge clk_evt);
            next_base = a + gen_offset[gen_now];
          end
        end
        9: sb_epoch_now(make_config(a, b, c >> 16, c >> 8, c));
        default: fail($sformatf("unknown step: %s", line));
      endcase
    end
    $fclose(fd);
    if (!done) fail("directed steps end without their end mark");
    wait_quiet(60, 20000);
    if (file_event_word.size() != 0) fail($sformatf("%0d expected event words never arrived", file_event_word.size()));
    if (file_readback_queue.size() != 0) fail($sformatf("%0d expected read-backs never arrived", file_readback_queue.size()));
    if (file_restart_word.size() != 0) fail($sformatf("%0d expected restart words never arrived", file_restart_word.size()));
    finish_generation();
    if (latency_checked < 5) fail($sformatf("only %0d events were alone on an idle path for the latency check", latency_checked));
  endtask

  // bursts on one channel, busy and drops
  function automatic int close_edge_of_last(int channel, int window);
    for (int i = hit_cycle.size() - 1; i >= 0; i--)
      if (hit_channel[i] == channel) return hit_cycle[i] + ((hit_fine[i] + window) >> 4) + 1;
    return evt_cycle;
  endfunction

  // scripted hits, in order of their cycles
  // outcome 0: the hit must be taken, 1: dropped, 2: either
  function automatic void script_hit(int cycle, int channel, int fine, int energy, int outcome = 0);
    script_cycle.push_back(cycle);
    script_channel.push_back(channel);
    script_fine.push_back(fine);
    script_energy.push_back(energy);
    script_drop.push_back(outcome);
  endfunction

  function automatic int slot_of_hit(int channel, int cycle);
    for (int i = hit_cycle.size() - 1; i >= 0; i--)
      if (hit_channel[i] == channel && hit_cycle[i] == cycle) return hit_slot[i];
    fail($sformatf("no hit taken on channel %0d at clk_evt edge %0d", channel, cycle));
    return 0;
  endfunction

  // snapshots with hits taken and dropped on every channel in the cycles right before the snapshot cycle
  task automatic snapshot_bursts(int rounds);
    int latency = -1;
    int boundary = 0;
    stop_block(20);
    configure(make_config(0, 9, 0, 0, 'hFF));
    start_block();
    for (int round = 0; round < rounds; round++) begin
      int base = 128 + 32 * (round % 8);
      int words;
      int index;
      int sent;
      int last_edge;
      bit all_channels;
      stop_hits();
      wait_quiet(40, 20000);
      words = rx_words_gen;
      command_pause = 1;
      index = command(header(OP_SNAPSHOT, next_tag(), 0));
      snapshot_index[base] = index;
      for (int a = 0; a <= 'h14; a++) read_capture(SNAP_BASE + a, base + a);
      sent = evt_cycle + 12;

      // hits on every channel in the last cycles before the snapshot cycle, two of them taken, and at depth 2
      // the other two dropped
      if (latency >= 0) begin
        int first = round % 2 == 0 ? 2 : 4;
        script_base = sent + latency - first;
        for (int c = 0; c < first; c++)
          for (int k = 0; k < 8; k++) script_hit(c, k, random_range(0, 15), 500 + 8 * c + k, c < 2 ? 0 : 2);
      end
      while (evt_cycle < sent) @(posedge clk_evt);
      command_pause = 0;
      wait_commands(20000);
      check_snapshot(base);
      latency = int'(captured_time(base)) + gen_offset[gen_now] - sent;
      last_edge = int'(captured_time(base)) + gen_offset[gen_now] - 1;
      all_channels = 1;
      for (int k = 0; k < 8; k++) if (hits_before(gen_now, k, last_edge) == hits_before(gen_now, k, last_edge - 1)
                                      && drops_before(gen_now, k, last_edge) == drops_before(gen_now, k, last_edge - 1)) all_channels = 0;
      if (all_channels) boundary++;

      // with no hits offered, the other counters are exact as well
      if (round == 0) begin
        sb_match(gen_now);
        checks++;
        if (captured[base + 'h10] != ex_candidate.size() || captured[base + 'h11] != ex_rejects)
          fail($sformatf("SNAP_ACCEPTS %0d and SNAP_REJECTS %0d in a quiet block, expected %0d and %0d",
                         captured[base + 'h10], captured[base + 'h11], ex_candidate.size(), ex_rejects));
        if (gen_link_flushes[gen_now] == 0 && captured[base + 'h12] != words)
          fail($sformatf("SNAP_WORDS %0d in a quiet block, expected %0d", captured[base + 'h12], words));
      end
    end
    stop_hits();
    wait_quiet(40, 20000);
    $display("snapshots: %0d exact, %0d with a hit or drop on every channel in the cycle before the snapshot, latency %0d clk_evt edges",
             snapshots_exact, boundary, latency);
    if (boundary < 2) fail($sformatf("only %0d snapshots met a hit or drop on every channel in the cycle before the snapshot", boundary));
  endtask

  task automatic test_busy();
    config_t long_window = make_config('h800, 9, 0, 0, 'hFF);
    int taken [$];
    int g;
    power_up();
    calibrate(long_window);
    start_block();
    g = gen_now;

    // a hit every cycle until busy, on each channel alone and then in pairs
    for (int round = 0; round < 12; round++) begin
      int first = round < 8 ? round : (round * 3) % 8;
      int second = round < 8 ? -1 : (round * 5 + 1) % 8;
      int before_first = gen_taken[g][first];
      int before_second = second >= 0 ? gen_taken[g][second] : 0;
      int close;
      burst_left[first] = 24;
      if (second >= 0 && second != first) burst_left[second] = 20;
      wait_evt(26);
      taken.push_back(gen_taken[g][first] - before_first);
      if (second >= 0 && second != first) taken.push_back(gen_taken[g][second] - before_second);
      close = close_edge_of_last(first, long_window.window);
      if (second >= 0 && second != first && close_edge_of_last(second, long_window.window) > close)
        close = close_edge_of_last(second, long_window.window);
      while (evt_cycle < close + DECIDE_LIMIT + 10) @(posedge clk_evt);
      checks++;
      if (fe_busy !== 8'h00) fail($sformatf("fe_busy %02h after the burst's windows closed and were decided", fe_busy));
      expect_busy_low(8'hFF, 200);
    end
    foreach (taken[i]) begin
      checks++;
      if (taken[i] != taken[0]) fail($sformatf("burst %0d took %0d hits before busy, the first took %0d", i, taken[i], taken[0]));
    end
    if (taken[0] < 2 || taken[0] > 6) fail($sformatf("a burst took %0d hits before busy", taken[0]));
    $display("a burst into an empty candidate queue takes %0d hits before fe_busy rises", taken[0]);
`ifdef CEB_CANDIDATE_DEPTH
    if (taken[0] != `CEB_CANDIDATE_DEPTH) fail($sformatf("a burst took %0d hits at candidate depth %0d", taken[0], `CEB_CANDIDATE_DEPTH));
`endif
    stop_hits();
    wait_quiet(40, 20000);
    read_counters();
    wait_commands(20000);

    snapshot_bursts(9);

    // one channel at full rate with a short window and a slow link
    stop_block(20);
    configure(make_config(0, 2, 0, 0, 'hFF));
    start_block();
    ready_mode = 2;
    ready_rate = 40000;
    burst_left[3] = 600;
    hit_rate[5] = 20000;
    hit_rate[0] = 3000;
    wait_evt(620);
    stop_hits();
    ready_mode = 0;
    wait_quiet(40, 20000);
    read_counters();
    wait_commands(20000);

    // events as large as the candidate queues allow, with a slow link
    stop_block(20);
    configure(make_config('h0800, 1, 0, 0, 'hFF));
    start_block();
    for (int round = 0; round < 3; round++) begin
      ready_mode = round == 0 ? 0 : 2;
      ready_rate = 30000;
      for (int k = 0; k < 8; k++) burst_left[k] = 10;
      wait_evt(('h0800 >> 4) + 80);
    end
    ready_mode = 0;
    wait_quiet(40, 20000);
    read_counters();
    wait_commands(20000);

    // random bursts on every channel
    stop_block(20);
    configure(make_config('h100, 2, 0, 0, 'hFF));
    start_block();
    ready_mode = 2;
    ready_rate = 45000;
    for (int step = 0; step < 60; step++) begin
      int k = random_range(0, 7);
      burst_left[k] = random_range(1, 40);
      hit_rate[random_range(0, 7)] = random_range(0, 4) == 0 ? 0 : random_range(200, 6000);
      wait_evt(random_range(5, 60));
    end
    stop_hits();
    ready_mode = 0;
    wait_evt(40);
    wait_quiet(40, 20000);
    finish_generation();
    read_counters();
    read_configuration();
    wait_commands(20000);
  endtask

  // a long link stall with rejects running
  task automatic blocked_reads(int count);
    int earlier = commands_sent;
    int accepted;
    for (int i = 0; i < count; i++) read_known(WINDOW + (i % 5));
    wait_evt(400);
    @(posedge clk_link);
    accepted = commands_sent - earlier;
    checks++;
    if (cmd_ready !== 1'b0) fail("cmd_ready high while read-backs are blocked by a stalled link");
    if (accepted < BLOCKED_COMMANDS_MIN || accepted > BLOCKED_COMMANDS_MAX)
      fail($sformatf("%0d command words taken behind a blocked read", accepted));
    $display("%0d command words taken while the link was stalled", accepted);
  endtask

  // a stalled link with rejects running up to the records of queued events
  task automatic protect_round(int round, int steps);
    int blocker = round % 8;
    int required = blocker ^ 1;
    int last;
    int last_read;
    int checked [$];
    int target [8];
    int free_slots [8];
    int taken_then [8];
    int start;
    int stable;
    bit overrun;
    last = (round + 3) % 8;
    for (int j = 0; j < 8; j++) begin
      int k = (round + 4 + 3 * j) % 8;
      if (k != blocker && k != required && k != last && checked.size() < steps - 1) checked.push_back(k);
    end
    checked.push_back(last);

    stop_hits();
    ready_mode = 0;
    wait_quiet(40, 20000);
    stop_block(20);
    configure(make_config('h20, 1, 1 << required, 0, 'hFF));
    start_block();

    // padding rejects, so that the protected records fall on every address mod 4 over the rounds
    script_base = evt_cycle + 4;
    for (int pad = 0; pad < 3; pad++)
      foreach (checked[i])
        if (pad < (((round + i - gen_slot[checked[i]] - 2) % 4) + 4) % 4) script_hit(16 * pad, checked[i], checked[i], 7);
    while (script_cycle.size() > 0) @(posedge clk_evt);
    wait_evt(40);

    // read-backs fill the link FIFO, so that the framer stops inside the first event below
    ready_mode = 1;
    wait_evt(20);
    for (int i = 0; i < PROTECT_READBACKS; i++) read_known(WINDOW);
    start = evt_cycle;
    while (commands_sent < commands_queued && evt_cycle - start < 400) @(posedge clk_evt);
    if (commands_sent < commands_queued) fail("read-backs did not fit into the link FIFO");
    wait_evt(40);

    // the framer stops after the headers of a full event whose last records, the blocker's, stay in the
    // blocker's leaf FIFO; the fetcher then stops inside the next event, and the later events, one for
    // each checked channel, stay queued at steps 0 to 5 behind it
    script_base = evt_cycle + 4;
    for (int c = 0; c < 2; c++)
      for (int k = 0; k < 8; k++) if (k != blocker) script_hit(c, k, (k / 4 == blocker / 4) ? 4 : 0, 100 + 10 * c + k);
    script_hit(1, blocker, 8, 120);
    script_hit(2, blocker, 0, 121);
    script_hit(40, required, 0, 200);
    script_hit(40, blocker, 0, 201);
    script_hit(41, blocker, 0, 202);
    script_hit(52, blocker, 0, 203);
    script_hit(62, blocker, 0, 204);
    foreach (checked[i]) begin
      script_hit(76 + 8 * i, required, 0, 300 + i);
      script_hit(76 + 8 * i, checked[i], 0, 400 + i);
      if (i == round % steps) script_hit(76 + 8 * i, blocker, 0, 410 + i);
    end
    while (script_cycle.size() > 0) @(posedge clk_evt);
    wait_evt(60);
    foreach (checked[i]) target[checked[i]] = slot_of_hit(checked[i], script_base + 76 + 8 * i);
    target[blocker] = slot_of_hit(blocker, script_base + 76 + 8 * (round % steps));
    last_read = slot_of_hit(blocker, script_base + 41);

    // the blocker's read engine now waits to send its end-of-event token, and protects its last record
    // only if that record is still to be read; two rejects keep that record apart from the queued one
    checked.push_back(blocker);

    // rejects on every checked channel until busy holds
    foreach (checked[i]) begin
      fine_fixed[checked[i]] = checked[i];
      burst_left[checked[i]] = 1000000;
    end
    foreach (checked[i]) taken_then[checked[i]] = gen_taken[gen_now][checked[i]];
    start = evt_cycle;
    stable = 0;
    overrun = 0;
    while (stable < 200 && !overrun && evt_cycle - start < 40000) begin
      int taken_before = hit_cycle.size();
      wait_evt(50);
      stable = hit_cycle.size() == taken_before ? stable + 50 : 0;
      foreach (checked[i]) if (gen_taken[gen_now][checked[i]] - taken_then[checked[i]] >= BUFFER_DEPTH - 1) overrun = 1;
    end
    foreach (checked[i]) begin
      int k = checked[i];
      free_slots[k] = BUFFER_DEPTH - 1 - (gen_taken[gen_now][k] - taken_then[k]);
      checks++;
      if (k == blocker && (last_read - gen_slot[k] + BUFFER_DEPTH) % BUFFER_DEPTH == BUFFER_RESERVE) begin
        engine_held++;
        $display("protect round %0d: channel %0d held by its record still to be read at address %0d", round, k, last_read);
      end
      else if (free_slots[k] != BUFFER_RESERVE)
        fail($sformatf("channel %0d stopped with %0d free buffer slots before its queued record at address %0d, expected %0d",
                       k, free_slots[k], target[k], BUFFER_RESERVE));
    end
    $display("protect round %0d: channels %p held at steps 0 to %0d and %0d, busy after %0d cycles of rejects",
             round, checked, steps - 1, round % steps, evt_cycle - start);
    foreach (checked[i]) begin
      fine_fixed[checked[i]] = -1;
      burst_left[checked[i]] = 0;
    end
    ready_mode = 0;
    wait_quiet(40, 20000);
    expect_busy_low(8'hFF, 20);
  endtask

  task automatic test_stall();
    config_t run = make_config(64, 3, 0, 0, 'hFF);
    power_up();
    calibrate(run);
    start_block();
    hit_rate[3] = 19661;
    for (int k = 0; k < 8; k++) if (k != 3) hit_rate[k] = 2621;
    ready_mode = 2;
    ready_rate = 52000;
    wait_evt(1000);
    ready_mode = 1;
    wait_evt(2000);
    blocked_reads(12);
    wait_evt(3600);
    ready_mode = 2;
    ready_rate = 30000;
    wait_evt(600);
    ready_mode = 0;
    wait_evt(300);
    stop_hits();
    wait_commands(20000);
    wait_quiet(40, 20000);

    // a few queued events and many rejects on one channel, so its writes would lap the queued records
    ready_mode = 1;
    for (int i = 0; i < 10; i++) begin
      script_base = evt_cycle + 3;
      for (int k = 3; k <= 6; k += 3) begin
        script_cycle.push_back(0);
        script_channel.push_back(k);
        script_fine.push_back(i);
        script_energy.push_back(1000 + 10 * i + k);
        script_drop.push_back(0);
      end
      script_cycle.push_back(1);
      script_channel.push_back(5);
      script_fine.push_back(0);
      script_energy.push_back(2000 + i);
      script_drop.push_back(0);
      wait_evt(40);
    end
    hit_rate[3] = 32768;
    wait_evt(5000);
    stop_hits();
    ready_mode = 0;
    wait_commands(20000);
    wait_quiet(40, 20000);

    for (int round = 0; round < 8; round++) protect_round(round, 6);
    $display("%0d of 8 blockers were held by a record still to be read", engine_held);
    if (engine_held == 0 || engine_held == 8) fail("the blockers' records were all read, or none");
    finish_generation();
    read_counters();
    read_configuration();
    wait_commands(20000);
  endtask

  // history reads
  task automatic test_history();
    config_t quiet_run = make_config(0, 9, 0, 0, 'hFF);
    power_up();
    calibrate(quiet_run);
    start_block();

    // one lap and more on channel 2, a few hits elsewhere
    hit_rate[2] = 36000;
    hit_rate[5] = 2000;
    wait_evt(1200);
    stop_hits();
    wait_quiet(40, 20000);
    history_read(2, 0);
    history_read(2, 1);
    history_read(2, 100);
    history_read(2, 511);
    history_read(2, (gen_slot[2] + 511) % 512);
    history_read(2, gen_slot[2]);
    history_read(2, (gen_slot[2] + 1) % 512);
    history_read(5, 0);
    history_read(5, (gen_slot[5] + 511) % 512);
    history_read(0, 17);
    history_read(7, 300);
    wait_commands(20000);

    // reads aimed at the address being written; each read waits for the last one's read-back and
    // a few more cycles, so that it meets the burst's take pattern at every phase
    burst_left[2] = 100000;
    wait_evt(20);
    for (int i = 0; i < 160; i++) begin
      history_marked(2, (gen_slot[2] + (i % 20)) % 512, 320 + i);
      while (commands_sent < commands_queued) @(posedge clk_link);
      wait_commands(20000);
      wait_evt(i % 7);
    end
    wait_commands(20000);
    stop_hits();
    wait_quiet(40, 20000);
    check_marked_history();
    $display("history reads: %0d met the write of their address in their own cycle, %0d the write in the next cycle", marked_met, marked_missed);
    if (marked_met == 0 || marked_missed == 0) fail("no history read met a write to its address in its own or the next cycle");

    // history reads beside fetches on the same channel
    stop_block(20);
    configure(make_config(64, 1, 0, 0, 'hFF));
    start_block();
    hit_rate[2] = 20000;
    hit_rate[4] = 6000;
    for (int i = 0; i < 60; i++) begin
      int behind = (gen_slot[4] + 510) % 512;
      history_read(2, (gen_slot[2] + 500 + i) % 512);

      // the record two behind may have been taken a cycle ago, and a read sent that soon cannot be
      // placed against its write, so wait until the take is HISTORY_WRITE_DELAY edges old
      while (evt_cycle - taken_edge(4, behind) < HISTORY_WRITE_DELAY) @(posedge clk_evt);
      history_read(4, behind);
      wait_evt(5);
    end
    wait_commands(20000);
    stop_hits();
    wait_quiet(40, 20000);

    // read-backs held back by a stalled output
    hit_rate[1] = 12000;
    hit_rate[6] = 12000;
    ready_mode = 1;
    wait_evt(300);
    blocked_reads(16);
    history_read(1, 0);
    ready_mode = 0;
    wait_evt(100);
    stop_hits();
    wait_commands(20000);
    wait_quiet(40, 20000);
    finish_generation();
    read_counters();
    read_configuration();
    wait_commands(20000);
  endtask

  // resets in mid-traffic
  task automatic traffic(int rate, int ready);
    for (int k = 0; k < 8; k++) hit_rate[k] = rate;
    ready_mode = 2;
    ready_rate = ready;
  endtask

  task automatic reset_with_access(bit evt, bit link, real evt_cycles, real link_cycles, bit data_first);
    fork
      pulse_resets(evt, link, evt_cycles, link_cycles);
      begin
        #(0.5);
        if (data_first) void'(command(32'h0007));
        send_forbidden();
      end
    join
  endtask

  task automatic wait_in_event(int limit);
    int start = link_cycle;
    while (!rx_in_event && link_cycle - start < limit) @(posedge clk_link);
    if (!rx_in_event) fail("no event on the link to reset in");
    #(0.3 + (random32() % 70) / 10.0);
  endtask

  task automatic wait_header_sent(int tag_address);
    int index = command(header(OP_WRITE, next_tag(), tag_address));
    int start = link_cycle;
    while (commands_sent <= index && link_cycle - start < 5000) @(posedge clk_link);
    if (commands_sent <= index) fail("a packet header was not taken");
    #(0.3 + (random32() % 70) / 10.0);
  endtask

  task automatic wait_held_word(int limit);
    int start = link_cycle;
    int held = 0;
    ready_mode = 1;
    while (held < 3 && link_cycle - start < limit) begin
      @(posedge clk_link);
      held = link_evt_valid === 1'b1 ? held + 1 : 0;
    end
    if (held < 3) fail("no word waiting on the link to reset in");
    #(0.3 + (random32() % 70) / 10.0);
  endtask

  task automatic resume_after_evt_reset(config_t run, realtime held_wait);
    recover(1, 0, 1, last_release, held_wait);
    stop_hits();
    ready_mode = 0;
    resume_checked(rx_last_restart);
    read_configuration();
    wait_commands(20000);
    calibrate(run);
    wait_quiet(40, 20000);
    read_counters();
    wait_commands(20000);
  endtask

  task automatic test_reset_evt();
    config_t run = make_config('h100, 1, 0, 0, 'hFF);
    power_up();
    calibrate(run);
    start_block();
    for (int round = 0; round < 6; round++) begin
      realtime held_wait = 0;
      traffic(3300, 46000);
      wait_evt(random_range(150, 400));
      case (round % 3)
        0: begin
          wait_in_event(5000);
          reset_with_access(1, 0, random_range(2, 5), 0, 0);
        end
        1: begin
          wait_header_sent(MAJORITY);
          reset_with_access(1, 0, random_range(2, 4), 0, 1);
        end
        default: begin
          wait_held_word(5000);
          if (link_evt_valid !== 1'b1) fail("no word pending on the stalled link at rst_evt_n");
          held_word = link_evt_data;
          held_word_watch = 1;
          held_word_taken = 0;
          reset_with_access(1, 0, random_range(2, 4), 0, 0);
          repeat (25) @(posedge clk_link);
          held_wait = $realtime - last_release;
          ready_mode = 2;
        end
      endcase
      resume_after_evt_reset(run, held_wait);
      if (round % 3 == 2) begin
        checks++;
        if (!held_word_taken) fail("the word held over rst_evt_n was never taken");
      end
      start_block();
    end
    stop_hits();
    wait_quiet(40, 20000);
    finish_generation();
    read_counters();
    read_configuration();
    wait_commands(20000);
  endtask

  task automatic resume_after_link_reset(int previous);
    recover(0, previous, 1, last_release, 0);
    resume_checked(rx_last_restart);
    read_configuration();
    wait_commands(20000);
  endtask

  task automatic test_reset_link();
    config_t run = make_config('h100, 1, 0, 0, 'hFF);
    power_up();
    calibrate(run);
    start_block();
    for (int round = 0; round < 10; round++) begin
      int previous = shadow_restart;
      traffic(3300, 46000);
      wait_evt(random_range(150, 400));
      case (round % 5)
        0: begin
          wait_in_event(5000);
          reset_with_access(0, 1, 0, random_range(2, 5), 0);
        end
        1: begin
          wait_header_sent(MAJORITY);
          reset_with_access(0, 1, 0, random_range(2, 4), 1);
        end
        2: begin
          wait_held_word(5000);
          reset_with_access(0, 1, 0, random_range(2, 4), 0);
          ready_mode = 2;
        end
        3: begin
          ready_mode = 1;
          wait_evt(200);
          for (int i = 0; i < 10; i++) read_known(WINDOW + (i % 5));
          wait_evt(200);
          if (cmd_valid !== 1'b1 || cmd_ready !== 1'b0) fail("no command word waiting to reset in");
          reset_with_access(0, 1, 0, random_range(2, 4), 0);
          ready_mode = 2;
        end
        default: begin
          stop_hits();
          ready_mode = 0;
          wait_quiet(40, 20000);
          reset_with_access(0, 1, 0, 2, 0);
          expect_busy_low(8'hFF, int'((FLUSH_LIMIT * (evt_period > link_period ? evt_period : link_period) + 3 * link_period) / evt_period) + 2);
        end
      endcase
      resume_after_link_reset(previous);
    end
    stop_hits();
    ready_mode = 0;
    wait_quiet(40, 20000);
    finish_generation();
    read_counters();
    read_configuration();
    wait_commands(20000);
  endtask

  // resets at their minimum length, alone and together, in each cycle of a transfer
  function automatic config_t random_config();
    int windows [4] = '{0, 'h40, 'h100, 'h30};
    return make_config(windows[random_range(0, 3)], random_range(1, 3), 0, 0, 'hFF);
  endfunction

  task automatic test_reset_min();
    config_t run = make_config('h100, 2, 0, 0, 'hFF);
    power_up();
    calibrate(run);
    start_block();
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 12; offset++) begin
        bit evt = kind != 1;
        bit link = kind != 0;
        int previous = shadow_restart;
        int index;
        traffic(random_range(0, 6000), random_range(20000, 65536));
        wait_evt(random_range(40, 160));
        index = register_read(WINDOW, RB_EXACT, staged.window);
        readback_queue[readback_queue.size() - 1].optional = 1;
        while (commands_sent <= index) @(posedge clk_link);
        if (kind == 1) repeat (offset) @(posedge clk_link);
        else repeat (offset) @(posedge clk_evt);
        #(0.2 + (random32() % 60) / 10.0);
        reset_with_access(evt, link, 2, 2, 0);
        recover(evt, previous, evt && link ? 2 : 1, last_release, 0);
        stop_hits();
        ready_mode = 0;
        resume_checked(rx_last_restart);
        read_configuration();
        wait_commands(20000);
        if (evt) begin
          run = random_config();
          calibrate(run);
          start_block();
        end
        wait_quiet(40, 20000);
        read_counters();
        wait_commands(20000);
      end
    end
    stop_hits();
    wait_quiet(40, 20000);
    finish_generation();
    read_configuration();
    wait_commands(20000);
  endtask

  // a CTRL write right behind a SNAPSHOT, and the clk_evt edges from the snapshot cycle until fe_busy answers
  task automatic run_write_marked(int run, int slot, output int delay);
    int start;
    int answer;
    logic [7:0] enabled = 8'(staged.enable);
    wait_commands(20000);
    if (run != 0) begin
      sb_epoch_now(staged);
      active = staged;
    end
    void'(command(header(OP_SNAPSHOT, next_tag(), 0)));
    write_register(CTRL, run);
    read_capture(SNAP_BASE + 'h13, slot);
    start = evt_cycle;
    forever begin
      @(negedge clk_evt);
      if (run != 0 ? (fe_busy & enabled) === 8'h00 : fe_busy === 8'hFF) break;
      if (evt_cycle - start > 400) break;
    end
    answer = evt_cycle;
    wait_commands(20000);
    if (!captured_valid[slot]) fail("snapshot time of a CTRL write missing");
    delay = answer - (int'(captured[slot]) + gen_offset[gen_now]);
  endtask

  // STATUS through a stop, and the cycles of a stop and a start: the stop acts on the write of CTRL.run,
  // the start in the next cycle, the first in which CTRL.run reads 1
  task automatic run_control();
    int first_start;
    int stop;
    int second_start;
    stop_hits();
    wait_quiet(40, 20000);
    stop_block(20);
    configure(make_config('h800, 9, 0, 0, 'hFF));
    start_block();
    read_expect(STATUS, 2);
    script_base = evt_cycle + 4;
    script_hit(0, 0, 3, 77);
    wait_evt(20);
    write_register(CTRL, 0);
    read_expect(STATUS, 0);
    wait_commands(20000);
    wait_evt(('h800 >> 4) + 40);
    known_stopped = 1;
    read_expect(STATUS, 1);
    wait_commands(20000);

    run_write_marked(1, 300, first_start);
    known_running = 1;
    read_expect(STATUS, 2);
    run_write_marked(0, 301, stop);
    known_stopped = 1;

    // a stopped block stays stopped once idle and drops every hit
    for (int k = 0; k < 8; k++) hit_rate[k] = 20000;
    wait_evt(300);
    stop_hits();
    wait_evt(10);
    read_expect(STATUS, 1);
    read_expect(CTRL, 0);
    run_write_marked(1, 302, second_start);
    known_running = 1;
    read_expect(STATUS, 2);
    wait_commands(20000);
    checks++;
    if (first_start != stop + 1 || second_start != stop + 1)
      fail($sformatf("fe_busy answered a start %0d and %0d cycles after the snapshot before it, a stop %0d cycles", first_start, second_start, stop));
    $display("fe_busy answers a stop %0d and a start %0d cycles after a SNAPSHOT right before the CTRL write", stop, first_start);
  endtask

  // hits on both sides of the carry into timebase bit 23, which takes an idle stretch of over 2^23 cycles
  localparam int TIMEBASE_CARRY_BIT = 23;

  task automatic timebase_hits(int cycles);
    for (int k = 0; k < 8; k++) hit_rate[k] = 2500;
    wait_evt(cycles);
    stop_hits();
    wait_quiet(40, 20000);
    read_known(TIME_LOW);
    read_known(TIME_HIGH);
    wait_commands(20000);
  endtask

  task automatic test_timebase();
    config_t run = make_config('h90, 2, 0, 0, 'hFF);
    int carry_edge;
    power_up();
    calibrate(run);
    start_block();
    timebase_hits(400);
    if (!gen_offset_known[gen_now]) begin
      fail("timebase not found before the idle stretch");
      return;
    end

    // idle stretch up to shortly before the carry
    carry_edge = gen_offset[gen_now] + (1 << TIMEBASE_CARRY_BIT);
    stimulus_idle = 1;
    wait_evt(carry_edge - 300 - evt_cycle);
    stimulus_idle = 0;
    timebase_hits(600);
    checks++;
    if (hit_cycle.size() == 0 || hit_cycle[hit_cycle.size() - 1] <= carry_edge + 100)
      fail("no hits taken after the carry into timebase bit 23");
    finish_generation();
    read_counters();
    read_configuration();
    wait_commands(20000);
  endtask

  // a start written while a stalled link keeps the block busy waits for idle, so the pair taken before
  // the stop is decided on the old window and the pair after the start on the new one
  task automatic start_while_stalled();
    config_t wide = make_config('h100, 2, 0, 0, 'hFF);
    config_t narrow = make_config('h40, 2, 0, 0, 'hFF);
    int taken_before;
    int drops_before;
    int accepts_before;
    stop_hits();
    wait_quiet(40, 20000);
    stop_block(20);
    configure(wide);
    start_block();

    // the output path fills until every channel drops its hits, then a pair that only the wide window joins
    ready_mode = 1;
    for (int k = 2; k < 8; k++) hit_rate[k] = 4000;
    wait_evt(500);
    taken_before = hit_cycle.size();
    drops_before = drop_cycle.size();
    wait_evt(100);
    stop_hits();
    wait_evt(2);
    checks++;
    if (hit_cycle.size() != taken_before || drop_cycle.size() == drops_before)
      fail("the stalled link did not back up the matcher");
    sb_match(gen_now);
    accepts_before = ex_candidate.size();
    script_base = evt_cycle + 30;
    script_hit(0, 0, 0, 101);
    script_hit(8, 1, 0, 102);
    wait_evt(70);

    write_register(CTRL, 0);
    sb_epoch_after(commands_queued - 1, narrow);
    configure(narrow);
    write_register(CTRL, 1);
    wait_commands(20000);
    wait_evt(100);
    ready_mode = 0;
    expect_busy_low(8'hFF, 5000);
    if (epoch_after_command >= 0) fail("no stop was seen on fe_busy after CTRL.run was cleared");
    active = narrow;
    known_running = 1;
    sb_match(gen_now);
    checks++;
    if (ex_candidate.size() != accepts_before + 1) fail("the pair before the stop does not form one event on the wide window");

    // the same pair after the start is two rejects
    script_base = evt_cycle + 10;
    script_hit(0, 0, 0, 103);
    script_hit(8, 1, 0, 104);
    wait_evt(60);
    wait_quiet(40, 20000);
    read_known(ACCEPTS);
    read_known(REJECTS);
    read_configuration();
    wait_commands(20000);
  endtask

  // a start written while the back end is empty but a pair still waits for its wide window to close:
  // the block must stay stopped, not idle and on the old active copies until the pair is decided, so
  // the pair is one event on the wide window, where the narrow one would reject both hits
  task automatic start_while_matching();
    config_t wide = make_config('h2000, 2, 0, 0, 'hFF);
    config_t narrow = make_config('h40, 2, 0, 0, 'hFF);
    int first = random_range(0, 7);
    int second = (first + random_range(1, 7)) % 8;
    int gap = random_range(5, 24);
    int accepts_before;
    int rejects_before;
    int close;
    int busy_edges = 0;
    stop_hits();
    wait_quiet(40, 20000);
    stop_block(20);
    configure(wide);
    start_block();
    sb_match(gen_now);
    accepts_before = ex_candidate.size();
    rejects_before = ex_rejects;

    // the pair, then a stop, the narrow window and a start at once
    script_base = evt_cycle + 4;
    script_hit(0, first, 0, 107);
    script_hit(gap, second, 0, 108);
    wait_evt(gap + 8);
    close = close_edge_of_last(first, wide.window);
    write_register(CTRL, 0);
    sb_epoch_after(commands_queued - 1, narrow);
    configure(narrow);
    write_register(CTRL, 1);
    read_expect(CTRL, 1);
    read_expect(STATUS, 0);
    for (int a = ACTIVE_BASE; a < ACTIVE_BASE + 5; a++) read_expect(a, config_field(wide, a - ACTIVE_BASE + WINDOW));
    read_expect(ACCEPTS, accepts_before);
    read_expect(REJECTS, rejects_before);

    // every channel busy from the stop through the cycle in which the first hit's window closes
    while (epoch_after_command >= 0 && evt_cycle < close) @(posedge clk_evt);
    if (epoch_after_command >= 0) fail("no stop was seen on fe_busy after CTRL.run was cleared");
    forever begin
      @(negedge clk_evt);
      if (evt_cycle >= close) break;
      if (fe_busy !== 8'hFF && busy_edges >= 0) begin
        fail($sformatf("fe_busy %02h: the pending start took effect %0d cycles before the wide window closed",
                       fe_busy, close - evt_cycle));
        busy_edges = -1;
      end
      if (busy_edges >= 0) busy_edges++;
    end
    checks++;
    if (readback_queue.size() != 0) fail("the reads behind the pending start did not return before the wide window closed");

    expect_busy_low(8'hFF, 300);
    active = narrow;
    known_running = 1;
    sb_match(gen_now);
    checks++;
    if (ex_candidate.size() != accepts_before + 1 || ex_rejects != rejects_before)
      fail("the pair before the stop does not form one event on the wide window");
    read_known(ACCEPTS);
    read_known(REJECTS);
    read_configuration();
    wait_commands(20000);

    // the same pair after the start is two rejects
    script_base = evt_cycle + 10;
    script_hit(0, first, 0, 109);
    script_hit(gap, second, 0, 110);
    wait_evt(gap + 40);
    wait_quiet(40, 20000);
    sb_match(gen_now);
    checks++;
    if (ex_candidate.size() != accepts_before + 1 || ex_rejects != rejects_before + 2)
      fail("the pair after the start is not two rejects on the narrow window");
    read_known(ACCEPTS);
    read_known(REJECTS);
    wait_commands(20000);
    $display("start while matching: channels %0d and %0d, %0d cycles apart, busy for %0d cycles after the stop",
             first, second, gap, busy_edges);
  endtask

  // stop, matching-register writes and restart with candidates pending
  task automatic test_restart();
    config_t current = make_config('h100, 2, 0, 0, 'hFF);
    power_up();
    calibrate(current);
    start_block();
    for (int k = 0; k < 8; k++) hit_rate[k] = 786;
    for (int round = 0; round < 8; round++) begin
      int windows [4] = '{'h40, 'h100, 'h200, 0};
      config_t next = make_config(windows[random_range(0, 3)], random_range(1, 4),
                                  random_range(0, 3) == 0 ? 1 << random_range(0, 7) : 0,
                                  random_range(0, 3) == 0 ? 1 << random_range(0, 7) : 0,
                                  random_range(0, 2) == 0 ? 'hFF & ~(1 << random_range(0, 7)) : 'hFF);
      if ((next.required & next.veto) != 0 || (next.required & ~next.enable) != 0) next.required = 0;
      wait_evt(random_range(200, 500));
      for (int i = 0; i < 3; i++) burst_left[random_range(0, 7)] = 1;
      wait_evt(random_range(0, 3));
      case (round % 4)
        0: begin
          write_register(CTRL, 0);
          sb_epoch_after(commands_queued - 1, next);
          configure(next);
          write_register(CTRL, 1);
        end
        1: begin
          configure(next);
          wait_evt(300);
          read_known(WINDOW);
          for (int a = ACTIVE_BASE; a < ACTIVE_BASE + 5; a++) read_expect(a, config_field(current, a - ACTIVE_BASE + WINDOW));
          write_register(CTRL, 0);
          sb_epoch_after(commands_queued - 1, next);
          write_register(CTRL, 1);
        end
        2: begin
          ready_mode = 1;
          wait_evt(300);
          write_register(CTRL, 0);
          sb_epoch_after(commands_queued - 1, next);
          configure(next);
          write_register(CTRL, 1);
          wait_evt(300);
          ready_mode = 0;
        end
        default: begin
          write_register(CTRL, 0);
          sb_epoch_after(commands_queued - 1, next);
          wait_commands(20000);
          wait_evt((current.window >> 4) + 200);
          known_stopped = 1;
          read_expect(STATUS, 1);
          read_expect(CTRL, 0);
          for (int a = ACTIVE_BASE; a < ACTIVE_BASE + 5; a++) read_expect(a, config_field(current, a - ACTIVE_BASE + WINDOW));
          configure(next);
          for (int a = ACTIVE_BASE; a < ACTIVE_BASE + 5; a++) read_expect(a, config_field(current, a - ACTIVE_BASE + WINDOW));
          wait_commands(20000);
          write_register(CTRL, 1);
        end
      endcase
      wait_commands(20000);
      wait_evt((current.window >> 4) + 300);
      if (epoch_after_command >= 0) fail("no stop was seen on fe_busy after CTRL.run was cleared");
      current = next;
      active = next;
      known_running = 1;
      read_configuration();
      wait_commands(20000);
    end
    start_while_stalled();
    start_while_matching();
    run_control();
    stop_hits();
    wait_quiet(40, 20000);
    finish_generation();
    read_counters();
    read_configuration();
    wait_commands(20000);
  endtask

  // watchdog
  initial begin
    #(4.0e6);
    if (test_name == "timebase") #(1.0e8);
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    gen_first_epoch[0] = 0;
    gen_release_cycle[0] = 0;
    gen_offset_known[0] = 0;
    gen_link_flushes[0] = 0;
    new_epoch(reset_config(), 0);
    for (int k = 0; k < 8; k++) begin
      hit_rate[k] = 0;
      burst_left[k] = 0;
      expect_taken[k] = 0;
    end
    staged = reset_config();
    active = reset_config();
    // clocks run before the first reset, so that it meets the design in a known state of its synchronizers
    wait_evt(4);
    case (test_name)
      "workload": test_workload();
      "directed": test_directed();
      "busy": test_busy();
      "stall": test_stall();
      "history": test_history();
      "reset_evt": test_reset_evt();
      "reset_link": test_reset_link();
      "reset_min": test_reset_min();
      "restart": test_restart();
      "timebase": test_timebase();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("test %s: %0d clk_evt cycles, %0d words received, %0d checks, largest event %0d records, %0d latencies checked (worst %0d clk_evt edges)",
             test_name, evt_cycle, rx_words_total, checks, largest_event, latency_checked, latency_worst_edges);
    if (timebase_value.size() != 0) fail($sformatf("%0d timebase reads in generations whose timebase was never found", timebase_value.size()));
    $display("FIGURE cycles %0d", evt_cycle);
    if (errors == 0 && checks > 0) $display("BENCH PASS");
    else begin
      if (checks == 0) $display("BENCH FAIL no check ran");
      $display("BENCH FAIL %0d mismatches", errors);
    end
    $finish;
  end

endmodule
