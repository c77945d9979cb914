// Transmit framer. MAC codewords, fillers and control codewords share one input
// stage, a two-stage CRC and the beat register, which feeds both the replay
// buffer's prefix writes and the PCS output. The scheduler picks each codeword
// seven cycles before its first beat leaves on pcs_tx, so every start rests on
// the pcs_tx_ready sample of eight cycles before. It also keeps the sequence,
// acknowledge, freed-set and replay state, and drives the replay buffer's macro
// pins, XOR masks and output merge one cycle ahead.
module llr_tx_framer #(
  parameter integer INTERLEAVE_DEPTH = 3
) (
  input  wire         clk,
  input  wire         clk_framer,
  input  wire         rst,

  input  wire [511:0] mac_tx_data,
  input  wire         mac_tx_start,
  input  wire         mac_tx_valid,
  output reg          mac_tx_ready,

  input  wire         tx_enable,
  input  wire [7:0]   filler_timeout,
  input  wire [8:0]   first_set,

  input  wire         ctrl_request,
  input  wire [12:0]  ctrl_ack,
  input  wire [3:0]   ctrl_nak_count,
  input  wire         ctrl_restart_req,
  input  wire         ctrl_restart_ack,
  input  wire         ctrl_epoch,
  input  wire         ctrl_peer_epoch,
  output reg          ctrl_taken,
  input  wire         peer_ack_valid,
  input  wire [12:0]  peer_ack,
  input  wire         replay_request,
  input  wire [12:0]  replay_from,
  input  wire         tx_link_up,
  output reg  [12:0]  tx_base,
  output reg  [12:0]  tx_ack_point,
  output reg          tx_unacked,
  output reg          ev_replay_started,

  output reg          en_framer,
  output reg          en_replay0,
  output reg          en_replay1,

  input  wire         pcs_ready_q,
  output reg  [511:0] beat_data,
  output reg          bank0_ce,
  output reg          bank0_we,
  output reg  [7:0]   bank0_row,
  output reg          bank0_fold,
  output reg          bank0_mix,
  output reg          bank1_ce,
  output reg          bank1_we,
  output reg  [7:0]   bank1_row,
  output reg          bank1_fold,
  output reg          bank1_mix,
  output reg          merge_new,
  output reg          merge_bank0,
  output reg          merge_bank1,
  output reg          merge_start,
  output reg  [19:0]  merge_tag
);

  localparam integer DEPTH = INTERLEAVE_DEPTH;
  localparam integer SET_LEN = 9 * DEPTH;
  localparam integer SPAN_START = 7 * DEPTH;
  localparam integer SPAN_ROOM = 52 - 2 * DEPTH;

  localparam [12:0] SEQ_LAST = 13'd7343;
  localparam [13:0] SEQ_MOD = 14'd7344;
  localparam [13:0] SET_STEP = SET_LEN[13:0];
  localparam [12:0] SLOT_WINDOW = 13'd51;
  localparam [12:0] SPAN_WINDOW = SPAN_ROOM[12:0];
  localparam [5:0]  SLOT_LAST = 6'd50;
  localparam [5:0]  SLOT_COUNT = 6'd51;
  localparam [5:0]  SLOT_DEPTH = DEPTH[5:0];
  localparam [5:0]  SET_SIZE = SET_LEN[5:0];
  localparam [4:0]  INDEX_DEPTH = DEPTH[4:0];
  localparam [4:0]  INDEX_SPAN = SPAN_START[4:0];
  localparam [4:0]  INDEX_LAST = INDEX_DEPTH * 5'd9 - 5'd1;
  localparam [1:0]  GROUP_LAST = INDEX_DEPTH[1:0] - 2'd1;
  localparam [3:0]  POS_LAST = 4'd7;
  localparam [3:0]  POS_PARITY = 4'd8;
  localparam [3:0]  BEAT_LAST = 4'd9;
  localparam [4:0]  ACTIVITY_SPAN = 5'd16;
  localparam [4:0]  CODE_PARITY = 5'd16;
  localparam [4:0]  CODE_CONTROL = 5'd17;
  localparam [19:0] CONTROL_TAG = {CODE_CONTROL, 15'd0};

  function [12:0] seq_next;
    input [12:0] seq;
    begin
      if (seq == SEQ_LAST)
        seq_next = 13'd0;
      else
        seq_next = seq + 13'd1;
    end
  endfunction

  // (to - from) mod 7344
  function [12:0] seq_distance;
    input [12:0] to;
    input [12:0] from;
    begin
      if (to >= from)
        seq_distance = to - from;
      else
        seq_distance = to - from + SEQ_MOD[12:0];
    end
  endfunction

  // distance inside the window, which is at most 51; saturates beyond 63
  function [5:0] window_distance;
    input [12:0] to;
    input [12:0] from;
    reg [12:0] full;
    begin
      full = seq_distance(to, from);
      window_distance = full[5:0] | {6{|full[12:6]}};
    end
  endfunction

  // a is after b
  function seq_after;
    input [12:0] a;
    input [12:0] b;
    begin
      seq_after = (a != b) & (seq_distance(a, b) < 13'd3672);
    end
  endfunction

  function [12:0] seq_after_set;
    input [12:0] seq;
    reg [13:0] wide;
    begin
      wide = {1'b0, seq} + SET_STEP;
      if (wide >= SEQ_MOD)
        wide = wide - SEQ_MOD;
      seq_after_set = wide[12:0];
    end
  endfunction

  function [5:0] slot_next;
    input [5:0] slot;
    begin
      if (slot == SLOT_LAST)
        slot_next = 6'd0;
      else
        slot_next = slot + 6'd1;
    end
  endfunction

  // slot of the same group's previous codeword
  function [5:0] slot_back;
    input [5:0] slot;
    begin
      if (slot >= SLOT_DEPTH)
        slot_back = slot - SLOT_DEPTH;
      else
        slot_back = slot + SLOT_COUNT - SLOT_DEPTH;
    end
  endfunction

  function [7:0] slot_row;
    input [5:0] slot;
    begin
      slot_row = {slot, 2'b00} + {2'b00, slot};
    end
  endfunction

  function [4:0] set_index;
    input [3:0] pos;
    input [1:0] group;
    begin
      set_index = {1'b0, pos} * INDEX_DEPTH + {3'b000, group};
    end
  endfunction

  // {position, group} of the following sequence
  function [5:0] place_next;
    input [3:0] pos;
    input [1:0] group;
    begin
      if (group != GROUP_LAST)
        place_next = {pos, group + 2'd1};
      else if (pos == POS_PARITY)
        place_next = 6'd0;
      else
        place_next = {pos + 4'd1, 2'd0};
    end
  endfunction

  function [5:0] place_of;
    input [4:0] index;
    reg [4:0] rest;
    reg [3:0] pos;
    integer step;
    begin
      rest = index;
      pos = 4'd0;
      for (step = 0; step < 8; step = step + 1) begin
        if (rest >= INDEX_DEPTH) begin
          rest = rest - INDEX_DEPTH;
          pos = pos + 4'd1;
        end
      end
      place_of = {pos, rest[1:0]};
    end
  endfunction

  // set index of a distance of at most 51 from a set start
  function [4:0] index_of;
    input [5:0] distance;
    reg [5:0] rest;
    begin
      rest = distance;
      if (rest >= SET_SIZE + SET_SIZE)
        rest = rest - SET_SIZE - SET_SIZE;
      if (rest >= SET_SIZE)
        rest = rest - SET_SIZE;
      index_of = rest[4:0];
    end
  endfunction

  function [7:0] fold_by_256;
    input [12:0] seq;
    reg [8:0] sum;
    begin
      sum = {4'd0, seq[12:8]} + {1'b0, seq[7:0]};
      fold_by_256 = sum[7:0] + {7'd0, sum[8]};
    end
  endfunction

  // 256 = 1 mod 51, so a folded value keeps its residue
  function [5:0] reduce_51;
    input [7:0] value;
    reg [7:0] rest;
    begin
      rest = value;
      if (rest >= 8'd204)
        rest = rest - 8'd204;
      if (rest >= 8'd102)
        rest = rest - 8'd102;
      if (rest >= 8'd51)
        rest = rest - 8'd51;
      reduce_51 = rest[5:0];
    end
  endfunction

  reg          awake;
  reg  [1:0]   init_count;
  reg  [12:0]  first_seq;
  reg  [7:0]   first_fold;
  reg  [5:0]   first_slot;

  reg  [511:0] in_data;
  reg          in_start;
  reg          in_valid;
  reg          in_ready;
  reg          in_open;
  reg  [3:0]   beats_left;

  reg  [12:0]  next_seq;
  reg  [5:0]   next_slot;
  reg  [7:0]   next_row;
  reg  [7:0]   next_prev_row;
  reg  [3:0]   next_pos;
  reg  [1:0]   next_group;
  reg  [50:0]  filler_slot;
  reg          filler_mode;
  reg  [7:0]   silence;
  reg          slot_free;
  reg          span_free;
  reg          link_q;
  reg          restart_replay;
  reg  [4:0]   last_index;
  reg          control_hold;
  reg  [3:0]   busy_count;
  reg  [4:0]   activity;

  reg          peer_ack_valid_q;
  reg  [12:0]  peer_ack_q;

  reg          replay_request_q;
  reg  [12:0]  replay_from_q;
  reg          prep_valid;
  reg  [12:0]  prep_seq;
  reg  [5:0]   prep_distance;
  reg  [5:0]   prep_behind;
  reg  [5:0]   prep_slot_ref;
  reg          index_valid;
  reg  [12:0]  index_seq;
  reg  [4:0]   index_value;
  reg  [5:0]   index_slot;
  reg          replay_pending;
  reg  [12:0]  pending_seq;
  reg  [5:0]   pending_slot;
  reg  [3:0]   pending_pos;
  reg  [1:0]   pending_group;
  reg  [4:0]   pending_last;
  reg          replay_active;
  reg  [12:0]  replay_seq;
  reg  [5:0]   replay_slot;
  reg  [3:0]   replay_pos;
  reg  [1:0]   replay_group;

  reg  [12:0]  track_seq;
  reg  [5:0]   track_distance;
  reg  [5:0]   track_behind;
  reg  [5:0]   track_slot_ref;
  reg  [12:0]  locate_seq;
  reg  [4:0]   locate_index;
  reg  [5:0]   locate_slot;
  reg  [12:0]  ack_seq;
  reg  [5:0]   ack_slot;
  reg  [3:0]   ack_pos;
  reg  [1:0]   ack_group;
  reg  [4:0]   ack_last;
  reg          ack_ahead;
  reg          ack_ahead_pending;
  reg          ack_stale;

  reg          inject_pick;
  reg          inject_pick_control;
  reg          inject_start;
  reg          inject_control;
  reg          zero_run;
  reg  [7:0]   zero_select;
  reg          low_pass;
  reg  [44:0]  low_override;
  reg  [12:0]  field_ack;
  reg  [3:0]   field_nak_count;
  reg          field_restart_req;
  reg          field_restart_ack;
  reg          field_epoch;
  reg          field_peer_epoch;
  reg  [12:0]  field_base;

  reg  [3:0]   src_beat;
  reg  [19:0]  cw_tag;
  reg          cw_numbered;
  reg          cw_has_prev;
  reg  [7:0]   cw_row;
  reg  [7:0]   cw_prev_row;

  reg  [511:0] d1_data;
  reg          d1_valid;
  reg  [3:0]   d1_beat;
  reg  [19:0]  d1_tag;
  reg          d1_numbered;
  reg          d1_has_prev;
  reg  [7:0]   d1_row;
  reg  [511:0] d2_data;
  reg          d2_nine;

  reg          r0_valid;
  reg  [3:0]   r0_beat;
  reg          r0_two;
  reg  [7:0]   r0_lead_row;
  reg  [7:0]   r0_final_row;
  reg  [19:0]  r0_tag;
  reg          r1_valid;
  reg  [3:0]   r1_beat;
  reg          r1_two;
  reg  [7:0]   r1_final_row;
  reg  [19:0]  r1_tag;
  reg          r2_valid;
  reg  [3:0]   r2_beat;
  reg          r2_two;
  reg  [19:0]  r2_tag;

  wire         crc_valid;
  wire [31:0]  crc_value;

  // MAC codeword accounting
  wire take = in_valid & in_start & in_ready & ~in_open;
  wire open_now = take | (beats_left != 4'd0);
  wire open_more = take | (beats_left > 4'd1);
  wire offered = mac_tx_ready & ~open_now;
  wire start_now = mac_tx_valid & mac_tx_start & mac_tx_ready & ~open_now;

  // Scheduler. Placement is waived while the link is down, because the peer then
  // takes its receive state from our base and we replay from a set start.
  wire settled = awake & (init_count == 2'd0);
  wire boundary = settled & (busy_count == 4'd0) & ~take & ~offered;
  wire place_ok = (last_index < INDEX_SPAN) | (last_index == INDEX_LAST) | ~link_q | restart_replay;
  wire span_open = ~place_ok;

  // An acknowledge that overtakes the replay point moves the replay up to it
  // (pick_skip), since the sets below it may be freed. Replay picks wait until
  // the acknowledge point's slot and place have caught up (track_ready), and so
  // do control codewords while replayed codewords remain, because the skip
  // changes the index that places them. The lower choices wait with a control
  // codeword held back this way (control_due), so that it still goes first.
  wire track_ready = (ack_seq == tx_ack_point) & ~ack_stale;

  wire replay_wait = replay_request_q | prep_valid | index_valid | replay_pending;
  wire replay_more = replay_active & (replay_seq != next_seq);
  wire skip_due = replay_more & (ack_ahead | ~track_ready);

  // A replay asked for inside the span starts only after the set's last parity,
  // because a jump back would let the peer count a replayed or erased codeword
  // as the parity. The set is closed first, its data positions with fillers.
  wire replay_close = replay_wait & span_open;
  wire data_phase = (next_pos != POS_PARITY);
  wire set_open = data_phase & ((next_pos != 4'd0) | (next_group != 2'd0));

  // The codeword at index 7D opens the span where no control codeword may go,
  // so it is admitted only when the set's last parity fits the window as well
  // (span_free). Later codewords of the set then always have a slot, and the
  // framer never waits for one with control codewords shut out.
  wire span_entry = (next_pos == POS_LAST) & (next_group == 2'd0);
  wire span_inside = (next_pos == POS_LAST) & (next_group != 2'd0);
  wire room = span_entry ? span_free : (span_inside | slot_free);
  wire parity_want = link_q & ~data_phase;
  wire filler_want = link_q & set_open & room & (filler_mode | replay_close | ~tx_enable | (silence >= filler_timeout));
  wire data_want = link_q & tx_enable & data_phase & ~filler_mode & room;

  // After a control codeword, a second one waits while a replayed codeword, a
  // parity or a filler waits, until a numbered codeword goes (control_hold). A MAC
  // codeword never holds control back.
  wire numbered_waiting = replay_wait | replay_more | parity_want | filler_want;
  wire control_due = ctrl_request & place_ok & ~(control_hold & numbered_waiting);
  wire control_first = control_due & ~skip_due;
  wire numbered_clear = ~control_due & (~replay_wait | span_open);
  wire lower_clear = numbered_clear & ~replay_more;

  // Arming a replay spends one cycle without a codeword. A replayed data
  // codeword reads a bank one cycle earlier than a new codeword writes it, and
  // the gap keeps it clear of the previous codeword's last prefix writes.
  wire pick_control = boundary & pcs_ready_q & control_first;
  wire pick_arm = boundary & track_ready & replay_pending & ~span_open & ~pick_control;
  wire pick_skip = boundary & track_ready & replay_active & ack_ahead & ~pick_arm;
  wire pick_replay = boundary & pcs_ready_q & track_ready & numbered_clear & replay_more & ~ack_ahead;
  wire pick_parity = boundary & pcs_ready_q & lower_clear & parity_want;
  wire pick_filler = boundary & pcs_ready_q & lower_clear & ~parity_want & filler_want;
  wire offer_new = boundary & pcs_ready_q & lower_clear & ~parity_want & ~filler_want & data_want;
  wire offer_more = settled & offered & pcs_ready_q & lower_clear & ~filler_want & data_want;
  wire offer = offer_new | offer_more;
  wire pick_inject = pick_control | pick_filler;
  wire pick_read = pick_replay | pick_parity;

  // start of a codeword at the input stage
  wire src_first = take | inject_start;
  wire src_valid = src_first | (src_beat != 4'd0);
  wire src_last = src_valid & (src_beat == BEAT_LAST);
  wire beat8 = (src_beat == 4'd8);
  wire start_control = inject_start & inject_control;
  wire start_filler = inject_start & ~inject_control;
  wire start_numbered = take | start_filler;
  wire [19:0] start_tag = start_control ? CONTROL_TAG : {1'b0, start_filler, next_pos[2:0], next_group, next_seq};
  wire [19:0] src_tag = src_first ? start_tag : cw_tag;
  wire src_numbered = src_first ? start_numbered : cw_numbered;
  wire src_has_prev = src_first ? (start_numbered & (next_pos != 4'd0)) : cw_has_prev;
  wire [7:0] src_row = src_first ? next_row : cw_row;
  wire [7:0] src_prev_row = src_first ? next_prev_row : cw_prev_row;
  wire [5:0] next_place = place_next(next_pos, next_group);

  // read job of a parity or replayed codeword
  wire replay_data = (replay_pos != POS_PARITY);
  wire replay_two = replay_data & (replay_pos != 4'd0);
  wire replay_filler = filler_slot[replay_slot];
  wire [4:0] replay_code = replay_data ? {1'b0, replay_filler, replay_pos[2:0]} : CODE_PARITY;
  wire [7:0] replay_row = slot_row(replay_slot);
  wire [7:0] replay_prev_row = slot_row(slot_back(replay_slot));
  wire [5:0] replay_place = place_next(replay_pos, replay_group);
  wire job_two = pick_replay & replay_two;
  wire [7:0] job_final_row = pick_replay ? ((replay_two | ~replay_data) ? replay_prev_row : replay_row) : next_prev_row;
  wire [19:0] job_tag = pick_replay ? {replay_code, replay_group, replay_seq} : {CODE_PARITY, next_group, next_seq};

  // replay start point
  wire [12:0] from_distance = seq_distance(replay_from_q, tx_base);
  wire [12:0] held_span = seq_distance(next_seq, tx_base);
  wire [5:0] index_place = place_of(index_value);
  wire [6:0] prep_slot_wide = {1'b0, prep_slot_ref} - {1'b0, prep_behind};
  wire [5:0] prep_slot = prep_slot_wide[6] ? prep_slot_wide[5:0] + SLOT_COUNT : prep_slot_wide[5:0];

  // acknowledge point's slot
  wire [5:0] ack_distance = window_distance(tx_ack_point, tx_base);
  wire [5:0] locate_place = place_of(locate_index);
  wire [6:0] track_slot_wide = {1'b0, track_slot_ref} - {1'b0, track_behind};
  wire [5:0] track_slot = track_slot_wide[6] ? track_slot_wide[5:0] + SLOT_COUNT : track_slot_wide[5:0];

  // acknowledge and freed sets
  wire ack_fresh = seq_distance(peer_ack_q, tx_ack_point) <= seq_distance(next_seq, tx_ack_point);
  wire free_set = seq_distance(tx_ack_point, tx_base) >= SET_STEP[12:0];

  wire framer_idle = (activity == 5'd0) & ~mac_tx_ready & (tx_base == next_seq) & ~tx_unacked & ~peer_ack_valid_q & ~replay_request_q & ~prep_valid & ~index_valid & ~replay_pending & ~replay_active & (init_count == 2'd0);
  wire framer_wake = ~framer_idle | tx_enable | ~tx_link_up | ctrl_request;

  // gate enables
  always @(posedge clk) begin
    if (rst) begin
      en_framer <= 1'b1;
      en_replay0 <= 1'b1;
      en_replay1 <= 1'b1;
    end else begin
      en_framer <= framer_wake;
      en_replay0 <= (activity != 5'd0) | take;
      en_replay1 <= framer_wake;
    end
  end

  // A wake-up edge only refreshes state, and pcs_ready_q in the replay buffer,
  // so nothing is decided in the first cycle after the gate opens.
  always @(posedge clk_framer) begin
    if (rst)
      awake <= 1'b0;
    else
      awake <= framer_wake;
  end

  // first sequence after reset
  wire [13:0] first_product = {5'd0, first_set} * SET_STEP;

  always @(posedge clk_framer) begin
    if (first_product >= SEQ_MOD)
      first_seq <= 13'd0;
    else
      first_seq <= first_product[12:0];
    first_fold <= fold_by_256(first_seq);
    first_slot <= reduce_51(first_fold);
  end

  // The first-sequence pipeline is three registers deep, so the state loads it
  // for three cycles after reset.
  always @(posedge clk_framer) begin
    if (rst)
      init_count <= 2'd3;
    else if (init_count != 2'd0)
      init_count <= init_count - 2'd1;
  end

  // MAC input register
  always @(posedge clk_framer) begin
    in_data <= mac_tx_data;
  end

  always @(posedge clk_framer) begin
    if (rst) begin
      in_start <= 1'b0;
      in_valid <= 1'b0;
      in_ready <= 1'b0;
      in_open <= 1'b0;
    end else begin
      in_start <= mac_tx_start;
      in_valid <= mac_tx_valid;
      in_ready <= mac_tx_ready;
      in_open <= open_now;
    end
  end

  always @(posedge clk_framer) begin
    if (rst)
      beats_left <= 4'd0;
    else if (take)
      beats_left <= 4'd8;
    else if (beats_left != 4'd0)
      beats_left <= beats_left - 4'd1;
  end

  // The MAC may start in any cycle with mac_tx_ready high, and ready must stay
  // high in the next cycle, before the input register has seen the start. So
  // this flop alone takes mac_tx_valid and mac_tx_start through one gate.
  always @(posedge clk_framer) begin
    if (rst)
      mac_tx_ready <= 1'b0;
    else
      mac_tx_ready <= offer | open_more | start_now;
  end

  // scheduler state
  always @(posedge clk_framer) begin
    if (rst)
      busy_count <= 4'd0;
    else if (pick_inject | pick_read)
      busy_count <= 4'd9;
    else if (take)
      busy_count <= 4'd7;
    else if (busy_count != 4'd0)
      busy_count <= busy_count - 4'd1;
  end

  always @(posedge clk_framer) begin
    if (rst)
      activity <= 5'd0;
    else if (pick_inject | pick_read | pick_arm | take)
      activity <= ACTIVITY_SPAN;
    else if (activity != 5'd0)
      activity <= activity - 5'd1;
  end

  always @(posedge clk_framer) begin
    if (rst)
      control_hold <= 1'b0;
    else if (pick_control)
      control_hold <= 1'b1;
    else if (take | pick_filler | pick_read)
      control_hold <= 1'b0;
  end

  always @(posedge clk_framer) begin
    if (rst)
      silence <= 8'd0;
    else if (take)
      silence <= 8'd0;
    else if (in_ready & ~in_open & (silence != 8'hFF))
      silence <= silence + 8'd1;
  end

  always @(posedge clk_framer) begin
    if (rst)
      link_q <= 1'b0;
    else
      link_q <= tx_link_up;
  end

  always @(posedge clk_framer) begin
    if (rst | (init_count != 2'd0))
      filler_mode <= 1'b0;
    else if (pick_filler)
      filler_mode <= 1'b1;
    else if (pick_parity & (next_group == GROUP_LAST))
      filler_mode <= 1'b0;
  end

  // Restart point minus one is the last index of the previous set.
  always @(posedge clk_framer) begin
    if (rst | (init_count != 2'd0))
      last_index <= INDEX_LAST;
    else if ((pick_arm & ack_ahead_pending) | pick_skip)
      last_index <= ack_last;
    else if (pick_arm)
      last_index <= pending_last;
    else if (pick_replay)
      last_index <= set_index(replay_pos, replay_group);
    else if (start_numbered | pick_parity)
      last_index <= set_index(next_pos, next_group);
  end

  // sequence of the next new codeword
  always @(posedge clk_framer) begin
    if (rst | (init_count != 2'd0)) begin
      next_seq <= first_seq;
      next_slot <= first_slot;
      next_pos <= 4'd0;
      next_group <= 2'd0;
    end else if (start_numbered | pick_parity) begin
      next_seq <= seq_next(next_seq);
      next_slot <= slot_next(next_slot);
      next_pos <= next_place[5:2];
      next_group <= next_place[1:0];
    end
  end

  // rows of the next codeword's slot and of its group predecessor, settled
  // long before the codeword starts
  always @(posedge clk_framer) begin
    next_row <= slot_row(next_slot);
    next_prev_row <= slot_row(slot_back(next_slot));
  end

  always @(posedge clk_framer) begin
    if (start_numbered)
      filler_slot[next_slot] <= start_filler;
  end

  // acknowledge point and freed sets
  always @(posedge clk_framer) begin
    if (rst) begin
      peer_ack_valid_q <= 1'b0;
      peer_ack_q <= 13'd0;
    end else begin
      peer_ack_valid_q <= peer_ack_valid;
      peer_ack_q <= peer_ack;
    end
  end

  // When the link comes up after a peer restart, the peer resolves from our base,
  // so the acknowledge point goes back to it and a later timer replay starts there.
  wire link_rise = tx_link_up & ~link_q;

  // The replay from the base that ends a peer restart starts at once, inside the
  // span too, because the peer waits at the base and would take fillers or parity
  // of the open set as a sequence error. Until that replay's first codeword goes,
  // the index before the base (the last of a set) places control codewords.
  always @(posedge clk_framer) begin
    if (rst)
      restart_replay <= 1'b0;
    else if (link_rise)
      restart_replay <= 1'b1;
    else if (pick_arm | pick_replay | pick_parity | start_numbered)
      restart_replay <= 1'b0;
  end

  always @(posedge clk_framer) begin
    if (rst | (init_count != 2'd0)) begin
      tx_ack_point <= first_seq;
      tx_base <= first_seq;
      tx_unacked <= 1'b0;
      slot_free <= 1'b0;
      span_free <= 1'b0;
    end else begin
      if (link_rise)
        tx_ack_point <= tx_base;
      else if (peer_ack_valid_q & ack_fresh)
        tx_ack_point <= peer_ack_q;
      if (free_set & ~link_rise)
        tx_base <= seq_after_set(tx_base);
      tx_unacked <= (tx_ack_point != next_seq);
      slot_free <= (seq_distance(next_seq, tx_base) < SLOT_WINDOW);
      span_free <= (seq_distance(next_seq, tx_base) < SPAN_WINDOW);
    end
  end

  // slot and place of the acknowledge point, three cycles behind it
  always @(posedge clk_framer) begin
    track_seq <= tx_ack_point;
    track_distance <= ack_distance;
    track_behind <= held_span[5:0] - ack_distance;
    track_slot_ref <= next_slot;
    locate_seq <= track_seq;
    locate_index <= index_of(track_distance);
    locate_slot <= track_slot;
  end

  always @(posedge clk_framer) begin
    if (rst) begin
      ack_seq <= 13'd0;
      ack_stale <= 1'b1;
    end else begin
      ack_seq <= locate_seq;
      ack_stale <= (locate_seq != ack_seq) | index_valid | pick_arm | pick_skip | pick_replay;
    end
  end

  always @(posedge clk_framer) begin
    ack_slot <= locate_slot;
    ack_pos <= locate_place[5:2];
    ack_group <= locate_place[1:0];
    if (locate_index == 5'd0)
      ack_last <= INDEX_LAST;
    else
      ack_last <= locate_index - 5'd1;
    ack_ahead <= seq_after(ack_seq, replay_seq);
    ack_ahead_pending <= seq_after(ack_seq, pending_seq);
  end

  // Replay start, three cycles of preparation. While the link is down every
  // replay is dropped, asked for, armed or running, because a restarted peer
  // would take its codewords as a gap. The replay from our base is asked for as
  // the link comes up.
  always @(posedge clk_framer) begin
    if (rst) begin
      replay_request_q <= 1'b0;
      replay_from_q <= 13'd0;
      prep_valid <= 1'b0;
    end else begin
      replay_request_q <= replay_request & tx_link_up;
      replay_from_q <= replay_from;
      prep_valid <= replay_request_q & tx_link_up & (from_distance <= held_span);
    end
  end

  always @(posedge clk_framer) begin
    prep_seq <= replay_from_q;
    prep_distance <= from_distance[5:0];
    prep_behind <= held_span[5:0] - from_distance[5:0];
    prep_slot_ref <= next_slot;
  end

  always @(posedge clk_framer) begin
    if (rst)
      index_valid <= 1'b0;
    else
      index_valid <= prep_valid & tx_link_up;
  end

  always @(posedge clk_framer) begin
    index_seq <= prep_seq;
    index_value <= index_of(prep_distance);
    index_slot <= prep_slot;
  end

  always @(posedge clk_framer) begin
    if (rst | (init_count != 2'd0) | ~tx_link_up)
      replay_pending <= 1'b0;
    else if (index_valid)
      replay_pending <= 1'b1;
    else if (pick_arm)
      replay_pending <= 1'b0;
  end

  always @(posedge clk_framer) begin
    if (index_valid) begin
      pending_seq <= index_seq;
      pending_slot <= index_slot;
      pending_pos <= index_place[5:2];
      pending_group <= index_place[1:0];
      if (index_value == 5'd0)
        pending_last <= INDEX_LAST;
      else
        pending_last <= index_value - 5'd1;
    end
  end

  always @(posedge clk_framer) begin
    if (rst | (init_count != 2'd0) | ~tx_link_up)
      replay_active <= 1'b0;
    else if (pick_arm)
      replay_active <= 1'b1;
    else if (replay_active & ~replay_more)
      replay_active <= 1'b0;
  end

  always @(posedge clk_framer) begin
    if ((pick_arm & ack_ahead_pending) | pick_skip) begin
      replay_seq <= ack_seq;
      replay_slot <= ack_slot;
      replay_pos <= ack_pos;
      replay_group <= ack_group;
    end else if (pick_arm) begin
      replay_seq <= pending_seq;
      replay_slot <= pending_slot;
      replay_pos <= pending_pos;
      replay_group <= pending_group;
    end else if (pick_replay) begin
      replay_seq <= seq_next(replay_seq);
      replay_slot <= slot_next(replay_slot);
      replay_pos <= replay_place[5:2];
      replay_group <= replay_place[1:0];
    end
  end

  // events to the retry controller
  always @(posedge clk_framer) begin
    if (rst) begin
      ctrl_taken <= 1'b0;
      ev_replay_started <= 1'b0;
    end else begin
      ctrl_taken <= pick_control;
      ev_replay_started <= pick_arm;
    end
  end

  always @(posedge clk_framer) begin
    if (pick_control) begin
      field_ack <= ctrl_ack;
      field_nak_count <= ctrl_nak_count;
      field_restart_req <= ctrl_restart_req;
      field_restart_ack <= ctrl_restart_ack;
      field_epoch <= ctrl_epoch;
      field_peer_epoch <= ctrl_peer_epoch;
      field_base <= tx_base;
    end
  end

  // Fillers and control codewords enter two cycles after their pick. The low
  // bits of the next input beat (control fields, tag in beat 9) are prepared a
  // cycle ahead, so the input mux stays one AND-OR level.
  wire [44:0] control_fields = {field_base, 11'd0, field_peer_epoch, field_epoch, field_restart_ack, field_restart_req,
                                field_nak_count, field_ack};

  always @(posedge clk_framer) begin
    if (rst) begin
      inject_pick <= 1'b0;
      inject_pick_control <= 1'b0;
      inject_start <= 1'b0;
      inject_control <= 1'b0;
      zero_run <= 1'b0;
      zero_select <= 8'd0;
      low_pass <= 1'b0;
      low_override <= 45'd0;
    end else begin
      inject_pick <= pick_inject;
      inject_pick_control <= pick_control;
      inject_start <= inject_pick;
      inject_control <= inject_pick_control;
      zero_run <= inject_pick | (zero_run & ~src_last);
      zero_select <= {8{inject_pick | (zero_run & ~src_last)}};
      low_pass <= ~inject_pick & ~(zero_run & ~src_last) & ~beat8;
      if (inject_pick & inject_pick_control)
        low_override <= control_fields;
      else if (beat8)
        low_override <= {25'd0, cw_tag};
      else
        low_override <= 45'd0;
    end
  end

  // input stage beat count and codeword fields
  always @(posedge clk_framer) begin
    if (rst)
      src_beat <= 4'd0;
    else if (src_valid & ~src_last)
      src_beat <= src_beat + 4'd1;
    else
      src_beat <= 4'd0;
  end

  always @(posedge clk_framer) begin
    if (src_first) begin
      cw_tag <= start_tag;
      cw_numbered <= start_numbered;
      cw_has_prev <= start_numbered & (next_pos != 4'd0);
      cw_row <= next_row;
      cw_prev_row <= next_prev_row;
    end
  end

  // input mux: MAC data, zero payload, control fields and the tag in beat 9
  wire [511:32] zero_mask;
  wire [511:0] crc_in;

  // the low word has its own select, low_pass
  genvar slice;
  generate
    for (slice = 0; slice < 8; slice = slice + 1) begin : g_zero
      if (slice == 0) begin : g_upper_half
        assign zero_mask[63:32] = {32{~zero_select[0]}};
      end else begin : g_whole
        assign zero_mask[slice * 64 +: 64] = {64{~zero_select[slice]}};
      end
    end
  endgenerate

  assign crc_in[511:32] = (in_data[511:32] & zero_mask) | {467'd0, low_override[44:32]};
  assign crc_in[31:0] = (in_data[31:0] & {32{low_pass}}) | low_override[31:0];

  llr_crc32_512 u_crc (
    .clk       (clk_framer),
    .rst       (rst),
    .in_valid  (src_valid),
    .in_first  (src_first),
    .in_data   (crc_in),
    .out_valid (crc_valid),
    .out_crc   (crc_value)
  );

  // beat pipeline alongside the CRC
  always @(posedge clk_framer) begin
    d1_data <= crc_in;
    d2_data <= d1_data;
    d2_nine <= (d1_beat == BEAT_LAST);
    beat_data[511:32] <= d2_data[511:32];
    if (crc_valid & d2_nine)
      beat_data[31:0] <= crc_value;
    else
      beat_data[31:0] <= d2_data[31:0];
  end

  always @(posedge clk_framer) begin
    if (rst) begin
      d1_valid <= 1'b0;
      d1_beat <= 4'd0;
      d1_tag <= 20'd0;
      d1_numbered <= 1'b0;
    end else begin
      d1_valid <= src_valid;
      d1_beat <= src_beat;
      d1_tag <= src_valid ? src_tag : 20'd0;
      d1_numbered <= src_valid & src_numbered;
    end
  end

  always @(posedge clk_framer) begin
    d1_has_prev <= src_has_prev;
    d1_row <= src_row;
  end

  // read jobs: replayed data reads prefix(k) one beat ahead of prefix(k - D)
  always @(posedge clk_framer) begin
    if (rst) begin
      r0_valid <= 1'b0;
      r0_beat <= 4'd0;
    end else if (pick_read) begin
      r0_valid <= 1'b1;
      r0_beat <= 4'd0;
    end else if (r0_beat == BEAT_LAST) begin
      r0_valid <= 1'b0;
      r0_beat <= 4'd0;
    end else if (r0_valid) begin
      r0_beat <= r0_beat + 4'd1;
    end
  end

  always @(posedge clk_framer) begin
    if (pick_read) begin
      r0_two <= job_two;
      r0_lead_row <= replay_row;
      r0_final_row <= job_final_row;
      r0_tag <= job_tag;
    end
  end

  always @(posedge clk_framer) begin
    if (rst) begin
      r1_valid <= 1'b0;
      r2_valid <= 1'b0;
      r1_tag <= 20'd0;
      r2_tag <= 20'd0;
    end else begin
      r1_valid <= r0_valid;
      r2_valid <= r1_valid;
      r1_tag <= r0_valid ? r0_tag : 20'd0;
      r2_tag <= r1_tag;
    end
  end

  always @(posedge clk_framer) begin
    r1_beat <= r0_beat;
    r1_two <= r0_two;
    r1_final_row <= r0_final_row;
    r2_beat <= r1_beat;
    r2_two <= r1_two;
  end

  // macro accesses for the next cycle; the schedule keeps them one per bank
  wire lead_hit = r0_valid & r0_two;
  wire fetch_hit = src_valid & src_numbered & src_has_prev;
  wire store_hit = d1_valid & d1_numbered;
  wire [7:0] lead_row = r0_lead_row + {5'd0, r0_beat[3:1]};
  wire [7:0] final_row = r1_final_row + {5'd0, r1_beat[3:1]};
  wire [7:0] fetch_row = src_prev_row + {5'd0, src_beat[3:1]};
  wire [7:0] store_row = d1_row + {5'd0, d1_beat[3:1]};

  wire lead0 = lead_hit & ~r0_beat[0];
  wire final0 = r1_valid & ~r1_beat[0];
  wire fetch0 = fetch_hit & ~src_beat[0];
  wire store0 = store_hit & ~d1_beat[0];
  wire lead1 = lead_hit & r0_beat[0];
  wire final1 = r1_valid & r1_beat[0];
  wire fetch1 = fetch_hit & src_beat[0];
  wire store1 = store_hit & d1_beat[0];

  always @(posedge clk_framer) begin
    if (rst) begin
      bank0_ce <= 1'b0;
      bank0_we <= 1'b0;
      bank1_ce <= 1'b0;
      bank1_we <= 1'b0;
    end else begin
      bank0_ce <= lead0 | final0 | fetch0 | store0;
      bank0_we <= store0;
      bank1_ce <= lead1 | final1 | fetch1 | store1;
      bank1_we <= store1;
    end
  end

  always @(posedge clk_framer) begin
    bank0_row <= ({8{lead0}} & lead_row) | ({8{final0}} & final_row) | ({8{fetch0}} & fetch_row) | ({8{store0}} & store_row);
    bank1_row <= ({8{lead1}} & lead_row) | ({8{final1}} & final_row) | ({8{fetch1}} & fetch_row) | ({8{store1}} & store_row);
    bank0_fold <= store0 & d1_has_prev;
    bank1_fold <= store1 & d1_has_prev;
    bank0_mix <= r2_valid & r2_two & ~r2_beat[0];
    bank1_mix <= r2_valid & r2_two & r2_beat[0];
  end

  // output merge one cycle ahead
  always @(posedge clk_framer) begin
    if (rst) begin
      merge_new <= 1'b0;
      merge_bank0 <= 1'b0;
      merge_bank1 <= 1'b0;
      merge_start <= 1'b0;
      merge_tag <= 20'd0;
    end else begin
      merge_new <= d1_valid;
      merge_bank0 <= r2_valid & ~r2_beat[0];
      merge_bank1 <= r2_valid & r2_beat[0];
      merge_start <= (d1_valid & (d1_beat == 4'd0)) | (r2_valid & (r2_beat == 4'd0));
      merge_tag <= d1_tag | r2_tag;
    end
  end

endmodule
