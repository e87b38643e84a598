module ceb_fetcher
  import ceb_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   reset_n,
  input  logic                                   test_mode,

  input  logic                                   fetch_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  event_descriptor_t                      fetch_descriptor,
  // verilator lint_on UNUSEDSIGNAL
  output logic                                   fetch_ready,

  output logic [CHANNELS-1:0]                    buffer_read_enable,
  output logic [CHANNELS-1:0][ADDRESS_BITS-1:0]  buffer_read_address,
  input  logic [CHANNELS-1:0][RECORD_BITS-1:0]   buffer_read_data,
  input  logic [CHANNELS-1:0]                    buffer_write_enable,
  input  logic [CHANNELS-1:0][ADDRESS_BITS-1:0]  buffer_write_address,
  input  logic [CHANNELS-1:0]                    buffer_write_next,
  input  logic [CHANNELS-1:0][ADDRESS_BITS-1:0]  buffer_write_pointer,

  output logic [CHANNELS-1:0]                    engine_active,
  output logic [CHANNELS-1:0][ADDRESS_BITS-1:0]  engine_address,

  output logic [CHANNELS-1:0]                    leaf_valid,
  output sort_item_t [CHANNELS-1:0]              leaf_item,
  input  logic [CHANNELS-1:0]                    leaf_ready,

  input  logic                                   history_valid,
  input  logic [CHANNEL_BITS-1:0]                history_channel,
  input  logic [ADDRESS_BITS-1:0]                history_address,
  output logic                                   history_ready,
  output logic                                   history_data_valid,
  output logic [RECORD_BITS-1:0]                 history_data,

  output logic                                   idle
);

  localparam int LEAF_POINTER_BITS = $clog2(LEAF_DEPTH);
  localparam int OCCUPANCY_BITS = $clog2(LEAF_DEPTH + 1);
  localparam logic [OCCUPANCY_BITS-1:0] FULL_OCCUPANCY = OCCUPANCY_BITS'(LEAF_DEPTH);

  // descriptor hand-off
  // a new descriptor is taken only when every engine has sent its token; taking it only loads
  // the engines, which send their first slot in the next cycle from their own registers, so that
  // no path runs from the event queue and across all channels into the SRAM pin registers
  logic [CHANNELS-1:0] token_pending;
  logic take;

  assign fetch_ready = !(|token_pending);
  assign take = fetch_valid & fetch_ready;

  // history request: held in a register, then sent by the channel that it names in a cycle
  // in which that channel's engine has no record left to read and its ingress writes elsewhere
  logic history_held;
  logic [CHANNEL_BITS-1:0] history_held_channel;
  logic [ADDRESS_BITS-1:0] history_held_address;
  logic [CHANNELS-1:0] history_go;
  logic history_sent;

  assign history_ready = !history_held;
  assign history_sent = |history_go;

  // history read pipeline, pins then sram then capture flops
  logic history_pin;
  logic history_sram;
  logic history_capture;
  logic [CHANNEL_BITS-1:0] history_pin_channel;
  logic [CHANNEL_BITS-1:0] history_sram_channel;
  logic [CHANNEL_BITS-1:0] history_capture_channel;

  // per-channel state used across channels
  logic [CHANNELS-1:0] written;
  logic [CHANNELS-1:0][RECORD_BITS-1:0] capture_data;
  logic [CHANNELS-1:0] channel_idle;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : gen_channel
    logic [COUNT_BITS-1:0] load_count;
    logic [ADDRESS_BITS-1:0] load_address;

    assign load_count = fetch_descriptor.count[channel];
    assign load_address = fetch_descriptor.first_address[channel];

    // read engine
    logic engine_busy;
    logic [COUNT_BITS-1:0] remaining;
    logic [ADDRESS_BITS-1:0] next_address;
    logic [OCCUPANCY_BITS-1:0] occupancy;
    logic records_left;

    assign records_left = remaining != '0;

    logic pop;
    logic credit;
    logic run_slot;
    logic run_read;
    logic slot_sent;
    logic fetch_read;
    logic token_sent;

    // an engine never holds more slots than its leaf fifo has words, counting
    // the slots still in the read pipeline
    assign credit = (occupancy != FULL_OCCUPANCY) | pop;
    assign run_slot = engine_busy & credit;
    assign run_read = run_slot & records_left;
    assign slot_sent = run_slot;
    assign fetch_read = run_read;
    assign token_sent = run_slot & !records_left;

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        engine_busy <= 1'b0;
        remaining <= '0;
        next_address <= '0;
      end else if (take) begin
        engine_busy <= 1'b1;
        remaining <= load_count;
        next_address <= load_address;
      end else if (run_read) begin
        remaining <= remaining - 1'b1;
        next_address <= next_address + 1'b1;
      end else if (run_slot) begin
        engine_busy <= 1'b0;
      end
    end

    assign token_pending[channel] = engine_busy;

    // pin registers, then the sram read, then the capture flops
    logic read_enable_pin;
    logic [ADDRESS_BITS-1:0] read_address_pin;
    logic record_pin;
    logic token_pin;
    logic record_sram;
    logic token_sram;
    logic record_capture;
    logic token_capture;
    logic history_read;
    logic history_read_sram;

    // a history read waits while this engine has records left, and while ingress takes a
    // record for the held address: that record is written at the end of the next cycle,
    // the same edge at which a read sent now is performed
    assign history_read = history_held & (history_held_channel == CHANNEL_BITS'(channel))
                        & !(engine_busy & records_left)
                        & !(buffer_write_next[channel] & (buffer_write_pointer[channel] == history_held_address));
    assign history_go[channel] = history_read;
    assign history_read_sram = history_sram & (history_sram_channel == CHANNEL_BITS'(channel));

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        read_enable_pin <= 1'b0;
        read_address_pin <= '0;
        record_pin <= 1'b0;
        token_pin <= 1'b0;
        record_sram <= 1'b0;
        token_sram <= 1'b0;
        record_capture <= 1'b0;
        token_capture <= 1'b0;
      end else begin
        read_enable_pin <= fetch_read | history_read;
        if (history_read) begin
          read_address_pin <= history_held_address;
        end else begin
          read_address_pin <= next_address;
        end
        record_pin <= fetch_read;
        token_pin <= token_sent;
        record_sram <= record_pin;
        token_sram <= token_pin;
        record_capture <= record_sram;
        token_capture <= token_sram;
      end
    end

    assign buffer_read_enable[channel] = read_enable_pin;
    assign buffer_read_address[channel] = read_address_pin;

    // the record being read at the pins is still needed
    assign engine_active[channel] = (engine_busy & records_left) | record_pin;
    assign engine_address[channel] = record_pin ? read_address_pin : next_address;

    // capture flops at the sram outputs, no logic in front
    logic capture_clock;

    ceb_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (record_sram | history_read_sram),
      .test_enable (test_mode),
      .gated_clk   (capture_clock)
    );

    logic [RECORD_BITS-1:0] capture_word;

    always_ff @(posedge capture_clock) begin
      capture_word <= buffer_read_data[channel];
    end

    assign capture_data[channel] = capture_word;

    // leaf fifo
    logic [LEAF_POINTER_BITS:0] leaf_write_pointer;
    logic [LEAF_POINTER_BITS:0] leaf_read_pointer;
    logic [RECORD_BITS:0] leaf_words [LEAF_DEPTH];
    logic leaf_write;
    logic [RECORD_BITS:0] leaf_head;

    assign leaf_write = record_capture | token_capture;

    for (genvar slot = 0; slot < LEAF_DEPTH; slot++) begin : gen_leaf_word
      logic word_clock;
      logic word_enable;
      logic [RECORD_BITS:0] word_data;

      assign word_enable = leaf_write & (leaf_write_pointer[LEAF_POINTER_BITS-1:0] == LEAF_POINTER_BITS'(slot));

      ceb_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (word_enable),
        .test_enable (test_mode),
        .gated_clk   (word_clock)
      );

      always_ff @(posedge word_clock) begin
        word_data <= {token_capture, capture_word};
      end

      assign leaf_words[slot] = word_data;
    end

    assign leaf_head = leaf_words[leaf_read_pointer[LEAF_POINTER_BITS-1:0]];
    assign leaf_valid[channel] = leaf_write_pointer != leaf_read_pointer;
    assign leaf_item[channel].end_of_event = leaf_head[RECORD_BITS];
    assign leaf_item[channel].channel = CHANNEL_BITS'(channel);
    assign leaf_item[channel].record = leaf_head[RECORD_BITS-1:0];
    assign pop = leaf_valid[channel] & leaf_ready[channel];

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        leaf_write_pointer <= '0;
        leaf_read_pointer <= '0;
        occupancy <= '0;
      end else begin
        if (leaf_write) begin
          leaf_write_pointer <= leaf_write_pointer + 1'b1;
        end
        if (pop) begin
          leaf_read_pointer <= leaf_read_pointer + 1'b1;
        end
        if (slot_sent & !pop) begin
          occupancy <= occupancy + 1'b1;
        end else if (pop & !slot_sent) begin
          occupancy <= occupancy - 1'b1;
        end
      end
    end

    assign channel_idle[channel] = !engine_busy & (occupancy == '0);

    // the write address pins keep the last address written, and the first write
    // after reset goes to address 0
    logic written_flag;

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        written_flag <= 1'b0;
      end else if (buffer_write_enable[channel]) begin
        written_flag <= 1'b1;
      end
    end

    assign written[channel] = written_flag | buffer_write_enable[channel];

    // checks
    logic write_expected;
    logic [ADDRESS_BITS-1:0] write_address_expected;

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        write_expected <= 1'b0;
        write_address_expected <= '0;
      end else begin
        write_expected <= buffer_write_next[channel];
        write_address_expected <= written[channel] ? buffer_write_address[channel] + 1'b1 : '0;
        assert (buffer_write_enable[channel] == write_expected);
        assert (!(leaf_write & (leaf_write_pointer == {!leaf_read_pointer[LEAF_POINTER_BITS], leaf_read_pointer[LEAF_POINTER_BITS-1:0]})));
        assert (occupancy <= FULL_OCCUPANCY);
        assert (!(read_enable_pin & buffer_write_enable[channel] & (read_address_pin == buffer_write_address[channel])));
        if (buffer_write_enable[channel]) begin
          assert (buffer_write_address[channel] == write_address_expected);
        end
      end
    end
  end

  // history request register
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      history_held <= 1'b0;
    end else if (history_valid & history_ready) begin
      history_held <= 1'b1;
    end else if (history_sent) begin
      history_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (history_valid & history_ready) begin
      history_held_channel <= history_channel;
      history_held_address <= history_address;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      history_pin <= 1'b0;
      history_sram <= 1'b0;
      history_capture <= 1'b0;
    end else begin
      history_pin <= history_sent;
      history_sram <= history_pin;
      history_capture <= history_sram;
    end
  end

  always_ff @(posedge clk) begin
    history_pin_channel <= history_held_channel;
    history_sram_channel <= history_pin_channel;
    history_capture_channel <= history_sram_channel;
  end

  assign history_data_valid = history_capture;
  assign history_data = capture_data[history_capture_channel];
  assign idle = (&channel_idle) & !history_pin & !history_sram & !history_capture;

endmodule
