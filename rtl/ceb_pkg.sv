package ceb_pkg;

  // sizing
`ifdef CEB_CANDIDATE_DEPTH
  localparam int CANDIDATE_DEPTH = `CEB_CANDIDATE_DEPTH;
`else
  localparam int CANDIDATE_DEPTH = 2;
`endif
  localparam int CHANNELS = 8;
  localparam int CHANNEL_BITS = 3;
  localparam int COUNT_BITS = $clog2(CANDIDATE_DEPTH + 1);
  localparam int RECORD_COUNT_BITS = 6;

  // time
  localparam int COARSE_BITS = 48;
  localparam int FINE_BITS = 4;
  localparam int TIME_BITS = COARSE_BITS + FINE_BITS;
  localparam int ENERGY_BITS = 14;
  localparam int RECORD_COARSE_BITS = 14;
  localparam int WINDOW_BITS = 16;

  // buffers
  localparam int BUFFER_DEPTH = 512;
  localparam int ADDRESS_BITS = 9;
  localparam int RECORD_BITS = 32;

  // queues and fifos
  localparam int EVENT_QUEUE_DEPTH = 8;
  localparam int LEAF_DEPTH = 4;
  localparam int LINK_FIFO_DEPTH = 16;
  localparam int COMMAND_FIFO_DEPTH = 4;
  localparam int WORD_BITS = 64;
  localparam int COMMAND_BITS = 32;
  localparam int COUNTER_BITS = 32;
  localparam int REGISTER_ADDRESS_BITS = 16;
  localparam int RESTART_BITS = 16;

  // output word types
  localparam logic [3:0] WORD_HEADER0 = 4'h1;
  localparam logic [3:0] WORD_HEADER1 = 4'h2;
  localparam logic [3:0] WORD_RECORD = 4'h3;
  localparam logic [3:0] WORD_READBACK = 4'h4;
  localparam logic [3:0] WORD_HISTORY = 4'h5;
  localparam logic [3:0] WORD_RESTART = 4'hF;

  // command opcodes
  localparam logic [2:0] OPCODE_WRITE = 3'd1;
  localparam logic [2:0] OPCODE_READ = 3'd2;
  localparam logic [2:0] OPCODE_HISTORY = 3'd3;
  localparam logic [2:0] OPCODE_SNAPSHOT = 3'd4;
  localparam logic [2:0] OPCODE_RESUME = 3'd5;

  // register addresses
  localparam logic [15:0] REGISTER_CTRL = 16'h000;
  localparam logic [15:0] REGISTER_STATUS = 16'h001;
  localparam logic [15:0] REGISTER_WINDOW = 16'h002;
  localparam logic [15:0] REGISTER_MAJORITY = 16'h003;
  localparam logic [15:0] REGISTER_REQUIRED = 16'h004;
  localparam logic [15:0] REGISTER_VETO = 16'h005;
  localparam logic [15:0] REGISTER_ENABLE = 16'h006;
  localparam logic [15:0] REGISTER_RESTART = 16'h007;
  localparam logic [15:0] REGISTER_ACTIVE_BASE = 16'h010;
  localparam logic [15:0] REGISTER_HITS_BASE = 16'h020;
  localparam logic [15:0] REGISTER_DROPS_BASE = 16'h028;
  localparam logic [15:0] REGISTER_ACCEPTS = 16'h030;
  localparam logic [15:0] REGISTER_REJECTS = 16'h031;
  localparam logic [15:0] REGISTER_WORDS = 16'h032;
  localparam logic [15:0] REGISTER_TIME_LOW = 16'h033;
  localparam logic [15:0] REGISTER_TIME_HIGH = 16'h034;
  localparam logic [15:0] REGISTER_SNAPSHOT_OFFSET = 16'h020;

  // reset values of the matching registers
  localparam logic [WINDOW_BITS-1:0] RESET_WINDOW = 16'h0040;
  localparam logic [3:0] RESET_MAJORITY = 4'd2;
  localparam logic [CHANNELS-1:0] RESET_REQUIRED = 8'h00;
  localparam logic [CHANNELS-1:0] RESET_VETO = 8'h00;
  localparam logic [CHANNELS-1:0] RESET_ENABLE = 8'hFF;

  typedef struct packed {
    logic [WINDOW_BITS-1:0] window;
    logic [3:0] majority;
    logic [CHANNELS-1:0] required;
    logic [CHANNELS-1:0] veto;
    logic [CHANNELS-1:0] enable;
  } match_config_t;

  typedef struct packed {
    logic [TIME_BITS-1:0] candidate_time;
    logic [CHANNEL_BITS-1:0] candidate_channel;
    logic [CHANNELS-1:0] hit_mask;
    logic [RECORD_COUNT_BITS-1:0] record_count;
    logic [CHANNELS-1:0][COUNT_BITS-1:0] count;
    logic [CHANNELS-1:0][ADDRESS_BITS-1:0] first_address;
  } event_descriptor_t;

  // one item of the sorted record stream
  typedef struct packed {
    logic end_of_event;
    logic [CHANNEL_BITS-1:0] channel;
    logic [RECORD_BITS-1:0] record;
  } sort_item_t;

endpackage
