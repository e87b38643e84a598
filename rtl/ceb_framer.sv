module ceb_framer
  import ceb_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     test_mode,
  input  logic                     flush_active,

  input  logic                     frame_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  event_descriptor_t        frame_descriptor,
  // verilator lint_on UNUSEDSIGNAL
  output logic                     frame_ready,

  input  logic                     sorted_valid,
  input  sort_item_t               sorted_item,
  output logic                     sorted_ready,

  input  logic                     readback_valid,
  input  logic [WORD_BITS-1:0]     readback_word,
  output logic                     readback_ready,

  output logic                     link_write_valid,
  output logic [WORD_BITS-1:0]     link_write_data,
  input  logic                     link_write_ready,

  output logic [RESTART_BITS-1:0]  restart_number,
  output logic [COUNTER_BITS-1:0]  word_count,
  output logic                     idle
);

  typedef enum logic [1:0] {
    PHASE_BETWEEN,
    PHASE_HEADER1,
    PHASE_RECORDS
  } phase_t;

  phase_t phase;
  phase_t phase_next;
  logic discard;
  logic discard_next;
  logic restart_pending;
  logic flush_seen;
  logic [COUNTER_BITS-1:0] event_number;

  // output words
  logic [WORD_BITS-1:0] header0_word;
  logic [WORD_BITS-1:0] header1_word;
  logic [WORD_BITS-1:0] record_word;
  logic [WORD_BITS-1:0] restart_word;

  assign header0_word = {WORD_HEADER0, 4'b0, frame_descriptor.hit_mask, 2'b0, frame_descriptor.record_count, 8'b0, event_number};
  assign header1_word = {WORD_HEADER1, 1'b0, frame_descriptor.candidate_channel, 4'b0, frame_descriptor.candidate_time};
  assign record_word = {WORD_RECORD, 1'b0, sorted_item.channel, 24'b0, sorted_item.record};
  assign restart_word = {WORD_RESTART, 44'b0, restart_number};

  // sequencing
  // the token that ends an event is taken in the same cycle as the next word,
  // so it costs no output cycle
  logic output_free;
  logic token_head;
  logic record_head;
  logic boundary;
  logic emit;
  logic emit_restart;
  logic emit_readback;
  logic emit_header0;
  logic emit_header1;
  logic emit_record;
  logic flush_end;
  logic hold;

  assign output_free = !link_write_valid | link_write_ready;
  assign token_head = sorted_valid & sorted_item.end_of_event;
  assign record_head = sorted_valid & !sorted_item.end_of_event;
  assign boundary = (phase == PHASE_BETWEEN) | ((phase == PHASE_RECORDS) & token_head);
  assign flush_end = flush_seen & !flush_active;

  // nothing is written in the cycle that a flush ends, so that the restart word goes first
  assign hold = flush_active | flush_seen;

  // an event that was being framed when a flush came is read to its end and dropped
  assign discard_next = discard | (flush_active & (phase != PHASE_BETWEEN));

  always_comb begin
    emit_restart = 1'b0;
    emit_readback = 1'b0;
    emit_header0 = 1'b0;
    emit_header1 = 1'b0;
    emit_record = 1'b0;
    frame_ready = 1'b0;
    sorted_ready = 1'b0;
    phase_next = phase;

    if (discard_next) begin
      emit_restart = restart_pending & !hold & output_free;
      if (phase == PHASE_HEADER1) begin
        frame_ready = 1'b1;
        phase_next = PHASE_RECORDS;
      end else begin
        sorted_ready = 1'b1;
        if (token_head) begin
          phase_next = PHASE_BETWEEN;
        end
      end
    end else if (!hold) begin
      if (boundary) begin
        sorted_ready = token_head & (phase == PHASE_RECORDS);
        phase_next = PHASE_BETWEEN;
        if (output_free) begin
          if (restart_pending) begin
            emit_restart = 1'b1;
          end else if (readback_valid) begin
            emit_readback = 1'b1;
          end else if (frame_valid) begin
            emit_header0 = 1'b1;
            phase_next = PHASE_HEADER1;
          end
        end
      end else if (phase == PHASE_HEADER1) begin
        if (output_free) begin
          emit_header1 = 1'b1;
          frame_ready = 1'b1;
          phase_next = PHASE_RECORDS;
        end
      end else if (record_head & output_free) begin
        emit_record = 1'b1;
        sorted_ready = 1'b1;
      end
    end
  end

  assign readback_ready = emit_readback;
  assign emit = emit_restart | emit_readback | emit_header0 | emit_header1 | emit_record;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      phase <= PHASE_BETWEEN;
      discard <= 1'b0;
      restart_pending <= 1'b0;
      flush_seen <= 1'b1;
    end else begin
      phase <= phase_next;
      discard <= discard_next & (phase_next != PHASE_BETWEEN);
      flush_seen <= flush_active;
      if (flush_end) begin
        restart_pending <= 1'b1;
      end else if (emit_restart) begin
        restart_pending <= 1'b0;
      end
    end
  end

  // output register
  // a word not yet in the link fifo when a flush starts is lost with the fifo
  logic word_clock;

  ceb_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (emit),
    .test_enable (test_mode),
    .gated_clk   (word_clock)
  );

  always_ff @(posedge word_clock) begin
    if (emit_restart) begin
      link_write_data <= restart_word;
    end else if (emit_readback) begin
      link_write_data <= readback_word;
    end else if (emit_header0) begin
      link_write_data <= header0_word;
    end else if (emit_header1) begin
      link_write_data <= header1_word;
    end else begin
      link_write_data <= record_word;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      link_write_valid <= 1'b0;
    end else if (flush_active) begin
      link_write_valid <= 1'b0;
    end else if (output_free) begin
      link_write_valid <= emit;
    end
  end

  // counters
  logic word_written;
  logic frame_taken;
  logic word_count_clock;
  logic event_number_clock;
  logic restart_clock;

  assign word_written = link_write_valid & link_write_ready;
  assign frame_taken = frame_valid & frame_ready;

  ceb_clock_gate u_word_count_gate (
    .clk         (clk),
    .enable      (word_written),
    .test_enable (test_mode),
    .gated_clk   (word_count_clock)
  );

  always_ff @(posedge word_count_clock or negedge reset_n) begin
    if (!reset_n) begin
      word_count <= '0;
    end else begin
      word_count <= word_count + 1'b1;
    end
  end

  ceb_clock_gate u_event_number_gate (
    .clk         (clk),
    .enable      (frame_taken),
    .test_enable (test_mode),
    .gated_clk   (event_number_clock)
  );

  always_ff @(posedge event_number_clock or negedge reset_n) begin
    if (!reset_n) begin
      event_number <= '0;
    end else begin
      event_number <= event_number + 1'b1;
    end
  end

  ceb_clock_gate u_restart_gate (
    .clk         (clk),
    .enable      (flush_end),
    .test_enable (test_mode),
    .gated_clk   (restart_clock)
  );

  always_ff @(posedge restart_clock or negedge reset_n) begin
    if (!reset_n) begin
      restart_number <= '0;
    end else begin
      restart_number <= restart_number + 1'b1;
    end
  end

  assign idle = (phase == PHASE_BETWEEN) & !link_write_valid;

  // first record latency
  // counted from the cycle that a descriptor reaches an idle back end, in which the
  // fetcher loads its engines; any stall of the output path ends the count
  localparam int FIRST_RECORD_CYCLES = 9;

  logic frame_seen;
  logic latency_armed;
  logic [3:0] latency_cycles;
  logic output_stalled;

  assign output_stalled = !link_write_ready | flush_active | emit_readback;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      frame_seen <= 1'b0;
      latency_armed <= 1'b0;
      latency_cycles <= '0;
    end else begin
      frame_seen <= frame_valid;
      if (latency_armed) begin
        latency_cycles <= latency_cycles + 1'b1;
        if (word_written & (link_write_data[WORD_BITS-1:WORD_BITS-4] == WORD_RECORD)) begin
          assert (latency_cycles <= 4'(FIRST_RECORD_CYCLES));
          latency_armed <= 1'b0;
        end else if (output_stalled | (latency_cycles > 4'(FIRST_RECORD_CYCLES))) begin
          assert (output_stalled);
          latency_armed <= 1'b0;
        end
      end else if (idle & frame_valid & !frame_seen & !restart_pending & !hold & !readback_valid) begin
        latency_armed <= 1'b1;
        latency_cycles <= 4'd1;
      end
    end
  end

endmodule
