module ceb_flush_control (
  input  logic clk_evt,
  input  logic evt_reset_n,
  input  logic clk_link,
  input  logic link_reset_n,
  input  logic link_output_idle,
  output logic evt_flush_active,
  output logic evt_fifo_clear,
  output logic link_flush_active,
  output logic link_fifo_clear
);

  // each domain publishes a two-bit phase {blocked, cleared} that steps
  // through idle 00, blocked 10, cleared 11, released 01, so only one bit
  // changes per step. its own reset forces blocked 10 at once.

  logic evt_blocked;
  logic evt_cleared;
  logic link_blocked;
  logic link_cleared;

  logic [1:0] link_phase_seen;
  logic [1:0] evt_phase_seen;
  logic link_blocked_seen;
  logic link_cleared_seen;
  logic evt_blocked_seen;
  logic evt_cleared_seen;

  logic [2:0] evt_settle;
  logic [2:0] link_settle;
  logic evt_settled;
  logic link_settled;

  // phase crossings
  ceb_sync #(
    .WIDTH (2)
  ) u_link_phase_sync (
    .clk      (clk_evt),
    .reset_n  (evt_reset_n),
    .data_in  ({link_blocked, link_cleared}),
    .data_out (link_phase_seen)
  );

  ceb_sync #(
    .WIDTH (2)
  ) u_evt_phase_sync (
    .clk      (clk_link),
    .reset_n  (link_reset_n),
    .data_in  ({evt_blocked, evt_cleared}),
    .data_out (evt_phase_seen)
  );

  assign link_blocked_seen = link_phase_seen[1];
  assign link_cleared_seen = link_phase_seen[0];
  assign evt_blocked_seen = evt_phase_seen[1];
  assign evt_cleared_seen = evt_phase_seen[0];

  // after its own reset a domain ignores the other phase until its
  // synchronizer holds a sample taken one cycle after the release. by then
  // the other domain has acted on everything it saw before this reset
  // (3 of its cycles), so a phase it published from an older sample is
  // never taken as an acknowledge.
  always_ff @(posedge clk_evt or negedge evt_reset_n) begin
    if (!evt_reset_n) begin
      evt_settle <= '0;
    end else begin
      evt_settle <= {evt_settle[1:0], 1'b1};
    end
  end

  always_ff @(posedge clk_link or negedge link_reset_n) begin
    if (!link_reset_n) begin
      link_settle <= '0;
    end else begin
      link_settle <= {link_settle[1:0], 1'b1};
    end
  end

  assign evt_settled = evt_settle[2];
  assign link_settled = link_settle[2];

  // pointer clears, on the edge that publishes cleared
  assign evt_fifo_clear = evt_settled & evt_blocked & !evt_cleared & link_blocked_seen;
  assign link_fifo_clear = link_settled & link_blocked & !link_cleared & evt_blocked_seen;

  // clk_evt phase
  always_ff @(posedge clk_evt or negedge evt_reset_n) begin
    if (!evt_reset_n) begin
      evt_blocked <= 1'b1;
      evt_cleared <= 1'b0;
      evt_flush_active <= 1'b1;
    end else if (evt_settled) begin
      case ({evt_blocked, evt_cleared})
        2'b00: begin
          if (evt_flush_active || link_blocked_seen) begin
            evt_blocked <= 1'b1;
            evt_flush_active <= 1'b1;
          end
        end
        2'b10: begin
          if (link_blocked_seen) begin
            evt_cleared <= 1'b1;
          end
        end
        2'b11: begin
          if (link_cleared_seen) begin
            evt_blocked <= 1'b0;
            evt_flush_active <= 1'b0;
          end
        end
        default: begin
          // released: the link side has left cleared, or restarted a flush
          if (!(link_blocked_seen && link_cleared_seen)) begin
            evt_cleared <= 1'b0;
            evt_flush_active <= link_blocked_seen;
          end
        end
      endcase
    end
  end

  // clk_link phase
  // the link side blocks its ports first and publishes blocked only once no
  // word is presented, so a word on the link is held until it is taken.
  always_ff @(posedge clk_link or negedge link_reset_n) begin
    if (!link_reset_n) begin
      link_blocked <= 1'b1;
      link_cleared <= 1'b0;
      link_flush_active <= 1'b1;
    end else if (link_settled) begin
      case ({link_blocked, link_cleared})
        2'b00: begin
          if (evt_blocked_seen) begin
            link_flush_active <= 1'b1;
          end
          if (link_flush_active && link_output_idle) begin
            link_blocked <= 1'b1;
          end
        end
        2'b10: begin
          if (evt_blocked_seen) begin
            link_cleared <= 1'b1;
          end
        end
        2'b11: begin
          if (evt_cleared_seen) begin
            link_blocked <= 1'b0;
            link_flush_active <= 1'b0;
          end
        end
        default: begin
          if (!(evt_blocked_seen && evt_cleared_seen)) begin
            link_cleared <= 1'b0;
            link_flush_active <= evt_blocked_seen;
          end
        end
      endcase
    end
  end

endmodule
