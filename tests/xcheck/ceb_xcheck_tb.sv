`timescale 1ns/1ps
module ceb_xcheck_tb;

  localparam real EVT_PERIOD = 8.7;
  localparam real LINK_PERIOD = 8.0;
  localparam real SLOW_PERIOD = 8.7;
  localparam int FLUSH_LIMIT = 20;

  logic clk_evt = 0;
  logic clk_link = 0;
  logic rst_evt_n;
  logic rst_link_n;
  logic [7:0] fe_hit_valid = '0;
  logic [111:0] fe_hit_energy = '0;
  logic [31:0] fe_hit_fine = '0;
  logic [7:0] fe_busy;
  logic [63:0] link_evt_data;
  logic link_evt_valid;
  logic link_evt_ready = 1;
  logic [31:0] cmd_data = '0;
  logic cmd_valid = 0;
  logic cmd_ready;
  logic [7:0] scan_out;

  always #(EVT_PERIOD / 2) clk_evt = ~clk_evt;

  initial begin
    #3.1;
    forever #(LINK_PERIOD / 2) clk_link = ~clk_link;
  end

  ceb u_ceb (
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

  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors < 20) $display("ERROR %0t: %s", $time, message);
  endtask

  // checking starts when the first flush has ended and never stops, so later
  // resets and flushes are checked too. outputs are sampled between edges.
  logic checking = 0;
  int samples = 0;

  always @(negedge clk_evt) begin
    if (checking) begin
      samples++;
      if ($isunknown(fe_busy)) fail($sformatf("fe_busy is %b", fe_busy));
      if ($isunknown(scan_out)) fail($sformatf("scan_out is %b", scan_out));
    end
  end

  always @(negedge clk_link) begin
    if (checking) begin
      samples++;
      if ($isunknown(link_evt_valid)) fail($sformatf("link_evt_valid is %b", link_evt_valid));
      if ($isunknown(cmd_ready)) fail($sformatf("cmd_ready is %b", cmd_ready));
      if (link_evt_valid === 1'b1 && $isunknown(link_evt_data)) fail($sformatf("link_evt_data is %h while valid", link_evt_data));
    end
  end

  // link words by type
  int restart_words = 0;
  int readback_words = 0;
  int header_words = 0;

  always @(posedge clk_link) begin
    if (link_evt_valid === 1'b1 && link_evt_ready) begin
      case (link_evt_data[63:60])
        4'hF: restart_words++;
        4'h4: readback_words++;
        4'h1: header_words++;
        default: ;
      endcase
    end
  end

  // resets at minimum length, asserted just after an edge of their own clock
  task automatic reset_evt();
    @(posedge clk_evt);
    #1;
    rst_evt_n = 0;
    #(2 * EVT_PERIOD);
    rst_evt_n = 1;
  endtask

  task automatic reset_link();
    @(posedge clk_link);
    #1;
    rst_link_n = 0;
    #(2 * LINK_PERIOD);
    rst_link_n = 1;
  endtask

  task automatic wait_flush();
    int cycles;
    cycles = 0;
    while (cmd_ready !== 1'b1 && cycles < FLUSH_LIMIT) begin
      #(SLOW_PERIOD);
      cycles++;
    end
    if (cmd_ready !== 1'b1) fail($sformatf("cmd_ready is %b %0d slow cycles after the release", cmd_ready, FLUSH_LIMIT));
  endtask

  task automatic send(logic [31:0] word);
    int cycles;
    @(posedge clk_link);
    #1;
    cmd_valid = 1;
    cmd_data = word;
    @(posedge clk_link);
    cycles = 0;
    while (cmd_ready !== 1'b1 && cycles < 200) begin
      @(posedge clk_link);
      cycles++;
    end
    if (cmd_ready !== 1'b1) fail($sformatf("command word %h not taken in 200 cycles", word));
    #1;
    cmd_valid = 0;
  endtask

  function automatic logic [31:0] header(logic [2:0] opcode, logic [7:0] tag, logic [15:0] argument);
    return {1'b1, opcode, tag, 4'h0, argument};
  endfunction

  task automatic resume(logic [15:0] restart_number);
    send(header(3'd5, 8'h00, 16'h0000));
    send({16'h0000, restart_number});
  endtask

  // one hit on each of channels 0 to 2 in one cycle, once they take hits
  task automatic hits();
    int cycles;
    cycles = 0;
    while (fe_busy[2:0] !== 3'b000 && cycles < 200) begin
      @(posedge clk_evt);
      cycles++;
    end
    if (fe_busy[2:0] !== 3'b000) fail($sformatf("fe_busy is %b 200 cycles after the start", fe_busy));
    #1;
    fe_hit_valid = 8'b0000_0111;
    fe_hit_energy = {14'd0, 14'd0, 14'd0, 14'd0, 14'd0, 14'd300, 14'd200, 14'd100};
    fe_hit_fine = 32'h0000_0321;
    @(posedge clk_evt);
    #1;
    fe_hit_valid = '0;
  endtask

  // stimulus
  initial begin

    // both resets from power-up, before the first clock edge
    #1;
    rst_evt_n = 0;
    rst_link_n = 0;
    fork
      #(2 * EVT_PERIOD) rst_evt_n = 1;
      #(2 * LINK_PERIOD) rst_link_n = 1;
    join
    wait_flush();
    checking = 1;

    // resume, read STATUS, start and build one event
    resume(16'd1);
    send(header(3'd2, 8'h5A, 16'h0001));
    send(header(3'd1, 8'h00, 16'h0000));
    send({16'h0000, 16'h0001});
    hits();
    #(300 * EVT_PERIOD);

    // each reset alone, with the block running
    reset_link();
    wait_flush();
    #(50 * EVT_PERIOD);
    reset_evt();
    wait_flush();
    #(50 * EVT_PERIOD);

    if (samples == 0) fail("no output sampled");
    if (restart_words < 3) fail($sformatf("%0d restart words for 3 flushes", restart_words));
    if (readback_words == 0) fail("no read-back word");
    if (header_words == 0) fail("no event header");
    $display("RESULT errors=%0d samples=%0d restart_words=%0d readback_words=%0d header_words=%0d",
             errors, samples, restart_words, readback_words, header_words);
    $finish;
  end

  // watchdog
  initial begin
    #50000;
    fail("timeout");
    $display("RESULT errors=%0d timeout", errors);
    $finish;
  end

endmodule
