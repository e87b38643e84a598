module ceb_flush_lemmas #(
  parameter bit ASSUME = 0,
  parameter int OPEN_EDGES = 3
) (
  input logic formal_clock,
  input logic evt_edge,
  input logic link_edge,
  input logic evt_reset_n,
  input logic link_reset_n,
  input logic evt_flush_active,
  input logic evt_fifo_clear,
  input logic link_flush_active,
  input logic link_fifo_clear
);

  // the same text is asserted on the flush control and assumed in place of
  // it, so every fact that the FIFO proofs take for granted has been proven
  // on the same clock, reset and synchronizer model. ASSUME 1 turns every
  // check into an assumption.

  logic first_step = 1'b1;

  // previous step
  logic evt_flush_previous = 1'b0;
  logic link_flush_previous = 1'b0;
  logic evt_clear_previous = 1'b0;
  logic link_clear_previous = 1'b0;

  // pointer clears, on the edge after the clear request
  logic evt_clear_event;
  logic link_clear_event;

  assign evt_clear_event = evt_edge && evt_clear_previous;
  assign link_clear_event = link_edge && link_clear_previous;

  // flush start of each side, on a rising flush_active or a reset
  logic evt_flush_start;
  logic link_flush_start;
  logic evt_open_event;
  logic link_open_event;

  assign evt_flush_start = !evt_reset_n || (evt_flush_active && !evt_flush_previous);
  assign link_flush_start = !link_reset_n || (link_flush_active && !link_flush_previous);
  assign evt_open_event = evt_flush_previous && !evt_flush_active;
  assign link_open_event = link_flush_previous && !link_flush_active;

  // clears since the own flush start, the start step excluded
  logic evt_own_clear_held = 1'b0;
  logic evt_other_clear_held = 1'b0;
  logic link_own_clear_held = 1'b0;
  logic link_other_clear_held = 1'b0;
  logic evt_own_clear_seen;
  logic evt_other_clear_seen;
  logic link_own_clear_seen;
  logic link_other_clear_seen;

  assign evt_own_clear_seen = !evt_flush_start && (evt_own_clear_held || evt_clear_event);
  assign evt_other_clear_seen = !evt_flush_start && (evt_other_clear_held || link_clear_event);
  assign link_own_clear_seen = !link_flush_start && (link_own_clear_held || link_clear_event);
  assign link_other_clear_seen = !link_flush_start && (link_other_clear_held || evt_clear_event);

  // own edges since the latest clear of the other side, the edge of the
  // clear step included, up to OPEN_EDGES
  localparam int EDGE_BITS = $clog2(OPEN_EDGES + 1);

  logic [EDGE_BITS-1:0] evt_edges_held = '0;
  logic [EDGE_BITS-1:0] link_edges_held = '0;
  logic [EDGE_BITS-1:0] evt_edges_seen;
  logic [EDGE_BITS-1:0] link_edges_seen;

  assign evt_edges_seen = link_clear_event ? EDGE_BITS'(evt_edge)
                        : (evt_edge && evt_edges_held != EDGE_BITS'(OPEN_EDGES)) ? evt_edges_held + 1'b1 : evt_edges_held;
  assign link_edges_seen = evt_clear_event ? EDGE_BITS'(link_edge)
                         : (link_edge && link_edges_held != EDGE_BITS'(OPEN_EDGES)) ? link_edges_held + 1'b1 : link_edges_held;

  // lemmas
  logic [11:0] lemma;

  // 0, 1: registers of a domain move only on its own edge or in its reset
  assign lemma[0] = evt_edge || !evt_reset_n || (evt_flush_active == evt_flush_previous && evt_fifo_clear == evt_clear_previous);
  assign lemma[1] = link_edge || !link_reset_n || (link_flush_active == link_flush_previous && link_fifo_clear == link_clear_previous);

  // 2, 3: a domain in reset is in flush and clears nothing
  assign lemma[2] = evt_reset_n || (evt_flush_active && !evt_fifo_clear);
  assign lemma[3] = link_reset_n || (link_flush_active && !link_fifo_clear);

  // 4, 5: a clear request only in the own flush
  assign lemma[4] = !evt_fifo_clear || evt_flush_active;
  assign lemma[5] = !link_fifo_clear || link_flush_active;

  // 6, 7: a pointer clear only while the other side is in flush
  assign lemma[6] = !evt_clear_event || link_flush_previous;
  assign lemma[7] = !link_clear_event || evt_flush_previous;

  // 8 to 11: a side opens only after both clears of its own flush, and its
  // third own edge at the earliest after the latest clear of the other side
  assign lemma[8] = !evt_open_event || (evt_own_clear_seen && evt_other_clear_seen);
  assign lemma[9] = !link_open_event || (link_own_clear_seen && link_other_clear_seen);
  assign lemma[10] = !evt_open_event || evt_edges_seen == EDGE_BITS'(OPEN_EDGES);
  assign lemma[11] = !link_open_event || link_edges_seen == EDGE_BITS'(OPEN_EDGES);

  // one check per line, so that a failure names its lemma
  always_comb begin
    if (!first_step && !ASSUME) begin
      assert (lemma[0]);
      assert (lemma[1]);
      assert (lemma[2]);
      assert (lemma[3]);
      assert (lemma[4]);
      assert (lemma[5]);
      assert (lemma[6]);
      assert (lemma[7]);
      assert (lemma[8]);
      assert (lemma[9]);
      assert (lemma[10]);
      assert (lemma[11]);
    end
    if (!first_step && ASSUME) begin
      assume (&lemma);
    end
  end

  always_ff @(posedge formal_clock) begin
    first_step <= 1'b0;
    evt_flush_previous <= evt_flush_active;
    link_flush_previous <= link_flush_active;
    evt_clear_previous <= evt_fifo_clear;
    link_clear_previous <= link_fifo_clear;
    evt_own_clear_held <= evt_own_clear_seen;
    evt_other_clear_held <= evt_other_clear_seen;
    link_own_clear_held <= link_own_clear_seen;
    link_other_clear_held <= link_other_clear_seen;
    evt_edges_held <= evt_edges_seen;
    link_edges_held <= link_edges_seen;
  end

endmodule
