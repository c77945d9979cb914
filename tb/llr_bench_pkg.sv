// Codewords, CRC, tags, scoreboard and line model of the Balonne-LLR testbench
package llr_bench_pkg;

  localparam int DEPTH = 3;
  localparam int SET_LEN = 9 * DEPTH;
  localparam int DATA_LEN = 8 * DEPTH;
  localparam int SEQ_MOD = 7344;
  localparam int SLOTS = 51;
  localparam int CODE_FILLER = 8;
  localparam int CODE_PARITY = 16;
  localparam int CODE_CONTROL = 17;

  // Sequence arithmetic

  function automatic int seq_add(int seq, int count);
    int sum;
    sum = (seq + count) % SEQ_MOD;
    if (sum < 0) sum += SEQ_MOD;
    return sum;
  endfunction

  function automatic int seq_distance(int later, int earlier);
    return seq_add(later, -earlier);
  endfunction

  function automatic bit seq_after(int later, int earlier);
    int distance;
    distance = seq_distance(later, earlier);
    return distance >= 1 && distance <= SEQ_MOD / 2 - 1;
  endfunction

  function automatic int set_index(int seq);
    return seq % SET_LEN;
  endfunction

  function automatic int set_start(int seq);
    return seq - seq % SET_LEN;
  endfunction

  // Tags

  function automatic bit [19:0] make_tag(int seq, int group, int code);
    bit [19:0] tag;
    tag[12:0] = seq[12:0];
    tag[14:13] = group[1:0];
    tag[19:15] = code[4:0];
    return tag;
  endfunction

  function automatic int tag_seq(bit [19:0] tag);
    return int'(tag[12:0]);
  endfunction

  function automatic int tag_code(bit [19:0] tag);
    return int'(tag[19:15]);
  endfunction

  function automatic bit [19:0] numbered_tag(int seq, bit filler);
    int index;
    index = set_index(seq);
    if (index >= DATA_LEN) return make_tag(seq, index - DATA_LEN, CODE_PARITY);
    return make_tag(seq, index % DEPTH, (filler ? CODE_FILLER : 0) + index / DEPTH);
  endfunction

  function automatic bit [19:0] control_tag();
    return make_tag(0, 0, CODE_CONTROL);
  endfunction

  function automatic bit tag_consistent(bit [19:0] tag);
    int seq;
    int code;
    seq = tag_seq(tag);
    code = tag_code(tag);
    if (seq >= SEQ_MOD) return 0;
    if (code < CODE_PARITY) return tag == numbered_tag(seq, code >= CODE_FILLER);
    if (code == CODE_PARITY) return tag == numbered_tag(seq, 0);
    return 0;
  endfunction

  function automatic bit tag_is_data(bit [19:0] tag);
    return tag_code(tag) < CODE_FILLER;
  endfunction

  function automatic bit tag_is_filler(bit [19:0] tag);
    return tag_code(tag) >= CODE_FILLER && tag_code(tag) < CODE_PARITY;
  endfunction

  // Codeword

  class codeword;
    bit [511:0] beat [10];
    bit [19:0] tag;
    bit [19:0] sent_tag;
    bit uncorrectable;
    bit impaired;
    bit decides_nak;
    int id;
    longint cycle;
    // For an answer (restart_ack = 1), the receiver's port reset whose announcement the sender
    // had taken when it sent the answer, or -1. For an announcement from the block, the block's
    // port reset that it follows.
    int answers_reset;
    int announces_reset;

    function new();
      foreach (beat[i]) beat[i] = '0;
      tag = '0;
      sent_tag = '0;
      uncorrectable = 0;
      impaired = 0;
      decides_nak = 0;
      id = -1;
      cycle = 0;
      answers_reset = -1;
      announces_reset = -1;
    endfunction

    function codeword clone();
      codeword copy;
      copy = new();
      copy.beat = beat;
      copy.tag = tag;
      copy.sent_tag = sent_tag;
      copy.uncorrectable = uncorrectable;
      copy.impaired = impaired;
      copy.decides_nak = decides_nak;
      copy.id = id;
      copy.answers_reset = answers_reset;
      copy.announces_reset = announces_reset;
      copy.cycle = cycle;
      return copy;
    endfunction

    // Beats 0 to 8 and beat 9 above the CRC field
    function bit same_payload(codeword other);
      for (int i = 0; i < 9; i++)
        if (beat[i] != other.beat[i]) return 0;
      return beat[9][511:32] == other.beat[9][511:32];
    endfunction

    function bit same_content(codeword other);
      return beat == other.beat && tag == other.tag;
    endfunction

    function bit payload_zero();
      for (int i = 0; i < 9; i++)
        if (beat[i] != '0) return 0;
      return beat[9][511:32] == '0;
    endfunction
  endclass

  // CRC-32, polynomial 04C11DB7, MSB first, no reflection, no final XOR

  bit [31:0] crc_table [256];
  bit crc_table_ready = 0;

  function automatic void crc_table_build();
    bit [31:0] value;
    for (int n = 0; n < 256; n++) begin
      value = 32'(n) << 24;
      for (int k = 0; k < 8; k++)
        value = value[31] ? ((value << 1) ^ 32'h04C11DB7) : (value << 1);
      crc_table[n] = value;
    end
    crc_table_ready = 1;
  endfunction

  function automatic bit [31:0] codeword_crc(codeword w, bit [19:0] tag);
    bit [31:0] crc;
    bit [511:0] data;
    bit [7:0] index;
    if (!crc_table_ready) crc_table_build();
    crc = 32'hFFFFFFFF;
    for (int b = 0; b < 10; b++) begin
      data = w.beat[b];
      if (b == 9) data[31:0] = {12'h000, tag};
      for (int k = 63; k >= 0; k--) begin
        index = crc[31:24] ^ data[8 * k +: 8];
        crc = (crc << 8) ^ crc_table[index];
      end
    end
    return crc;
  endfunction

  function automatic bit crc_good(codeword w);
    return w.beat[9][31:0] == codeword_crc(w, w.tag);
  endfunction

  function automatic void frame(codeword w, bit [19:0] tag);
    w.tag = tag;
    w.beat[9][31:0] = codeword_crc(w, tag);
  endfunction

  // Control codewords

  typedef struct packed {
    bit [12:0] ack;
    bit [3:0] nak_count;
    bit restart_req;
    bit restart_ack;
    bit epoch;
    bit peer_epoch;
    bit [12:0] base;
  } control_t;

  function automatic codeword control_codeword(control_t fields);
    codeword w;
    w = new();
    w.beat[0][12:0] = fields.ack;
    w.beat[0][16:13] = fields.nak_count;
    w.beat[0][17] = fields.restart_req;
    w.beat[0][18] = fields.restart_ack;
    w.beat[0][19] = fields.epoch;
    w.beat[0][20] = fields.peer_epoch;
    w.beat[0][44:32] = fields.base;
    frame(w, control_tag());
    return w;
  endfunction

  function automatic control_t control_fields(codeword w);
    control_t fields;
    fields.ack = w.beat[0][12:0];
    fields.nak_count = w.beat[0][16:13];
    fields.restart_req = w.beat[0][17];
    fields.restart_ack = w.beat[0][18];
    fields.epoch = w.beat[0][19];
    fields.peer_epoch = w.beat[0][20];
    fields.base = w.beat[0][44:32];
    return fields;
  endfunction

  // Every bit outside the fields must be zero
  function automatic bit control_well_formed(codeword w);
    bit [511:0] rest;
    rest = w.beat[0];
    rest[20:0] = '0;
    rest[44:32] = '0;
    if (rest != '0) return 0;
    for (int b = 1; b < 9; b++)
      if (w.beat[b] != '0) return 0;
    if (w.beat[9][511:32] != '0) return 0;
    if (w.beat[0][12:0] >= SEQ_MOD || w.beat[0][44:32] >= SEQ_MOD) return 0;
    return w.tag == control_tag() && crc_good(w);
  endfunction

  // Restart epoch

  // Cycles after a reset of both domains in which no restart answer counts
  localparam int QUIET_CYCLES = 4095;

  // Cycle numbers are the bench's. An arrival's last beat is the cycle in which the bench drives
  // it on pcs_rx, and a control codeword on pcs_tx is judged in the cycle of its first beat. The
  // block decodes an arrival in 5 cycles, a restart of its receive state takes 3 more, and it
  // decides a codeword 7 cycles ahead of its start. A control codeword that starts up to
  // TAKE_BEFORE cycles after an arrival's last beat therefore shows the state before the
  // arrival, and one that starts TAKE_AFTER cycles or more after it shows the state after it.
  localparam int TAKE_BEFORE = 10;
  localparam int TAKE_AFTER = 17;
  // A port reset that starts more than EFFECT_LAST cycles after an arrival's last beat comes
  // after the block took it, and one that starts EFFECT_FIRST cycles or less after it cuts it off
  localparam int EFFECT_FIRST = 4;
  localparam int EFFECT_LAST = 10;
  // The quiet time ends within three clk_port edges of its nominal end, and an answer is taken
  // 5 to 9 cycles after its last beat
  localparam int QUIET_EARLY = 14;
  localparam int QUIET_LATE = 2;
  // An arrival whose beat 0 comes within this many cycles of the end of a port reset may be
  // missed, as the reset synchronizer lets go two edges after the pin rises
  localparam int RELEASE_DOUBT = 4;
  // Rule 3 requests: the requested control codeword starts within the NAK bound of the arrival's
  // last beat (16 cycles, not counting cycles with pcs_tx busy or not ready). Leaving restarting
  // is a restart of the receive state, which takes 3 cycles more.
  localparam int REQUEST_BOUND = 16;
  localparam int LEAVE_BOUND = 19;

  typedef struct packed {
    bit epoch;
    bit confirmed;
    bit restarting;
    // Has not yet taken the answer whose window is open
    bit waiting;
  } epoch_state_t;

  typedef struct {
    longint last_beat;
    bit value;
    bit doubtful;
    bit open;
  } epoch_arrival_t;

  typedef enum int {DUE_FLIP, DUE_LEAVE, DUE_PEER} epoch_due_t;

  typedef struct {
    epoch_due_t kind;
    bit value;
    longint last_beat;
    longint deadline;
  } epoch_watch_t;

  // The restart epoch of one block as the specification gives it, with its confirmed flag and
  // quiet time, and the peer_epoch that it returns. The bench knows the cycle in which the block
  // takes an arrival, and the one in which its quiet time ends, only to within a few cycles, so
  // the model keeps every state that the rule allows under those doubts and drops each one that
  // a control codeword on pcs_tx rules out. A codeword that no state allows is an error.
  class epoch_model;
    string name;
    epoch_state_t states[$];
    epoch_arrival_t answers[$];
    epoch_arrival_t announcements[$];
    epoch_arrival_t releases[$];
    // peer_epoch values that the block may send
    bit [1:0] peer_epochs;
    bit peer_restarting;
    bit peer_known;
    bit announced;
    bit in_reset;
    longint port_up;
    bit quiet_known;
    longint quiet_start;
    longint quiet_end;
    epoch_watch_t watches[$];
    string errors[$];
    int checks;
    int flips;
    int doubts;
    int watches_met;

    function new(string name);
      this.name = name;
      checks = 0;
      flips = 0;
      doubts = 0;
      watches_met = 0;
      in_reset = 1;
      port_up = 0;
      quiet_start = 0;
      quiet_end = 0;
      clear();
    endfunction

    function string state_text(epoch_state_t list[$]);
      string text;
      text = "";
      foreach (list[k])
        text = {text, $sformatf("%s(epoch %0b, %s, %s)", k == 0 ? "" : " or ", list[k].epoch,
                                list[k].confirmed ? "confirmed" : "unconfirmed",
                                list[k].restarting ? "restarting" : "not restarting")};
      return text;
    endfunction

    function void add_state(epoch_state_t state);
      foreach (states[k])
        if (states[k] == state) return;
      states.push_back(state);
    endfunction

    // Step 2 of the handshake, or the confirming flip
    function epoch_state_t take_answer(epoch_state_t state, bit peer_epoch);
      epoch_state_t next;
      next = state;
      next.waiting = 0;
      if (!state.restarting || peer_epoch != state.epoch) return next;
      if (state.confirmed) begin
        next.restarting = 0;
      end else begin
        next.epoch = !state.epoch;
        next.confirmed = 1;
      end
      return next;
    endfunction

    // Every state may or may not have taken the answer
    function void answer_either(bit peer_epoch);
      epoch_state_t previous[$];
      previous = states;
      states.delete();
      foreach (previous[k]) begin
        add_state(take_answer(previous[k], peer_epoch));
        previous[k].waiting = 0;
        add_state(previous[k]);
      end
    endfunction

    // Reset of both domains: epoch 0, unconfirmed, and a quiet time once the clear ends
    function void clear();
      states.delete();
      states.push_back('{epoch: 0, confirmed: 0, restarting: 1, waiting: 0});
      answers.delete();
      announcements.delete();
      releases.delete();
      watches.delete();
      peer_epochs = 2'b01;
      peer_restarting = 0;
      peer_known = 1;
      announced = 0;
      quiet_known = 0;
    endfunction

    // The clear ends at the first release of either reset, so the bench calls this at the
    // earlier of two clk_port edges: the one that samples port_rst_n high, and the first one
    // after the hclk edge that samples ahb_hresetn high. Each synchronizer ends the clear two
    // edges later, or three when its first sample is metastable.
    function void quiet_from(longint start);
      quiet_known = 1;
      quiet_start = start;
      quiet_end = start + QUIET_CYCLES;
    endfunction

    function void announcement_started();
      announced = 1;
    endfunction

    // A port reset starts in cycle now. Answers that the block had taken count, those that the
    // reset cut off don't, and those in between may have gone either way.
    function void port_reset(longint now);
      epoch_state_t previous[$];
      foreach (answers[k]) begin
        if (answers[k].open) begin
          close_answer(k);
        end else if (answers[k].last_beat + EFFECT_FIRST < now) begin
          doubts++;
          answer_either(answers[k].value);
        end
      end
      answers.delete();
      announcements.delete();
      releases.delete();
      watches.delete();
      previous = states;
      states.delete();
      foreach (previous[k]) begin
        if (!previous[k].restarting) begin
          previous[k].epoch = !previous[k].epoch;
          previous[k].confirmed = 1;
        end else if (announced) begin
          previous[k].confirmed = 0;
        end
        previous[k].restarting = 1;
        previous[k].waiting = 0;
        add_state(previous[k]);
      end
      announced = 0;
      peer_epochs = 2'b01;
      peer_restarting = 0;
      peer_known = 1;
      in_reset = 1;
    endfunction

    function void port_release(longint now);
      in_reset = 0;
      port_up = now;
    endfunction

    // A good control codeword whose last beat is on pcs_rx in cycle last_beat
    function void arrival(control_t fields, longint last_beat);
      bit doubtful;
      if (in_reset || last_beat - 9 < port_up) return;
      doubtful = last_beat - 9 < port_up + RELEASE_DOUBT;
      if (fields.restart_req)
        announcements.push_back('{last_beat: last_beat, value: fields.epoch, doubtful: doubtful, open: 0});
      else
        releases.push_back('{last_beat: last_beat, value: 0, doubtful: doubtful, open: 0});
      if (!fields.restart_ack || !quiet_known || last_beat < quiet_end - QUIET_EARLY) return;
      if (last_beat < quiet_end + QUIET_LATE) doubtful = 1;
      answers.push_back('{last_beat: last_beat, value: fields.peer_epoch, doubtful: doubtful, open: 0});
    endfunction

    function void watch(epoch_due_t kind, bit value, longint last_beat);
      watches.push_back('{kind: kind, value: value, last_beat: last_beat,
                          deadline: last_beat + (kind == DUE_LEAVE ? LEAVE_BOUND : REQUEST_BOUND)});
    endfunction

    // From here on a control codeword may show the answer taken
    function void open_answer(int index);
      epoch_state_t previous[$];
      epoch_state_t taken;
      bit value;
      bit flip;
      bit leave;
      value = answers[index].value;
      answers[index].open = 1;
      flip = !answers[index].doubtful;
      leave = !answers[index].doubtful;
      if (answers[index].doubtful) doubts++;
      foreach (states[k]) begin
        if (!(states[k].restarting && !states[k].confirmed && states[k].epoch == value)) flip = 0;
        if (!(states[k].restarting && states[k].confirmed && states[k].epoch == value)) leave = 0;
      end
      if (flip) begin
        flips++;
        watch(DUE_FLIP, !value, answers[index].last_beat);
      end
      if (leave) watch(DUE_LEAVE, 0, answers[index].last_beat);
      previous = states;
      states.delete();
      foreach (previous[k]) begin
        taken = take_answer(previous[k], value);
        if (taken == previous[k]) begin
          add_state(previous[k]);
        end else begin
          add_state(taken);
          previous[k].waiting = 1;
          add_state(previous[k]);
        end
      end
    endfunction

    // From here on a control codeword must show the answer taken, unless it may have been ignored
    function void close_answer(int index);
      epoch_state_t previous[$];
      previous = states;
      states.delete();
      foreach (previous[k]) begin
        if (previous[k].waiting && !answers[index].doubtful) previous[k] = take_answer(previous[k], answers[index].value);
        previous[k].waiting = 0;
        add_state(previous[k]);
      end
    endfunction

    function void open_announcement(int index);
      bit [1:0] settled;
      bit value;
      value = announcements[index].value;
      announcements[index].open = 1;
      settled = peer_epochs;
      peer_epochs[value] = 1;
      if (announcements[index].doubtful) begin
        doubts++;
        return;
      end
      // Rule 3: restart_ack changes, or the peer_epoch changes while peer-restarting
      if (peer_known && (!peer_restarting || settled == (2'b10 >> value)))
        watch(DUE_PEER, value, announcements[index].last_beat);
    endfunction

    function void close_announcement(int index);
      if (announcements[index].doubtful) begin
        peer_known = 0;
        return;
      end
      peer_epochs = 2'b01 << announcements[index].value;
      peer_restarting = 1;
      peer_known = 1;
    endfunction

    // Once a cycle, before the control codewords that start in cycle now are judged
    function void step(longint now);
      while (answers.size() > 0 && answers[0].open && now >= answers[0].last_beat + TAKE_AFTER) begin
        close_answer(0);
        void'(answers.pop_front());
      end
      if (answers.size() > 0 && !answers[0].open && now > answers[0].last_beat + TAKE_BEFORE) open_answer(0);
      while (announcements.size() > 0 && announcements[0].open && now >= announcements[0].last_beat + TAKE_AFTER) begin
        close_announcement(0);
        void'(announcements.pop_front());
      end
      if (announcements.size() > 0 && !announcements[0].open && now > announcements[0].last_beat + TAKE_BEFORE)
        open_announcement(0);
      while (releases.size() > 0 && now >= releases[0].last_beat + TAKE_AFTER) begin
        if (releases[0].doubtful) begin
          peer_known = 0;
        end else begin
          peer_restarting = 0;
          peer_known = 1;
        end
        void'(releases.pop_front());
      end
    endfunction

    // Once a cycle after step. busy is set when pcs_tx carried a beat or was not ready 8 cycles
    // before, which moves the deadline of a requested control codeword.
    function void watch_step(longint now, bit busy);
      int index;
      index = 0;
      while (index < watches.size()) begin
        if (busy && now > watches[index].last_beat) watches[index].deadline++;
        if (now > watches[index].deadline) begin
          case (watches[index].kind)
            DUE_FLIP: errors.push_back($sformatf("%s: no control codeword with the flipped epoch %0b on pcs_tx by cycle %0d, after the answer that returned the unconfirmed epoch (last beat in cycle %0d)",
                                                 name, watches[index].value, watches[index].deadline, watches[index].last_beat));
            DUE_LEAVE: errors.push_back($sformatf("%s: no control codeword with restart_req = 0 on pcs_tx by cycle %0d, after the answer that ends the restart (last beat in cycle %0d)",
                                                  name, watches[index].deadline, watches[index].last_beat));
            default: errors.push_back($sformatf("%s: no answer with peer_epoch %0b on pcs_tx by cycle %0d, after the announcement that brought it (last beat in cycle %0d)",
                                                name, watches[index].value, watches[index].deadline, watches[index].last_beat));
          endcase
          watches.delete(index);
        end else begin
          index++;
        end
      end
    endfunction

    // A control codeword whose first beat is on pcs_tx in cycle now
    function void observe(control_t fields, longint now);
      epoch_state_t previous[$];
      int index;
      checks++;
      index = 0;
      while (index < watches.size()) begin
        if (now > watches[index].last_beat + TAKE_BEFORE &&
            ((watches[index].kind == DUE_FLIP && fields.epoch == watches[index].value) ||
             (watches[index].kind == DUE_LEAVE && !fields.restart_req) ||
             (watches[index].kind == DUE_PEER && fields.restart_ack && fields.peer_epoch == watches[index].value))) begin
          watches_met++;
          watches.delete(index);
        end else begin
          index++;
        end
      end
      if (!peer_epochs[fields.peer_epoch])
        errors.push_back($sformatf("%s: control codeword in cycle %0d carries peer_epoch %0b, but the last announcement taken since the block's reset carries %0b",
                                   name, now, fields.peer_epoch, !fields.peer_epoch));
      previous = states;
      states.delete();
      foreach (previous[k])
        if (previous[k].epoch == fields.epoch && previous[k].restarting == fields.restart_req) states.push_back(previous[k]);
      if (states.size() == 0) begin
        errors.push_back($sformatf("%s: control codeword in cycle %0d carries epoch %0b and restart_req %0b, but the restart epoch rule gives %s",
                                   name, now, fields.epoch, fields.restart_req, state_text(previous)));
        states.push_back('{epoch: fields.epoch, confirmed: 0, restarting: fields.restart_req, waiting: 0});
        states.push_back('{epoch: fields.epoch, confirmed: 1, restarting: fields.restart_req, waiting: 0});
      end
    endfunction
  endclass

  // Payloads

  function automatic bit [63:0] random_next(ref bit [63:0] state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  // Beat 0 [31:0] carries the index, beat 9 [31:0] carries junk that the framer must replace
  function automatic codeword random_payload(ref bit [63:0] state, input int index);
    codeword w;
    w = new();
    for (int b = 0; b < 10; b++)
      for (int k = 0; k < 8; k++)
        w.beat[b][64 * k +: 64] = random_next(state);
    w.beat[0][31:0] = index;
    w.id = index;
    return w;
  endfunction

  function automatic codeword filler_codeword(int seq);
    codeword w;
    w = new();
    frame(w, numbered_tag(seq, 1));
    return w;
  endfunction

  // Scoreboard: every codeword offered is delivered once, in order

  class board_entry;
    codeword payload;
    bit framed;
    bit optional;
    bit [19:0] tag;
    function new(codeword payload);
      this.payload = payload;
      framed = 0;
      optional = 0;
      tag = '0;
    endfunction
  endclass

  class scoreboard;
    string name;
    board_entry entries[$];
    int frame_next;
    int deliver_next;
    int delivered;
    int redelivered;
    string last_error;

    function new(string name);
      this.name = name;
      frame_next = 0;
      deliver_next = 0;
      delivered = 0;
      redelivered = 0;
      last_error = "";
    endfunction

    function void offer(codeword payload);
      board_entry entry;
      entry = new(payload);
      entries.push_back(entry);
    endfunction

    // A new data codeword seen on the line must be the next one offered
    function bit frame_check(codeword w);
      if (frame_next >= entries.size()) begin
        last_error = $sformatf("%s: data codeword seq %0d was never offered", name, tag_seq(w.tag));
        return 0;
      end
      if (!entries[frame_next].payload.same_payload(w)) begin
        last_error = $sformatf("%s: data codeword seq %0d carries payload %0d, expected %0d",
                               name, tag_seq(w.tag), w.beat[0][31:0], entries[frame_next].payload.id);
        return 0;
      end
      entries[frame_next].framed = 1;
      entries[frame_next].tag = w.tag;
      frame_next++;
      return 1;
    endfunction

    function bit deliver_check(codeword w);
      int index;
      index = deliver_next;
      while (index < entries.size() && entries[index].optional &&
             !(entries[index].framed && entries[index].payload.same_payload(w) && entries[index].tag == w.tag))
        index++;
      if (index >= entries.size() || !entries[index].framed) begin
        last_error = $sformatf("%s: delivered codeword seq %0d payload %0d was not expected (next %0d)",
                               name, tag_seq(w.tag), w.beat[0][31:0],
                               deliver_next < entries.size() ? entries[deliver_next].payload.id : -1);
        return 0;
      end
      if (!entries[index].payload.same_payload(w) || entries[index].tag != w.tag) begin
        last_error = $sformatf("%s: delivered seq %0d payload %0d tag %05h, expected seq %0d payload %0d tag %05h",
                               name, tag_seq(w.tag), w.beat[0][31:0], w.tag, tag_seq(entries[index].tag),
                               entries[index].payload.id, entries[index].tag);
        return 0;
      end
      deliver_next = index + 1;
      delivered++;
      return 1;
    endfunction

    // A codeword that must be delivered as it stands, tag included
    function void expect_framed(codeword w);
      board_entry entry;
      entry = new(w);
      entry.framed = 1;
      entry.tag = w.tag;
      entries.push_back(entry);
      frame_next = entries.size();
    endfunction

    // Codewords not yet delivered are lost
    function void drop_pending();
      while (entries.size() > deliver_next) void'(entries.pop_back());
      frame_next = entries.size();
    endfunction

    // Codewords not yet delivered may be delivered or lost, but only in order
    function void pending_optional();
      for (int i = deliver_next; i < entries.size(); i++) entries[i].optional = 1;
      frame_next = entries.size();
    endfunction

    // Delivery starts again at the first data codeword at or after seq base
    function void rewind(int base);
      int index;
      index = deliver_next;
      while (index > 0 && entries[index - 1].framed &&
             seq_distance(tag_seq(entries[index - 1].tag), base) < SEQ_MOD / 2)
        index--;
      redelivered += deliver_next - index;
      deliver_next = index;
    endfunction

    function int pending();
      int count;
      count = 0;
      for (int i = deliver_next; i < entries.size(); i++)
        if (!entries[i].optional) count++;
      return count;
    endfunction
  endclass

  // Line with delay and impairments

  typedef enum int {ACTION_ERASE, ACTION_FLIP, ACTION_TAG, ACTION_DROP, ACTION_WATCH} action_t;

  class line_rule;
    bit control;
    int seq;
    int occurrence;
    action_t action;
    bit [19:0] new_tag;
    int flip_beat;
    int flip_bit;
    bit new_nak_only;
    bit restart_clear_only;
    int remaining;
    longint from_cycle;
    longint to_cycle;
    bit decides_nak;
    int hits;

    function new();
      control = 0;
      seq = 0;
      occurrence = 1;
      action = ACTION_ERASE;
      new_tag = '0;
      flip_beat = 0;
      flip_bit = 0;
      new_nak_only = 0;
      restart_clear_only = 0;
      remaining = -1;
      from_cycle = 0;
      to_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
      decides_nak = 0;
      hits = 0;
    endfunction
  endclass

  class line_model;
    string name;
    int delay;
    line_rule rules[$];
    int sent[int];
    codeword queue[$];
    int last_nak_count;
    int impaired;

    function new(string name, int delay);
      this.name = name;
      this.delay = delay;
      last_nak_count = -1;
      impaired = 0;
    endfunction

    function void forget();
      sent.delete();
      last_nak_count = -1;
    endfunction

    function line_rule erase(int seq, int occurrence = 1);
      line_rule rule;
      rule = new();
      rule.seq = seq;
      rule.occurrence = occurrence;
      rule.action = ACTION_ERASE;
      rules.push_back(rule);
      return rule;
    endfunction

    function line_rule flip(int seq, int flip_beat, int flip_bit, int occurrence = 1);
      line_rule rule;
      rule = erase(seq, occurrence);
      rule.action = ACTION_FLIP;
      rule.flip_beat = flip_beat;
      rule.flip_bit = flip_bit;
      return rule;
    endfunction

    function line_rule retag(int seq, bit [19:0] new_tag, int occurrence = 1);
      line_rule rule;
      rule = erase(seq, occurrence);
      rule.action = ACTION_TAG;
      rule.new_tag = new_tag;
      return rule;
    endfunction

    // Taken off the line without an erasure, so only the sequence gap shows the loss
    function line_rule drop(int seq, int occurrence = 1);
      line_rule rule;
      rule = erase(seq, occurrence);
      rule.action = ACTION_DROP;
      return rule;
    endfunction

    function line_rule watch(int seq, int occurrence = 1);
      line_rule rule;
      rule = erase(seq, occurrence);
      rule.action = ACTION_WATCH;
      rule.decides_nak = 1;
      return rule;
    endfunction

    function line_rule erase_control(bit new_nak_only, int count, longint from_cycle, longint to_cycle);
      line_rule rule;
      rule = new();
      rule.control = 1;
      rule.action = ACTION_ERASE;
      rule.new_nak_only = new_nak_only;
      rule.remaining = count;
      rule.from_cycle = from_cycle;
      rule.to_cycle = to_cycle;
      rules.push_back(rule);
      return rule;
    endfunction

    // Every control codeword in the window taken off the line, without an erasure
    function line_rule drop_controls(longint from_cycle, longint to_cycle);
      line_rule rule;
      rule = erase_control(0, -1, from_cycle, to_cycle);
      rule.action = ACTION_DROP;
      return rule;
    endfunction

    function void apply(line_rule rule, codeword w);
      rule.hits++;
      if (rule.remaining > 0) rule.remaining--;
      if (rule.decides_nak) w.decides_nak = 1;
      case (rule.action)
        ACTION_ERASE: begin
          // The tag of an erased codeword is not trusted, so it is also damaged here
          w.uncorrectable = 1;
          w.tag[4:0] = w.tag[4:0] ^ 5'h05;
          w.beat[1] = ~w.beat[1];
          w.impaired = 1;
        end
        ACTION_FLIP: begin
          w.beat[rule.flip_beat][rule.flip_bit] = ~w.beat[rule.flip_beat][rule.flip_bit];
          w.impaired = 1;
        end
        ACTION_TAG: begin
          w.tag = rule.new_tag;
          w.impaired = 1;
        end
        default: ;
      endcase
    endfunction

    // Returns 0 when the codeword is dropped from the line
    function bit push(codeword w, longint now);
      bit is_control;
      bit drop;
      bit new_nak;
      int seq;
      int count;
      control_t fields;
      w.sent_tag = w.tag;
      is_control = tag_code(w.tag) == CODE_CONTROL;
      drop = 0;
      new_nak = 0;
      if (is_control) begin
        fields = control_fields(w);
        new_nak = last_nak_count >= 0 && int'(fields.nak_count) != last_nak_count;
        last_nak_count = fields.nak_count;
      end
      seq = tag_seq(w.tag);
      count = 0;
      if (!is_control) begin
        count = sent.exists(seq) ? sent[seq] + 1 : 1;
        sent[seq] = count;
      end
      foreach (rules[i]) begin
        if (rules[i].remaining == 0 || now < rules[i].from_cycle || now >= rules[i].to_cycle) continue;
        if (rules[i].control) begin
          if (!is_control || (rules[i].new_nak_only && !new_nak)) continue;
          if (rules[i].restart_clear_only && fields.restart_req) continue;
        end else begin
          if (is_control || rules[i].seq != seq) continue;
          if (rules[i].occurrence != 0 && rules[i].occurrence != count) continue;
        end
        if (rules[i].action == ACTION_DROP) begin
          drop = 1;
          rules[i].hits++;
          if (rules[i].remaining > 0) rules[i].remaining--;
        end else begin
          apply(rules[i], w);
        end
      end
      if (w.impaired) impaired++;
      if (drop) return 0;
      w.cycle = now + delay;
      queue.push_back(w);
      return 1;
    endfunction

    function codeword pop(longint now);
      if (queue.size() == 0 || queue[0].cycle > now) return null;
      return queue.pop_front();
    endfunction
  endclass

endpackage
