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
    // For an answer (restart_ack = 1) in the link testbench, the receiver's port reset whose
    // announcement the sender had taken when it sent the answer, or -1
    int answers_reset;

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
