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
  longint clocked_spacing = 0;

  // with +skew=1 the flush phase bits take the longest wire and every other
  // bit the shortest, so a pointer arrives up to the bound before the phase.
  // the phase synchronizers are found by their instance names.
  int skew = 0;
  logic phase_wire = 0;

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
    begin
      int evt_period;
      int link_period;
      if (!$value$plusargs("evt_period=%d", evt_period) || !$value$plusargs("link_period=%d", link_period)) begin
        errors++;
        $display("ERROR %0t: %s needs +evt_period and +link_period", $time, path);
      end
      clocked_spacing = ((evt_period < link_period) ? evt_period : link_period) - 100;
    end
    for (int i = 0; i + 5 <= path.len(); i++) begin
      if (path.substr(i, i + 4) == "phase") phase_wire = 1;
    end
    for (int i = 0; i < WIDTH; i++) begin
      fixed_delay[i] = -1;
      if ($value$plusargs($sformatf("wire_delay%0d=%%d", i), plusarg_value)) begin
        fixed_delay[i] = (plusarg_value > wire_bound) ? wire_bound : plusarg_value;
      end
    end
  end

  // each bit on its own wire, with a delay of at most the bound
  logic [WIDTH-1:0] wire_value;
  longint wire_change [WIDTH];
  longint scheduled [WIDTH];

  for (genvar i = 0; i < WIDTH; i++) begin : gen_bit
    initial begin
      wire_value[i] = data_in[i];
      wire_change[i] = 0;
      scheduled[i] = 0;
    end

    always @(data_in[i]) begin
      longint arrival;
      if (fixed_delay[i] >= 0) begin
        arrival = $time + fixed_delay[i];
      end else if (skew != 0) begin
        arrival = $time + (phase_wire ? wire_bound : 0);
      end else begin
        arrival = $time + longint'($urandom_range(0, 32'(wire_bound)));
      end
      if (arrival <= scheduled[i]) arrival = scheduled[i] + 1;
      scheduled[i] = arrival;
      wire_value[i] <= #(arrival - $time) data_in[i];
    end

    always @(wire_value[i]) begin
      wire_change[i] = $time;
    end
  end

  // source values and the times they were set
  logic [WIDTH-1:0] source_value [HISTORY];
  longint source_start [HISTORY];
  int newest = 0;

  initial begin
    for (int k = 0; k < HISTORY; k++) begin
      source_value[k] = 'x;
      source_start[k] = 0;
    end
  end

  // bits that change in one time step are one change
  always @(data_in) begin
    if (source_start[newest] != $time) newest = (newest + 1) % HISTORY;
    source_value[newest] = data_in;
    source_start[newest] = $time;
  end

  // a captured value must be one that the source held within the bound and
  // the metastability window before the edge, which holds for gray steps
  // while the bound stays below the source period. a change of more than
  // one bit (a pointer clear) and a change less than a clock period after
  // the one before (an asynchronous reset of the phase) are left unchecked.
  longint window_start;
  int k;
  int older;

  task look_back(input logic [WIDTH-1:0] captured, output logic found, output logic gray_steps);
    found = 0;
    gray_steps = 1;
    k = newest;
    for (int step = 0; step < HISTORY; step++) begin
      older = (k + HISTORY - 1) % HISTORY;
      if ($isunknown(source_value[k])) gray_steps = 0;
      if (source_value[k] === captured) found = 1;
      if (source_start[k] <= window_start) break;
      if ($isunknown(source_value[older]) || $countones(source_value[k] ^ source_value[older]) != 1) gray_steps = 0;
      if (source_start[k] - source_start[older] < clocked_spacing) gray_steps = 0;
      if (step == HISTORY - 1) gray_steps = 0;
      k = older;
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
      logic found;
      logic gray_steps;
      for (int i = 0; i < WIDTH; i++) begin
        if ($time - wire_change[i] < METASTABLE_WINDOW) begin
          captured[i] = 1'($urandom);
        end else begin
          captured[i] = wire_value[i];
        end
      end
      window_start = $time - wire_bound - METASTABLE_WINDOW - 2;
      if (source_start[newest] <= window_start) begin
        found = (captured === source_value[newest]);
        gray_steps = !$isunknown(source_value[newest]);
      end else begin
        look_back(captured, found, gray_steps);
      end
      if (!found && gray_steps) begin
        errors++;
        if (errors <= 5) begin
          $display("ERROR %0t: %s captured %b, which the source did not hold in the last %0d ps", $time, path, captured,
                   wire_bound + METASTABLE_WINDOW);
          for (int j = 0; j < 3; j++) begin
            $display("  source %b from %0d", source_value[(newest + HISTORY - j) % HISTORY],
                     source_start[(newest + HISTORY - j) % HISTORY]);
          end
        end
      end
      if (gray_steps) checked++;
      sync_stage1 <= captured;
      sync_stage2 <= sync_stage1;
    end
  end

  assign data_out = sync_stage2;

endmodule
