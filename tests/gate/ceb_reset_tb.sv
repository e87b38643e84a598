`timescale 1ns/1ps
module ceb_reset_tb;

  localparam real EVT_PERIOD = 8.7;
  localparam real LINK_PERIOD = 8.0;
  localparam int RESET_CYCLES = 2;
  localparam int RUN_CYCLES = 300;
  localparam int ALONE_CYCLES = 150;
  localparam int OUTPUTS = 18;

  logic clk_evt = 0;
  logic clk_link = 0;
  logic rst_evt_n = 0;
  logic rst_link_n = 0;
  wire [7:0] fe_busy;
  wire [63:0] link_evt_data;
  wire link_evt_valid;
  wire cmd_ready;
  wire [7:0] scan_out;

  // the clocks start off the reset edges, so no release meets a clock edge
  initial begin
    #1.0;
    forever #(EVT_PERIOD / 2) clk_evt = ~clk_evt;
  end

  initial begin
    #3.1;
    forever #(LINK_PERIOD / 2) clk_link = ~clk_link;
  end

  ceb u_ceb (
    .clk_evt        (clk_evt),
    .rst_evt_n      (rst_evt_n),
    .clk_link       (clk_link),
    .rst_link_n     (rst_link_n),
    .fe_hit_valid   (8'h00),
    .fe_hit_energy  (112'd0),
    .fe_hit_fine    (32'd0),
    .fe_busy        (fe_busy),
    .link_evt_data  (link_evt_data),
    .link_evt_valid (link_evt_valid),
    .link_evt_ready (1'b1),
    .cmd_data       (32'd0),
    .cmd_valid      (1'b0),
    .cmd_ready      (cmd_ready),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR %0t: %s", $realtime, message);
  endtask

  // control outputs by clock, chain 7 on clk_link
  wire [OUTPUTS-1:0] outputs = {scan_out[7], cmd_ready, link_evt_valid, scan_out[6:0], fe_busy};
  wire [OUTPUTS-1:0] link_side = {3'b111, 7'd0, 8'd0};
  string names [OUTPUTS];
  int zeros [OUTPUTS];
  int ones [OUTPUTS];
  int unknown [OUTPUTS];
  string unknown_list;
  int data_samples = 0;
  int data_unknown = 0;
  logic evt_checking = 0;
  logic link_checking = 0;

  initial begin
    $timeformat(-9, 2, " ns", 0);
    for (int index = 0; index < 8; index++) names[index] = $sformatf("fe_busy[%0d]", index);
    for (int index = 0; index < 7; index++) names[8 + index] = $sformatf("scan_out[%0d]", index);
    names[15] = "link_evt_valid";
    names[16] = "cmd_ready";
    names[17] = "scan_out[7]";
  end

  task automatic sample(logic link);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (link_side[index] != link) continue;
      case (outputs[index])
        1'b0: zeros[index]++;
        1'b1: ones[index]++;
        default: begin
          unknown[index]++;
          errors++;
          if (unknown[index] == 1) $display("ERROR %0t: %s is %b, its first unknown sample", $realtime, names[index], outputs[index]);
        end
      endcase
    end
  endtask

  // outputs are sampled between edges, from the first cycle after the release
  always @(negedge clk_evt) begin
    if (evt_checking) sample(0);
  end

  always @(negedge clk_link) begin
    if (link_checking) begin
      sample(1);
      if (link_evt_valid === 1'b1) begin
        data_samples++;
        if ($isunknown(link_evt_data)) begin
          data_unknown++;
          errors++;
          if (data_unknown == 1) $display("ERROR %0t: link_evt_data is %h while valid, its first unknown sample", $realtime, link_evt_data);
        end
      end
    end
  end

  // each reset alone at its minimum length, asserted just after an edge of its own clock
  task automatic reset_evt();
    @(posedge clk_evt);
    #1;
    rst_evt_n = 0;
    #(RESET_CYCLES * EVT_PERIOD);
    rst_evt_n = 1;
  endtask

  task automatic reset_link();
    @(posedge clk_link);
    #1;
    rst_link_n = 0;
    #(RESET_CYCLES * LINK_PERIOD);
    rst_link_n = 1;
  endtask

  // both resets from power-up at their minimum length, with every register unknown
  initial begin
    fork
      begin
        #(RESET_CYCLES * EVT_PERIOD);
        rst_evt_n = 1;
        evt_checking = 1;
      end
      begin
        #(RESET_CYCLES * LINK_PERIOD);
        rst_link_n = 1;
        link_checking = 1;
      end
    join
    #(RUN_CYCLES * EVT_PERIOD);
    reset_link();
    #(ALONE_CYCLES * EVT_PERIOD);
    reset_evt();
    #(ALONE_CYCLES * EVT_PERIOD);

    $display("%-16s %8s %8s %8s %8s", "output", "zeros", "ones", "unknown", "last");
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("%-16s %8d %8d %8d %8b", names[index], zeros[index], ones[index], unknown[index], outputs[index]);
      if (zeros[index] + ones[index] + unknown[index] == 0) fail($sformatf("%s never sampled", names[index]));
    end
    $display("%-16s %8d samples while valid, %0d unknown", "link_evt_data", data_samples, data_unknown);
    unknown_list = "";
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] > 0) unknown_list = {unknown_list, " ", names[index]};
    end
    if (data_unknown > 0) unknown_list = {unknown_list, " link_evt_data"};
    if (unknown_list.len() == 0) unknown_list = " none";
    $display("RESULT errors=%0d unknown:%s", errors, unknown_list);
    $finish;
  end

endmodule
