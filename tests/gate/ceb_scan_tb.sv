`timescale 1ns/1ps
module ceb_scan_tb;

  localparam real PERIOD = 40.0;
  localparam real LINK_OFFSET = 13.0;
  localparam int CHAINS = 8;

  logic clk_evt = 0;
  logic clk_link = 0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  wire [7:0] fe_busy;
  wire [63:0] link_evt_data;
  wire link_evt_valid;
  wire cmd_ready;

  always #(PERIOD / 2) clk_evt = ~clk_evt;

  initial begin
    #(LINK_OFFSET);
    forever #(PERIOD / 2) clk_link = ~clk_link;
  end

  // scan_mode takes the resets straight from the ports, so both stay high
  ceb u_ceb (
    .clk_evt        (clk_evt),
    .rst_evt_n      (1'b1),
    .clk_link       (clk_link),
    .rst_link_n     (1'b1),
    .fe_hit_valid   (8'h00),
    .fe_hit_energy  (112'd0),
    .fe_hit_fine    (32'd0),
    .fe_busy        (fe_busy),
    .link_evt_data  (link_evt_data),
    .link_evt_valid (link_evt_valid),
    .link_evt_ready (1'b0),
    .cmd_data       (32'd0),
    .cmd_valid      (1'b0),
    .cmd_ready      (cmd_ready),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  int errors = 0;
  int finished = 0;
  int longest = 0;
  int length [CHAINS];
  int invert [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  logic loaded = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR %0t: %s", $realtime, message);
  endtask

  // chain lengths and inversions from the netlist trace
  initial begin
    string path;
    int file;
    int chain;
    int count;
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("chains=%s", path)) begin
      $display("ERROR no +chains= file given");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR cannot open %s", path);
      $finish;
    end
    for (int line = 0; line < CHAINS; line++) begin
      count = $fscanf(file, "%d %d %d\n", chain, length[line], invert[line]);
      if (count != 3 || chain != line) begin
        $display("ERROR line %0d of %s is not chain %0d", line + 1, path, line);
        $finish;
      end
      if (length[line] > longest) longest = length[line];
    end
    $fclose(file);
    loaded = 1;
  end

  // Each chain takes a pseudo-random run as long as the chain, then a single
  // one between two runs of zeros as long as the chain. Inputs change at the
  // falling edge, where scan_out is sampled too, so after rising edge n it
  // must show the bit applied before rising edge n - length.
  for (genvar chain = 0; chain < CHAINS; chain++) begin : gen_chain
    wire clock = chain < 7 ? clk_evt : clk_link;
    int chain_length;
    int seed;
    int total;
    logic expected;
    bit stream [];

    initial begin
      wait (loaded);
      chain_length = length[chain];
      seed = 17 + chain;
      total = 3 * chain_length + 1;
      stream = new[total];
      for (int bit_index = 0; bit_index < total; bit_index++) begin
        if (bit_index < chain_length) stream[bit_index] = $random(seed);
        else stream[bit_index] = bit_index == 2 * chain_length;
      end
      if (chain_length == 0) begin
        fail($sformatf("chain %0d has no registers", chain));
      end else begin
        scan_in[chain] = stream[0];
        for (int cycle = 1; cycle < total; cycle++) begin
          @(negedge clock);
          if (cycle >= chain_length) begin
            expected = stream[cycle - chain_length] ^ invert[chain][0];
            compared[chain]++;
            if ($isunknown(scan_out[chain])) begin
              unknown[chain]++;
              fail($sformatf("chain %0d: scan_out is %b after %0d cycles, bit %0d of the stream",
                             chain, scan_out[chain], cycle, cycle - chain_length));
            end else if (scan_out[chain] !== expected) begin
              mismatches[chain]++;
              fail($sformatf("chain %0d: scan_out is %b after %0d cycles, expected %b, bit %0d of the stream",
                             chain, scan_out[chain], cycle, expected, cycle - chain_length));
            end
          end
          scan_in[chain] = stream[cycle];
        end
      end
      finished++;
    end
  end

  initial begin
    wait (loaded);
    wait (finished == CHAINS);
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d registers, %0d bits compared, %0d mismatches, %0d unknown",
               chain, length[chain], compared[chain], mismatches[chain], unknown[chain]);
    end
    $display("RESULT errors=%0d chains=%0d longest=%0d", errors, CHAINS, longest);
    $finish;
  end

  // watchdog
  initial begin
    wait (loaded);
    #((3 * longest + 100) * PERIOD);
    fail("timeout");
    $display("RESULT errors=%0d timeout", errors);
    $finish;
  end

endmodule
