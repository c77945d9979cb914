// Self-checking top-level testbench of balonne_llr
module llr_tb;
  import llr_bench_pkg::*;
  import llr_far_end_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CONTROL = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_IRQ_STATUS = 12'h00C;
  localparam bit [11:0] REG_IRQ_ENABLE = 12'h010;
  localparam bit [11:0] REG_FIRST_SET = 12'h014;
  localparam bit [11:0] REG_FILLER_TIMEOUT = 12'h018;
  localparam bit [11:0] REG_REPLAY_TIMEOUT = 12'h01C;
  localparam bit [11:0] REG_TX_CODEWORDS = 12'h040;
  localparam bit [11:0] REG_RX_CODEWORDS = 12'h044;
  localparam bit [11:0] REG_RX_ERASURES = 12'h048;
  localparam bit [11:0] REG_REPAIRS = 12'h04C;
  localparam bit [11:0] REG_REPAIR_FAILS = 12'h050;
  localparam bit [11:0] REG_NAKS_SENT = 12'h054;
  localparam bit [11:0] REG_NAKS_RECEIVED = 12'h058;
  localparam bit [11:0] REG_REPLAYS = 12'h05C;
  localparam bit [11:0] REG_DELIVERED = 12'h060;

  localparam int READY_ALWAYS = 0;
  localparam int READY_LINE = 1;
  localparam int READY_RANDOM = 2;

  // Counter copies: the first after an hclk reset, and the wait before a compare
  localparam real HRESET_COPY_NS = 300.0;
  localparam real COUNT_SETTLE_NS = 1000.0;

  localparam int LOOP_DELAY = 24;
  localparam int FAR_DELAY = 12;
  // Control codeword out, the far end's answer (up to 14 cycles of its pacing) back, decoding
  // and the next control codeword out
  localparam int ROUND_TRIP = (LOOP_DELAY + 10) + 14 + (FAR_DELAY + 10) + 16 + (LOOP_DELAY + 10);

  // Clocks

  real period_ns = 0.8889;
  logic clk_port = 1'b0;
  logic hclk = 1'b0;
  logic scan_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_port = ~clk_port;
  end

  initial forever #1.0 hclk = ~hclk;

  // Block ports

  logic port_rst_n = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  logic [511:0] mac_tx_data = '0;
  logic mac_tx_start = 1'b0;
  logic mac_tx_valid = 1'b0;
  wire mac_tx_ready;
  wire [511:0] mac_rx_data;
  wire [19:0] mac_rx_tag;
  wire mac_rx_start;
  wire mac_rx_valid;
  wire [511:0] pcs_tx_data;
  wire [19:0] pcs_tx_tag;
  wire pcs_tx_start;
  wire pcs_tx_valid;
  logic pcs_tx_ready = 1'b0;
  logic [511:0] pcs_rx_data = '0;
  logic [19:0] pcs_rx_tag = '0;
  logic pcs_rx_start = 1'b0;
  logic pcs_rx_valid = 1'b0;
  logic pcs_rx_uncorrectable = 1'b0;
  logic ahb_hresetn = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready = 1'b1;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire irq;

  // Inputs reach the block 100 ps after the edge that the bench drives them at. The block's
  // clocks pass a root mux and regional gates (and a buffer tree in a netlist), so an input
  // that changed in the edge's own time step could be taken at that edge.

  localparam real SETTLE_NS = 0.1;

  wire port_rst_n_pin;
  wire scan_mode_pin;
  wire scan_en_pin;
  wire [15:0] scan_in_pin;
  wire [511:0] mac_tx_data_pin;
  wire mac_tx_start_pin;
  wire mac_tx_valid_pin;
  wire pcs_tx_ready_pin;
  wire [511:0] pcs_rx_data_pin;
  wire [19:0] pcs_rx_tag_pin;
  wire pcs_rx_start_pin;
  wire pcs_rx_valid_pin;
  wire pcs_rx_uncorrectable_pin;
  wire ahb_hresetn_pin;
  wire ahb_hsel_pin;
  wire [11:0] ahb_haddr_pin;
  wire [1:0] ahb_htrans_pin;
  wire ahb_hwrite_pin;
  wire [2:0] ahb_hsize_pin;
  wire [31:0] ahb_hwdata_pin;
  wire ahb_hready_pin;

  assign #(SETTLE_NS) port_rst_n_pin = port_rst_n;
  assign #(SETTLE_NS) scan_mode_pin = scan_mode;
  assign #(SETTLE_NS) scan_en_pin = scan_en;
  assign #(SETTLE_NS) scan_in_pin = scan_in;
  assign #(SETTLE_NS) mac_tx_data_pin = mac_tx_data;
  assign #(SETTLE_NS) mac_tx_start_pin = mac_tx_start;
  assign #(SETTLE_NS) mac_tx_valid_pin = mac_tx_valid;
  assign #(SETTLE_NS) pcs_tx_ready_pin = pcs_tx_ready;
  assign #(SETTLE_NS) pcs_rx_data_pin = pcs_rx_data;
  assign #(SETTLE_NS) pcs_rx_tag_pin = pcs_rx_tag;
  assign #(SETTLE_NS) pcs_rx_start_pin = pcs_rx_start;
  assign #(SETTLE_NS) pcs_rx_valid_pin = pcs_rx_valid;
  assign #(SETTLE_NS) pcs_rx_uncorrectable_pin = pcs_rx_uncorrectable;
  assign #(SETTLE_NS) ahb_hresetn_pin = ahb_hresetn;
  assign #(SETTLE_NS) ahb_hsel_pin = ahb_hsel;
  assign #(SETTLE_NS) ahb_haddr_pin = ahb_haddr;
  assign #(SETTLE_NS) ahb_htrans_pin = ahb_htrans;
  assign #(SETTLE_NS) ahb_hwrite_pin = ahb_hwrite;
  assign #(SETTLE_NS) ahb_hsize_pin = ahb_hsize;
  assign #(SETTLE_NS) ahb_hwdata_pin = ahb_hwdata;
  assign #(SETTLE_NS) ahb_hready_pin = ahb_hready;

  balonne_llr dut (
    .clk_port(clk_port),
    .hclk(hclk),
    .scan_clk(scan_clk),
    .port_rst_n(port_rst_n_pin),
    .scan_mode(scan_mode_pin),
    .scan_en(scan_en_pin),
    .scan_in(scan_in_pin),
    .scan_out(scan_out),
    .mac_tx_data(mac_tx_data_pin),
    .mac_tx_start(mac_tx_start_pin),
    .mac_tx_valid(mac_tx_valid_pin),
    .mac_tx_ready(mac_tx_ready),
    .mac_rx_data(mac_rx_data),
    .mac_rx_tag(mac_rx_tag),
    .mac_rx_start(mac_rx_start),
    .mac_rx_valid(mac_rx_valid),
    .pcs_tx_data(pcs_tx_data),
    .pcs_tx_tag(pcs_tx_tag),
    .pcs_tx_start(pcs_tx_start),
    .pcs_tx_valid(pcs_tx_valid),
    .pcs_tx_ready(pcs_tx_ready_pin),
    .pcs_rx_data(pcs_rx_data_pin),
    .pcs_rx_tag(pcs_rx_tag_pin),
    .pcs_rx_start(pcs_rx_start_pin),
    .pcs_rx_valid(pcs_rx_valid_pin),
    .pcs_rx_uncorrectable(pcs_rx_uncorrectable_pin),
    .ahb_hresetn(ahb_hresetn_pin),
    .ahb_hsel(ahb_hsel_pin),
    .ahb_haddr(ahb_haddr_pin),
    .ahb_htrans(ahb_htrans_pin),
    .ahb_hwrite(ahb_hwrite_pin),
    .ahb_hsize(ahb_hsize_pin),
    .ahb_hwdata(ahb_hwdata_pin),
    .ahb_hready(ahb_hready_pin),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .irq(irq)
  );

  // Run state

  string test_name = "";
  longint cycle = 0;
  longint observed = 0;
  longint cycle_limit = 30000;
  int errors = 0;
  longint first_error_cycle = 0;
  bit far_mode = 0;
  bit kat_mode = 0;
  codeword kat_rx[$];
  int kat_gap = 4;
  longint kat_rx_free = 0;
  bit [63:0] random_state = 64'h2545F4914F6CDD1D;
  int run_seed = 0;

  scoreboard mac_board;
  scoreboard far_board;
  line_model line_out;
  line_model line_in;
  far_end far;

  function automatic void fail(string text);
    errors++;
    if (errors == 1) first_error_cycle = cycle;
    if (errors <= 12 || keep_going) $display("BENCH FAIL cycle %0d: %s", cycle, text);
  endfunction

  bit trace = 0;
  bit keep_going = 0;

  function automatic void note(string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  function automatic int random_below(int limit);
    return int'(random_next(random_state) % 64'(limit));
  endfunction

  // Throughput window

  bit in_window = 0;
  longint window_cycles = 0;
  longint tx_window_beats = 0;
  longint rx_window_beats = 0;

  // pcs_tx_ready pattern

  int ready_mode = READY_ALWAYS;
  int ready_position = 0;
  int ready_window = 0;
  bit ready_hist [16];
  bit ready_forced_low = 0;

  function automatic bit next_ready();
    int length;
    case (ready_mode)
      READY_LINE: begin
        // Windows of 14, 14 and 15 cycles, ready for the first ten of each
        length = (ready_window == 2) ? 15 : 14;
        ready_position++;
        if (ready_position >= length) begin
          ready_position = 0;
          ready_window = (ready_window + 1) % 3;
        end
        return ready_position < 10;
      end
      READY_RANDOM: begin
        if (ready_position > 0) begin
          ready_position--;
          return ready_window[0];
        end
        ready_window = random_below(4) == 0 ? 0 : 1;
        ready_position = 1 + random_below(ready_window == 0 ? 12 : 30);
        return ready_window[0];
      end
      default: return 1'b1;
    endcase
  endfunction

  // Transmit stream seen on pcs_tx

  bit tx_open = 0;
  int tx_beat = 0;
  codeword tx_word;
  codeword tx_record[int];
  int expected_first_seq = 0;
  int tx_next_new_seq = 0;
  int tx_last_seq = -1;
  int tx_new_codewords = 0;
  int tx_numbered = 0;
  int tx_replayed = 0;
  int tx_replay_starts = 0;
  int tx_replay_restarts = 0;
  bit tx_control_since = 0;
  // Control codewords started on pcs_tx since the last numbered codeword started
  int tx_control_run = 0;
  int tx_controls = 0;
  int tx_fillers = 0;
  int tx_parities = 0;
  int tx_nak_last = -1;
  int tx_nak_increments = 0;
  longint tx_nak_cycle = -1;
  longint tx_parity_cycle = -1;
  longint tx_first_filler_cycle = -1;
  longint tx_last_data_cycle = -1;
  control_t tx_last_control;
  bit tx_restart_seen = 0;
  int tx_replay_from = -1;
  int tx_replay_back = 0;
  int tx_last_new_code = -1;
  bit tx_peer_restart = 0;
  int framer_path = -1;

  // Acknowledges taken by the block: no numbered codeword below one may start on pcs_tx
  // from 26 cycles after its last beat on pcs_rx (the 16 of the NAK bound plus one codeword
  // that may already be scheduled)
  localparam int ACK_SETTLE = 26;
  bit ack_floor_valid = 0;
  int ack_floor = 0;
  int ack_queue_seq[$];
  longint ack_queue_from[$];
  int ack_floor_checks = 0;

  function automatic void ack_floor_apply(longint now);
    while (ack_queue_from.size() > 0 && ack_queue_from[0] <= now) begin
      if (!ack_floor_valid || !seq_after(ack_floor, ack_queue_seq[0])) ack_floor = ack_queue_seq[0];
      ack_floor_valid = 1;
      void'(ack_queue_seq.pop_front());
      void'(ack_queue_from.pop_front());
    end
  endfunction

  function automatic void ack_floor_clear();
    ack_floor_valid = 0;
    ack_queue_seq.delete();
    ack_queue_from.delete();
  endfunction

  function automatic scoreboard transmit_board();
    return mac_board;
  endfunction

  function automatic scoreboard receive_board();
    return far_mode ? far_board : mac_board;
  endfunction

  function automatic bit in_span(int index);
    return index >= 7 * DEPTH && index <= SET_LEN - 2;
  endfunction

  // The first jump back to one sequence on pcs_tx, and the first replayed copy of another with
  // the count of replayed codewords that follow it in order
  int jump_watch_seq = -1;
  longint jump_watch_cycle = -1;
  int replay_watch_seq = -1;
  longint replay_watch_cycle = -1;
  int replay_watch_run = 0;
  bit replay_watch_open = 0;

  function automatic void replay_watch_step(int seq, bit replayed, longint start);
    if (replay_watch_seq < 0) return;
    if (replay_watch_open) begin
      if (replayed && seq == seq_add(replay_watch_seq, replay_watch_run)) replay_watch_run++;
      else replay_watch_open = 0;
    end else if (replayed && seq == replay_watch_seq && replay_watch_cycle < 0) begin
      replay_watch_cycle = start;
      replay_watch_run = 1;
      replay_watch_open = 1;
    end
  endfunction

  function automatic void tx_numbered_check(codeword w);
    int place;
    int seq;
    int start;
    int group;
    codeword parity;
    seq = tag_seq(w.tag);
    if (!tag_consistent(w.tag)) begin
      fail($sformatf("pcs_tx tag %05h is not consistent", w.tag));
      return;
    end
    if (tag_code(w.tag) != CODE_PARITY && !crc_good(w))
      fail($sformatf("pcs_tx seq %0d has CRC %08h, expected %08h", seq, w.beat[9][31:0], codeword_crc(w, w.tag)));
    if (tag_is_filler(w.tag) && !w.payload_zero()) fail($sformatf("pcs_tx filler seq %0d carries a payload", seq));
    tx_numbered++;
    // A control codeword sent since the last numbered one must lie outside the span. When a
    // replay follows, the span may be counted from the codeword before the replay start instead.
    if (tx_control_since && tx_last_seq >= 0) begin
      place = set_index(tx_last_seq);
      if (seq != seq_add(tx_last_seq, 1) && !in_span(set_index(seq_add(seq, -1)))) place = 0;
      if (in_span(place)) fail($sformatf("control codeword on pcs_tx after set index %0d, inside the parity span", place));
    end
    tx_control_since = 0;
    if (tx_last_seq >= 0 && seq != seq_add(tx_last_seq, 1)) begin
      tx_replay_starts++;
      if (!seq_after(seq, tx_last_seq)) begin
        tx_replay_back++;
        tx_replay_from = seq;
        if (seq == jump_watch_seq && jump_watch_cycle < 0) jump_watch_cycle = w.cycle;
        timer_replay_started(w.cycle, tag_code(w.tag) == CODE_PARITY);
      end
      if (seq_add(tx_last_seq, 1) != tx_next_new_seq) tx_replay_restarts++;
      // A replay requested inside the parity span waits for the set's last parity
      // A jump forward follows an acknowledge beyond the replay point and is no replay request
      if (in_span(set_index(tx_last_seq)) && !tx_peer_restart && !seq_after(seq, tx_last_seq))
        fail($sformatf("replay from seq %0d started after seq %0d (set index %0d), inside the parity span",
                       seq, tx_last_seq, set_index(tx_last_seq)));
    end
    tx_peer_restart = 0;
    ack_floor_apply(w.cycle);
    if (ack_floor_valid && seq_after(ack_floor, seq)) begin
      fail($sformatf("seq %0d started on pcs_tx in cycle %0d although the acknowledge %0d was taken",
                     seq, w.cycle, ack_floor));
    end
    if (ack_floor_valid) ack_floor_checks++;
    tx_last_seq = seq;
    replay_watch_step(seq, tx_record.exists(seq), w.cycle);
    if (tx_record.exists(seq)) begin
      tx_replayed++;
      if (!tx_record[seq].same_content(w)) fail($sformatf("replayed seq %0d differs from its first transmission", seq));
      return;
    end
    if (seq != tx_next_new_seq) fail($sformatf("new codeword seq %0d on pcs_tx, expected seq %0d", seq, tx_next_new_seq));
    // Data unacknowledged from here on
    if (timer_acked == seq) timer_move(w.cycle);
    set_controls_close(seq);
    tx_next_new_seq = seq_add(seq, 1);
    tx_new_codewords++;
    tx_last_new_code = tag_code(w.tag);
    if (tag_is_data(w.tag)) begin
      tx_last_data_cycle = w.cycle;
      if (!transmit_board().frame_check(w)) fail(transmit_board().last_error);
      else if (transmit_board().entries[transmit_board().frame_next - 1].payload.cycle > 0)
        framer_path = int'(w.cycle - transmit_board().entries[transmit_board().frame_next - 1].payload.cycle);
    end else if (tag_is_filler(w.tag)) begin
      tx_fillers++;
      if (tx_first_filler_cycle < 0) tx_first_filler_cycle = w.cycle;
    end else begin
      tx_parities++;
      start = set_start(seq);
      group = set_index(seq) - DATA_LEN;
      parity = new();
      for (int k = 0; k < 8; k++) begin
        if (!tx_record.exists(start + group + DEPTH * k)) begin
          fail($sformatf("parity seq %0d sent before its member %0d", seq, start + group + DEPTH * k));
          break;
        end
        for (int b = 0; b < 10; b++) parity.beat[b] ^= tx_record[start + group + DEPTH * k].beat[b];
      end
      if (parity.beat != w.beat) fail($sformatf("parity seq %0d is not the XOR of its group", seq));
    end
    tx_record[seq] = w.clone();
    if (tx_record.exists(seq_add(seq, -4 * SET_LEN))) tx_record.delete(seq_add(seq, -4 * SET_LEN));
  endfunction

  function automatic void tx_control_check(codeword w);
    control_t fields;
    tx_controls++;
    tx_control_since = 1;
    if (!control_well_formed(w)) begin
      fail("malformed control codeword on pcs_tx");
      return;
    end
    fields = control_fields(w);
    tx_last_control = fields;
    // The block may end its restart only on an answer that the far end sent after it had taken
    // an announcement from the block's latest reset
    if (far_mode && !kat_mode && block_restarting && !fields.restart_req && (fresh_answer_end < 0 || w.cycle <= fresh_answer_end))
      fail($sformatf("control codeword in cycle %0d clears restart_req, but no answer to an announcement from the block's latest reset has reached pcs_rx, only %0d to earlier ones (the last with ack %0d in cycle %0d)",
                     w.cycle, stale_answers, stale_answer_ack, stale_answer_end));
    if (block_restarting && !fields.restart_req) restart_end_cycle = w.cycle;
    if (fields.restart_req) begin
      if (announcements > 0 && fields.epoch != announcement_epoch) announcement_flips++;
      announcement_epoch = fields.epoch;
      announcements++;
    end
    if (!fields.restart_req) block_restarting = 0;
    control_budget_check(w, fields);
    twice_answer_sent(w, fields);
    // The link is up again once the block sends no restart flag after the last reason to drop it
    if (!fields.restart_req && !fields.restart_ack && !timer_link && w.cycle >= timer_link_down + REQUEST_LATE + DECIDE_AHEAD + 4) begin
      timer_link = 1;
      timer_move(w.cycle);
    end
    if (answer_watch) begin
      if (fields.restart_ack) begin
        if (answer_count == 0) answer_cycle = w.cycle;
        answer_count++;
      end else if (answer_count > 0) begin
        answer_watch = 0;
      end
    end
    if (trace)
      note($sformatf("pcs_tx control ack %0d nak %0d req %0b ack %0b epoch %0b peer_epoch %0b base %0d", fields.ack,
                     fields.nak_count, fields.restart_req, fields.restart_ack, fields.epoch, fields.peer_epoch, fields.base));
    if (fields.restart_req) begin
      tx_restart_seen = 1;
      if (fields.base != expected_first_seq)
        fail($sformatf("restart announces base %0d, expected %0d", fields.base, expected_first_seq));
    end
  endfunction

  // Control codeword budget (specification, section Control codeword requests). Two control
  // codewords less than the 256-cycle repeat apart need an event between them: a new NAK
  // count, a change of the restart flags, epoch or peer_epoch, or R passing a set's last
  // parity, which shows as the acknowledge field crossing a set start. The check is left out
  // of runs in which a replayed codeword can arrive below R or a peer repeats restart_ack,
  // because those ask for control codewords of their own (rules 5 and 3).
  localparam int REPEAT_CYCLES = 256;
  bit control_budget = 0;
  int set_control_limit = -1;
  longint control_last_cycle = -1;
  control_t control_last_fields;
  int control_spacing_checks = 0;
  int set_controls = 0;
  int set_controls_max = 0;
  int sets_counted = 0;
  bit set_counting = 0;

  function automatic bit ack_passed_set_start(int earlier, int later);
    int distance;
    distance = seq_distance(later, earlier);
    return distance >= 1 && distance < SEQ_MOD / 2 && set_index(earlier) + distance >= SET_LEN;
  endfunction

  function automatic void control_budget_check(codeword w, control_t fields);
    set_controls++;
    if (control_budget && control_last_cycle >= 0 && w.cycle - control_last_cycle < REPEAT_CYCLES &&
        fields.nak_count == control_last_fields.nak_count && fields.restart_req == control_last_fields.restart_req &&
        fields.restart_ack == control_last_fields.restart_ack && fields.epoch == control_last_fields.epoch &&
        fields.peer_epoch == control_last_fields.peer_epoch) begin
      control_spacing_checks++;
      if (!ack_passed_set_start(control_last_fields.ack, fields.ack))
        fail($sformatf("control codeword %0d cycles after the previous one with no new NAK count, restart or epoch change or set passed by R (ack %0d after %0d)",
                       w.cycle - control_last_cycle, fields.ack, control_last_fields.ack));
    end
    control_last_cycle = w.cycle;
    control_last_fields = fields;
  endfunction

  // A new numbered codeword at set index 0 closes the count of the set before it
  function automatic void set_controls_close(int seq);
    if (set_index(seq) != 0) return;
    if (set_counting) begin
      sets_counted++;
      if (set_controls > set_controls_max) set_controls_max = set_controls;
      if (set_control_limit >= 0 && set_controls > set_control_limit)
        fail($sformatf("%0d control codewords on pcs_tx in the set before seq %0d, at most %0d allowed",
                       set_controls, seq, set_control_limit));
    end
    set_counting = 1;
    set_controls = 0;
  endfunction

  // Answers to a peer's restart announcement (restart_ack = 1) until the first without
  bit answer_watch = 0;
  int answer_count = 0;
  longint answer_cycle = -1;

  codeword kat_tx[$];
  int kat_tx_compared = 0;
  bit kat_acked = 0;
  int kat_after = 0;
  int kat_after_seq = 0;

  function automatic void tx_complete(codeword w);
    codeword expected;
    codeword sent;
    if (tag_code(w.tag) == CODE_CONTROL) begin
      tx_control_check(w);
    end else begin
      if (trace) note($sformatf("pcs_tx seq %0d code %0d", tag_seq(w.tag), tag_code(w.tag)));
      tx_numbered_check(w);
      if (kat_mode) begin
        if (kat_tx.size() > 0) begin
          expected = kat_tx.pop_front();
          kat_tx_compared++;
          if (!expected.same_content(w))
            fail($sformatf("pcs_tx codeword %0d (tag %05h) differs from the known answer (tag %05h)",
                           kat_tx_compared - 1, w.tag, expected.tag));
        end else if (!kat_acked) begin
          fail($sformatf("numbered codeword seq %0d on pcs_tx after the expected stream, before the acknowledge",
                         tag_seq(w.tag)));
        end else if (kat_after > 0) begin
          // Codewords after the acknowledge are held to the generic checks and their count
          if (tag_seq(w.tag) != kat_after_seq)
            fail($sformatf("pcs_tx seq %0d after the acknowledge, expected seq %0d", tag_seq(w.tag), kat_after_seq));
          kat_after_seq = seq_add(kat_after_seq, 1);
          kat_after--;
        end else begin
          fail($sformatf("numbered codeword seq %0d on pcs_tx after the expected stream", tag_seq(w.tag)));
        end
      end
    end
    if (!kat_mode) begin
      sent = w.clone();
      if (tag_code(w.tag) == CODE_CONTROL && control_fields(w).restart_req) sent.announces_reset = port_resets;
      if (!line_out.push(sent, cycle) && !far_mode && tag_code(w.tag) != CODE_CONTROL)
        rx_loss_due.push_back(cycle + line_out.delay);
    end
  endfunction

  // NAK bound: the control codeword with a new NAK count starts within 16 cycles
  // of the deciding codeword's last beat, counting only cycles in which pcs_tx is idle and ready
  bit nak_watch = 0;
  longint nak_watch_deadline = 0;
  longint nak_watch_from = 0;
  int nak_bound_checks = 0;
  int nak_bound_worst = 0;

  // Control codewords owed (specification, section Scheduler). A good control codeword with a
  // restart flag asks for a control codeword of its own, and so does a codeword that the run marks
  // as deciding a NAK. The request reaches the framer from 5 to 9 cycles after the arrival's last
  // beat on pcs_rx (the design's 5 cycles and the NAK bound), and a codeword starts on pcs_tx 7
  // cycles after it is decided. A control codeword decided 5 cycles or more after that last beat
  // may therefore answer it. A new MAC codeword decided 9 cycles or more after it, while it is
  // still owed, must not go at a boundary that admits control.
  localparam int DECIDE_AHEAD = 7;
  localparam int REQUEST_EARLY = 5;
  localparam int REQUEST_LATE = 9;
  longint owed_last_beat[$];
  string owed_what[$];
  int owed_checks = 0;
  longint port_up_cycle = 0;

  function automatic bit admits_control(int index);
    return index <= 7 * DEPTH - 1 || index == SET_LEN - 1;
  endfunction

  function automatic void owe_control(codeword w, longint last_beat);
    control_t fields;
    string what;
    // A codeword that began before the port reset had ended is ignored
    if (last_beat - 9 < port_up_cycle + 4) return;
    what = "";
    if (tag_code(w.sent_tag) == CODE_CONTROL && !w.impaired) begin
      fields = control_fields(w);
      if (fields.restart_req || fields.restart_ack)
        what = $sformatf("control codeword with restart_req %0b and restart_ack %0b", fields.restart_req, fields.restart_ack);
    end
    if (w.decides_nak) what = $sformatf("codeword seq %0d that decides a NAK", tag_seq(w.sent_tag));
    if (what == "") return;
    owed_last_beat.push_back(last_beat);
    owed_what.push_back(what);
  endfunction

  // At the start of a codeword on pcs_tx: a control codeword answers what it may answer, and a new
  // MAC codeword is held against the rest
  function automatic void owed_step(bit control, bit fresh_data, int seq, longint start);
    int i;
    int index;
    bit judged;
    index = set_index(seq_add(seq, -1));
    judged = 0;
    i = 0;
    while (i < owed_last_beat.size()) begin
      if (control && start - DECIDE_AHEAD >= owed_last_beat[i] + REQUEST_EARLY) begin
        owed_last_beat.delete(i);
        owed_what.delete(i);
      end else if (fresh_data && admits_control(index) && start - DECIDE_AHEAD >= owed_last_beat[i] + REQUEST_LATE) begin
        judged = 1;
        fail($sformatf("MAC codeword seq %0d started on pcs_tx in cycle %0d, decided after set index %0d, which admits control, %0d cycles after the last beat of a %s, with no control codeword since",
                       seq, start, index, start - DECIDE_AHEAD - owed_last_beat[i], owed_what[i]));
        owed_last_beat.delete(i);
        owed_what.delete(i);
      end else begin
        i++;
      end
    end
    if (fresh_data && admits_control(index) && owed_last_beat.size() > 0) judged = 1;
    if (judged) owed_checks++;
  endfunction

  // Replay timer (specification, section Replay). While the block's link is up and it holds
  // unacknowledged data, the timer must bring a replay onto pcs_tx within REPLAY_TIMEOUT plus
  // TIMER_ALLOW of the latest of these marks: the last beat of an arrival that may have moved the
  // acknowledge point, the start of a new codeword sent with nothing unacknowledged, the start of
  // the last replay, the first parity after it (the timer asks for nothing before), the link
  // coming up, and a change of REPLAY_TIMEOUT once it has crossed. The acknowledge point moves
  // ACK_TO_POINT cycles after an arrival's last beat (6 of the NAK bound to the retry controller and
  // 3 to the framer), the count starts a cycle later, and the expiry leads the replay's first beat
  // on pcs_tx by TIMER_START in an idle block: the request is registered, prepared for 3 cycles and
  // armed at the boundary 3 cycles later, and the first codeword is decided a cycle after the arm.
  // TIMER_ALLOW adds the codeword in progress, the rest of a set that a request inside the span
  // closes first (up to 2D - 1 codewords) and one control codeword ahead of the replay. Every cycle
  // after the expiry with pcs_tx not ready moves the deadline on by one.
  localparam int ACK_TO_POINT = 6 + 3;
  localparam int TIMER_START = 1 + 3 + 3 + 7;
  localparam int TIMER_PIPE = ACK_TO_POINT + 1 + TIMER_START;
  localparam int TIMER_ALLOW = TIMER_PIPE + (2 * DEPTH + 1) * 10;
  // A settings write reaches clk_port within 17 ns of its data phase, which ends 2 hclk cycles
  // after the bench starts it
  localparam int SETTINGS_CROSS = 30;
  int timer_value = 2048;
  longint timer_setting = 0;
  bit timer_link = 0;
  longint timer_link_down = 0;
  int timer_acked = 0;
  int timer_last_ack = -1;
  longint timer_mark = 0;
  bit timer_parity_due = 0;
  longint timer_parity = 0;
  int timer_stalls = 0;
  bit timer_running = 0;
  longint timer_nominal = 0;
  int timer_checks = 0;
  int timer_margin = -1;

  function automatic void timer_move(longint at);
    if (at > timer_mark) timer_mark = at;
    timer_stalls = 0;
  endfunction

  function automatic void timer_arrival(codeword w, longint last_beat);
    control_t fields;
    if (tag_code(w.sent_tag) != CODE_CONTROL || w.impaired) return;
    fields = control_fields(w);
    if (fields.restart_req || fields.restart_ack) begin
      timer_link = 0;
      timer_link_down = last_beat;
      return;
    end
    if (fields.ack != timer_last_ack || fields.ack != timer_acked) timer_move(last_beat);
    if (seq_distance(fields.ack, timer_acked) <= seq_distance(tx_next_new_seq, timer_acked)) timer_acked = fields.ack;
    timer_last_ack = fields.ack;
  endfunction

  // A replay that starts while the watch runs closes it; its margin is the time left
  function automatic void timer_replay_started(longint start, bit parity);
    if (timer_running) begin
      timer_checks++;
      if (timer_margin < 0 || int'(timer_nominal + TIMER_ALLOW + timer_stalls - start) < timer_margin)
        timer_margin = int'(timer_nominal + TIMER_ALLOW + timer_stalls - start);
    end
    timer_move(start);
    timer_parity_due = !parity;
  endfunction

  function automatic void timer_step();
    bit due;
    due = timer_link && timer_acked != tx_next_new_seq && !timer_parity_due;
    if (!due) begin
      timer_running = 0;
      return;
    end
    timer_nominal = timer_mark + timer_value;
    if (timer_parity > timer_nominal) timer_nominal = timer_parity;
    if (timer_setting > timer_nominal) timer_nominal = timer_setting;
    if (!timer_running) begin
      timer_running = 1;
      timer_stalls = 0;
    end
    if (observed > timer_nominal && observed >= 8 && !ready_hist[(observed - 8) % 16]) timer_stalls++;
    if (observed > timer_nominal + TIMER_ALLOW + timer_stalls) begin
      fail($sformatf("no replay on pcs_tx by cycle %0d with data unacknowledged (acknowledge %0d, next sequence %0d): REPLAY_TIMEOUT %0d since cycle %0d, plus %0d and %0d cycles not ready",
                     observed, timer_acked, tx_next_new_seq, timer_value, timer_nominal - timer_value, TIMER_ALLOW, timer_stalls));
      timer_move(observed);
    end
  endfunction

  // Filler rule: the framer counts the cycles in which it offers the MAC a codeword start
  // (mac_tx_ready high outside a codeword) and the MAC starts none. The framer sees the port
  // through its input register and registers its count, so it knows that the count reached
  // FILLER_TIMEOUT in cycle c at c + 2, and the scheduler then decides 8 cycles ahead of the
  // first beat. The first filler must therefore start by c + 10, plus every cycle in which
  // pcs_tx was busy or not ready 8 cycles before.
  localparam int FILLER_DECIDE = 2;
  localparam int SCHEDULE_AHEAD = 8;
  int filler_timeout = 32;
  int filler_count = 0;
  bit filler_watch = 0;
  bit filler_reached = 0;
  longint filler_reach = -1;
  longint filler_deadline = 0;
  bit filler_exempt = 0;
  bit tx_enable_written = 1;
  int filler_checks = 0;
  int filler_worst = -1;

  function automatic bit filler_set_open();
    int index;
    index = set_index(tx_next_new_seq);
    return tx_last_seq >= 0 && index > 0 && index < DATA_LEN && tx_last_new_code < CODE_FILLER && !tx_open;
  endfunction

  function automatic void filler_count_step(bit in_reset, bit in_codeword);
    bit started;
    started = mac_tx_valid && mac_tx_ready && mac_tx_start && !in_codeword;
    if (in_reset) begin
      filler_count = 0;
      filler_watch = 0;
      filler_reached = 0;
    end else if (started) begin
      filler_count = 0;
      filler_exempt = 0;
      filler_reached = 0;
      if (filler_watch && observed > filler_reach + FILLER_DECIDE)
        fail($sformatf("MAC codeword taken in cycle %0d, %0d cycles after the filler timeout was reached",
                       observed, observed - filler_reach));
      filler_watch = 0;
    end else if (mac_tx_ready && !in_codeword) begin
      filler_count++;
      if (filler_count == filler_timeout) begin
        filler_reached = 1;
        filler_reach = observed;
      end
    end

    // While a codeword is on pcs_tx the bench can't tell whether the set is still open, so the
    // watch waits for its end. Every cycle until then had pcs_tx busy, which moves the deadline.
    if (filler_reached && !tx_open) begin
      filler_reached = 0;
      if (filler_set_open() && framer_path >= 0 && !filler_exempt && tx_enable_written) begin
        filler_watch = 1;
        filler_deadline = filler_reach + FILLER_DECIDE + SCHEDULE_AHEAD;
        if (filler_deadline <= observed) filler_deadline = observed + 1;
      end
    end
  endfunction

  function automatic void filler_started(longint now);
    if (trace) note($sformatf("first filler seq %0d starts, timeout reached in cycle %0d, deadline %0d",
                              tag_seq(pcs_tx_tag), filler_reach, filler_deadline));
    if (filler_watch) begin
      filler_watch = 0;
      filler_checks++;
      if (int'(filler_deadline - now) < filler_worst || filler_worst < 0) filler_worst = int'(filler_deadline - now);
      if (now < filler_reach + SCHEDULE_AHEAD)
        fail($sformatf("filler started on pcs_tx in cycle %0d, earlier than FILLER_TIMEOUT %0d reached in cycle %0d plus %0d cycles of scheduling",
                       now, filler_timeout, filler_reach, SCHEDULE_AHEAD));
    end else if (!filler_exempt && !tx_peer_restart && framer_path >= 0 && tx_enable_written) begin
      fail($sformatf("filler started on pcs_tx in cycle %0d although the MAC left only %0d of FILLER_TIMEOUT %0d offered starts unused",
                     now, filler_count, filler_timeout));
    end
  endfunction

  bit rx_good_data[int];
  int rx_highest = -1;
  int mac_rx_last_started = -1;
  bit nak_x_watch = 0;
  // X of the second NAK count of a lapped case
  bit lapped_watch = 0;
  int lapped_x = -1;
  int lapped_nak_from = 0;
  bit nak_x_decided = 0;
  int nak_x_started = -1;
  bit nak_x_open = 0;
  int nak_x_seq = -1;
  bit nak_x_good = 0;
  bit nak_x_waiting = 0;
  // NAK count increments allowed from a given count on
  int nak_limit_from = -1;
  int nak_limit = 0;

  // Losses on the block's receive side: a damaged or missing numbered arrival, receive
  // enabled again, or a reset. Every new NAK count needs a loss after the previous NAK.
  int rx_losses = 0;
  int rx_losses_at_nak = 0;
  longint rx_loss_due[$];
  longint nak_seen_cycle = -1;
  int nak_seen_x = 0;
  bit rx_enable_written = 0;

  function automatic void nak_loss_check(int count, int step, int x);
    if (!kat_mode && (rx_losses == rx_losses_at_nak || step > 1)) begin
      if (nak_seen_cycle < 0)
        fail($sformatf("NAK with no loss: nak_count %0d with X = %0d", count, x));
      else
        fail($sformatf("second NAK for one loss: nak_count %0d with X = %0d, after the NAK with X = %0d in cycle %0d and no loss on pcs_rx since",
                       count, x, nak_seen_x, nak_seen_cycle));
    end
    rx_losses_at_nak = rx_losses;
    nak_seen_cycle = observed;
    nak_seen_x = x;
  endfunction

  function automatic void rx_losses_step();
    while (rx_loss_due.size() > 0 && rx_loss_due[0] <= cycle) begin
      void'(rx_loss_due.pop_front());
      rx_losses++;
    end
  endfunction

  function automatic void arm_nak_watch(longint last_beat);
    nak_watch = 1;
    nak_watch_from = last_beat;
    nak_watch_deadline = last_beat + 16;
  endfunction

  function automatic void monitor_pcs_tx();
    int nak;
    if (pcs_tx_valid) begin
      if (pcs_tx_start) begin
        if (tx_open) fail($sformatf("pcs_tx_start at beat %0d of a codeword", tx_beat));
        if (observed >= 8 && !ready_hist[(observed - 8) % 16])
          fail("codeword started on pcs_tx although pcs_tx_ready was low 8 cycles earlier");
        tx_word = new();
        tx_word.tag = pcs_tx_tag;
        tx_word.cycle = observed;
        tx_open = 1;
        tx_beat = 0;
        owed_step(pcs_tx_tag == control_tag(), tag_is_data(pcs_tx_tag) && tag_seq(pcs_tx_tag) == tx_next_new_seq,
                  tag_seq(pcs_tx_tag), observed);
        if (pcs_tx_tag == control_tag()) tx_control_run++;
        else tx_control_run = 0;
        if (pcs_tx_tag == control_tag() && pcs_tx_data[17]) begin
          block_announced = 1;
          block_epoch.announcement_started();
        end
        if (tag_code(pcs_tx_tag) == CODE_PARITY && timer_parity_due) begin
          timer_parity_due = 0;
          timer_parity = observed;
        end
        if (pcs_tx_tag == control_tag()) begin
          nak = int'(pcs_tx_data[16:13]);
          if (tx_nak_last >= 0 && nak != tx_nak_last) begin
            tx_nak_increments += (nak - tx_nak_last + 16) % 16;
            rx_suspended = 0;
            tx_nak_cycle = observed;
            nak_loss_check(nak, (nak - tx_nak_last + 16) % 16, int'(pcs_tx_data[12:0]));
            if (nak_limit_from >= 0 && tx_nak_increments - nak_limit_from > nak_limit)
              fail($sformatf("NAK count increment %0d of this case with X = %0d, %0d expected",
                             tx_nak_increments - nak_limit_from, pcs_tx_data[12:0], nak_limit));
            if (lapped_watch && lapped_x < 0 && tx_nak_increments - lapped_nak_from >= 2) lapped_x = int'(pcs_tx_data[12:0]);
            if (nak_x_watch && nak_x_decided) begin
              nak_x_watch = 0;
              nak_x_seq = int'(pcs_tx_data[12:0]);
              nak_x_good = rx_good_data.exists(nak_x_seq);
              nak_x_waiting = nak_x_started < 0 || seq_after(nak_x_seq, nak_x_started);
            end
            if (nak_watch) begin
              nak_watch = 0;
              nak_bound_checks++;
              if (int'(observed - nak_watch_from) > nak_bound_worst) nak_bound_worst = int'(observed - nak_watch_from);
              if (observed > nak_watch_deadline)
                fail($sformatf("NAK control codeword started %0d cycles after the deciding beat (bound 16 plus %0d busy)",
                               observed - nak_watch_from, nak_watch_deadline - nak_watch_from - 16));
            end
          end
          tx_nak_last = nak;
        end else if (tag_code(pcs_tx_tag) == CODE_PARITY) begin
          tx_parity_cycle = observed;
        end else if (tag_is_filler(pcs_tx_tag) && tag_seq(pcs_tx_tag) == tx_next_new_seq &&
                     !(tx_last_new_code >= CODE_FILLER && tx_last_new_code < CODE_PARITY)) begin
          filler_started(observed);
        end
      end else if (!tx_open) begin
        fail("pcs_tx_valid without a codeword start");
      end
      if (tx_open) begin
        if (pcs_tx_tag != tx_word.tag) fail("pcs_tx_tag changed inside a codeword");
        tx_word.beat[tx_beat] = pcs_tx_data;
        if (tx_beat == 0 && tx_word.tag == control_tag()) block_epoch.observe(control_fields(tx_word), observed);
        tx_beat++;
        if (tx_beat == 10) begin
          tx_open = 0;
          tx_complete(tx_word);
        end
      end
    end else begin
      if (pcs_tx_start) fail("pcs_tx_start without pcs_tx_valid");
      if (tx_open) fail($sformatf("pcs_tx_valid fell at beat %0d of a codeword", tx_beat));
      tx_open = 0;
    end
    if (filler_watch && observed == filler_deadline && (pcs_tx_valid || (observed >= 8 && !ready_hist[(observed - 8) % 16])))
      filler_deadline++;
    if (filler_watch && observed > filler_deadline) begin
      filler_watch = 0;
      fail($sformatf("no filler on pcs_tx by cycle %0d: the MAC left %0d offered starts unused by cycle %0d, %0d cycles busy or not ready",
                     filler_deadline, filler_timeout, filler_reach, filler_deadline - filler_reach - FILLER_DECIDE - SCHEDULE_AHEAD));
    end
    block_epoch.watch_step(observed, pcs_tx_valid || (observed >= 8 && !ready_hist[(observed - 8) % 16]));
    if (nak_watch) begin
      if (pcs_tx_valid || (observed >= 8 && !ready_hist[(observed - 8) % 16])) nak_watch_deadline++;
      if (observed > nak_watch_deadline) begin
        nak_watch = 0;
        if (tx_nak_cycle >= 0 && tx_nak_cycle + 100 > nak_watch_from)
          fail($sformatf("NAK control codeword started in cycle %0d, before the deciding beat in cycle %0d: a group was judged before its own parity",
                         tx_nak_cycle, nak_watch_from));
        else
          fail($sformatf("no NAK control codeword on pcs_tx within 16 idle cycles of the deciding beat in cycle %0d",
                         nak_watch_from));
      end
    end
  endfunction

  // Receive stream driven on pcs_rx

  codeword rx_word;
  bit rx_busy = 0;
  int rx_beat = 0;
  int rx_expect = -1;
  bit rx_hold = 0;
  bit rx_resync = 1;
  int rx_resync_seq = 0;
  int rx_max_erased = -1;
  int rx_last_good_data = -1;
  int rx_codewords = 0;
  int rx_impaired = 0;
  int rx_control_naks = 0;
  int rx_control_nak_last = -1;
  int latency_seq[$];
  longint latency_deadline[$];
  int latency_checks = 0;
  int latency_worst = 0;
  longint latency_start[int];
  // Last data codeword that arrived in order with nothing held
  longint clear_arrival = -1;
  int clear_arrival_seq = -1;
  int rx_resync_highest = -1;
  // Receive turned off: an arrival may be dropped or taken, depending on when the enable
  // crosses, so each one holds the stream like an erasure until the NAK that follows
  bit rx_suspended = 0;

  function automatic void rx_arrival(codeword w, longint now);
    bit fresh;
    int seq;
    int code;
    control_t fields;
    seq = tag_seq(w.sent_tag);
    code = tag_code(w.sent_tag);
    if (port_rst_n) rx_codewords++;
    if (w.impaired) rx_impaired++;
    if (w.impaired && code != CODE_CONTROL) rx_losses++;
    if (code == CODE_CONTROL) begin
      if (!w.impaired) begin
        fields = control_fields(w);
        if (fields.restart_req || fields.restart_ack) begin
          ack_floor_clear();
          if (fields.restart_req) tx_peer_restart = 1;
        end else if (seq_distance(fields.ack, ack_floor_valid ? ack_floor : fields.ack) <=
                     seq_distance(tx_next_new_seq, ack_floor_valid ? ack_floor : fields.ack) &&
                     seq_distance(tx_next_new_seq, fields.ack) < SEQ_MOD / 2) begin
          ack_queue_seq.push_back(fields.ack);
          ack_queue_from.push_back(now + 9 + ACK_SETTLE);
        end
        if (rx_control_nak_last >= 0 && int'(fields.nak_count) != rx_control_nak_last) rx_control_naks++;
        if (fields.restart_req || fields.restart_ack) rx_control_nak_last = -1;
        else rx_control_nak_last = fields.nak_count;
        if (in_window) rx_window_beats += 10;
      end
      return;
    end
    if (rx_resync) begin
      // What arrives before the resync point is not timed, and its replayed copies aren't either
      if (!w.impaired && seq != rx_resync_seq && (rx_resync_highest < 0 || seq_after(seq, rx_resync_highest)))
        rx_resync_highest = seq;
      // A far end that missed the block's announcement may send the resync point while the block
      // still restarts, and the block drops it
      if (w.impaired || seq != rx_resync_seq || (far_mode && block_restarting)) return;
      rx_resync = 0;
      rx_hold = 0;
      rx_expect = seq;
      rx_max_erased = -1;
      rx_last_good_data = -1;
      rx_highest = rx_resync_highest;
      rx_resync_highest = -1;
    end
    if (rx_suspended) begin
      rx_hold = 1;
      if (rx_max_erased < 0 || seq_after(seq, rx_max_erased)) rx_max_erased = seq;
    end
    // A codeword taken off the line shows only as a gap, and what follows waits as behind an erasure
    if (rx_expect >= 0 && seq_after(seq, rx_expect) && (rx_max_erased < 0 || seq_after(seq_add(seq, -1), rx_max_erased)))
      rx_max_erased = seq_add(seq, -1);
    if (w.impaired) begin
      rx_hold = 1;
      // A parity is counted in its place when it is flagged. Damaged without the flag, it can
      // shift the count, so the data behind it wait like data behind an erasure.
      if ((code < CODE_PARITY || !w.uncorrectable) && (rx_max_erased < 0 || seq_after(seq, rx_max_erased))) rx_max_erased = seq;
    end else begin
      if (rx_expect >= 0 && seq != rx_expect) rx_hold = 1;
      else if (in_window) rx_window_beats += 10;
      // Only the first arrival of a sequence is held to the latency bound, not a replayed copy
      fresh = rx_highest < 0 || seq_after(seq, rx_highest);
      if (fresh) rx_highest = seq;
      if (code < CODE_FILLER) begin
        rx_good_data[seq] = 1;
        if (rx_last_good_data < 0 || seq_after(seq, rx_last_good_data)) rx_last_good_data = seq;
        if (!rx_hold) begin
          clear_arrival = now;
          clear_arrival_seq = seq;
        end
        if (!rx_hold && fresh) begin
          latency_seq.push_back(seq);
          latency_deadline.push_back(now + 16);
          latency_start[seq] = now;
        end
      end
    end
    rx_expect = seq_add(seq, 1);
  endfunction

  function automatic void rx_hold_release(int delivered_seq);
    if (!rx_hold || rx_resync) return;
    if (rx_max_erased >= 0 && seq_after(rx_max_erased, delivered_seq)) return;
    if (rx_last_good_data >= 0 && seq_after(rx_last_good_data, delivered_seq)) return;
    rx_hold = 0;
    rx_max_erased = -1;
  endfunction

  function automatic void rx_forget(int resync_seq);
    rx_suspended = 0;
    rx_resync = 1;
    rx_resync_seq = resync_seq;
    rx_resync_highest = -1;
    rx_hold = 1;
    latency_seq.delete();
    latency_deadline.delete();
    latency_start.delete();
  endfunction

  // Arrivals from here on may be dropped and replayed
  function automatic void rx_suspend();
    rx_suspended = 1;
    rx_hold = 1;
    latency_seq.delete();
    latency_deadline.delete();
    latency_start.delete();
  endfunction

  // Start cycles of every copy of one sequence on pcs_rx
  int copy_watch_seq = -1;
  longint copy_watch_starts[$];

  // Copies of each numbered sequence begun on pcs_rx
  int rx_copies[int];

  logic next_rx_valid = 1'b0;
  logic next_rx_start = 1'b0;
  logic [511:0] next_rx_data = '0;
  logic [19:0] next_rx_tag = '0;
  logic next_rx_flag = 1'b0;

  function automatic void drive_pcs_rx();
    // Class handles are tested alone, never inside && or ||, to avoid a Verilator simplification fault
    if (!rx_busy) begin
      rx_word = null;
      if (kat_mode) begin
        if (kat_rx.size() > 0 && cycle >= kat_rx_free) rx_word = kat_rx.pop_front();
      end else begin
        rx_word = far_mode ? line_in.pop(cycle) : line_out.pop(cycle);
      end
      if (rx_word != null) begin
        rx_busy = 1;
        rx_beat = 0;
        if (trace) note($sformatf("pcs_rx tag %05h seq %0d code %0d flag %0b impaired %0b", rx_word.tag, tag_seq(rx_word.tag),
                                  tag_code(rx_word.tag), rx_word.uncorrectable, rx_word.impaired));
        if (kat_mode) kat_rx_free = cycle + 10 + kat_gap;
        else rx_arrival(rx_word, cycle);
        if (tag_code(rx_word.sent_tag) != CODE_CONTROL) begin
          if (tag_seq(rx_word.sent_tag) == copy_watch_seq) copy_watch_starts.push_back(cycle);
          if (!rx_copies.exists(tag_seq(rx_word.sent_tag))) rx_copies[tag_seq(rx_word.sent_tag)] = 0;
          rx_copies[tag_seq(rx_word.sent_tag)]++;
        end
      end
    end
    if (rx_busy) begin
      next_rx_valid = 1'b1;
      next_rx_start = rx_beat == 0;
      next_rx_data = rx_word.beat[rx_beat];
      next_rx_tag = rx_word.tag;
      next_rx_flag = rx_word.uncorrectable;
      if (rx_beat == 9) begin
        owe_control(rx_word, cycle);
        timer_arrival(rx_word, cycle);
        twice_arrival(rx_word, cycle);
        if (!rx_word.impaired && !rx_word.uncorrectable && control_well_formed(rx_word)) begin
          block_epoch.arrival(control_fields(rx_word), cycle);
          answer_arrival(rx_word, cycle);
        end
      end
      if (rx_beat == 9 && rx_word.decides_nak) begin
        arm_nak_watch(cycle);
        // Where delivery stands when the NAK is decided (it is raised within 6 cycles)
        if (nak_x_watch && !nak_x_decided) begin
          nak_x_decided = 1;
          nak_x_started = mac_rx_last_started;
          nak_x_open = mac_rx_open;
        end
      end
      rx_beat++;
      if (rx_beat == 10) rx_busy = 0;
    end else begin
      next_rx_valid = 1'b0;
      next_rx_start = 1'b0;
      next_rx_data = '0;
      next_rx_tag = '0;
      next_rx_flag = 1'b0;
    end
  endfunction

  // The bench's own PCS receive driver must keep codewords contiguous
  int rx_driven_beat = 10;
  logic [19:0] rx_driven_tag = '0;
  logic rx_driven_flag = 1'b0;

  function automatic void monitor_pcs_rx();
    if (pcs_rx_valid) begin
      if (pcs_rx_start) begin
        if (rx_driven_beat != 10) fail("bench pcs_rx codeword started inside another");
        rx_driven_beat = 0;
        rx_driven_tag = pcs_rx_tag;
        rx_driven_flag = pcs_rx_uncorrectable;
      end else if (rx_driven_beat >= 10) begin
        fail("bench pcs_rx_valid without a start");
      end
      if (pcs_rx_tag != rx_driven_tag || pcs_rx_uncorrectable != rx_driven_flag)
        fail("bench pcs_rx tag or flag changed inside a codeword");
      rx_driven_beat++;
    end else if (rx_driven_beat != 10) begin
      fail("bench pcs_rx_valid fell inside a codeword");
      rx_driven_beat = 10;
    end
  endfunction

  // MAC receive

  bit mac_rx_open = 0;
  int mac_rx_beat = 0;
  longint mac_rx_start_cycle = -1;
  int delivery_watch_seq = -1;
  longint delivery_watch_cycle = -1;
  // No data after this parity may be delivered before its second copy arrives
  int stale_parity = -1;
  codeword mac_rx_word;
  int mac_delivered = 0;
  longint mac_last_delivery = 0;

  function automatic void mac_rx_complete(codeword w);
    int seq;
    seq = tag_seq(w.tag);
    if (trace) note($sformatf("mac_rx seq %0d", seq));
    if (!tag_is_data(w.tag) || !tag_consistent(w.tag)) fail($sformatf("mac_rx delivered tag %05h, not a data tag", w.tag));
    else if (!crc_good(w)) fail($sformatf("mac_rx seq %0d carries CRC %08h, expected %08h", seq, w.beat[9][31:0], codeword_crc(w, w.tag)));
    if (!receive_board().deliver_check(w)) fail(receive_board().last_error);
    mac_delivered++;
    mac_last_delivery = observed;
    rx_hold_release(seq);
  endfunction

  function automatic void monitor_mac_rx();
    int seq;
    if (mac_rx_valid) begin
      if (mac_rx_start) begin
        if (mac_rx_open) fail($sformatf("mac_rx_start at beat %0d of a codeword", mac_rx_beat));
        mac_rx_word = new();
        mac_rx_word.tag = mac_rx_tag;
        mac_rx_open = 1;
        mac_rx_beat = 0;
        seq = tag_seq(mac_rx_tag);
        mac_rx_last_started = seq;
        mac_rx_start_cycle = observed;
        if (seq == delivery_watch_seq) delivery_watch_cycle = observed;
        if (stale_parity >= 0 && seq_after(seq, seq_add(stale_parity, -1)) &&
            (!rx_copies.exists(stale_parity) || rx_copies[stale_parity] < 2))
          fail($sformatf("seq %0d started on mac_rx before the replayed copy of parity %0d arrived: R passed %0d on slot %0d, which F still held for seq %0d",
                         seq, stale_parity, stale_parity, stale_parity % SLOTS, seq_add(stale_parity, -SLOTS)));
        if (latency_start.exists(seq)) begin
          latency_checks++;
          if (int'(observed - latency_start[seq]) > latency_worst) latency_worst = int'(observed - latency_start[seq]);
          latency_start.delete(seq);
        end
        foreach (latency_seq[i])
          if (latency_seq[i] == seq) begin
            latency_seq.delete(i);
            latency_deadline.delete(i);
            break;
          end
      end else if (!mac_rx_open) begin
        fail("mac_rx_valid without a codeword start");
      end
      if (mac_rx_open) begin
        if (mac_rx_tag != mac_rx_word.tag) fail("mac_rx_tag changed inside a codeword");
        mac_rx_word.beat[mac_rx_beat] = mac_rx_data;
        mac_rx_beat++;
        if (mac_rx_beat == 10) begin
          mac_rx_open = 0;
          mac_rx_complete(mac_rx_word);
        end
      end
    end else begin
      if (mac_rx_open) fail($sformatf("mac_rx_valid fell at beat %0d of a codeword", mac_rx_beat));
      mac_rx_open = 0;
    end
    while (latency_seq.size() > 0 && latency_deadline[0] < observed) begin
      fail($sformatf("data seq %0d reached pcs_rx in cycle %0d with nothing pending and was not on mac_rx 16 cycles later",
                     latency_seq[0], latency_deadline[0] - 16));
      latency_start.delete(latency_seq[0]);
      void'(latency_seq.pop_front());
      void'(latency_deadline.pop_front());
    end
  endfunction

  // MAC transmit

  logic next_mac_valid = 1'b0;
  logic next_mac_start = 1'b0;
  logic [511:0] next_mac_data = '0;
  bit mac_offer = 0;
  int mac_budget = 0;
  codeword kat_mac[$];
  bit mac_stray = 0;
  codeword mac_word;
  bit mac_busy = 0;
  int mac_beat = 0;
  int mac_taken = 0;
  int mac_payload_count = 0;
  longint mac_last_taken = 0;
  longint mac_first_taken_after_reset = -1;
  longint mac_first_ready_after_reset = -1;

  function automatic void drive_mac_tx(bit in_reset);
    bit taken;
    taken = mac_tx_valid && mac_tx_ready;
    if (!in_reset && mac_tx_ready && mac_first_ready_after_reset < 0) mac_first_ready_after_reset = observed;
    filler_count_step(in_reset, mac_busy && mac_beat > 0);
    if (in_reset) begin
      mac_busy = 0;
      mac_beat = 0;
    end else if (mac_busy) begin
      if (mac_beat == 0) begin
        if (taken) begin
          mac_word.cycle = observed;
          transmit_board().offer(mac_word);
          mac_taken++;
          mac_budget--;
          mac_last_taken = observed;
          if (mac_first_taken_after_reset < 0) mac_first_taken_after_reset = observed;
          mac_beat = 1;
        end else if (!mac_offer) begin
          mac_busy = 0;
        end
      end else begin
        if (!mac_tx_ready) fail($sformatf("mac_tx_ready fell at beat %0d of a codeword", mac_beat));
        mac_beat++;
      end
      if (mac_beat == 10) mac_busy = 0;
    end
    if (!mac_busy && kat_mac.size() > 0 && !in_reset) begin
      mac_word = kat_mac.pop_front();
      mac_budget = 1;
      mac_offer = 1;
      mac_beat = 0;
      mac_busy = 1;
    end else if (!mac_busy && mac_offer && mac_budget > 0) begin
      mac_word = random_payload(random_state, mac_payload_count);
      mac_payload_count++;
      mac_beat = 0;
      mac_busy = 1;
    end
    if (mac_busy) begin
      next_mac_valid = 1'b1;
      next_mac_start = mac_beat == 0;
      next_mac_data = mac_word.beat[mac_beat];
    end else if (mac_stray && random_below(16) == 0) begin
      // A beat without a start outside a codeword must be discarded
      next_mac_valid = 1'b1;
      next_mac_start = 1'b0;
      next_mac_data = {8{random_next(random_state)}};
    end else begin
      next_mac_valid = 1'b0;
      next_mac_start = 1'b0;
      next_mac_data = '0;
    end
  endfunction

  // Far-end source

  int far_payload_count = 0;

  function automatic void far_offer(int count);
    codeword w;
    for (int i = 0; i < count; i++) begin
      w = random_payload(random_state, 1000000 + far_payload_count);
      far_payload_count++;
      far.source.push_back(w);
      far_board.offer(w);
    end
  endfunction

  // Replays that the far end starts on the bench's request, from its acknowledge point or from
  // far_replay_from
  int far_replay_after = -1;
  int far_replay_from = -1;
  longint far_replay_cycle = -1;
  int far_double_seq = -1;
  int far_double_copy = 2;
  bit far_double_done = 0;

  // A far-end restart at a chosen cycle, and a far end that sends nothing before it
  longint far_restart_at = -1;
  int far_restart_seq = 0;
  bit far_silent = 0;

  // A sequence that the far end leaves out of its stream once, with the next codeword in its place
  int far_skip_seq = -1;

  function automatic void far_end_step();
    codeword w;
    int seq;
    if (cycle == far_restart_at) begin
      far_restart_at = -1;
      far_silent = 0;
      far_restart(far_restart_seq);
    end
    w = line_out.pop(cycle);
    while (w != null) begin
      far.receive(w, cycle);
      w = line_out.pop(cycle);
    end
    w = far_silent ? null : far.tick(cycle);
    if (w != null && tag_code(w.tag) != CODE_CONTROL && tag_seq(w.tag) == far_skip_seq) begin
      far_skip_seq = -1;
      rx_loss_due.push_back(cycle + line_in.delay);
      far.busy_until = cycle;
      w = far.tick(cycle);
    end
    if (w != null) begin
      seq = tag_seq(w.tag);
      if (!line_in.push(w.clone(), cycle) && tag_code(w.tag) != CODE_CONTROL) rx_loss_due.push_back(cycle + line_in.delay);
      if (tag_code(w.tag) != CODE_CONTROL && seq == far_replay_after) begin
        // A timer replay right after this codeword
        far_replay_after = -1;
        far_replay_cycle = cycle;
        far.start_replay(far_replay_from >= 0 ? far_replay_from : far.ack_point, cycle);
        far_replay_from = -1;
      end
      if (tag_code(w.tag) != CODE_CONTROL && seq == far_double_seq && line_in.sent[seq] == far_double_copy) begin
        // This copy is followed at once by a replay from the same sequence
        far_double_seq = -1;
        far_double_done = 1;
        far.start_replay(seq, cycle);
      end
    end
    while (far.errors.size() > 0) fail(far.errors.pop_front());
  endfunction

  // The far end alone is reset and restarts at first_seq. Its epoch flips if it had ended its
  // restart, and becomes unconfirmed if it was restarting and had announced.
  function automatic void far_restart(int first_seq);
    bit epoch;
    bit confirmed;
    longint quiet_until;
    // Taken ahead of the constructor, which may replace the handle before it reads its arguments
    epoch = far.own_restarting ? far.epoch : !far.epoch;
    confirmed = far.own_restarting ? far.confirmed && !far.announced : 1;
    quiet_until = far.quiet_until;
    rx_losses++;
    far_board.pending_optional();
    far = new(first_seq, far_board, mac_board, epoch, confirmed, quiet_until);
    line_in.forget();
    rx_forget(first_seq);
  endfunction

  // Port reset

  int port_low_cycles = 0;
  // A port_rst_n pulse between two edges resets the block as well
  bit port_fell = 0;
  bit port_reset_event = 0;
  int port_resets = 0;

  // The block's restart epoch, held to the rule in every control codeword on pcs_tx
  epoch_model block_epoch = new("block");
  // A reset of both domains was seen and its clear has not ended
  bit clear_seen = 0;
  // The register block's running flag as the hclk edge takes ahb_hresetn, and its value at the
  // clk_port edge before
  bit hclk_running = 0;
  bit running_taken = 0;
  // An announcement has started on pcs_tx since the port reset
  bit block_announced = 0;
  // From the port reset to the block's first control codeword with restart_req = 0
  bit block_restarting = 0;

  // Answers from the far end since the block's port reset: the first to an announcement from
  // that reset (fresh), and those to earlier ones (stale)
  longint fresh_answer_end = -1;
  int stale_answers = 0;
  int stale_answer_ack = -1;
  longint stale_answer_end = -1;
  // Start of the first control codeword with restart_req = 0 since the port reset
  longint restart_end_cycle = -1;
  // Announcements since the port reset, and how often their epoch changed
  int announcements = 0;
  int announcement_flips = 0;
  bit announcement_epoch = 0;

  function automatic void answer_arrival(codeword w, longint last_beat);
    control_t fields;
    fields = control_fields(w);
    if (!far_mode || kat_mode || !fields.restart_ack) return;
    if (w.answers_reset == port_resets) begin
      if (fresh_answer_end < 0) fresh_answer_end = last_beat;
    end else begin
      stale_answers++;
      stale_answer_ack = fields.ack;
      stale_answer_end = last_beat;
    end
  endfunction

  function automatic void port_reset_taken();
    port_resets++;
    block_epoch.port_reset(cycle);
    block_announced = 0;
    block_restarting = 1;
    fresh_answer_end = -1;
    stale_answers = 0;
    stale_answer_ack = -1;
    stale_answer_end = -1;
    restart_end_cycle = -1;
    announcements = 0;
    announcement_flips = 0;
    tx_open = 0;
    tx_record.delete();
    tx_next_new_seq = expected_first_seq;
    tx_last_seq = -1;
    tx_control_since = 0;
    tx_control_run = 0;
    control_last_cycle = -1;
    set_counting = 0;
    tx_nak_last = -1;
    tx_restart_seen = 0;
    tx_last_new_code = -1;
    ack_floor_clear();
    filler_watch = 0;
    filler_reached = 0;
    filler_count = 0;
    nak_watch = 0;
    mac_rx_open = 0;
    mac_delivered = 0;
    mac_first_taken_after_reset = -1;
    mac_first_ready_after_reset = -1;
    owed_last_beat.delete();
    owed_what.delete();
    timer_link = 0;
    timer_link_down = cycle;
    timer_acked = expected_first_seq;
    timer_last_ack = -1;
    timer_parity_due = 0;
    if (far_mode) begin
      transmit_board().pending_optional();
      if (far != null) rx_forget(far.oldest_unfreed);
      else rx_forget(0);
    end else begin
      transmit_board().drop_pending();
      line_out.forget();
      rx_forget(kat_mode ? -1 : expected_first_seq);
    end
  endfunction

  // Outputs after reset

  function automatic void check_outputs();
    if (port_low_cycles >= 4) begin
      if (mac_tx_ready !== 1'b0) fail("mac_tx_ready is not low during port reset");
      if (pcs_tx_valid !== 1'b0) fail("pcs_tx_valid is not low during port reset");
      if (mac_rx_valid !== 1'b0) fail("mac_rx_valid is not low during port reset");
    end
    if (port_resets > 0 && port_low_cycles != 1) begin
      if ($isunknown({mac_tx_ready, mac_rx_valid, mac_rx_start, pcs_tx_valid, pcs_tx_start}))
        fail("unknown value on a control output of clk_port after reset");
      if (pcs_tx_valid && $isunknown(pcs_tx_tag)) fail("unknown pcs_tx_tag");
      if (mac_rx_valid && $isunknown(mac_rx_tag)) fail("unknown mac_rx_tag");
    end
  endfunction

  // Outputs from the first clk_port edge after port_rst_n falls at the pin. The edges are
  // counted on the delayed pin, because the bench variable may change in an edge's own time
  // step, and the outputs are sampled just after each edge.
  int port_pin_edges = 0;

  always @(posedge clk_port) begin
    if (port_rst_n_pin === 1'b0) port_pin_edges++;
    else port_pin_edges = 0;
    if (port_pin_edges > 0 && port_pin_edges < 4) begin
      #(SETTLE_NS);
      if (mac_tx_ready !== 1'b0) fail($sformatf("mac_tx_ready is not low after clk_port edge %0d of port reset", port_pin_edges));
      if (pcs_tx_valid !== 1'b0) fail($sformatf("pcs_tx_valid is not low after clk_port edge %0d of port reset", port_pin_edges));
      if (pcs_tx_start !== 1'b0) fail($sformatf("pcs_tx_start is not low after clk_port edge %0d of port reset", port_pin_edges));
      if (mac_rx_valid !== 1'b0) fail($sformatf("mac_rx_valid is not low after clk_port edge %0d of port reset", port_pin_edges));
    end
  end

  bit ahb_reset_seen = 0;

  always @(negedge port_rst_n) port_fell = 1;

  always @(posedge hclk) begin
    hclk_running = ahb_hresetn === 1'b1;
    if (!ahb_hresetn) ahb_reset_seen <= 1'b1;
    if (!ahb_hresetn) rx_enable_written = 0;
    if (!ahb_hresetn) begin
      timer_value = 2048;
      timer_setting = cycle + SETTINGS_CROSS;
    end
    if (ahb_reset_seen && ahb_hresetn) begin
      if ($isunknown({ahb_hreadyout, ahb_hresp, irq})) fail("unknown value on an AHB output or irq after reset");
      if (ahb_hreadyout !== 1'b1) fail("ahb_hreadyout is not 1");
      if (ahb_hresp !== 1'b0) fail("ahb_hresp is not OKAY");
    end
  end

  // Cycle engine

  bit finishing = 0;

  always @(posedge clk_port) begin
    cycle++;
    observed = cycle - 1;
    rx_losses_step();
    ready_hist[observed % 16] = pcs_tx_ready;

    if (!port_rst_n || port_fell) port_low_cycles++;
    else port_low_cycles = 0;
    port_fell = 0;
    if (port_low_cycles == 1) port_reset_taken();
    if (port_low_cycles != 0 && ahb_hresetn === 1'b0) begin
      block_epoch.clear();
      clear_seen = 1;
    end
    if (port_low_cycles != 0) port_up_cycle = cycle + 1;
    else if (block_epoch.in_reset) block_epoch.port_release(cycle);
    if (clear_seen && (port_low_cycles == 0 || (hclk_running && !running_taken))) begin
      block_epoch.quiet_from(cycle);
      clear_seen = 0;
    end
    running_taken = hclk_running;
    block_epoch.step(observed);

    // Start only with valid, in reset too. The first sample comes before any
    // edge, when a gate netlist still shows its power-up state.
    if (cycle > 1 && mac_rx_start === 1'b1 && mac_rx_valid !== 1'b1)
      fail($sformatf("mac_rx_start without mac_rx_valid (mac_rx_tag %05h)", mac_rx_tag));

    if (port_low_cycles == 0) begin
      monitor_pcs_tx();
      monitor_mac_rx();
      timer_step();
    end
    monitor_pcs_rx();
    check_outputs();

    if (in_window) begin
      window_cycles++;
      if (pcs_tx_valid) tx_window_beats++;
    end

    drive_mac_tx(port_low_cycles != 0);
    if (far_mode)
      if (far != null) far_end_step();
    drive_pcs_rx();
    while (block_epoch.errors.size() > 0) fail(block_epoch.errors.pop_front());
    mac_tx_valid <= next_mac_valid;
    mac_tx_start <= next_mac_start;
    mac_tx_data <= next_mac_data;
    pcs_rx_valid <= next_rx_valid;
    pcs_rx_start <= next_rx_start;
    pcs_rx_data <= next_rx_data;
    pcs_rx_tag <= next_rx_tag;
    pcs_rx_uncorrectable <= next_rx_flag;
    pcs_tx_ready <= ready_forced_low ? 1'b0 : next_ready();

    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run %s passed %0d cycles", test_name, cycle_limit));
      finish_run();
    end
    if (!keep_going && (errors >= 12 || (errors > 0 && cycle > first_error_cycle + 300))) finish_run();
  end

  function automatic void finish_run();
    if (finishing) return;
    finishing = 1;
    $display("FIGURE cycles %0d", cycle);
    $display("run %s: %0d taken on mac_tx, %0d delivered by the far end or block, %0d codewords on pcs_tx (%0d replayed), %0d NAK increments, %0d latency checks (worst %0d), %0d NAK bound checks (worst %0d)",
             test_name, mac_taken, mac_board.delivered, tx_numbered + tx_controls, tx_replayed, tx_nak_increments,
             latency_checks, latency_worst, nak_bound_checks, nak_bound_worst);
    $display("run %s: %0d filler timeouts checked (least margin %0d), %0d codewords checked against a taken acknowledge",
             test_name, filler_checks, filler_worst, ack_floor_checks);
    $display("run %s: %0d control codewords on pcs_tx, at most %0d in one of %0d sets, %0d checked against the repeat interval",
             test_name, tx_controls, set_controls_max, sets_counted, control_spacing_checks);
    $display("run %s: %0d MAC codewords checked against a control codeword owed, %0d replays checked against the replay timer (least margin %0d)",
             test_name, owed_checks, timer_checks, timer_margin);
    $display("run %s: %0d control codewords checked against the restart epoch rule, %0d epoch flips on an answer, %0d requested control codewords on time, %0d arrivals taken or not within the bench's doubt",
             test_name, block_epoch.checks, block_epoch.flips, block_epoch.watches_met, block_epoch.doubts);
    if (mac_board.delivered + far_board.delivered == 0) fail("nothing was delivered in this run");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endfunction

  // AHB-Lite master

  task automatic ahb_write(input bit [11:0] address, input bit [31:0] data);
    // A set open across a settings change is not held to the filler rule
    if (address == REG_FILLER_TIMEOUT) begin
      filler_timeout = data[7:0];
      filler_exempt = 1;
    end
    if (address == REG_REPLAY_TIMEOUT) begin
      timer_value = data[15:0];
      timer_setting = cycle + SETTINGS_CROSS;
    end
    if (address == REG_CONTROL) begin
      tx_enable_written = data[0];
      if (data[1] && !rx_enable_written) rx_losses++;
      rx_enable_written = data[1];
      filler_exempt = 1;
    end
    @(posedge hclk);
    ahb_hsel <= 1'b1;
    ahb_haddr <= address;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1'b1;
    @(posedge hclk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;
    ahb_hwdata <= data;
    @(posedge hclk);
  endtask

  task automatic ahb_read(input bit [11:0] address, output bit [31:0] data);
    @(posedge hclk);
    ahb_hsel <= 1'b1;
    ahb_haddr <= address;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1'b0;
    @(posedge hclk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    @(negedge hclk);
    data = ahb_hrdata;
    @(posedge hclk);
  endtask

  task automatic ahb_expect(input bit [11:0] address, input bit [31:0] mask, input bit [31:0] value, input string what);
    bit [31:0] data;
    ahb_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, address, data, value, mask));
  endtask

  // Counters are copied to hclk continuously; let a copy complete before reading
  task automatic expect_counter(input bit [11:0] address, input int value, input string what);
    wait_cycles(400);
    ahb_expect(address, 32'hFFFFFFFF, value, what);
  endtask

  task automatic expect_counter_at_least(input bit [11:0] address, input int value, input string what);
    bit [31:0] data;
    wait_cycles(400);
    ahb_read(address, data);
    if (int'(data) < value) fail($sformatf("%s: counter %03h reads %0d, expected at least %0d", what, address, data, value));
  endtask

  // Counts after an hclk reset in mid-traffic
  //
  // The cleared copies start counting again at each counter's first copy, which
  // follows within 0.3 us of the release, so only a range is known. The bench
  // counts a delivery at its last beat, so the upper end takes every codeword that
  // ends after the release, and the lower end only those that start 0.3 us later.
  int hreset_delivered_release = 0;
  int hreset_delivered_settled = 0;

  function automatic void hreset_released();
    hreset_delivered_release = mac_delivered;
    fork
      begin
        #(HRESET_COPY_NS);
        hreset_delivered_settled = mac_delivered + int'(mac_rx_open);
      end
    join_none
  endfunction

  task automatic expect_counter_since_hreset(input bit [11:0] address, input int low, input int high, input string what);
    bit [31:0] data;
    #(COUNT_SETTLE_NS);
    ahb_read(address, data);
    note($sformatf("%s after ahb_hresetn reads %0d, range %0d to %0d", what, data, low, high));
    if (int'(data) < low || int'(data) > high)
      fail($sformatf("%s: counter %03h reads %0d after ahb_hresetn, expected %0d to %0d", what, address, data, low, high));
  endtask

  // Counter dump for tracing
  task automatic trace_counters();
    bit [31:0] data;
    bit [11:0] address;
    if (!trace) return;
    wait_cycles(400);
    for (int i = 0; i < 9; i++) begin
      address = REG_TX_CODEWORDS + 12'(4 * i);
      ahb_read(address, data);
      note($sformatf("counter %03h = %0d", address, data));
    end
  endtask

  // Sequencing tasks

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_port);
  endtask

  function automatic int first_seq_of(int first_set);
    return (first_set >= SEQ_MOD / SET_LEN) ? 0 : first_set * SET_LEN;
  endfunction

  function automatic int seq_at(int set_number, int index);
    return seq_add(expected_first_seq, set_number * SET_LEN + index);
  endfunction

  // Both resets low, registers set, then the port released. The quiet time that follows
  // extends the run's watchdog.
  task automatic bring_up(input int first_set, input bit [31:0] control);
    cycle_limit += QUIET_CYCLES;
    port_rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    repeat (6) @(posedge hclk);
    @(posedge hclk);
    ahb_hresetn <= 1'b1;
    ahb_expect(REG_ID, 32'hFFFFFFFF, 32'h4C4C5201, "ID");
    ahb_expect(REG_CONTROL, 32'h7, 32'h0, "CONTROL after reset");
    ahb_expect(REG_FILLER_TIMEOUT, 32'hFF, 32, "FILLER_TIMEOUT after reset");
    ahb_expect(REG_REPLAY_TIMEOUT, 32'hFFFF, 2048, "REPLAY_TIMEOUT after reset");
    ahb_expect(REG_STATUS, 32'h1, 32'h1, "STATUS.port_reset while the port is in reset");
    expected_first_seq = first_seq_of(first_set);
    ahb_write(REG_FIRST_SET, first_set);
    ahb_expect(REG_FIRST_SET, 32'h1FF, first_set, "FIRST_SET");
    ahb_write(REG_CONTROL, control);
    ahb_expect(12'h3FC, 32'hFFFFFFFF, 0, "unmapped address");
    wait_cycles(10);
    @(posedge clk_port);
    port_rst_n <= 1'b1;
    wait_cycles(4);
  endtask

  // Waits for the restart handshake through STATUS.link_up
  task automatic wait_link_up(input int limit);
    bit [31:0] data;
    longint start;
    start = cycle;
    data = 0;
    while (!data[1]) begin
      ahb_read(REG_STATUS, data);
      if (cycle - start > limit) begin
        fail($sformatf("STATUS.link_up not set %0d cycles after reset", limit));
        finish_run();
      end
    end
  endtask

  task automatic drain(input int limit);
    longint start;
    start = cycle;
    // A finite budget is offered in full first
    while (mac_offer && mac_budget > 0 && mac_budget < (1 << 29)) begin
      wait_cycles(10);
      if (cycle - start > limit) begin
        fail($sformatf("the MAC could not hand over %0d codewords in %0d cycles", mac_budget, limit));
        finish_run();
      end
    end
    mac_offer = 0;
    while (mac_board.pending() > 0 || (far_mode && far_board.pending() > 0) || mac_busy) begin
      wait_cycles(10);
      if (cycle - start > limit) begin
        fail($sformatf("not drained after %0d cycles: %0d codewords from the MAC and %0d from the far end not delivered",
                       limit, mac_board.pending(), far_mode ? far_board.pending() : 0));
        finish_run();
      end
    end
    wait_cycles(40);
  endtask

  task automatic expect_no_nak(input string what);
    if (tx_nak_increments != 0) fail($sformatf("%s: %0d NAK count increments on pcs_tx, expected none", what, tx_nak_increments));
    if (tx_replayed != 0) fail($sformatf("%s: %0d codewords replayed on pcs_tx, expected none", what, tx_replayed));
  endtask

  task automatic start_loopback(input int ready, input int first_set);
    far_mode = 0;
    ready_mode = ready;
    bring_up(first_set, 32'h7);
    wait_link_up(QUIET_CYCLES + 2000);
  endtask

  // The far end powers up with the block, so its quiet time ends with the block's
  task automatic start_far_end(input int first_set);
    far_mode = 1;
    ready_mode = READY_LINE;
    bring_up(first_set, 32'h7);
    far = new(100 * SET_LEN, far_board, mac_board, 0, 0, block_epoch.quiet_end);
    rx_forget(far.first_seq);
    wait_link_up(QUIET_CYCLES + 2000);
  endtask

  // Runs

  task automatic run_workload();
    cycle_limit = 22000;
    control_budget = 1;
    set_control_limit = 2;
    start_loopback(READY_ALWAYS, 0);
    mac_offer = 1;
    mac_budget = 1 << 30;
    wait_cycles(600);
    in_window = 1;
    wait_cycles(18000);
    in_window = 0;
    if (tx_fillers != 0) fail($sformatf("%0d fillers sent although the MAC offered a codeword in every cycle", tx_fillers));
    drain(3000);
    expect_no_nak("workload");
    $display("FIGURE tx_gbps %0.1f", 576.0 * real'(tx_window_beats) / real'(window_cycles));
    $display("FIGURE rx_gbps %0.1f", 576.0 * real'(rx_window_beats) / real'(window_cycles));
    if (576.0 * real'(tx_window_beats) / real'(window_cycles) < 575.0)
      fail($sformatf("pcs_tx carried %0d beats in %0d cycles, not one beat per cycle", tx_window_beats, window_cycles));
    if (576.0 * real'(rx_window_beats) / real'(window_cycles) < 575.0)
      fail($sformatf("pcs_rx resolved %0d beats in order in %0d cycles, not one beat per cycle", rx_window_beats, window_cycles));
    expect_counter(REG_DELIVERED, mac_delivered, "DELIVERED");
    expect_counter(REG_TX_CODEWORDS, tx_numbered, "TX_CODEWORDS");
    expect_counter(REG_RX_CODEWORDS, rx_codewords, "RX_CODEWORDS");
    expect_counter(REG_NAKS_RECEIVED, 0, "NAKS_RECEIVED");
    expect_counter(REG_REPLAYS, 0, "REPLAYS");
    if (sets_counted < 50) fail($sformatf("control codewords counted in only %0d sets", sets_counted));
  endtask

  // Erasure bursts of 1 and D at the line rate, CRC misses and a padded set: all repaired
  task automatic run_repair();
    cycle_limit = 9000;
    control_budget = 1;
    start_loopback(READY_LINE, 0);
    void'(line_out.erase(seq_at(1, 4)));
    for (int i = 0; i < DEPTH; i++) void'(line_out.erase(seq_at(2, i)));
    for (int i = 10; i < 10 + DEPTH; i++) void'(line_out.erase(seq_at(3, i)));
    void'(line_out.flip(seq_at(4, 7), 3, 100));
    void'(line_out.erase(seq_at(4, DATA_LEN)));
    for (int i = 20; i < 20 + DEPTH; i++) void'(line_out.erase(seq_at(5, i)));
    // Set 6 stops after index 13: lose the last data codeword and two fillers
    void'(line_out.erase(seq_at(6, 13)));
    void'(line_out.erase(seq_at(6, 14)));
    void'(line_out.flip(seq_at(6, 18), 9, 40));
    mac_offer = 1;
    mac_budget = 6 * DATA_LEN + 14;
    while (mac_budget > 0) wait_cycles(10);
    while (tx_first_filler_cycle < 0 && cycle - mac_last_taken < 400) wait_cycles(1);
    if (tx_first_filler_cycle < 0) fail("no filler on pcs_tx 400 cycles after the MAC stopped inside a set");
    else if (filler_checks != 1) fail($sformatf("the padded set was held to the filler rule %0d times, expected once", filler_checks));
    wait_cycles(400);
    mac_budget = 3 * DATA_LEN;
    mac_offer = 1;
    drain(3000);
    expect_no_nak("repair");
    expect_counter(REG_NAKS_SENT, 0, "NAKS_SENT");
    expect_counter(REG_REPAIRS, 14, "REPAIRS");
    expect_counter(REG_REPLAYS, 0, "REPLAYS");
    expect_counter(REG_RX_ERASURES, line_out.impaired, "RX_ERASURES");
    expect_counter(REG_DELIVERED, mac_delivered, "DELIVERED");
  endtask

  // Losses that need a NAK and a replay
  task automatic run_nak();
    int naks;
    int mark;
    cycle_limit = 12000;
    start_loopback(READY_LINE, 0);
    ahb_write(REG_IRQ_ENABLE, 32'h07);
    ahb_expect(REG_IRQ_ENABLE, 32'hFFFFFFFF, 32'h07, "IRQ_ENABLE");
    // D + 1 burst, decided at group 0's parity
    for (int i = 0; i <= DEPTH; i++) void'(line_out.erase(seq_at(1, i)));
    void'(line_out.watch(seq_at(1, DATA_LEN)));
    // Failed rebuild: one loss and a damaged parity in group 2
    void'(line_out.erase(seq_at(3, 5)));
    void'(line_out.flip(seq_at(3, DATA_LEN + 2), 6, 300));
    // Parity-span burst: group 2's last data and all parities
    for (int i = DATA_LEN - 1; i < SET_LEN; i++) void'(line_out.erase(seq_at(5, i)));
    line_out.rules[$].decides_nak = 1;
    // CRC miss and a loss in one group, with the NAK's control codeword lost
    void'(line_out.flip(seq_at(7, 6), 0, 7));
    void'(line_out.erase(seq_at(7, 12)));
    mac_offer = 1;
    mac_budget = 9 * DATA_LEN;
    while (tx_last_seq < 0 || seq_distance(tx_last_seq, seq_at(6, 0)) >= SEQ_MOD / 2) wait_cycles(10);
    void'(line_out.erase_control(1, 1, cycle, cycle + 100000));
    drain(6000);
    naks = tx_nak_increments;
    if (naks < 4) fail($sformatf("%0d NAK count increments on pcs_tx, expected at least 4", naks));
    if (tx_replayed == 0) fail("no codeword replayed after the NAKs");
    if (!irq) fail("irq is low after NAKs with IRQ_ENABLE set");
    ahb_expect(REG_IRQ_STATUS, 32'h7, 32'h7, "IRQ_STATUS after NAKs and a failed rebuild");
    ahb_write(REG_IRQ_STATUS, 32'h7);
    wait_cycles(20);
    ahb_expect(REG_IRQ_STATUS, 32'h7, 32'h0, "IRQ_STATUS after clearing");
    if (irq) fail("irq stays high after IRQ_STATUS was cleared");
    expect_counter(REG_NAKS_SENT, naks, "NAKS_SENT");
    expect_counter(REG_NAKS_RECEIVED, rx_control_naks, "NAKS_RECEIVED");
    expect_counter(REG_REPAIR_FAILS, 1, "REPAIR_FAILS");
    expect_counter_at_least(REG_REPLAYS, rx_control_naks, "REPLAYS");
    expect_counter(REG_DELIVERED, mac_delivered, "DELIVERED");

    // NAK while X = R is good and waits behind a delivery (protocol models, finding 8). At one
    // beat per cycle a repair leaves the reader far behind the arrivals, so the two losses in
    // group 2 of the next set are judged while R stands on a good codeword.
    ready_mode = READY_ALWAYS;
    while (set_index(tx_next_new_seq) != 0 || tx_open) wait_cycles(1);
    mark = tx_next_new_seq;
    void'(line_out.erase(seq_add(mark, 1)));
    void'(line_out.erase(seq_add(mark, SET_LEN + DATA_LEN - 1)));
    void'(line_out.erase(seq_add(mark, 2 * SET_LEN - 1)));
    line_out.rules[$].decides_nak = 1;
    rx_good_data.delete();
    nak_x_watch = 1;
    naks = tx_nak_increments;
    mac_budget = 3 * DATA_LEN;
    mac_offer = 1;
    drain(4000);
    if (nak_x_watch) fail("no NAK for two losses in one group at one beat per cycle");
    else if (!nak_x_good || !nak_x_waiting)
      fail($sformatf("case did not meet its condition: NAK with X = %0d, good on pcs_rx %0b, not yet delivered %0b",
                     nak_x_seq, nak_x_good, nak_x_waiting));
    note($sformatf("NAK with X = %0d good and not yet delivered; X delivered once after the replay", nak_x_seq));
    expect_counter(REG_DELIVERED, mac_delivered, "DELIVERED after the NAK with X good");
  endtask

  // Damaged tags must not make the receiver deliver wrong data
  task automatic run_tags();
    cycle_limit = 9000;
    start_loopback(READY_LINE, 0);
    // Parity of group 0 claims group 1's parity
    void'(line_out.retag(seq_at(1, DATA_LEN), numbered_tag(seq_at(1, DATA_LEN + 1), 0)));
    // Parity claims the same parity of the previous set
    void'(line_out.retag(seq_at(2, DATA_LEN + 1), numbered_tag(seq_at(1, DATA_LEN + 1), 0)));
    // Data claims a later data codeword of its group
    void'(line_out.retag(seq_at(3, 4), numbered_tag(seq_at(3, 7), 0)));
    // A loss, then a codeword that claims the slot after its own
    void'(line_out.erase(seq_at(4, 8)));
    void'(line_out.retag(seq_at(4, 9), numbered_tag(seq_at(4, 10), 0)));
    // A reserved position code, and a data codeword that claims to be a filler
    void'(line_out.retag(seq_at(5, 2), make_tag(seq_at(5, 2), 2, 20)));
    void'(line_out.retag(seq_at(5, 6), numbered_tag(seq_at(5, 6), 1)));
    // Group 2's parity claims the last data codeword of its group
    void'(line_out.retag(seq_at(6, SET_LEN - 1), numbered_tag(seq_at(6, DATA_LEN - 1), 0)));
    mac_offer = 1;
    mac_budget = 8 * DATA_LEN;
    drain(5000);
    trace_counters();
    expect_counter(REG_DELIVERED, mac_delivered, "DELIVERED");
    tags_parity_sequence();
  endtask

  // Parity S + 24 whose sequence field names group 0's parity of the set before, S - 3 (protocol
  // models, finding 19). It is not after g, so it is dropped as a duplicate and not counted. S + 25
  // and S + 26 then arrive one beyond g + e + 1 and count as not good in the places of S + 24 and
  // S + 25, which closes groups 0 and 1 with their parities missing. Data S + 27 is the first
  // sequence error and raises the only NAK, with X = S + 26, and the replay from X delivers the rest.
  task automatic tags_parity_sequence();
    int mark;
    int naks;
    int replays;
    bit [31:0] repairs;
    bit [31:0] fails;
    bit [31:0] erasures;
    bit [31:0] naks_sent;
    while (set_index(tx_next_new_seq) != 0 || tx_open) wait_cycles(1);
    mark = tx_next_new_seq;
    void'(line_out.retag(seq_add(mark, DATA_LEN), numbered_tag(seq_add(mark, DATA_LEN - SET_LEN), 0)));
    void'(line_out.watch(seq_add(mark, SET_LEN)));
    ahb_write(REG_IRQ_STATUS, 32'h3F);
    wait_cycles(400);
    ahb_read(REG_REPAIRS, repairs);
    ahb_read(REG_REPAIR_FAILS, fails);
    ahb_read(REG_RX_ERASURES, erasures);
    ahb_read(REG_NAKS_SENT, naks_sent);
    naks = tx_nak_increments;
    replays = tx_replay_back;
    nak_limit_from = naks;
    nak_limit = 1;
    nak_x_watch = 1;
    nak_x_decided = 0;
    mac_budget = 2 * DATA_LEN;
    mac_offer = 1;
    drain(4000);
    nak_limit_from = -1;

    if (nak_x_watch) begin
      fail($sformatf("no NAK after parity %0d came with the sequence of parity %0d", seq_add(mark, DATA_LEN),
                     seq_add(mark, DATA_LEN - SET_LEN)));
    end else if (nak_x_seq != seq_add(mark, SET_LEN - 1)) begin
      fail($sformatf("NAK with X = %0d after the parity with a damaged sequence, expected %0d: groups 0 and 1 must close with their parities counted as missing",
                     nak_x_seq, seq_add(mark, SET_LEN - 1)));
    end else begin
      note($sformatf("parity %0d dropped as seq %0d, NAK at seq %0d with X = %0d", seq_add(mark, DATA_LEN),
                     seq_add(mark, DATA_LEN - SET_LEN), seq_add(mark, SET_LEN), nak_x_seq));
    end
    if (tx_nak_increments - naks != 1)
      fail($sformatf("%0d NAK count increments after the parity with a damaged sequence, expected 1", tx_nak_increments - naks));
    if (tx_replay_back - replays != 1 || tx_replay_from != seq_add(mark, SET_LEN - 1))
      fail($sformatf("%0d replays after the parity with a damaged sequence, the last from seq %0d, expected one from seq %0d",
                     tx_replay_back - replays, tx_replay_from, seq_add(mark, SET_LEN - 1)));
    expect_counter(REG_REPAIRS, repairs, "REPAIRS after the parity with a damaged sequence");
    ahb_expect(REG_REPAIR_FAILS, 32'hFFFFFFFF, fails, "REPAIR_FAILS after the parity with a damaged sequence");
    ahb_expect(REG_RX_ERASURES, 32'hFFFFFFFF, erasures, "RX_ERASURES after the parity with a damaged sequence (no tag error)");
    ahb_expect(REG_NAKS_SENT, 32'hFFFFFFFF, naks_sent + 1, "NAKS_SENT after the parity with a damaged sequence");
    ahb_expect(REG_IRQ_STATUS, 32'h2D, 32'h09, "IRQ_STATUS after the parity with a damaged sequence (NAK and sequence error only)");
    ahb_expect(REG_DELIVERED, 32'hFFFFFFFF, mac_delivered, "DELIVERED after the parity with a damaged sequence");
  endtask

  // FIRST_SET near the wrap, with repairs and a replay across it
  task automatic run_wrap();
    int nak_before;
    int replays;
    line_rule rule;
    cycle_limit = 9000;
    start_loopback(READY_LINE, 0);
    ahb_write(REG_FIRST_SET, 271);
    wait_cycles(20);
    port_rst_n <= 1'b0;
    expected_first_seq = first_seq_of(271);
    wait_cycles(8);
    port_rst_n <= 1'b1;
    wait_link_up(2000);
    // Group 0 of the set before the wrap loses two: replay from there
    void'(line_out.erase(seq_at(0, 12)));
    void'(line_out.erase(seq_at(0, 15)));
    mac_offer = 1;
    mac_budget = 6 * DATA_LEN;
    nak_before = tx_nak_increments;
    while (tx_nak_increments == nak_before) begin
      wait_cycles(1);
      if (cycle > QUIET_CYCLES + 6000) begin
        fail("no NAK for two losses in one group before the wrap");
        finish_run();
      end
    end
    // The replay crosses the wrap: lose one in set 0, the last parity and two after the wrap
    nak_before = tx_nak_increments;
    replays = tx_replay_starts;
    while (tx_replay_starts == replays) wait_cycles(1);
    rule = line_out.erase(seq_at(0, 21), 0);
    rule.remaining = 1;
    rule = line_out.erase(seq_at(0, SET_LEN - 1), 0);
    rule.remaining = 1;
    rule = line_out.erase(seq_at(1, 0), 0);
    rule.remaining = 1;
    rule = line_out.erase(seq_at(1, 1), 0);
    rule.remaining = 1;
    rule = line_out.erase(seq_at(2, 5), 0);
    rule.remaining = 1;
    drain(5000);
    if (tx_nak_increments != nak_before) fail("NAK after the single losses across the wrap");
    if (seq_distance(tx_next_new_seq, 0) > 5 * SET_LEN) fail("sequence did not wrap");
    expect_counter(REG_DELIVERED, mac_delivered, "DELIVERED");
  endtask

  // port_rst_n alone in mid-traffic and with idle ports
  task automatic run_port_reset();
    bit [31:0] naks_sent;
    bit [31:0] irq_status;
    bit epoch_before;
    cycle_limit = 13000;
    control_budget = 1;
    start_loopback(READY_LINE, 0);
    ahb_write(REG_FIRST_SET, 3);
    ahb_write(REG_REPLAY_TIMEOUT, 1000);
    mac_offer = 1;
    mac_budget = 1 << 30;
    wait_cycles(1500);
    // Asserted between clock edges while beat 0 is on pcs_tx, so that the outputs are busy
    // at the first edge of the reset
    do begin
      @(posedge clk_port);
      #(period_ns * 0.3);
    end while (!(pcs_tx_valid && pcs_tx_start));
    port_rst_n = 1'b0;
    expected_first_seq = first_seq_of(3);
    wait_cycles(20);
    ahb_expect(REG_STATUS, 32'h3, 32'h1, "STATUS during port reset");
    ahb_expect(REG_FIRST_SET, 32'h1FF, 3, "FIRST_SET kept through port reset");
    ahb_expect(REG_CONTROL, 32'h7, 32'h7, "CONTROL kept through port reset");
    wait_cycles(10);
    #(period_ns * 0.6);
    port_rst_n = 1'b1;
    wait_cycles(3000);
    if (mac_first_taken_after_reset < 0) fail("no MAC beat taken after port reset");
    drain(3000);
    if (!tx_restart_seen) fail("no restart announcement on pcs_tx after port reset");
    expect_counter(REG_DELIVERED, mac_delivered, "DELIVERED after port reset");
    ahb_expect(REG_REPLAY_TIMEOUT, 32'hFFFF, 1000, "REPLAY_TIMEOUT kept through port reset");
    // With idle ports, and a FIRST_SET beyond the last set start, which acts as 0. A second
    // reset follows before the block can announce, with pcs_tx_ready held low between them, and
    // the two must flip the epoch once.
    ahb_write(REG_FIRST_SET, 300);
    expected_first_seq = first_seq_of(300);
    epoch_before = tx_last_control.epoch;
    ready_forced_low = 1;
    @(posedge clk_port);
    port_rst_n <= 1'b0;
    wait_cycles(12);
    port_rst_n <= 1'b1;
    wait_cycles(30);
    if (block_announced || pcs_tx_valid)
      fail("case did not meet its condition: the block started a codeword between the back-to-back port resets");
    port_rst_n <= 1'b0;
    wait_cycles(12);
    ready_forced_low = 0;
    port_rst_n <= 1'b1;
    mac_offer = 1;
    mac_budget = 2 * DATA_LEN;
    wait_link_up(2000);
    if (tx_last_control.epoch == epoch_before)
      fail($sformatf("epoch %0b after two back-to-back port resets with one announcement before them, expected %0b",
                     tx_last_control.epoch, !epoch_before));
    drain(3000);
    expect_counter(REG_DELIVERED, mac_delivered, "DELIVERED after idle port reset");

    ahb_write(REG_IRQ_STATUS, 32'h3F);
    for (int offset = PULSE_FIRST; offset <= PULSE_LAST; offset++) port_pulse_in_delivery(offset);
    drain(3000);
    expect_counter(REG_DELIVERED, mac_delivered, "DELIVERED after the short port resets");
    // A port reset alone loses nothing, so no NAK may follow any of the pulses
    ahb_read(REG_NAKS_SENT, naks_sent);
    ahb_read(REG_IRQ_STATUS, irq_status);
    if (naks_sent != 0) fail($sformatf("NAKS_SENT reads %0d after the short port resets, expected 0", naks_sent));
    if ((irq_status & 32'h2F) != 0)
      fail($sformatf("IRQ_STATUS reads %02h after the short port resets, expected no NAK, replay, failed rebuild, sequence error or overflow",
                     irq_status));
    $display("run port_reset: NAKS_SENT %0d and IRQ_STATUS %02h after the short port resets", naks_sent, irq_status);
    reset_enable_cases();
  endtask

  // A port_rst_n pulse between two clock edges in cycle t + offset, where t is the first cycle
  // of a data codeword on pcs_rx with nothing held ahead of it. Its beat 0 is read in cycle
  // t + 13 and is on mac_rx in cycle t + 16, so the pulses from t + 12 to t + 17 meet the
  // codeword before, during and after that read.
  localparam int PULSE_FIRST = 12;
  localparam int PULSE_LAST = 17;
  localparam int PULSE_ON_MAC = 16;

  task automatic port_pulse_in_delivery(input int offset);
    longint start;
    longint pulse_cycle;
    int seq;
    mac_offer = 1;
    mac_budget = 1 << 30;
    clear_arrival = -1;
    start = cycle;
    while (clear_arrival < 0 && cycle - start < 2000) wait_cycles(1);
    if (clear_arrival < 0) begin
      fail($sformatf("case did not meet its condition: no data codeword with nothing held ahead of it for the pulse in cycle t + %0d", offset));
      return;
    end
    seq = clear_arrival_seq;
    pulse_cycle = clear_arrival + offset;
    do begin
      @(posedge clk_port);
      #(period_ns * 0.3);
    end while (cycle < pulse_cycle);
    if ((mac_rx_open && mac_rx_last_started == seq) != (offset > PULSE_ON_MAC))
      fail($sformatf("case did not meet its condition: seq %0d %s on mac_rx at the pulse in cycle t + %0d", seq,
                     offset > PULSE_ON_MAC ? "not yet" : "already", offset));
    port_rst_n = 1'b0;
    #(period_ns * 0.3);
    port_rst_n = 1'b1;
    note($sformatf("port_rst_n pulse in cycle t + %0d of seq %0d", offset, seq));

    // STATUS still shows the link up for a few cycles
    start = cycle;
    while (!tx_restart_seen && cycle - start < 200) wait_cycles(1);
    if (!tx_restart_seen) fail($sformatf("no restart announcement on pcs_tx after the pulse in cycle t + %0d", offset));
    wait_link_up(2000);
  endtask

  // ahb_hresetn alone in mid-traffic; a write in the first cycle after it
  task automatic run_ahb_reset();
    int new_before;
    cycle_limit = 9000;
    control_budget = 1;
    start_loopback(READY_LINE, 0);
    ahb_write(REG_FILLER_TIMEOUT, 12);
    mac_offer = 1;
    mac_budget = 1 << 30;
    wait_cycles(1200);
    rx_suspend();
    filler_timeout = 32;
    filler_exempt = 1;
    tx_enable_written = 0;
    @(posedge hclk);
    ahb_hresetn <= 1'b0;
    repeat (4) @(posedge hclk);
    // Released with a write to CONTROL in the same cycle
    ahb_hresetn <= 1'b1;
    hreset_released();
    ahb_hsel <= 1'b1;
    ahb_haddr <= REG_CONTROL;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1'b1;
    @(posedge hclk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;
    ahb_hwdata <= 32'h6;
    @(posedge hclk);
    ahb_expect(REG_CONTROL, 32'h7, 32'h6, "CONTROL written in the first cycle after ahb_hresetn");
    ahb_expect(REG_FILLER_TIMEOUT, 32'hFF, 32, "FILLER_TIMEOUT after ahb_hresetn");
    // Transmit stays off: no new data after the set closes
    wait_cycles(400);
    new_before = mac_board.frame_next;
    wait_cycles(300);
    if (mac_board.frame_next != new_before) fail("new data on pcs_tx with tx_enable low");
    if (mac_busy && mac_beat > 0) fail("MAC codeword left open with tx_enable low");
    rx_suspend();
    ahb_write(REG_CONTROL, 32'h7);
    wait_cycles(1500);
    drain(4000);
    expect_counter_since_hreset(REG_DELIVERED, mac_delivered - hreset_delivered_settled,
                                mac_delivered - hreset_delivered_release, "DELIVERED");
  endtask

  // Receive stays enabled through a port reset, and a numbered codeword's beat 0 comes on
  // pcs_rx right after the reset ends. Software never disables receive, so no arrival may
  // count as dropped with receive disabled, and with nothing lost no NAK may follow.
  task automatic run_reset_enable();
    cycle_limit = 14000;
    control_budget = 1;
    start_loopback(READY_LINE, 0);
    reset_enable_cases();
  endtask

  // Cycle in which the PCS driver starts its next codeword, -1 with the line empty. Called
  // between edges, after the cycle engine has driven this cycle's beat.
  function automatic longint rx_next_start();
    longint free;
    codeword head;
    if (line_out.queue.size() == 0) return -1;
    head = line_out.queue[0];
    free = rx_busy ? cycle + 11 - rx_beat : cycle + 1;
    return head.cycle > free ? head.cycle : free;
  endfunction

  // port_rst_n falls between two edges and is sampled low by the next low edges (none for a
  // pulse). The synchronizer ends the reset at the second edge that samples the pin high, and
  // beat 0 is driven in cycle after from that edge on, so with after = 1 the first edge out of
  // reset takes it into the receive input register.
  task automatic reset_enable_case(input int low, input int after);
    longint start;
    longint release_cycle;
    int seq;
    int naks;
    bit found;
    bit [31:0] data;
    string reset_text;
    codeword head;
    reset_text = low == 0 ? "port_rst_n pulse" : $sformatf("port reset of %0d cycles", low);
    wait_cycles(400);
    ahb_expect(REG_CONTROL, 32'h7, 32'h7, "CONTROL before the port reset");
    ahb_write(REG_IRQ_STATUS, 32'h3F);
    ahb_expect(REG_IRQ_STATUS, 32'h1, 32'h0, "IRQ_STATUS.nak_sent before the port reset");

    // Next pcs_rx start right after the reset
    found = 0;
    start = cycle;
    while (!found && cycle - start < 2000) begin
      @(posedge clk_port);
      #(period_ns * 0.3);
      if (rx_next_start() == cycle + low + 1 + after) begin
        head = line_out.queue[0];
        if (tag_code(head.sent_tag) != CODE_CONTROL) found = !head.impaired;
      end
    end
    if (!found) begin
      fail($sformatf("case did not meet its condition: no numbered codeword due in cycle %0d after a %s",
                     after, reset_text));
      return;
    end
    seq = tag_seq(head.sent_tag);
    copy_watch_seq = seq;
    copy_watch_starts.delete();

    port_rst_n = 1'b0;
    if (low > 0) repeat (low) @(posedge clk_port);
    #(period_ns * 0.3);
    port_rst_n = 1'b1;
    release_cycle = cycle;
    naks = tx_nak_increments;
    wait_cycles(after + 4);
    copy_watch_seq = -1;
    if (copy_watch_starts.size() == 0 || copy_watch_starts[0] != release_cycle + 1 + after) begin
      fail($sformatf("case did not meet its condition: seq %0d did not start on pcs_rx in cycle %0d after the %s",
                     seq, after, reset_text));
      return;
    end
    note($sformatf("%s released in cycle %0d, seq %0d's beat 0 on pcs_rx in cycle %0d after the reset ends",
                   reset_text, release_cycle, seq, after));

    wait_link_up(2000);
    #(COUNT_SETTLE_NS);
    ahb_read(REG_NAKS_SENT, data);
    if (data != 0)
      fail($sformatf("NAKS_SENT reads %0d after the %s with seq %0d in cycle %0d after it, expected 0: receive was never disabled and nothing was lost",
                     data, reset_text, seq, after));
    ahb_read(REG_IRQ_STATUS, data);
    if (data[0])
      fail($sformatf("IRQ_STATUS.nak_sent set after the %s with seq %0d in cycle %0d after it: receive was never disabled and nothing was lost",
                     reset_text, seq, after));
    if (tx_nak_increments != naks)
      fail($sformatf("%0d NAK count increments on pcs_tx after the %s, expected none", tx_nak_increments - naks, reset_text));
    ahb_expect(REG_CONTROL, 32'h7, 32'h7, "CONTROL after the port reset");
  endtask

  // Enables written while codewords are in flight, stray MAC beats, random ready
  task automatic run_enables();
    int naks;
    int new_before;
    cycle_limit = 11000;
    control_budget = 1;
    mac_stray = 1;
    start_loopback(READY_RANDOM, 0);
    ahb_write(REG_FILLER_TIMEOUT, 8);
    mac_offer = 1;
    mac_budget = 1 << 30;
    wait_cycles(800);
    // Transmit off and on
    ahb_write(REG_CONTROL, 32'h6);
    wait_cycles(300);
    new_before = mac_board.frame_next;
    wait_cycles(200);
    if (mac_board.frame_next != new_before) fail("new data on pcs_tx with tx_enable low");
    ahb_write(REG_CONTROL, 32'h7);
    wait_cycles(600);
    // Receive off and on: the dropped arrivals come back through a NAK
    naks = tx_nak_increments;
    rx_suspend();
    ahb_write(REG_CONTROL, 32'h5);
    wait_cycles(300);
    ahb_write(REG_CONTROL, 32'h7);
    wait_cycles(800);
    if (tx_nak_increments == naks) fail("no NAK after receive was enabled again");
    // Repair off: one loss makes a NAK
    ahb_write(REG_CONTROL, 32'h3);
    wait_cycles(20);
    naks = tx_nak_increments;
    void'(line_out.erase(seq_add(tx_next_new_seq, 40)));
    wait_cycles(900);
    if (tx_nak_increments == naks) fail("no NAK for a loss with repair disabled");
    ahb_write(REG_CONTROL, 32'h7);
    wait_cycles(20);
    naks = tx_nak_increments;
    void'(line_out.erase(seq_add(tx_next_new_seq, 40)));
    wait_cycles(900);
    if (tx_nak_increments != naks) fail("NAK for a single loss with repair enabled");
    // The MAC stops inside a set: fillers after FILLER_TIMEOUT
    mac_offer = 0;
    tx_first_filler_cycle = -1;
    wait_cycles(200);
    mac_budget = 5;
    mac_offer = 1;
    while (mac_budget > 0) wait_cycles(1);
    tx_first_filler_cycle = -1;
    wait_cycles(150);
    if (set_index(tx_next_new_seq) != 0 && tx_first_filler_cycle < 0) fail("open set not closed with fillers");
    if (filler_checks == 0) fail("no open set was held to the filler rule under random pcs_tx_ready");
    drain(4000);
    expect_counter(REG_DELIVERED, mac_delivered, "DELIVERED");
  endtask

  // Far end: traffic both ways with losses in both directions
  task automatic run_far_end();
    int mark;
    cycle_limit = 30000;
    start_far_end(0);
    for (int i = 0; i < DEPTH; i++) void'(line_in.erase(seq_add(far.first_seq, SET_LEN + i)));
    void'(line_in.erase(seq_add(far.first_seq, 2 * SET_LEN + 9)));
    for (int i = 0; i <= DEPTH; i++) void'(line_in.erase(seq_add(far.first_seq, 3 * SET_LEN + 4 + i)));
    void'(line_in.watch(seq_add(far.first_seq, 3 * SET_LEN + DATA_LEN + 1)));
    void'(line_in.flip(seq_add(far.first_seq, 4 * SET_LEN + 3), 2, 2));
    void'(line_out.erase(seq_at(1, 7)));
    void'(line_out.flip(seq_at(3, 11), 5, 5));
    far_offer(6 * DATA_LEN);
    mac_offer = 1;
    mac_budget = 6 * DATA_LEN;
    drain(6000);
    if (far.naks_sent < 2) fail($sformatf("far end sent %0d NAKs, expected 2", far.naks_sent));
    if (far.new_naks_received < 1) fail("far end saw no NAK from the block");
    if (far.parities_checked < 6 * DEPTH) fail($sformatf("far end checked only %0d parities", far.parities_checked));
    expect_counter(REG_DELIVERED, mac_delivered, "DELIVERED");

    // A replayed copy of k arrives while k's rebuild runs (protocol models, finding 5).
    // k is set index 3, so k + 51 is a data codeword of the set after next.
    while (set_index(far.next_seq) != 0) wait_cycles(1);
    mark = far.next_seq;
    void'(line_in.erase(seq_add(mark, 3)));
    far_replay_after = seq_add(mark, DATA_LEN);
    far_offer(3 * DATA_LEN);
    drain(5000);
    if (far_replay_cycle < 0) fail("case did not meet its condition: no far-end replay after group 0's parity");
    else if (line_in.sent[seq_add(mark, 3)] < 2) fail("case did not meet its condition: k was not replayed");

    // After a NAK, X twice back to back and the second copy damaged (protocol models, finding 6)
    while (set_index(far.next_seq) != 0) wait_cycles(1);
    mark = far.next_seq;
    void'(line_in.erase(seq_add(mark, 3)));
    void'(line_in.erase(seq_add(mark, 6)));
    void'(line_in.flip(seq_add(mark, 3), 4, 77, 3));
    far_double_seq = seq_add(mark, 3);
    far_double_copy = 2;
    far_double_done = 0;
    far_offer(2 * DATA_LEN);
    drain(5000);
    if (!far_double_done) fail("case did not meet its condition: X was not replayed twice");

    // Damaged first replay of X, with and without idle cycles, and a damaged copy right behind k
    far_damaged_x(0);
    far_damaged_x(1);
    far_damaged_behind();
    far_parity_behind();
    expect_counter(REG_DELIVERED, mac_delivered, "DELIVERED after the replay cases");

    far_abandoned_rebuild();
    expect_counter(REG_DELIVERED, mac_delivered, "DELIVERED after the abandoned rebuild");

    // Far-end faults that a peer keeping the rules never makes (protocol models, findings 17 and 18)
    peer_double_copy();
    peer_stale_slot();
    peer_lapped_nak();
    peer_lapped_reset();
  endtask

  // After a NAK the first replayed copy of X fails its CRC and the far end sends X again at once.
  // The damaged copy's verdict releases the claim pointer, so the next copy is taken and, with
  // nothing held ahead of it, reaches mac_rx within the receive latency. With no idle cycle
  // between the two copies, the next copy's beat 0 comes before that verdict while X is still
  // the pending claim, so it must be refused, and X comes with the far end's replay timer.
  task automatic far_damaged_x(input bit back_to_back);
    int mark;
    int x;
    longint gap;
    longint start;
    int taken;
    int expected;
    while (set_index(far.next_seq) != 0) wait_cycles(1);
    mark = far.next_seq;
    x = seq_add(mark, 3);
    void'(line_in.erase(x));
    void'(line_in.erase(seq_add(mark, 6)));
    void'(line_in.flip(x, 4, 77, 2));
    far_double_seq = x;
    far_double_copy = 2;
    far_double_done = 0;
    copy_watch_seq = x;
    copy_watch_starts.delete();
    delivery_watch_seq = x;
    delivery_watch_cycle = -1;
    far.line_rate = !back_to_back;
    far_offer(2 * DATA_LEN);
    start = cycle;
    while (delivery_watch_cycle < 0 && cycle - start < 3000) wait_cycles(1);
    if (delivery_watch_cycle < 0) fail($sformatf("X = %0d not delivered after its damaged copy: the wait did not end", x));
    drain(5000);
    far.line_rate = 1;
    copy_watch_seq = -1;
    if (!far_double_done || copy_watch_starts.size() < 3) begin
      fail("case did not meet its condition: X was not replayed twice");
      return;
    end
    gap = copy_watch_starts[2] - copy_watch_starts[1] - 10;
    // The copy that X was delivered from, counting the lost original as copy 1
    taken = -1;
    for (int i = copy_watch_starts.size() - 1; i >= 0; i--)
      if (delivery_watch_cycle >= copy_watch_starts[i] && delivery_watch_cycle <= copy_watch_starts[i] + 16) taken = i + 1;
    expected = back_to_back ? 4 : 3;
    note($sformatf("X = %0d: %0d copies on pcs_rx, %0d idle cycles after the damaged one, delivered from copy %0d",
                   x, copy_watch_starts.size(), gap, taken));
    if (back_to_back ? gap != 0 : gap < 4)
      fail($sformatf("case did not meet its condition: %0d idle cycles between the damaged copy of X and the next", gap));
    else if (taken < 0)
      fail($sformatf("X = %0d delivered in cycle %0d, more than 16 cycles after every copy on pcs_rx", x, delivery_watch_cycle));
    else if (taken != expected)
      fail($sformatf("X = %0d delivered in cycle %0d from copy %0d on pcs_rx, expected from copy %0d within 16 cycles%s",
                     x, delivery_watch_cycle, taken, expected,
                     back_to_back ? ", since the copy right behind the damaged one meets a pending claim" : ""));
  endtask

  // Outside a wait, a damaged copy of k follows k with no idle cycle while an erasure ahead holds k
  // in the buffer. k is the pending claim at the copy's beat 0, so the copy is refused and counts
  // as one erasure. k must keep its own data, and the next arrival shows no gap, so no NAK follows.
  task automatic far_damaged_behind();
    int mark;
    int k;
    int naks;
    while (set_index(far.next_seq) != 0) wait_cycles(1);
    mark = far.next_seq;
    k = seq_add(mark, 4);
    void'(line_in.erase(seq_add(mark, 3)));
    void'(line_in.flip(k, 4, 77, 2));
    far_double_seq = k;
    far_double_copy = 1;
    far_double_done = 0;
    copy_watch_seq = k;
    copy_watch_starts.delete();
    naks = tx_nak_increments;
    far.line_rate = 0;
    far_offer(DATA_LEN);
    drain(5000);
    far.line_rate = 1;
    copy_watch_seq = -1;
    if (!far_double_done || copy_watch_starts.size() < 2)
      fail("case did not meet its condition: k was not sent twice");
    else if (copy_watch_starts[1] - copy_watch_starts[0] != 10)
      fail($sformatf("case did not meet its condition: %0d idle cycles between the copies of k",
                     copy_watch_starts[1] - copy_watch_starts[0] - 10));
    else
      note($sformatf("k = %0d followed by its damaged copy with no idle cycle", k));
    if (tx_nak_increments != naks) fail("NAK after a damaged copy that followed a good one");
  endtask

  // An erased parity P followed at once by the far end's replay from P (protocol models, finding 7).
  // The erasure closes group 2 with every member good, R passes P, and the replayed copy, claimed
  // before that, gets its verdict only after R. It must count as a duplicate, since its slot is
  // P + 51's once F passes it, and P + 51, a data codeword of the set after next, must be
  // delivered with its own data. Nothing here may raise a NAK or start a rebuild.
  task automatic far_parity_behind();
    int mark;
    int parity;
    int naks;
    int behind;
    bit [31:0] repairs;
    while (set_index(far.next_seq) != 0 || far.replaying || far.source.size() > 0) wait_cycles(1);
    mark = far.next_seq;
    parity = seq_add(mark, SET_LEN - 1);
    void'(line_in.erase(parity));
    far_double_seq = parity;
    far_double_copy = 1;
    far_double_done = 0;
    copy_watch_seq = parity;
    copy_watch_starts.delete();
    delivery_watch_seq = seq_add(parity, SLOTS);
    delivery_watch_cycle = -1;
    wait_cycles(400);
    ahb_read(REG_REPAIRS, repairs);
    naks = tx_nak_increments;
    far.line_rate = 0;
    far_offer(3 * DATA_LEN);

    // Where delivery stands when the replayed copy starts on pcs_rx
    while (copy_watch_starts.size() < 2 && cycle_limit - cycle > 3000) wait_cycles(1);
    behind = mac_rx_last_started;
    drain(5000);
    far.line_rate = 1;
    copy_watch_seq = -1;
    if (!far_double_done || copy_watch_starts.size() != 2)
      fail($sformatf("case did not meet its condition: parity %0d went %0d times on pcs_rx, expected twice", parity,
                     copy_watch_starts.size()));
    else if (copy_watch_starts[1] - copy_watch_starts[0] != 10)
      fail($sformatf("case did not meet its condition: %0d idle cycles between the erased parity %0d and its copy",
                     copy_watch_starts[1] - copy_watch_starts[0] - 10, parity));
    else if (behind != seq_add(parity, -DEPTH))
      fail($sformatf("case did not meet its condition: seq %0d was the last on mac_rx when the copy of parity %0d began, expected %0d",
                     behind, parity, seq_add(parity, -DEPTH)));
    else
      note($sformatf("parity %0d erased and sent again with no idle cycle while seq %0d was delivered", parity, behind));
    if (delivery_watch_cycle < 0) fail($sformatf("seq %0d, 51 after the parity, was not delivered", seq_add(parity, SLOTS)));
    if (tx_nak_increments != naks) fail($sformatf("NAK after the erased parity %0d and its copy", parity));
    expect_counter(REG_REPAIRS, repairs, "REPAIRS after the erased parity and its copy");
  endtask

  // Far end: NAK bound with an idle port, NAKs during parity and replay, a hidden NAK, lost final acknowledges
  task automatic run_far_nak();
    longint mark;
    int replays;
    int naks;
    int fillers;
    int checks;
    int far_naks;
    int far_next;
    int far_controls;
    int controls;
    longint control_mark;
    line_rule rule;
    control_t peer_fields;
    cycle_limit = 26000;
    start_far_end(0);
    ready_mode = READY_ALWAYS;
    // Parity-span burst into an idle block
    for (int i = DATA_LEN - 1; i < SET_LEN; i++) void'(line_in.erase(seq_add(far.first_seq, SET_LEN + i)));
    line_in.rules[$].decides_nak = 1;
    far_offer(3 * DATA_LEN);
    drain(3000);
    if (nak_bound_checks < 1) fail("NAK bound not checked for the parity-span burst");

    // NAK while the block sends parity
    far.line_rate = 0;
    mac_budget = 4 * DATA_LEN;
    mac_offer = 1;
    tx_parity_cycle = -1;
    while (tx_parity_cycle < 0) wait_cycles(1);
    replays = tx_replay_starts;
    far.nak(cycle);
    mark = cycle;
    while (tx_replay_starts == replays && cycle - mark < 400) wait_cycles(1);
    if (tx_replay_starts == replays) fail("no replay on pcs_tx within 400 cycles of a NAK sent during parity");
    while (far.waiting && cycle - mark < 600) wait_cycles(1);
    if (far.waiting) fail("far end still waits for the replay of a NAK sent during parity");
    drain(3000);

    // The far end NAKs a lost codeword and that NAK's control codeword is lost too; a second
    // count must still bring the replay. The far end waits meanwhile, so the replay is long
    // and a third NAK meets it.
    mac_budget = 6 * DATA_LEN;
    mac_offer = 1;
    wait_cycles(200);
    naks = far.naks_sent;
    void'(line_in.erase_control(1, 1, cycle, cycle + 1000));
    void'(line_out.erase(seq_add(tx_next_new_seq, 3)));
    mark = cycle;
    while (far.naks_sent == naks && cycle - mark < 300) wait_cycles(1);
    if (far.naks_sent == naks) fail("far end did not NAK a lost codeword");
    wait_cycles(120);
    far.nak(cycle);
    mark = cycle;
    while (far.waiting && cycle - mark < 150) wait_cycles(1);
    if (far.waiting) fail("no replay within 150 cycles of a NAK count that skipped a lost one");
    replays = tx_replay_restarts;
    wait_cycles(5);
    far.nak(cycle);
    mark = cycle;
    while (tx_replay_restarts == replays && cycle - mark < 200) wait_cycles(1);
    if (tx_replay_restarts == replays) fail("a NAK that arrived during a replay did not restart it within 200 cycles");
    while (far.waiting && cycle - mark < 600) wait_cycles(1);
    if (far.waiting) fail("far end still waits after a NAK sent during a replay");
    drain(3000);

    // A replay timer expiring inside the parity span (protocol models, finding 2). The MAC
    // stops after set index 21 and REPLAY_TIMEOUT is made short: the set must be closed with
    // fillers and its parities before the replay starts, with no control codeword among them.
    while (set_index(tx_next_new_seq) != 0 || tx_open) wait_cycles(1);
    mark = tx_next_new_seq;
    fillers = tx_fillers;
    replays = tx_replay_starts;
    mac_budget = 7 * DEPTH + 1;
    mac_offer = 1;
    while (tx_last_seq != seq_add(mark, 7 * DEPTH) && cycle_limit - cycle > 2000) wait_cycles(1);
    rule = line_in.erase_control(0, 1, cycle, cycle + 2000);
    // The replay request closes the set with fillers at once, before FILLER_TIMEOUT
    filler_exempt = 1;
    ahb_write(REG_REPLAY_TIMEOUT, 40);
    while (tx_replay_starts == replays && cycle_limit - cycle > 2000) wait_cycles(1);
    ahb_write(REG_REPLAY_TIMEOUT, 2048);
    if (tx_replay_starts == replays) fail("no replay after REPLAY_TIMEOUT was set to 40");
    else if (seq_distance(tx_next_new_seq, mark) != SET_LEN || tx_fillers - fillers != DATA_LEN - 7 * DEPTH - 1)
      fail($sformatf("replay started with %0d codewords of the set sent and %0d fillers, expected the whole set and %0d fillers",
                     seq_distance(tx_next_new_seq, mark), tx_fillers - fillers, DATA_LEN - 7 * DEPTH - 1));
    drain(3000);

    // Final acknowledges lost: the replay timer must bring them back. During the replay of
    // two sets an acknowledge passes the first set's last parity (protocol models, finding 4),
    // and no codeword below it may follow.
    wait_cycles(600);
    ahb_write(REG_REPLAY_TIMEOUT, 700);
    far.line_rate = 1;
    replays = tx_replay_back;
    rule = line_in.erase_control(0, -1, cycle, cycle + 3000);
    mac_budget = 1 << 30;
    mac_offer = 1;
    while (tx_replay_back == replays && cycle_limit - cycle > 3000) wait_cycles(1);
    if (tx_replay_back == replays) begin
      fail("no replay after lost acknowledges");
    end else begin
      mark = tx_replay_from;
      while (seq_distance(tx_last_seq, mark) < 2 && cycle_limit - cycle > 3000) wait_cycles(1);
      // The first set start at least 12 after the replay point, so that the replay is still
      // in the set before it when the acknowledge arrives
      peer_fields = '0;
      peer_fields.ack = seq_add(set_start(seq_add(mark, 11)), SET_LEN);
      if (!seq_after(tx_next_new_seq, peer_fields.ack))
        fail($sformatf("case did not meet its condition: replay from seq %0d with next seq %0d does not pass a set's last parity",
                       mark, tx_next_new_seq));
      peer_fields.nak_count = far.nak_count;
      peer_fields.base = far.oldest_unfreed;
      peer_fields.epoch = far.epoch;
      peer_fields.peer_epoch = far.peer_epoch;
      if (seq_after(peer_fields.ack, far.resolve))
        fail($sformatf("case did not meet its condition: acknowledge %0d is beyond the far end's resolve point %0d",
                       peer_fields.ack, far.resolve));
      rule.to_cycle = cycle;
      void'(line_in.push(control_codeword(peer_fields), cycle));
      checks = ack_floor_checks;
      while (!(ack_floor_valid && ack_floor == peer_fields.ack) && cycle_limit - cycle > 2500) wait_cycles(1);
      wait_cycles(200);
      if (ack_floor_checks == checks) fail("no codeword on pcs_tx checked against the acknowledge sent during the replay");
    end
    mark = mac_last_taken;
    wait_cycles(1500);
    if (mac_last_taken == mark) fail("mac_tx_ready did not come back after lost acknowledges");
    drain(3000);
    expect_counter_at_least(REG_REPLAYS, 5, "REPLAYS");
    expect_counter(REG_DELIVERED, mac_delivered, "DELIVERED");

    // Receive off while the far end sends only control codewords: nothing numbered is
    // dropped, so no NAK may follow when receive comes back
    mark = cycle;
    while ((far.unacked() || far.replaying || far.waiting || far.source.size() > 0 || set_index(far.next_seq) != 0) && cycle - mark < 2000) wait_cycles(1);
    if (far.unacked() || far.replaying || far.waiting || far.source.size() > 0 || set_index(far.next_seq) != 0)
      fail("case did not meet its condition: the far end still has numbered codewords to send");
    naks = tx_nak_increments;
    replays = far.replays_started;
    far_naks = far.new_naks_received;
    far_next = far.next_seq;
    ahb_write(REG_CONTROL, 32'h5);
    wait_cycles(20);
    mac_budget = 2 * DATA_LEN;
    mac_offer = 1;
    far_controls = 0;
    for (int i = 0; i < 4; i++) begin
      control_mark = far.control_sent;
      far.control_wanted = 1;
      wait_cycles(100);
      if (far.control_sent != control_mark) far_controls++;
    end
    // The last control codeword is on pcs_rx before the enable is written
    wait_cycles(60);
    if (far_controls < 4) fail($sformatf("case did not meet its condition: the far end sent %0d control codewords with receive off, expected 4", far_controls));
    if (far.next_seq != far_next || far.replays_started != replays)
      fail("case did not meet its condition: the far end sent a numbered codeword with receive off");
    ahb_write(REG_CONTROL, 32'h7);
    controls = tx_controls;
    wait_cycles(700);
    if (tx_controls == controls) fail("case did not meet its condition: no control codeword on pcs_tx after receive came back");
    if (tx_nak_increments != naks)
      fail("new NAK count on pcs_tx after receive was off with only control codewords arriving");
    if (far.new_naks_received != far_naks || far.replays_started != replays)
      fail("far end replayed after receive was off with only control codewords arriving");
    drain(3000);

    // Receive off while numbered codewords arrive: the NAK must still follow
    naks = tx_nak_increments;
    far_naks = far.new_naks_received;
    rx_suspend();
    ahb_write(REG_CONTROL, 32'h5);
    wait_cycles(20);
    far_next = far.next_seq;
    far_offer(4);
    mark = cycle;
    while (seq_distance(far.next_seq, far_next) < 4 && cycle - mark < 300) wait_cycles(1);
    if (seq_distance(far.next_seq, far_next) < 4) fail("case did not meet its condition: the far end did not send its data with receive off");
    wait_cycles(60);
    ahb_write(REG_CONTROL, 32'h7);
    mark = cycle;
    while (far.new_naks_received == far_naks && cycle - mark < 600) wait_cycles(1);
    if (tx_nak_increments == naks) fail("no NAK after receive was enabled again with numbered codewords dropped");
    if (far.new_naks_received == far_naks) fail("far end saw no new NAK count after receive was enabled again");
    drain(3000);
    expect_counter(REG_DELIVERED, mac_delivered, "DELIVERED after receive was off");

    far_nak_behind_free(0);
    far_nak_behind_free(1);
    far_parity_overflow(1);
    far_parity_overflow(0);
    control_first_case();
    control_second_case();
    control_hold_cases();
    timer_ack_cases();
  endtask

  // NAK while the free pointer F stands at R inside a rebuilt set that is draining. The NAK
  // pulls F's limit back to the set start, behind F, and F must wait there. A group of the
  // next set can't be the cause, because the far end holds that set's index 7D until R has
  // left this one, so the NAK comes from a sequence error or from receive turned off and on.
  task automatic far_nak_behind_free(input bit from_enable);
    int mark;
    int lost;
    int naks;
    int far_naks;
    int replays;
    int index;
    int delivered;
    longint deadline;
    bit [31:0] repairs;
    bit [31:0] naks_sent;
    string what;
    what = from_enable ? "receive enabled again" : "sequence error";
    while (set_index(far.next_seq) != 0 || far.replaying) wait_cycles(1);
    mark = far.next_seq;
    for (int i = 0; i < DEPTH; i++) void'(line_in.erase(seq_add(mark, i)));
    ahb_write(REG_IRQ_STATUS, 32'h3F);
    ahb_write(REG_IRQ_ENABLE, 32'h20);
    wait_cycles(400);
    ahb_read(REG_REPAIRS, repairs);
    ahb_read(REG_NAKS_SENT, naks_sent);
    naks = tx_nak_increments;
    far_naks = far.new_naks_received;
    replays = far.replays_started;
    nak_limit_from = naks;
    nak_limit = 1;
    far_offer(3 * DATA_LEN);

    // R past the rebuilt codewords, so every repair of the set is done
    deadline = cycle + 2000;
    while (mac_rx_last_started != seq_add(mark, DEPTH) && cycle < deadline) wait_cycles(1);
    if (mac_rx_last_started != seq_add(mark, DEPTH)) begin
      fail($sformatf("%s behind F: seq %0d not delivered 2000 cycles after the burst at seq %0d", what, seq_add(mark, DEPTH), mark));
      return;
    end
    nak_x_watch = 1;
    if (from_enable) begin
      nak_x_decided = 1;
      nak_x_started = mac_rx_last_started;
      ahb_write(REG_CONTROL, 32'h5);
      rx_suspend();
      wait_cycles(40);
      ahb_write(REG_CONTROL, 32'h7);
    end else begin
      nak_x_decided = 0;
      lost = far.next_seq;
      if (set_start(lost) != seq_add(mark, SET_LEN) || set_index(lost) > 7 * DEPTH - 2)
        fail($sformatf("case did not meet its condition: seq %0d is the far end's next when R passes seq %0d", lost, seq_add(mark, DEPTH)));
      void'(line_in.drop(lost));
      void'(line_in.watch(seq_add(lost, 1)));
    end
    drain(4000);

    if (nak_x_watch) begin
      fail($sformatf("no NAK for the %s while R stands in the set of seq %0d", what, mark));
    end else begin
      index = seq_distance(nak_x_seq, mark);
      if (index < DEPTH || index >= DATA_LEN)
        fail($sformatf("case did not meet its condition: NAK for the %s with X = %0d, expected after seq %0d and before seq %0d",
                       what, nak_x_seq, seq_add(mark, DEPTH - 1), seq_add(mark, DATA_LEN)));
      else
        note($sformatf("NAK for the %s with X = %0d at set index %0d, F at R", what, nak_x_seq, index));
    end
    if (tx_nak_increments - naks != 1)
      fail($sformatf("%s behind F: %0d NAK count increments on pcs_tx, expected 1", what, tx_nak_increments - naks));
    if (far.new_naks_received - far_naks != 1 || far.replays_started == replays)
      fail($sformatf("%s behind F: far end saw %0d new NAK counts and started %0d replays, expected 1 and at least 1",
                     what, far.new_naks_received - far_naks, far.replays_started - replays));
    ahb_expect(REG_IRQ_STATUS, 32'h3D, from_enable ? 32'h01 : 32'h09,
               {"IRQ_STATUS after the ", what, " behind F (no overflow, no failed rebuild)"});
    if (irq) fail({"irq high with only the overflow enabled after the ", what, " behind F"});
    expect_counter(REG_REPAIRS, repairs + DEPTH, {"REPAIRS after the ", what, " behind F"});
    ahb_expect(REG_NAKS_SENT, 32'hFFFFFFFF, naks_sent + 1, {"NAKS_SENT after the ", what, " behind F"});
    ahb_expect(REG_DELIVERED, 32'hFFFFFFFF, mac_delivered, {"DELIVERED after the ", what, " behind F"});

    // The link goes on both ways
    delivered = far_board.delivered;
    far_offer(DATA_LEN);
    mac_budget = DATA_LEN;
    mac_offer = 1;
    drain(2000);
    if (far_board.delivered - delivered != DATA_LEN)
      fail($sformatf("%0d codewords delivered after the %s behind F, expected %0d", far_board.delivered - delivered, what, DATA_LEN));
    nak_limit_from = -1;
  endtask

  // The next set's first parity beyond F + 50 (protocol models, finding 3). A burst of D at a set
  // start holds R and F at the set start while the D rebuilds run, and the far end, sending at one
  // beat per cycle and the open set's parities beyond its held slots, reaches that parity at
  // F + 51 before the last rebuild ends. Its slot is also the set start's. An erased copy must not
  // be judged through that slot, and a good copy must not be taken. Either is an overflow that
  // raises one NAK with X at the rebuild still pending, which abandons it, and the replay must
  // deliver everything.
  task automatic far_parity_overflow(input bit erased);
    int mark;
    int parity;
    int naks;
    int index;
    bit [31:0] repairs;
    bit [31:0] repairs_after;
    bit [31:0] fails;
    bit [31:0] naks_sent;
    line_rule rule;
    string what;
    what = erased ? "erased parity beyond F + 50" : "good parity beyond F + 50";
    while (set_index(far.next_seq) != 0 || far.replaying || far.source.size() > 0) wait_cycles(1);
    mark = far.next_seq;
    parity = seq_add(mark, SET_LEN + DATA_LEN);
    for (int i = 0; i < DEPTH; i++) void'(line_in.erase(seq_add(mark, i)));
    if (erased) begin
      rule = line_in.erase(parity);
      rule.decides_nak = 1;
    end else begin
      void'(line_in.watch(parity));
    end
    ahb_write(REG_IRQ_STATUS, 32'h3F);
    ahb_write(REG_IRQ_ENABLE, 32'h20);
    wait_cycles(400);
    ahb_read(REG_REPAIRS, repairs);
    ahb_read(REG_REPAIR_FAILS, fails);
    ahb_read(REG_NAKS_SENT, naks_sent);
    naks = tx_nak_increments;
    nak_limit_from = naks;
    nak_limit = 1;
    nak_x_watch = 1;
    nak_x_decided = 0;
    far.line_rate = 0;
    far.parities_beyond = 1;
    far_offer(3 * DATA_LEN);
    drain(5000);
    far.line_rate = 1;
    far.parities_beyond = 0;
    nak_limit_from = -1;

    wait_cycles(400);
    ahb_read(REG_REPAIRS, repairs_after);
    if (repairs_after - repairs >= DEPTH) begin
      fail($sformatf("%s: case did not meet its condition: all %0d rebuilds of the burst at seq %0d ended before seq %0d arrived",
                     what, DEPTH, mark, parity));
    end else if (nak_x_watch) begin
      fail($sformatf("%s: no NAK after seq %0d with a rebuild pending", what, parity));
    end else begin
      index = seq_distance(nak_x_seq, mark);
      note($sformatf("%s: NAK with X = %0d at set index %0d, %0d rebuilds done", what, nak_x_seq, index, repairs_after - repairs));
      if (index >= DEPTH)
        fail($sformatf("%s: NAK with X = %0d, expected one of the rebuilt codewords %0d to %0d of the held set",
                       what, nak_x_seq, mark, seq_add(mark, DEPTH - 1)));
      // Only the rebuilds ahead of X end, since the NAK abandons the rest and the replay brings good copies
      else if (repairs_after - repairs != index)
        fail($sformatf("%s: REPAIRS grew by %0d, expected %0d for the rebuilds ahead of X = %0d",
                       what, repairs_after - repairs, index, nak_x_seq));
    end
    nak_x_watch = 0;
    if (tx_nak_increments - naks != 1)
      fail($sformatf("%s: %0d NAK count increments on pcs_tx, expected 1", what, tx_nak_increments - naks));
    ahb_expect(REG_NAKS_SENT, 32'hFFFFFFFF, naks_sent + 1, {"NAKS_SENT after the ", what});
    ahb_expect(REG_REPAIR_FAILS, 32'hFFFFFFFF, fails, {"REPAIR_FAILS after the ", what});
    ahb_expect(REG_DELIVERED, 32'hFFFFFFFF, mac_delivered, {"DELIVERED after the ", what});
    // The overflow interrupt belongs to a good arrival outside the window
    if (erased) begin
      ahb_expect(REG_IRQ_STATUS, 32'h0D, 32'h01, {"IRQ_STATUS after the ", what, " (NAK, no sequence error or failed rebuild)"});
    end else begin
      ahb_expect(REG_IRQ_STATUS, 32'h2D, 32'h21, {"IRQ_STATUS after the ", what, " (NAK and overflow only)"});
      if (!irq) fail({"irq low with the overflow enabled after the ", what});
    end
  endtask

  // One-sided port reset with the far end keeping its state
  task automatic run_far_reset();
    int restarts;
    longint lost;
    int replays;
    int base;
    line_rule rule;
    cycle_limit = 26000;
    start_far_end(0);
    ahb_write(REG_FIRST_SET, 7);
    far_offer(10 * DATA_LEN);
    mac_offer = 1;
    mac_budget = 1 << 30;
    wait_cycles(1500);
    @(posedge clk_port);
    port_rst_n <= 1'b0;
    expected_first_seq = first_seq_of(7);
    wait_cycles(30);
    port_rst_n <= 1'b1;
    wait_link_up(2000);
    if (far.peer_restarts != 1) fail("far end did not see the block's restart");
    wait_cycles(1500);
    mac_budget = 0;
    drain(5000);
    note($sformatf("%0d far-end codewords delivered again after the reset", far_board.redelivered));
    expect_counter(REG_DELIVERED, mac_delivered, "DELIVERED since the port reset");

    // Reset with both MAC ports idle and the block's first control codeword lost (protocol
    // models, finding 1): the restart handshake completes through the repeat interval
    wait_cycles(300);
    restarts = far.peer_restarts;
    @(posedge clk_port);
    port_rst_n <= 1'b0;
    wait_cycles(12);
    rule = line_out.erase_control(0, 1, cycle, cycle + 100000);
    port_rst_n <= 1'b1;
    while (rule.hits == 0 && cycle_limit - cycle > 4000) wait_cycles(1);
    lost = cycle;
    while ((far.peer_restarts == restarts || far.peer_restarting) && cycle - lost < 256 + ROUND_TRIP) wait_cycles(1);
    if (far.peer_restarts == restarts || far.peer_restarting)
      fail($sformatf("restart handshake not complete %0d cycles after the first restart control codeword was lost",
                     256 + ROUND_TRIP));
    note($sformatf("handshake complete %0d cycles after the lost control codeword", cycle - lost));
    wait_link_up(1000);

    // The block's first control codeword with restart_req = 0 is lost (protocol models,
    // finding 11): the far end's repeated restart_ack must bring another one
    wait_cycles(300);
    restarts = far.peer_restarts;
    @(posedge clk_port);
    port_rst_n <= 1'b0;
    wait_cycles(12);
    rule = line_out.erase_control(0, 1, cycle, cycle + 100000);
    rule.restart_clear_only = 1;
    port_rst_n <= 1'b1;
    while (rule.hits == 0 && cycle_limit - cycle > 4000) wait_cycles(1);
    lost = cycle;
    if (far.peer_restarts != restarts + 1 || !far.peer_restarting)
      fail("case did not meet its condition: the far end had not seen the restart when restart_req = 0 was lost");
    while (far.peer_restarting && cycle - lost < 256 + ROUND_TRIP) wait_cycles(1);
    if (far.peer_restarting)
      fail($sformatf("far end still peer-restarting %0d cycles after the block's restart_req = 0 was lost", 256 + ROUND_TRIP));
    note($sformatf("far end left peer-restarting %0d cycles after the lost control codeword", cycle - lost));
    wait_link_up(1000);
    far_offer(2 * DATA_LEN);
    mac_budget = 2 * DATA_LEN;
    mac_offer = 1;
    drain(4000);

    // The far end alone is reset and the first data codeword of the block's replay from its
    // base is lost (protocol models, finding 9): the next replay must start at that base
    far_offer(6 * DATA_LEN);
    mac_budget = 1 << 30;
    mac_offer = 1;
    wait_cycles(1000);
    far_restart(200 * SET_LEN);
    while (far.own_restarting && cycle_limit - cycle > 3000) wait_cycles(1);
    base = far.resolve;
    rule = line_out.erase(base, 0);
    rule.remaining = 1;
    while (rule.hits == 0 && cycle_limit - cycle > 3000) wait_cycles(1);
    replays = tx_replay_back;
    while (tx_replay_back == replays && cycle_limit - cycle > 2500) wait_cycles(1);
    if (rule.hits == 0 || tx_replay_back == replays)
      fail($sformatf("no replay after the far end's reset and the loss of its base %0d", base));
    else if (tx_replay_from != base)
      fail($sformatf("replay after the loss of base %0d started at seq %0d", base, tx_replay_from));
    wait_cycles(1000);
    mac_budget = 0;
    drain(4000);
    if (far.parities_checked < DEPTH) fail("far end checked no parity after its reset");
    far_restart_unacked();
    far_restart_on_parity();
    block_restart_unacked();
    far_restart_in_span();
    restart_rebuild_cases();
    nak_in_flight_cases();
    peer_restarting_cases();
    enables_off_cases();
    far_reset_twice_cases();
    reset_twice_cases();
    same_base_cases();
    reset_thrice_cases();
    both_resets_cases();
  endtask

  // Resets the far end and waits, up to the handshake bound, first for the block's answer and
  // then for the end of the restart with the block's replay. The last sequence sent and the
  // control fields are taken when the answer goes.
  task automatic far_restart_answered(input int first_seq, input int replays, output longint restart,
                                      output control_t answer, output int last);
    answer_watch = 1;
    answer_count = 0;
    answer_cycle = -1;
    far_restart(first_seq);
    restart = cycle;
    while (answer_count == 0 && cycle - restart < REPEAT_CYCLES + ROUND_TRIP) wait_cycles(1);
    last = tx_last_seq;
    answer = tx_last_control;
    while ((far.own_restarting || tx_replay_back == replays) && cycle - restart < REPEAT_CYCLES + ROUND_TRIP) wait_cycles(1);
    answer_watch = 0;
  endtask

  // The far end restarts while the block's last codeword sent has set index 7D (protocol models,
  // finding 10). The block stops its numbered codewords for the restart, so its answer must go
  // inside the span, where placement is waived while the link is down. The MAC stops after index
  // 7D and FILLER_TIMEOUT is raised, so that no filler moves the block on before the
  // announcement arrives.
  task automatic far_restart_in_span();
    int start;
    int last;
    int replays;
    longint restart;
    control_t answer;
    while ((set_index(tx_next_new_seq) != 0 || tx_open) && cycle_limit - cycle > 4000) wait_cycles(1);
    ahb_write(REG_FILLER_TIMEOUT, 255);
    start = tx_next_new_seq;
    mac_budget = 7 * DEPTH + 1;
    mac_offer = 1;
    while (tx_last_seq != seq_add(start, 7 * DEPTH) && cycle_limit - cycle > 4000) wait_cycles(1);
    replays = tx_replay_back;
    far_restart_answered(230 * SET_LEN, replays, restart, answer, last);
    if (answer_count == 0)
      fail($sformatf("no answer to the far end's restart %0d cycles after it, with the block's last codeword at set index %0d",
                     REPEAT_CYCLES + ROUND_TRIP, set_index(tx_last_seq)));
    else if (last != seq_add(start, 7 * DEPTH))
      fail($sformatf("case did not meet its condition: the block answered the restart after seq %0d, not after seq %0d at set index %0d",
                     last, seq_add(start, 7 * DEPTH), 7 * DEPTH));
    if (far.own_restarting || tx_replay_back == replays)
      fail($sformatf("restart handshake with the block inside its parity span not complete %0d cycles after the far end's reset",
                     REPEAT_CYCLES + ROUND_TRIP));
    else if (answer.base != start || tx_replay_from != start)
      fail($sformatf("after the far end's restart the block announced base %0d and replayed from seq %0d, expected seq %0d",
                     answer.base, tx_replay_from, start));
    note($sformatf("far end restarted with the block at seq %0d, answered in cycle %0d, replay %0d cycles after the reset",
                   last, answer_cycle, cycle - restart));
    // The far end resolves from the block's base, so anything numbered ahead of the replay is
    // beyond it and shows as a NAK
    wait_cycles(100);
    if (far.naks_sent != 0)
      fail($sformatf("far end sent %0d NAKs after its restart: a numbered codeword other than the replay from base %0d reached it first",
                     far.naks_sent, start));
    mac_budget = DATA_LEN;
    drain(4000);
    ahb_write(REG_FILLER_TIMEOUT, 32);
  endtask

  // Acknowledge of the last far-end control codeword that the line lets through
  int far_ack_through = -1;

  function automatic void far_ack_scan();
    control_t fields;
    foreach (line_in.queue[i])
      if (line_in.queue[i].tag == control_tag() && !line_in.queue[i].impaired) begin
        fields = control_fields(line_in.queue[i]);
        if (!fields.restart_req && !fields.restart_ack) far_ack_through = fields.ack;
      end
  endfunction

  // The far end restarts after it has delivered most of two sets from the block while its
  // acknowledges were lost (protocol models, finding 12). One acknowledge inside the first set
  // reaches the block and every later one is erased, so the block stops at its window, before
  // set index 7D of the second set. The far end must deliver again from the block's base, the
  // set start of that acknowledge, and nothing earlier. That is at most SLOTS + D sequences.
  task automatic far_restart_unacked();
    int start;
    int stop;
    int base;
    int resolve;
    int again;
    int redelivered;
    int replays;
    int last;
    longint mark;
    longint restart;
    line_rule rule;
    control_t answer;
    mark = cycle;
    while ((set_index(tx_next_new_seq) != 0 || tx_open || far.resolve != tx_next_new_seq) && cycle - mark < 2000)
      wait_cycles(1);
    start = tx_next_new_seq;
    stop = seq_add(start, SET_LEN + 7 * DEPTH);
    far_ack_through = -1;
    mac_budget = 1 << 30;
    mac_offer = 1;
    mark = cycle;
    while (!(far_ack_through >= 0 && set_start(far_ack_through) == start && far_ack_through != start) &&
           cycle - mark < 2000) begin
      wait_cycles(1);
      far_ack_scan();
    end
    rule = line_in.erase_control(0, -1, cycle, cycle + 100000);
    while (far.resolve != stop && cycle - mark < 2000) begin
      wait_cycles(1);
      far_ack_scan();
    end
    wait_cycles(100);
    far_ack_scan();
    if (tx_next_new_seq != stop || far.resolve != stop)
      fail($sformatf("case did not meet its condition: block sent up to seq %0d and the far end resolved up to %0d, expected %0d",
                     tx_next_new_seq, far.resolve, stop));
    base = set_start(far_ack_through);
    resolve = far.resolve;
    redelivered = mac_board.redelivered;
    replays = tx_replay_back;
    rule.to_cycle = cycle;
    far_restart_answered(250 * SET_LEN, replays, restart, answer, last);
    if (far.own_restarting || tx_replay_back == replays) begin
      fail($sformatf("restart handshake not complete %0d cycles after the far end's reset", REPEAT_CYCLES + ROUND_TRIP));
    end else begin
      if (answer.base != base)
        fail($sformatf("block answered the far end's restart with base %0d, expected %0d, the set start of its last acknowledge %0d",
                       answer.base, base, far_ack_through));
      if (tx_replay_from != base) fail($sformatf("after the far end's restart the block replayed from seq %0d, expected its base %0d",
                                                tx_replay_from, base));
    end
    mac_budget = 0;
    drain(4000);
    again = 0;
    for (int seq = base; seq != resolve; seq = seq_add(seq, 1))
      if (set_index(seq) < DATA_LEN) again++;
    if (seq_distance(resolve, base) > SLOTS + DEPTH)
      fail($sformatf("far end delivered up to seq %0d before its restart, more than %0d sequences after the block's base %0d",
                     seq_add(resolve, -1), SLOTS + DEPTH, base));
    if (mac_board.redelivered - redelivered != again)
      fail($sformatf("far end delivered %0d codewords again after its restart, expected %0d from base %0d",
                     mac_board.redelivered - redelivered, again, base));
    if (far.naks_sent != 0) fail($sformatf("far end sent %0d NAKs while it delivered again from the block's base", far.naks_sent));
    note($sformatf("far end delivered %0d codewords again, seq %0d to %0d, after its restart with acknowledges lost",
                   mac_board.redelivered - redelivered, base, seq_add(resolve, -1)));
  endtask

  // The mirror case: the block restarts after it has delivered most of two far-end sets while
  // its own acknowledges were lost. They are taken off the line rather than erased, because the
  // far end NAKs every erasure. The block must deliver again from the far end's base.
  task automatic block_restart_unacked();
    int start;
    int stop;
    int delivered;
    int redelivered;
    int again;
    longint mark;
    line_rule rule;
    mark = cycle;
    while ((far.unacked() || far.replaying || far.waiting || far.source.size() > 0 || set_index(far.next_seq) != 0 ||
            !far.link_up() || tx_open) && cycle - mark < 2000)
      wait_cycles(1);
    start = far.next_seq;
    stop = seq_add(start, SET_LEN + 7 * DEPTH);
    rule = line_out.drop_controls(cycle, cycle + 100000);
    // The far end's replay timer runs from its first unacknowledged codeword, not from its idle time
    far.ack_moved = cycle;
    delivered = far_board.delivered;
    redelivered = far_board.redelivered;
    far_offer(2 * DATA_LEN);
    again = DATA_LEN + 7 * DEPTH;
    mark = cycle;
    while (far_board.delivered - delivered < again && cycle - mark < 2000) wait_cycles(1);
    wait_cycles(100);
    if (far.next_seq != stop || far.oldest_unfreed != start || far_board.delivered - delivered != again)
      fail($sformatf("case did not meet its condition: far end sent up to seq %0d with base %0d, block delivered %0d, expected %0d, %0d and %0d",
                     far.next_seq, far.oldest_unfreed, far_board.delivered - delivered, stop, start, again));
    rule.to_cycle = cycle;
    // A new FIRST_SET keeps the block's new stream after every sequence it sent before, so that
    // a later rewind of the block's stream stops at its new base
    ahb_write(REG_FIRST_SET, 40);
    @(posedge clk_port);
    port_rst_n <= 1'b0;
    expected_first_seq = first_seq_of(40);
    wait_cycles(30);
    port_rst_n <= 1'b1;
    wait_link_up(2000);
    drain(4000);
    if (far_board.redelivered - redelivered != again || mac_delivered != 2 * DATA_LEN)
      fail($sformatf("block delivered %0d far-end codewords after its restart, %0d of them again, expected %0d again from base %0d and %0d new",
                     mac_delivered, far_board.redelivered - redelivered, again, start, 2 * DATA_LEN - again));
    note($sformatf("block delivered %0d far-end codewords again, seq %0d to %0d, after its restart with acknowledges lost",
                   far_board.redelivered - redelivered, start, seq_add(stop, -1)));
    expect_counter(REG_DELIVERED, mac_delivered, "DELIVERED since the port reset");
  endtask

  // Far-end restart timed onto a good last parity. The set's first codeword is lost, so R waits
  // for its rebuild and then delivers the 24 data codewords back to back. R leaves a data
  // codeword when its read starts, 4 cycles before beat 0 is on mac_rx, and each parity in one
  // cycle, so it stands on the last parity in the cycle before the last data codeword is on
  // mac_rx. The announcement is loaded in exactly that cycle, R is set from it and never passes
  // the set, and only the answer may go out until the far end clears restart_req (specification,
  // section Control codeword requests). A load one cycle later lets R pass first, and the second
  // answer that follows is then correct.
  //
  // The announcement's last beat is on pcs_rx FAR_DELAY + 10 cycles after the far end sends it.
  // It is loaded 7 cycles after that beat and takes effect from the 8th (5 cycles to decode as in
  // section NAK bound, 3 more as in section Restart).
  localparam int RESTART_EFFECT = FAR_DELAY + 10 + 7;

  task automatic far_restart_on_parity();
    int base;
    longint mark;
    longint last_delivery;
    longint effect;
    ready_mode = READY_ALWAYS;
    mark = cycle;
    while ((far.unacked() || far.replaying || far.waiting || far.source.size() > 0 || set_index(far.next_seq) != 0 ||
            !far.link_up()) && cycle - mark < 2000)
      wait_cycles(1);
    base = far.next_seq;
    void'(line_in.erase(base));
    // The far end's replay timer runs from its first unacknowledged codeword, not from its idle time
    far.ack_moved = cycle;
    delivery_watch_seq = base;
    delivery_watch_cycle = -1;
    far_offer(DATA_LEN);
    // The far end stays silent after its set, so that the line is free for the announcement
    while (far.next_seq != seq_add(base, SET_LEN) && cycle_limit - cycle > 2000) wait_cycles(1);
    far_silent = 1;
    while (delivery_watch_cycle < 0 && cycle_limit - cycle > 2000) wait_cycles(1);
    if (delivery_watch_cycle < 0) begin
      fail($sformatf("case did not meet its condition: seq %0d was not delivered", base));
      return;
    end
    last_delivery = delivery_watch_cycle + 10 * (DATA_LEN - 1);
    effect = last_delivery - 1;
    far_restart_seq = seq_add(base, 50 * SET_LEN);
    far_restart_at = effect - RESTART_EFFECT;
    answer_watch = 1;
    answer_count = 0;
    answer_cycle = -1;
    while (far_restart_at >= 0 && cycle_limit - cycle > 1500) wait_cycles(1);
    if (line_in.queue.size() != 1 || rx_busy)
      fail("case did not meet its condition: pcs_rx was not free for the restart announcement");
    while (mac_rx_start_cycle < last_delivery && cycle - effect < 100) wait_cycles(1);
    if (mac_rx_start_cycle != last_delivery || mac_rx_last_started != seq_add(base, DATA_LEN - 1))
      fail($sformatf("case did not meet its condition: seq %0d on mac_rx in cycle %0d, the set's last data codeword expected in cycle %0d",
                     mac_rx_last_started, mac_rx_start_cycle, last_delivery));
    while (answer_watch && cycle - effect < REPEAT_CYCLES - 50) wait_cycles(1);
    note($sformatf("far end restart effective in cycle %0d, answered in cycle %0d, %0d answers", effect, answer_cycle, answer_count));
    if (answer_watch) fail("case did not meet its condition: the far end did not clear its restart in time");
    else if (answer_cycle > effect + SCHEDULE_AHEAD)
      fail($sformatf("case did not meet its condition: the answer to the restart started in cycle %0d, not in the first boundary after cycle %0d",
                     answer_cycle, effect));
    else if (answer_count != 1)
      fail($sformatf("%0d control codewords with restart_ack = 1 before the far end cleared its restart, expected 1: R passed the set that the restart replaced, or the restart took effect later than 8 cycles after the announcement",
                     answer_count));
    answer_watch = 0;
    wait_link_up(1000);
    drain(3000);
  endtask

  // Far-end faults that a peer keeping the rules never makes (protocol models, findings 17 and 18)
  task automatic run_peer_faults();
    int errors_before;
    cycle_limit = 20000;
    // The second case runs whatever the first gave
    keep_going = 1;
    start_far_end(0);
    far_offer(DATA_LEN);
    drain(3000);
    errors_before = errors;
    peer_double_copy();
    note($sformatf("peer_faults finding 18 (second copy of X behind the NAK): %0d errors", errors - errors_before));
    errors_before = errors;
    peer_stale_slot();
    note($sformatf("peer_faults finding 17 (R reaching the slot that F holds): %0d errors", errors - errors_before));
    errors_before = errors;
    peer_lapped_nak();
    note($sformatf("peer_faults NAK while R waits on the slot that F holds: %0d errors", errors - errors_before));
    errors_before = errors;
    peer_lapped_reset();
    note($sformatf("peer_faults port reset while R waits on the slot that F holds: %0d errors", errors - errors_before));
  endtask

  // The far end leaves X = S + 3 out of its stream, so S + 4 follows S + 2 at once and raises a
  // sequence-error NAK while X - 1 is being delivered. Right behind S + 4 come two copies of X, the
  // second with a payload bit flipped (protocol models, finding 18). The first copy is claimed before
  // the NAK and must stay the pending claim through it, so the second is refused. Written into slot
  // X after the first copy's verdict, it would leave X delivered from the first copy but spoil the
  // later rebuild of S + 9, which reads slot X.
  task automatic peer_double_copy();
    int mark;
    int x;
    int lost;
    int naks;
    bit [31:0] repairs;
    bit [31:0] repairs_after;
    bit [31:0] fails;
    bit [31:0] naks_sent;
    line_rule rule;
    while (set_index(far.next_seq) != 0 || far.replaying || far.source.size() > 0) wait_cycles(1);
    mark = far.next_seq;
    x = seq_add(mark, DEPTH);
    lost = seq_add(mark, 3 * DEPTH);
    far_skip_seq = x;
    far_replay_after = seq_add(x, 1);
    far_replay_from = x;
    far_double_seq = x;
    far_double_copy = 1;
    far_double_done = 0;
    void'(line_in.watch(seq_add(x, 1)));
    void'(line_in.flip(x, 4, 77, 2));
    rule = line_in.erase(lost, 0);
    copy_watch_seq = x;
    copy_watch_starts.delete();
    ahb_write(REG_IRQ_STATUS, 32'h3F);
    wait_cycles(400);
    ahb_read(REG_REPAIRS, repairs);
    ahb_read(REG_REPAIR_FAILS, fails);
    ahb_read(REG_NAKS_SENT, naks_sent);
    naks = tx_nak_increments;
    nak_limit_from = naks;
    nak_limit = 1;
    nak_x_watch = 1;
    nak_x_decided = 0;
    far.line_rate = 0;
    far_offer(DATA_LEN);

    // Every copy of S + 9 ahead of group 0's parity is erased, so that its rebuild is the only way
    while (!line_in.sent.exists(seq_add(mark, DATA_LEN)) && cycle_limit - cycle > 3000) wait_cycles(1);
    rule.remaining = 0;
    drain(4000);
    far.line_rate = 1;
    copy_watch_seq = -1;
    nak_limit_from = -1;

    if (!far_double_done || copy_watch_starts.size() < 2)
      fail("case did not meet its condition: X was not sent twice behind the deciding codeword");
    else if (copy_watch_starts[0] != nak_watch_from + 1 || copy_watch_starts[1] != copy_watch_starts[0] + 10)
      fail($sformatf("case did not meet its condition: the copies of X began %0d and %0d cycles after the deciding codeword's last beat, expected 1 and 11",
                     copy_watch_starts[0] - nak_watch_from, copy_watch_starts[1] - nak_watch_from));
    else if (nak_x_watch)
      fail($sformatf("no NAK after seq %0d was left out", x));
    else if (nak_x_seq != x || nak_x_started != seq_add(x, -1) || !nak_x_open)
      fail($sformatf("case did not meet its condition: NAK with X = %0d decided while seq %0d was the last begun on mac_rx (still open %0b), expected X = %0d while %0d is delivered",
                     nak_x_seq, nak_x_started, nak_x_open, x, seq_add(x, -1)));
    else
      note($sformatf("NAK with X = %0d decided while %0d was on mac_rx, copies of X back to back behind the deciding codeword", x, nak_x_started));
    if (tx_nak_increments - naks != 1)
      fail($sformatf("%0d NAK count increments for the NAK with two copies of X behind it, expected 1", tx_nak_increments - naks));
    wait_cycles(400);
    ahb_read(REG_REPAIRS, repairs_after);
    if (repairs_after != repairs + 1)
      fail($sformatf("rebuild of seq %0d, which reads slot %0d of X: REPAIRS grew by %0d, expected 1", lost, x % SLOTS,
                     repairs_after - repairs));
    ahb_expect(REG_REPAIR_FAILS, 32'hFFFFFFFF, fails, $sformatf("REPAIR_FAILS after the rebuild of seq %0d, which reads slot X", lost));
    ahb_expect(REG_NAKS_SENT, 32'hFFFFFFFF, naks_sent + 1, "NAKS_SENT after the NAK with two copies of X behind it");
    ahb_expect(REG_IRQ_STATUS, 32'h0D, 32'h09, "IRQ_STATUS after the NAK with two copies of X behind it (no failed rebuild)");
    ahb_expect(REG_DELIVERED, 32'hFFFFFFFF, mac_delivered, "DELIVERED after the NAK with two copies of X behind it");
  endtask

  // At one beat per cycle and with the open set's parities sent beyond the held slots, set
  // mark carries D data codewords and fillers after them, and the next set one
  task automatic lapping_burst(input int mark);
    far.line_rate = 0;
    far.parities_beyond = 1;
    far.filler_wait = 0;
    far_offer(DEPTH);
    while (far.next_seq != seq_add(mark, DEPTH + 1) && cycle_limit - cycle > 3000) wait_cycles(1);
    far_offer(1);
  endtask

  // A far end that admits set index 7D whenever s - B < 51 and sends an open set's parities beyond
  // its held slots (protocol models, finding 17). A burst of D at the start of set S holds F at S
  // while the rebuilds run, and parity S + 51 arrives beyond F + 50 and raises the NAK. Both sets
  // are filled up with fillers, which R passes one a cycle, so after the replayed X R reaches
  // S + 51 long before the replay brings S + 26, and F can't leave S until then. Slot S + 51 is
  // slot S, still good with seq S, and R must stop there until the replayed S + 51 arrives.
  task automatic peer_stale_slot();
    int mark;
    int parity;
    int naks;
    int index;
    int errors_before;
    longint start;
    bit [31:0] repairs;
    bit [31:0] repairs_after;
    bit [31:0] fails;
    bit [31:0] naks_sent;
    while (set_index(far.next_seq) != 0 || far.replaying || far.source.size() > 0) wait_cycles(1);
    mark = far.next_seq;
    parity = seq_add(mark, SET_LEN + DATA_LEN);
    for (int i = 0; i < DEPTH; i++) void'(line_in.erase(seq_add(mark, i)));
    void'(line_in.watch(parity));
    ahb_write(REG_IRQ_STATUS, 32'h3F);
    wait_cycles(400);
    ahb_read(REG_REPAIRS, repairs);
    ahb_read(REG_REPAIR_FAILS, fails);
    ahb_read(REG_NAKS_SENT, naks_sent);
    naks = tx_nak_increments;
    nak_limit_from = naks;
    nak_limit = 1;
    nak_x_watch = 1;
    nak_x_decided = 0;
    rx_copies.delete();
    stale_parity = parity;
    copy_watch_seq = seq_add(mark, SET_LEN - 1);
    copy_watch_starts.delete();
    delivery_watch_seq = seq_add(mark, SET_LEN);
    delivery_watch_cycle = -1;
    lapping_burst(mark);

    // The case ends at its first error, because R may then run on over stale slots
    errors_before = errors;
    start = cycle;
    while ((far_board.pending() > 0 || far.unacked()) && errors == errors_before && cycle - start < 5000) wait_cycles(10);
    if (errors != errors_before) begin
      wait_cycles(300);
      return;
    end
    if (far_board.pending() > 0)
      fail($sformatf("%0d far-end codewords not delivered 5000 cycles after the burst at seq %0d", far_board.pending(), mark));
    wait_cycles(40);
    far.line_rate = 1;
    far.parities_beyond = 0;
    far.filler_wait = 20;
    stale_parity = -1;
    copy_watch_seq = -1;
    delivery_watch_seq = -1;
    nak_limit_from = -1;

    wait_cycles(400);
    ahb_read(REG_REPAIRS, repairs_after);
    if (repairs_after - repairs >= DEPTH) begin
      fail($sformatf("case did not meet its condition: all %0d rebuilds of the burst at seq %0d ended before seq %0d arrived",
                     DEPTH, mark, parity));
    end else if (nak_x_watch) begin
      fail($sformatf("no NAK after seq %0d with a rebuild pending", parity));
    end else if (copy_watch_starts.size() < 2 || delivery_watch_cycle < 0 || delivery_watch_cycle > copy_watch_starts[1]) begin
      fail($sformatf("case did not meet its condition: seq %0d was not delivered before the replayed copy of seq %0d, so R did not reach seq %0d while F stood at seq %0d",
                     seq_add(mark, SET_LEN), seq_add(mark, SET_LEN - 1), parity, mark));
    end else begin
      index = seq_distance(nak_x_seq, mark);
      note($sformatf("NAK with X = %0d, %0d rebuilds done; seq %0d delivered %0d cycles before the replayed seq %0d, and R waited at seq %0d",
                     nak_x_seq, repairs_after - repairs, seq_add(mark, SET_LEN), copy_watch_starts[1] - delivery_watch_cycle,
                     seq_add(mark, SET_LEN - 1), parity));
      if (index >= DEPTH)
        fail($sformatf("NAK with X = %0d, expected one of the rebuilt codewords %0d to %0d", nak_x_seq, mark, seq_add(mark, DEPTH - 1)));
      else if (repairs_after - repairs != index)
        fail($sformatf("REPAIRS grew by %0d, expected %0d for the rebuilds ahead of X = %0d", repairs_after - repairs, index, nak_x_seq));
    end
    if (tx_nak_increments - naks != 1)
      fail($sformatf("%0d NAK count increments for parity %0d beyond F + 50, expected 1", tx_nak_increments - naks, parity));
    ahb_expect(REG_REPAIR_FAILS, 32'hFFFFFFFF, fails, "REPAIR_FAILS after the parity beyond F + 50");
    ahb_expect(REG_NAKS_SENT, 32'hFFFFFFFF, naks_sent + 1, "NAKS_SENT after the parity beyond F + 50");
    ahb_expect(REG_IRQ_STATUS, 32'h2D, 32'h21, "IRQ_STATUS after the parity beyond F + 50 (NAK and overflow only)");
    ahb_expect(REG_DELIVERED, 32'hFFFFFFFF, mac_delivered, "DELIVERED after the parity beyond F + 50");
  endtask

  // The finding 17 case again, with the replayed copy of S + 18 taken off the line. S + 19 then
  // raises a sequence-error NAK while R waits at S + 51 and F still stands at S, so X = R lies one
  // beyond the window. F must move on during that wait, so that the replayed X is taken, and a
  // further set must follow.
  task automatic peer_lapped_nak();
    int mark;
    int naks;
    int index;
    longint start;
    bit [31:0] repairs;
    bit [31:0] repairs_after;
    bit [31:0] fails;
    bit [31:0] naks_sent;
    lapped_setup(mark, naks, repairs, fails, naks_sent);
    lapping_burst(mark);

    start = cycle;
    while ((far_board.pending() > 0 || far.unacked()) && cycle - start < 4000) wait_cycles(10);
    far.line_rate = 1;
    far.parities_beyond = 0;
    far.filler_wait = 20;
    nak_limit_from = -1;
    if (far.unacked())
      fail($sformatf("far end still holds unacknowledged codewords 4000 cycles after the burst at seq %0d, %0d NAK count increments",
                     mark, tx_nak_increments - naks));
    else
      note($sformatf("burst at seq %0d resolved in %0d cycles, NAKs with X = %0d and X = %0d", mark, cycle - start,
                     nak_x_seq, lapped_x));
    if (tx_nak_increments - naks != 2)
      fail($sformatf("%0d NAK count increments for the overflow and the lapped sequence error, expected 2", tx_nak_increments - naks));
    if (lapped_x != seq_add(mark, SLOTS))
      fail($sformatf("case did not meet its condition: the second NAK named X = %0d, expected R = %0d on the slot that F holds",
                     lapped_x, seq_add(mark, SLOTS)));
    far_offer(DATA_LEN);
    start = cycle;
    while (far_board.pending() > 0 && cycle - start < 2000) wait_cycles(10);
    if (far_board.pending() > 0)
      fail($sformatf("%0d far-end codewords offered after the burst at seq %0d not delivered within 2000 cycles",
                     far_board.pending(), mark));
    lapped_watch = 0;

    wait_cycles(400);
    ahb_read(REG_REPAIRS, repairs_after);
    index = seq_distance(nak_x_seq, mark);
    if (nak_x_watch)
      fail($sformatf("no NAK after seq %0d with a rebuild pending", seq_add(mark, SET_LEN + DATA_LEN)));
    else if (index >= DEPTH)
      fail($sformatf("first NAK with X = %0d, expected one of the rebuilt codewords %0d to %0d", nak_x_seq, mark, seq_add(mark, DEPTH - 1)));
    else if (repairs_after - repairs != index)
      fail($sformatf("REPAIRS grew by %0d, expected %0d for the rebuilds ahead of X = %0d", repairs_after - repairs, index, nak_x_seq));
    ahb_expect(REG_REPAIR_FAILS, 32'hFFFFFFFF, fails, "REPAIR_FAILS after the lapped NAK");
    ahb_expect(REG_NAKS_SENT, 32'hFFFFFFFF, naks_sent + 2, "NAKS_SENT after the overflow and the lapped NAK");
    ahb_expect(REG_IRQ_STATUS, 32'h2D, 32'h29, "IRQ_STATUS after the lapped NAK (NAK, sequence error and overflow only)");
    ahb_expect(REG_DELIVERED, 32'hFFFFFFFF, mac_delivered, "DELIVERED after the lapped NAK");
  endtask

  task automatic lapped_setup(output int mark, output int naks, output bit [31:0] repairs, output bit [31:0] fails,
                              output bit [31:0] naks_sent);
    while (set_index(far.next_seq) != 0 || far.replaying || far.source.size() > 0) wait_cycles(1);
    ahb_write(REG_IRQ_STATUS, 32'h3F);
    wait_cycles(400);
    ahb_read(REG_REPAIRS, repairs);
    ahb_read(REG_REPAIR_FAILS, fails);
    ahb_read(REG_NAKS_SENT, naks_sent);
    while (set_index(far.next_seq) != 0 || far.replaying || far.source.size() > 0) wait_cycles(1);
    mark = far.next_seq;
    for (int i = 0; i < DEPTH; i++) void'(line_in.erase(seq_add(mark, i)));
    void'(line_in.drop(seq_add(mark, 18), 2));
    void'(line_in.watch(seq_add(mark, SET_LEN + DATA_LEN)));
    naks = tx_nak_increments;
    nak_limit_from = naks;
    nak_limit = 2;
    nak_x_watch = 1;
    nak_x_decided = 0;
    lapped_nak_from = naks;
    lapped_x = -1;
    lapped_watch = 1;
  endtask

  // The lapped NAK, with a port reset of the block while it waits for the replayed X. The MAC
  // offers a codeword from the reset on, so its first beat must be taken in the first cycle with
  // mac_tx_ready high. After the restart everything must be delivered without a NAK, and a
  // second lapped NAK must end like the first.
  task automatic peer_lapped_reset();
    int mark;
    int naks;
    int x;
    longint start;
    bit [31:0] repairs;
    bit [31:0] fails;
    bit [31:0] naks_sent;
    lapped_setup(mark, naks, repairs, fails, naks_sent);
    lapping_burst(mark);
    x = seq_add(mark, SLOTS);
    start = cycle;
    while (lapped_x < 0 && cycle - start < 2000) wait_cycles(1);
    wait_cycles(14);
    lapped_watch = 0;
    nak_limit_from = -1;
    if (lapped_x != x || !rx_copies.exists(x) || rx_copies[x] != 1) begin
      fail($sformatf("case did not meet its condition: no wait with X = %0d and its replayed copy still to come (second NAK X = %0d)",
                     x, lapped_x));
      return;
    end

    note($sformatf("port reset in the wait for X = %0d, burst at seq %0d", x, mark));
    @(posedge clk_port);
    port_rst_n <= 1'b0;
    wait_cycles(20);
    far.line_rate = 1;
    far.parities_beyond = 0;
    far.filler_wait = 20;
    mac_offer = 1;
    mac_budget = DATA_LEN;
    port_rst_n <= 1'b1;
    wait_link_up(2000);
    naks = tx_nak_increments;
    far_offer(DATA_LEN);
    drain(4000);
    if (mac_first_ready_after_reset < 0 || mac_first_taken_after_reset != mac_first_ready_after_reset)
      fail($sformatf("first MAC beat after the reset taken in cycle %0d, mac_tx_ready first high in cycle %0d",
                     mac_first_taken_after_reset, mac_first_ready_after_reset));
    if (tx_nak_increments != naks) fail($sformatf("%0d NAK count increments after the restart, expected none", tx_nak_increments - naks));
    note($sformatf("port reset in the wait for X = %0d; %0d far-end codewords delivered again after it", x, far_board.redelivered));
    wait_cycles(400);
    ahb_expect(REG_NAKS_SENT, 32'hFFFFFFFF, 0, "NAKS_SENT since the reset in the lapped wait");
    ahb_expect(REG_REPAIR_FAILS, 32'hFFFFFFFF, 0, "REPAIR_FAILS since the reset in the lapped wait");
    ahb_expect(REG_DELIVERED, 32'hFFFFFFFF, mac_delivered, "DELIVERED since the reset in the lapped wait");
    peer_lapped_nak();
  endtask

  // At one beat per cycle, set S loses S + 21 (group 0), S + 8 and S + 23 (group 2), and S + 27
  // is taken off the line. The NAK of group 2 abandons the rebuild of S + 21 in the cycle in which
  // its first write is granted. In set S + 54, R is held at S + 57 while S + 72 fills slot S + 21,
  // and S + 74 is taken off the line, so the sequence error at S + 75 raises the next NAK.
  // S + 72 must be delivered with its own data.
  task automatic far_abandoned_rebuild();
    int mark;
    while (set_index(far.next_seq) != 0 || far.replaying || far.source.size() > 0) wait_cycles(1);
    mark = far.next_seq;
    void'(line_in.erase(seq_add(mark, 8)));
    void'(line_in.erase(seq_add(mark, 21)));
    void'(line_in.erase(seq_add(mark, 23)));
    void'(line_in.drop(seq_add(mark, 27)));
    for (int i = 57; i < 60; i++) void'(line_in.erase(seq_add(mark, i)));
    void'(line_in.erase(seq_add(mark, 71)));
    void'(line_in.drop(seq_add(mark, 74)));
    far.line_rate = 0;
    far_offer(4 * DATA_LEN);
    drain(6000);
    far.line_rate = 1;
  endtask

  // Random line faults against a far end that keeps the rules, for make stress. +stress_seed
  // picks the faults, and +stress_rate=1 runs the line at the line rate, 0 at one beat a cycle.
  task automatic run_stress();
    int seed;
    int rate;
    int first;
    int pick;
    cycle_limit = 80000;
    seed = 1;
    rate = 0;
    void'($value$plusargs("stress_seed=%d", seed));
    void'($value$plusargs("stress_rate=%d", rate));
    random_state = random_state ^ (64'(seed) * 64'h9E3779B97F4A7C15);
    start_far_end(0);
    far.line_rate = rate;
    first = far.next_seq;

    // erasures, codewords taken off the line and CRC misses, on first copies and on replays,
    // with now and then a burst of D
    for (int i = 0; i < 60 * SET_LEN; i++) begin
      pick = random_below(1000);
      if (pick < 25) void'(line_in.erase(seq_add(first, i)));
      else if (pick < 32) void'(line_in.drop(seq_add(first, i)));
      else if (pick < 40) void'(line_in.erase(seq_add(first, i), 2));
      else if (pick < 44) void'(line_in.drop(seq_add(first, i), 2));
      else if (pick < 50) void'(line_in.flip(seq_add(first, i), 3, 77));
      if (random_below(40) == 0) begin
        for (int k = 1; k <= DEPTH; k++) void'(line_in.erase(seq_add(first, i + k)));
        i += DEPTH;
      end
    end
    mac_budget = 20 * DATA_LEN;
    mac_offer = 1;
    far_offer(50 * DATA_LEN);
    drain(60000);
    expect_counter(REG_DELIVERED, mac_delivered, "DELIVERED after the stress run");
  endtask

  // Known-answer cases written by the reference model

  logic [535:0] case_file [0:1023];

  task automatic load_case(input string name, output codeword list[$]);
    codeword w;
    bit open;
    int beat;
    open = 0;
    foreach (case_file[i]) case_file[i] = '0;
    $readmemh({"tests/cases/", name}, case_file);
    list.delete();
    w = null;
    beat = 0;
    for (int i = 0; i < 1024; i++) begin
      if (case_file[i][535:532] == 4'hF) break;
      if (case_file[i][535]) begin
        w = new();
        w.tag = case_file[i][531:512];
        w.sent_tag = w.tag;
        w.uncorrectable = case_file[i][532];
        list.push_back(w);
        beat = 0;
        open = 1;
      end
      if (!open || beat > 9) begin
        fail($sformatf("case file %s is malformed at entry %0d", name, i));
        return;
      end
      w.beat[beat] = case_file[i][511:0];
      beat++;
    end
    if (list.size() == 0) fail($sformatf("case file %s holds no codeword", name));
  endtask

  // Every case starts from power-up, as the case's link-up codewords expect. The block
  // takes no answer in its quiet time, so the far end starts after it. Each answer is
  // held until the block has announced the epoch that it returns, as a far end that
  // keeps the rules would hold it.
  localparam int KAT_QUIET = 4095;

  task automatic kat_reset(input int first_set, input string link_name, output codeword link[$]);
    control_t fields;
    int controls;
    bit announced;
    longint start;
    @(posedge clk_port);
    expected_first_seq = first_seq_of(first_set);
    bring_up(first_set, 32'h7);
    wait_cycles(KAT_QUIET + 16);
    load_case(link_name, link);
    foreach (link[i]) begin
      fields = control_fields(link[i]);
      if (fields.restart_ack) begin
        while (kat_rx.size() > 0) wait_cycles(1);
        controls = tx_controls;
        announced = 0;
        start = cycle;
        while (!announced && cycle - start < 600) begin
          wait_cycles(1);
          announced = tx_controls != controls && tx_last_control.restart_req && tx_last_control.restart_ack &&
                      tx_last_control.epoch == fields.peer_epoch;
          controls = tx_controls;
        end
        if (!announced)
          fail($sformatf("%s: no control codeword with restart_req, restart_ack and epoch %0b on pcs_tx in 600 cycles, before link-up codeword %0d",
                         link_name, fields.peer_epoch, i));
      end
      kat_rx.push_back(link[i]);
    end
    wait_link_up(1000);
  endtask

  // The case sends no acknowledge before its end, so the block must stop where its window is full
  task automatic kat_transmit(input string name, input int first_set, input int ack_seq, input int numbered,
                              input int taken, input int after, input int after_seq);
    codeword link[$];
    codeword mac[$];
    codeword ack[$];
    codeword expected[$];
    longint start;
    int taken_before;
    control_t peer_fields;
    // The peer answers with the block's base as ack, so a case that does not start at 0 brings its own
    kat_reset(first_set, first_set == 0 ? "link_up.pcs.hex" : {name, ".link.pcs.hex"}, link);
    load_case({name, ".mac.hex"}, mac);
    load_case({name, ".pcs.hex"}, expected);
    load_case({name, ".ack.hex"}, ack);
    // The bench's own CRC must agree with the reference model
    foreach (expected[i])
      if (tag_code(expected[i].tag) != CODE_PARITY && !crc_good(expected[i]))
        fail($sformatf("%s: bench CRC disagrees with the known answer at codeword %0d", name, i));
    if (expected.size() != numbered) fail($sformatf("%s: %0d expected codewords, cases.txt says %0d", name, expected.size(), numbered));
    kat_tx = expected;
    kat_tx_compared = 0;
    kat_acked = 0;
    kat_after = 0;
    taken_before = mac_taken;
    foreach (mac[i]) kat_mac.push_back(mac[i]);
    start = cycle;
    while (kat_tx.size() > 0 && cycle - start < 3000) wait_cycles(1);
    if (kat_tx.size() > 0) fail($sformatf("%s: %0d expected codewords never appeared on pcs_tx", name, kat_tx.size()));
    wait_cycles(400);
    if (mac_taken - taken_before != taken)
      fail($sformatf("%s: %0d MAC codewords taken before the acknowledge, expected %0d", name, mac_taken - taken_before, taken));
    ack[0].sent_tag = ack[0].tag;
    if (control_fields(ack[0]).ack != ack_seq) fail($sformatf("%s: acknowledge file does not carry %0d", name, ack_seq));
    kat_after = after;
    kat_after_seq = after_seq;
    kat_acked = 1;
    kat_rx.push_back(ack[0]);
    start = cycle;
    while (kat_after > 0 && cycle - start < 1000) wait_cycles(1);
    if (kat_after > 0) fail($sformatf("%s: %0d codewords after the acknowledge never appeared on pcs_tx", name, kat_after));
    if (kat_mac.size() > 0 || mac_busy) fail($sformatf("%s: MAC codewords still waiting after the acknowledge", name));
    // The bench acknowledges the codewords that followed, so that no replay timer runs out
    if (after > 0) begin
      peer_fields = control_fields(ack[0]);
      peer_fields.ack = kat_after_seq;
      kat_rx.push_back(control_codeword(peer_fields));
    end
    wait_cycles(600);
    expect_counter(REG_TX_CODEWORDS, numbered + after, {name, " TX_CODEWORDS"});
  endtask

  task automatic kat_receive(input string name, input int codewords, input int erasures, input int repairs, input int delivered);
    codeword link[$];
    codeword pcs[$];
    codeword mac[$];
    longint start;
    kat_reset(0, "link_up.pcs.hex", link);
    load_case({name, ".pcs.hex"}, pcs);
    load_case({name, ".mac.hex"}, mac);
    // The case's stream opens with the link-up codewords that kat_reset has sent
    foreach (link[i])
      if (i >= pcs.size() || !pcs[i].same_content(link[i]))
        fail($sformatf("%s: codeword %0d differs from link_up.pcs.hex", name, i));
    for (int i = link.size(); i < pcs.size(); i++) kat_rx.push_back(pcs[i]);
    foreach (mac[i]) mac_board.expect_framed(mac[i]);
    start = cycle;
    while (mac_board.pending() > 0 && cycle - start < 3000) wait_cycles(10);
    if (mac_board.pending() > 0) fail($sformatf("%s: %0d codewords not delivered", name, mac_board.pending()));
    // One copy of the counters, 1 us after the last delivery
    wait_cycles(1200);
    ahb_expect(REG_RX_CODEWORDS, 32'hFFFFFFFF, codewords, {name, " RX_CODEWORDS"});
    ahb_expect(REG_RX_ERASURES, 32'hFFFFFFFF, erasures, {name, " RX_ERASURES"});
    ahb_expect(REG_REPAIRS, 32'hFFFFFFFF, repairs, {name, " REPAIRS"});
    ahb_expect(REG_REPAIR_FAILS, 32'hFFFFFFFF, 0, {name, " REPAIR_FAILS"});
    ahb_expect(REG_NAKS_SENT, 32'hFFFFFFFF, 0, {name, " NAKS_SENT"});
    ahb_expect(REG_DELIVERED, 32'hFFFFFFFF, delivered, {name, " DELIVERED"});
  endtask

  task automatic run_known_answers();
    cycle_limit = 50000;
    kat_mode = 1;
    ready_mode = READY_ALWAYS;
    rx_forget(-1);
    kat_transmit("tx_full_d3", 0, 48, 48, 45, 6, 48);
    kat_transmit("tx_filler_d3", 0, 27, 27, 5, 0, 0);
    kat_transmit("tx_wrap_d3", 271, 21, 48, 45, 6, 21);
    kat_receive("rx_repair_d3", 57, 4, 4, 48);
    kat_receive("rx_filler_d3", 30, 2, 2, 5);
    kat_receive("rx_damaged_tag_d3", 30, 2, 2, 24);
  endtask

  // Far end idle at a set start with its link up
  task automatic far_idle_wait();
    longint mark;
    mark = cycle;
    while ((far.unacked() || far.replaying || far.waiting || far.source.size() > 0 || set_index(far.next_seq) != 0 ||
            !far.link_up() || far_board.pending() > 0) && cycle - mark < 3000)
      wait_cycles(1);
    if (cycle - mark >= 3000) fail("case did not meet its condition: the far end did not go idle at a set start");
  endtask

  function automatic void limit_from_now(int cycles);
    if (cycle_limit < cycle + cycles) cycle_limit = cycle + cycles;
  endfunction

  // Rebuilds that end as a far-end restart takes effect
  //
  // The far end's set loses its last data codeword m (group 2), so the rebuild of m starts at
  // the set's last parity and runs with the banks otherwise idle. The far end then goes silent
  // and restarts at b = m + 31, so that the new stream's b + 20 lands in m's slot, and that
  // codeword arrives erased. The first point restarts long after m is delivered and gives the
  // rebuild's settle time, from the parity's beat 0 on pcs_rx to m's beat 0 on mac_rx. The
  // sweep then loads the announcement at each cycle from 10 to 3 cycles before that delivery,
  // so one point ends the rebuild in the restart's own cycle. The restart must leave nothing
  // behind: no stale payload in b + 20, no NAK naming the old R and no stuck link.
  localparam int REBUILD_SWEEP_FIRST = -10;
  localparam int REBUILD_SWEEP_LAST = -3;

  int rebuild_points = 0;
  int rebuild_delivered = 0;
  int rebuild_naks = 0;

  task automatic run_restart_rebuild();
    cycle_limit = 4000;
    start_far_end(0);
    far_offer(DATA_LEN);
    drain(3000);
    restart_rebuild_cases();
  endtask

  task automatic restart_rebuild_cases();
    int settle;
    int good_points;
    int good_repairs;
    bit [31:0] counts [3];
    bit [31:0] totals [3];
    mac_offer = 0;
    ready_mode = READY_ALWAYS;
    limit_from_now(4000);
    wait_cycles(400);
    ahb_read(REG_REPAIRS, counts[0]);
    ahb_read(REG_REPAIR_FAILS, counts[1]);
    ahb_read(REG_NAKS_SENT, counts[2]);
    rebuild_points = 0;
    rebuild_delivered = 0;
    rebuild_naks = 0;
    settle = -1;
    restart_rebuild_point(0, 0, settle, counts);
    for (int offset = REBUILD_SWEEP_FIRST; offset <= REBUILD_SWEEP_LAST; offset++) restart_rebuild_point(0, offset, settle, counts);

    // Good rebuilds: b + 20 counts at every point, m where it was delivered and may where it ended
    // before the restart
    #(COUNT_SETTLE_NS);
    ahb_read(REG_REPAIRS, totals[0]);
    ahb_read(REG_REPAIR_FAILS, totals[1]);
    ahb_read(REG_NAKS_SENT, totals[2]);
    if (totals[1] != counts[1] || totals[2] != counts[2] || rebuild_naks != 0 ||
        int'(totals[0] - counts[0]) < rebuild_points + rebuild_delivered || int'(totals[0] - counts[0]) > 2 * rebuild_points)
      fail($sformatf("%0d restarts after good rebuilds, m delivered in %0d: REPAIRS +%0d, REPAIR_FAILS +%0d, NAKS_SENT +%0d, %0d NAK count steps, expected %0d to %0d repairs and nothing else",
                     rebuild_points, rebuild_delivered, totals[0] - counts[0], totals[1] - counts[1], totals[2] - counts[2],
                     rebuild_naks, rebuild_points + rebuild_delivered, 2 * rebuild_points));
    good_points = rebuild_points;
    good_repairs = int'(totals[0] - counts[0]);
    counts = totals;
    for (int offset = REBUILD_SWEEP_FIRST; offset <= REBUILD_SWEEP_LAST; offset++) restart_rebuild_point(1, offset, settle, counts);
    $display("run restart_rebuild: settle %0d cycles, restart loads swept from %0d to %0d, %0d points with good rebuilds (m delivered in %0d, REPAIRS +%0d), %0d with failed ones (%0d NAKs of failures before the restart)",
             settle, REBUILD_SWEEP_FIRST, REBUILD_SWEEP_LAST, good_points, rebuild_delivered, good_repairs,
             rebuild_points - good_points, rebuild_naks);
  endtask

  // One point of the sweep. With settle < 0 the restart comes 200 cycles after the parity and
  // settle is measured.
  task automatic restart_rebuild_point(input bit damaged, input int offset, inout int settle, inout bit [31:0] counts [3]);
    int base;
    int lost;
    int restart_base;
    int replaced;
    int naks;
    longint mark;
    longint parity_start;
    longint load;
    bit delivered;
    bit [31:0] now_counts [3];
    int steps [3];
    control_t fields;
    line_rule rule;
    string what;
    limit_from_now(6000);
    far_idle_wait();
    far.line_rate = 0;
    base = far.next_seq;
    lost = seq_add(base, DATA_LEN - 1);
    restart_base = seq_add(base, 2 * SET_LEN);
    replaced = seq_add(lost, SLOTS);
    what = $sformatf("%s rebuild of seq %0d, restart load at %0d", damaged ? "failed" : "good", lost, offset);
    rule = line_in.erase(lost);
    rule.remaining = 1;
    if (damaged) begin
      rule = line_in.flip(seq_add(base, SET_LEN - 1), 4, 300);
      rule.remaining = 1;
    end
    naks = tx_nak_increments;
    far.ack_moved = cycle;
    copy_watch_seq = seq_add(base, SET_LEN - 1);
    copy_watch_starts.delete();
    delivery_watch_seq = lost;
    delivery_watch_cycle = -1;
    far_offer(DATA_LEN);
    mark = cycle;
    while (far.next_seq != seq_add(base, SET_LEN) && cycle - mark < 1500) wait_cycles(1);
    far_silent = 1;
    while (copy_watch_starts.size() == 0 && cycle - mark < 1500) wait_cycles(1);
    copy_watch_seq = -1;
    if (copy_watch_starts.size() == 0) begin
      far_silent = 0;
      fail($sformatf("case did not meet its condition: %s, the set's last parity never reached pcs_rx", what));
      return;
    end
    parity_start = copy_watch_starts[0];
    load = settle < 0 ? parity_start + 200 : parity_start + settle + offset;
    far_restart_seq = restart_base;
    far_restart_at = load - RESTART_EFFECT;
    if (far_restart_at <= cycle) begin
      far_restart_at = -1;
      far_silent = 0;
      fail($sformatf("case did not meet its condition: %s, the restart would have to start in the past", what));
      return;
    end
    answer_watch = 1;
    answer_count = 0;
    answer_cycle = -1;
    while (far_restart_at >= 0) wait_cycles(1);
    delivered = delivery_watch_cycle >= 0 && delivery_watch_cycle < load + 4;
    if (settle < 0) begin
      if (delivery_watch_cycle < 0) begin
        fail($sformatf("case did not meet its condition: %s, m was not delivered before the restart", what));
        return;
      end
      settle = int'(delivery_watch_cycle - parity_start);
    end

    // The new stream: b + 20 lands in m's slot and arrives erased
    far.ack_moved = cycle;
    far.line_rate = 0;
    rule = line_in.erase(replaced);
    rule.remaining = 1;
    far_offer(DATA_LEN);
    mark = cycle;
    while (answer_watch && cycle - mark < REPEAT_CYCLES + ROUND_TRIP) wait_cycles(1);
    fields = tx_last_control;
    if (answer_watch || answer_count == 0) begin
      answer_watch = 0;
      fail($sformatf("%s: the restart handshake did not complete in %0d cycles", what, REPEAT_CYCLES + ROUND_TRIP));
    end else if (seq_distance(fields.ack, restart_base) >= SET_LEN) begin
      fail($sformatf("%s: the first control codeword after the handshake carries ack %0d, outside the new stream from base %0d (a NAK naming the old R)",
                     what, fields.ack, restart_base));
    end
    wait_cycles(10);
    ahb_expect(REG_STATUS, 32'hE, 32'h2, $sformatf("STATUS after the handshake, %s", what));
    drain(3000);
    far.line_rate = 1;
    rebuild_points++;
    if (delivered) rebuild_delivered++;
    rebuild_naks += tx_nak_increments - naks;
    note($sformatf("%s (parity at %0d, load at %0d): m %s, %0d NAK count steps", what, parity_start, load,
                   delivered ? "delivered" : "not delivered", tx_nak_increments - naks));
    if (!damaged) return;

    // A failed rebuild that ended before the restart counts in REPAIR_FAILS and raises its NAK.
    // One that the restart abandoned does neither, and b + 20 counts in REPAIRS.
    #(COUNT_SETTLE_NS);
    ahb_read(REG_REPAIRS, now_counts[0]);
    ahb_read(REG_REPAIR_FAILS, now_counts[1]);
    ahb_read(REG_NAKS_SENT, now_counts[2]);
    for (int i = 0; i < 3; i++) steps[i] = int'(now_counts[i] - counts[i]);
    counts = now_counts;
    if (steps[0] != 1 || steps[1] > 1 || steps[1] != steps[2] || steps[2] != tx_nak_increments - naks)
      fail($sformatf("%s: REPAIRS +%0d, REPAIR_FAILS +%0d, NAKS_SENT +%0d and %0d NAK count steps, expected one repair (b + 20) and the failure counted only with its NAK",
                     what, steps[0], steps[1], steps[2], tx_nak_increments - naks));
  endtask

  // A failed rebuild's NAK while an arrival is in flight whose sequence is the stale X of an
  // earlier NAK
  //
  // Phase one takes S + 4 off the line, so a sequence error raises a NAK with X = S + 4 and the
  // replay ends its wait. The far end then restarts one set back, at T = S - 27, so that the new
  // stream brings T + 31 = S + 4 again. T + 16 (group 1) is erased and group 1's parity T + 25
  // arrives with a payload bit flipped, so its rebuild fails while T + 31 arrives. The far end
  // idles for 0 to 14 extra cycles after T + 30, which moves T + 31 over a whole codeword period
  // against the NAK. The NAK must name X = T + 16, the good verdict of T + 31 must not end the
  // wait, and the replayed X must, so that X and everything after it is delivered.
  localparam int FLIGHT_PAUSES = 15;
  localparam int FLIGHT_INDEX = 4;

  task automatic run_nak_in_flight();
    cycle_limit = 4000;
    start_far_end(0);
    far_offer(DATA_LEN);
    drain(3000);
    nak_in_flight_cases();
  endtask

  task automatic nak_in_flight_cases();
    int replays;
    replays = 0;
    mac_offer = 0;
    ready_mode = READY_ALWAYS;
    for (int pause = 0; pause < FLIGHT_PAUSES; pause++) nak_in_flight_point(pause, replays);
    limit_from_now(3000);
    wait_cycles(400);
    ahb_expect(REG_STATUS, 32'hE, 32'h2, "STATUS after the NAKs with an arrival in flight");
    $display("run nak_in_flight: %0d pauses of 0 to %0d cycles, each a stale X at set index %0d and a failed rebuild's NAK with that sequence in flight, X delivered after its replay each time, %0d far-end replays",
             FLIGHT_PAUSES, FLIGHT_PAUSES - 1, FLIGHT_INDEX, replays);
  endtask

  task automatic nak_in_flight_point(input int pause, inout int replays);
    int first;
    int stale;
    int restart_base;
    int lost;
    int naks;
    int x;
    longint mark;
    line_rule rule;
    limit_from_now(6000);
    far_idle_wait();
    far.line_rate = 1;

    // A NAK with X = S + 4
    first = far.next_seq;
    stale = seq_add(first, FLIGHT_INDEX);
    rule = line_in.drop(stale);
    rule.remaining = 1;
    naks = tx_nak_increments;
    nak_limit_from = naks;
    nak_limit = 1;
    far.ack_moved = cycle;
    far_offer(DATA_LEN);
    nak_x_after(naks, 1500, x);
    // A drop rule is not used up by its hit, and the restart below sends the same sequence again
    rule.remaining = 0;
    if (x != stale) begin
      nak_limit_from = -1;
      fail($sformatf("case did not meet its condition: the NAK for seq %0d taken off the line names X = %0d", stale, x));
      return;
    end
    drain(3000);
    far_idle_wait();

    // The far end restarts one set back, and the new stream brings S + 4 again
    restart_base = seq_add(first, -SET_LEN);
    lost = seq_add(restart_base, SET_LEN - 11);
    far_restart(restart_base);
    far.ack_moved = cycle;
    rule = line_in.erase(lost);
    rule.remaining = 1;
    rule = line_in.flip(seq_add(restart_base, DATA_LEN + 1), 5, 77);
    rule.remaining = 1;
    far.pause_after = seq_add(stale, -1);
    far.pause_cycles = pause;
    naks = tx_nak_increments;
    nak_limit_from = naks;
    nak_limit = 1;
    copy_watch_seq = lost;
    copy_watch_starts.delete();
    far_offer(2 * DATA_LEN);
    nak_x_after(naks, 2500, x);
    if (x != lost) begin
      nak_limit_from = -1;
      copy_watch_seq = -1;
      fail($sformatf("case did not meet its condition: pause %0d, the failed rebuild of seq %0d gave a NAK with X = %0d",
                     pause, lost, x));
      return;
    end
    delivery_watch_seq = lost;
    delivery_watch_cycle = -1;
    drain(4000);
    nak_limit_from = -1;
    copy_watch_seq = -1;
    replays += far.replays_started;
    if (delivery_watch_cycle < 0) fail($sformatf("pause %0d: X = %0d was never delivered after its NAK", pause, lost));
    else if (copy_watch_starts.size() < 2 || copy_watch_starts[1] > delivery_watch_cycle)
      fail($sformatf("pause %0d: X = %0d delivered before its replayed copy arrived", pause, lost));
    if (far.new_naks_received != 1 || far.replays_started != 1)
      fail($sformatf("pause %0d: the far end saw %0d new NAK counts and replayed %0d times, expected one replay for the NAK (the wait for X = %0d did not end with its copy)",
                     pause, far.new_naks_received, far.replays_started, lost));
    note($sformatf("pause %0d: stale X = %0d, failed rebuild of %0d, X delivered in cycle %0d", pause, stale, lost,
                   delivery_watch_cycle));
  endtask

  // X of the first NAK count on pcs_tx after the count given, -1 if none comes in time
  task automatic nak_x_after(input int count, input int limit, output int x);
    longint mark;
    mark = cycle;
    x = -1;
    while (tx_nak_increments == count && cycle - mark < limit) wait_cycles(1);
    if (tx_nak_increments == count) return;
    // The control codeword is complete 10 cycles after its first beat
    wait_cycles(11);
    x = tx_last_control.ack;
  endtask

  // The far end's first control codeword with restart_req = 0 arrives erased
  //
  // Traffic runs both ways when the far end restarts at a base 30 sets on. The block answers,
  // and the far end's control codeword that clears restart_req is erased, so the block stays
  // peer-restarting while the far end streams from its base. Nothing of the new stream may be
  // delivered before the far end's next control codeword has arrived, STATUS.link_up reads 0
  // and the block's control codewords carry restart_ack = 1 meanwhile, and the NAK that follows
  // must go in a control codeword without restart flags, with X at the base, so that the far end
  // replays. Then a plain restart whose first data codeword follows its restart_req = 0 control
  // codeword back to back must cost no NAK.
  task automatic run_peer_restarting();
    cycle_limit = 4000;
    start_far_end(0);
    far_offer(DATA_LEN);
    drain(3000);
    peer_restarting_cases();
  endtask

  task automatic peer_restarting_cases();
    int base;
    int naks;
    int x;
    int delivered_early;
    longint early_start;
    longint restart;
    longint erased_sent;
    longint cleared_arrival;
    longint status_cycle;
    longint mark;
    bit [31:0] status;
    control_t fields;
    line_rule rule;
    limit_from_now(8000);
    far_idle_wait();
    ready_mode = READY_LINE;
    far.line_rate = 1;
    mac_offer = 1;
    mac_budget = 1 << 30;
    far_offer(DATA_LEN);
    wait_cycles(200);

    base = seq_add(set_start(far.next_seq), 30 * SET_LEN);
    naks = tx_nak_increments;
    nak_limit_from = naks;
    nak_limit = 1;
    far_restart(base);
    far.ack_moved = cycle;
    // The block drops the new stream until it leaves peer-restarting, and a NAK brings it back
    rx_suspend();
    restart = cycle;
    rule = line_in.erase_control(0, 1, cycle, cycle + 100000);
    rule.restart_clear_only = 1;
    far_offer(2 * DATA_LEN);
    mac_budget = DATA_LEN;

    // Until the far end's next control codeword has arrived, nothing from its new stream
    delivered_early = 0;
    early_start = -1;
    erased_sent = -1;
    cleared_arrival = -1;
    status_cycle = -1;
    status = '1;
    mark = cycle;
    while ((cleared_arrival < 0 || cycle < cleared_arrival) && cycle - mark < 2 * REPEAT_CYCLES + ROUND_TRIP) begin
      wait_cycles(1);
      if (rule.hits > 0 && erased_sent < 0) erased_sent = far.control_sent;
      if (erased_sent >= 0 && cleared_arrival < 0 && far.control_sent != erased_sent)
        cleared_arrival = far.control_sent + FAR_DELAY + 10;
      if (mac_rx_start_cycle > restart && seq_distance(mac_rx_last_started, base) < 4 * SET_LEN && mac_rx_start_cycle != early_start) begin
        delivered_early++;
        early_start = mac_rx_start_cycle;
      end
      if (erased_sent >= 0 && status_cycle < 0 && cycle - erased_sent > 100) begin
        status_cycle = cycle;
        fields = tx_last_control;
        ahb_read(REG_STATUS, status);
        if (!fields.restart_ack || fields.restart_req)
          fail($sformatf("block's control codeword carries restart_req %0b restart_ack %0b while the far end's restart is not cleared",
                         fields.restart_req, fields.restart_ack));
      end
    end
    if (erased_sent < 0 || cleared_arrival < 0) begin
      nak_limit_from = -1;
      fail($sformatf("case did not meet its condition: far end's restart_req = 0 erased %0b, next control codeword sent %0b",
                     erased_sent >= 0, cleared_arrival >= 0));
      return;
    end
    if (status_cycle < 0 || status[1])
      fail($sformatf("STATUS reads %0h while the block is peer-restarting (checked %0d), expected link_up 0", status, status_cycle >= 0));
    if (delivered_early > 0)
      fail($sformatf("%0d data codewords of the far end's new stream from %0d delivered while the block was peer-restarting (far end's restart_req = 0 erased, next one on pcs_rx in cycle %0d)",
                     delivered_early, base, cleared_arrival));

    // The NAK that the far end acts on
    nak_x_after(naks, 1000, x);
    fields = tx_last_control;
    if (x < 0) fail("no NAK after the block left peer-restarting with the far end's stream dropped");
    else if (fields.restart_req || fields.restart_ack || x != base)
      fail($sformatf("NAK control codeword carries X %0d restart_req %0b restart_ack %0b, expected X %0d and no restart flags",
                     x, fields.restart_req, fields.restart_ack, base));
    drain(4000);
    nak_limit_from = -1;
    if (far.new_naks_received != 1) fail($sformatf("far end acted on %0d NAK counts, expected 1", far.new_naks_received));
    ahb_expect(REG_STATUS, 32'hE, 32'h2, "STATUS after the far end's restart with restart_req = 0 erased");
    $display("run peer_restarting: far end restarted at %0d, restart_req = 0 erased in cycle %0d, next one on pcs_rx in cycle %0d, %0d deliveries before it, NAK X %0d",
             base, erased_sent, cleared_arrival, delivered_early, x);
    peer_restart_back_to_back();
  endtask

  // The far end reset twice within one handshake, its second announcement erased
  //
  // Traffic runs both ways. The far end restarts with base 2349 and, as soon as that
  // announcement has left, again with base 459, whose announcement arrives erased. The second
  // reset leaves the far end's epoch unconfirmed. The block stays peer-restarting on 2349 and
  // answers with ack 2349, which returns that epoch, so the far end must not end its restart on
  // it but flip its epoch and announce 459 again at once. Every answer of the block that starts
  // 16 cycles or more after an announcement of 459 has reached pcs_rx (the NAK bound of a
  // decoded control codeword) must carry ack 459, and the latest such announcement's epoch as
  // peer_epoch. The first must start within the repeat interval after that bound, and the far
  // end may end its restart only on one of them. Its stream from 459 must be delivered within
  // two repeat intervals and a round trip of the lost announcement.
  localparam int TWICE_STALE_SET = 87;
  localparam int TWICE_FRESH_SET = 17;

  bit twice_watch = 0;
  int twice_stale = -1;
  int twice_fresh = -1;
  int twice_stale_answers = 0;
  longint twice_repeat_end = -1;
  longint twice_latest_end = -1;
  bit twice_latest_epoch = 0;
  longint twice_fresh_answer = -1;

  function automatic void twice_arrival(codeword w, longint last_beat);
    control_t fields;
    if (w.impaired || tag_code(w.tag) != CODE_CONTROL) return;
    fields = control_fields(w);
    if (twice_watch && fields.restart_req && fields.base == twice_fresh) begin
      if (twice_repeat_end < 0) twice_repeat_end = last_beat;
      twice_latest_end = last_beat;
      twice_latest_epoch = fields.epoch;
    end
  endfunction

  function automatic void twice_answer_sent(codeword w, control_t fields);
    if (!twice_watch || !fields.restart_ack) return;
    if (twice_repeat_end >= 0 && w.cycle >= twice_repeat_end + 16) begin
      if (fields.ack != twice_fresh || (w.cycle >= twice_latest_end + 16 && fields.peer_epoch != twice_latest_epoch))
        fail($sformatf("answer in cycle %0d carries ack %0d and peer_epoch %0b, expected %0d and %0b from the far end's announcement with last beat in cycle %0d",
                       w.cycle, fields.ack, fields.peer_epoch, twice_fresh, twice_latest_epoch, twice_latest_end));
      else if (twice_fresh_answer < 0)
        twice_fresh_answer = w.cycle;
    end else if (fields.ack == twice_stale) begin
      twice_stale_answers++;
    end
  endfunction

  task automatic far_reset_twice_cases();
    longint restart;
    longint lost;
    longint taken;
    int naks;
    line_rule rule;
    limit_from_now(6000);
    far_idle_wait();
    ready_mode = READY_LINE;
    far.line_rate = 1;
    mac_offer = 1;
    mac_budget = 1 << 30;
    far_offer(DATA_LEN);
    wait_cycles(300);

    twice_stale = TWICE_STALE_SET * SET_LEN;
    twice_fresh = TWICE_FRESH_SET * SET_LEN;
    twice_stale_answers = 0;
    twice_repeat_end = -1;
    twice_latest_end = -1;
    twice_fresh_answer = -1;
    naks = tx_nak_increments;
    far_restart(twice_stale);
    restart = cycle;
    while (far.control_sent < restart && cycle - restart < 100) wait_cycles(1);
    if (far.control_sent < restart) begin
      fail("case did not meet its condition: the far end sent no announcement of its first restart");
      return;
    end

    // Second restart at once, and its first announcement erased
    wait_cycles(1);
    far_restart(twice_fresh);
    far.ack_moved = cycle;
    rule = line_in.erase_control(0, 1, cycle, cycle + 100000);
    twice_watch = 1;
    far_offer(2 * DATA_LEN);
    delivery_watch_seq = twice_fresh;
    delivery_watch_cycle = -1;
    restart = cycle;
    while (rule.hits == 0 && cycle - restart < 100) wait_cycles(1);
    lost = far.control_sent;
    taken = -1;
    while ((delivery_watch_cycle < 0 || far.own_restarting) && cycle - lost <= 2 * REPEAT_CYCLES + ROUND_TRIP) begin
      wait_cycles(1);
      if (!far.own_restarting && taken < 0) taken = cycle;
    end
    twice_watch = 0;
    delivery_watch_seq = -1;
    if (rule.hits == 0 || twice_stale_answers == 0 || twice_repeat_end < 0) begin
      fail($sformatf("case did not meet its condition: announcement of %0d erased %0b, %0d answers with ack %0d after it, repeat on pcs_rx %0b",
                     twice_fresh, rule.hits > 0, twice_stale_answers, twice_stale, twice_repeat_end >= 0));
      return;
    end
    if (far.flips != 1)
      fail($sformatf("case did not meet its condition: the far end flipped its unconfirmed epoch %0d times on the block's answers, expected once",
                     far.flips));
    if (twice_fresh_answer < 0 || twice_fresh_answer > twice_repeat_end + 16 + REPEAT_CYCLES)
      fail($sformatf("no answer with ack %0d within %0d cycles of the far end's repeated announcement (last beat in cycle %0d), first in cycle %0d",
                     twice_fresh, 16 + REPEAT_CYCLES, twice_repeat_end, twice_fresh_answer));
    if (taken >= 0 && (twice_fresh_answer < 0 || taken < twice_fresh_answer + FAR_DELAY + 10))
      fail($sformatf("far end ended its restart in cycle %0d before the answer with ack %0d reached it (answer started in cycle %0d)",
                     taken, twice_fresh, twice_fresh_answer));
    if (delivery_watch_cycle < 0)
      fail($sformatf("far end's seq %0d not delivered within %0d cycles of its announcement of %0d being erased in cycle %0d",
                     twice_fresh, 2 * REPEAT_CYCLES + ROUND_TRIP, twice_fresh, lost));
    mac_budget = 0;
    drain(4000);
    if (tx_nak_increments - naks > 2)
      fail($sformatf("%0d NAK count increments across two far-end restarts", tx_nak_increments - naks));
    $display("run far_reset_twice: far end restarted with bases %0d and %0d, announcement of %0d erased in cycle %0d, %0d answers with ack %0d after it, repeat on pcs_rx in cycle %0d, answer with ack %0d in cycle %0d, seq %0d delivered in cycle %0d (%0d after the loss)",
             twice_stale, twice_fresh, twice_fresh, lost, twice_stale_answers, twice_stale, twice_repeat_end, twice_fresh,
             twice_fresh_answer, twice_fresh, delivery_watch_cycle, delivery_watch_cycle - lost);
  endtask

  // Block resets within one handshake

  // Traffic both ways, with the far end idle at a set start first
  task automatic traffic_both_ways(input int mode = READY_LINE);
    far_idle_wait();
    ready_mode = mode;
    far.line_rate = 1;
    mac_offer = 1;
    mac_budget = 1 << 30;
    far_offer(2 * DATA_LEN);
    wait_cycles(300);
  endtask

  // A port reset of the block alone starts at the next clk_port edge, and mark is the cycle
  // from which answers arrive during it
  task automatic port_reset_start(input int first_set, output longint mark);
    @(posedge clk_port);
    port_rst_n <= 1'b0;
    expected_first_seq = first_seq_of(first_set);
    mark = cycle + 1;
  endtask

  // Both resets start together at the next clk_port edge, with mark as above
  task automatic both_resets_start(input int first_set, output longint mark);
    @(posedge clk_port);
    port_rst_n <= 1'b0;
    ahb_hresetn <= 1'b0;
    expected_first_seq = first_seq_of(first_set);
    mark = cycle + 1;
  endtask

  // Released in the power-up order: ahb_hresetn after 24 hclk cycles, then the settings that
  // the hclk reset cleared, then port_rst_n
  task automatic both_resets_release(input int first_set);
    repeat (24) @(posedge hclk);
    ahb_hresetn <= 1'b1;
    filler_timeout = 32;
    ahb_write(REG_FIRST_SET, first_set);
    ahb_write(REG_CONTROL, 32'h7);
    @(posedge clk_port);
    port_rst_n <= 1'b1;
  endtask

  // Waits for the block's announcement of its base after controls control codewords
  task automatic wait_announcement(input int controls, output bit sent);
    longint mark;
    mark = cycle;
    while (tx_controls == controls && cycle - mark < 400) wait_cycles(1);
    sent = tx_controls != controls && tx_last_control.restart_req && tx_last_control.base == expected_first_seq;
  endtask

  // Waits until the far end has taken the block's stream at base, at most limit cycles after from
  task automatic wait_far_taken(input int base, input longint from, input int limit, output longint taken);
    taken = -1;
    while (taken < 0 && cycle - from <= limit) begin
      wait_cycles(1);
      if (far.link_up() && seq_distance(far.resolve, base) >= 1 && seq_distance(far.resolve, base) <= SLOTS) taken = cycle;
    end
  endtask

  // The block reset twice within one handshake, its second announcement lost on the line
  //
  // Traffic runs both ways. The block is reset with a new FIRST_SET and, as soon as its
  // announcement has left, reset again with a FIRST_SET ten sets lower, written in between. The
  // second reset is held until the far end's answer to the first announcement has reached
  // pcs_rx, and it leaves the block's epoch unconfirmed. The next announcement is taken off the
  // line, so the far end stays peer-restarting on the first base and repeats that answer, which
  // returns the block's epoch. The block must not end its restart on it, but flip its epoch and
  // announce again at once, and it may clear restart_req only after an answer to an
  // announcement from its latest reset has arrived. The far end must take the block's new
  // stream from that base within two repeat intervals and a round trip of the lost
  // announcement. The two bases lie ahead of the block's earlier stream, so that the scoreboard
  // keeps them in order.
  task automatic reset_twice_cases();
    int stale_set;
    int fresh_set;
    int stale;
    int fresh;
    int controls;
    bit sent;
    longint mark;
    longint lost;
    longint taken;
    line_rule rule;
    limit_from_now(5000);
    traffic_both_ways();

    fresh_set = (set_start(tx_next_new_seq) / SET_LEN + 30) % (SEQ_MOD / SET_LEN);
    stale_set = (fresh_set + 10) % (SEQ_MOD / SET_LEN);
    stale = first_seq_of(stale_set);
    fresh = first_seq_of(fresh_set);
    ahb_write(REG_FIRST_SET, stale_set);
    port_reset_start(stale_set, mark);
    wait_cycles(20);
    controls = tx_controls;
    port_rst_n <= 1'b1;
    ahb_write(REG_FIRST_SET, fresh_set);
    wait_announcement(controls, sent);
    if (!sent) begin
      fail($sformatf("case did not meet its condition: the block sent no announcement of base %0d after its first reset", stale));
      return;
    end

    // Second reset at once, held until the far end's answer has reached pcs_rx
    port_reset_start(fresh_set, mark);
    wait_cycles(16);
    while (stale_answer_end < mark && cycle - mark < 200) wait_cycles(1);
    if (stale_answer_end < mark || stale_answer_ack != stale)
      fail($sformatf("case did not meet its condition: no answer with ack %0d reached pcs_rx during the second reset", stale));
    rule = line_out.erase_control(0, 1, cycle, cycle + 100000);
    rule.action = ACTION_DROP;
    port_rst_n <= 1'b1;
    mark = cycle;
    while (rule.hits == 0 && cycle - mark < 400) wait_cycles(1);
    if (rule.hits == 0 || !tx_last_control.restart_req || tx_last_control.base != fresh) begin
      fail($sformatf("case did not meet its condition: the block's first control codeword after its second reset was not an announcement of base %0d", fresh));
      return;
    end
    lost = cycle - 10;
    stale_answers = 0;
    wait_far_taken(fresh, lost, 2 * REPEAT_CYCLES + ROUND_TRIP, taken);
    if (stale_answers == 0 || stale_answer_end <= lost)
      fail($sformatf("case did not meet its condition: no answer with ack %0d reached pcs_rx after the announcement of %0d was lost in cycle %0d",
                     stale, fresh, lost));
    else if (announcement_flips != 1)
      fail($sformatf("the epoch of the block's announcements changed %0d times after its second reset, expected once, after the repeated answer with ack %0d in cycle %0d",
                     announcement_flips, stale, stale_answer_end));
    if (taken < 0)
      fail($sformatf("far end did not take the block's seq %0d within %0d cycles of its announcement of %0d being lost in cycle %0d (answer to an announcement from the latest reset on pcs_rx in cycle %0d)",
                     fresh, 2 * REPEAT_CYCLES + ROUND_TRIP, fresh, lost, fresh_answer_end));
    mac_budget = 0;
    drain(4000);
    $display("run reset_twice: block reset with bases %0d and %0d, announcement of %0d lost in cycle %0d, %0d answers with ack %0d after it, answer to the latest reset on pcs_rx in cycle %0d, seq %0d taken by the far end in cycle %0d (%0d after the loss)",
             stale, fresh, fresh, lost, stale_answers, stale, fresh_answer_end, fresh, taken, taken - lost);
  endtask

  // The block reset twice with the same FIRST_SET, a stale answer on the line
  //
  // Traffic runs both ways. The block is reset with a FIRST_SET twenty sets ahead of its stream
  // and completes its handshake. The far end repeats its answer (ack = the block's base) just
  // before it takes the block's restart_req = 0, and then takes the block's first data codeword.
  // The block is reset again with the same FIRST_SET as soon as that codeword has left, and the
  // reset ends before the repeated answer arrives. The block's next announcement is taken off the
  // line, so the far end is no longer peer-restarting and has taken the base when the stale
  // answer reaches pcs_rx. Its ack is the block's base, but it answers the announcement from
  // before the reset: the block must not clear restart_req before an answer to an announcement
  // from its latest reset has arrived, and the far end must take the block's new stream from the
  // base within two repeat intervals and a round trip of the lost announcement.
  task automatic same_base_cases();
    int set_number;
    int base;
    int controls;
    int restarts;
    bit captured;
    codeword stale;
    longint mark;
    longint repeated;
    longint released;
    longint lost;
    longint taken;
    line_rule rule;
    limit_from_now(5000);
    traffic_both_ways(READY_ALWAYS);

    set_number = (set_start(tx_next_new_seq) / SET_LEN + 20) % (SEQ_MOD / SET_LEN);
    base = first_seq_of(set_number);
    ahb_write(REG_FIRST_SET, set_number);
    port_reset_start(set_number, mark);
    wait_cycles(20);
    controls = tx_controls;
    port_rst_n <= 1'b1;

    // The far end's answer as it stands in the last cycle before it takes restart_req = 0
    captured = 0;
    mark = cycle;
    while (cycle - mark < 1000) begin
      if (far.peer_restarting && tx_controls != controls) begin
        stale = far.make_control();
        captured = 1;
      end
      wait_cycles(1);
      if (captured && !far.peer_restarting) break;
    end
    if (!captured || far.peer_restarting || tx_last_control.restart_req) begin
      fail($sformatf("case did not meet its condition: the far end did not take the block's restart_req = 0 after its reset with base %0d", base));
      return;
    end
    repeated = cycle;
    void'(line_in.push(stale, cycle));

    // Second reset, same FIRST_SET, once the first data codeword has left
    while (!seq_after(tx_next_new_seq, base) && cycle - repeated < 20) wait_cycles(1);
    port_reset_start(set_number, mark);
    restarts = far.peer_restarts;
    wait_cycles(4);
    rule = line_out.erase_control(0, 1, cycle, cycle + 100000);
    rule.action = ACTION_DROP;
    port_rst_n <= 1'b1;
    released = cycle;
    mark = cycle;
    while ((rule.hits == 0 || stale_answer_end < 0) && cycle - mark < 200) wait_cycles(1);
    lost = cycle;
    if (rule.hits == 0 || stale_answer_end <= released + 4 || stale_answer_ack != base || far.resolve == base) begin
      fail($sformatf("case did not meet its condition: announcement taken off the line %0b, repeated answer with ack %0d on pcs_rx in cycle %0d (reset released in cycle %0d), far end's resolve %0d",
                     rule.hits > 0, stale_answer_ack, stale_answer_end, released, far.resolve));
      return;
    end

    taken = -1;
    while (taken < 0 && cycle - lost <= 2 * REPEAT_CYCLES + ROUND_TRIP) begin
      wait_cycles(1);
      if (far.peer_restarts != restarts && far.link_up() && seq_distance(far.resolve, base) >= 1 &&
          seq_distance(far.resolve, base) <= SLOTS)
        taken = cycle;
    end
    if (taken < 0)
      fail($sformatf("far end did not take the block's new stream from seq %0d within %0d cycles of the stale answer's arrival in cycle %0d (answer to an announcement from the latest reset on pcs_rx in cycle %0d)",
                     base, 2 * REPEAT_CYCLES + ROUND_TRIP, stale_answer_end, fresh_answer_end));
    mac_budget = 0;
    drain(4000);
    $display("run same_base: block reset twice with base %0d, far end's repeated answer sent in cycle %0d and on pcs_rx in cycle %0d (reset released in cycle %0d), answer to the latest reset in cycle %0d, new stream taken by the far end in cycle %0d (%0d after the stale answer)",
             base, repeated, stale_answer_end, released, fresh_answer_end, taken, taken - stale_answer_end);
  endtask

  // Both resets within one handshake
  //
  // Traffic runs both ways. The block's port and hclk domains are reset together and released
  // in the power-up order with a new FIRST_SET, which clears the epoch to 0 and starts the quiet
  // time. As soon as the announcement (epoch 0) has left, both are reset again the same way
  // with a FIRST_SET ten sets lower, and the announcement after that reset is taken off the
  // line. The far end stays peer-restarting on the first base and repeats its answer, which
  // returns epoch 0 as the cleared epoch does. With port_first the first reset is a port reset
  // alone after a completed handshake, which must flip the epoch from 1 to 0 (a plain port reset
  // and handshake come first when it is 0). The block must take no answer in the quiet time,
  // and must end its restart only on an answer to an announcement from its latest reset, which
  // returns the epoch flipped to 1 after the quiet time. The far end must take the stream from
  // the second base within the quiet time, two repeat intervals and a round trip of the release.
  localparam int BOTH_BOUND = QUIET_CYCLES + 2 * REPEAT_CYCLES + ROUND_TRIP;

  task automatic both_resets_case(input bit port_first);
    int stale_set;
    int fresh_set;
    int stale;
    int fresh;
    int controls;
    bit sent;
    longint mark;
    longint released;
    longint lost;
    longint taken;
    line_rule rule;
    string what;
    what = port_first ? "port reset and both resets" : "both resets twice";
    limit_from_now(2 * BOTH_BOUND + 6000);
    traffic_both_ways();

    fresh_set = (set_start(tx_next_new_seq) / SET_LEN + 30) % (SEQ_MOD / SET_LEN);
    stale_set = (fresh_set + 10) % (SEQ_MOD / SET_LEN);
    stale = first_seq_of(stale_set);
    fresh = first_seq_of(fresh_set);
    if (port_first && tx_last_control.epoch == 0) begin
      ahb_write(REG_FIRST_SET, (fresh_set + SEQ_MOD / SET_LEN - 10) % (SEQ_MOD / SET_LEN));
      port_reset_start((fresh_set + SEQ_MOD / SET_LEN - 10) % (SEQ_MOD / SET_LEN), mark);
      wait_cycles(20);
      port_rst_n <= 1'b1;
      wait_link_up(2000);
      wait_cycles(300);
    end
    controls = tx_controls;
    if (port_first) begin
      ahb_write(REG_FIRST_SET, stale_set);
      port_reset_start(stale_set, mark);
      wait_cycles(20);
      controls = tx_controls;
      port_rst_n <= 1'b1;
    end else begin
      both_resets_start(stale_set, mark);
      both_resets_release(stale_set);
    end
    wait_announcement(controls, sent);
    if (!sent || tx_last_control.epoch != 0) begin
      fail($sformatf("case did not meet its condition: %s: no announcement of base %0d with epoch 0 after the first reset",
                     what, stale));
      return;
    end

    // Both resets at once, and the announcement after them taken off the line
    both_resets_start(fresh_set, mark);
    wait_cycles(4);
    rule = line_out.erase_control(0, 1, cycle, cycle + 100000);
    rule.action = ACTION_DROP;
    both_resets_release(fresh_set);
    released = cycle;
    while (rule.hits == 0 && cycle - released < 400) wait_cycles(1);
    if (rule.hits == 0 || !tx_last_control.restart_req || tx_last_control.base != fresh || tx_last_control.epoch != 0) begin
      fail($sformatf("case did not meet its condition: %s: the block's first control codeword after the last reset was not an announcement of base %0d with epoch 0",
                     what, fresh));
      return;
    end
    lost = cycle - 10;
    stale_answers = 0;
    wait_far_taken(fresh, released, BOTH_BOUND, taken);
    if (stale_answers == 0 || stale_answer_ack != stale)
      fail($sformatf("case did not meet its condition: %s: no answer with ack %0d reached pcs_rx after the announcement of %0d was lost in cycle %0d",
                     what, stale, fresh, lost));
    // The quiet time starts when the clear ends, a few cycles ahead of the port release. The
    // block then needs two answers, more than a round trip, so restart_req stays set for 4,095
    // cycles from the release as well.
    if (restart_end_cycle >= 0 && restart_end_cycle < released + QUIET_CYCLES)
      fail($sformatf("%s: the block cleared restart_req in cycle %0d, less than %0d cycles after the port release in cycle %0d (quiet time from cycle %0d)",
                     what, restart_end_cycle, QUIET_CYCLES, released, block_epoch.quiet_start));
    if (announcement_flips != 1 || announcement_epoch != 1 || tx_last_control.epoch != 1)
      fail($sformatf("%s: the block's announcements changed their epoch %0d times, the last announced %0b, and it sends epoch %0b after the restart, expected one change from 0 to 1",
                     what, announcement_flips, announcement_epoch, tx_last_control.epoch));
    if (taken < 0)
      fail($sformatf("%s: far end did not take the block's seq %0d within %0d cycles of the release in cycle %0d (announcement lost in cycle %0d, answer to the latest announcement on pcs_rx in cycle %0d)",
                     what, fresh, BOTH_BOUND, released, lost, fresh_answer_end));
    mac_budget = 0;
    drain(4000);
    $display("run both_resets: %s with bases %0d and %0d, released in cycle %0d, announcement of %0d lost in cycle %0d, %0d answers with ack %0d after it, restart ended in cycle %0d, seq %0d taken by the far end in cycle %0d (%0d after the release)",
             what, stale, fresh, released, fresh, lost, stale_answers, stale, restart_end_cycle, fresh, taken, taken - released);
  endtask

  task automatic both_resets_cases();
    both_resets_case(0);
    both_resets_case(1);
  endtask

  // Three port resets within one handshake
  //
  // Traffic runs both ways. The block is reset with a new FIRST_SET, and as soon as each
  // announcement has left it is reset again, with FIRST_SET ten sets lower written in between.
  // The first announcement reaches the far end, which stays peer-restarting on it, and the
  // second is taken off the line. The last two resets leave the epoch unconfirmed with the value
  // of the first announcement. The third reset is held until the far end's answer to the first
  // announcement has reached pcs_rx, and the announcement after it is taken off the line too.
  // The far end repeats that answer, which returns the block's epoch. With ready_low the third
  // announcement goes out instead: pcs_tx_ready is held low from the third reset until the far
  // end's answer has arrived, and the block's first control codeword after that must announce
  // the third base with the flipped epoch. Either way the block must flip its epoch on the
  // repeated answer rather than end its restart, and it may clear restart_req only after an
  // answer to an announcement from its latest reset. The far end must take the stream from the
  // third base within two repeat intervals and a round trip of the last loss, or of the answer.
  task automatic reset_thrice_case(input bit ready_low);
    int sets [3];
    int bases [3];
    int controls;
    bit sent;
    bit epoch;
    longint mark;
    longint released;
    longint lost;
    longint taken;
    line_rule rule;
    string what;
    what = ready_low ? "three resets, pcs_tx_ready low" : "three resets";
    limit_from_now(6000);
    traffic_both_ways();
    sets[2] = (set_start(tx_next_new_seq) / SET_LEN + 30) % (SEQ_MOD / SET_LEN);
    sets[1] = (sets[2] + 10) % (SEQ_MOD / SET_LEN);
    sets[0] = (sets[2] + 20) % (SEQ_MOD / SET_LEN);
    foreach (sets[i]) bases[i] = first_seq_of(sets[i]);

    ahb_write(REG_FIRST_SET, sets[0]);
    port_reset_start(sets[0], mark);
    wait_cycles(20);
    controls = tx_controls;
    port_rst_n <= 1'b1;
    ahb_write(REG_FIRST_SET, sets[1]);
    wait_announcement(controls, sent);
    if (!sent) begin
      fail($sformatf("case did not meet its condition: %s: no announcement of base %0d after the first reset", what, bases[0]));
      return;
    end
    epoch = tx_last_control.epoch;

    // Second reset at once, its announcement taken off the line
    port_reset_start(sets[1], mark);
    wait_cycles(16);
    rule = line_out.erase_control(0, 1, cycle, cycle + 100000);
    rule.action = ACTION_DROP;
    port_rst_n <= 1'b1;
    ahb_write(REG_FIRST_SET, sets[2]);
    mark = cycle;
    while (rule.hits == 0 && cycle - mark < 400) wait_cycles(1);
    if (rule.hits == 0 || !tx_last_control.restart_req || tx_last_control.base != bases[1]) begin
      fail($sformatf("case did not meet its condition: %s: no announcement of base %0d after the second reset was lost", what, bases[1]));
      return;
    end
    if (tx_last_control.epoch != epoch)
      fail($sformatf("%s: the announcement after the second reset carries epoch %0b, expected %0b as the one before, which the far end took",
                     what, tx_last_control.epoch, epoch));

    // Third reset at once, held until the far end's answer to the first announcement has
    // reached pcs_rx
    port_reset_start(sets[2], mark);
    if (ready_low) ready_forced_low = 1;
    wait_cycles(16);
    while (stale_answer_end < mark && cycle - mark < 200) wait_cycles(1);
    if (stale_answer_end < mark || stale_answer_ack != bases[0])
      fail($sformatf("case did not meet its condition: %s: no answer with ack %0d reached pcs_rx during the third reset", what, bases[0]));
    if (!ready_low) begin
      rule = line_out.erase_control(0, 1, cycle, cycle + 100000);
      rule.action = ACTION_DROP;
    end
    port_rst_n <= 1'b1;
    released = cycle;
    controls = tx_controls;
    if (!ready_low) begin
      while (rule.hits == 0 && cycle - released < 400) wait_cycles(1);
      if (rule.hits == 0 || !tx_last_control.restart_req || tx_last_control.base != bases[2]) begin
        fail($sformatf("case did not meet its condition: %s: the block's first control codeword after the third reset was not an announcement of base %0d",
                       what, bases[2]));
        return;
      end
      lost = cycle - 10;
    end else begin
      // pcs_tx_ready comes back once the far end's repeated answer has been decoded
      while (stale_answer_end <= released && cycle - released < REPEAT_CYCLES + ROUND_TRIP) wait_cycles(1);
      wait_cycles(EFFECT_LAST);
      ready_forced_low = 0;
      if (stale_answer_end <= released || stale_answer_ack != bases[0] || tx_controls != controls) begin
        fail($sformatf("case did not meet its condition: %s: no answer with ack %0d reached pcs_rx between the end of the third reset in cycle %0d and the block's first control codeword",
                       what, bases[0], released));
        return;
      end
      lost = stale_answer_end;
      mark = cycle;
      while (tx_controls == controls && cycle - mark < 400) wait_cycles(1);
      if (tx_controls == controls || !tx_last_control.restart_req || tx_last_control.base != bases[2] || tx_last_control.epoch == epoch)
        fail($sformatf("%s: the block's first control codeword after pcs_tx_ready came back carries restart_req %0b, base %0d and epoch %0b, expected an announcement of %0d with epoch %0b: the answer with ack %0d in cycle %0d returned the epoch of the announcements from before the second reset",
                       what, tx_last_control.restart_req, tx_last_control.base, tx_last_control.epoch, bases[2], !epoch,
                       bases[0], stale_answer_end));
    end
    stale_answers = 0;
    wait_far_taken(bases[2], lost, 2 * REPEAT_CYCLES + ROUND_TRIP, taken);
    if (!ready_low && (stale_answers == 0 || stale_answer_end <= lost))
      fail($sformatf("case did not meet its condition: %s: no answer with ack %0d reached pcs_rx after the announcement of %0d was lost in cycle %0d",
                     what, bases[0], bases[2], lost));
    else if (!ready_low && announcement_flips != 1)
      fail($sformatf("%s: the epoch of the block's announcements changed %0d times after the third reset, expected once, after the answer with ack %0d in cycle %0d",
                     what, announcement_flips, bases[0], stale_answer_end));
    if (taken < 0)
      fail($sformatf("%s: far end did not take the block's seq %0d within %0d cycles of cycle %0d (answer to an announcement from the latest reset on pcs_rx in cycle %0d)",
                     what, bases[2], 2 * REPEAT_CYCLES + ROUND_TRIP, lost, fresh_answer_end));
    mac_budget = 0;
    drain(4000);
    $display("run reset_thrice: %s with bases %0d, %0d and %0d, epoch %0b announced twice, answer with ack %0d in cycle %0d, restart ended in cycle %0d, seq %0d taken by the far end in cycle %0d (%0d after cycle %0d)",
             what, bases[0], bases[1], bases[2], epoch, bases[0], stale_answer_end, restart_end_cycle, bases[2], taken,
             taken - lost, lost);
  endtask

  task automatic reset_thrice_cases();
    reset_thrice_case(0);
    reset_thrice_case(1);
  endtask

  task automatic run_same_base();
    cycle_limit = 4000;
    start_far_end(0);
    far_offer(DATA_LEN);
    drain(3000);
    same_base_cases();
  endtask

  task automatic run_reset_twice();
    cycle_limit = 4000;
    start_far_end(0);
    far_offer(DATA_LEN);
    drain(3000);
    reset_twice_cases();
  endtask

  task automatic run_far_reset_twice();
    cycle_limit = 4000;
    start_far_end(0);
    far_offer(DATA_LEN);
    drain(3000);
    far_reset_twice_cases();
  endtask

  task automatic run_reset_thrice();
    cycle_limit = 4000;
    start_far_end(0);
    far_offer(DATA_LEN);
    drain(3000);
    reset_thrice_cases();
  endtask

  task automatic run_both_resets();
    cycle_limit = 4000;
    start_far_end(0);
    far_offer(DATA_LEN);
    drain(3000);
    both_resets_cases();
  endtask

  // A plain far-end restart whose first data codeword follows restart_req = 0 with no idle cycle
  task automatic peer_restart_back_to_back();
    int base;
    int naks;
    longint cleared_sent;
    longint mark;
    limit_from_now(4000);
    mac_offer = 0;
    far_idle_wait();
    base = seq_add(set_start(far.next_seq), 20 * SET_LEN);
    naks = tx_nak_increments;
    far_restart(base);
    far.ack_moved = cycle;
    far.line_rate = 0;
    copy_watch_seq = base;
    copy_watch_starts.delete();
    far_offer(DATA_LEN);
    mark = cycle;
    while (far.own_restarting && cycle - mark < REPEAT_CYCLES + ROUND_TRIP) wait_cycles(1);
    wait_cycles(2);
    cleared_sent = far.control_sent;
    drain(3000);
    copy_watch_seq = -1;
    if (far.own_restarting || copy_watch_starts.size() == 0 || copy_watch_starts[0] != cleared_sent + FAR_DELAY + 10)
      fail($sformatf("case did not meet its condition: base %0d did not start on pcs_rx right behind restart_req = 0 (sent in cycle %0d)",
                     base, cleared_sent));
    if (tx_nak_increments != naks)
      fail($sformatf("%0d NAK count increments after a far-end restart whose first data codeword followed restart_req = 0 back to back",
                     tx_nak_increments - naks));
    far.line_rate = 1;
    $display("run peer_restarting: back to back, restart_req = 0 sent in cycle %0d and base %0d on pcs_rx in cycle %0d, %0d NAKs",
             cleared_sent, base, copy_watch_starts.size() > 0 ? copy_watch_starts[0] : -1, tx_nak_increments - naks);
  endtask

  // Receive stays enabled through port resets (see run_reset_enable); the port_reset run ends with
  // these cases
  task automatic reset_enable_cases();
    limit_from_now(8000);
    mac_offer = 1;
    mac_budget = 1 << 30;
    wait_cycles(1500);
    reset_enable_case(0, 1);
    reset_enable_case(4, 1);
    reset_enable_case(4, 2);
    drain(3000);
    expect_counter(REG_DELIVERED, mac_delivered, "DELIVERED after the port resets with receive enabled");
  endtask

  // Control codeword watch for the enables_off and control_first runs. It looks for the first
  // control codeword that starts on pcs_tx after cycle watch_from, either an answer to a restart
  // (restart_ack = 1) or one with no restart flag and the acknowledge watch_ack. Every cycle up to
  // the deadline in which pcs_tx carries another codeword moves the deadline on by one, as in the
  // NAK bound. Sampled between edges, where pcs_tx and pcs_rx hold the values of cycle `cycle`.
  bit watch_on = 0;
  bit watch_answer = 0;
  int watch_ack = 0;
  longint watch_from = 0;
  longint watch_deadline = 0;
  longint watch_start = -1;
  int watch_busy = 0;

  always @(negedge clk_port) begin
    if (watch_on && cycle > watch_from) begin
      if (pcs_tx_valid && pcs_tx_start && pcs_tx_tag == control_tag() &&
          (watch_answer ? pcs_tx_data[18] : (!pcs_tx_data[17] && !pcs_tx_data[18] && int'(pcs_tx_data[12:0]) == watch_ack))) begin
        watch_on = 0;
        watch_start = cycle;
      end else if (pcs_tx_valid && cycle <= watch_deadline) begin
        watch_deadline++;
        watch_busy++;
      end
    end
  end

  task automatic watch_control(input bit answer, input int ack, input longint from, input longint deadline);
    watch_answer = answer;
    watch_ack = ack;
    watch_from = from;
    watch_deadline = deadline;
    watch_start = -1;
    watch_busy = 0;
    watch_on = 1;
  endtask

  // Waits for the watched codeword's start, up to its deadline
  task automatic watch_wait();
    while (watch_on && cycle <= watch_deadline) @(negedge clk_port);
    watch_on = 0;
  endtask

  // Beat 0 cycle of the next codeword on pcs_rx with this tag, and restart_req if it is control
  task automatic wait_rx_start(input bit [19:0] tag, input bit restart_req, input int limit, output longint beat0);
    longint mark;
    mark = cycle;
    beat0 = -1;
    while (beat0 < 0 && cycle - mark < limit) begin
      @(negedge clk_port);
      if (pcs_rx_valid && pcs_rx_start && pcs_rx_tag == tag && (tag != control_tag() || pcs_rx_data[17] == restart_req))
        beat0 = cycle;
    end
  endtask

  // Both sides idle with every codeword acknowledged, at a set start each way
  task automatic wait_quiet();
    longint mark;
    mac_offer = 0;
    far_silent = 0;
    far.line_rate = 1;
    far.parities_beyond = 0;
    far.hold_data = 0;
    far.filler_wait = 20;
    mark = cycle;
    while ((far.unacked() || far.replaying || far.source.size() > 0 || set_index(far.next_seq) != 0 || !far.link_up() ||
            far.resolve != tx_next_new_seq || set_index(tx_next_new_seq) != 0 || mac_busy || tx_open) && cycle - mark < 3000)
      wait_cycles(1);
    if (cycle - mark >= 3000) fail("case did not meet its condition: the link did not go quiet");
    wait_cycles(300);
  endtask

  // The far end alone restarts while the block runs with CONTROL as last written. The answer
  // (restart_ack = 1) must start on pcs_tx within 16 cycles of the announcement's last beat on
  // pcs_rx, as a decoded control codeword does in the NAK bound, not counting cycles with pcs_tx
  // busy. STATUS.link_up must read 0 while the far end still restarts, and 1 once the handshake
  // is through.
  task automatic off_restart(input string what, output int delay);
    longint beat0;
    longint mark;
    bit [31:0] status;
    bit far_restarting;
    wait_quiet();
    ready_mode = READY_ALWAYS;
    delay = -1;
    far_restart(seq_add(far.next_seq, 10 * SET_LEN));
    wait_rx_start(control_tag(), 1, 100, beat0);
    if (beat0 < 0) begin
      fail($sformatf("%s: case did not meet its condition: no restart announcement on pcs_rx", what));
      return;
    end
    watch_control(1, 0, beat0 + 9, beat0 + 9 + 16);
    while (cycle < beat0 + 9 + 16) @(negedge clk_port);
    ahb_read(REG_STATUS, status);
    far_restarting = far.own_restarting;
    watch_wait();
    if (watch_start < 0)
      fail($sformatf("%s: no answer to the far end's restart on pcs_tx by cycle %0d, 16 cycles after the announcement's last beat in cycle %0d (%0d cycles busy)",
                     what, watch_deadline, beat0 + 9, watch_busy));
    else
      delay = int'(watch_start - (beat0 + 9));
    if (!far_restarting)
      fail($sformatf("%s: case did not meet its condition: the far end left its restart before STATUS was read", what));
    else if (status[1])
      fail($sformatf("%s: STATUS reads %0h in cycle %0d, link_up set while the far end announces its restart (last beat in cycle %0d)",
                     what, status, cycle, beat0 + 9));
    mark = cycle;
    status = 0;
    while (!status[1] && cycle - mark < ROUND_TRIP + REPEAT_CYCLES) ahb_read(REG_STATUS, status);
    if (!status[1]) begin
      fail($sformatf("%s: STATUS.link_up not set %0d cycles after the far end's restart", what, cycle - beat0));
      wait_link_up(2000);
    end else if (far.own_restarting || far.peer_restarting) begin
      fail($sformatf("%s: STATUS.link_up set while the far end is still restarting", what));
    end
  endtask

  // The far end sends one set, and CONTROL is written while the set's last parity arrives, so the
  // enables fall as R passes that parity. The acknowledge then reaches the next set start (rule 1),
  // and its control codeword must start on pcs_tx within 16 cycles of the parity's verdict, which
  // comes 3 cycles after its last beat (specification, section Receive latency).
  localparam int PASSED_BOUND = 3 + 16;

  task automatic off_set_passed(input bit [31:0] control, output int delay);
    int start;
    longint beat0;
    ready_mode = READY_ALWAYS;
    ahb_write(REG_CONTROL, 32'h7);
    wait_quiet();
    delay = -1;
    start = far.next_seq;
    far_offer(DATA_LEN);
    wait_rx_start(numbered_tag(seq_add(start, SET_LEN - 1), 0), 0, 1000, beat0);
    if (beat0 < 0) begin
      fail($sformatf("CONTROL %0h: case did not meet its condition: the far end's last parity of seq %0d never arrived", control, start));
      return;
    end
    watch_control(0, seq_add(start, SET_LEN), beat0 + 9, beat0 + 9 + PASSED_BOUND);
    ahb_write(REG_CONTROL, control);
    watch_wait();
    if (watch_start < 0)
      fail($sformatf("CONTROL %0h: no control codeword with ack %0d on pcs_tx by cycle %0d, %0d cycles after the last beat of parity %0d in cycle %0d (%0d cycles busy)",
                     control, seq_add(start, SET_LEN), watch_deadline, PASSED_BOUND, seq_add(start, SET_LEN - 1), beat0 + 9, watch_busy));
    else
      delay = int'(watch_start - (beat0 + 9));
    if (mac_board.pending() != 0 || far_board.pending() != 0)
      fail($sformatf("CONTROL %0h: case did not meet its condition: the set was not delivered", control));
  endtask

  // Next the far end sends D data codewords of its next set, which R passes within the set, and
  // CONTROL is written once they are delivered. The acknowledge has changed since the last control
  // codeword, so rule 4 must send it 256 cycles after that one (16 more for the decision).
  task automatic off_repeat(input bit [31:0] control, output int gap);
    int start;
    longint mark;
    longint last;
    ready_mode = READY_ALWAYS;
    ahb_write(REG_CONTROL, 32'h7);
    gap = -1;
    start = far.next_seq;
    // The acknowledge of the set before goes out first, whatever the last case gave
    mark = cycle;
    while ((tx_last_control.ack != start || tx_last_control.restart_req || tx_last_control.restart_ack) &&
           cycle - mark < REPEAT_CYCLES + 50)
      wait_cycles(1);
    far.filler_wait = 1 << 30;
    far_offer(DEPTH);
    mark = cycle;
    while ((mac_rx_last_started != seq_add(start, DEPTH - 1) || mac_rx_open) && cycle - mark < 400) wait_cycles(1);
    last = control_last_cycle;
    if (mac_rx_last_started != seq_add(start, DEPTH - 1) || set_index(start) != 0 || last < 0 || cycle - last > REPEAT_CYCLES - 60) begin
      fail($sformatf("CONTROL %0h: case did not meet its condition: seq %0d not delivered, or the last control codeword %0d cycles ago",
                     control, seq_add(start, DEPTH - 1), cycle - last));
      far.filler_wait = 20;
      return;
    end
    ahb_write(REG_CONTROL, control);
    watch_control(0, seq_add(start, DEPTH), last, last + REPEAT_CYCLES + 16);
    watch_wait();
    if (watch_start < 0)
      fail($sformatf("CONTROL %0h: no control codeword with ack %0d on pcs_tx by cycle %0d, %0d cycles after the last one in cycle %0d (%0d cycles busy)",
                     control, seq_add(start, DEPTH), watch_deadline, REPEAT_CYCLES + 16, last, watch_busy));
    else
      gap = int'(watch_start - last);
    far.filler_wait = 20;
  endtask

  // Restart answers, rule 1 and rule 4 with both enables off: CONTROL 0, 4 and cleared by an
  // hclk reset alone, against CONTROL 7 for reference
  task automatic enables_off_cases();
    int answer [4];
    int passed [3];
    int repeats [3];
    bit [31:0] controls [3] = '{32'h7, 32'h0, 32'h4};
    cycle_limit = cycle + 14000;
    wait_quiet();
    off_restart("CONTROL 7", answer[0]);
    ahb_write(REG_CONTROL, 32'h0);
    wait_cycles(300);
    off_restart("CONTROL 0", answer[1]);
    ahb_write(REG_CONTROL, 32'h4);
    wait_cycles(300);
    off_restart("CONTROL 4", answer[2]);

    // hclk reset alone, which clears CONTROL
    tx_enable_written = 0;
    filler_exempt = 1;
    @(posedge hclk);
    ahb_hresetn <= 1'b0;
    repeat (4) @(posedge hclk);
    ahb_hresetn <= 1'b1;
    ahb_expect(REG_CONTROL, 32'h7, 32'h0, "CONTROL after ahb_hresetn");
    wait_cycles(300);
    off_restart("after ahb_hresetn", answer[3]);

    foreach (controls[i]) begin
      off_set_passed(controls[i], passed[i]);
      off_repeat(controls[i], repeats[i]);
    end
    ahb_write(REG_CONTROL, 32'h7);
    far_offer(DATA_LEN);
    drain(4000);
    $display("run %s: restart answered %0d, %0d, %0d and %0d cycles after the announcement's last beat (CONTROL 7, 0, 4, after ahb_hresetn; bound 16), set start passed %0d, %0d and %0d cycles after the parity's last beat (CONTROL 7, 0, 4; bound %0d), repeat after %0d, %0d and %0d cycles (bound %0d)",
             test_name, answer[0], answer[1], answer[2], answer[3], passed[0], passed[1], passed[2], PASSED_BOUND,
             repeats[0], repeats[1], repeats[2], REPEAT_CYCLES + 16);
  endtask

  task automatic run_enables_off();
    start_far_end(0);
    far_offer(2 * DATA_LEN);
    mac_offer = 1;
    mac_budget = 2 * DATA_LEN;
    drain(4000);
    enables_off_cases();
  endtask

  // The block holds 48 codewords with the MAC offering the next, the far end's acknowledges are
  // taken off the line and the replay timer replays. During the replay a control codeword arrives
  // with ack equal to the block's next sequence, which ends the replay, and restart_ack = 1 while
  // the block is not restarting, which asks for a control codeword (rule 3). At the boundary after
  // the replay the last index counts as 20, so it admits control, and the control codeword must
  // go before the MAC codeword at set index 21.
  task automatic control_first_case();
    int base;
    int replays;
    int replayed;
    int controls;
    int fresh;
    int held;
    int first_new;
    longint mark;
    longint beat0;
    line_rule rule;
    control_t fields;
    codeword w;
    cycle_limit = cycle + 8000;
    ready_mode = READY_ALWAYS;
    ahb_write(REG_REPLAY_TIMEOUT, 1000);
    wait_quiet();
    base = tx_next_new_seq;
    rule = line_in.drop_controls(cycle, 64'h7FFF_FFFF_FFFF_FFFF);
    mac_budget = SLOTS;
    mac_offer = 1;
    mark = cycle;
    while (tx_next_new_seq != seq_add(base, 48) && cycle - mark < 1500) wait_cycles(1);
    replays = tx_replay_back;
    while (tx_replay_back == replays && cycle - mark < 3000) wait_cycles(1);
    replayed = tx_replayed;
    while (tx_replayed < replayed + 4 && cycle - mark < 3000) wait_cycles(1);
    if (tx_next_new_seq != seq_add(base, 48) || tx_replay_back == replays || tx_replay_from != base || !mac_busy || mac_beat != 0) begin
      fail($sformatf("case did not meet its condition: next seq %0d and a replay from %0d, expected %0d held from %0d and the MAC offering",
                     tx_next_new_seq, tx_replay_from, 48, base));
      rule.to_cycle = cycle;
      return;
    end

    // The far end's codeword, let through in place of its own
    fields = '0;
    fields.ack = seq_add(base, 48);
    fields.nak_count = far.nak_count;
    fields.restart_ack = 1;
    fields.base = far.oldest_unfreed;
    fields.epoch = far.epoch;
    fields.peer_epoch = far.peer_epoch;
    w = control_codeword(fields);
    rule.from_cycle = cycle + 1;
    void'(line_in.push(w, cycle));
    wait_rx_start(control_tag(), 0, 100, beat0);
    if (beat0 < 0 || !tx_record.exists(tx_last_seq) || seq_distance(tx_last_seq, base) >= 47 || !mac_busy || mac_beat != 0) begin
      fail("case did not meet its condition: the control codeword did not arrive during the replay with the MAC offering");
      rule.to_cycle = cycle;
      return;
    end
    held = seq_distance(tx_next_new_seq, base);
    controls = tx_controls;
    fresh = tx_new_codewords;
    watch_control(0, far.next_seq, beat0 + 9, beat0 + 9 + 16);
    mark = cycle;
    while (tx_controls == controls && tx_new_codewords == fresh && cycle - mark < 200) wait_cycles(1);
    watch_on = 0;
    if (tx_new_codewords != fresh)
      fail($sformatf("MAC codeword seq %0d (set index %0d) on pcs_tx ahead of the requested control codeword: the ack %0d and restart_ack = 1 arrived with last beat in cycle %0d",
                     seq_add(base, 48), set_index(seq_add(base, 48)), seq_add(base, 48), beat0 + 9));
    else if (watch_start < 0)
      fail($sformatf("no control codeword with ack %0d on pcs_tx by cycle %0d, 16 cycles after the last beat in cycle %0d (%0d cycles busy with the replay)",
                     far.next_seq, watch_deadline, beat0 + 9, watch_busy));
    mark = cycle;
    while (tx_new_codewords == fresh && cycle - mark < 200) wait_cycles(1);
    first_new = seq_add(tx_next_new_seq, -1);
    rule.to_cycle = cycle;
    $display("run %s: %0d held from seq %0d, replay from %0d, ack %0d with restart_ack = 1 last beat in cycle %0d, control codeword in cycle %0d (bound 16 plus %0d busy), first new codeword %0d",
             test_name, held, base, tx_replay_from, seq_add(base, 48), beat0 + 9, watch_start, watch_busy, first_new);
    ahb_write(REG_REPLAY_TIMEOUT, 2048);
    mac_budget = DATA_LEN;
    drain(4000);
  endtask

  // A far-end codeword put on the line past the line's rules, sampled between edges so that
  // its beat 0 is on pcs_rx FAR_DELAY cycles later and its last beat 9 cycles after that
  function automatic void far_inject(codeword w);
    w.sent_tag = w.tag;
    w.cycle = cycle + line_in.delay;
    line_in.queue.push_back(w);
  endfunction

  // The replay timer against an acknowledge that arrives as it expires. With nothing outstanding
  // and the next sequence S at a set start, the MAC hands over the data of S to S + 31 and the far
  // end's control codewords are taken off the line, so the timer runs from S. The far end then
  // sends one control codeword with ack = S + 27, the next set start, and nothing more. A first
  // point sends it once the timer's replay from S is on pcs_tx, which gives the expiry TIMER_START
  // cycles before that replay's first codeword. The other points place its last beat on pcs_rx
  // from 14 cycles before the expiry to 14 after, one cycle apart. In every point a replay of
  // S + 27 to S + 31 must start on pcs_tx within REPLAY_TIMEOUT plus TIMER_PIPE cycles of that
  // last beat. Where the acknowledge point moves ahead of the expiry, the timer restarts from it
  // before asking, so that replay may not come before REPLAY_TIMEOUT.
  localparam int TIMER_CASE_TIMEOUT = 700;
  localparam int TIMER_SWEEP = 14;

  int timer_points = 0;
  int timer_moved = 0;
  int timer_latest = -1;

  task automatic timer_ack_point(input int offset, input bit calibrate, inout int expiry_delay);
    int start;
    longint sent;
    longint target;
    longint beat0;
    longint last;
    longint deadline;
    line_rule rule;
    control_t fields;
    wait_quiet();
    ready_mode = READY_ALWAYS;
    start = tx_next_new_seq;
    rule = line_in.drop_controls(cycle, 64'h7FFF_FFFF_FFFF_FFFF);
    mac_budget = SET_LEN + 5 - DEPTH;
    mac_offer = 1;
    jump_watch_seq = start;
    jump_watch_cycle = -1;
    replay_watch_seq = seq_add(start, SET_LEN);
    replay_watch_cycle = -1;
    replay_watch_run = 0;
    replay_watch_open = 0;
    while (!(tx_record.exists(start) && seq_distance(tx_next_new_seq, start) < SET_LEN) && cycle_limit - cycle > 3000)
      wait_cycles(1);
    // The coverage build evaluates both arms of a ?:, so the record is read under an if
    sent = cycle;
    if (tx_record.exists(start)) sent = tx_record[start].cycle;
    if (calibrate) begin
      while (jump_watch_cycle < 0 && cycle - sent < TIMER_CASE_TIMEOUT + 500) wait_cycles(1);
      if (jump_watch_cycle < 0) begin
        fail($sformatf("no timer replay from seq %0d within %0d cycles of its start on pcs_tx", start, TIMER_CASE_TIMEOUT + 500));
        rule.to_cycle = cycle;
        return;
      end
      expiry_delay = int'(jump_watch_cycle - TIMER_START - sent);
      @(negedge clk_port);
      target = cycle + FAR_DELAY + 9;
    end else begin
      target = sent + expiry_delay + offset;
    end
    while (cycle < target - FAR_DELAY - 9) @(negedge clk_port);
    fields = '0;
    fields.ack = seq_add(start, SET_LEN);
    fields.nak_count = far.nak_count;
    fields.base = far.oldest_unfreed;
    fields.epoch = far.epoch;
    fields.peer_epoch = far.peer_epoch;
    far_inject(control_codeword(fields));
    wait_rx_start(control_tag(), 0, 100, beat0);
    last = beat0 + 9;
    if (beat0 < 0 || last != target)
      fail($sformatf("case did not meet its condition: the acknowledge's last beat came in cycle %0d, not %0d", last, target));
    deadline = last + TIMER_CASE_TIMEOUT + TIMER_PIPE;
    // Without a replay the run waits until the replay timer check has had its say as well
    while (replay_watch_run < 5 && cycle <= last + TIMER_CASE_TIMEOUT + TIMER_ALLOW + 20) wait_cycles(1);
    timer_points++;
    if (jump_watch_cycle >= 0 && jump_watch_cycle < replay_watch_cycle) timer_moved++;
    if (replay_watch_cycle < 0 || replay_watch_cycle > deadline)
      fail($sformatf("acknowledge %0d with last beat %0d cycles from the timer's expiry (cycle %0d): no replay of seq %0d to %0d on pcs_tx by cycle %0d, REPLAY_TIMEOUT %0d plus %0d",
                     seq_add(start, SET_LEN), last - sent - expiry_delay, last, seq_add(start, SET_LEN), seq_add(start, SET_LEN + 4), deadline,
                     TIMER_CASE_TIMEOUT, TIMER_PIPE));
    else if (replay_watch_run < 5)
      fail($sformatf("replay from seq %0d in cycle %0d carried only %0d codewords of seq %0d to %0d in order",
                     replay_watch_seq, replay_watch_cycle, replay_watch_run, replay_watch_seq, seq_add(start, SET_LEN + 4)));
    else if (offset < -ACK_TO_POINT && replay_watch_cycle < last + TIMER_CASE_TIMEOUT)
      fail($sformatf("acknowledge %0d with last beat %0d cycles before the timer's expiry: replay of seq %0d started %0d cycles after it, before REPLAY_TIMEOUT %0d",
                     seq_add(start, SET_LEN), -offset, replay_watch_seq, replay_watch_cycle - last, TIMER_CASE_TIMEOUT));
    if (replay_watch_cycle >= 0 && int'(replay_watch_cycle - last) > timer_latest) timer_latest = int'(replay_watch_cycle - last);
    if (trace)
      note($sformatf("timer point %0d: seq %0d sent in cycle %0d, ack last beat %0d, replay from seq %0d in cycle %0d, replay of seq %0d in cycle %0d (%0d after the ack)",
                     offset, start, sent, last, start, jump_watch_cycle, replay_watch_seq, replay_watch_cycle, replay_watch_cycle - last));
    replay_watch_seq = -1;
    jump_watch_seq = -1;
    rule.to_cycle = cycle;
    far.control_wanted = 1;
  endtask

  task automatic timer_ack_cases();
    int expiry_delay;
    int only;
    limit_from_now(3000 * (2 * TIMER_SWEEP + 2));
    ahb_write(REG_REPLAY_TIMEOUT, TIMER_CASE_TIMEOUT);
    expiry_delay = 0;
    timer_ack_point(0, 1, expiry_delay);
    if ($value$plusargs("timer_offset=%d", only)) begin
      timer_ack_point(only, 0, expiry_delay);
    end else begin
      for (int offset = -TIMER_SWEEP; offset <= TIMER_SWEEP; offset++) timer_ack_point(offset, 0, expiry_delay);
    end
    ahb_write(REG_REPLAY_TIMEOUT, 2048);
    mac_budget = DATA_LEN;
    mac_offer = 1;
    drain(4000);
    $display("run %s: %0d timer points, expiry %0d cycles after seq S on pcs_tx, %0d replays moved on from S, latest replay of S + 27 %0d cycles after the acknowledge (bound %0d)",
             test_name, timer_points, expiry_delay, timer_moved, timer_latest, TIMER_CASE_TIMEOUT + TIMER_PIPE);
  endtask

  task automatic run_timer_ack();
    start_far_end(0);
    far_offer(DATA_LEN);
    mac_offer = 1;
    mac_budget = DATA_LEN;
    drain(4000);
    timer_ack_cases();
  endtask

  // A second control codeword ahead of a MAC codeword. As in control_first, the block holds 48
  // codewords with the MAC offering the next, the far end's control codewords are taken off the
  // line and the replay timer replays from the oldest held set. During the replay the block sends
  // its rule 4 control codeword REPEAT_DECIDE cycles after the previous control codeword started
  // on pcs_tx, at the first boundary that admits control. The far end's control codeword, with
  // ack equal to the block's next sequence (which ends the replay) and restart_ack = 1 while the
  // block is not restarting (rule 3), is placed so that its last beat on pcs_rx comes 3 cycles
  // before that decision. The rule 4 codeword is then decided before the request can reach the
  // framer, and the next boundary comes after it has. No replayed codeword, parity or filler
  // waits there and the last index admits control, so the requested control codeword must be
  // decided there, before the MAC codeword at set index 21.
  // The repeat count starts 2 cycles after a control codeword is decided, so the next request
  // comes 258 cycles after that decision
  localparam int REPEAT_DECIDE = REPEAT_CYCLES + 2 - DECIDE_AHEAD;
  localparam int SECOND_LEAD = 3;
  // The first boundary after the rule 4 codeword comes 10 cycles after its decision and moves the
  // replay to the acknowledge that ends it. The next boundary, a cycle later, is the one at which a
  // MAC codeword could be decided, and the control codeword must be decided there.
  localparam int SECOND_BOUNDARY = 10 + 1;

  task automatic control_second_case();
    int base;
    int controls;
    int fresh;
    int replayed;
    int first_new;
    int rule4_index;
    bit offering;
    longint mark;
    longint previous;
    longint replay_start;
    longint request;
    longint decide;
    longint target;
    longint beat0;
    longint rule4;
    longint second;
    line_rule rule;
    control_t fields;
    cycle_limit = cycle + 8000;
    ready_mode = READY_ALWAYS;
    // This start of the replay puts the rule 4 codeword after the replayed codeword at set index 18
    ahb_write(REG_REPLAY_TIMEOUT, 860);
    wait_quiet();
    base = tx_next_new_seq;
    rule = line_in.drop_controls(cycle, 64'h7FFF_FFFF_FFFF_FFFF);
    mac_budget = SLOTS;
    mac_offer = 1;
    mark = cycle;
    jump_watch_seq = base;
    jump_watch_cycle = -1;
    while (tx_next_new_seq != seq_add(base, 48) && cycle - mark < 1500) wait_cycles(1);
    while (jump_watch_cycle < 0 && cycle - mark < 3000) wait_cycles(1);
    replay_start = jump_watch_cycle;
    jump_watch_seq = -1;
    if (tx_next_new_seq != seq_add(base, 48) || replay_start < 0) begin
      fail($sformatf("case did not meet its condition: next seq %0d and no replay from %0d, expected %0d held and a timer replay",
                     tx_next_new_seq, base, 48));
      rule.to_cycle = cycle;
      return;
    end

    // The replay's codewords start every 10 cycles from replay_start, and each boundary comes 10
    // cycles after the decision before it. The rule 4 codeword is decided at the first boundary
    // after its request whose last index admits control, and it must leave time to send the far
    // end's codeword.
    decide = -1;
    while (decide < 0 && cycle - mark < 3000) begin
      previous = control_last_cycle;
      request = previous + REPEAT_DECIDE;
      for (int j = 1; j < 48; j++) begin
        if (replay_start - DECIDE_AHEAD + 10 * j >= request && admits_control(set_index(seq_add(base, j - 1)))) begin
          decide = replay_start - DECIDE_AHEAD + 10 * j;
          rule4_index = set_index(seq_add(base, j - 1));
          break;
        end
      end
      if (decide >= 0 && decide - SECOND_LEAD - FAR_DELAY - 9 <= cycle) decide = -1;
      if (decide < 0) while (control_last_cycle == previous && cycle - mark < 3000) wait_cycles(1);
    end
    if (decide < 0) begin
      fail("case did not meet its condition: no rule 4 control codeword to place during the replay");
      rule.to_cycle = cycle;
      return;
    end
    target = decide - SECOND_LEAD;
    while (cycle < target - FAR_DELAY - 9) @(negedge clk_port);
    fields = '0;
    fields.ack = seq_add(base, 48);
    fields.nak_count = far.nak_count;
    fields.restart_ack = 1;
    fields.base = far.oldest_unfreed;
    fields.epoch = far.epoch;
    fields.peer_epoch = far.peer_epoch;
    far_inject(control_codeword(fields));
    wait_rx_start(control_tag(), 0, 100, beat0);
    offering = mac_busy && mac_beat == 0;
    controls = tx_controls;
    while (tx_controls == controls && cycle - mark < 3000) wait_cycles(1);
    rule4 = control_last_cycle;
    if (beat0 < 0 || beat0 + 9 != target || rule4 - DECIDE_AHEAD != decide || !offering) begin
      fail($sformatf("case did not meet its condition: the far end's last beat in cycle %0d and the control codeword before the request in cycle %0d, expected %0d and %0d, with the MAC offering",
                     beat0 + 9, rule4, target, decide + DECIDE_AHEAD));
      rule.to_cycle = cycle;
      return;
    end

    // The next codeword on pcs_tx must be the requested control codeword
    controls = tx_controls;
    fresh = tx_new_codewords;
    replayed = tx_replayed;
    while (tx_controls == controls && tx_new_codewords == fresh && tx_replayed == replayed && cycle - mark < 3000) wait_cycles(1);
    second = tx_controls != controls ? control_last_cycle : -1;
    if (tx_new_codewords != fresh)
      fail($sformatf("MAC codeword seq %0d (set index %0d) on pcs_tx ahead of the requested control codeword: the rule 4 control codeword was decided in cycle %0d after set index %0d, the far end's ack %0d and restart_ack = 1 came with last beat in cycle %0d",
                     seq_add(base, 48), set_index(seq_add(base, 48)), decide, rule4_index, seq_add(base, 48), target));
    else if (tx_replayed != replayed)
      fail($sformatf("replayed codeword on pcs_tx after the acknowledge %0d that ended the replay, ahead of the requested control codeword",
                     seq_add(base, 48)));
    else if (second < 0 || second > rule4 + SECOND_BOUNDARY)
      fail($sformatf("requested control codeword started on pcs_tx in cycle %0d, not by cycle %0d at the first boundary after the rule 4 codeword of cycle %0d and the acknowledge point's settling",
                     second, rule4 + SECOND_BOUNDARY, rule4));
    mark = cycle;
    while (tx_new_codewords == fresh && cycle - mark < 200) wait_cycles(1);
    first_new = seq_add(tx_next_new_seq, -1);
    rule.to_cycle = cycle;
    $display("run %s: replay from seq %0d in cycle %0d, rule 4 control codeword decided in cycle %0d after set index %0d, ack %0d with restart_ack = 1 last beat in cycle %0d, requested control codeword decided in cycle %0d (bound %0d), first new codeword %0d",
             test_name, base, replay_start, decide, rule4_index, seq_add(base, 48), target, second - DECIDE_AHEAD,
             rule4 + SECOND_BOUNDARY - DECIDE_AHEAD, first_new);
    ahb_write(REG_REPLAY_TIMEOUT, 2048);
    mac_budget = DATA_LEN;
    drain(4000);
  endtask

  task automatic run_control_second();
    start_far_end(0);
    far_offer(DATA_LEN);
    mac_offer = 1;
    mac_budget = DATA_LEN;
    drain(4000);
    control_second_case();
  endtask

  // At most one control codeword between two numbered codewords while a replayed codeword or a
  // filler waits (specification, section Where control codewords may go). The far end sends a
  // burst of control codewords with restart_ack = 1 while the block is not restarting, one every
  // 10 cycles, each asking for a control codeword of its own (rule 3), with an acknowledge that
  // moves nothing. The first burst starts 80 cycles before the replay timer expires with 48
  // codewords held, so that it covers the replay's request and its first codewords. The expiry
  // comes REPLAY_TIMEOUT after the first of them started on pcs_tx, and 7 cycles later at most
  // one control codeword may start before the replay's first codeword. After that, no two may
  // start without a replayed codeword between them until the burst's last request is answered
  // or the replay ends. The second burst comes while fillers close a set that the MAC left after
  // set index 2 (FILLER_TIMEOUT = 4), and no two control codewords may start without a filler
  // between them until the set's last filler before the parity span.
  localparam int BURST_REPLAY = 20;
  localparam int BURST_FILLER = 10;

  task automatic stale_burst(input int count, input int ack, output longint last_beat);
    control_t fields;
    codeword w;
    longint first;
    @(negedge clk_port);
    first = cycle + FAR_DELAY;
    fields = '0;
    fields.ack = ack;
    fields.nak_count = far.nak_count;
    fields.restart_ack = 1;
    fields.base = far.oldest_unfreed;
    fields.epoch = far.epoch;
    fields.peer_epoch = far.peer_epoch;
    for (int k = 0; k < count; k++) begin
      w = control_codeword(fields);
      w.sent_tag = w.tag;
      w.cycle = first + 10 * k;
      line_in.queue.push_back(w);
    end
    last_beat = first + 10 * (count - 1) + 9;
  endtask

  task automatic control_hold_replay();
    int base;
    int controls;
    int early;
    int among;
    int worst;
    longint mark;
    longint sent;
    longint expiry;
    longint last_beat;
    longint replay_start;
    line_rule rule;
    ready_mode = READY_ALWAYS;
    ahb_write(REG_REPLAY_TIMEOUT, TIMER_CASE_TIMEOUT);
    wait_quiet();
    base = tx_next_new_seq;
    rule = line_in.drop_controls(cycle, 64'h7FFF_FFFF_FFFF_FFFF);
    mac_budget = SLOTS;
    mac_offer = 1;
    jump_watch_seq = base;
    jump_watch_cycle = -1;
    mark = cycle;
    while (!(tx_record.exists(base) && tx_next_new_seq == seq_add(base, 48)) && cycle - mark < 1500) wait_cycles(1);
    sent = cycle;
    if (tx_record.exists(base)) sent = tx_record[base].cycle;
    expiry = sent + TIMER_CASE_TIMEOUT;
    while (cycle < expiry - 80 - FAR_DELAY) wait_cycles(1);
    stale_burst(BURST_REPLAY, base, last_beat);

    // Up to the replay's first codeword
    controls = tx_controls;
    early = 0;
    while (jump_watch_cycle < 0 && cycle <= last_beat + REQUEST_LATE + DECIDE_AHEAD + 10) begin
      @(negedge clk_port);
      if (pcs_tx_valid && pcs_tx_start && pcs_tx_tag == control_tag() && cycle > expiry + DECIDE_AHEAD) early++;
    end
    replay_start = jump_watch_cycle;
    jump_watch_seq = -1;

    // From the replay's first codeword on
    worst = 0;
    among = tx_controls;
    while (cycle <= last_beat + REQUEST_LATE + DECIDE_AHEAD + 10 && tx_last_seq != seq_add(base, 47)) begin
      @(negedge clk_port);
      if (tx_control_run > worst) worst = tx_control_run;
    end
    among = tx_controls - among;
    if (early > 1)
      fail($sformatf("%0d control codewords started on pcs_tx after the replay timer's expiry in cycle %0d and before the replay's first codeword (cycle %0d), with the replay waiting, at most 1 allowed",
                     early, expiry, replay_start));
    else if (replay_start < 0 || replay_start > last_beat)
      fail($sformatf("case did not meet its condition: no replay from seq %0d during the burst of control codewords (last beat in cycle %0d)",
                     base, last_beat));
    else if (worst > 1)
      fail($sformatf("%0d control codewords in a row on pcs_tx during the replay from seq %0d, with a replayed codeword waiting",
                     worst, base));
    else if (among < 2)
      fail($sformatf("case did not meet its condition: only %0d control codewords on pcs_tx during the replay", among));
    note($sformatf("control hold: replay from seq %0d in cycle %0d, expiry %0d, burst's last beat %0d, %0d control codewords before the replay, %0d during it",
                   base, replay_start, expiry, last_beat, early, among));
    rule.to_cycle = cycle;
    far.control_wanted = 1;
    mac_budget = DATA_LEN;
    drain(4000);
  endtask

  task automatic control_hold_fillers();
    int base;
    int fillers;
    int among;
    int worst;
    longint mark;
    longint last_beat;
    line_rule rule;
    ready_mode = READY_ALWAYS;
    ahb_write(REG_FILLER_TIMEOUT, 4);
    wait_quiet();
    base = tx_next_new_seq;
    rule = line_in.drop_controls(cycle, 64'h7FFF_FFFF_FFFF_FFFF);
    fillers = tx_fillers;
    mac_budget = DEPTH;
    mac_offer = 1;
    mark = cycle;
    while (tx_fillers == fillers && cycle - mark < 1000) wait_cycles(1);
    stale_burst(BURST_FILLER, base, last_beat);
    worst = 0;
    among = tx_controls;
    while (cycle <= last_beat + REQUEST_LATE + DECIDE_AHEAD + 10 && seq_distance(tx_next_new_seq, base) < 7 * DEPTH) begin
      @(negedge clk_port);
      if (tx_control_run > worst) worst = tx_control_run;
    end
    among = tx_controls - among;
    if (tx_fillers == fillers || set_index(seq_add(tx_next_new_seq, -1)) < DEPTH)
      fail($sformatf("case did not meet its condition: no filler after seq %0d", seq_add(base, DEPTH - 1)));
    else if (worst > 1)
      fail($sformatf("%0d control codewords in a row on pcs_tx while fillers close the set of seq %0d", worst, base));
    else if (among < 2)
      fail($sformatf("case did not meet its condition: only %0d control codewords on pcs_tx among the fillers", among));
    note($sformatf("control hold: fillers from seq %0d, burst's last beat %0d, %0d control codewords among them",
                   seq_add(base, DEPTH), last_beat, among));
    rule.to_cycle = cycle;
    far.control_wanted = 1;
    ahb_write(REG_FILLER_TIMEOUT, 32);
    drain(4000);
  endtask

  task automatic control_hold_cases();
    limit_from_now(8000);
    control_hold_replay();
    control_hold_fillers();
    ahb_write(REG_REPLAY_TIMEOUT, 2048);
  endtask

  task automatic run_control_hold();
    start_far_end(0);
    far_offer(DATA_LEN);
    mac_offer = 1;
    mac_budget = DATA_LEN;
    drain(4000);
    control_hold_cases();
  endtask

  task automatic run_control_first();
    start_far_end(0);
    far_offer(DATA_LEN);
    mac_offer = 1;
    mac_budget = DATA_LEN;
    drain(4000);
    control_first_case();
  endtask

  initial begin
    mac_board = new("mac");
    far_board = new("far end");
    line_out = new("block to far end", LOOP_DELAY);
    line_in = new("far end to block", FAR_DELAY);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    trace = $test$plusargs("trace");
    keep_going = $test$plusargs("keep_going");
    void'($value$plusargs("kat_gap=%d", kat_gap));
    if ($value$plusargs("seed=%d", run_seed)) random_state = random_state ^ (64'(run_seed) * 64'hD1B54A32D192ED03);
    case (test_name)
      "workload": run_workload();
      "repair": run_repair();
      "nak": run_nak();
      "tags": run_tags();
      "wrap": run_wrap();
      "port_reset": run_port_reset();
      "ahb_reset": run_ahb_reset();
      "enables": run_enables();
      "far_end": run_far_end();
      "far_nak": run_far_nak();
      "far_reset": run_far_reset();
      "known_answers": run_known_answers();
      "peer_faults": run_peer_faults();
      "stress": run_stress();
      "reset_enable": run_reset_enable();
      "restart_rebuild": run_restart_rebuild();
      "nak_in_flight": run_nak_in_flight();
      "peer_restarting": run_peer_restarting();
      "enables_off": run_enables_off();
      "control_first": run_control_first();
      "timer_ack": run_timer_ack();
      "control_second": run_control_second();
      "control_hold": run_control_hold();
      "far_reset_twice": run_far_reset_twice();
      "reset_twice": run_reset_twice();
      "same_base": run_same_base();
      "reset_thrice": run_reset_thrice();
      "both_resets": run_both_resets();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
