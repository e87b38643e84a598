module ceb_ingress
  import ceb_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    test_mode,

  input  logic                    hit_valid,
  input  logic [ENERGY_BITS-1:0]  hit_energy,
  input  logic [FINE_BITS-1:0]    hit_fine,
  output logic                    busy,

  input  logic [COARSE_BITS-1:0]  sample_time,
  input  logic                    running,
  input  logic                    channel_enable,
  input  logic                    flush_active,

  input  logic [COUNT_BITS-1:0]   queue_occupancy,
  input  logic                    queue_oldest_valid,
  input  logic [ADDRESS_BITS-1:0] queue_oldest_address,
  input  logic                    protect_valid,
  input  logic [ADDRESS_BITS-1:0] protect_address,
  input  logic                    engine_active,
  input  logic [ADDRESS_BITS-1:0] engine_address,

  output logic                    push_valid,
  output logic [TIME_BITS-1:0]    push_time,
  output logic [ADDRESS_BITS-1:0] push_address,

  output logic                    buffer_write_enable,
  output logic [ADDRESS_BITS-1:0] buffer_write_address,
  output logic [RECORD_BITS-1:0]  buffer_write_data,

  output logic [COUNTER_BITS-1:0] hit_count,
  output logic [COUNTER_BITS-1:0] drop_count,
  output logic                    idle
);

  // slack for reads already under way below engine_address, and for the macro writing one edge after its pin register
  localparam int READ_MARGIN = 2;
  localparam int LEVEL_BITS = COUNT_BITS + 2;

  logic                    input_valid;
  logic                    input_busy;
  logic [ENERGY_BITS-1:0]  input_energy;
  logic [FINE_BITS-1:0]    input_fine;
  logic                    taken;
  logic                    dropped;
  logic [ADDRESS_BITS-1:0] write_pointer;
  logic                    pins_open;
  logic [LEVEL_BITS-1:0]   arriving;
  logic [LEVEL_BITS-1:0]   queue_level;
  logic                    queue_short;
  logic [ADDRESS_BITS-1:0] protect_distance;
  logic [ADDRESS_BITS-1:0] engine_distance;
  logic [ADDRESS_BITS-1:0] buffer_need;
  logic                    buffer_short;
  logic                    busy_next;
  logic                    write_clk;
  logic                    hit_clk;
  logic                    drop_clk;

  // input register, with nothing in front of it
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
      input_busy <= 1'b1;
    end else begin
      input_valid <= hit_valid;
      input_busy <= busy;
    end
  end

  always_ff @(posedge clk) begin
    input_energy <= hit_energy;
    input_fine <= hit_fine;
  end

  assign taken = input_valid & ~input_busy;
  assign dropped = input_valid & input_busy;

  // candidate push
  assign push_valid = taken;
  assign push_time = {sample_time, input_fine};
  assign push_address = write_pointer;

  // buffer write pointer and pin registers
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= '0;
      buffer_write_enable <= 1'b0;
    end else begin
      write_pointer <= write_pointer + ADDRESS_BITS'(taken);
      buffer_write_enable <= taken;
    end
  end

  ceb_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (taken),
    .test_enable (test_mode),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    buffer_write_address <= write_pointer;
    buffer_write_data <= {sample_time[RECORD_COARSE_BITS-1:0], input_fine, input_energy};
  end

  // hits that can still be taken before a busy raised now reaches the port:
  // the one in the input register, one on the pins while busy is low, and the next one
  assign pins_open = ~busy;
  assign arriving = LEVEL_BITS'(taken) + LEVEL_BITS'(pins_open) + LEVEL_BITS'(1);

  // candidate queue space
  assign queue_level = LEVEL_BITS'(queue_occupancy) + arriving;
  assign queue_short = queue_level > LEVEL_BITS'(CANDIDATE_DEPTH);

  // buffer space ahead of the write pointer up to the oldest record still needed
  assign protect_distance = protect_address - write_pointer;
  assign engine_distance = engine_address - write_pointer;
  assign buffer_need = ADDRESS_BITS'(arriving) + ADDRESS_BITS'(READ_MARGIN);
  assign buffer_short = (protect_valid & (protect_distance < buffer_need)) | (engine_active & (engine_distance < buffer_need));

  assign busy_next = ~running | ~channel_enable | flush_active | queue_short | buffer_short;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      busy <= 1'b1;
    end else begin
      busy <= busy_next;
    end
  end

  // hit and drop counters
  ceb_clock_gate u_hit_gate (
    .clk         (clk),
    .enable      (taken),
    .test_enable (test_mode),
    .gated_clk   (hit_clk)
  );

  always_ff @(posedge hit_clk or negedge reset_n) begin
    if (!reset_n) begin
      hit_count <= '0;
    end else begin
      hit_count <= hit_count + COUNTER_BITS'(1);
    end
  end

  ceb_clock_gate u_drop_gate (
    .clk         (clk),
    .enable      (dropped),
    .test_enable (test_mode),
    .gated_clk   (drop_clk)
  );

  always_ff @(posedge drop_clk or negedge reset_n) begin
    if (!reset_n) begin
      drop_count <= '0;
    end else begin
      drop_count <= drop_count + COUNTER_BITS'(1);
    end
  end

  assign idle = ~taken;

  // no write may land on a record that a candidate, a queued event or the fetcher still needs
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
    end else begin
      assert (!(taken && queue_oldest_valid && write_pointer == queue_oldest_address))
        else $error("buffer write overtakes the oldest candidate record");
      assert (!(taken && protect_valid && write_pointer == protect_address))
        else $error("buffer write overtakes a queued event record");
      assert (!(taken && engine_active && write_pointer == engine_address))
        else $error("buffer write overtakes the record being fetched");
    end
  end

endmodule
