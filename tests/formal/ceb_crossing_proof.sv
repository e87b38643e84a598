module ceb_crossing_proof
  import ceb_pkg::*;
#(
  parameter logic [4:0] CHECKS = 5'b11111,
  parameter int FLUSH_BOUND = 28,
  parameter int RATIO_EDGES = 4,
  parameter int EVT_PERIOD = 0,
  parameter int LINK_PERIOD = 0,
  parameter int RESET_EDGES = 2,
  parameter int RESET_MODE = 2,
  parameter int CLOCK_STOP = 0,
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
  input logic        evt_clock_stop,
  input logic        link_clock_stop
);

  // formal_clock only names the solver step. every flop clocked by it is
  // turned into a plain step register before clk2fflogic runs.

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
  // at most RATIO_EDGES edges of one clock between two edges of the other
  logic [2:0] evt_edges_since_link = '0;
  logic [2:0] link_edges_since_evt = '0;
  logic [2:0] evt_edges_since_link_next;
  logic [2:0] link_edges_since_evt_next;

  assign evt_edges_since_link_next = link_edge ? 3'd0 : evt_edges_since_link + 3'(evt_edge);
  assign link_edges_since_evt_next = evt_edge ? 3'd0 : link_edges_since_evt + 3'(link_edge);

  always_comb begin
    if (!CLOCK_STOP) begin
      assume (evt_edges_since_link_next <= 3'(RATIO_EDGES));
      assume (link_edges_since_evt_next <= 3'(RATIO_EDGES));
    end
    if (first_step) begin
      assume (!clk_evt && !clk_link);
    end
  end

  // fixed periods in solver steps, with a free phase, where set
  // with CLOCK_STOP 1 a clock may stop at any level while the other domain's
  // reset pin is asserted, as the interface allows, and resumes where it
  // stopped. CLOCK_STOP 2 also lets it stay stopped until that domain's
  // reset synchronizer has released.
  logic [5:0] evt_period_step;
  logic [5:0] link_period_step;

  always_comb begin
    if (!CLOCK_STOP || first_step) begin
      assume (!evt_clock_stop && !link_clock_stop);
    end else begin
      if (evt_clock_stop) begin
        assume (!rst_link_n || (CLOCK_STOP == 2 && !link_reset_n));
      end
      if (link_clock_stop) begin
        assume (!rst_evt_n || (CLOCK_STOP == 2 && !evt_reset_n));
      end
    end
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

  // design under proof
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

  // synchronizer instances, destination clock and choice bits
  defparam u_flush_control.u_link_phase_sync.DESTINATION_LINK = 1'b0;
  defparam u_flush_control.u_link_phase_sync.CHOICE_OFFSET = 0;
  defparam u_flush_control.u_evt_phase_sync.DESTINATION_LINK = 1'b1;
  defparam u_flush_control.u_evt_phase_sync.CHOICE_OFFSET = 5;
  defparam u_link_fifo.u_read_pointer_sync.DESTINATION_LINK = 1'b0;
  defparam u_link_fifo.u_read_pointer_sync.CHOICE_OFFSET = 10;
  defparam u_link_fifo.u_write_pointer_sync.DESTINATION_LINK = 1'b1;
  defparam u_link_fifo.u_write_pointer_sync.CHOICE_OFFSET = 15;
  defparam u_command_fifo.u_read_pointer_sync.DESTINATION_LINK = 1'b1;
  defparam u_command_fifo.u_read_pointer_sync.CHOICE_OFFSET = 20;
  defparam u_command_fifo.u_write_pointer_sync.DESTINATION_LINK = 1'b0;
  defparam u_command_fifo.u_write_pointer_sync.CHOICE_OFFSET = 25;
  defparam u_flush_control.u_link_phase_sync.CROSSING_STEPS = CROSSING_STEPS;
  defparam u_flush_control.u_evt_phase_sync.CROSSING_STEPS = CROSSING_STEPS;
  defparam u_link_fifo.u_read_pointer_sync.CROSSING_STEPS = CROSSING_STEPS;
  defparam u_link_fifo.u_write_pointer_sync.CROSSING_STEPS = CROSSING_STEPS;
  defparam u_command_fifo.u_read_pointer_sync.CROSSING_STEPS = CROSSING_STEPS;
  defparam u_command_fifo.u_write_pointer_sync.CROSSING_STEPS = CROSSING_STEPS;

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

  // reset schedule
  // RESET_MODE 0 keeps both resets released after the first release, 1
  // asserts a reset only while no reset or flush is in progress, 2 at any
  // step
  always_comb begin
    if (!first_step && RESET_MODE == 0) begin
      assume (!(rst_evt_previous && !rst_evt_n));
      assume (!(rst_link_previous && !rst_link_n));
    end
    if (!first_step && RESET_MODE == 1) begin
      assume (!(rst_evt_previous && !rst_evt_n && any_activity_previous));
      assume (!(rst_link_previous && !rst_link_n && any_activity_previous));
    end
  end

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

  // word tags
  // bit 0 marks one chosen word, bit 1 every word written after it. words
  // carry no other data.
  logic link_mark_written = 1'b0;
  logic link_mark_read = 1'b0;
  logic link_mark_dead = 1'b0;
  logic link_mark_protected = 1'b0;
  logic [1:0] link_write_tag;

  assign link_write_tag = {link_mark_written, armed && link_mark_choice && !link_mark_written};
  assign write_data = WORD_BITS'(link_write_tag);

  logic command_mark_written = 1'b0;
  logic command_mark_read = 1'b0;
  logic command_mark_dead = 1'b0;
  logic command_mark_protected = 1'b0;
  logic [1:0] command_write_tag;

  assign command_write_tag = {command_mark_written, armed && command_mark_choice && !command_mark_written};
  assign cmd_data = COMMAND_BITS'(command_write_tag);

  // no word carries a tag before the harness writes one
  always_comb begin
    if (first_step) begin
      assume (link_evt_data[1:0] == 2'b00);
    end
  end

  for (genvar word = 0; word < LINK_FIFO_DEPTH; word++) begin : gen_link_word
    always_comb begin
      if (first_step) begin
        assume (u_link_fifo.gen_word[word].word_data[1:0] == 2'b00);
      end
    end
  end

  for (genvar word = 0; word < COMMAND_FIFO_DEPTH; word++) begin : gen_command_word
    always_comb begin
      if (first_step) begin
        assume (u_command_fifo.gen_word[word].word_data[1:0] == 2'b00);
      end
    end
  end

  // link FIFO events
  // a word is written on the clk_evt edge after write_fire and read when the
  // clk_link edge loads it into the output register
  logic link_write_previous = 1'b0;
  logic [1:0] link_write_tag_previous = '0;
  logic link_load_previous = 1'b0;
  logic link_write_event;
  logic link_read_event;
  logic link_mark_write;
  logic [1:0] link_read_tag;
  logic link_reader_flush_start;

  assign link_write_event = evt_edge && link_write_previous;
  assign link_mark_write = link_write_event && link_write_tag_previous[0];
  assign link_read_event = link_edge && link_load_previous;
  assign link_read_tag = link_evt_data[1:0];
  assign link_reader_flush_start = (link_flush_active && !link_flush_previous) || (!link_reset_n && link_reset_n_previous);

  // command FIFO events
  logic command_write_previous = 1'b0;
  logic [1:0] command_write_tag_previous = '0;
  logic command_read_previous = 1'b0;
  logic [1:0] command_read_tag_previous = '0;
  logic command_write_event;
  logic command_read_event;
  logic command_mark_write;
  logic [1:0] command_read_tag;
  logic command_reader_flush_start;

  assign command_write_event = link_edge && command_write_previous;
  assign command_mark_write = command_write_event && command_write_tag_previous[0];
  assign command_read_event = evt_edge && command_read_previous;
  assign command_read_tag = command_read_tag_previous;
  assign command_reader_flush_start = (evt_flush_active && !evt_flush_previous) || (!evt_reset_n && evt_reset_n_previous);

  // property 1: no word written before a flush is read after it
  // a chosen word dies once its reader starts a flush or its writer clears
  // the write pointer, from the step of its write on. a word written while
  // the reader still waits in the cleared phase is already a word of the
  // next run.
  logic link_written_now;
  logic command_written_now;

  assign link_written_now = link_mark_written || link_mark_write;
  assign command_written_now = command_mark_written || command_mark_write;

  always_comb begin
    if (CHECKS[0] && armed && link_read_event && link_read_tag[0]) begin
      assert (!link_mark_dead && !evt_clear_event);
    end
    if (CHECKS[0] && armed && command_read_event && command_read_tag[0]) begin
      assert (!command_mark_dead && !link_clear_event);
    end
  end

  // property 2: outside a flush no word is lost, repeated or reordered
  // a chosen word is protected while no reset or flush has been seen since
  // the step before its write
  always_comb begin
    if (CHECKS[1] && armed && link_read_event && link_mark_protected && !any_activity_previous) begin
      assert (!(link_read_tag[0] && link_mark_read));
      assert (!(link_read_tag[1] && !link_mark_read));
      assert (!(link_read_tag == 2'b00 && link_mark_read));
    end
    if (CHECKS[1] && armed && command_read_event && command_mark_protected && !any_activity_previous) begin
      assert (!(command_read_tag[0] && command_mark_read));
      assert (!(command_read_tag[1] && !command_mark_read));
      assert (!(command_read_tag == 2'b00 && command_mark_read));
    end
  end

  // property 3: both sides leave the flush within FLUSH_BOUND cycles of the
  // slower clock after the later release and the transfer of a held word
  // time is counted in rounds, each ending at the first step by which both
  // clocks have had an edge, so a round is at least one period of the slower
  // clock. the count restarts while a reset is asserted, in the step of a
  // release and while a word is presented on the link.
  logic link_valid_previous = 1'b0;
  logic flush_count_hold;
  logic evt_ticked = 1'b0;
  logic link_ticked = 1'b0;
  logic round_done;
  logic [5:0] flush_rounds = '0;

  assign flush_count_hold = !rst_evt_n || !rst_link_n || !rst_evt_previous || !rst_link_previous
                          || link_evt_valid || link_valid_previous;
  assign round_done = (evt_ticked || evt_edge) && (link_ticked || link_edge);

  // not checked in a step that restarts the count, because the count read
  // there still belongs to the time before a new reset
  always_comb begin
    if (CHECKS[2] && armed && flushing && !flush_count_hold) begin
      assert (flush_rounds <= 6'(FLUSH_BOUND));
    end
  end

  // property 5: a pointer is cleared only while the other side is blocked
  logic evt_blocked_previous = 1'b0;
  logic link_blocked_previous = 1'b0;

  always_comb begin
    if (CHECKS[4] && armed && evt_clear_event) begin
      assert (link_blocked_previous && link_flush_previous);
    end
    if (CHECKS[4] && armed && link_clear_event) begin
      assert (evt_blocked_previous && evt_flush_previous);
    end
  end

`ifndef CEB_FORMAL_NO_RESET_HANDSHAKE
  // property 4: a phase step on a captured value is one that a phase held by
  // the other side would also give, or no step
  // checked at every edge on which a side reads the other's phase, that is
  // while it listens and sees no reset request. the steps are the written
  // ones on {blocked, cleared, flush_active}.
  function automatic logic [2:0] phase_step(input logic [2:0] state, input logic [1:0] seen,
                                            input logic link_side, input logic idle);
    logic active;
    logic [2:0] next;
    active = state[0];
    next = state;
    case (state[2:1])
      2'b00: begin
        if (link_side) begin
          next[0] = active || seen[1];
          next[2] = active && idle;
        end else if (active || seen[1]) begin
          next = 3'b101;
        end
      end
      2'b10: begin
        if (seen[1]) begin
          next[1] = 1'b1;
        end
      end
      2'b11: begin
        if (seen[0]) begin
          next = 3'b010;
        end
      end
      default: begin
        if (!(seen[1] && seen[0])) begin
          next = {2'b00, seen[1]};
        end
      end
    endcase
    return next;
  endfunction

  logic [2:0] evt_state;
  logic [2:0] link_state;
  logic evt_reading;
  logic link_reading;
  localparam int CANDIDATE_BITS = 2 * (CROSSING_STEPS + 1);

  logic [CANDIDATE_BITS-1:0] link_phase_candidates;
  logic [CANDIDATE_BITS-1:0] evt_phase_candidates;
  logic [2:0] evt_state_previous = '0;
  logic [2:0] link_state_previous = '0;
  logic evt_reading_previous = 1'b0;
  logic link_reading_previous = 1'b0;
  logic [CANDIDATE_BITS-1:0] link_phase_candidates_previous = '0;
  logic [CANDIDATE_BITS-1:0] evt_phase_candidates_previous = '0;
  logic link_output_idle_previous = 1'b0;

  assign evt_state = {u_flush_control.evt_blocked, u_flush_control.evt_cleared, evt_flush_active};
  assign link_state = {u_flush_control.link_blocked, u_flush_control.link_cleared, link_flush_active};
  assign evt_reading = evt_reset_n && u_flush_control.evt_listening && !u_flush_control.link_request_seen;
  assign link_reading = link_reset_n && u_flush_control.link_listening && !u_flush_control.evt_request_seen;
  assign link_phase_candidates = u_flush_control.u_link_phase_sync.held_phases;
  assign evt_phase_candidates = u_flush_control.u_evt_phase_sync.held_phases;

  logic evt_step_held;
  logic link_step_held;

  always_comb begin
    evt_step_held = evt_state == evt_state_previous;
    link_step_held = link_state == link_state_previous;
    for (int k = 0; k <= CROSSING_STEPS; k++) begin
      evt_step_held |= evt_state == phase_step(evt_state_previous, link_phase_candidates_previous[2*k +: 2], 1'b0, 1'b0);
      link_step_held |= link_state == phase_step(link_state_previous, evt_phase_candidates_previous[2*k +: 2], 1'b1,
                                                 link_output_idle_previous);
    end
  end

  always_comb begin
    if (CHECKS[3] && armed && evt_edge && evt_reading_previous && evt_reset_n) begin
      assert (evt_step_held);
    end
    if (CHECKS[3] && armed && link_edge && link_reading_previous && link_reset_n) begin
      assert (link_step_held);
    end
  end

  always_ff @(posedge formal_clock) begin
    evt_state_previous <= evt_state;
    link_state_previous <= link_state;
    evt_reading_previous <= evt_reading;
    link_reading_previous <= link_reading;
    link_phase_candidates_previous <= link_phase_candidates;
    evt_phase_candidates_previous <= evt_phase_candidates;
    link_output_idle_previous <= link_output_idle;
  end
`endif

  // step registers
  always_ff @(posedge formal_clock) begin
    first_step <= 1'b0;
    evt_clock_previous <= clk_evt;
    link_clock_previous <= clk_link;
    evt_edges_since_link <= evt_edges_since_link_next;
    link_edges_since_evt <= link_edges_since_evt_next;
    if (!evt_clock_stop) begin
      evt_period_step <= (evt_period_step == 6'(EVT_PERIOD - 1)) ? 6'd0 : evt_period_step + 6'd1;
    end
    if (!link_clock_stop) begin
      link_period_step <= (link_period_step == 6'(LINK_PERIOD - 1)) ? 6'd0 : link_period_step + 6'd1;
    end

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
    evt_blocked_previous <= u_flush_control.evt_blocked;
    link_blocked_previous <= u_flush_control.link_blocked;
    evt_flush_previous <= evt_flush_active;
    link_flush_previous <= link_flush_active;
    evt_reset_n_previous <= evt_reset_n;
    link_reset_n_previous <= link_reset_n;

    // link FIFO
    link_write_previous <= write_valid && write_ready;
    link_write_tag_previous <= link_write_tag;
    link_load_previous <= u_link_fifo.load;
    if (link_mark_write) begin
      link_mark_written <= 1'b1;
      link_mark_protected <= !any_activity && !any_activity_previous;
    end else if (any_activity) begin
      link_mark_protected <= 1'b0;
    end
    if (link_written_now && (link_reader_flush_start || evt_clear_event)) begin
      link_mark_dead <= 1'b1;
    end
    if (link_read_event && link_read_tag[0]) begin
      link_mark_read <= 1'b1;
    end

    // command FIFO
    command_write_previous <= cmd_valid && cmd_ready;
    command_write_tag_previous <= command_write_tag;
    command_read_previous <= read_valid && read_ready;
    command_read_tag_previous <= read_data[1:0];
    if (command_mark_write) begin
      command_mark_written <= 1'b1;
      command_mark_protected <= !any_activity && !any_activity_previous;
    end else if (any_activity) begin
      command_mark_protected <= 1'b0;
    end
    if (command_written_now && (command_reader_flush_start || link_clear_event)) begin
      command_mark_dead <= 1'b1;
    end
    if (command_read_event && command_read_tag[0]) begin
      command_mark_read <= 1'b1;
    end

    // flush length in rounds
    link_valid_previous <= link_evt_valid;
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

endmodule
