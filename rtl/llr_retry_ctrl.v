// Retry controller: link and restart state, the NAK counts of both directions and
// the requests that drive the framer. It decodes the peer's control codewords into
// acknowledges, replays and receive restarts, asks for a control codeword on the
// events that change what the peer must know, and repeats one every 256 cycles
// while anything is outstanding.
module llr_retry_ctrl (
  input  wire        clk,
  input  wire        clk_repair,
  input  wire        rst,

  // settings and wake-up sources
  input  wire [15:0] replay_timeout,
  input  wire        tx_enable,
  input  wire        rx_enable,
  input  wire        repair_wake,
  input  wire        regs_wake,
  input  wire        epoch_clear,

  // control codewords received
  input  wire        rx_ctrl_valid,
  input  wire [12:0] rx_ctrl_ack,
  input  wire [3:0]  rx_ctrl_nak_count,
  input  wire        rx_ctrl_restart_req,
  input  wire        rx_ctrl_restart_ack,
  input  wire        rx_ctrl_epoch,
  input  wire        rx_ctrl_peer_epoch,
  input  wire [12:0] rx_ctrl_base,

  // receive state
  input  wire [12:0] rx_ack_field,
  input  wire        rx_ack_passed,
  input  wire        rx_nak,
  input  wire        rx_waiting,
  input  wire        rx_dropped_below,
  input  wire        rx_wake,
  output reg         rx_restart,
  output reg  [12:0] rx_restart_seq,
  output wire        rx_link_up,

  // control codeword to send
  output reg         ctrl_request,
  output wire [12:0] ctrl_ack,
  output reg  [3:0]  ctrl_nak_count,
  output reg         ctrl_restart_req,
  output reg         ctrl_restart_ack,
  output reg         ctrl_epoch,
  output reg         ctrl_peer_epoch,
  input  wire        ctrl_taken,

  // transmit state
  output reg         peer_ack_valid,
  output reg  [12:0] peer_ack,
  output reg         replay_request,
  output reg  [12:0] replay_from,
  output wire        tx_link_up,
  output reg         status_link_up,
  input  wire [12:0] tx_base,
  input  wire [12:0] tx_ack_point,
  input  wire        tx_unacked,
  input  wire        ev_replay_started,
  input  wire        pcs_tx_start,
  input  wire [4:0]  pcs_tx_code,

  // events and enable
  output reg         ev_nak_received,
  output reg         ev_replay,
  output reg         ev_peer_restart,
  output reg         en_repair
);

  // ctrl_restart_req is the restarting state and ctrl_restart_ack the
  // peer-restarting state
  wire link_up = ~ctrl_restart_req & ~ctrl_restart_ack;

  // The checker takes the restarting state at beat 0 of an arrival and the
  // peer-restarting state, wired from ctrl_restart_ack, at its last beat.
  assign tx_link_up = link_up;
  assign rx_link_up = ~ctrl_restart_req;

  // Restart epoch. It is kept through a port reset, with a flag that says
  // whether the peer may still answer an announcement of this epoch that went
  // before the latest reset (unconfirmed). A port reset that starts after the
  // handshake has completed flips the epoch: the peer took the old one and has
  // seen none of the new. A port reset that starts while restarting, after an
  // announcement, keeps the epoch and marks it unconfirmed. An answer that
  // returns an unconfirmed epoch shows that the peer has passed every
  // announcement of the other value, so the epoch flips and is confirmed, and
  // only an announcement sent since then can bring the new value back. A reset of
  // both domains clears the epoch to 0, unconfirmed, and starts the quiet time,
  // during which no answer counts, so that the line can deliver everything sent
  // before that reset.
  reg port_reset_seen;
  reg announced;
  reg epoch_unconfirmed;
  reg [11:0] quiet_count;

  always @(posedge clk) begin
    port_reset_seen <= rst;
  end

  always @(posedge clk) begin
    if (rst)
      announced <= 1'b0;
    else if (pcs_tx_start & (pcs_tx_code == 5'd17) & ctrl_restart_req)
      announced <= 1'b1;
  end

  wire reset_start = rst & ~port_reset_seen;
  wire quiet = quiet_count != 12'd0;
  wire answer_seen = rx_ctrl_valid & rx_ctrl_restart_ack & ctrl_restart_req & ~quiet & (rx_ctrl_peer_epoch == ctrl_epoch);
  wire epoch_confirmed_now = answer_seen & epoch_unconfirmed;

  always @(posedge clk) begin
    if (epoch_clear & rst)
      ctrl_epoch <= 1'b0;
    else if (reset_start & ~ctrl_restart_req)
      ctrl_epoch <= ~ctrl_epoch;
    else if (~rst & epoch_confirmed_now)
      ctrl_epoch <= ~ctrl_epoch;
  end

  always @(posedge clk) begin
    if (epoch_clear & rst)
      epoch_unconfirmed <= 1'b1;
    else if (reset_start & ~ctrl_restart_req)
      epoch_unconfirmed <= 1'b0;
    else if (reset_start & announced)
      epoch_unconfirmed <= 1'b1;
    else if (~rst & epoch_confirmed_now)
      epoch_unconfirmed <= 1'b0;
  end

  // The quiet time lasts 4,095 cycles, about 3.6 us, after the clear ends
  always @(posedge clk) begin
    if (epoch_clear & rst)
      quiet_count <= 12'hfff;
    else if (quiet)
      quiet_count <= quiet_count - 12'd1;
  end

  // restart handshake
  wire peer_announce = rx_ctrl_valid & rx_ctrl_restart_req;
  wire peer_answer = answer_seen & ~epoch_unconfirmed;

  always @(posedge clk_repair) begin
    if (rst)
      ctrl_peer_epoch <= 1'b0;
    else if (peer_announce)
      ctrl_peer_epoch <= rx_ctrl_epoch;
  end

  // An announcement of another epoch changes the answer
  wire peer_epoch_change = peer_announce & ctrl_restart_ack & (rx_ctrl_epoch != ctrl_peer_epoch);

  wire peer_done = rx_ctrl_valid & ~rx_ctrl_restart_req & ctrl_restart_ack;

  wire restarting_next = ctrl_restart_req & ~peer_answer;
  wire peer_restarting_next = (ctrl_restart_ack & ~peer_done) | peer_announce;
  wire restart_change = (restarting_next ^ ctrl_restart_req) | (peer_restarting_next ^ ctrl_restart_ack);
  wire link_restored = peer_done & ~restarting_next;

  always @(posedge clk_repair) begin
    if (rst) begin
      ctrl_restart_req <= 1'b1;
      ctrl_restart_ack <= 1'b0;
    end else begin
      ctrl_restart_req <= restarting_next;
      ctrl_restart_ack <= peer_restarting_next;
    end
  end

  // Link-up reaches the hclk status synchronizer from a register of its own, loaded
  // from the next state so that it changes in the same cycle as the link.
  always @(posedge clk_repair) begin
    if (rst)
      status_link_up <= 1'b0;
    else
      status_link_up <= ~restarting_next & ~peer_restarting_next;
  end

  always @(posedge clk_repair) begin
    if (rst)
      rx_restart <= 1'b0;
    else
      rx_restart <= peer_announce | peer_answer;
  end

  always @(posedge clk_repair) begin
    if (peer_announce | peer_answer)
      rx_restart_seq <= rx_ctrl_base;
  end

  // The handshake bits change in the cycle of rx_restart, but the checker's ack field
  // reaches the restart sequence only 4 cycles later. Until then control codewords
  // carry the restart sequence itself, because a peer takes the ack of every control
  // codeword with restart_req = 0.
  reg [2:0] restart_settle;

  always @(posedge clk_repair) begin
    if (rst)
      restart_settle <= 3'd0;
    else
      restart_settle <= {restart_settle[1:0], rx_restart};
  end

  wire ack_settling = rx_restart | (|restart_settle);

  assign ctrl_ack = ack_settling ? rx_restart_seq : rx_ack_field;

  always @(posedge clk_repair) begin
    if (rst)
      ev_peer_restart <= 1'b0;
    else
      ev_peer_restart <= peer_announce & ~ctrl_restart_ack & ~ctrl_restart_req;
  end

  // own NAK count
  always @(posedge clk_repair) begin
    if (rst)
      ctrl_nak_count <= 4'd0;
    else if (rx_nak)
      ctrl_nak_count <= ctrl_nak_count + 4'd1;
  end

  // Peer NAK count. Every control codeword sets the reference, and a new count
  // starts a replay only while the link is up and the codeword has no restart
  // flag. The link comes up only on a control codeword, so the first count after
  // any restart is taken without a replay.
  reg [3:0] nak_reference;

  wire new_nak = rx_ctrl_valid & ~rx_ctrl_restart_req & ~rx_ctrl_restart_ack & (rx_ctrl_nak_count != nak_reference);
  wire nak_replay = new_nak & link_up;

  always @(posedge clk_repair) begin
    if (rx_ctrl_valid)
      nak_reference <= rx_ctrl_nak_count;
  end

  // acknowledge, only while the link is up
  always @(posedge clk_repair) begin
    if (rst)
      peer_ack_valid <= 1'b0;
    else
      peer_ack_valid <= rx_ctrl_valid & ~rx_ctrl_restart_req & link_up;
  end

  always @(posedge clk_repair) begin
    if (rx_ctrl_valid)
      peer_ack <= rx_ctrl_ack;
  end

  // Replay timer. It runs while data is unacknowledged and the acknowledge point
  // stands still, and restarts when a replay is asked for and when it starts.
  reg [15:0] replay_count;
  reg [12:0] last_ack_point;
  reg        timer_asked;
  reg        replay_before_parity;

  wire ack_moved = tx_ack_point != last_ack_point;
  wire timer_expired = replay_count >= replay_timeout;
  wire timer_held = timer_asked | replay_before_parity;
  wire timer_replay = link_up & tx_unacked & ~ack_moved & timer_expired & ~timer_held;
  wire replay_issue = nak_replay | link_restored | timer_replay;
  wire parity_started = pcs_tx_start & (pcs_tx_code == 5'd16);

  always @(posedge clk_repair) begin
    last_ack_point <= tx_ack_point;
  end

  always @(posedge clk_repair) begin
    if (rst | ~link_up | ~tx_unacked | ack_moved | replay_issue | ev_replay_started)
      replay_count <= 16'd0;
    else if (!timer_expired)
      replay_count <= replay_count + 16'd1;
  end

  // The timer does not cut a replay short before it has sent a parity codeword. From
  // there the framer finishes the set of the replay point, so even a short timeout
  // brings the parities that the peer needs to rebuild or NAK that set. A parity that
  // starts on pcs_tx after ev_replay_started belongs to the replay, because a codeword
  // reaches pcs_tx 7 cycles after its decision and the arm comes 10 or more cycles
  // after the last decision before it. An acknowledge that moves before the replay
  // starts also frees the timer, because the framer drops a replay whose point has
  // fallen below the base and no start would come.
  always @(posedge clk_repair) begin
    if (rst | ~link_up | ~tx_unacked | ack_moved | ev_replay_started)
      timer_asked <= 1'b0;
    else if (timer_replay)
      timer_asked <= 1'b1;
  end

  always @(posedge clk_repair) begin
    if (rst | ~link_up | ~tx_unacked)
      replay_before_parity <= 1'b0;
    else if (ev_replay_started)
      replay_before_parity <= 1'b1;
    else if (parity_started)
      replay_before_parity <= 1'b0;
  end

  // replay requests
  always @(posedge clk_repair) begin
    if (rst)
      replay_request <= 1'b0;
    else
      replay_request <= replay_issue;
  end

  always @(posedge clk_repair) begin
    if (nak_replay)
      replay_from <= rx_ctrl_ack;
    else if (link_restored)
      replay_from <= tx_base;
    else
      replay_from <= tx_ack_point;
  end

  always @(posedge clk_repair) begin
    if (rst) begin
      ev_nak_received <= 1'b0;
      ev_replay <= 1'b0;
    end else begin
      ev_nak_received <= nak_replay;
      ev_replay <= nak_replay | timer_replay;
    end
  end

  // Control codeword requests. The repeat count saturates 256 cycles after the
  // last control codeword left; the holdoff count limits the requests for
  // duplicates below R to one per 256 cycles.
  reg [7:0]  repeat_count;
  reg [7:0]  holdoff_count;
  reg [12:0] sent_ack;
  reg [12:0] last_ack_field;
  reg        last_request_event;

  wire ack_unsent = ctrl_ack != sent_ack;
  wire repeat_due = (&repeat_count) & ~ctrl_request & (tx_unacked | rx_waiting | ~link_up | ack_unsent);
  wire below_due = rx_dropped_below & (holdoff_count == 8'd0);
  // A peer still sending restart_ack after our own restart has ended missed our
  // answer, so it gets another one at once.
  wire stale_answer = rx_ctrl_valid & rx_ctrl_restart_ack & ~ctrl_restart_req;

  wire request_event = rx_ack_passed | rx_nak | restart_change | repeat_due | below_due | stale_answer |
                       epoch_confirmed_now | peer_epoch_change;

  // The framer latches the fields a cycle before it reports ctrl_taken, so an
  // event in that cycle, and the ack field of that cycle, belong to the next
  // control codeword.
  always @(posedge clk_repair) begin
    last_ack_field <= ctrl_ack;
  end

  always @(posedge clk_repair) begin
    if (rst)
      last_request_event <= 1'b0;
    else
      last_request_event <= request_event;
  end

  always @(posedge clk_repair) begin
    if (rst)
      ctrl_request <= 1'b1;
    else
      ctrl_request <= request_event | (ctrl_request & ~ctrl_taken) | (last_request_event & ctrl_taken);
  end

  always @(posedge clk_repair) begin
    if (rst | ctrl_taken)
      repeat_count <= 8'd0;
    else if (!(&repeat_count))
      repeat_count <= repeat_count + 8'd1;
  end

  always @(posedge clk_repair) begin
    if (rst)
      holdoff_count <= 8'd0;
    else if (below_due)
      holdoff_count <= 8'd255;
    else if (holdoff_count != 8'd0)
      holdoff_count <= holdoff_count - 8'd1;
  end

  always @(posedge clk_repair) begin
    if (rst)
      sent_ack <= 13'd0;
    else if (ctrl_taken)
      sent_ack <= last_ack_field;
  end

  // Region enable. Units raise their events without notice, so the region stays
  // clocked while the port is in use and for one cycle after any event. The checker's
  // events last one cycle, and rx_wake announces them a cycle ahead. The region also
  // stays clocked while a rule 4 condition holds, while a restart's ack field settles
  // and while the repeat and holdoff counts run, so that both counts measure real
  // cycles.
  wire event_seen = rx_ctrl_valid | rx_ack_passed | rx_nak | rx_dropped_below | ctrl_taken;
  wire rules_active = rx_waiting | ack_unsent | ack_settling | ~(&repeat_count) | (holdoff_count != 8'd0);
  wire port_busy = tx_enable | rx_enable | ~link_up | tx_unacked | ctrl_request | rules_active;

  always @(posedge clk) begin
    if (rst)
      en_repair <= 1'b1;
    else
      en_repair <= repair_wake | regs_wake | port_busy | event_seen | rx_wake;
  end

endmodule
