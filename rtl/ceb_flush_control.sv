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
  // through idle 00, blocked 10, cleared 11, released 01, one bit per step,
  // and three levels of a reset handshake: request, confirm and an
  // active-low acknowledge.
  // after its reset a domain waits for the other's acknowledge to be
  // deasserted, raises its request, sets confirm once the acknowledge is
  // asserted, then drops the request, and joins when the acknowledge is
  // deasserted again. the other domain steps back to blocked on the request
  // and stays there until it sees confirm without the request. a reset
  // clears request and confirm, so a request cut short by a reset leaves the
  // other side waiting for the confirm of the next handshake, and an
  // acknowledge of the cut request can only end a handshake that the other
  // side still waits out.

  logic evt_blocked;
  logic evt_cleared;
  logic evt_reset_request;
  logic evt_reset_confirm;
  logic evt_reset_acknowledge_n;
  logic evt_joined;
  logic evt_restarting;
  logic link_blocked;
  logic link_cleared;
  logic link_reset_request;
  logic link_reset_confirm;
  logic link_reset_acknowledge_n;
  logic link_joined;
  logic link_restarting;

  logic [4:0] link_state_seen;
  logic [4:0] evt_state_seen;
  logic link_blocked_seen;
  logic link_cleared_seen;
  logic link_request_seen;
  logic link_confirm_seen;
  logic link_acknowledge_n_seen;
  logic evt_blocked_seen;
  logic evt_cleared_seen;
  logic evt_request_seen;
  logic evt_confirm_seen;
  logic evt_acknowledge_n_seen;

  logic evt_listening;
  logic link_listening;

  // state crossings; a synchronizer in reset reads the acknowledge as
  // asserted, so a domain raises its request only on a real sample
  ceb_sync #(
    .WIDTH (5)
  ) u_link_phase_sync (
    .clk      (clk_evt),
    .reset_n  (evt_reset_n),
    .data_in  ({link_blocked, link_cleared, link_reset_request, link_reset_confirm, link_reset_acknowledge_n}),
    .data_out (link_state_seen)
  );

  ceb_sync #(
    .WIDTH (5)
  ) u_evt_phase_sync (
    .clk      (clk_link),
    .reset_n  (link_reset_n),
    .data_in  ({evt_blocked, evt_cleared, evt_reset_request, evt_reset_confirm, evt_reset_acknowledge_n}),
    .data_out (evt_state_seen)
  );

  assign link_blocked_seen = link_state_seen[4];
  assign link_cleared_seen = link_state_seen[3];
  assign link_request_seen = link_state_seen[2];
  assign link_confirm_seen = link_state_seen[1];
  assign link_acknowledge_n_seen = link_state_seen[0];
  assign evt_blocked_seen = evt_state_seen[4];
  assign evt_cleared_seen = evt_state_seen[3];
  assign evt_request_seen = evt_state_seen[2];
  assign evt_confirm_seen = evt_state_seen[1];
  assign evt_acknowledge_n_seen = evt_state_seen[0];

  // phase handshake once this side has joined and answers no reset of the other side
  assign evt_listening = evt_joined && !evt_restarting && !link_request_seen && evt_reset_acknowledge_n;
  assign link_listening = link_joined && !link_restarting && !evt_request_seen && link_reset_acknowledge_n;

  // pointer clears, on the edge that publishes cleared
  assign evt_fifo_clear = evt_listening & evt_blocked & !evt_cleared & link_blocked_seen;
  assign link_fifo_clear = link_listening & link_blocked & !link_cleared & evt_blocked_seen;

  // clk_evt reset handshake
  always_ff @(posedge clk_evt or negedge evt_reset_n) begin
    if (!evt_reset_n) begin
      evt_reset_request <= 1'b0;
      evt_reset_confirm <= 1'b0;
      evt_joined <= 1'b0;
    end else if (!evt_joined) begin
      if (!evt_reset_confirm) begin
        if (!evt_reset_request) begin
          if (link_acknowledge_n_seen) begin
            evt_reset_request <= 1'b1;
          end
        end else if (!link_acknowledge_n_seen) begin
          evt_reset_confirm <= 1'b1;
        end
      end else if (evt_reset_request) begin
        evt_reset_request <= 1'b0;
      end else if (link_acknowledge_n_seen) begin
        evt_joined <= 1'b1;
      end
    end
  end

  // answer to a clk_link reset
  // the acknowledge is asserted one cycle after the phase stands at
  // blocked, so the other side sees blocked no later than the acknowledge
  always_ff @(posedge clk_evt or negedge evt_reset_n) begin
    if (!evt_reset_n) begin
      evt_restarting <= 1'b0;
      evt_reset_acknowledge_n <= 1'b1;
    end else begin
      if (link_request_seen) begin
        evt_restarting <= 1'b1;
      end else if (link_confirm_seen) begin
        evt_restarting <= 1'b0;
      end
      evt_reset_acknowledge_n <= !(link_request_seen && evt_restarting && evt_blocked && !evt_cleared);
    end
  end

  // clk_evt phase
  always_ff @(posedge clk_evt or negedge evt_reset_n) begin
    if (!evt_reset_n) begin
      evt_blocked <= 1'b1;
      evt_cleared <= 1'b0;
      evt_flush_active <= 1'b1;
    end else if (link_request_seen || evt_restarting) begin
      // the link side was reset: back to blocked, one bit per step
      evt_flush_active <= 1'b1;
      if (evt_cleared) begin
        evt_cleared <= 1'b0;
      end else begin
        evt_blocked <= 1'b1;
      end
    end else if (evt_listening) begin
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

  // clk_link reset handshake
  always_ff @(posedge clk_link or negedge link_reset_n) begin
    if (!link_reset_n) begin
      link_reset_request <= 1'b0;
      link_reset_confirm <= 1'b0;
      link_joined <= 1'b0;
    end else if (!link_joined) begin
      if (!link_reset_confirm) begin
        if (!link_reset_request) begin
          if (evt_acknowledge_n_seen) begin
            link_reset_request <= 1'b1;
          end
        end else if (!evt_acknowledge_n_seen) begin
          link_reset_confirm <= 1'b1;
        end
      end else if (link_reset_request) begin
        link_reset_request <= 1'b0;
      end else if (evt_acknowledge_n_seen) begin
        link_joined <= 1'b1;
      end
    end
  end

  // answer to a clk_evt reset
  // the acknowledge is asserted one cycle after the phase stands at
  // blocked, so the other side sees blocked no later than the acknowledge
  always_ff @(posedge clk_link or negedge link_reset_n) begin
    if (!link_reset_n) begin
      link_restarting <= 1'b0;
      link_reset_acknowledge_n <= 1'b1;
    end else begin
      if (evt_request_seen) begin
        link_restarting <= 1'b1;
      end else if (evt_confirm_seen) begin
        link_restarting <= 1'b0;
      end
      link_reset_acknowledge_n <= !(evt_request_seen && link_restarting && link_blocked && !link_cleared);
    end
  end

  // clk_link phase
  // the link side closes its ports first and publishes blocked only once no
  // word is presented, so a word on the link is held until it is taken
  always_ff @(posedge clk_link or negedge link_reset_n) begin
    if (!link_reset_n) begin
      link_blocked <= 1'b1;
      link_cleared <= 1'b0;
      link_flush_active <= 1'b1;
    end else if (evt_request_seen || link_restarting) begin
      // the clk_evt side was reset: back to blocked, one bit per step
      link_flush_active <= 1'b1;
      if (link_cleared) begin
        link_cleared <= 1'b0;
      end else if (link_flush_active && link_output_idle) begin
        link_blocked <= 1'b1;
      end
    end else if (link_listening) begin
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
