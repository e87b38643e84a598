`timescale 1ps/1ps
module ceb_flush_tb;
  import ceb_pkg::*;

  localparam int RESET_EVT = 1;
  localparam int RESET_LINK = 2;
  localparam int RESET_BOTH = 3;
  localparam int RESET_SWEEP_BOTH = 3;
  localparam int RESET_SWEEP_FLUSH = 4;
  localparam int SEQUENCE_LIMIT = 1 << 18;

  // longest flush in cycles of the slower clock, counted from the later
  // release or the transfer of a held link word (Interface, Resets and flushes)
  localparam real FLUSH_LIMIT = 28.0;

  // run settings
  longint evt_period = 8700;
  longint link_period = 8000;
  int jitter = 0;
  longint evt_longest;
  longint link_longest;
  longint slow_period;
  longint run_time = 20000000;
  int sweep = 0;
  int stall = 0;
  int seed = 1;
  int random_state;

  initial begin
    void'($value$plusargs("evt_period=%d", evt_period));
    void'($value$plusargs("link_period=%d", link_period));
    void'($value$plusargs("time=%d", run_time));
    void'($value$plusargs("sweep=%d", sweep));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stall=%d", stall));
    void'($value$plusargs("jitter=%d", jitter));
    random_state = seed;
    void'($urandom(random_state));
    evt_longest = evt_period * (100 + jitter) / 100;
    link_longest = link_period * (100 + jitter) / 100;
    slow_period = (evt_longest > link_longest) ? evt_longest : link_longest;
  end

  // +jitter=PERCENT lengthens each half period by a random amount of up to
  // PERCENT of the nominal half period. the nominal period is the shortest,
  // because the pairs already run the clocks at their specified frequency.
  // reset lengths, sweeps, gaps and the flush limit use the longest period.
  function automatic longint stretch(longint period);
    if (jitter == 0) return 0;
    return longint'($urandom_range(0, 32'(period * jitter / 200)));
  endfunction

  // clocks with a little jitter, or with +jitter
  logic clk_evt = 0;
  logic clk_link = 0;

  initial begin
    #($urandom_range(0, 8000));
    forever begin
      clk_evt = 1;
      #(evt_period / 2 + stretch(evt_period));
      clk_evt = 0;
      if (jitter == 0) #(evt_period / 2 + $urandom_range(0, 40) - 20);
      else #(evt_period / 2 + stretch(evt_period));
    end
  end

  initial begin
    #($urandom_range(0, 8000));
    forever begin
      clk_link = 1;
      #(link_period / 2 + stretch(link_period));
      clk_link = 0;
      if (jitter == 0) #(link_period / 2 + $urandom_range(0, 40) - 20);
      else #(link_period / 2 + stretch(link_period));
    end
  end

  // design under test
  logic rst_evt_n = 1;
  logic rst_link_n = 1;
  logic evt_reset_n;
  logic link_reset_n;

  ceb_reset_sync u_evt_reset_sync (
    .clk         (clk_evt),
    .reset_in_n  (rst_evt_n),
    .test_mode   (1'b0),
    .reset_out_n (evt_reset_n)
  );

  ceb_reset_sync u_link_reset_sync (
    .clk         (clk_link),
    .reset_in_n  (rst_link_n),
    .test_mode   (1'b0),
    .reset_out_n (link_reset_n)
  );

  logic evt_flush_active;
  logic evt_fifo_clear;
  logic link_flush_active;
  logic link_fifo_clear;
  logic link_output_idle;

  ceb_flush_control u_flush_control (
    .clk_evt           (clk_evt),
    .evt_reset_n       (evt_reset_n),
    .clk_link          (clk_link),
    .link_reset_n      (link_reset_n),
    .link_output_idle  (link_output_idle),
    .evt_flush_active  (evt_flush_active),
    .evt_fifo_clear    (evt_fifo_clear),
    .link_flush_active (link_flush_active),
    .link_fifo_clear   (link_fifo_clear)
  );

  logic write_valid = 0;
  logic [63:0] write_data = 0;
  logic write_ready;
  logic [63:0] link_evt_data;
  logic link_evt_valid;
  logic link_evt_ready = 0;

  ceb_link_fifo u_link_fifo (
    .clk_evt           (clk_evt),
    .evt_reset_n       (evt_reset_n),
    .evt_fifo_clear    (evt_fifo_clear),
    .evt_flush_active  (evt_flush_active),
    .write_valid       (write_valid),
    .write_data        (write_data),
    .write_ready       (write_ready),
    .clk_link          (clk_link),
    .link_reset_n      (link_reset_n),
    .link_fifo_clear   (link_fifo_clear),
    .link_flush_active (link_flush_active),
    .link_evt_data     (link_evt_data),
    .link_evt_valid    (link_evt_valid),
    .link_evt_ready    (link_evt_ready),
    .output_idle       (link_output_idle),
    .test_mode         (1'b0)
  );

  logic [31:0] cmd_data = 0;
  logic cmd_valid = 0;
  logic cmd_ready;
  logic read_valid;
  logic [31:0] read_data;
  logic read_ready = 0;

  ceb_command_fifo u_command_fifo (
    .clk_link          (clk_link),
    .link_reset_n      (link_reset_n),
    .link_fifo_clear   (link_fifo_clear),
    .link_flush_active (link_flush_active),
    .cmd_data          (cmd_data),
    .cmd_valid         (cmd_valid),
    .cmd_ready         (cmd_ready),
    .clk_evt           (clk_evt),
    .evt_reset_n       (evt_reset_n),
    .evt_fifo_clear    (evt_fifo_clear),
    .evt_flush_active  (evt_flush_active),
    .read_valid        (read_valid),
    .read_data         (read_data),
    .read_ready        (read_ready),
    .test_mode         (1'b0)
  );

  // one channel's ingress, always running, so that only the flush and the
  // reset raise its busy
  logic hit_valid = 0;
  logic fe_busy;

  ceb_ingress u_ingress (
    .clk                  (clk_evt),
    .reset_n              (evt_reset_n),
    .test_mode            (1'b0),
    .hit_valid            (hit_valid),
    .hit_energy           ('0),
    .hit_fine             ('0),
    .busy                 (fe_busy),
    .sample_time          ('0),
    .running              (1'b1),
    .channel_enable       (1'b1),
    .flush_active         (evt_flush_active),
    .queue_occupancy      ('0),
    .queue_oldest_valid   (1'b0),
    .queue_oldest_address ('0),
    .protect_valid        (1'b0),
    .protect_address      ('0),
    .engine_active        (1'b0),
    .engine_address       ('0),
    .push_valid           (),
    .push_time            (),
    .push_address         (),
    .buffer_write_enable  (),
    .buffer_write_address (),
    .buffer_write_data    (),
    .hit_count            (),
    .drop_count           (),
    .idle                 ()
  );

  // random start state of every control flop, pointer and word
  initial begin
    #1;
    u_flush_control.evt_blocked = $urandom;
    u_flush_control.evt_cleared = $urandom;
    u_flush_control.evt_flush_active = $urandom;
    u_flush_control.link_blocked = $urandom;
    u_flush_control.link_cleared = $urandom;
    u_flush_control.link_flush_active = $urandom;
`ifdef CROSSING_SETTLE
    u_flush_control.evt_settle = $urandom;
    u_flush_control.link_settle = $urandom;
`else
    u_flush_control.evt_reset_request = $urandom;
    u_flush_control.evt_reset_confirm = $urandom;
    u_flush_control.evt_reset_acknowledge_n = $urandom;
    u_flush_control.evt_joined = $urandom;
    u_flush_control.evt_restarting = $urandom;
    u_flush_control.link_reset_request = $urandom;
    u_flush_control.link_reset_confirm = $urandom;
    u_flush_control.link_reset_acknowledge_n = $urandom;
    u_flush_control.link_joined = $urandom;
    u_flush_control.link_restarting = $urandom;
`endif
    u_flush_control.u_link_phase_sync.sync_stage1 = $urandom;
    u_flush_control.u_link_phase_sync.sync_stage2 = $urandom;
    u_flush_control.u_evt_phase_sync.sync_stage1 = $urandom;
    u_flush_control.u_evt_phase_sync.sync_stage2 = $urandom;
    u_evt_reset_sync.sync_stage1 = $urandom;
    u_evt_reset_sync.sync_stage2 = $urandom;
    u_link_reset_sync.sync_stage1 = $urandom;
    u_link_reset_sync.sync_stage2 = $urandom;
    u_link_fifo.write_pointer = $urandom;
    u_link_fifo.write_gray = $urandom;
    u_link_fifo.write_gray_published = $urandom;
    u_link_fifo.read_pointer = $urandom;
    u_link_fifo.read_gray = $urandom;
    u_link_fifo.link_evt_valid = $urandom;
    u_link_fifo.link_evt_data = {$urandom, $urandom};
    u_link_fifo.u_read_pointer_sync.sync_stage1 = $urandom;
    u_link_fifo.u_read_pointer_sync.sync_stage2 = $urandom;
    u_link_fifo.u_write_pointer_sync.sync_stage1 = $urandom;
    u_link_fifo.u_write_pointer_sync.sync_stage2 = $urandom;
    u_command_fifo.write_pointer = $urandom;
    u_command_fifo.write_gray = $urandom;
    u_command_fifo.write_gray_published = $urandom;
    u_command_fifo.read_pointer = $urandom;
    u_command_fifo.read_gray = $urandom;
    u_command_fifo.u_read_pointer_sync.sync_stage1 = $urandom;
    u_command_fifo.u_read_pointer_sync.sync_stage2 = $urandom;
    u_command_fifo.u_write_pointer_sync.sync_stage1 = $urandom;
    u_command_fifo.u_write_pointer_sync.sync_stage2 = $urandom;
  end

  for (genvar word = 0; word < LINK_FIFO_DEPTH; word++) begin : gen_link_word
    initial #1 u_link_fifo.gen_word[word].word_data = {$urandom, $urandom};
  end

  for (genvar word = 0; word < COMMAND_FIFO_DEPTH; word++) begin : gen_command_word
    initial #1 u_command_fifo.gen_word[word].word_data = $urandom;
  end

  // the synchronizer model must have found both flush-state crossings by name
  initial begin
    #1;
    if (!u_flush_control.u_link_phase_sync.flush_state || !u_flush_control.u_evt_phase_sync.flush_state) begin
      fail("flush-state synchronizers not found");
    end
  end

  // each flush-state synchronizer is told of its sending domain's reset
  always @(link_reset_n) u_flush_control.u_link_phase_sync.source_reset_n = link_reset_n;
  always @(evt_reset_n) u_flush_control.u_evt_phase_sync.source_reset_n = evt_reset_n;

  // and each pointer synchronizer of its receiving domain's flush
  always @(link_flush_active) begin
    u_link_fifo.u_write_pointer_sync.receiver_flushing = link_flush_active;
    u_command_fifo.u_read_pointer_sync.receiver_flushing = link_flush_active;
  end

  always @(evt_flush_active) begin
    u_link_fifo.u_read_pointer_sync.receiver_flushing = evt_flush_active;
    u_command_fifo.u_write_pointer_sync.receiver_flushing = evt_flush_active;
  end

  // pointer clears seen by each side
  int evt_generation = 0;
  int link_generation = 0;

  always @(posedge clk_evt) begin
    if (evt_fifo_clear) evt_generation <= evt_generation + 1;
  end

  always @(posedge clk_link) begin
    if (link_fifo_clear) link_generation <= link_generation + 1;
  end

  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors < 20) $display("ERROR %0t: %s", $time, message);
  endtask

`ifndef CROSSING_SETTLE
  // each side's published levels and pointer clear against the steps of the
  // reset and phase handshake tables (Interface, Resets and flushes), taken
  // on the other side's levels as its synchronizer gives them. joined and
  // answering are kept here from those levels, not read from the design.
  // a side is checked from its first reset on, and each edge checks the
  // state that the edge before predicted unless a reset came in between.
  int handshake_checks = 0;

  typedef struct packed {
    logic blocked;
    logic cleared;
    logic flush_active;
    logic request;
    logic confirm;
    logic acknowledge_n;
  } levels_t;

  logic evt_model_valid = 0;
  logic evt_expect_valid = 0;
  logic evt_joined_model = 0;
  logic evt_answering_model = 0;
  levels_t evt_expected;
  logic link_model_valid = 0;
  logic link_expect_valid = 0;
  logic link_joined_model = 0;
  logic link_answering_model = 0;
  levels_t link_expected;

  task automatic handshake_step(input levels_t now, input logic [4:0] seen, input logic joined, input logic answering,
                                input logic link_side, input logic output_idle, output levels_t next,
                                output logic joined_next, output logic answering_next, output logic clear);
    logic listening;
    next = now;
    listening = joined && !answering && !seen[2] && now.acknowledge_n;
    clear = listening && now.blocked && !now.cleared && seen[4];

    // reset handshake
    joined_next = joined;
    if (!joined) begin
      if (!now.confirm) begin
        if (!now.request) begin
          if (seen[0]) next.request = 1;
        end else if (!seen[0]) begin
          next.confirm = 1;
        end
      end else if (now.request) begin
        next.request = 0;
      end else if (seen[0]) begin
        joined_next = 1;
      end
    end

    // answering the other side's reset
    answering_next = seen[2] ? 1'b1 : seen[1] ? 1'b0 : answering;
    next.acknowledge_n = !(seen[2] && answering && now.blocked && !now.cleared);

    // phase
    if (seen[2] || answering) begin
      next.flush_active = 1;
      if (now.cleared) next.cleared = 0;
      else if (!link_side || (now.flush_active && output_idle)) next.blocked = 1;
    end else if (listening) begin
      case ({now.blocked, now.cleared})
        2'b00: begin
          if (link_side) begin
            if (seen[4]) next.flush_active = 1;
            if (now.flush_active && output_idle) next.blocked = 1;
          end else if (now.flush_active || seen[4]) begin
            next.blocked = 1;
            next.flush_active = 1;
          end
        end
        2'b10: if (seen[4]) next.cleared = 1;
        2'b11: begin
          if (seen[3]) begin
            next.blocked = 0;
            next.flush_active = 0;
          end
        end
        default: begin
          if (!(seen[4] && seen[3])) begin
            next.cleared = 0;
            next.flush_active = seen[4];
          end
        end
      endcase
    end
  endtask

  task automatic compare_levels(string side, levels_t actual, levels_t wanted);
    handshake_checks++;
    if (actual !== wanted)
      fail($sformatf("%s side levels blocked %b cleared %b flush %b request %b confirm %b acknowledge_n %b, the handshake tables give %b %b %b %b %b %b",
                     side, actual.blocked, actual.cleared, actual.flush_active, actual.request, actual.confirm, actual.acknowledge_n,
                     wanted.blocked, wanted.cleared, wanted.flush_active, wanted.request, wanted.confirm,
                     wanted.acknowledge_n));
  endtask

  always @(negedge evt_reset_n) evt_expect_valid = 0;
  always @(negedge link_reset_n) link_expect_valid = 0;

  always @(posedge clk_evt) begin
    levels_t now;
    logic joined_next;
    logic answering_next;
    logic clear;
    now = '{u_flush_control.evt_blocked, u_flush_control.evt_cleared, u_flush_control.evt_flush_active,
            u_flush_control.evt_reset_request, u_flush_control.evt_reset_confirm, u_flush_control.evt_reset_acknowledge_n};
    if (!evt_reset_n) begin
      evt_model_valid = 1;
      evt_expect_valid = 0;
      evt_joined_model = 0;
      evt_answering_model = 0;
    end else if (evt_model_valid) begin
      if (evt_expect_valid) compare_levels("clk_evt", now, evt_expected);
      handshake_step(now, u_flush_control.link_state_seen, evt_joined_model, evt_answering_model, 0, 1'b1,
                     evt_expected, joined_next, answering_next, clear);
      if (evt_fifo_clear !== clear) fail($sformatf("clk_evt pointer clear %b, the handshake tables give %b", evt_fifo_clear, clear));
      evt_joined_model = joined_next;
      evt_answering_model = answering_next;
      evt_expect_valid = 1;
    end
  end

  always @(posedge clk_link) begin
    levels_t now;
    logic joined_next;
    logic answering_next;
    logic clear;
    now = '{u_flush_control.link_blocked, u_flush_control.link_cleared, u_flush_control.link_flush_active,
            u_flush_control.link_reset_request, u_flush_control.link_reset_confirm, u_flush_control.link_reset_acknowledge_n};
    if (!link_reset_n) begin
      link_model_valid = 1;
      link_expect_valid = 0;
      link_joined_model = 0;
      link_answering_model = 0;
    end else if (link_model_valid) begin
      if (link_expect_valid) compare_levels("clk_link", now, link_expected);
      handshake_step(now, u_flush_control.evt_state_seen, link_joined_model, link_answering_model, 1,
                     link_output_idle, link_expected, joined_next, answering_next, clear);
      if (link_fifo_clear !== clear) fail($sformatf("clk_link pointer clear %b, the handshake tables give %b", link_fifo_clear, clear));
      link_joined_model = joined_next;
      link_answering_model = answering_next;
      link_expect_valid = 1;
    end
  end
`endif

  // every word carries its sequence number and its complement (link words
  // {seq, ~seq}, command words {seq[15:0], ~seq[15:0]}). the generation of
  // the writing side is recorded for each sequence number.
  int link_write_seq = 0;
  int link_word_generation [SEQUENCE_LIMIT];
  int command_write_seq = 0;
  int command_word_generation [SEQUENCE_LIMIT];
  int write_percent = 70;
  int ready_percent = 60;
  int command_percent = 40;
  int read_percent = 50;
  logic link_stalled = 0;

  initial begin
    for (int i = 0; i < SEQUENCE_LIMIT; i++) begin
      link_word_generation[i] = -1;
      command_word_generation[i] = -1;
    end
  end

  // link word writer and command reader
  always @(posedge clk_evt) begin
    if (write_valid && write_ready) begin
      if (link_write_seq >= SEQUENCE_LIMIT) begin
        fail("link sequence limit reached, shorten the run");
        $finish;
      end
      link_word_generation[link_write_seq] = evt_generation;
      link_write_seq = link_write_seq + 1;
    end
    if (!write_valid || write_ready) begin
      write_valid <= ($urandom_range(0, 99) < write_percent);
      write_data <= {link_write_seq[31:0], ~link_write_seq[31:0]};
    end
    read_ready <= ($urandom_range(0, 99) < read_percent);
    hit_valid <= $urandom;
  end

  // command writer and link reader
  always @(posedge clk_link) begin
    if (cmd_valid && cmd_ready) begin
      if (command_write_seq >= SEQUENCE_LIMIT) begin
        fail("command sequence limit reached, shorten the run");
        $finish;
      end
      command_word_generation[command_write_seq] = link_generation;
      command_write_seq = command_write_seq + 1;
    end
    if (!cmd_valid || cmd_ready) begin
      cmd_valid <= ($urandom_range(0, 99) < command_percent);
      cmd_data <= {command_write_seq[15:0], ~command_write_seq[15:0]};
    end
    link_evt_ready <= !link_stalled && ($urandom_range(0, 99) < ready_percent);
  end

  // checking starts once both resets were applied and a flush has ended
  logic evt_applied = 0;
  logic link_applied = 0;
  logic checking = 0;

  always @(negedge rst_evt_n) evt_applied = 1;
  always @(negedge rst_link_n) link_applied = 1;

  always @(posedge clk_evt) begin
    if (evt_applied && link_applied && rst_evt_n && rst_link_n && !evt_flush_active && !link_flush_active
        && evt_generation > 0 && link_generation > 0) begin
      checking <= 1;
    end
  end

  // pointers held to the whole-value check from here on
  always @(posedge checking) begin
    u_link_fifo.u_read_pointer_sync.whole_value_check = 1;
    u_link_fifo.u_write_pointer_sync.whole_value_check = 1;
    u_command_fifo.u_read_pointer_sync.whole_value_check = 1;
    u_command_fifo.u_write_pointer_sync.whole_value_check = 1;
  end

  // link words
  int link_last_seq = -1;
  int link_required_generation = 0;
  int link_words = 0;
  logic link_flush_seen = 1;
  logic link_flush_previous = 1;
  logic link_valid_previous = 0;
  logic link_ready_previous = 0;
  logic [63:0] link_data_previous;
  logic link_reset_seen = 0;

  always @(negedge rst_link_n) link_reset_seen = 1;

  always @(posedge clk_link) begin
    if (evt_flush_active || link_flush_active || !rst_evt_n || !rst_link_n) link_flush_seen = 1;
    if (link_flush_previous && !link_flush_active) link_required_generation = evt_generation;
    link_flush_previous = link_flush_active;

    if (checking && link_valid_previous && !link_ready_previous && !link_reset_seen) begin
      if (!link_evt_valid || link_evt_data != link_data_previous) fail("link word changed before it was taken");
    end

    if (checking && link_evt_valid && link_evt_ready) begin
      int seq;
      seq = int'(link_evt_data[63:32]);
      link_words++;
      if (link_evt_data[31:0] != ~link_evt_data[63:32]) begin
        fail($sformatf("link word corrupt %h", link_evt_data));
      end else if (seq < 0 || seq >= SEQUENCE_LIMIT || link_word_generation[seq] < 0) begin
        fail($sformatf("link word %0d never written", seq));
      end else begin
        if (link_word_generation[seq] < link_required_generation) begin
          fail($sformatf("link word %0d from before the flush appeared", seq));
        end
        if (seq <= link_last_seq) begin
          fail($sformatf("link word %0d after %0d", seq, link_last_seq));
        end
        if (!link_flush_seen && link_last_seq >= 0 && seq != link_last_seq + 1) begin
          fail($sformatf("link word %0d lost before %0d without a flush", link_last_seq + 1, seq));
        end
      end
      link_last_seq = seq;
      link_flush_seen = 0;
    end

    link_valid_previous = link_evt_valid;
    link_ready_previous = link_evt_ready;
    link_data_previous = link_evt_data;
    link_reset_seen = !rst_link_n;
  end

  // command words
  int command_last_seq = -1;
  int command_required_generation = 0;
  int command_words = 0;
  logic command_flush_seen = 1;
  logic evt_flush_previous = 1;

  always @(posedge clk_evt) begin
    if (evt_flush_active || link_flush_active || !rst_evt_n || !rst_link_n) command_flush_seen = 1;
    if (evt_flush_previous && !evt_flush_active) command_required_generation = link_generation;
    evt_flush_previous = evt_flush_active;

    if (checking && read_valid && read_ready) begin
      int seq;
      int full_seq;
      seq = int'(read_data[31:16]);
      command_words++;
      // the newest written word with these 16 bits
      full_seq = command_write_seq - 1 - ((command_write_seq - 1 - seq) & 16'hFFFF);
      if (read_data[15:0] != ~read_data[31:16]) begin
        fail($sformatf("command word corrupt %h", read_data));
      end else if (full_seq < 0 || command_word_generation[full_seq] < 0) begin
        fail($sformatf("command word %0d never written", full_seq));
      end else begin
        if (command_word_generation[full_seq] < command_required_generation) begin
          fail($sformatf("command word %0d from before the flush appeared", full_seq));
        end
        if (full_seq <= command_last_seq) begin
          fail($sformatf("command word %0d after %0d", full_seq, command_last_seq));
        end
        if (!command_flush_seen && command_last_seq >= 0 && full_seq != command_last_seq + 1) begin
          fail($sformatf("command word %0d lost without a flush", command_last_seq + 1));
        end
      end
      command_last_seq = full_seq;
      command_flush_seen = 0;
    end
  end

  // ports closed in reset and flush
  always @(posedge clk_evt) begin
    if (checking && evt_flush_active && write_ready) fail("write_ready during an evt flush");
    if (checking && evt_flush_active && read_valid) fail("command read_valid during an evt flush");
  end

  always @(posedge clk_link) begin
    if (checking && link_flush_active && cmd_ready) fail("cmd_ready during a link flush");
  end

  // a word on the link stays until it is taken, through rst_evt_n as well,
  // from the first rst_link_n on
  logic link_word_held = 0;
  logic [63:0] link_word_data;
  logic link_word_in_evt_reset = 0;
  logic link_reset_since_edge = 0;
  int held_through_evt_reset = 0;

  always @(negedge rst_link_n) link_reset_since_edge = 1;

  always @(posedge clk_link) begin
    if (link_applied && link_word_held && !link_reset_since_edge) begin
      if (link_evt_valid !== 1'b1) begin
        fail("link_evt_valid fell before the word was taken");
      end else if (link_evt_data !== link_word_data) begin
        fail($sformatf("link_evt_data changed from %h to %h before the word was taken", link_word_data, link_evt_data));
      end
    end
    if (link_reset_since_edge || link_evt_valid !== 1'b1) begin
      link_word_held = 0;
      link_word_in_evt_reset = 0;
    end else if (link_evt_ready === 1'b1) begin
      if (link_word_in_evt_reset) held_through_evt_reset++;
      link_word_held = 0;
      link_word_in_evt_reset = 0;
    end else begin
      link_word_held = 1;
      link_word_data = link_evt_data;
      if (!rst_evt_n) link_word_in_evt_reset = 1;
    end
    link_reset_since_edge = !rst_link_n;
  end

  // the flush waits for a word held on the link, and the channel stays busy
  logic evt_flushing_before = 1;

  always @(posedge clk_link) begin
    if (checking && link_flush_active && link_evt_valid && !evt_flush_active) begin
      fail("evt flush ended while a word was held on the link");
    end
  end

  always @(posedge clk_evt) begin
    if (checking && (evt_flushing_before || !evt_reset_n) && fe_busy !== 1'b1) begin
      fail("fe_busy low in a cycle after an evt flush or reset cycle");
    end
    evt_flushing_before = evt_flush_active || !evt_reset_n;
  end

  // sampled at the falling edge, checked 1 ps later
  always @(negedge clk_link) begin
    logic asserted;
    asserted = !rst_link_n;
    #1;
    if (checking && asserted && (cmd_ready || link_evt_valid)) fail("link port open while rst_link_n is asserted");
  end

  always @(negedge clk_evt) begin
    logic asserted;
    asserted = !rst_evt_n;
    #1;
    if (checking && asserted && !evt_flush_active) fail("evt side open while rst_evt_n is asserted");
  end

  // flush length is counted from the later release, or from the last cycle
  // in which a word waited on the link, whichever is later
  longint later_release = 0;
  longint held_until = 0;
  logic measuring = 0;
  real longest = 0;
  real longest_nominal = 0;
  int flushes = 0;
  int stretched = 0;

  always @(posedge rst_evt_n) begin
    later_release = $time;
    measuring = checking;
  end

  always @(posedge rst_link_n) begin
    later_release = $time;
    measuring = checking;
  end

  always @(negedge rst_evt_n or negedge rst_link_n) measuring = 0;

  always @(posedge clk_link) begin
    if (link_flush_active && link_evt_valid) held_until = $time;
  end

  always @(negedge evt_flush_active or negedge link_flush_active) begin
    #1;
    if (measuring && !evt_flush_active && !link_flush_active && rst_evt_n && rst_link_n) begin
      real cycles;
      longint start;
      start = (held_until > later_release) ? held_until : later_release;
      cycles = real'($time - start) / real'(slow_period);
      flushes++;
      if (real'($time - later_release) / real'(slow_period) > FLUSH_LIMIT) stretched++;
      if (cycles > longest) longest = cycles;
      if (cycles > FLUSH_LIMIT) fail($sformatf("flush ended %0.2f slow cycles after the later release", cycles));
      cycles = real'($time - start) / real'((evt_period > link_period) ? evt_period : link_period);
      if (cycles > longest_nominal) longest_nominal = cycles;
      measuring = 0;
    end
  end

  // resets alone or together, at minimum length or longer. together, the
  // second is asserted within 2 cycles of the first's clock, so they overlap
  // at minimum length.
  task automatic pulse_reset(int which, int cycles, int evt_first = -1);
    longint lag;
    if (evt_first < 0) evt_first = $urandom_range(0, 1);
    lag = longint'($urandom_range(0, 32'(2 * (evt_first ? evt_longest : link_longest))));
    fork
      if (which != RESET_LINK) begin
        if (which == RESET_BOTH && !evt_first) #(lag);
        rst_evt_n = 0;
        #(evt_longest * cycles + $urandom_range(0, 200));
        rst_evt_n = 1;
      end
      if (which != RESET_EVT) begin
        if (which == RESET_BOTH && evt_first) #(lag);
        rst_link_n = 0;
        #(link_longest * cycles + $urandom_range(0, 200));
        rst_link_n = 1;
      end
    join
  endtask

  // traffic between two swept resets
  task automatic sweep_gap();
    #(slow_period * 4);
    wait (!evt_flush_active && !link_flush_active);
    #(slow_period * $urandom_range(10, 40));
  endtask

  // stimulus
  int link_words_at_end;
  int command_words_at_end;
  int out_of_step;
  int captures;
  int reset_mixes;
  int clear_mixes;
  logic stall_ended = 0;

  initial begin
    #2;

    // random start state, then each reset in turn
    #($urandom_range(1000, 200000));
    if ($urandom_range(0, 1)) begin
      pulse_reset(RESET_EVT, 2);
      #($urandom_range(0, 300000));
      pulse_reset(RESET_LINK, 2);
    end else begin
      pulse_reset(RESET_LINK, 2);
      #($urandom_range(0, 300000));
      pulse_reset(RESET_EVT, 2);
    end

    if (sweep == RESET_EVT || sweep == RESET_LINK) begin
      // one reset alone at minimum length, asserted in 100 ps steps across a period of the other clock
      longint other_period;
      other_period = (sweep == RESET_EVT) ? link_longest : evt_longest;
      for (longint offset = 0; offset < other_period; offset += 100) begin
        if (sweep == RESET_EVT) @(posedge clk_link);
        else @(posedge clk_evt);
        #(offset);
        pulse_reset(sweep, 2);
        sweep_gap();
      end
    end else if (sweep == RESET_SWEEP_BOTH) begin
      // both resets at minimum length, the first asserted in 100 ps steps
      // across a period of the other clock, rst_evt_n first and then rst_link_n first
      for (longint offset = 0; offset < link_longest; offset += 100) begin
        @(posedge clk_link);
        #(offset);
        pulse_reset(RESET_BOTH, 2, 1);
        sweep_gap();
      end
      for (longint offset = 0; offset < evt_longest; offset += 100) begin
        @(posedge clk_evt);
        #(offset);
        pulse_reset(RESET_BOTH, 2, 0);
        sweep_gap();
      end
    end else if (sweep == RESET_SWEEP_FLUSH) begin
      // one reset at minimum length, then the other at minimum length,
      // asserted in steps of a tenth of the slower period (plus 37 ps, so
      // that the steps drift against both clocks) from the first one's
      // assertion to 24 slower cycles after it, which spans the whole flush
      int step;
      step = 0;
      for (longint delay = 0; delay < 24 * slow_period; delay += slow_period / 10 + 37) begin
        logic evt_first;
        evt_first = step[0];
        step++;
        fork
          pulse_reset(evt_first ? RESET_EVT : RESET_LINK, 2);
          begin
            #(delay);
            pulse_reset(evt_first ? RESET_LINK : RESET_EVT, 2);
          end
        join
        sweep_gap();
      end
    end else begin
      while ($time < run_time) begin
        int gap;
        int which;
        int choice;
        choice = $urandom_range(0, 9);
        if (choice < 5) gap = $urandom_range(0, 150000);
        else gap = $urandom_range(150000, 3000000);
        which = $urandom_range(RESET_EVT, RESET_BOTH);

        // sometimes just after a flush ends
        if (choice == 0) begin
          wait (!evt_flush_active && !link_flush_active);
          gap = $urandom_range(0, 60000);
        end

        // sometimes just after one side has left its flush, mostly on that side,
        // unless a stall has outlasted the flush
        if (stall_ended && (choice == 1 || choice == 2)) choice = 3;
        stall_ended = 0;
        if (choice == 1 || choice == 2) begin
          wait (evt_flush_active || link_flush_active);
          if (choice == 1) @(negedge link_flush_active);
          else @(negedge evt_flush_active);
          gap = $urandom_range(0, 40000);
          which = (choice == 1) ? RESET_LINK : RESET_EVT;
          if ($urandom_range(0, 3) == 0) which = $urandom_range(RESET_EVT, RESET_BOTH);
        end

        #(gap);

        // with +stall=1, about half of the resets are rst_evt_n alone with the link stalled
        if (stall != 0 && $urandom_range(0, 1)) begin
          link_stalled = 1;
          repeat ($urandom_range(1, 20)) @(posedge clk_link);
          pulse_reset(RESET_EVT, ($urandom_range(0, 2) == 0) ? $urandom_range(3, 8) : 2);
          if ($urandom_range(0, 1)) repeat ($urandom_range(0, 20)) @(posedge clk_link);
          else repeat ($urandom_range(20, 400)) @(posedge clk_link);
          link_stalled = 0;
          stall_ended = 1;
        end else begin
          pulse_reset(which, ($urandom_range(0, 2) == 0) ? $urandom_range(3, 8) : 2);
        end
        write_percent = $urandom_range(20, 100);
        ready_percent = $urandom_range(10, 100);
        command_percent = $urandom_range(10, 100);
        read_percent = $urandom_range(10, 100);
      end
    end

    // both FIFOs must carry words again after the last flush
    link_words_at_end = link_words;
    command_words_at_end = command_words;
    #(2000000);
    if (evt_flush_active || link_flush_active) fail("flush still active 2 us after the last release");
    if (link_words == link_words_at_end) fail("no link word after the last flush");
    if (command_words == command_words_at_end) fail("no command word after the last flush");
    if (stall != 0 && held_through_evt_reset == 0) fail("no word was held on the link through rst_evt_n");
    if (stall != 0 && stretched == 0) fail("no flush was stretched by a stalled link");

    // a flush-state synchronizer that never saw its sending domain's reset can't tell a reset mix
    if (u_flush_control.u_link_phase_sync.source_resets == 0 || u_flush_control.u_evt_phase_sync.source_resets == 0) begin
      fail("a flush-state synchronizer saw no reset of its sending domain");
    end

    if (jitter != 0) $display("jitter %0d%%, longest flush %0.2f nominal periods of the slower clock", jitter, longest_nominal);

`ifndef CROSSING_SETTLE
    if (handshake_checks == 0) fail("no handshake level was checked");
    $display("handshake checks %0d", handshake_checks);
`endif

    // out-of-step captures count as errors
    out_of_step = u_link_fifo.u_read_pointer_sync.errors + u_link_fifo.u_write_pointer_sync.errors
                + u_command_fifo.u_read_pointer_sync.errors + u_command_fifo.u_write_pointer_sync.errors
                + u_flush_control.u_link_phase_sync.errors + u_flush_control.u_evt_phase_sync.errors;
    captures = u_link_fifo.u_read_pointer_sync.checked + u_link_fifo.u_write_pointer_sync.checked
             + u_command_fifo.u_read_pointer_sync.checked + u_command_fifo.u_write_pointer_sync.checked
             + u_flush_control.u_link_phase_sync.checked + u_flush_control.u_evt_phase_sync.checked;
    reset_mixes = u_flush_control.u_link_phase_sync.reset_mixes + u_flush_control.u_evt_phase_sync.reset_mixes;
    clear_mixes = u_link_fifo.u_read_pointer_sync.clear_mixes + u_link_fifo.u_write_pointer_sync.clear_mixes
                + u_command_fifo.u_read_pointer_sync.clear_mixes + u_command_fifo.u_write_pointer_sync.clear_mixes;
    errors += out_of_step;
    $display("RESULT seed=%0d errors=%0d out_of_step=%0d captures=%0d reset_mixes=%0d clear_mixes=%0d flushes=%0d stretched=%0d longest=%0.2f held=%0d link_words=%0d command_words=%0d",
             seed, errors, out_of_step, captures, reset_mixes, clear_mixes, flushes, stretched, longest, held_through_evt_reset,
             link_words, command_words);
    $finish;
  end

  // a flush that never ends stops the stimulus. a sweep has at most about
  // 700 steps of at most 100 slower cycles each.
  initial begin
    #2;
    #(run_time + 200000000 + ((sweep != 0) ? 70000 * slow_period : 0));
    fail("timeout");
    $display("RESULT seed=%0d errors=%0d timeout", seed, errors);
    $finish;
  end

endmodule
