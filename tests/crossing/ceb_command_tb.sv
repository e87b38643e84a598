`timescale 1ns/1ps
module ceb_command_tb;
  import ceb_pkg::*;

  logic clk = 0;
  logic reset_n = 1;
  initial #1 reset_n = 0;
  always #4.35 clk = ~clk;

  logic flush_active = 1;
  logic command_valid = 0;
  logic [31:0] command_data = 0;
  logic command_ready;
  logic register_write;
  logic [15:0] register_address;
  logic [15:0] register_write_data;
  logic [31:0] register_read_data;
  logic snapshot;
  logic history_valid;
  logic [2:0] history_channel;
  logic [8:0] history_address;
  logic history_ready = 0;
  logic history_data_valid = 0;
  logic [31:0] history_data = 0;
  logic readback_valid;
  logic [63:0] readback_word;
  logic readback_ready = 1;
  logic [15:0] restart_number = 0;

  logic [CHANNELS-1:0][31:0] hit_count;
  logic [CHANNELS-1:0][31:0] drop_count;
  logic [31:0] accept_count;
  logic [31:0] reject_count;
  logic [31:0] word_count;
  logic [47:0] timebase;
  logic front_idle = 1;
  logic back_idle = 1;
  logic running;
  match_config_t active_config;

  ceb_command u_command (
    .clk                 (clk),
    .reset_n             (reset_n),
    .flush_active        (flush_active),
    .command_valid       (command_valid),
    .command_data        (command_data),
    .command_ready       (command_ready),
    .register_write      (register_write),
    .register_address    (register_address),
    .register_write_data (register_write_data),
    .register_read_data  (register_read_data),
    .snapshot            (snapshot),
    .history_valid       (history_valid),
    .history_channel     (history_channel),
    .history_address     (history_address),
    .history_ready       (history_ready),
    .history_data_valid  (history_data_valid),
    .history_data        (history_data),
    .readback_valid      (readback_valid),
    .readback_word       (readback_word),
    .readback_ready      (readback_ready),
    .restart_number      (restart_number)
  );

  ceb_registers u_registers (
    .clk                 (clk),
    .reset_n             (reset_n),
    .test_mode           (1'b0),
    .register_write      (register_write),
    .register_address    (register_address),
    .register_write_data (register_write_data),
    .register_read_data  (register_read_data),
    .snapshot            (snapshot),
    .hit_count           (hit_count),
    .drop_count          (drop_count),
    .accept_count        (accept_count),
    .reject_count        (reject_count),
    .word_count          (word_count),
    .timebase            (timebase),
    .restart_number      (restart_number),
    .front_idle          (front_idle),
    .back_idle           (back_idle),
    .running             (running),
    .active_config       (active_config)
  );

  // counters move every cycle, each by its own step
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int k = 0; k < CHANNELS; k++) begin
        hit_count[k] <= 32'(k * 1000);
        drop_count[k] <= 32'(k * 2000 + 7);
      end
      accept_count <= 100;
      reject_count <= 200;
      word_count <= 300;
      timebase <= 48'h0000_FFFF_FFF0;
    end else begin
      for (int k = 0; k < CHANNELS; k++) begin
        hit_count[k] <= hit_count[k] + 32'(k + 1);
        drop_count[k] <= drop_count[k] + 32'((k & 1) ? 3 : 0);
      end
      accept_count <= accept_count + 1;
      reject_count <= reject_count + 2;
      word_count <= word_count + 5;
      timebase <= timebase + 1;
    end
  end

  // history port with random latency
  int history_requests = 0;
  logic [2:0] history_request_channel;
  logic [8:0] history_request_address;
  initial forever begin
    @(posedge clk);
    history_ready <= 0;
    if (history_valid && !history_ready && $urandom_range(0, 2) == 0) begin
      history_ready <= 1;
      history_request_channel = history_channel;
      history_request_address = history_address;
      history_requests++;
      @(posedge clk);
      history_ready <= 0;
      repeat ($urandom_range(1, 4)) @(posedge clk);
      history_data_valid <= 1;
      history_data <= {13'h1ABC, history_request_channel, 7'h0, history_request_address};
      @(posedge clk);
      history_data_valid <= 0;
    end
  end

  int errors = 0;
  task automatic fail(string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // words go in with random gaps, as fragments of packets
  int gap_percent = 50;
  task automatic send(logic [31:0] value);
    while ($urandom_range(0, 99) < gap_percent) @(posedge clk);
    command_valid <= 1;
    command_data <= value;
    @(posedge clk);
    while (!command_ready) @(posedge clk);
    command_valid <= 0;
  endtask

  function automatic logic [31:0] header(logic [2:0] opcode, logic [7:0] tag, logic [15:0] argument);
    return {1'b1, opcode, tag, 4'h0, argument};
  endfunction

  function automatic logic [31:0] data_word(logic [15:0] value);
    return {16'h0, value};
  endfunction

  // read-back words are collected as they are taken
  logic [63:0] readbacks [$];
  int readback_percent = 100;
  always @(posedge clk) begin
    if (readback_valid && readback_ready) readbacks.push_back(readback_word);
    readback_ready <= ($urandom_range(0, 99) < readback_percent);
  end

  task automatic drain(int cycles = 40);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic expect_readback(logic [63:0] expected, logic [63:0] mask = '1, string what = "");
    int waited;
    waited = 0;
    while (readbacks.size() == 0 && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (readbacks.size() == 0) fail($sformatf("no read-back for %s", what));
    else begin
      logic [63:0] got;
      got = readbacks.pop_front();
      if ((got & mask) !== (expected & mask)) fail($sformatf("%s: read-back %h, expected %h", what, got, expected));
    end
  endtask

  task automatic expect_no_readback(string what);
    drain();
    if (readbacks.size() != 0) begin
      fail($sformatf("%s: unexpected read-back %h", what, readbacks[0]));
      readbacks.delete();
    end
  endtask

  task automatic read_register(logic [15:0] address, logic [7:0] tag, output logic [31:0] value);
    logic [63:0] got;
    int waited;
    send(header(OPCODE_READ, tag, address));
    waited = 0;
    while (readbacks.size() == 0 && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (readbacks.size() == 0) begin
      fail($sformatf("no read-back for register %h", address));
      value = 'x;
    end else begin
      got = readbacks.pop_front();
      if (got[63:32] !== {WORD_READBACK, 4'h0, tag, address}) fail($sformatf("read-back header %h for register %h tag %h", got[63:32], address, tag));
      value = got[31:0];
    end
  endtask

  task automatic check_register(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    read_register(address, 8'(address), value);
    if (value !== expected) fail($sformatf("%s (%h) = %h, expected %h", what, address, value, expected));
  endtask

  task automatic write_register(logic [15:0] address, logic [15:0] value);
    send(header(OPCODE_WRITE, 8'h00, address));
    send(data_word(value));
  endtask

  task automatic flush(int cycles);
    @(posedge clk);
    flush_active <= 1;
    repeat (cycles) @(posedge clk);
    flush_active <= 0;
    restart_number <= restart_number + 1;
  endtask

  // counters at each snapshot
  logic [CHANNELS-1:0][31:0] hits_at_snapshot;
  logic [CHANNELS-1:0][31:0] drops_at_snapshot;
  logic [31:0] accepts_at_snapshot;
  logic [31:0] rejects_at_snapshot;
  logic [31:0] words_at_snapshot;
  logic [47:0] time_at_snapshot;
  int snapshots = 0;
  always @(posedge clk) begin
    if (snapshot) begin
      snapshots++;
      hits_at_snapshot = hit_count;
      drops_at_snapshot = drop_count;
      accepts_at_snapshot = accept_count;
      rejects_at_snapshot = reject_count;
      words_at_snapshot = word_count;
      time_at_snapshot = timebase;
    end
  end

  // active copies may change only at a start
  match_config_t active_previous;
  logic running_previous;
  always @(posedge clk) begin
    if (reset_n && active_config !== active_previous && !(running && !running_previous)) fail("active registers changed without a start");
    active_previous = active_config;
    running_previous = running;
  end

  logic [31:0] value;
  initial begin
    repeat (3) @(posedge clk);
    reset_n = 1;
    repeat (4) @(posedge clk);
    flush(3);
    repeat (4) @(posedge clk);

    // packets discarded until RESUME with the latest number
    if (restart_number != 1) fail("restart number");
    write_register(REGISTER_WINDOW, 16'h1234);
    send(header(OPCODE_READ, 8'h11, REGISTER_WINDOW));
    send(header(OPCODE_SNAPSHOT, 8'h00, 16'h0));
    send(header(OPCODE_RESUME, 8'h00, 16'h0));
    send(data_word(16'd2));
    send(header(OPCODE_READ, 8'h12, REGISTER_WINDOW));
    expect_no_readback("discard state");
    if (snapshots != 0) fail("snapshot in discard state");
    send(header(OPCODE_RESUME, 8'h00, 16'h0));
    send(data_word(16'd1));
    check_register(REGISTER_WINDOW, 32'h0040, "WINDOW after discarded write");
    check_register(REGISTER_STATUS, 32'h1, "STATUS after reset");
    check_register(REGISTER_RESTART, 32'h1, "RESTART");

    // reset values
    check_register(REGISTER_CTRL, 0, "CTRL");
    check_register(REGISTER_MAJORITY, 2, "MAJORITY");
    check_register(REGISTER_REQUIRED, 0, "REQUIRED");
    check_register(REGISTER_VETO, 0, "VETO");
    check_register(REGISTER_ENABLE, 32'hFF, "ENABLE");
    check_register(16'h012, 32'h0040, "ACTIVE_WINDOW");
    check_register(16'h013, 2, "ACTIVE_MAJORITY");
    check_register(16'h016, 32'hFF, "ACTIVE_ENABLE");
    check_register(16'h008, 0, "unused 0x008");
    check_register(16'h0FFF, 0, "unused 0xFFF");
    check_register(16'h8020, 0, "alias of HITS with high bits");

    // writes and read-after-write, in fragmented packets
    write_register(REGISTER_WINDOW, 16'h0123);
    check_register(REGISTER_WINDOW, 32'h0123, "WINDOW");
    write_register(REGISTER_MAJORITY, 16'hFFF3);
    check_register(REGISTER_MAJORITY, 32'h3, "MAJORITY width");
    write_register(REGISTER_REQUIRED, 16'h0181);
    check_register(REGISTER_REQUIRED, 32'h81, "REQUIRED width");
    write_register(REGISTER_VETO, 16'h0042);
    write_register(REGISTER_ENABLE, 16'h00F0);
    check_register(16'h012, 32'h0040, "ACTIVE_WINDOW before start");
    write_register(REGISTER_STATUS, 16'h0000);
    write_register(REGISTER_RESTART, 16'h0055);
    write_register(16'h012, 16'h0077);
    check_register(REGISTER_RESTART, 32'h1, "RESTART is read-only");
    check_register(16'h012, 32'h0040, "ACTIVE_WINDOW is read-only");

    // a header where data is expected drops the unfinished packet
    send(header(OPCODE_WRITE, 8'h00, REGISTER_WINDOW));
    send(header(OPCODE_READ, 8'h21, REGISTER_WINDOW));
    expect_readback({WORD_READBACK, 4'h0, 8'h21, REGISTER_WINDOW, 32'h0123}, '1, "read after dropped write");
    send(data_word(16'h0999));
    check_register(REGISTER_WINDOW, 32'h0123, "WINDOW after stray data word");
    // a data word where a header is expected is dropped
    send(data_word(16'h0001));
    send(data_word(16'h0001));
    check_register(REGISTER_CTRL, 0, "CTRL after stray data words");
    // unknown opcodes are ignored
    send(header(3'd0, 8'h00, REGISTER_CTRL));
    send(header(3'd7, 8'h00, REGISTER_CTRL));
    send(data_word(16'h0001));
    check_register(REGISTER_CTRL, 0, "CTRL after unknown opcodes");

    // start loads the active copies
    front_idle = 0;
    write_register(REGISTER_CTRL, 16'h0001);
    drain(5);
    if (running) fail("started while not idle");
    check_register(REGISTER_STATUS, 32'h0, "STATUS while waiting for idle");
    front_idle = 1;
    drain(3);
    if (!running) fail("no start when idle");
    check_register(REGISTER_STATUS, 32'h2, "STATUS running");
    check_register(16'h012, 32'h0123, "ACTIVE_WINDOW after start");
    check_register(16'h013, 32'h3, "ACTIVE_MAJORITY after start");
    check_register(16'h014, 32'h81, "ACTIVE_REQUIRED after start");
    check_register(16'h015, 32'h42, "ACTIVE_VETO after start");
    check_register(16'h016, 32'hF0, "ACTIVE_ENABLE after start");
    if (active_config.window != 16'h0123 || active_config.enable != 8'hF0) fail("active_config port");
    // staged writes while running leave the active copy alone
    write_register(REGISTER_WINDOW, 16'h0200);
    check_register(16'h012, 32'h0123, "ACTIVE_WINDOW while running");
    // stop, then run again at once while the block is busy
    back_idle = 0;
    write_register(REGISTER_CTRL, 16'h0000);
    repeat (2) @(posedge clk);
    #1;
    if (running) fail("running after CTRL.run was cleared");
    write_register(REGISTER_CTRL, 16'h0001);
    write_register(REGISTER_WINDOW, 16'h0300);
    drain(10);
    if (running) fail("restarted before idle");
    if (active_config.window != 16'h0123) fail("active copy changed while stopping");
    back_idle = 1;
    drain(3);
    if (!running) fail("no restart at idle");
    if (active_config.window != 16'h0300) fail("active copy not loaded at restart");
    write_register(REGISTER_CTRL, 16'h0000);

    // counters and snapshot
    send(header(OPCODE_SNAPSHOT, 8'h00, 16'h0));
    drain(5);
    if (snapshots != 1) fail("snapshot pulse count");
    for (int k = 0; k < CHANNELS; k++) begin
      check_register(16'h040 + 16'(k), hits_at_snapshot[k], "SNAP_HITS");
      check_register(16'h048 + 16'(k), drops_at_snapshot[k], "SNAP_DROPS");
    end
    check_register(16'h050, accepts_at_snapshot, "SNAP_ACCEPTS");
    check_register(16'h051, rejects_at_snapshot, "SNAP_REJECTS");
    check_register(16'h052, words_at_snapshot, "SNAP_WORDS");
    check_register(16'h053, time_at_snapshot[31:0], "SNAP_TIME_LOW");
    check_register(16'h054, 32'(time_at_snapshot[47:32]), "SNAP_TIME_HIGH");
    // live counters move every cycle, so only their step is checked
    read_register(16'h033, 8'h33, value);
    if (value == 0) fail("TIME_LOW reads 0");
    read_register(16'h023, 8'h23, value);
    if (value % 4 != (3000 % 4)) fail("HITS[3] step");

    // history reads, with a stalled link in between
    readback_percent = 20;
    send(header(OPCODE_HISTORY, 8'h51, {4'h0, 3'd5, 9'h1A5}));
    expect_readback({WORD_HISTORY, 4'h0, 8'h51, 16'h0BA5, 13'h1ABC, 3'd5, 7'h0, 9'h1A5}, '1, "history 5/1A5");
    send(header(OPCODE_HISTORY, 8'h52, {4'h0, 3'd0, 9'h000}));
    send(header(OPCODE_READ, 8'h53, REGISTER_WINDOW));
    expect_readback({WORD_HISTORY, 4'h0, 8'h52, 16'h0000, 13'h1ABC, 3'd0, 7'h0, 9'h000}, '1, "history 0/000");
    expect_readback({WORD_READBACK, 4'h0, 8'h53, REGISTER_WINDOW, 32'h0300}, '1, "read after history");
    readback_percent = 100;

    // a flush in the middle of a packet
    send(header(OPCODE_WRITE, 8'h00, REGISTER_VETO));
    flush(2);
    send(data_word(16'h00AA));
    send(header(OPCODE_READ, 8'h61, REGISTER_VETO));
    expect_no_readback("after flush mid packet");
    send(header(OPCODE_RESUME, 8'h00, 16'h0));
    send(data_word(16'd1));
    send(header(OPCODE_READ, 8'h62, REGISTER_VETO));
    expect_no_readback("RESUME with an old number");
    send(header(OPCODE_RESUME, 8'h00, 16'h0));
    send(data_word(16'd2));
    check_register(REGISTER_VETO, 32'h42, "VETO after flushed packet");
    // a flush while a read-back waits on the link
    readback_percent = 0;
    send(header(OPCODE_READ, 8'h71, REGISTER_VETO));
    drain(5);
    if (command_ready) fail("command stream not held by a waiting read-back");
    flush(2);
    readback_percent = 100;
    expect_no_readback("read-back dropped by flush");
    send(header(OPCODE_RESUME, 8'h00, 16'h0));
    send(data_word(16'd3));
    check_register(REGISTER_VETO, 32'h42, "VETO after second flush");

    // back-to-back words without gaps
    gap_percent = 0;
    for (int i = 0; i < 8; i++) begin
      write_register(REGISTER_REQUIRED, 16'(i));
      check_register(REGISTER_REQUIRED, 32'(i), "REQUIRED back to back");
    end

    drain();
    if (readbacks.size() != 0) fail("left-over read-backs");
    $display("RESULT errors=%0d history=%0d snapshots=%0d", errors, history_requests, snapshots);
    $finish;
  end

  // watchdog
  initial begin
    #2000000;
    fail("timeout");
    $display("RESULT errors=%0d timeout", errors);
    $finish;
  end

endmodule
