// Behavioural link peer at codeword level for the asymmetric testbench runs
package llr_far_end_pkg;
  import llr_bench_pkg::*;

  class far_end;
    int first_seq;
    int filler_wait;
    int replay_timeout;
    bit hold_data;
    bit line_rate;
    bit parities_beyond;
    bit moves_replay;

    // Transmit
    int next_seq;
    int oldest_unfreed;
    int ack_point;
    codeword held[int];
    codeword source[$];
    bit filling;
    int silent;
    int last_index;
    bit replaying;
    int replay_seq;
    longint ack_moved;
    bit nak_reference_valid;
    bit [3:0] nak_reference;
    longint busy_until;
    int gap_phase;
    int pause_after;
    int pause_cycles;

    // Control codewords
    bit control_wanted;
    longint control_sent;
    longint dropped_below_sent;
    bit resolve_moved;

    // Receive
    int resolve;
    bit waiting;
    int wait_seq;
    bit [3:0] nak_count;
    codeword accepted[int];

    // Restart
    bit own_restarting;
    bit peer_restarting;
    bit epoch;
    bit confirmed;
    longint quiet_until;
    bit peer_epoch;
    bit announced;
    // The block's port reset whose announcement this far end took last
    int took_reset;
    int flips;

    // Results
    scoreboard outbound;
    scoreboard inbound;
    bit keep_delivered;
    codeword delivered[$];
    int naks_sent;
    int new_naks_received;
    int replays_started;
    int replay_moves;
    int peer_restarts;
    int parities_checked;
    int duplicates;
    longint wait_started;
    longint wait_ended;
    string errors[$];

    // The epoch and its confirmed flag are those that this far end's reset leaves, and no
    // answer counts before quiet_until. Power-up leaves epoch 0, unconfirmed, and a quiet time.
    function new(int first_seq, scoreboard outbound, scoreboard inbound, bit epoch, bit confirmed, longint quiet_until);
      this.first_seq = first_seq;
      this.epoch = epoch;
      this.confirmed = confirmed;
      this.quiet_until = quiet_until;
      peer_epoch = 0;
      announced = 0;
      took_reset = -1;
      flips = 0;
      this.outbound = outbound;
      this.inbound = inbound;
      filler_wait = 20;
      replay_timeout = 1500;
      hold_data = 0;
      line_rate = 1;
      parities_beyond = 0;
      moves_replay = 1;
      keep_delivered = 0;
      next_seq = first_seq;
      oldest_unfreed = first_seq;
      ack_point = first_seq;
      filling = 0;
      silent = 0;
      last_index = SET_LEN - 1;
      replaying = 0;
      replay_seq = 0;
      ack_moved = 0;
      nak_reference_valid = 0;
      nak_reference = 0;
      busy_until = 0;
      gap_phase = 0;
      pause_after = -1;
      pause_cycles = 0;
      control_wanted = 1;
      control_sent = 0;
      dropped_below_sent = -1000;
      resolve_moved = 0;
      resolve = 0;
      waiting = 0;
      wait_seq = 0;
      nak_count = 0;
      own_restarting = 1;
      peer_restarting = 0;
      naks_sent = 0;
      new_naks_received = 0;
      replays_started = 0;
      replay_moves = 0;
      peer_restarts = 0;
      parities_checked = 0;
      duplicates = 0;
      wait_started = 0;
      wait_ended = 0;
    endfunction

    function bit link_up();
      return !own_restarting && !peer_restarting;
    endfunction

    function bit unacked();
      return ack_point != next_seq;
    endfunction

    function bit control_allowed();
      return last_index <= 7 * DEPTH - 1 || last_index == SET_LEN - 1;
    endfunction

    function void error(string text);
      errors.push_back(text);
    endfunction

    // Receive side

    function void nak(longint now);
      nak_count++;
      naks_sent++;
      if (!waiting) begin
        wait_seq = resolve;
        wait_started = now;
      end
      waiting = 1;
      control_wanted = 1;
    endfunction

    function void bad_arrival(longint now);
      if (link_up() && !waiting) nak(now);
    endfunction

    function void accept(codeword w);
      int seq;
      int start;
      int group;
      codeword parity;
      seq = tag_seq(w.tag);
      if (tag_is_data(w.tag)) begin
        if (keep_delivered) delivered.push_back(w);
        if (inbound != null)
          if (!inbound.deliver_check(w)) error(inbound.last_error);
      end else if (tag_is_filler(w.tag)) begin
        if (!w.payload_zero()) error($sformatf("far end: filler seq %0d carries a payload", seq));
      end else begin
        start = set_start(seq);
        group = set_index(seq) - DATA_LEN;
        parity = new();
        for (int k = 0; k < 8; k++) begin
          if (!accepted.exists(start + group + DEPTH * k)) begin
            error($sformatf("far end: parity seq %0d arrived before member %0d", seq, start + group + DEPTH * k));
            break;
          end
          for (int b = 0; b < 10; b++) parity.beat[b] ^= accepted[start + group + DEPTH * k].beat[b];
        end
        if (parity.beat != w.beat && !w.impaired) error($sformatf("far end: parity seq %0d is not the XOR of its group", seq));
        parities_checked++;
      end
      accepted[seq] = w;
      if (accepted.exists(seq_add(seq, -2 * SET_LEN))) accepted.delete(seq_add(seq, -2 * SET_LEN));
      resolve = seq_add(seq, 1);
      resolve_moved = 1;
      if (set_index(seq) == SET_LEN - 1) control_wanted = 1;
    endfunction

    function void receive(codeword w, longint now);
      int seq;
      int code;
      if (w.uncorrectable) begin
        bad_arrival(now);
        return;
      end
      code = tag_code(w.tag);
      if (code == CODE_CONTROL) begin
        if (!control_well_formed(w)) begin
          bad_arrival(now);
        end else begin
          if (control_fields(w).restart_req) took_reset = w.announces_reset;
          take_control(control_fields(w), now);
        end
        return;
      end
      if (!tag_consistent(w.tag) || (code != CODE_PARITY && !crc_good(w))) begin
        bad_arrival(now);
        return;
      end
      if (!link_up()) return;
      seq = tag_seq(w.tag);
      if (waiting) begin
        if (seq != wait_seq) return;
        waiting = 0;
        wait_ended = now;
      end
      if (seq == resolve) begin
        accept(w);
      end else if (seq_after(resolve, seq)) begin
        // Rule 5 of the control requests: tell a replaying sender where we are
        duplicates++;
        if (now - dropped_below_sent >= 256) begin
          control_wanted = 1;
          dropped_below_sent = now;
        end
      end else begin
        nak(now);
      end
    endfunction

    // Control codewords from the block

    function void take_ack(int ack, longint now);
      if (seq_distance(ack, ack_point) > seq_distance(next_seq, ack_point)) return;
      if (ack != ack_point) ack_moved = now;
      ack_point = ack;
      if (replaying && moves_replay && seq_after(ack, replay_seq)) begin
        replay_moves++;
        replay_seq = ack;
        last_index = set_index(seq_add(ack, -1));
        if (ack == next_seq) replaying = 0;
      end
      while (seq_distance(ack, oldest_unfreed) >= SET_LEN) begin
        // Without moves_replay the set that the replay still reads stays held
        if (replaying && seq_distance(replay_seq, oldest_unfreed) < SET_LEN) break;
        for (int i = 0; i < SET_LEN; i++) held.delete(seq_add(oldest_unfreed, i));
        oldest_unfreed = seq_add(oldest_unfreed, SET_LEN);
      end
    endfunction

    function void start_replay(int from, longint now);
      replays_started++;
      ack_moved = now;
      if (from == next_seq) return;
      if (!held.exists(from)) begin
        error($sformatf("far end: replay from seq %0d, which is not held", from));
        return;
      end
      replaying = 1;
      replay_seq = from;
      last_index = set_index(seq_add(from, -1));
    endfunction

    function void take_control(control_t fields, longint now);
      if (fields.restart_req) begin
        // Every announcement sets the receive state and peer_epoch, so that our answer carries
        // the latest base as ack and returns the latest epoch. A new peer_epoch while
        // peer-restarting is answered at once.
        if (peer_restarting && fields.epoch != peer_epoch) control_wanted = 1;
        peer_epoch = fields.epoch;
        resolve = fields.base;
        waiting = 0;
        accepted.delete();
        if (!peer_restarting) begin
          peer_restarting = 1;
          control_wanted = 1;
          if (!own_restarting) begin
            peer_restarts++;
            if (outbound != null) outbound.rewind(oldest_unfreed);
          end
          // A replay stops at the announcement, and the next one starts from the base we answer with
          replaying = 0;
          ack_point = oldest_unfreed;
        end
      end else if (peer_restarting) begin
        peer_restarting = 0;
        control_wanted = 1;
        if (!own_restarting && unacked()) start_replay(oldest_unfreed, now);
      end
      // An answer counts only outside the quiet time and when it returns our epoch, and while
      // that epoch is unconfirmed it flips and confirms the epoch instead, which we announce at
      // once. Only an answer to an announcement of the flipped epoch can end the restart.
      if (fields.restart_ack && own_restarting && fields.peer_epoch == epoch && now >= quiet_until && !confirmed) begin
        epoch = !epoch;
        confirmed = 1;
        flips++;
        control_wanted = 1;
      end else if (fields.restart_ack && own_restarting && fields.peer_epoch == epoch && now >= quiet_until) begin
        own_restarting = 0;
        control_wanted = 1;
        if (!fields.restart_req) begin
          resolve = fields.base;
          waiting = 0;
          accepted.delete();
          // After our own reset the peer replays from its base, so its stream is delivered again from there
          if (inbound != null) inbound.rewind(fields.base);
        end
      end
      if (fields.restart_req || fields.restart_ack) begin
        nak_reference = fields.nak_count;
        nak_reference_valid = 1;
        return;
      end
      if (!link_up()) return;
      take_ack(fields.ack, now);
      if (!nak_reference_valid) begin
        nak_reference = fields.nak_count;
        nak_reference_valid = 1;
      end else if (fields.nak_count != nak_reference) begin
        nak_reference = fields.nak_count;
        new_naks_received++;
        start_replay(ack_point, now);
      end
    endfunction

    // Transmit side

    function codeword make_control();
      codeword w;
      control_t fields;
      fields.ack = waiting ? wait_seq : resolve;
      fields.nak_count = nak_count;
      fields.restart_req = own_restarting;
      fields.restart_ack = peer_restarting;
      fields.epoch = epoch;
      fields.peer_epoch = peer_epoch;
      fields.base = oldest_unfreed;
      w = control_codeword(fields);
      if (peer_restarting) w.answers_reset = took_reset;
      return w;
    endfunction

    function codeword parity_codeword(int seq);
      codeword w;
      int start;
      int group;
      w = new();
      start = set_start(seq);
      group = set_index(seq) - DATA_LEN;
      for (int k = 0; k < 8; k++)
        for (int b = 0; b < 10; b++) w.beat[b] ^= held[start + group + DEPTH * k].beat[b];
      w.tag = numbered_tag(seq, 0);
      return w;
    endfunction

    function codeword next_codeword(longint now);
      codeword w;
      int index;
      if (control_wanted && control_allowed()) begin
        control_wanted = 0;
        control_sent = now;
        resolve_moved = 0;
        if (own_restarting) announced = 1;
        return make_control();
      end
      if (replaying) begin
        w = held[replay_seq].clone();
        last_index = set_index(replay_seq);
        replay_seq = seq_add(replay_seq, 1);
        if (replay_seq == next_seq) replaying = 0;
        return w;
      end
      if (own_restarting) return null;
      index = set_index(next_seq);
      // Parities take no slot, so with parities_beyond the open set's parities may go beyond the
      // held slots, as the protocol models allow. The block never sends them there.
      if (seq_distance(next_seq, oldest_unfreed) >= SLOTS && !(parities_beyond && index >= DATA_LEN)) return null;
      // The control-free span is entered only when the set's last parity fits the window too
      if (index == 7 * DEPTH && !parities_beyond && seq_distance(seq_add(next_seq, 2 * DEPTH - 1), oldest_unfreed) >= SLOTS)
        return null;
      // While the peer restarts, an open set is closed with fillers and parity and nothing new is sent
      if (peer_restarting && index == 0) return null;
      if (peer_restarting && index < DATA_LEN) filling = 1;
      if (index >= DATA_LEN) begin
        w = parity_codeword(next_seq);
        filling = 0;
      end else if (filling || (index > 0 && (source.size() == 0 || hold_data) && silent >= filler_wait)) begin
        w = filler_codeword(next_seq);
        filling = 1;
      end else if (source.size() > 0 && !hold_data) begin
        w = source.pop_front();
        frame(w, numbered_tag(next_seq, 0));
        if (outbound != null)
          if (!outbound.frame_check(w)) error(outbound.last_error);
      end else begin
        return null;
      end
      held[next_seq] = w.clone();
      last_index = index;
      next_seq = seq_add(next_seq, 1);
      return w;
    endfunction

    // Called once a cycle; returns a codeword to put on the line, or null
    function codeword tick(longint now);
      codeword w;
      if (source.size() == 0 || hold_data) silent++;
      else silent = 0;
      if (link_up() && unacked() && !replaying && now - ack_moved > replay_timeout) start_replay(ack_point, now);
      if (now - control_sent >= 256 && (unacked() || waiting || own_restarting || peer_restarting || resolve_moved))
        control_wanted = 1;
      if (now < busy_until) return null;
      w = next_codeword(now);
      if (w != null) begin
        // Gaps of 4, 4 and 5 cycles give 0.70 beats per cycle
        busy_until = now + 10;
        if (line_rate) begin
          busy_until += (gap_phase == 2) ? 5 : 4;
          gap_phase = (gap_phase + 1) % 3;
        end
        // Extra idle cycles, once, after a chosen numbered codeword
        if (tag_code(w.tag) != CODE_CONTROL && tag_seq(w.tag) == pause_after) begin
          busy_until += pause_cycles;
          pause_after = -1;
        end
      end
      return w;
    endfunction
  endclass

endpackage
