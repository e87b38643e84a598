module ceb_crossing_parts_proof
  import ceb_pkg::*;
#(
  parameter int PART = 0,
  parameter logic [2:0] CHECKS = 3'b011,
  parameter int OPEN_EDGES = 3,
  parameter int MARK_SLOT = -1,
  parameter int POINTERS = 0,
  parameter bit CHECK_BOUND = 0,
  parameter int FLUSH_BOUND = 28,
  parameter int RATIO_EDGES = 4,
  parameter int EVT_PERIOD = 4,
  parameter int LINK_PERIOD = 4,
  parameter int RESET_EDGES = 2,
  parameter int CROSSING_STEPS = (EVT_PERIOD == 0 || LINK_PERIOD == 0) ? 1
                                 : (EVT_PERIOD < LINK_PERIOD ? EVT_PERIOD : LINK_PERIOD) / 2
) (
  input logic        formal_clock,
  input logic        clk_evt,
  input logic        clk_link,
  input logic        rst_evt_n,
  input logic        rst_link_n,
  input logic [29:0] capture_choice,
  input logic        write_valid,
  input logic        link_evt_ready,
  input logic        cmd_valid,
  input logic        read_ready,
  input logic        link_mark_choice,
  input logic        command_mark_choice,
  input logic        free_output_idle,
  input logic        free_evt_flush_active,
  input logic        free_evt_fifo_clear,
  input logic        free_link_flush_active,
  input logic        free_link_fifo_clear
);

  // the clock, reset and synchronizer model is that of ceb_crossing_proof
  // without clock stops. the lemma proof and the FIFO proofs that assume the
  // lemmas must run on the same model, so every part shares it.

  // synchronized resets
  logic evt_reset_n;
  logic link_reset_n;

  // clock edges
  logic evt_clock_previous = 1'b0;
  logic link_clock_previous = 1'b0;
  logic evt_edge;
  logic link_edge;
  logic first_step = 1'b1;

  assign evt_edge = clk_evt && !evt_clock_previous;
  assign link_edge = clk_link && !link_clock_previous;

  // clock ratio within 1:RATIO_EDGES and RATIO_EDGES:1
  logic [2:0] evt_edges_since_link = '0;
  logic [2:0] link_edges_since_evt = '0;
  logic [2:0] evt_edges_since_link_next;
  logic [2:0] link_edges_since_evt_next;

  assign evt_edges_since_link_next = link_edge ? 3'd0 : evt_edges_since_link + 3'(evt_edge);
  assign link_edges_since_evt_next = evt_edge ? 3'd0 : link_edges_since_evt + 3'(link_edge);

  always_comb begin
    assume (evt_edges_since_link_next <= 3'(RATIO_EDGES));
    assume (link_edges_since_evt_next <= 3'(RATIO_EDGES));
    if (first_step) begin
      assume (!clk_evt && !clk_link);
    end
  end

  // fixed periods in solver steps, with a free phase, where set
  logic [5:0] evt_period_step;
  logic [5:0] link_period_step;

  always_comb begin
    if (EVT_PERIOD != 0) begin
      assume (evt_period_step < 6'(EVT_PERIOD));
      assume (clk_evt == (evt_period_step < 6'(EVT_PERIOD / 2)));
    end
    if (LINK_PERIOD != 0) begin
      assume (link_period_step < 6'(LINK_PERIOD));
      assume (clk_link == (link_period_step < 6'(LINK_PERIOD / 2)));
    end
  end

  // reset lengths
  // a reset stays asserted across at least RESET_EDGES edges of its own
  // clock. both are asserted in the first step, from any other state.
  logic rst_evt_previous = 1'b1;
  logic rst_link_previous = 1'b1;
  logic [1:0] evt_reset_edges = '0;
  logic [1:0] link_reset_edges = '0;

  always_comb begin
    if (first_step) begin
      assume (!rst_evt_n && !rst_link_n);
    end
    if (!rst_evt_previous && rst_evt_n) begin
      assume (evt_reset_edges >= 2'(RESET_EDGES));
    end
    if (!rst_link_previous && rst_link_n) begin
      assume (link_reset_edges >= 2'(RESET_EDGES));
    end
  end

  ceb_reset_sync u_evt_reset_sync (
    .clk         (clk_evt),
    .reset_in_n  (rst_evt_n),
    .test_mode   (1'b0),
    .reset_out_n (evt_reset_n)
  );

  ceb_reset_sync u_link_reset_sync (
    .clk         (clk_link),
    .reset_in_n  (rst_link_n),
    .test_mode   (1'b0),
    .reset_out_n (link_reset_n)
  );

  // flush levels
  // PART 0 proves the lemmas on the flush control, with link_output_idle
  // free. PART 1 (link FIFO) and PART 2 (command FIFO) take free levels that
  // only the lemmas constrain.
  logic evt_flush_active;
  logic evt_fifo_clear;
  logic link_flush_active;
  logic link_fifo_clear;
  logic link_output_idle;

  if (PART == 0) begin : gen_control
    ceb_flush_control u_flush_control (
      .clk_evt           (clk_evt),
      .evt_reset_n       (evt_reset_n),
      .clk_link          (clk_link),
      .link_reset_n      (link_reset_n),
      .link_output_idle  (free_output_idle),
      .evt_flush_active  (evt_flush_active),
      .evt_fifo_clear    (evt_fifo_clear),
      .link_flush_active (link_flush_active),
      .link_fifo_clear   (link_fifo_clear)
    );

    defparam u_flush_control.u_link_phase_sync.DESTINATION_LINK = 1'b0;
    defparam u_flush_control.u_link_phase_sync.CHOICE_OFFSET = 0;
    defparam u_flush_control.u_evt_phase_sync.DESTINATION_LINK = 1'b1;
    defparam u_flush_control.u_evt_phase_sync.CHOICE_OFFSET = 5;
    defparam u_flush_control.u_link_phase_sync.CROSSING_STEPS = CROSSING_STEPS;
    defparam u_flush_control.u_evt_phase_sync.CROSSING_STEPS = CROSSING_STEPS;
  end else begin : gen_free_control
    assign evt_flush_active = free_evt_flush_active;
    assign evt_fifo_clear = free_evt_fifo_clear;
    assign link_flush_active = free_link_flush_active;
    assign link_fifo_clear = free_link_fifo_clear;
  end

  ceb_flush_lemmas #(
    .ASSUME     (PART != 0 || CHECK_BOUND),
    .OPEN_EDGES (OPEN_EDGES)
  ) u_lemmas (
    .formal_clock      (formal_clock),
    .evt_edge          (evt_edge),
    .link_edge         (link_edge),
    .evt_reset_n       (evt_reset_n),
    .link_reset_n      (link_reset_n),
    .evt_flush_active  (evt_flush_active),
    .evt_fifo_clear    (evt_fifo_clear),
    .link_flush_active (link_flush_active),
    .link_fifo_clear   (link_fifo_clear)
  );

  // both resets seen
  logic evt_reset_seen = 1'b0;
  logic link_reset_seen = 1'b0;
  logic armed;

  assign armed = evt_reset_seen && link_reset_seen;

  // flush activity of either side
  logic flushing;
  logic any_activity;
  logic any_activity_previous = 1'b1;

  assign flushing = evt_flush_active || link_flush_active;
  assign any_activity = !rst_evt_n || !rst_link_n || !evt_reset_n || !link_reset_n || flushing;

  // previous step of each side
  logic evt_flush_previous = 1'b0;
  logic link_flush_previous = 1'b0;
  logic evt_reset_n_previous = 1'b0;
  logic link_reset_n_previous = 1'b0;

  // pointer clears, on the edge after the clear request
  logic evt_clear_previous = 1'b0;
  logic link_clear_previous = 1'b0;
  logic evt_clear_event;
  logic link_clear_event;

  assign evt_clear_event = evt_edge && evt_clear_previous;
  assign link_clear_event = link_edge && link_clear_previous;

  always_ff @(posedge formal_clock) begin
    first_step <= 1'b0;
    evt_clock_previous <= clk_evt;
    link_clock_previous <= clk_link;
    evt_edges_since_link <= evt_edges_since_link_next;
    link_edges_since_evt <= link_edges_since_evt_next;
    evt_period_step <= (evt_period_step == 6'(EVT_PERIOD - 1)) ? 6'd0 : evt_period_step + 6'd1;
    link_period_step <= (link_period_step == 6'(LINK_PERIOD - 1)) ? 6'd0 : link_period_step + 6'd1;

    rst_evt_previous <= rst_evt_n;
    rst_link_previous <= rst_link_n;
    if (rst_evt_n) begin
      evt_reset_edges <= '0;
    end else if (rst_evt_previous) begin
      evt_reset_edges <= 2'(evt_edge);
    end else if (evt_edge && evt_reset_edges != 2'd3) begin
      evt_reset_edges <= evt_reset_edges + 2'd1;
    end
    if (rst_link_n) begin
      link_reset_edges <= '0;
    end else if (rst_link_previous) begin
      link_reset_edges <= 2'(link_edge);
    end else if (link_edge && link_reset_edges != 2'd3) begin
      link_reset_edges <= link_reset_edges + 2'd1;
    end
    if (!rst_evt_n) begin
      evt_reset_seen <= 1'b1;
    end
    if (!rst_link_n) begin
      link_reset_seen <= 1'b1;
    end

    any_activity_previous <= any_activity;
    evt_clear_previous <= evt_fifo_clear;
    link_clear_previous <= link_fifo_clear;
    evt_flush_previous <= evt_flush_active;
    link_flush_previous <= link_flush_active;
    evt_reset_n_previous <= evt_reset_n;
    link_reset_n_previous <= link_reset_n;
  end

  // flush length, as property 3 of ceb_crossing_proof, on the flush control
  // alone (PART 0 with CHECK_BOUND). the lemmas, proven on the same model by
  // the lemma tasks, are assumed there. the free link_output_idle stands for
  // the link FIFO's output register: it can do all that the register does,
  // and the count restarts on it exactly as on link_evt_valid there.
  // both sides leave the flush within FLUSH_BOUND rounds after the later
  // release and the transfer of a held word. a round ends at the first step
  // by which both clocks have had an edge, so it is at least one period of
  // the slower clock. the count restarts while a reset is asserted, in the
  // step of a release and while a word is presented on the link.
  if (PART == 0 && CHECK_BOUND) begin : gen_bound
    logic link_valid;
    logic link_valid_previous = 1'b0;
    logic flush_count_hold;
    logic evt_ticked = 1'b0;
    logic link_ticked = 1'b0;
    logic round_done;
    logic [5:0] flush_rounds = '0;

    assign link_valid = !free_output_idle;
    assign flush_count_hold = !rst_evt_n || !rst_link_n || !rst_evt_previous || !rst_link_previous
                            || link_valid || link_valid_previous;
    assign round_done = (evt_ticked || evt_edge) && (link_ticked || link_edge);

    // not checked in a step that restarts the count, because the count read
    // there still belongs to the time before a new reset
    always_comb begin
      if (armed && flushing && !flush_count_hold) begin
        assert (flush_rounds <= 6'(FLUSH_BOUND));
      end
    end

    always_ff @(posedge formal_clock) begin
      link_valid_previous <= link_valid;
      if (flush_count_hold) begin
        flush_rounds <= '0;
        evt_ticked <= 1'b0;
        link_ticked <= 1'b0;
      end else if (round_done) begin
        if (flush_rounds <= 6'(FLUSH_BOUND)) begin
          flush_rounds <= flush_rounds + 6'd1;
        end
        evt_ticked <= 1'b0;
        link_ticked <= 1'b0;
      end else begin
        evt_ticked <= evt_ticked || evt_edge;
        link_ticked <= link_ticked || link_edge;
      end
    end
  end

  // link FIFO and its checks, as in ceb_crossing_proof
  if (PART == 1) begin : gen_link
    logic [WORD_BITS-1:0] write_data;
    logic write_ready;
    logic [WORD_BITS-1:0] link_evt_data;
    logic link_evt_valid;

    ceb_link_fifo u_link_fifo (
      .clk_evt           (clk_evt),
      .evt_reset_n       (evt_reset_n),
      .evt_fifo_clear    (evt_fifo_clear),
      .evt_flush_active  (evt_flush_active),
      .write_valid       (write_valid),
      .write_data        (write_data),
      .write_ready       (write_ready),
      .clk_link          (clk_link),
      .link_reset_n      (link_reset_n),
      .link_fifo_clear   (link_fifo_clear),
      .link_flush_active (link_flush_active),
      .link_evt_data     (link_evt_data),
      .link_evt_valid    (link_evt_valid),
      .link_evt_ready    (link_evt_ready),
      .output_idle       (link_output_idle),
      .test_mode         (1'b0)
    );

    defparam u_link_fifo.u_read_pointer_sync.DESTINATION_LINK = 1'b0;
    defparam u_link_fifo.u_read_pointer_sync.CHOICE_OFFSET = 10;
    defparam u_link_fifo.u_write_pointer_sync.DESTINATION_LINK = 1'b1;
    defparam u_link_fifo.u_write_pointer_sync.CHOICE_OFFSET = 15;
    defparam u_link_fifo.u_read_pointer_sync.CROSSING_STEPS = CROSSING_STEPS;
    defparam u_link_fifo.u_write_pointer_sync.CROSSING_STEPS = CROSSING_STEPS;

    // pointer distance
    // while neither side is in flush, a word is loaded only when the read
    // pointer is behind the write pointer by 1 to 16, and written only when
    // it is behind by at most 15. in a flush of one side the pointers need
    // not agree: a side that was reset while the other stayed in flush opens
    // only after a new clear of the other side. POINTERS 1 proves this on
    // the FIFO as written. POINTERS 2 assumes it in place of the empty and
    // full flags, which the task cuts free, so that order is proven without
    // the pointer synchronizers; order is checked only while neither side
    // is in flush, and its result stands with the POINTERS 1 task of the
    // same period pair proven.
    logic [$clog2(LINK_FIFO_DEPTH):0] pointer_distance;
    logic both_open;
    logic [1:0] pointer_checks;

    assign pointer_distance = u_link_fifo.write_pointer - u_link_fifo.read_pointer;
    assign both_open = !evt_flush_active && !link_flush_active;
    assign pointer_checks[0] = !both_open || !u_link_fifo.load
                               || (pointer_distance != '0 && pointer_distance <= LINK_FIFO_DEPTH);
    assign pointer_checks[1] = !both_open || !u_link_fifo.write_fire || pointer_distance < LINK_FIFO_DEPTH;

    always_comb begin
      if (POINTERS == 1 && armed) begin
        assert (pointer_checks[0]);
        assert (pointer_checks[1]);
      end
      if (POINTERS == 2 && armed) begin
        assume (&pointer_checks);
      end
    end

    // word tags
    // bit 0 marks one chosen word, bit 1 every word written after it
    logic mark_written = 1'b0;
    logic mark_read = 1'b0;
    logic mark_dead = 1'b0;
    logic mark_protected = 1'b0;
    logic [1:0] write_tag;

    // with MARK_SLOT set, the chosen word can only be written into that slot
    logic slot_allowed;

    assign slot_allowed = MARK_SLOT < 0
                          || u_link_fifo.write_pointer[$clog2(LINK_FIFO_DEPTH)-1:0] == $clog2(LINK_FIFO_DEPTH)'(MARK_SLOT);
    assign write_tag = {mark_written, armed && link_mark_choice && !mark_written && slot_allowed};
    assign write_data = WORD_BITS'(write_tag);

    always_comb begin
      if (first_step) begin
        assume (link_evt_data[1:0] == 2'b00);
      end
    end

    for (genvar word = 0; word < LINK_FIFO_DEPTH; word++) begin : gen_word
      always_comb begin
        if (first_step) begin
          assume (u_link_fifo.gen_word[word].word_data[1:0] == 2'b00);
        end
      end
    end

    // a word is written on the clk_evt edge after write_fire and read when
    // the clk_link edge loads it into the output register
    logic write_previous = 1'b0;
    logic [1:0] write_tag_previous = '0;
    logic load_previous = 1'b0;
    logic write_event;
    logic read_event;
    logic mark_write;
    logic [1:0] read_tag;
    logic reader_flush_start;
    logic written_now;

    assign write_event = evt_edge && write_previous;
    assign mark_write = write_event && write_tag_previous[0];

    // chosen word in one slot only, where set (slot_allowed)
    // a trace writes the chosen word once at most, and the tags steer no
    // FIFO logic, so the tasks over all slots together cover every trace.
    // the check below shows that the word is written into that slot.
    logic [$clog2(LINK_FIFO_DEPTH)-1:0] slot_previous = '0;

    always_comb begin
      if (MARK_SLOT >= 0 && mark_write) begin
        assert (slot_previous == MARK_SLOT);
      end
    end
    assign read_event = link_edge && load_previous;
    assign read_tag = link_evt_data[1:0];
    assign reader_flush_start = (link_flush_active && !link_flush_previous) || (!link_reset_n && link_reset_n_previous);
    assign written_now = mark_written || mark_write;

    // stale
    always_comb begin
      if (CHECKS[0] && armed && read_event && read_tag[0]) begin
        assert (!mark_dead && !evt_clear_event);
      end
    end

    // reach: the chosen word is never read, which must fail
    always_comb begin
      if (CHECKS[2] && armed && read_event) begin
        assert (!read_tag[0]);
      end
    end

    // order
    always_comb begin
      if (CHECKS[1] && armed && read_event && mark_protected && !any_activity_previous) begin
        assert (!(read_tag[0] && mark_read));
        assert (!(read_tag[1] && !mark_read));
        assert (!(read_tag == 2'b00 && mark_read));
      end
    end

    always_ff @(posedge formal_clock) begin
      write_previous <= write_valid && write_ready;
      write_tag_previous <= write_tag;
      slot_previous <= u_link_fifo.write_pointer[$clog2(LINK_FIFO_DEPTH)-1:0];
      load_previous <= u_link_fifo.load;
      if (mark_write) begin
        mark_written <= 1'b1;
        mark_protected <= !any_activity && !any_activity_previous;
      end else if (any_activity) begin
        mark_protected <= 1'b0;
      end
      if (written_now && (reader_flush_start || evt_clear_event)) begin
        mark_dead <= 1'b1;
      end
      if (read_event && read_tag[0]) begin
        mark_read <= 1'b1;
      end
    end
  end else begin : gen_no_link
    assign link_output_idle = free_output_idle;
  end

  // command FIFO and its checks, as in ceb_crossing_proof
  if (PART == 2) begin : gen_command
    logic [COMMAND_BITS-1:0] cmd_data;
    logic cmd_ready;
    logic read_valid;
    logic [COMMAND_BITS-1:0] read_data;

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
      .read_valid        (read_valid),
      .read_data         (read_data),
      .read_ready        (read_ready),
      .test_mode         (1'b0)
    );

    defparam u_command_fifo.u_read_pointer_sync.DESTINATION_LINK = 1'b1;
    defparam u_command_fifo.u_read_pointer_sync.CHOICE_OFFSET = 20;
    defparam u_command_fifo.u_write_pointer_sync.DESTINATION_LINK = 1'b0;
    defparam u_command_fifo.u_write_pointer_sync.CHOICE_OFFSET = 25;
    defparam u_command_fifo.u_read_pointer_sync.CROSSING_STEPS = CROSSING_STEPS;
    defparam u_command_fifo.u_write_pointer_sync.CROSSING_STEPS = CROSSING_STEPS;

    logic mark_written = 1'b0;
    logic mark_read = 1'b0;
    logic mark_dead = 1'b0;
    logic mark_protected = 1'b0;
    logic [1:0] write_tag;

    // with MARK_SLOT set, the chosen word can only be written into that slot
    logic slot_allowed;

    assign slot_allowed = MARK_SLOT < 0
                          || u_command_fifo.write_pointer[$clog2(COMMAND_FIFO_DEPTH)-1:0] == $clog2(COMMAND_FIFO_DEPTH)'(MARK_SLOT);
    assign write_tag = {mark_written, armed && command_mark_choice && !mark_written && slot_allowed};
    assign cmd_data = COMMAND_BITS'(write_tag);

    for (genvar word = 0; word < COMMAND_FIFO_DEPTH; word++) begin : gen_word
      always_comb begin
        if (first_step) begin
          assume (u_command_fifo.gen_word[word].word_data[1:0] == 2'b00);
        end
      end
    end

    logic write_previous = 1'b0;
    logic [1:0] write_tag_previous = '0;
    logic read_previous = 1'b0;
    logic [1:0] read_tag_previous = '0;
    logic write_event;
    logic read_event;
    logic mark_write;
    logic [1:0] read_tag;
    logic reader_flush_start;
    logic written_now;

    assign write_event = link_edge && write_previous;
    assign mark_write = write_event && write_tag_previous[0];

    // chosen word in one slot only, where set (slot_allowed), as for the
    // link FIFO
    logic [$clog2(COMMAND_FIFO_DEPTH)-1:0] slot_previous = '0;

    always_comb begin
      if (MARK_SLOT >= 0 && mark_write) begin
        assert (slot_previous == MARK_SLOT);
      end
    end
    assign read_event = evt_edge && read_previous;
    assign read_tag = read_tag_previous;
    assign reader_flush_start = (evt_flush_active && !evt_flush_previous) || (!evt_reset_n && evt_reset_n_previous);
    assign written_now = mark_written || mark_write;

    // stale
    always_comb begin
      if (CHECKS[0] && armed && read_event && read_tag[0]) begin
        assert (!mark_dead && !link_clear_event);
      end
    end

    // reach: the chosen word is never read, which must fail
    always_comb begin
      if (CHECKS[2] && armed && read_event) begin
        assert (!read_tag[0]);
      end
    end

    // order
    always_comb begin
      if (CHECKS[1] && armed && read_event && mark_protected && !any_activity_previous) begin
        assert (!(read_tag[0] && mark_read));
        assert (!(read_tag[1] && !mark_read));
        assert (!(read_tag == 2'b00 && mark_read));
      end
    end

    always_ff @(posedge formal_clock) begin
      write_previous <= cmd_valid && cmd_ready;
      write_tag_previous <= write_tag;
      slot_previous <= u_command_fifo.write_pointer[$clog2(COMMAND_FIFO_DEPTH)-1:0];
      read_previous <= read_valid && read_ready;
      read_tag_previous <= read_data[1:0];
      if (mark_write) begin
        mark_written <= 1'b1;
        mark_protected <= !any_activity && !any_activity_previous;
      end else if (any_activity) begin
        mark_protected <= 1'b0;
      end
      if (written_now && (reader_flush_start || link_clear_event)) begin
        mark_dead <= 1'b1;
      end
      if (read_event && read_tag[0]) begin
        mark_read <= 1'b1;
      end
    end
  end

endmodule
