module ceb_registers
  import ceb_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   reset_n,
  input  logic                                   test_mode,

  input  logic                                   register_write,
  input  logic [REGISTER_ADDRESS_BITS-1:0]       register_address,
  input  logic [15:0]                            register_write_data,
  output logic [31:0]                            register_read_data,
  input  logic                                   snapshot,

  input  logic [CHANNELS-1:0][COUNTER_BITS-1:0] hit_count,
  input  logic [CHANNELS-1:0][COUNTER_BITS-1:0] drop_count,
  input  logic [COUNTER_BITS-1:0]               accept_count,
  input  logic [COUNTER_BITS-1:0]               reject_count,
  input  logic [COUNTER_BITS-1:0]               word_count,
  input  logic [COARSE_BITS-1:0]                timebase,
  input  logic [RESTART_BITS-1:0]               restart_number,

  input  logic                                   front_idle,
  input  logic                                   back_idle,
  output logic                                   running,
  output match_config_t                          active_config
);

  // write strobes
  logic write_ctrl;
  logic write_window;
  logic write_majority;
  logic write_required;
  logic write_veto;
  logic write_enable;

  assign write_ctrl = register_write && (register_address == REGISTER_CTRL);
  assign write_window = register_write && (register_address == REGISTER_WINDOW);
  assign write_majority = register_write && (register_address == REGISTER_MAJORITY);
  assign write_required = register_write && (register_address == REGISTER_REQUIRED);
  assign write_veto = register_write && (register_address == REGISTER_VETO);
  assign write_enable = register_write && (register_address == REGISTER_ENABLE);

  // run control
  logic ctrl_run;
  logic run_next;
  logic idle;
  logic start;

  assign idle = !running && front_idle && back_idle;
  assign run_next = write_ctrl ? register_write_data[0] : ctrl_run;
  assign start = !running && ctrl_run && run_next && idle;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ctrl_run <= 1'b0;
    end else begin
      ctrl_run <= run_next;
    end
  end

  // clearing CTRL.run stops the block on the same edge, so every fe_busy
  // rises in the next cycle.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end else if (!run_next) begin
      running <= 1'b0;
    end
  end

  // staged matching registers
  match_config_t staged_config;
  logic [WINDOW_BITS-1:0] staged_window;
  logic [3:0] staged_majority;
  logic [CHANNELS-1:0] staged_required;
  logic [CHANNELS-1:0] staged_veto;
  logic [CHANNELS-1:0] staged_enable;
  logic window_clock;
  logic majority_clock;
  logic required_clock;
  logic veto_clock;
  logic enable_clock;

  ceb_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (write_window),
    .test_enable (test_mode),
    .gated_clk   (window_clock)
  );

  ceb_clock_gate u_majority_gate (
    .clk         (clk),
    .enable      (write_majority),
    .test_enable (test_mode),
    .gated_clk   (majority_clock)
  );

  ceb_clock_gate u_required_gate (
    .clk         (clk),
    .enable      (write_required),
    .test_enable (test_mode),
    .gated_clk   (required_clock)
  );

  ceb_clock_gate u_veto_gate (
    .clk         (clk),
    .enable      (write_veto),
    .test_enable (test_mode),
    .gated_clk   (veto_clock)
  );

  ceb_clock_gate u_enable_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (test_mode),
    .gated_clk   (enable_clock)
  );

  always_ff @(posedge window_clock or negedge reset_n) begin
    if (!reset_n) begin
      staged_window <= RESET_WINDOW;
    end else begin
      staged_window <= register_write_data[WINDOW_BITS-1:0];
    end
  end

  always_ff @(posedge majority_clock or negedge reset_n) begin
    if (!reset_n) begin
      staged_majority <= RESET_MAJORITY;
    end else begin
      staged_majority <= register_write_data[3:0];
    end
  end

  always_ff @(posedge required_clock or negedge reset_n) begin
    if (!reset_n) begin
      staged_required <= RESET_REQUIRED;
    end else begin
      staged_required <= register_write_data[CHANNELS-1:0];
    end
  end

  always_ff @(posedge veto_clock or negedge reset_n) begin
    if (!reset_n) begin
      staged_veto <= RESET_VETO;
    end else begin
      staged_veto <= register_write_data[CHANNELS-1:0];
    end
  end

  always_ff @(posedge enable_clock or negedge reset_n) begin
    if (!reset_n) begin
      staged_enable <= RESET_ENABLE;
    end else begin
      staged_enable <= register_write_data[CHANNELS-1:0];
    end
  end

  // fields in the order of match_config_t
  assign staged_config = {staged_window, staged_majority, staged_required, staged_veto, staged_enable};

  // active copies, loaded at start
  logic active_clock;

  ceb_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (test_mode),
    .gated_clk   (active_clock)
  );

  always_ff @(posedge active_clock or negedge reset_n) begin
    if (!reset_n) begin
      active_config.window <= RESET_WINDOW;
      active_config.majority <= RESET_MAJORITY;
      active_config.required <= RESET_REQUIRED;
      active_config.veto <= RESET_VETO;
      active_config.enable <= RESET_ENABLE;
    end else begin
      active_config <= staged_config;
    end
  end

  // snapshot copies, all taken on one edge
  logic [COUNTER_BITS-1:0] snapshot_hits [CHANNELS];
  logic [COUNTER_BITS-1:0] snapshot_drops [CHANNELS];
  logic [COUNTER_BITS-1:0] snapshot_accepts;
  logic [COUNTER_BITS-1:0] snapshot_rejects;
  logic [COUNTER_BITS-1:0] snapshot_words;
  logic [COARSE_BITS-1:0] snapshot_time;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : gen_channel_snapshot
    logic hits_clock;
    logic drops_clock;

    ceb_clock_gate u_hits_gate (
      .clk         (clk),
      .enable      (snapshot),
      .test_enable (test_mode),
      .gated_clk   (hits_clock)
    );

    ceb_clock_gate u_drops_gate (
      .clk         (clk),
      .enable      (snapshot),
      .test_enable (test_mode),
      .gated_clk   (drops_clock)
    );

    logic [COUNTER_BITS-1:0] hits_copy;
    logic [COUNTER_BITS-1:0] drops_copy;

    always_ff @(posedge hits_clock or negedge reset_n) begin
      if (!reset_n) begin
        hits_copy <= '0;
      end else begin
        hits_copy <= hit_count[channel];
      end
    end

    always_ff @(posedge drops_clock or negedge reset_n) begin
      if (!reset_n) begin
        drops_copy <= '0;
      end else begin
        drops_copy <= drop_count[channel];
      end
    end

    assign snapshot_hits[channel] = hits_copy;
    assign snapshot_drops[channel] = drops_copy;
  end

  logic accepts_clock;
  logic rejects_clock;
  logic words_clock;
  logic time_clock;

  ceb_clock_gate u_accepts_gate (
    .clk         (clk),
    .enable      (snapshot),
    .test_enable (test_mode),
    .gated_clk   (accepts_clock)
  );

  ceb_clock_gate u_rejects_gate (
    .clk         (clk),
    .enable      (snapshot),
    .test_enable (test_mode),
    .gated_clk   (rejects_clock)
  );

  ceb_clock_gate u_words_gate (
    .clk         (clk),
    .enable      (snapshot),
    .test_enable (test_mode),
    .gated_clk   (words_clock)
  );

  ceb_clock_gate u_time_gate (
    .clk         (clk),
    .enable      (snapshot),
    .test_enable (test_mode),
    .gated_clk   (time_clock)
  );

  always_ff @(posedge accepts_clock or negedge reset_n) begin
    if (!reset_n) begin
      snapshot_accepts <= '0;
    end else begin
      snapshot_accepts <= accept_count;
    end
  end

  always_ff @(posedge rejects_clock or negedge reset_n) begin
    if (!reset_n) begin
      snapshot_rejects <= '0;
    end else begin
      snapshot_rejects <= reject_count;
    end
  end

  always_ff @(posedge words_clock or negedge reset_n) begin
    if (!reset_n) begin
      snapshot_words <= '0;
    end else begin
      snapshot_words <= word_count;
    end
  end

  always_ff @(posedge time_clock or negedge reset_n) begin
    if (!reset_n) begin
      snapshot_time <= '0;
    end else begin
      snapshot_time <= timebase;
    end
  end

  // read mux
  localparam logic [REGISTER_ADDRESS_BITS-1:0] SNAPSHOT_HITS_BASE = REGISTER_HITS_BASE + REGISTER_SNAPSHOT_OFFSET;
  localparam logic [REGISTER_ADDRESS_BITS-1:0] SNAPSHOT_DROPS_BASE = REGISTER_DROPS_BASE + REGISTER_SNAPSHOT_OFFSET;
  localparam logic [REGISTER_ADDRESS_BITS-1:0] SNAPSHOT_ACCEPTS = REGISTER_ACCEPTS + REGISTER_SNAPSHOT_OFFSET;
  localparam logic [REGISTER_ADDRESS_BITS-1:0] SNAPSHOT_REJECTS = REGISTER_REJECTS + REGISTER_SNAPSHOT_OFFSET;
  localparam logic [REGISTER_ADDRESS_BITS-1:0] SNAPSHOT_WORDS = REGISTER_WORDS + REGISTER_SNAPSHOT_OFFSET;
  localparam logic [REGISTER_ADDRESS_BITS-1:0] SNAPSHOT_TIME_LOW = REGISTER_TIME_LOW + REGISTER_SNAPSHOT_OFFSET;
  localparam logic [REGISTER_ADDRESS_BITS-1:0] SNAPSHOT_TIME_HIGH = REGISTER_TIME_HIGH + REGISTER_SNAPSHOT_OFFSET;

  logic [CHANNEL_BITS-1:0] channel_index;

  assign channel_index = register_address[CHANNEL_BITS-1:0];

  always_comb begin
    register_read_data = '0;
    if (register_address[REGISTER_ADDRESS_BITS-1:CHANNEL_BITS] == REGISTER_HITS_BASE[REGISTER_ADDRESS_BITS-1:CHANNEL_BITS]) begin
      register_read_data = hit_count[channel_index];
    end else if (register_address[REGISTER_ADDRESS_BITS-1:CHANNEL_BITS] == REGISTER_DROPS_BASE[REGISTER_ADDRESS_BITS-1:CHANNEL_BITS]) begin
      register_read_data = drop_count[channel_index];
    end else if (register_address[REGISTER_ADDRESS_BITS-1:CHANNEL_BITS] == SNAPSHOT_HITS_BASE[REGISTER_ADDRESS_BITS-1:CHANNEL_BITS]) begin
      register_read_data = snapshot_hits[channel_index];
    end else if (register_address[REGISTER_ADDRESS_BITS-1:CHANNEL_BITS] == SNAPSHOT_DROPS_BASE[REGISTER_ADDRESS_BITS-1:CHANNEL_BITS]) begin
      register_read_data = snapshot_drops[channel_index];
    end else begin
      case (register_address)
        REGISTER_CTRL: register_read_data = 32'(ctrl_run);
        REGISTER_STATUS: register_read_data = 32'({running, idle});
        REGISTER_WINDOW: register_read_data = 32'(staged_config.window);
        REGISTER_MAJORITY: register_read_data = 32'(staged_config.majority);
        REGISTER_REQUIRED: register_read_data = 32'(staged_config.required);
        REGISTER_VETO: register_read_data = 32'(staged_config.veto);
        REGISTER_ENABLE: register_read_data = 32'(staged_config.enable);
        REGISTER_RESTART: register_read_data = 32'(restart_number);
        REGISTER_ACTIVE_BASE + REGISTER_WINDOW: register_read_data = 32'(active_config.window);
        REGISTER_ACTIVE_BASE + REGISTER_MAJORITY: register_read_data = 32'(active_config.majority);
        REGISTER_ACTIVE_BASE + REGISTER_REQUIRED: register_read_data = 32'(active_config.required);
        REGISTER_ACTIVE_BASE + REGISTER_VETO: register_read_data = 32'(active_config.veto);
        REGISTER_ACTIVE_BASE + REGISTER_ENABLE: register_read_data = 32'(active_config.enable);
        REGISTER_ACCEPTS: register_read_data = accept_count;
        REGISTER_REJECTS: register_read_data = reject_count;
        REGISTER_WORDS: register_read_data = word_count;
        REGISTER_TIME_LOW: register_read_data = timebase[31:0];
        REGISTER_TIME_HIGH: register_read_data = 32'(timebase[COARSE_BITS-1:32]);
        SNAPSHOT_ACCEPTS: register_read_data = snapshot_accepts;
        SNAPSHOT_REJECTS: register_read_data = snapshot_rejects;
        SNAPSHOT_WORDS: register_read_data = snapshot_words;
        SNAPSHOT_TIME_LOW: register_read_data = snapshot_time[31:0];
        SNAPSHOT_TIME_HIGH: register_read_data = 32'(snapshot_time[COARSE_BITS-1:32]);
        default: register_read_data = '0;
      endcase
    end
  end

endmodule
