`timescale 1ns/1ps
module ceb_rate_tb;
  import ceb_pkg::*;

  localparam real EVT_PERIOD = 8.70;
  localparam real LINK_PERIOD = 8.0;
  localparam int RESTART_LIMIT = 2000;
  localparam int COMMAND_LIMIT = 2000;
  localparam int DECISION_LIMIT = 200;

  // ports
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
  logic link_evt_ready = 1'b1;
  logic [31:0] cmd_data = '0;
  logic cmd_valid = 1'b0;
  logic cmd_ready;
  logic [7:0] scan_out;

  ceb dut (
    .clk_evt        (clk_evt),
    .rst_evt_n      (rst_evt_n),
    .clk_link       (clk_link),
    .rst_link_n     (rst_link_n),
    .fe_hit_valid   (fe_hit_valid),
    .fe_hit_energy  (fe_hit_energy),
    .fe_hit_fine    (fe_hit_fine),
    .fe_busy        (fe_busy),
    .link_evt_data  (link_evt_data),
    .link_evt_valid (link_evt_valid),
    .link_evt_ready (link_evt_ready),
    .cmd_data       (cmd_data),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // clocks
  initial begin
    fork
      forever #(EVT_PERIOD / 2.0) clk_evt = ~clk_evt;
      begin
        #2.9;
        forever #(LINK_PERIOD / 2.0) clk_link = ~clk_link;
      end
    join_none
  end

  // run options
  string case_name = "A";
  int warmup = 2000;
  int measure = 3000;
  int unsigned seed = 1;

  // clk_evt cycle count and hits
  int evt_cycle = 0;
  bit flood = 0;
  logic [31:0] lfsr = 32'h1;

  function automatic logic [31:0] next_random();
    lfsr = lfsr ^ (lfsr << 13);
    lfsr = lfsr ^ (lfsr >> 17);
    lfsr = lfsr ^ (lfsr << 5);
    return lfsr;
  endfunction

  always @(posedge clk_evt) evt_cycle <= evt_cycle + 1;

  // hits change between edges, so the input registers never race them
  always @(negedge clk_evt) begin
    if (flood) begin
      logic [31:0] fine;
      logic [111:0] energy;
      fine = next_random();
      for (int k = 0; k < 8; k++) energy[14*k +: 14] = 14'(next_random());
      fe_hit_valid <= 8'hFF;
      fe_hit_fine <= fine;
      fe_hit_energy <= energy;
    end
  end

  // command stream
  logic [31:0] command_queue [$];
  int tag_next = 0;

  always @(posedge clk_link) begin
    if (cmd_valid && cmd_ready) void'(command_queue.pop_front());
    if (command_queue.size() > 0) begin
      cmd_valid <= 1'b1;
      cmd_data <= command_queue[0];
    end else begin
      cmd_valid <= 1'b0;
    end
  end

  function automatic logic [31:0] header(int opcode, int tag, int argument);
    return {1'b1, 3'(opcode), 8'(tag), 4'h0, 16'(argument)};
  endfunction

  // expected read-backs, in command order
  typedef struct {
    logic [7:0] tag;
    logic [15:0] address;
    logic [31:0] value;
    string name;
  } readback_t;

  readback_t readback_queue [$];

  function automatic void write_register(int address, int value);
    tag_next = (tag_next + 1) & 'hFF;
    command_queue.push_back(header(OPCODE_WRITE, tag_next, address));
    command_queue.push_back(32'(value & 'hFFFF));
  endfunction

  function automatic void read_expect(int address, logic [31:0] value, string name);
    readback_t expected;
    tag_next = (tag_next + 1) & 'hFF;
    command_queue.push_back(header(OPCODE_READ, tag_next, address));
    expected.tag = 8'(tag_next);
    expected.address = 16'(address);
    expected.value = value;
    expected.name = name;
    readback_queue.push_back(expected);
  endfunction

  // link words
  int words = 0;
  int records = 0;
  int events = 0;
  int restarts = 0;
  int last_restart = -1;
  int last_word_cycle = 0;
  bit in_event = 0;
  bit header1_due = 0;
  int records_due = 0;
  int event_number_next = 0;
  logic [7:0] event_mask [$];
  logic [2:0] event_channel [$];
  logic [51:0] event_time [$];

  function automatic void unclassified(logic [63:0] word, string reason);
    $fatal(1, "link word %016h at clk_evt cycle %0d: %s", word, evt_cycle, reason);
  endfunction

  function automatic void close_event(logic [63:0] word);
    if (header1_due || records_due != 0)
      unclassified(word, $sformatf("event %0d ends with header 1 %s and %0d records missing",
                                   event_number_next - 1, header1_due ? "due" : "seen", records_due));
    in_event = 0;
  endfunction

  function automatic void receive(logic [63:0] word);
    words++;
    last_word_cycle = evt_cycle;
    case (word[63:60])
      WORD_HEADER0: begin
        if (in_event) close_event(word);
        if (word[59:56] != 0 || word[47:46] != 0 || word[39:32] != 0) unclassified(word, "header 0 with reserved bits set");
        if (word[31:0] != 32'(event_number_next))
          unclassified(word, $sformatf("header 0 of event %0d where %0d is next", word[31:0], event_number_next));
        if (word[45:40] == 0) unclassified(word, "header 0 with no records");
        event_number_next++;
        events++;
        in_event = 1;
        header1_due = 1;
        records_due = word[45:40];
        event_mask.push_back(word[55:48]);
      end
      WORD_HEADER1: begin
        if (!header1_due) unclassified(word, "header 1 without header 0");
        if (word[59] != 0 || word[55:52] != 0) unclassified(word, "header 1 with reserved bits set");
        header1_due = 0;
        event_channel.push_back(word[58:56]);
        event_time.push_back(word[51:0]);
      end
      WORD_RECORD: begin
        if (!in_event || header1_due || records_due == 0) unclassified(word, "record outside an event");
        if (word[59] != 0 || word[55:32] != 0) unclassified(word, "record with reserved bits set");
        records_due--;
        records++;
        if (records_due == 0) in_event = 0;
      end
      WORD_READBACK: begin
        readback_t expected;
        if (in_event) unclassified(word, "read-back inside an event");
        if (word[59:56] != 0) unclassified(word, "read-back with reserved bits set");
        if (readback_queue.size() == 0) unclassified(word, "read-back with no read outstanding");
        expected = readback_queue.pop_front();
        if (word[55:48] != expected.tag || word[47:32] != expected.address)
          unclassified(word, $sformatf("read-back of tag %02h address %03h where tag %02h address %03h is next",
                                       word[55:48], word[47:32], expected.tag, expected.address));
        if (word[31:0] != expected.value)
          $fatal(1, "read-back of %s is %0h, written or expected %0h", expected.name, word[31:0], expected.value);
      end
      WORD_RESTART: begin
        if (in_event) unclassified(word, "restart word inside an event");
        if (word[59:16] != 0) unclassified(word, "restart word with reserved bits set");
        restarts++;
        last_restart = word[15:0];
      end
      default: unclassified(word, "no word type");
    endcase
  endfunction

  always @(posedge clk_link) begin
    if (link_evt_valid === 1'b1 && link_evt_ready === 1'b1) receive(link_evt_data);
    if (link_evt_valid === 1'bx) $fatal(1, "link_evt_valid unknown at clk_evt cycle %0d", evt_cycle);
  end

  // decisions, seen at the matcher's S3 stage (u_matcher.decide_valid, with decide_absorbed and accept)
  // because the ports show neither rejects nor the cycle of an accept
  bit watch_decisions = 0;
  int decided_cycle [8];
  int decided_kind [8];
  logic [51:0] decided_time [8];
  int accepts_seen = 0;
  int rejects_seen = 0;

  int decisions = 0;

  always @(negedge clk_evt) begin
    if (dut.u_matcher.decide_valid && !dut.u_matcher.decide_absorbed) decisions++;
    if (watch_decisions && dut.u_matcher.decide_valid && !dut.u_matcher.decide_absorbed) begin
      int channel;
      channel = int'(dut.u_matcher.decide_channel);
      if (decided_kind[channel] != 0) $fatal(1, "second decision for channel %0d", channel);
      decided_cycle[channel] = int'(dut.timebase);
      decided_kind[channel] = dut.u_matcher.accept ? 1 : 2;
      decided_time[channel] = dut.u_matcher.decide_time;
      if (dut.u_matcher.accept) accepts_seen++;
      else rejects_seen++;
    end
  end

  // waits
  task automatic wait_evt(int cycles);
    repeat (cycles) @(posedge clk_evt);
  endtask

  task automatic wait_commands(string what);
    int start = evt_cycle;
    while ((command_queue.size() > 0 || readback_queue.size() > 0) && evt_cycle - start < COMMAND_LIMIT) @(posedge clk_evt);
    if (command_queue.size() > 0 || readback_queue.size() > 0)
      $fatal(1, "%s: %0d command words and %0d read-backs outstanding after %0d cycles",
             what, command_queue.size(), readback_queue.size(), COMMAND_LIMIT);
  endtask

  // reset, restart word, resume, configuration and start
  task automatic start_block(int window, int majority, int required, int veto, int enable);
    int start;
    rst_evt_n = 1'b0;
    rst_link_n = 1'b0;
    wait_evt(5);
    rst_link_n = 1'b1;
    #(1.3 * EVT_PERIOD);
    rst_evt_n = 1'b1;

    start = evt_cycle;
    while (restarts == 0 && evt_cycle - start < RESTART_LIMIT) @(posedge clk_evt);
    if (restarts == 0) $fatal(1, "no restart word within %0d cycles of the reset", RESTART_LIMIT);
    if (last_restart != 1) $fatal(1, "restart number %0d after rst_evt_n", last_restart);

    tag_next = (tag_next + 1) & 'hFF;
    command_queue.push_back(header(OPCODE_RESUME, tag_next, 0));
    command_queue.push_back(32'(last_restart));
    read_expect(REGISTER_RESTART, 32'(last_restart), "RESTART");

    write_register(REGISTER_WINDOW, window);
    write_register(REGISTER_MAJORITY, majority);
    write_register(REGISTER_REQUIRED, required);
    write_register(REGISTER_VETO, veto);
    write_register(REGISTER_ENABLE, enable);
    read_expect(REGISTER_WINDOW, 32'(window), "WINDOW");
    read_expect(REGISTER_MAJORITY, 32'(majority), "MAJORITY");
    read_expect(REGISTER_REQUIRED, 32'(required), "REQUIRED");
    read_expect(REGISTER_VETO, 32'(veto), "VETO");
    read_expect(REGISTER_ENABLE, 32'(enable), "ENABLE");

    write_register(REGISTER_CTRL, 1);
    read_expect(REGISTER_CTRL, 32'h1, "CTRL");
    wait_commands("configuration");

    // the start comes a cycle after the write, so the status is read once busy has fallen
    start = evt_cycle;
    while (fe_busy != ~8'(enable) && evt_cycle - start < 100) @(posedge clk_evt);
    if (fe_busy != ~8'(enable)) $fatal(1, "fe_busy %02h after the start, enable %02h", fe_busy, enable);
    read_expect(REGISTER_STATUS, 32'h2, "STATUS");
    read_expect(REGISTER_ACTIVE_BASE + REGISTER_WINDOW, 32'(window), "ACTIVE_WINDOW");
    read_expect(REGISTER_ACTIVE_BASE + REGISTER_MAJORITY, 32'(majority), "ACTIVE_MAJORITY");
    read_expect(REGISTER_ACTIVE_BASE + REGISTER_REQUIRED, 32'(required), "ACTIVE_REQUIRED");
    read_expect(REGISTER_ACTIVE_BASE + REGISTER_VETO, 32'(veto), "ACTIVE_VETO");
    read_expect(REGISTER_ACTIVE_BASE + REGISTER_ENABLE, 32'(enable), "ACTIVE_ENABLE");
    wait_commands("start");
  endtask

  // case A: record rate with a hit on every channel in every cycle
  task automatic case_a();
    int words_start;
    int records_start;
    int events_start;
    int decisions_start;
    real record_rate;
    real word_rate;

    start_block(64, 2, 0, 0, 'hFF);
    flood = 1;
    wait_evt(warmup);
    words_start = words;
    records_start = records;
    events_start = events;
    decisions_start = decisions;
    wait_evt(measure);
    words_start = words - words_start;
    records_start = records - records_start;
    events_start = events - events_start;
    decisions_start = decisions - decisions_start;
    flood = 0;
    @(negedge clk_evt);
    fe_hit_valid = '0;

    if (events == 0) $fatal(1, "case A: no accepted event on the link");
    if (records_start == 0) $fatal(1, "case A: no records in %0d cycles after %0d cycles of warm-up", measure, warmup);
    record_rate = real'(records_start) / real'(measure);
    word_rate = real'(words_start) / real'(measure);
    $display("rate: case A depth %0d: %0.3f records per cycle, %0.3f words per cycle over %0d cycles",
             CANDIDATE_DEPTH, record_rate, word_rate, measure);
    $display("count: case A depth %0d: %0d records, %0d words, %0d events, %0d decisions in cycles %0d to %0d",
             CANDIDATE_DEPTH, records_start, words_start, events_start, decisions_start, evt_cycle - measure, evt_cycle);
  endtask

  // case B: accept latency of eight candidates of one cycle
  task automatic case_b();
    int window = 0;
    int start;
    int hit_cycle;
    int worst;
    int worst_channel;
    int close;
    logic [7:0] claimed;

    start_block(window, 2, 0, 0, 'hFF);
    for (int k = 0; k < 8; k++) decided_kind[k] = 0;

    // an idle output path: no word for 50 cycles
    start = evt_cycle;
    while ((evt_cycle - last_word_cycle < 50 || link_evt_valid) && evt_cycle - start < COMMAND_LIMIT) @(posedge clk_evt);
    if (evt_cycle - last_word_cycle < 50) $fatal(1, "case B: the link did not fall quiet");

    // channels 0 to 6 at fine times 0 to 6, channel 7 at 6
    watch_decisions = 1;
    @(negedge clk_evt);
    hit_cycle = int'(dut.timebase);
    if (fe_busy != 8'h00) $fatal(1, "case B: fe_busy %02h in the cycle of the hits", fe_busy);
    fe_hit_valid = 8'hFF;
    fe_hit_fine = 32'h6654_3210;
    fe_hit_energy = '0;
    @(negedge clk_evt);
    fe_hit_valid = '0;

    // every candidate decided, or claimed by an accepted event on the link
    start = evt_cycle;
    forever begin
      claimed = '0;
      for (int e = 0; e < event_channel.size(); e++) claimed = claimed | (event_mask[e] & ~(8'(1) << event_channel[e]));
      if (events == accepts_seen && event_channel.size() == events && !in_event) begin
        bit resolved = 1;
        for (int k = 0; k < 8; k++) if (decided_kind[k] == 0 && !claimed[k]) resolved = 0;
        if (resolved) break;
      end
      if (evt_cycle - start >= DECISION_LIMIT) $fatal(1, "case B: candidates still undecided after %0d cycles", DECISION_LIMIT);
      @(posedge clk_evt);
    end
    if (accepts_seen == 0) $fatal(1, "case B: no accepted event");

    // the accepted events on the link against the decisions
    for (int e = 0; e < event_channel.size(); e++) begin
      int channel = event_channel[e];
      if (decided_kind[channel] != 1 || decided_time[channel] != event_time[e])
        $fatal(1, "case B: event %0d on the link has candidate channel %0d at time %0h, which was not accepted there",
               e, channel, event_time[e]);
    end
    read_expect(REGISTER_ACCEPTS, 32'(accepts_seen), "ACCEPTS");
    read_expect(REGISTER_REJECTS, 32'(rejects_seen), "REJECTS");
    wait_commands("decision counters");

    worst = -1;
    worst_channel = -1;
    for (int k = 0; k < 8; k++) begin
      if (decided_kind[k] == 0) begin
        $display("latency: case B channel %0d: claimed, no decision", k);
        continue;
      end
      if (int'(decided_time[k][51:4]) != hit_cycle) $fatal(1, "case B: candidate of channel %0d has coarse time %0d, hits in cycle %0d",
                                                          k, decided_time[k][51:4], hit_cycle);
      close = int'((decided_time[k] + 52'(window)) >> 4) + 1;
      $display("latency: case B channel %0d: %s in cycle n+%0d, %0d cycles after close in n+%0d",
               k, decided_kind[k] == 1 ? "accepted" : "rejected", decided_cycle[k] - hit_cycle,
               decided_cycle[k] - close, close - hit_cycle);
      if (decided_cycle[k] - close > worst) begin
        worst = decided_cycle[k] - close;
        worst_channel = k;
      end
    end
    $display("latency: case B: largest %0d cycles after close (channel %0d %s)",
             worst, worst_channel, decided_kind[worst_channel] == 1 ? "accepted" : "rejected");
  endtask

  initial begin
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("warmup=%d", warmup));
    void'($value$plusargs("cycles=%d", measure));
    void'($value$plusargs("seed=%d", seed));
    lfsr = 32'h9E37_79B9 ^ seed;

    fork
      begin
        #((warmup + measure + 20000) * EVT_PERIOD);
        $fatal(1, "watchdog at clk_evt cycle %0d", evt_cycle);
      end
    join_none

    // a stalled link, to see the bench fail
    if ($test$plusargs("ready_low")) link_evt_ready = 1'b0;

    wait_evt(4);
    case (case_name)
      "A": case_a();
      "B": case_b();
      default: $fatal(1, "unknown case %s", case_name);
    endcase
    $finish;
  end

endmodule
