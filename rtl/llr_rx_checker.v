// Receive checker. PCS beats are framed by their start marker, run through the CRC and
// handed to the group buffer, which writes a codeword only when the beat-0 claim on its
// sequence is safe. The verdict at the tenth beat updates the receive state, places
// erasures by sequence gap, judges each group when its parity position is reached and
// raises the NAK; control codewords are decoded for the retry controller.
module llr_rx_checker #(
  parameter INTERLEAVE_DEPTH = 3
) (
  input  wire         clk,
  input  wire         clk_checker,
  input  wire         rst,
  output reg          en_checker,

  input  wire [511:0] pcs_rx_data,
  input  wire [19:0]  pcs_rx_tag,
  input  wire         pcs_rx_start,
  input  wire         pcs_rx_valid,
  input  wire         pcs_rx_uncorrectable,

  input  wire         rx_enable,
  input  wire         repair_enable,
  input  wire         rx_link_up,
  input  wire         rx_peer_restarting,
  input  wire         rx_restart,
  input  wire [12:0]  rx_restart_seq,

  output reg          rx_ctrl_valid,
  output reg  [12:0]  rx_ctrl_ack,
  output reg  [3:0]   rx_ctrl_nak_count,
  output reg          rx_ctrl_restart_req,
  output reg          rx_ctrl_restart_ack,
  output reg          rx_ctrl_epoch,
  output reg          rx_ctrl_peer_epoch,
  output reg  [12:0]  rx_ctrl_base,
  output reg  [12:0]  rx_ack_field,
  output reg          rx_ack_passed,
  output reg          rx_nak,
  output wire         rx_waiting,
  output reg          rx_dropped_below,
  output wire         rx_wake,

  output reg          ev_rx_codeword,
  output reg          ev_rx_erasure,
  output reg          ev_seq_error,
  output reg          ev_overflow,
  output wire         st_waiting,

  output wire         arrival_write,
  output wire         arrival_bank,
  output wire [7:0]   arrival_row,
  output wire [511:0] arrival_data,
  output wire         deliver_now,
  output reg          slot_mark_valid,
  output reg  [5:0]   slot_mark_slot,
  output reg          slot_mark_filler,
  output reg          restart_load,
  output reg  [12:0]  restart_load_seq,
  output reg  [5:0]   restart_load_slot,
  output wire         checker_busy,
  output reg  [12:0]  free_limit,
  output reg          free_allow,
  input  wire [50:0]  slot_good,
  input  wire [12:0]  resolve_seq,
  input  wire [5:0]   resolve_slot,
  input  wire [4:0]   resolve_index,
  input  wire [12:0]  resolve_set,
  input  wire [12:0]  free_seq,
  input  wire [5:0]   free_slot,

  output reg          repair_push,
  output reg  [7:0]   repair_first_row,
  output reg  [2:0]   repair_position,
  output reg  [1:0]   repair_group,
  output reg  [12:0]  repair_seq,
  output reg  [5:0]   repair_slot,
  output reg          repair_abandon,
  input  wire         repair_taken,
  input  wire         ev_repair_ok,
  input  wire         ev_repair_fail
);

  localparam DEPTH = INTERLEAVE_DEPTH;
  localparam DATA_LEN = 8 * DEPTH;
  localparam SET_LEN = 9 * DEPTH;
  localparam [12:0] SEQ_MOD = 13'd7344;
  localparam [12:0] HALF_RANGE = 13'd3671;
  localparam [5:0] SLOTS = 6'd51;
  localparam [12:0] WINDOW_LAST = 13'd50;
  localparam [6:0] ERASURE_MAX = 7'd127;
  localparam [4:0] CODE_PARITY = 5'd16;
  localparam [4:0] CODE_CONTROL = 5'd17;

  // (x - y) mod 7344
  function [12:0] seq_sub;
    input [12:0] x;
    input [12:0] y;
    reg [13:0] raw;
    begin
      raw = {1'b0, x} - {1'b0, y};
      if (raw[13])
        seq_sub = raw[12:0] + SEQ_MOD;
      else
        seq_sub = raw[12:0];
    end
  endfunction

  // (x + y) mod 7344, y below 7344
  function [12:0] seq_add;
    input [12:0] x;
    input [12:0] y;
    reg [13:0] sum;
    begin
      sum = {1'b0, x} + {1'b0, y};
      if (sum >= {1'b0, SEQ_MOD})
        sum = sum - {1'b0, SEQ_MOD};
      seq_add = sum[12:0];
    end
  endfunction

  // (x + y) mod 51, both below 51
  function [5:0] slot_add;
    input [5:0] x;
    input [5:0] y;
    reg [6:0] sum;
    begin
      sum = {1'b0, x} + {1'b0, y};
      if (sum >= {1'b0, SLOTS})
        sum = sum - {1'b0, SLOTS};
      slot_add = sum[5:0];
    end
  endfunction

  // residue tables: a sequence is split into bits [12:7] and [6:0]
  function [5:0] residue_low;
    input [6:0] value;
    input [6:0] modulus;
    reg   [7:0] k;
    reg   [6:0] r;
    begin
      residue_low = 6'd0;
      r = 7'd0;
      for (k = 8'd0; k < 8'd128; k = k + 8'd1) begin
        if ({1'b0, value} == k)
          residue_low = r[5:0];
        r = (r == modulus - 7'd1) ? 7'd0 : r + 7'd1;
      end
    end
  endfunction

  function [5:0] residue_high;
    input [5:0] value;
    input [6:0] modulus;
    reg   [6:0] k;
    reg   [6:0] r;
    reg   [6:0] step;
    begin
      step = {1'b0, residue_low(7'd127, modulus)} + 7'd1;
      if (step == modulus)
        step = 7'd0;
      residue_high = 6'd0;
      r = 7'd0;
      for (k = 7'd0; k < 7'd64; k = k + 7'd1) begin
        if ({1'b0, value} == k)
          residue_high = r[5:0];
        r = r + step;
        if (r >= modulus)
          r = r - modulus;
      end
    end
  endfunction

  // set index a numbered tag claims
  function [5:0] claimed_index;
    input [4:0] code;
    input [1:0] group;
    begin
      if (code == CODE_PARITY)
        claimed_index = DATA_LEN[5:0] + {4'd0, group};
      else
        claimed_index = {3'd0, code[2:0]} * DEPTH[5:0] + {4'd0, group};
    end
  endfunction

  // group member slot offsets from the parity slot
  function [5:0] member_offset;
    input [3:0] member;
    reg   [6:0] value;
    begin
      value = {1'b0, SLOTS} - DATA_LEN[6:0] + DEPTH[6:0] * {3'd0, member};
      if (value >= {1'b0, SLOTS})
        value = value - {1'b0, SLOTS};
      if (member == 4'd8)
        value = 7'd0;
      member_offset = value[5:0];
    end
  endfunction

  // slot among the first count entries of the rebuild list
  function rebuild_match;
    input [17:0] slots;
    input [1:0]  count;
    input [5:0]  slot;
    integer k;
    begin
      rebuild_match = 1'b0;
      for (k = 0; k < 3; k = k + 1)
        if ((k < count) & (slots[k * 6 +: 6] == slot))
          rebuild_match = 1'b1;
    end
  endfunction

  integer q;

  // The PCS receive port has no backpressure and control codewords are decoded even
  // with receive disabled, so the checker clock runs whenever the port is out of reset.
  always @(posedge clk) begin
    en_checker <= 1'b1;
  end

  // receive state
  reg  [12:0] good_seq;
  reg  [4:0]  good_index;
  reg  [12:0] good_next;
  reg  [12:0] good_next_set;
  reg  [12:0] ack_point;
  reg  [12:0] ack_point_set;
  reg  [12:0] last_claim;
  reg  [6:0]  erasures;
  reg         verdict_pending;
  reg         waiting;
  reg  [12:0] wait_seq;
  reg         wait_claimed;
  reg         dropped_disabled;
  reg  [12:0] judge_seq;
  reg  [5:0]  judge_slot;
  reg  [1:0]  judge_group;
  reg  [1:0]  repair_count;
  reg  [17:0] rebuild_slots;
  wire        judge_repair;
  wire [5:0]  missing_slot;

  assign rx_waiting = waiting;
  assign st_waiting = waiting;

  // input register
  reg         in_valid;
  reg         in_start;
  reg  [511:0] in_data;
  reg  [19:0] in_tag;
  reg         in_erased;

  always @(posedge clk_checker) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_start <= 1'b0;
    end else begin
      in_valid <= pcs_rx_valid;
      in_start <= pcs_rx_start;
    end
  end

  // The wide data registers load in every cycle and in_valid qualifies them, which
  // keeps a 512-load enable net off the input path.
  always @(posedge clk_checker) begin
    in_data <= pcs_rx_data;
    in_tag <= pcs_rx_tag;
    in_erased <= pcs_rx_uncorrectable;
  end

  // framing
  reg         frame_open;
  reg  [3:0]  frame_beat;
  reg  [19:0] frame_tag;

  wire in_first = in_valid & in_start & ~frame_open;
  wire in_beat = in_first | (in_valid & frame_open);
  wire frame_tail = frame_open & (frame_beat == 4'd9);
  wire in_last = in_valid & frame_tail;
  wire in_odd = frame_open & frame_beat[0];

  always @(posedge clk_checker) begin
    if (rst) begin
      frame_open <= 1'b0;
      frame_beat <= 4'd0;
    end else if (in_first) begin
      frame_open <= 1'b1;
      frame_beat <= 4'd1;
    end else if (in_valid & frame_open) begin
      frame_open <= ~frame_tail;
      frame_beat <= frame_beat + 4'd1;
    end
  end

  always @(posedge clk_checker) begin
    if (in_first)
      frame_tag <= in_tag;
  end

  // CRC over the ten beats, received tag in beat 9 [31:0]
  wire [511:0] crc_input = {in_data[511:32], frame_tail ? {12'h000, frame_tag} : in_data[31:0]};
  wire         crc_valid;
  wire [31:0]  crc_value;

  llr_crc32_512 u_crc (
    .clk       (clk_checker),
    .rst       (rst),
    .in_valid  (in_beat),
    .in_first  (in_first),
    .in_data   (crc_input),
    .out_valid (crc_valid),
    .out_crc   (crc_value)
  );

  reg  [31:0] crc_field;
  reg  [1:0]  tail_pipe;

  always @(posedge clk_checker) begin
    if (in_last)
      crc_field <= in_data[31:0];
  end

  always @(posedge clk_checker) begin
    if (rst)
      tail_pipe <= 2'b00;
    else
      tail_pipe <= {tail_pipe[0], in_last};
  end

  wire crc_match = crc_valid & (crc_value == crc_field);

  // beat pipeline towards the bank write buffers
  reg         d1_valid;
  reg         d1_first;
  reg         d1_odd;
  reg  [511:0] d1_data;
  reg         d2_valid;
  reg         d2_first;
  reg         d2_odd;
  reg  [511:0] d2_data;

  always @(posedge clk_checker) begin
    if (rst) begin
      d1_valid <= 1'b0;
      d2_valid <= 1'b0;
    end else begin
      d1_valid <= in_beat;
      d2_valid <= d1_valid;
    end
  end

  always @(posedge clk_checker) begin
    d1_first <= in_first;
    d1_odd <= in_odd;
    d2_first <= d1_first;
    d2_odd <= d1_odd;
  end

  always @(posedge clk_checker) begin
    d1_data <= in_data;
    d2_data <= d1_data;
  end

  // claim stage A: distances and residues
  reg         claim_a_valid;
  reg         claim_a_live;
  reg  [12:0] claim_a_seq;
  reg  [4:0]  claim_a_code;
  reg  [1:0]  claim_a_group;
  reg         claim_a_erased;
  reg         claim_a_zero;
  reg  [12:0] claim_a_after_claim;
  reg  [12:0] claim_a_after_good;
  reg  [12:0] claim_a_after_free;
  reg  [7:0]  claim_a_window;
  reg  [5:0]  claim_a_free_slot;
  reg  [5:0]  claim_a_residue_high;
  reg  [5:0]  claim_a_residue_low;
  reg  [5:0]  claim_a_expected;
  reg         claim_a_rx_enabled;
  reg         claim_a_counted;

  wire [12:0] tag_seq = in_tag[12:0];

  always @(posedge clk_checker) begin
    if (rst)
      claim_a_valid <= 1'b0;
    else
      claim_a_valid <= in_first;
  end

  always @(posedge clk_checker) begin
    claim_a_live <= ~restart_load;
  end

  always @(posedge clk_checker) begin
    if (in_first) begin
      claim_a_seq <= tag_seq;
      claim_a_code <= in_tag[19:15];
      claim_a_group <= in_tag[14:13];
      claim_a_erased <= in_erased;
      claim_a_zero <= (tag_seq == 13'd0) & (in_tag[14:13] == 2'd0);
      claim_a_after_claim <= seq_sub(tag_seq, last_claim);
      claim_a_after_good <= seq_sub(tag_seq, good_seq);
      claim_a_after_free <= seq_sub(tag_seq, free_seq);
      claim_a_window <= {1'b0, erasures} + {7'd0, verdict_pending} + 8'd1;
      claim_a_free_slot <= free_slot;
      claim_a_residue_high <= residue_high(tag_seq[12:7], SET_LEN[6:0]);
      claim_a_residue_low <= residue_low(tag_seq[6:0], SET_LEN[6:0]);
      claim_a_expected <= claimed_index(in_tag[19:15], in_tag[14:13]);
      claim_a_rx_enabled <= rx_enable;
      claim_a_counted <= rx_enable & rx_link_up;
    end
  end

  // claim stage B: window, consistency, slot
  wire [6:0]  index_sum = {1'b0, claim_a_residue_high} + {1'b0, claim_a_residue_low};
  wire [5:0]  index_wrapped = index_sum[5:0] - SET_LEN[5:0];
  wire        index_over = index_sum >= SET_LEN[6:0];
  wire [5:0]  claim_index = index_over ? index_wrapped : index_sum[5:0];
  wire        claim_numbered = claim_a_code <= CODE_PARITY;
  wire        claim_group_ok = claim_a_group < DEPTH[1:0];
  wire        claim_index_ok = claim_index == claim_a_expected;
  wire        claim_consistent = claim_numbered ? (claim_group_ok & claim_index_ok) : ((claim_a_code == CODE_CONTROL) & claim_a_zero);
  wire        claim_after = (claim_a_after_claim != 13'd0) & (claim_a_after_claim <= HALF_RANGE);
  wire        claim_in_window = claim_a_after_good <= {5'd0, claim_a_window};
  wire        claim_in_range = claim_a_after_free <= WINDOW_LAST;
  wire        claim_ok = ~claim_a_erased & claim_numbered & claim_consistent & claim_after & claim_in_window & claim_in_range & claim_a_counted;

  reg         claim_b_valid;
  reg         claim_b_live;
  reg  [12:0] claim_b_seq;
  reg  [4:0]  claim_b_code;
  reg         claim_b_erased;
  reg         claim_b_consistent;
  reg         claim_b_ok;
  reg         claim_b_plain;
  reg         claim_b_in_range;
  reg         claim_b_in_window;
  reg  [5:0]  claim_b_slot;
  reg  [4:0]  claim_b_index;
  reg         claim_b_is_wait;
  reg         claim_b_rx_enabled;
  reg         claim_b_counted;

  always @(posedge clk_checker) begin
    if (rst)
      claim_b_valid <= 1'b0;
    else
      claim_b_valid <= claim_a_valid;
  end

  always @(posedge clk_checker) begin
    claim_b_live <= claim_a_live & ~restart_load;
    claim_b_seq <= claim_a_seq;
    claim_b_code <= claim_a_code;
    claim_b_erased <= claim_a_erased;
    claim_b_consistent <= claim_consistent;
    claim_b_ok <= claim_ok;
    claim_b_plain <= ~claim_a_erased & claim_numbered & claim_consistent & claim_a_counted;
    claim_b_in_range <= claim_in_range;
    claim_b_in_window <= claim_in_window;
    claim_b_slot <= slot_add(claim_a_free_slot, claim_a_after_free[5:0]);
    claim_b_index <= claim_index[4:0];
    claim_b_rx_enabled <= claim_a_rx_enabled;
    claim_b_counted <= claim_a_counted;
  end

  // claim stage C: slot good bit decides the writes
  // A restart that lands while a claim is in flight leaves that claim measured against
  // the old state. Such a claim is taken only for the restart sequence itself, because
  // the data behind a restart handshake can follow its control codeword closely.
  wire        claim_stale = ~claim_b_live | restart_load;
  wire [12:0] claim_restart_gap = seq_sub(claim_b_seq, restart_load_seq);
  wire        claim_stale_ok = claim_b_plain & (claim_restart_gap == 13'd0);
  wire        claim_wait_ok = ~waiting | claim_b_is_wait | wait_claimed;
  wire        claim_fresh_ok = claim_b_ok & claim_wait_ok;
  wire [5:0]  claim_slot = claim_stale ? restart_load_slot : claim_b_slot;
  wire        claim_rebuilding = (rebuild_match(rebuild_slots, repair_count, claim_slot) | (judge_repair & (missing_slot == claim_slot))) & ~restart_load;
  wire        claim_accept = claim_b_valid & (claim_stale ? claim_stale_ok : claim_fresh_ok) & ~claim_rebuilding;
  wire        claim_beyond = ~claim_stale & ~claim_b_in_window;
  wire        claim_slot_good = slot_good[claim_slot] & ~restart_load;
  wire        claim_write = claim_accept & ~claim_slot_good;
  wire        claim_range = claim_stale ? (claim_restart_gap <= WINDOW_LAST) : claim_b_in_range;
  wire [7:0]  claim_row = {claim_slot, 2'b00} + {2'b00, claim_slot};

  reg         codeword_write;
  reg  [7:0]  write_row;

  always @(posedge clk_checker) begin
    if (d2_valid & d2_first)
      codeword_write <= claim_write;
  end

  always @(posedge clk_checker) begin
    if (d2_valid & d2_first)
      write_row <= claim_row;
    else if (d2_valid & d2_odd)
      write_row <= write_row + 8'd1;
  end

  assign arrival_write = d2_valid & (d2_first ? claim_write : codeword_write);
  assign arrival_bank = d2_odd;
  assign arrival_row = d2_first ? claim_row : write_row;
  assign arrival_data = d2_data;

  // codeword held for its verdict
  reg         hold_open;
  reg         hold_live;
  reg  [12:0] hold_seq;
  reg  [4:0]  hold_code;
  reg         hold_erased;
  reg         hold_consistent;
  reg         hold_accept;
  reg         hold_write;
  reg         hold_in_range;
  reg         hold_beyond;
  reg  [5:0]  hold_slot;
  reg  [4:0]  hold_index;
  reg         hold_rx_enabled;
  reg         hold_counted;
  reg  [33:0] hold_control;

  always @(posedge clk_checker) begin
    if (rst)
      hold_open <= 1'b0;
    else if (claim_b_valid)
      hold_open <= 1'b1;
    else if (tail_pipe[1])
      hold_open <= 1'b0;
  end

  always @(posedge clk_checker) begin
    if (rst)
      hold_live <= 1'b0;
    else if (claim_b_valid)
      hold_live <= 1'b1;
    else if (restart_load)
      hold_live <= 1'b0;
  end

  always @(posedge clk_checker) begin
    if (claim_b_valid) begin
      hold_seq <= claim_b_seq;
      hold_code <= claim_b_code;
      hold_erased <= claim_b_erased;
      hold_consistent <= claim_b_consistent;
      hold_accept <= claim_accept;
      hold_write <= claim_write;
      hold_in_range <= claim_range;
      hold_beyond <= claim_beyond;
      hold_slot <= claim_slot;
      hold_index <= claim_b_index;
      hold_rx_enabled <= claim_b_rx_enabled;
      hold_counted <= claim_b_counted;
      hold_control <= {d2_data[44:32], d2_data[20:0]};
    end else if (in_last & rx_peer_restarting) begin
      // A peer restart drops arrivals at their last beat rather than at beat 0, so
      // that data right behind the peer's restart_req = 0 is still counted.
      hold_counted <= 1'b0;
    end
  end

  // verdict preparation 1: distances from the settled state
  reg  [12:0] prep_after_good;
  reg  [12:0] prep_parity_gap;
  reg  [12:0] prep_after_resolve;
  reg         prep_is_judge;
  reg  [6:0]  prep_erasures;
  reg         prep_exact;
  reg         prep_trusted;
  reg         prep_numbered;
  reg         prep_parity;
  reg         prep_control;
  reg         prep_fast;
  reg  [12:0] prep_next_seq;
  reg  [12:0] prep_next_set;

  always @(posedge clk_checker) begin
    if (in_last) begin
      prep_after_good <= seq_sub(hold_seq, good_seq);
      prep_parity_gap <= seq_sub(judge_seq, good_seq);
      prep_after_resolve <= seq_sub(hold_seq, resolve_seq);
      prep_is_judge <= hold_seq == judge_seq;
      prep_erasures <= erasures;
      prep_exact <= (good_index >= 7 * DEPTH) & (erasures <= 2 * DEPTH - 2);
      prep_trusted <= ~hold_erased & hold_consistent;
      prep_numbered <= hold_code <= CODE_PARITY;
      prep_parity <= hold_code == CODE_PARITY;
      prep_control <= hold_code == CODE_CONTROL;
      prep_fast <= hold_write & (hold_code < 5'd8) & ~rx_peer_restarting;
      prep_next_seq <= seq_add(hold_seq, 13'd1);
      if (hold_index == SET_LEN[4:0] - 5'd1)
        prep_next_set <= seq_add(hold_seq, 13'd1);
      else
        prep_next_set <= seq_sub(hold_seq, {8'd0, hold_index});
    end
  end

  // verdict preparation 2: outcome if the CRC matches
  wire        prep_duplicate = ~((prep_after_good != 13'd0) & (prep_after_good <= HALF_RANGE));
  wire [12:0] prep_missing = prep_after_good - 13'd1;

  reg         ready_good;
  reg         ready_duplicate;
  reg         ready_overflow;
  reg         ready_gap;
  reg         ready_control;
  reg         ready_trusted;
  reg         ready_parity;
  reg         ready_sequence_error;
  reg         ready_below_resolve;
  reg         ready_reach_good;
  reg         ready_reach_erased;
  reg         ready_exact;
  reg         ready_fast;

  // A parity has no CRC, so one whose claim was refused proves no sequence and counts as
  // an erasure rather than a sequence error.
  always @(posedge clk_checker) begin
    if (tail_pipe[0]) begin
      ready_good <= hold_counted & prep_trusted & prep_numbered & hold_accept;
      ready_duplicate <= prep_trusted & prep_numbered & ~hold_accept & prep_duplicate;
      ready_overflow <= prep_trusted & prep_numbered & ~hold_accept & ~prep_duplicate & ~hold_in_range;
      ready_gap <= prep_trusted & prep_numbered & ~prep_parity & ~hold_accept & ~prep_duplicate & hold_in_range & hold_beyond;
      ready_control <= prep_trusted & prep_control;
      ready_trusted <= prep_trusted;
      ready_parity <= prep_parity;
      ready_sequence_error <= prep_missing > {6'd0, prep_erasures};
      ready_below_resolve <= prep_after_resolve > HALF_RANGE;
      ready_reach_good <= prep_is_judge;
      ready_reach_erased <= prep_parity_gap == {6'd0, prep_erasures} + 13'd1;
      ready_exact <= prep_exact;
      ready_fast <= prep_fast & (prep_after_resolve == 13'd0);
    end
  end

  // verdict at the CRC result of beat 9
  wire crc_pass = ready_parity | crc_match;
  wire verdict_now = tail_pipe[1] & hold_live;

  assign deliver_now = verdict_now & ready_fast & crc_match;

  // R may pass the held sequence while its verdict is on the way. The distance is taken
  // a cycle ahead, and a step of R in between shows as a change of its lowest bit,
  // because R moves at most one sequence a cycle and the modulus is even.
  reg  [12:0] behind_gap;
  reg         behind_parity;

  always @(posedge clk_checker) begin
    behind_gap <= seq_sub(hold_seq, resolve_seq);
    behind_parity <= resolve_seq[0];
  end

  reg         verdict_valid;
  reg         verdict_decode;
  reg         verdict_good;
  reg         verdict_duplicate;
  reg         verdict_overflow;
  reg         verdict_gap;
  reg         verdict_behind;
  reg         verdict_control;
  reg         verdict_erased;
  reg         verdict_counted;
  reg         verdict_is_wait;

  always @(posedge clk_checker) begin
    if (rst | restart_load)
      verdict_valid <= 1'b0;
    else
      verdict_valid <= verdict_now;
  end

  // Control codewords are decoded even when a restart drops the numbered verdict,
  // because the restart that drops it comes from the control codeword before.
  always @(posedge clk_checker) begin
    if (rst)
      verdict_decode <= 1'b0;
    else
      verdict_decode <= tail_pipe[1];
  end

  always @(posedge clk_checker) begin
    verdict_good <= ready_good & crc_pass;
    verdict_duplicate <= ready_duplicate & crc_pass;
    verdict_overflow <= ready_overflow & crc_pass;
    verdict_gap <= ready_gap & crc_pass;
    verdict_behind <= (behind_gap > HALF_RANGE) | ((behind_gap == 13'd0) & (resolve_seq[0] != behind_parity));
    verdict_control <= ready_control & crc_match;
    verdict_erased <= ~(ready_trusted & crc_pass);
    verdict_counted <= hold_counted;
  end

  // member good bits of the group under judgement
  reg  [53:0] member_slots;
  reg  [8:0]  member_good;
  reg  [7:0]  member_first_row;
  reg         member_none;
  reg         member_one;
  reg  [2:0]  member_missing;
  reg         member_parity_good;
  reg         judge_overflow;
  reg         judge_passed;
  reg  [12:0] member_resolved;
  reg  [7:0]  member_behind;

  wire [7:0]  missing_data = ~member_good[7:0];
  wire [7:0]  missing_below = missing_data - 8'd1;
  reg  [2:0]  missing_position;

  always @(*) begin
    missing_position = 3'd0;
    for (q = 7; q >= 0; q = q - 1)
      if (missing_data[q])
        missing_position = q[2:0];
  end

  // Members behind R were delivered or consumed and may already be freed, so a group
  // judged again after a NAK counts them as present.
  wire [12:0] judge_first = seq_sub(judge_seq, DATA_LEN[12:0]);
  wire [12:0] judge_set_start = seq_sub(judge_first, {11'd0, judge_group});

  always @(posedge clk_checker) begin
    for (q = 0; q < 9; q = q + 1)
      member_slots[q * 6 +: 6] <= slot_add(judge_slot, member_offset(q[3:0]));
    member_resolved <= seq_sub(resolve_seq, judge_first);
    for (q = 0; q < 8; q = q + 1)
      member_behind[q] <= (member_resolved > DEPTH[12:0] * q[12:0]) & (member_resolved <= HALF_RANGE);
    for (q = 0; q < 8; q = q + 1)
      member_good[q] <= slot_good[member_slots[q * 6 +: 6]] | member_behind[q];
    member_good[8] <= slot_good[member_slots[53:48]];
    member_first_row <= {member_slots[5:0], 2'b00} + {2'b00, member_slots[5:0]};
    member_none <= missing_data == 8'd0;
    member_one <= (missing_data != 8'd0) & ((missing_data & missing_below) == 8'd0);
    member_missing <= missing_position;
    member_parity_good <= member_good[8];
    judge_overflow <= seq_sub(judge_seq, free_seq) > WINDOW_LAST;
    judge_passed <= seq_sub(resolve_seq, judge_seq) - 13'd1 < HALF_RANGE;
  end

  // Slots behind the acknowledge are freed once every group of their set is judged and
  // no repair is pending, because the peer may still resend anything that it has not
  // seen acknowledged. The limit trails R by two cycles, so a NAK that records the
  // previous cycle's R always finds that slot still held.
  always @(posedge clk_checker) begin
    if (seq_sub(ack_point, judge_set_start) <= HALF_RANGE)
      free_limit <= judge_set_start;
    else
      free_limit <= ack_point;
    free_allow <= (repair_count == 2'd0) & ~repair_push & ~waiting & ~restart_load;
  end

  // NAK restart point, prepared from R every cycle
  wire [5:0]  resolve_to_parity = DATA_LEN[5:0] - {1'b0, resolve_index};
  wire        resolve_at_parity = resolve_index >= DATA_LEN[4:0];
  wire [1:0]  resolve_parity_group = resolve_index[1:0] - DATA_LEN[1:0];

  reg  [12:0] next_wait_seq;
  reg  [12:0] next_wait_set;
  reg  [12:0] next_wait_before;
  reg  [12:0] next_judge_seq;
  reg  [5:0]  next_judge_slot;
  reg  [1:0]  next_judge_group;

  always @(posedge clk_checker) begin
    next_wait_seq <= resolve_seq;
    next_wait_set <= resolve_set;
    next_wait_before <= seq_sub(resolve_seq, 13'd1);
    if (resolve_at_parity) begin
      next_judge_seq <= resolve_seq;
      next_judge_slot <= resolve_slot;
      next_judge_group <= resolve_parity_group;
    end else begin
      next_judge_seq <= seq_add(resolve_seq, {7'd0, resolve_to_parity});
      next_judge_slot <= slot_add(resolve_slot, resolve_to_parity);
      next_judge_group <= 2'd0;
    end
  end

  // restart from the retry controller: slot of the new R in two steps
  reg         restart_pending;
  reg  [12:0] restart_seq_held;
  reg  [5:0]  restart_high;
  reg  [5:0]  restart_low;

  always @(posedge clk_checker) begin
    if (rst) begin
      restart_pending <= 1'b0;
      restart_load <= 1'b0;
    end else begin
      restart_pending <= rx_restart;
      restart_load <= restart_pending;
    end
  end

  always @(posedge clk_checker) begin
    if (rx_restart) begin
      restart_seq_held <= rx_restart_seq;
      restart_high <= residue_high(rx_restart_seq[12:7], {1'b0, SLOTS});
      restart_low <= residue_low(rx_restart_seq[6:0], {1'b0, SLOTS});
    end
    if (restart_pending) begin
      restart_load_seq <= restart_seq_held;
      restart_load_slot <= slot_add(restart_high, restart_low);
    end
  end

  // apply the verdict
  wire good_arrival = verdict_valid & verdict_good & (~waiting | verdict_is_wait);
  wire erased_arrival = verdict_valid & verdict_counted & ~waiting & ~verdict_good & ~verdict_duplicate & ~verdict_overflow & ~verdict_gap & ~verdict_control;
  wire reach = (good_arrival & ready_reach_good) | (erased_arrival & ready_reach_erased);
  wire exact = good_arrival | ready_exact;
  wire parity_missing = ~(good_arrival & ready_reach_good) & ~member_parity_good;
  wire queue_full = (repair_count == DEPTH[1:0]) | repair_push;
  wire repair_possible = member_one & ~parity_missing & repair_enable & ~queue_full;
  wire judge_clean = exact & ~judge_overflow;
  wire judge_now = reach & ~judge_passed;
  wire judge_close = judge_now & judge_clean & member_none & parity_missing;
  assign judge_repair = judge_now & judge_clean & repair_possible;
  wire judge_nak = judge_now & ~(judge_clean & member_none) & ~judge_repair;
  wire sequence_nak = (good_arrival & ready_sequence_error) | (verdict_valid & verdict_counted & verdict_gap);
  wire overflow_nak = verdict_valid & verdict_counted & verdict_overflow;
  wire reenable_nak = dropped_disabled & rx_enable;
  wire nak_allowed = ~waiting | good_arrival;
  wire nak_now = (judge_nak | sequence_nak | overflow_nak | ev_repair_fail | reenable_nak) & nak_allowed & ~restart_load;
  wire claim_release = verdict_valid & hold_accept & ~good_arrival & (last_claim == hold_seq);
  wire rebuild_pop = (ev_repair_ok | ev_repair_fail) & (repair_count != 2'd0);
  wire [1:0] rebuild_tail = repair_count - {1'b0, rebuild_pop};
  assign missing_slot = member_slots[member_missing * 6 +: 6];
  wire disabled_drop = verdict_valid & ~hold_rx_enabled & ~verdict_control;
  wire pending_claim = claim_b_valid & claim_b_counted;
  wire pending_next = (verdict_pending & ~verdict_valid) | pending_claim;
  wire [5:0] restart_judge_slot = slot_add(restart_load_slot, DATA_LEN[5:0]);

  always @(posedge clk_checker) begin
    if (rst) begin
      waiting <= 1'b0;
      wait_claimed <= 1'b0;
      verdict_pending <= 1'b0;
      erasures <= 7'd0;
      dropped_disabled <= 1'b0;
      repair_count <= 2'd0;
      repair_push <= 1'b0;
    end else if (restart_load) begin
      waiting <= 1'b0;
      wait_claimed <= 1'b0;
      verdict_pending <= pending_claim;
      erasures <= 7'd0;
      dropped_disabled <= 1'b0;
      repair_count <= 2'd0;
      repair_push <= 1'b0;
    end else if (nak_now) begin
      waiting <= 1'b1;
      wait_claimed <= 1'b0;
      verdict_pending <= pending_next;
      erasures <= 7'd0;
      dropped_disabled <= 1'b0;
      repair_count <= 2'd0;
      repair_push <= 1'b0;
    end else begin
      if (good_arrival)
        waiting <= 1'b0;
      if (claim_accept & claim_b_is_wait & waiting)
        wait_claimed <= 1'b1;
      else if (claim_release & verdict_is_wait)
        wait_claimed <= 1'b0;
      verdict_pending <= pending_next;
      if (good_arrival)
        erasures <= 7'd0;
      else if (erased_arrival & (erasures != ERASURE_MAX))
        erasures <= erasures + 7'd1;
      if (disabled_drop)
        dropped_disabled <= 1'b1;
      else if (reenable_nak)
        dropped_disabled <= 1'b0;
      repair_count <= rebuild_tail + {1'b0, judge_repair};
      if (judge_repair)
        repair_push <= 1'b1;
      else if (repair_taken)
        repair_push <= 1'b0;
    end
  end

  always @(posedge clk_checker) begin
    if (restart_load) begin
      good_seq <= seq_sub(restart_load_seq, 13'd1);
      good_index <= SET_LEN[4:0] - 5'd1;
    end else if (nak_now) begin
      good_seq <= next_wait_before;
    end else if (good_arrival) begin
      good_seq <= hold_seq;
      good_index <= hold_index;
    end
  end

  // g + 1 and its set start, kept beside g for the acknowledge
  always @(posedge clk_checker) begin
    if (rst) begin
      good_next <= 13'd0;
      good_next_set <= 13'd0;
    end else if (restart_load) begin
      good_next <= restart_load_seq;
      good_next_set <= restart_load_seq;
    end else if (nak_now) begin
      good_next <= next_wait_seq;
      good_next_set <= next_wait_set;
    end else if (good_arrival) begin
      good_next <= prep_next_seq;
      good_next_set <= prep_next_set;
    end
  end

  // A NAK keeps a claim whose verdict is still to come, so that a second copy of X right
  // behind the first is refused and can't write into slot X after the first copy's verdict.
  wire claim_held = verdict_pending & ~verdict_valid & hold_accept;

  always @(posedge clk_checker) begin
    if (restart_load & claim_accept)
      last_claim <= claim_b_seq;
    else if (restart_load)
      last_claim <= seq_sub(restart_load_seq, 13'd1);
    else if (nak_now & claim_accept)
      last_claim <= claim_b_seq;
    else if (nak_now & ~claim_held)
      last_claim <= next_wait_before;
    else if (claim_accept)
      last_claim <= claim_b_seq;
    else if (claim_release)
      last_claim <= good_seq;
  end

  // Rebuilds finish in the order they were queued, so the list shifts at each result.
  // The new entry goes in through constant selects, which Yosys reads correctly.
  integer entry;

  always @(posedge clk_checker) begin
    if (rebuild_pop)
      rebuild_slots <= {6'd0, rebuild_slots[17:6]};
    for (entry = 0; entry < 3; entry = entry + 1)
      if (judge_repair & (rebuild_tail == entry[1:0]))
        rebuild_slots[entry * 6 +: 6] <= missing_slot;
  end

  always @(posedge clk_checker) begin
    if (nak_now)
      wait_seq <= next_wait_seq;
  end

  // A claim and a verdict each compare their sequence with X one cycle ahead of their
  // use, taking the X of a NAK in that cycle. An X loaded earlier in the pipeline is
  // then already in wait_seq, so no arrival is judged against the X of a former wait.
  always @(posedge clk_checker) begin
    claim_b_is_wait <= nak_now ? (claim_a_seq == next_wait_seq) : (claim_a_seq == wait_seq);
    verdict_is_wait <= nak_now ? (hold_seq == next_wait_seq) : (hold_seq == wait_seq);
  end

  always @(posedge clk_checker) begin
    if (restart_load) begin
      judge_seq <= seq_add(restart_load_seq, DATA_LEN[12:0]);
      judge_slot <= restart_judge_slot;
      judge_group <= 2'd0;
    end else if (nak_now) begin
      judge_seq <= next_judge_seq;
      judge_slot <= next_judge_slot;
      judge_group <= next_judge_group;
    end else if (reach & (judge_group == DEPTH[1:0] - 2'd1)) begin
      judge_seq <= seq_add(judge_seq, DATA_LEN[12:0] + 13'd1);
      judge_slot <= slot_add(judge_slot, DATA_LEN[5:0] + 6'd1);
      judge_group <= 2'd0;
    end else if (reach) begin
      judge_seq <= seq_add(judge_seq, 13'd1);
      judge_slot <= slot_add(judge_slot, 6'd1);
      judge_group <= judge_group + 2'd1;
    end
  end

  // repair request to the engine
  always @(posedge clk_checker) begin
    if (judge_repair) begin
      repair_first_row <= member_first_row;
      repair_position <= member_missing;
      repair_group <= judge_group;
      repair_seq <= seq_sub(judge_seq, DATA_LEN[12:0] - {10'd0, member_missing} * DEPTH[12:0]);
      repair_slot <= missing_slot;
    end
  end

  // slot marks, NAK and events
  always @(posedge clk_checker) begin
    if (rst) begin
      slot_mark_valid <= 1'b0;
      rx_nak <= 1'b0;
      repair_abandon <= 1'b0;
      rx_dropped_below <= 1'b0;
      rx_ctrl_valid <= 1'b0;
      ev_rx_codeword <= 1'b0;
      ev_rx_erasure <= 1'b0;
      ev_seq_error <= 1'b0;
      ev_overflow <= 1'b0;
    end else begin
      slot_mark_valid <= ((good_arrival & hold_write & ~verdict_behind) | judge_close) & ~restart_load;
      rx_nak <= nak_now;
      repair_abandon <= nak_now | restart_load;
      rx_dropped_below <= verdict_valid & verdict_duplicate & ready_below_resolve;
      rx_ctrl_valid <= verdict_decode & verdict_control;
      ev_rx_codeword <= in_first;
      ev_rx_erasure <= verdict_valid & verdict_erased;
      ev_seq_error <= sequence_nak & nak_allowed;
      ev_overflow <= overflow_nak & nak_allowed;
    end
  end

  always @(posedge clk_checker) begin
    if (judge_close) begin
      slot_mark_slot <= judge_slot;
      slot_mark_filler <= 1'b0;
    end else begin
      slot_mark_slot <= hold_slot;
      slot_mark_filler <= hold_code[3];
    end
  end

  always @(posedge clk_checker) begin
    if (verdict_decode & verdict_control) begin
      rx_ctrl_ack <= hold_control[12:0];
      rx_ctrl_nak_count <= hold_control[16:13];
      rx_ctrl_restart_req <= hold_control[17];
      rx_ctrl_restart_ack <= hold_control[18];
      rx_ctrl_epoch <= hold_control[19];
      rx_ctrl_peer_epoch <= hold_control[20];
      rx_ctrl_base <= hold_control[33:21];
    end
  end

  // Acknowledge: the earlier of R and g + 1. After a NAK, R runs over the slots held
  // from before it while g trails behind, and a peer that moved its replay on to R
  // would skip codewords that we still count from g. The set start travels with the
  // acknowledge so that passing a set can ask for a control codeword.
  wire [12:0] resolve_ahead = seq_sub(resolve_seq, good_next);
  wire        ack_held = (resolve_ahead != 13'd0) & (resolve_ahead <= HALF_RANGE);
  wire [12:0] ack_next = ack_held ? good_next : resolve_seq;
  wire [12:0] ack_next_set = ack_held ? good_next_set : resolve_set;

  always @(posedge clk_checker) begin
    if (rst) begin
      ack_point <= 13'd0;
      ack_point_set <= 13'd0;
    end else if (restart_load) begin
      ack_point <= restart_load_seq;
      ack_point_set <= restart_load_seq;
    end else begin
      ack_point <= ack_next;
      ack_point_set <= ack_next_set;
    end
  end

  // The acknowledge jumps at a NAK and at a restart, and both come with control
  // codewords of their own, so only its steps in between count as passing a set.
  always @(posedge clk_checker) begin
    if (rst)
      rx_ack_passed <= 1'b0;
    else
      rx_ack_passed <= ~restart_load & ~waiting & (ack_next_set != ack_point_set);
  end

  // The retry controller's clock may be stopped, so it is woken a cycle ahead of every
  // one-cycle output: verdicts and decodes, a NAK of a rebuild or of receive enabled
  // again, and a set start passed by the acknowledge. The last is taken from the set
  // starts themselves, a wider condition than rx_ack_passed, to keep the long wire to
  // the retry controller off the acknowledge compare.
  assign rx_wake = verdict_decode | ev_repair_fail | reenable_nak | (resolve_set != ack_point_set) | (good_next_set != ack_point_set);

  always @(posedge clk_checker) begin
    rx_ack_field <= waiting ? wait_seq : ack_point;
  end

  assign checker_busy = in_valid | frame_open | d1_valid | d2_valid | claim_a_valid | claim_b_valid | hold_open | verdict_valid | slot_mark_valid | restart_pending | restart_load;

endmodule
