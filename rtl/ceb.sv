module ceb
  import ceb_pkg::*;
(
  input  logic                          clk_evt,
  input  logic                          rst_evt_n,
  input  logic                          clk_link,
  input  logic                          rst_link_n,

  input  logic [CHANNELS-1:0]           fe_hit_valid,
  input  logic [CHANNELS*ENERGY_BITS-1:0] fe_hit_energy,
  input  logic [CHANNELS*FINE_BITS-1:0] fe_hit_fine,
  output logic [CHANNELS-1:0]           fe_busy,

  output logic [WORD_BITS-1:0]          link_evt_data,
  output logic                          link_evt_valid,
  input  logic                          link_evt_ready,

  input  logic [COMMAND_BITS-1:0]       cmd_data,
  input  logic                          cmd_valid,
  output logic                          cmd_ready,

  input  logic                          scan_en,
  input  logic                          scan_mode,
  input  logic [7:0]                    scan_in,
  output logic [7:0]                    scan_out
);

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // resets
  logic evt_reset_n;
  logic link_reset_n;

  ceb_reset_sync u_evt_reset_sync (
    .clk         (clk_evt),
    .reset_in_n  (rst_evt_n),
    .test_mode   (scan_mode),
    .reset_out_n (evt_reset_n)
  );

  ceb_reset_sync u_link_reset_sync (
    .clk         (clk_link),
    .reset_in_n  (rst_link_n),
    .test_mode   (scan_mode),
    .reset_out_n (link_reset_n)
  );

  // flush handshake between the domains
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

  // signals between the units
  logic [COARSE_BITS-1:0] timebase;
  logic [COARSE_BITS-1:0] sample_time;
  logic running;
  match_config_t active_config;
  logic front_idle;
  logic fetcher_idle;
  logic sorter_idle;
  logic framer_idle;
  logic back_idle;

  logic [CHANNELS-1:0] buffer_write_enable;
  logic [CHANNELS-1:0][ADDRESS_BITS-1:0] buffer_write_address;
  logic [CHANNELS-1:0][RECORD_BITS-1:0] buffer_write_data;
  logic [CHANNELS-1:0] buffer_read_enable;
  logic [CHANNELS-1:0][ADDRESS_BITS-1:0] buffer_read_address;
  logic [CHANNELS-1:0][RECORD_BITS-1:0] buffer_read_data;

  logic [CHANNELS-1:0][COUNTER_BITS-1:0] hit_count;
  logic [CHANNELS-1:0][COUNTER_BITS-1:0] drop_count;
  logic [COUNTER_BITS-1:0] accept_count;
  logic [COUNTER_BITS-1:0] reject_count;
  logic [COUNTER_BITS-1:0] word_count;
  logic [RESTART_BITS-1:0] restart_number;

  logic fetch_valid;
  logic fetch_ready;
  event_descriptor_t fetch_descriptor;
  logic frame_valid;
  logic frame_ready;
  event_descriptor_t frame_descriptor;

  logic [CHANNELS-1:0] engine_active;
  logic [CHANNELS-1:0][ADDRESS_BITS-1:0] engine_address;

  logic [CHANNELS-1:0] leaf_valid;
  logic [CHANNELS-1:0] leaf_ready;
  sort_item_t [CHANNELS-1:0] leaf_item;
  logic sorted_valid;
  logic sorted_ready;
  sort_item_t sorted_item;

  logic history_valid;
  logic history_ready;
  logic [CHANNEL_BITS-1:0] history_channel;
  logic [ADDRESS_BITS-1:0] history_address;
  logic history_data_valid;
  logic [RECORD_BITS-1:0] history_data;

  logic readback_valid;
  logic readback_ready;
  logic [WORD_BITS-1:0] readback_word;

  logic link_write_valid;
  logic link_write_ready;
  logic [WORD_BITS-1:0] link_write_data;

  logic command_valid;
  logic command_ready;
  logic [COMMAND_BITS-1:0] command_data;

  logic register_write;
  logic [REGISTER_ADDRESS_BITS-1:0] register_address;
  logic [15:0] register_write_data;
  logic [31:0] register_read_data;
  logic snapshot;

  assign back_idle = fetcher_idle & sorter_idle & framer_idle;

  // front: timebase, ingress, candidate queues, matcher, event queue
  ceb_timebase u_timebase (
    .clk         (clk_evt),
    .reset_n     (evt_reset_n),
    .timebase    (timebase),
    .sample_time (sample_time)
  );

  // FRONT-BEGIN
  logic [CHANNELS-1:0]                                push_valid;
  logic [CHANNELS-1:0][TIME_BITS-1:0]                 push_time;
  logic [CHANNELS-1:0][ADDRESS_BITS-1:0]              push_address;
  logic [CHANNELS-1:0][COUNT_BITS-1:0]                queue_occupancy;
  logic [CHANNELS-1:0]                                queue_oldest_valid;
  logic [CHANNELS-1:0][ADDRESS_BITS-1:0]              queue_oldest_address;
  logic [CHANNELS-1:0]                                ingress_idle;
  logic [CHANNELS-1:0]                                queue_idle;
  logic [CHANNELS-1:0][CANDIDATE_DEPTH-1:0]           store;
  logic [CHANNELS-1:0][FINE_BITS-1:0]                 store_fine;
  logic [WINDOW_BITS+1:0]                             horizon;
  logic [CHANNELS-1:0]                                head_present;
  logic [CHANNELS-1:0]                                head_claimed;
  logic [CHANNELS-1:0]                                head_closed;
  logic [CHANNELS-1:0]                                head_equal;
  logic [CHANNELS-1:0][CANDIDATE_DEPTH-1:0]           head;
  logic [CHANNELS-1:0][TIME_BITS-1:0]                 head_time;
  logic [CHANNELS-1:0]                                head_select;
  logic [CHANNELS-1:0][CANDIDATE_DEPTH-1:0]           next_head;
  logic                                               hold_release;
  logic [CHANNELS/2-1:0][TIME_BITS-1:WINDOW_BITS]     window_start_high;
  logic [CHANNELS/2-1:0][WINDOW_BITS-1:0]             window_start_low;
  logic [CHANNELS/2-1:0][TIME_BITS-1:WINDOW_BITS]     window_end_flip;
  logic [CHANNELS/2-1:0][WINDOW_BITS-1:0]             window_end_low;
  logic [CHANNELS/2-1:0]                              window_cross;
  logic [CHANNELS-1:0]                                window_hit;
  logic [CHANNELS-1:0][COUNT_BITS-1:0]                window_count;
  logic [CHANNELS-1:0][ADDRESS_BITS-1:0]              window_first_address;
  logic [CHANNELS-1:0][CANDIDATE_DEPTH-1:0]           claim;
  logic                                               accept;
  logic                                               matcher_idle;
  logic [$clog2(EVENT_QUEUE_DEPTH+1)-1:0]             event_count;
  logic                                               event_prepare;
  event_descriptor_t                                  event_descriptor;
  logic [CHANNELS-1:0]                                protect_valid;
  logic [CHANNELS-1:0][ADDRESS_BITS-1:0]              protect_address;
  logic                                               event_queue_idle;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : gen_front
    ceb_ingress u_ingress (
      .clk                  (clk_evt),
      .reset_n              (evt_reset_n),
      .test_mode            (scan_mode),
      .hit_valid            (fe_hit_valid[channel]),
      .hit_energy           (fe_hit_energy[channel*ENERGY_BITS +: ENERGY_BITS]),
      .hit_fine             (fe_hit_fine[channel*FINE_BITS +: FINE_BITS]),
      .busy                 (fe_busy[channel]),
      .sample_time          (sample_time),
      .running              (running),
      .channel_enable       (active_config.enable[channel]),
      .flush_active         (evt_flush_active),
      .queue_occupancy      (queue_occupancy[channel]),
      .queue_oldest_valid   (queue_oldest_valid[channel]),
      .queue_oldest_address (queue_oldest_address[channel]),
      .protect_valid        (protect_valid[channel]),
      .protect_address      (protect_address[channel]),
      .engine_active        (engine_active[channel]),
      .engine_address       (engine_address[channel]),
      .push_valid           (push_valid[channel]),
      .push_time            (push_time[channel]),
      .push_address         (push_address[channel]),
      .buffer_write_enable  (buffer_write_enable[channel]),
      .buffer_write_address (buffer_write_address[channel]),
      .buffer_write_data    (buffer_write_data[channel]),
      .hit_count            (hit_count[channel]),
      .drop_count           (drop_count[channel]),
      .idle                 (ingress_idle[channel])
    );

    assign store_fine[channel] = push_time[channel][FINE_BITS-1:0];

    ceb_candidate_queue u_candidate_queue (
      .clk                  (clk_evt),
      .reset_n              (evt_reset_n),
      .test_mode            (scan_mode),
      .push_valid           (push_valid[channel]),
      .push_time            (push_time[channel]),
      .push_address         (push_address[channel]),
      .store                (store[channel]),
      .occupancy            (queue_occupancy[channel]),
      .oldest_valid         (queue_oldest_valid[channel]),
      .oldest_address       (queue_oldest_address[channel]),
      .horizon              (horizon),
      .head_present         (head_present[channel]),
      .head_claimed         (head_claimed[channel]),
      .head_closed          (head_closed[channel]),
      .head_equal           (head_equal[channel]),
      .head                 (head[channel]),
      .head_time            (head_time[channel]),
      .select               (head_select[channel]),
      .next_head            (next_head[channel]),
      .hold_release         (hold_release),
      .window_start_high    (window_start_high[channel/2]),
      .window_start_low     (window_start_low[channel/2]),
      .window_end_flip      (window_end_flip[channel/2]),
      .window_end_low       (window_end_low[channel/2]),
      .window_cross         (window_cross[channel/2]),
      .window_hit           (window_hit[channel]),
      .window_count         (window_count[channel]),
      .window_first_address (window_first_address[channel]),
      .accept               (accept),
      .claim                (claim[channel]),
      .idle                 (queue_idle[channel])
    );
  end

  ceb_matcher u_matcher (
    .clk                  (clk_evt),
    .reset_n              (evt_reset_n),
    .test_mode            (scan_mode),
    .timebase             (timebase),
    .window               (active_config.window),
    .majority             (active_config.majority),
    .required             (active_config.required),
    .veto                 (active_config.veto),
    .store                (store),
    .store_fine           (store_fine),
    .horizon              (horizon),
    .head_present         (head_present),
    .head_claimed         (head_claimed),
    .head_closed          (head_closed),
    .head_equal           (head_equal),
    .head                 (head),
    .head_time            (head_time),
    .select               (head_select),
    .next_head            (next_head),
    .hold_release         (hold_release),
    .window_start_high    (window_start_high),
    .window_start_low     (window_start_low),
    .window_end_flip      (window_end_flip),
    .window_end_low       (window_end_low),
    .window_cross         (window_cross),
    .window_hit           (window_hit),
    .window_count         (window_count),
    .window_first_address (window_first_address),
    .claim                (claim),
    .accept               (accept),
    .event_count          (event_count),
    .event_prepare        (event_prepare),
    .event_descriptor     (event_descriptor),
    .accept_count         (accept_count),
    .reject_count         (reject_count),
    .idle                 (matcher_idle)
  );

  ceb_event_queue u_event_queue (
    .clk              (clk_evt),
    .reset_n          (evt_reset_n),
    .write_prepare    (event_prepare),
    .write_valid      (accept),
    .write_descriptor (event_descriptor),
    .event_count      (event_count),
    .fetch_valid      (fetch_valid),
    .fetch_descriptor (fetch_descriptor),
    .fetch_ready      (fetch_ready),
    .frame_valid      (frame_valid),
    .frame_descriptor (frame_descriptor),
    .frame_ready      (frame_ready),
    .protect_valid    (protect_valid),
    .protect_address  (protect_address),
    .idle             (event_queue_idle)
  );

  assign front_idle = &ingress_idle & &queue_idle & matcher_idle & event_queue_idle;
  // FRONT-END

  // channel buffers
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : gen_channel
    ceb_sram_512x32 u_buffer (
      .clk           (clk_evt),
      .write_enable  (buffer_write_enable[channel]),
      .write_address (buffer_write_address[channel]),
      .write_data    (buffer_write_data[channel]),
      .read_enable   (buffer_read_enable[channel]),
      .read_address  (buffer_read_address[channel]),
      .read_data     (buffer_read_data[channel])
    );
  end

  // back: fetcher, merge sorter, framer
  ceb_fetcher u_fetcher (
    .clk                  (clk_evt),
    .reset_n              (evt_reset_n),
    .test_mode            (scan_mode),
    .fetch_valid          (fetch_valid),
    .fetch_descriptor     (fetch_descriptor),
    .fetch_ready          (fetch_ready),
    .buffer_read_enable   (buffer_read_enable),
    .buffer_read_address  (buffer_read_address),
    .buffer_read_data     (buffer_read_data),
    .buffer_write_enable  (buffer_write_enable),
    .buffer_write_address (buffer_write_address),
    .buffer_write_next    (push_valid),
    .buffer_write_pointer (push_address),
    .engine_active        (engine_active),
    .engine_address       (engine_address),
    .leaf_valid           (leaf_valid),
    .leaf_item            (leaf_item),
    .leaf_ready           (leaf_ready),
    .history_valid        (history_valid),
    .history_channel      (history_channel),
    .history_address      (history_address),
    .history_ready        (history_ready),
    .history_data_valid   (history_data_valid),
    .history_data         (history_data),
    .idle                 (fetcher_idle)
  );

  ceb_merge_sorter u_merge_sorter (
    .clk          (clk_evt),
    .reset_n      (evt_reset_n),
    .test_mode    (scan_mode),
    .leaf_valid   (leaf_valid),
    .leaf_item    (leaf_item),
    .leaf_ready   (leaf_ready),
    .sorted_valid (sorted_valid),
    .sorted_item  (sorted_item),
    .sorted_ready (sorted_ready),
    .idle         (sorter_idle)
  );

  ceb_framer u_framer (
    .clk              (clk_evt),
    .reset_n          (evt_reset_n),
    .test_mode        (scan_mode),
    .flush_active     (evt_flush_active),
    .frame_valid      (frame_valid),
    .frame_descriptor (frame_descriptor),
    .frame_ready      (frame_ready),
    .sorted_valid     (sorted_valid),
    .sorted_item      (sorted_item),
    .sorted_ready     (sorted_ready),
    .readback_valid   (readback_valid),
    .readback_word    (readback_word),
    .readback_ready   (readback_ready),
    .link_write_valid (link_write_valid),
    .link_write_data  (link_write_data),
    .link_write_ready (link_write_ready),
    .restart_number   (restart_number),
    .word_count       (word_count),
    .idle             (framer_idle)
  );

  // crossings to the link
  ceb_link_fifo u_link_fifo (
    .clk_evt           (clk_evt),
    .evt_reset_n       (evt_reset_n),
    .evt_fifo_clear    (evt_fifo_clear),
    .evt_flush_active  (evt_flush_active),
    .write_valid       (link_write_valid),
    .write_data        (link_write_data),
    .write_ready       (link_write_ready),
    .clk_link          (clk_link),
    .link_reset_n      (link_reset_n),
    .link_fifo_clear   (link_fifo_clear),
    .link_flush_active (link_flush_active),
    .link_evt_data     (link_evt_data),
    .link_evt_valid    (link_evt_valid),
    .link_evt_ready    (link_evt_ready),
    .output_idle       (link_output_idle),
    .test_mode         (scan_mode)
  );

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
    .read_valid        (command_valid),
    .read_data         (command_data),
    .read_ready        (command_ready),
    .test_mode         (scan_mode)
  );

  // commands and registers
  ceb_command u_command (
    .clk                 (clk_evt),
    .reset_n             (evt_reset_n),
    .flush_active        (evt_flush_active),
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
    .clk                 (clk_evt),
    .reset_n             (evt_reset_n),
    .test_mode           (scan_mode),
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

endmodule
