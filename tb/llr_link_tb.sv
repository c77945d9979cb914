// Back-to-back testbench: two balonne_llr blocks joined PCS to PCS through an impairing channel
module llr_link_tb;
  import llr_bench_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CONTROL = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_FIRST_SET = 12'h014;
  localparam bit [11:0] REG_REPLAY_TIMEOUT = 12'h01C;
  localparam bit [11:0] REG_NAKS_SENT = 12'h054;
  localparam bit [11:0] REG_REPLAYS = 12'h05C;
  localparam bit [11:0] REG_DELIVERED = 12'h060;

  localparam int LINE_DELAY = 12;
  localparam real SETTLE_NS = 0.1;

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

  // Ports of both ends, index 0 and 1

  logic port_rst_n [2];
  logic ahb_hresetn [2];
  logic ahb_hsel [2];
  logic [11:0] ahb_haddr [2];
  logic [1:0] ahb_htrans [2];
  logic ahb_hwrite [2];
  logic [31:0] ahb_hwdata [2];
  wire ahb_hreadyout [2];
  wire ahb_hresp [2];
  wire [31:0] ahb_hrdata [2];
  wire irq [2];
  logic [511:0] mac_tx_data [2];
  logic mac_tx_start [2];
  logic mac_tx_valid [2];
  wire mac_tx_ready [2];
  wire [511:0] mac_rx_data [2];
  wire [19:0] mac_rx_tag [2];
  wire mac_rx_start [2];
  wire mac_rx_valid [2];
  wire [511:0] pcs_tx_data [2];
  wire [19:0] pcs_tx_tag [2];
  wire pcs_tx_start [2];
  wire pcs_tx_valid [2];
  logic pcs_tx_ready [2];
  logic [511:0] pcs_rx_data [2];
  logic [19:0] pcs_rx_tag [2];
  logic pcs_rx_start [2];
  logic pcs_rx_valid [2];
  logic pcs_rx_uncorrectable [2];
  wire [15:0] scan_out [2];

  initial begin
    for (int e = 0; e < 2; e++) begin
      port_rst_n[e] = 1'b0;
      ahb_hresetn[e] = 1'b0;
      ahb_hsel[e] = 1'b0;
      ahb_haddr[e] = '0;
      ahb_htrans[e] = '0;
      ahb_hwrite[e] = 1'b0;
      ahb_hwdata[e] = '0;
      mac_tx_data[e] = '0;
      mac_tx_start[e] = 1'b0;
      mac_tx_valid[e] = 1'b0;
      pcs_tx_ready[e] = 1'b0;
      pcs_rx_data[e] = '0;
      pcs_rx_tag[e] = '0;
      pcs_rx_start[e] = 1'b0;
      pcs_rx_valid[e] = 1'b0;
      pcs_rx_uncorrectable[e] = 1'b0;
    end
  end

  // Inputs reach each block 100 ps after the edge that drives them, as in the design's own bench

  for (genvar e = 0; e < 2; e++) begin : side
    wire port_rst_n_pin;
    wire ahb_hresetn_pin;
    wire ahb_hsel_pin;
    wire [11:0] ahb_haddr_pin;
    wire [1:0] ahb_htrans_pin;
    wire ahb_hwrite_pin;
    wire [31:0] ahb_hwdata_pin;
    wire [511:0] mac_tx_data_pin;
    wire mac_tx_start_pin;
    wire mac_tx_valid_pin;
    wire pcs_tx_ready_pin;
    wire [511:0] pcs_rx_data_pin;
    wire [19:0] pcs_rx_tag_pin;
    wire pcs_rx_start_pin;
    wire pcs_rx_valid_pin;
    wire pcs_rx_uncorrectable_pin;

    assign #(SETTLE_NS) port_rst_n_pin = port_rst_n[e];
    assign #(SETTLE_NS) ahb_hresetn_pin = ahb_hresetn[e];
    assign #(SETTLE_NS) ahb_hsel_pin = ahb_hsel[e];
    assign #(SETTLE_NS) ahb_haddr_pin = ahb_haddr[e];
    assign #(SETTLE_NS) ahb_htrans_pin = ahb_htrans[e];
    assign #(SETTLE_NS) ahb_hwrite_pin = ahb_hwrite[e];
    assign #(SETTLE_NS) ahb_hwdata_pin = ahb_hwdata[e];
    assign #(SETTLE_NS) mac_tx_data_pin = mac_tx_data[e];
    assign #(SETTLE_NS) mac_tx_start_pin = mac_tx_start[e];
    assign #(SETTLE_NS) mac_tx_valid_pin = mac_tx_valid[e];
    assign #(SETTLE_NS) pcs_tx_ready_pin = pcs_tx_ready[e];
    assign #(SETTLE_NS) pcs_rx_data_pin = pcs_rx_data[e];
    assign #(SETTLE_NS) pcs_rx_tag_pin = pcs_rx_tag[e];
    assign #(SETTLE_NS) pcs_rx_start_pin = pcs_rx_start[e];
    assign #(SETTLE_NS) pcs_rx_valid_pin = pcs_rx_valid[e];
    assign #(SETTLE_NS) pcs_rx_uncorrectable_pin = pcs_rx_uncorrectable[e];

    balonne_llr dut (
      .clk_port(clk_port),
      .hclk(hclk),
      .scan_clk(scan_clk),
      .port_rst_n(port_rst_n_pin),
      .scan_mode(1'b0),
      .scan_en(1'b0),
      .scan_in(16'd0),
      .scan_out(scan_out[e]),
      .mac_tx_data(mac_tx_data_pin),
      .mac_tx_start(mac_tx_start_pin),
      .mac_tx_valid(mac_tx_valid_pin),
      .mac_tx_ready(mac_tx_ready[e]),
      .mac_rx_data(mac_rx_data[e]),
      .mac_rx_tag(mac_rx_tag[e]),
      .mac_rx_start(mac_rx_start[e]),
      .mac_rx_valid(mac_rx_valid[e]),
      .pcs_tx_data(pcs_tx_data[e]),
      .pcs_tx_tag(pcs_tx_tag[e]),
      .pcs_tx_start(pcs_tx_start[e]),
      .pcs_tx_valid(pcs_tx_valid[e]),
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
      .ahb_hsize(3'b010),
      .ahb_hwdata(ahb_hwdata_pin),
      .ahb_hready(1'b1),
      .ahb_hreadyout(ahb_hreadyout[e]),
      .ahb_hresp(ahb_hresp[e]),
      .ahb_hrdata(ahb_hrdata[e]),
      .irq(irq[e])
    );
  end

  // Run state

  string test_name = "";
  bit trace = 0;
  bit keep_going = 0;
  longint cycle = 0;
  longint cycle_limit = 30000;
  int errors = 0;
  longint first_error_cycle = 0;
  bit finishing = 0;
  bit [63:0] random_state = 64'h6A09E667F3BCC908;

  // board[e] holds what end e's MAC offered, delivered by the other end
  scoreboard board [2];
  // line[e] carries end e's pcs_tx to the other end's pcs_rx
  line_model line [2];

  function automatic void fail(string text);
    errors++;
    if (errors == 1) first_error_cycle = cycle;
    if (errors <= 12 || keep_going) $display("BENCH FAIL cycle %0d: %s", cycle, text);
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  // pcs_tx_ready at the line rate: high for the first 10 cycles of windows of 14, 14 and 15

  int ready_phase [2] = '{0, 5};
  int ready_window [2] = '{0, 1};

  // A run may hold an end's pcs_tx_ready low for a while, or high
  bit ready_held [2] = '{0, 0};
  bit ready_full [2] = '{0, 0};
  // pcs_tx_ready as each end saw it, for the last 16 cycles
  bit ready_seen [2][16];

  function automatic bit next_ready(int e);
    bit ready;
    ready = (ready_phase[e] < 10 || ready_full[e]) && !ready_held[e];
    ready_phase[e]++;
    if (ready_phase[e] == ((ready_window[e] == 2) ? 15 : 14)) begin
      ready_phase[e] = 0;
      ready_window[e] = (ready_window[e] + 1) % 3;
    end
    return ready;
  endfunction

  // MAC transmit

  int mac_budget [2] = '{0, 0};
  int mac_offered [2] = '{0, 0};
  bit mac_busy [2] = '{0, 0};
  int mac_beat [2] = '{0, 0};
  codeword mac_word [2];
  logic next_mac_valid [2] = '{1'b0, 1'b0};
  logic next_mac_start [2] = '{1'b0, 1'b0};
  logic [511:0] next_mac_data [2] = '{'0, '0};

  function automatic void drive_mac_tx(int e);
    bit in_reset;
    in_reset = !port_rst_n[e];
    if (in_reset) begin
      mac_busy[e] = 0;
    end else if (mac_busy[e]) begin
      if (mac_beat[e] == 0) begin
        if (mac_tx_valid[e] && mac_tx_ready[e]) begin
          board[e].offer(mac_word[e]);
          mac_budget[e]--;
          mac_beat[e] = 1;
        end
      end else begin
        if (!mac_tx_ready[e]) fail($sformatf("end %0d: mac_tx_ready fell at beat %0d of a codeword", e, mac_beat[e]));
        mac_beat[e]++;
      end
      if (mac_beat[e] == 10) mac_busy[e] = 0;
    end
    if (!mac_busy[e] && !in_reset && mac_budget[e] > 0) begin
      mac_word[e] = random_payload(random_state, 1000000 * e + mac_offered[e]);
      mac_offered[e]++;
      mac_beat[e] = 0;
      mac_busy[e] = 1;
    end
    next_mac_valid[e] = mac_busy[e];
    next_mac_start[e] = mac_busy[e] && mac_beat[e] == 0;
    // The coverage build evaluates both arms of a ?:, so a null word
    // must not be read there.
    if (mac_busy[e])
      next_mac_data[e] = mac_word[e].beat[mac_beat[e]];
    else
      next_mac_data[e] = '0;
  endfunction

  // Losses on each line, counted when they reach the receiver, and the NAK rule

  longint loss_due [2][$];
  int losses [2] = '{0, 0};
  int nak_reference [2] = '{-1, -1};
  int naks [2] = '{0, 0};
  int losses_at_nak [2] = '{0, 0};
  longint nak_cycle [2] = '{-1, -1};
  int nak_x [2] = '{0, 0};
  longint replay_moved_cycle [2] = '{-1, -1};
  int replay_moved_from [2] = '{0, 0};
  int replay_moved_to [2] = '{0, 0};
  int replay_moves [2] = '{0, 0};

  // A loss event for receiver r that is not on its line (a reset, receive enabled again)
  function automatic void loss_event(int r);
    losses[r]++;
  endfunction

  function automatic void losses_step();
    for (int r = 0; r < 2; r++)
      while (loss_due[r].size() > 0 && loss_due[r][0] <= cycle) begin
        void'(loss_due[r].pop_front());
        losses[r]++;
      end
  endfunction

  // Every NAK needs a loss that reached the receiver after its previous NAK was sent
  function automatic void nak_observed(int r, control_t fields);
    int step;
    string moved;
    if (nak_reference[r] < 0) begin
      nak_reference[r] = fields.nak_count;
      return;
    end
    step = (int'(fields.nak_count) - nak_reference[r] + 16) % 16;
    nak_reference[r] = fields.nak_count;
    if (step == 0) return;
    naks[r] += step;
    if (losses[r] == losses_at_nak[r] || step > 1) begin
      moved = "";
      if (nak_cycle[r] >= 0 && replay_moved_cycle[1 - r] > nak_cycle[r])
        moved = $sformatf("; end %0d moved its replay from seq %0d to its acknowledge %0d in cycle %0d",
                          1 - r, replay_moved_from[1 - r], replay_moved_to[1 - r], replay_moved_cycle[1 - r]);
      if (nak_cycle[r] < 0)
        fail($sformatf("end %0d raised a NAK with no loss: nak_count %0d with ack (X) %0d", r, fields.nak_count, fields.ack));
      else
        fail($sformatf("end %0d raised a second NAK for one loss: nak_count %0d with ack (X) %0d, after nak_count %0d with X %0d in cycle %0d and no loss on its line since%s",
                       r, fields.nak_count, fields.ack, (int'(fields.nak_count) - step + 16) % 16, nak_x[r], nak_cycle[r], moved));
    end else if (trace) begin
      note($sformatf("end %0d NAK, nak_count %0d, X %0d", r, fields.nak_count, fields.ack));
    end
    losses_at_nak[r] = losses[r];
    nak_cycle[r] = cycle;
    nak_x[r] = fields.ack;
  endfunction

  // Transmit stream of each end on pcs_tx

  codeword tx_word [2];
  bit tx_open [2] = '{0, 0};
  int tx_beat [2] = '{0, 0};
  int tx_next_new [2] = '{0, 0};
  int tx_last [2] = '{-1, -1};
  int first_seq [2] = '{0, 0};
  bit restarting [2] = '{0, 0};
  int replays_seen [2] = '{0, 0};
  // Control codewords sent by each end, the last of them, and the last beat of the last
  // restart_ack = 1 that reached each end
  int controls_sent [2] = '{0, 0};
  control_t last_control [2];
  longint answer_arrived [2] = '{-1, -1};
  longint last_control_cycle [2] = '{-1, -1};
  longint last_answer_cycle [2] = '{-1, -1};

  function automatic void tx_complete(int e, codeword w);
    control_t fields;
    codeword sent;
    int seq;
    int r;
    r = 1 - e;
    if (tag_code(w.tag) == CODE_CONTROL) begin
      fields = control_fields(w);
      if (!control_well_formed(w)) fail($sformatf("end %0d: malformed control codeword on pcs_tx", e));
      handshake_control_sent(e, w, fields);
      controls_sent[e]++;
      last_control[e] = fields;
      last_control_cycle[e] = w.cycle;
      if (fields.restart_ack) last_answer_cycle[e] = w.cycle;
      if (restarting[e] && !fields.restart_req) restarting[e] = 0;
      // Answer to the other end's restart: that end delivers again from this base
      if (fields.restart_ack && restarting[r]) board[e].rewind(fields.base);
      nak_observed(e, fields);
    end else begin
      seq = tag_seq(w.tag);
      restart_numbered_sent(e, w);
      if (!tag_consistent(w.tag)) fail($sformatf("end %0d: inconsistent tag %05h on pcs_tx", e, w.tag));
      if (seq == tx_next_new[e]) begin
        tx_next_new[e] = seq_add(seq, 1);
        if (tag_is_data(w.tag) && !board[e].frame_check(w)) fail(board[e].last_error);
      end else if (tx_last[e] >= 0 && seq != seq_add(tx_last[e], 1)) begin
        if (seq_after(seq, tx_last[e])) begin
          replay_moves[e]++;
          replay_moved_cycle[e] = cycle;
          replay_moved_from[e] = seq_add(tx_last[e], 1);
          replay_moved_to[e] = seq;
          if (trace) note($sformatf("end %0d replay moves from %0d to %0d", e, seq_add(tx_last[e], 1), seq));
        end else begin
          replays_seen[e]++;
        end
      end
      tx_last[e] = seq;
    end
    sent = w.clone();
    if (tag_code(w.tag) == CODE_CONTROL && fields.restart_ack && taken_cycle[e] >= 0 && w.cycle > taken_cycle[e])
      sent.answers_reset = taken_reset[e];
    if (trace)
      if (tag_code(w.tag) == CODE_CONTROL)
        note($sformatf("end %0d pcs_tx control ack %0d nak %0d req %0d ack %0d epoch %0d peer_epoch %0d base %0d", e, fields.ack,
                       fields.nak_count, fields.restart_req, fields.restart_ack, fields.epoch, fields.peer_epoch, fields.base));
      else
        note($sformatf("end %0d pcs_tx seq %0d code %0d", e, tag_seq(w.tag), tag_code(w.tag)));
    if (!line[e].push(sent, cycle) || sent.impaired)
      if (tag_code(w.tag) != CODE_CONTROL) loss_due[r].push_back(cycle + LINE_DELAY);
  endfunction

  function automatic void monitor_pcs_tx(int e);
    if (!port_rst_n[e]) begin
      tx_open[e] = 0;
      return;
    end
    epoch[e].watch_step(cycle, pcs_tx_valid[e] || (cycle >= 8 && !ready_seen[e][(cycle - 8) % 16]));
    if (!pcs_tx_valid[e]) begin
      if (tx_open[e]) fail($sformatf("end %0d: pcs_tx_valid fell at beat %0d", e, tx_beat[e]));
      tx_open[e] = 0;
      return;
    end
    if (pcs_tx_start[e]) begin
      if (tx_open[e]) fail($sformatf("end %0d: pcs_tx_start at beat %0d", e, tx_beat[e]));
      tx_word[e] = new();
      tx_word[e].tag = pcs_tx_tag[e];
      tx_word[e].cycle = cycle;
      tx_open[e] = 1;
      tx_beat[e] = 0;
      if (pcs_tx_tag[e] == control_tag() && pcs_tx_data[e][17]) epoch[e].announcement_started();
    end else if (!tx_open[e]) begin
      fail($sformatf("end %0d: pcs_tx_valid without a codeword start", e));
      return;
    end
    if (pcs_tx_tag[e] != tx_word[e].tag) fail($sformatf("end %0d: pcs_tx_tag changed inside a codeword", e));
    tx_word[e].beat[tx_beat[e]] = pcs_tx_data[e];
    if (tx_beat[e] == 0 && tx_word[e].tag == control_tag()) epoch[e].observe(control_fields(tx_word[e]), cycle);
    tx_beat[e]++;
    if (tx_beat[e] == 10) begin
      tx_open[e] = 0;
      tx_complete(e, tx_word[e]);
    end
  endfunction

  // Receive stream driven on each end's pcs_rx from the other end's line

  codeword rx_word [2];
  int rx_beat [2] = '{10, 10};
  logic next_rx_valid [2] = '{1'b0, 1'b0};
  logic next_rx_start [2] = '{1'b0, 1'b0};
  logic [511:0] next_rx_data [2] = '{'0, '0};
  logic [19:0] next_rx_tag [2] = '{'0, '0};
  logic next_rx_flag [2] = '{1'b0, 1'b0};

  function automatic void drive_pcs_rx(int e);
    if (rx_beat[e] == 10) begin
      rx_word[e] = line[1 - e].pop(cycle);
      if (rx_word[e] != null) begin
        rx_beat[e] = 0;
        handshake_arrival(e, rx_word[e]);
      end
    end
    if (rx_beat[e] == 9) begin
      handshake_arrival_end(e, rx_word[e]);
      if (tag_code(rx_word[e].sent_tag) == CODE_CONTROL && !rx_word[e].impaired && control_well_formed(rx_word[e]))
        epoch[e].arrival(control_fields(rx_word[e]), cycle);
    end
    if (rx_beat[e] < 10) begin
      next_rx_valid[e] = 1'b1;
      next_rx_start[e] = rx_beat[e] == 0;
      next_rx_data[e] = rx_word[e].beat[rx_beat[e]];
      next_rx_tag[e] = rx_word[e].tag;
      next_rx_flag[e] = rx_word[e].uncorrectable;
      rx_beat[e]++;
    end else begin
      next_rx_valid[e] = 1'b0;
      next_rx_start[e] = 1'b0;
      next_rx_data[e] = '0;
      next_rx_tag[e] = '0;
      next_rx_flag[e] = 1'b0;
    end
  endfunction

  // MAC receive: every codeword that the other end's MAC handed over, once and in order

  codeword mac_rx_word [2];
  bit mac_rx_open [2] = '{0, 0};
  int mac_rx_beat [2] = '{0, 0};
  int delivered [2] = '{0, 0};
  int last_delivered_seq [2] = '{-1, -1};
  int delivery_watch_seq [2] = '{-1, -1};
  longint delivery_watch_cycle [2] = '{-1, -1};

  function automatic void monitor_mac_rx(int e);
    if (!port_rst_n[e]) begin
      mac_rx_open[e] = 0;
      return;
    end
    if (!mac_rx_valid[e]) begin
      if (mac_rx_open[e]) fail($sformatf("end %0d: mac_rx_valid fell at beat %0d", e, mac_rx_beat[e]));
      mac_rx_open[e] = 0;
      return;
    end
    if (mac_rx_start[e]) begin
      if (mac_rx_open[e]) fail($sformatf("end %0d: mac_rx_start at beat %0d", e, mac_rx_beat[e]));
      mac_rx_word[e] = new();
      mac_rx_word[e].tag = mac_rx_tag[e];
      mac_rx_open[e] = 1;
      mac_rx_beat[e] = 0;
    end else if (!mac_rx_open[e]) begin
      fail($sformatf("end %0d: mac_rx_valid without a codeword start", e));
      return;
    end
    if (mac_rx_tag[e] != mac_rx_word[e].tag) fail($sformatf("end %0d: mac_rx_tag changed inside a codeword", e));
    mac_rx_word[e].beat[mac_rx_beat[e]] = mac_rx_data[e];
    mac_rx_beat[e]++;
    if (mac_rx_beat[e] == 10) begin
      mac_rx_open[e] = 0;
      if (!board[1 - e].deliver_check(mac_rx_word[e])) fail({$sformatf("end %0d: ", e), board[1 - e].last_error});
      if (trace) note($sformatf("end %0d mac_rx seq %0d", e, tag_seq(mac_rx_word[e].tag)));
      delivered[e]++;
      last_delivered_seq[e] = tag_seq(mac_rx_word[e].tag);
      if (last_delivered_seq[e] == delivery_watch_seq[e] && delivery_watch_cycle[e] < 0) delivery_watch_cycle[e] = cycle;
    end
  endfunction

  // Port reset of one end: what it had not delivered is lost, and what it had sent but the
  // other end had not delivered may still be delivered, in order

  int port_low [2] = '{0, 0};
  int port_resets [2] = '{0, 0};
  longint reset_cycle [2] = '{-1, -1};

  function automatic void port_reset_taken(int e);
    port_resets[e]++;
    reset_cycle[e] = cycle;
    epoch[e].port_reset(cycle);
    restart_end_cycle[e] = -1;
    announcements[e] = 0;
    announcement_flips[e] = 0;
    own_answer_cycle[e] = -1;
    stale_answers[e] = 0;
    taken_reset[e] = -1;
    taken_cycle[e] = -1;
    board[e].pending_optional();
    tx_next_new[e] = first_seq[e];
    tx_last[e] = -1;
    restarting[e] = 1;
    mac_rx_open[e] = 0;
    line[e].forget();
    line[e].rules.delete();
    nak_reference[e] = -1;
    nak_cycle[e] = -1;
    handshake_forget(e);
    for (int r = 0; r < 2; r++) loss_event(r);
  endfunction

  // Each register block's running flag as the hclk edge takes ahb_hresetn, and its value at the
  // clk_port edge before
  bit hclk_running [2] = '{0, 0};
  bit running_taken [2] = '{0, 0};

  always @(posedge hclk)
    for (int e = 0; e < 2; e++) hclk_running[e] = ahb_hresetn[e] === 1'b1;

  // Cycle engine

  always @(posedge clk_port) begin
    cycle++;
    losses_step();
    for (int e = 0; e < 2; e++) begin
      ready_seen[e][cycle % 16] = pcs_tx_ready[e];
      if (!port_rst_n[e]) port_low[e]++;
      else port_low[e] = 0;
      if (port_low[e] == 1) port_reset_taken(e);
      if (port_low[e] != 0 && ahb_hresetn[e] === 1'b0) begin
        epoch[e].clear();
        clear_seen[e] = 1;
      end
      if (port_low[e] == 0 && epoch[e].in_reset) epoch[e].port_release(cycle);
      if (clear_seen[e] && (port_low[e] == 0 || (hclk_running[e] && !running_taken[e]))) begin
        epoch[e].quiet_from(cycle);
        clear_seen[e] = 0;
      end
      running_taken[e] = hclk_running[e];
      epoch[e].step(cycle);
      monitor_pcs_tx(e);
      monitor_mac_rx(e);
    end
    for (int e = 0; e < 2; e++) begin
      drive_mac_tx(e);
      drive_pcs_rx(e);
      mac_tx_valid[e] <= next_mac_valid[e];
      mac_tx_start[e] <= next_mac_start[e];
      mac_tx_data[e] <= next_mac_data[e];
      pcs_rx_valid[e] <= next_rx_valid[e];
      pcs_rx_start[e] <= next_rx_start[e];
      pcs_rx_data[e] <= next_rx_data[e];
      pcs_rx_tag[e] <= next_rx_tag[e];
      pcs_rx_uncorrectable[e] <= next_rx_flag[e];
      pcs_tx_ready[e] <= next_ready(e);
      while (epoch[e].errors.size() > 0) fail(epoch[e].errors.pop_front());
    end
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run %s passed %0d cycles", test_name, cycle_limit));
      finish_run();
    end
    if (!keep_going && errors > 0 && cycle > first_error_cycle + 300) finish_run();
  end

  function automatic void finish_run();
    if (finishing) return;
    finishing = 1;
    $display("FIGURE cycles %0d", cycle);
    for (int e = 0; e < 2; e++)
      $display("run %s: end %0d took %0d codewords and delivered %0d, %0d NAKs, %0d replays and %0d replay moves seen on its pcs_tx, %0d impaired on its line, %0d losses counted at it",
               test_name, e, board[e].entries.size(), delivered[e], naks[e], replays_seen[e],
               replay_moves[e], line[e].impaired, losses[e]);
    for (int e = 0; e < 2; e++)
      $display("run %s: end %0d sent %0d control codewords checked against the restart epoch rule, %0d epoch flips on an answer, %0d requested control codewords on time, %0d arrivals taken or not within the bench's doubt",
               test_name, e, epoch[e].checks, epoch[e].flips, epoch[e].watches_met, epoch[e].doubts);
    if (delivered[0] + delivered[1] == 0) fail("nothing was delivered in this run");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endfunction

  // AHB-Lite master of each end

  task automatic ahb_write(input int e, input bit [11:0] address, input bit [31:0] data);
    @(posedge hclk);
    ahb_hsel[e] <= 1'b1;
    ahb_haddr[e] <= address;
    ahb_htrans[e] <= 2'b10;
    ahb_hwrite[e] <= 1'b1;
    @(posedge hclk);
    ahb_hsel[e] <= 1'b0;
    ahb_htrans[e] <= 2'b00;
    ahb_hwrite[e] <= 1'b0;
    ahb_hwdata[e] <= data;
    @(posedge hclk);
  endtask

  task automatic ahb_read(input int e, input bit [11:0] address, output bit [31:0] data);
    @(posedge hclk);
    ahb_hsel[e] <= 1'b1;
    ahb_haddr[e] <= address;
    ahb_htrans[e] <= 2'b10;
    ahb_hwrite[e] <= 1'b0;
    @(posedge hclk);
    ahb_hsel[e] <= 1'b0;
    ahb_htrans[e] <= 2'b00;
    @(negedge hclk);
    data = ahb_hrdata[e];
    if (ahb_hreadyout[e] !== 1'b1 || ahb_hresp[e] !== 1'b0) fail($sformatf("end %0d: AHB read not OKAY", e));
    @(posedge hclk);
  endtask

  task automatic ahb_expect(input int e, input bit [11:0] address, input bit [31:0] mask, input bit [31:0] value, input string what);
    bit [31:0] data;
    ahb_read(e, address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("end %0d: %s: register %03h reads %08h, expected %08h under mask %08h", e, what, address, data, value, mask));
  endtask

  // Sequencing

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_port);
  endtask

  task automatic set_up(input int e, input int first_set);
    ahb_expect(e, REG_ID, 32'hFFFFFFFF, 32'h4C4C5201, "ID");
    ahb_expect(e, REG_STATUS, 32'h1, 32'h1, "STATUS.port_reset while the port is in reset");
    first_seq[e] = first_set * SET_LEN;
    ahb_write(e, REG_FIRST_SET, first_set);
    ahb_write(e, REG_CONTROL, 32'h7);
    ahb_expect(e, REG_CONTROL, 32'h7, 32'h7, "CONTROL");
  endtask

  task automatic wait_link_up(input int e, input int limit);
    bit [31:0] data;
    longint start;
    start = cycle;
    data = 0;
    while (!data[1]) begin
      ahb_read(e, REG_STATUS, data);
      if (cycle - start > limit) begin
        fail($sformatf("end %0d: STATUS.link_up not set %0d cycles after reset", e, limit));
        finish_run();
      end
    end
  endtask

  // Both ends power up together. The quiet time that follows extends the run's watchdog.
  task automatic bring_up(input int first_set_0, input int first_set_1);
    cycle_limit += QUIET_CYCLES;
    repeat (6) @(posedge hclk);
    ahb_hresetn[0] <= 1'b1;
    ahb_hresetn[1] <= 1'b1;
    fork
      set_up(0, first_set_0);
      set_up(1, first_set_1);
    join
    wait_cycles(10);
    tx_next_new = first_seq;
    restarting = '{1, 1};
    port_rst_n[0] <= 1'b1;
    port_rst_n[1] <= 1'b1;
    fork
      wait_link_up(0, QUIET_CYCLES + 2000);
      wait_link_up(1, QUIET_CYCLES + 2000);
    join
  endtask

  task automatic offer(input int count);
    mac_budget[0] += count;
    mac_budget[1] += count;
  endtask

  task automatic drain(input int limit);
    longint start;
    start = cycle;
    while (mac_budget[0] > 0 || mac_budget[1] > 0 || mac_busy[0] || mac_busy[1] ||
           board[0].pending() > 0 || board[1].pending() > 0) begin
      wait_cycles(10);
      if (cycle - start > limit) begin
        fail($sformatf("not drained after %0d cycles: %0d and %0d codewords not taken, %0d and %0d not delivered",
                       limit, mac_budget[0], mac_budget[1], board[0].pending(), board[1].pending()));
        finish_run();
      end
    end
    wait_cycles(100);
  endtask

  // The sequence of set index `index` in the set `sets` after end e's next new codeword
  function automatic int seq_ahead(int e, int sets, int index);
    return seq_add(set_start(tx_next_new[e]), (sets + 1) * SET_LEN + index);
  endfunction

  // Impairments in both directions at once: bursts of 1, D and D + 1, CRC misses, damaged
  // tags, codewords taken off the line, and lost control codewords

  task automatic impair_line(int e);
    line_rule rule;
    int base;
    base = seq_ahead(e, 0, 0);
    // set 0: one erasure, and a CRC miss in another group
    void'(line[e].erase(seq_add(base, 4 + e)));
    void'(line[e].flip(seq_add(base, 12), 3, 100 + 7 * e));
    // set 2: a burst of D in mid-set
    for (int i = 0; i < DEPTH; i++) void'(line[e].erase(seq_add(base, 2 * SET_LEN + 7 + e + i)));
    // set 4: a damaged tag that claims the next codeword of its group
    void'(line[e].retag(seq_add(base, 4 * SET_LEN + 9), numbered_tag(seq_add(base, 4 * SET_LEN + 9 + DEPTH), 0)));
    // set 6: a burst of D + 1, which costs one group two members
    for (int i = 0; i <= DEPTH; i++) void'(line[e].erase(seq_add(base, 6 * SET_LEN + 10 + 2 * e + i)));
    // set 8: a codeword taken off the line, and a lost parity
    void'(line[e].drop(seq_add(base, 8 * SET_LEN + 5)));
    void'(line[e].erase(seq_add(base, 8 * SET_LEN + DATA_LEN + 1)));
    // set 10: a CRC miss in the parity span
    void'(line[e].flip(seq_add(base, 10 * SET_LEN + 7 * DEPTH + 1), 9, 40));
    // set 12: a burst of D + 1 across the set start
    for (int i = 0; i <= DEPTH; i++) void'(line[e].erase(seq_add(base, 13 * SET_LEN - 2 + i)));
    // Control codewords: the first with a new NAK count is lost, and all are taken off the
    // line for a while
    void'(line[e].erase_control(1, 1, cycle, cycle + 20000));
    rule = line[e].drop_controls(cycle + 1200 + 300 * e, cycle + 1700 + 300 * e);
  endtask

  task automatic run_impair();
    cycle_limit = 14000;
    bring_up(0, 40);
    // A short replay timer, so that the lost NAK and acknowledges cost little time
    ahb_write(0, REG_REPLAY_TIMEOUT, 700);
    ahb_write(1, REG_REPLAY_TIMEOUT, 700);
    offer(4);
    wait_cycles(200);
    impair_line(0);
    impair_line(1);
    offer(15 * DATA_LEN);
    drain(9000);
    for (int e = 0; e < 2; e++)
      foreach (line[e].rules[i])
        if (line[e].rules[i].hits == 0)
          fail($sformatf("case did not meet its condition: impairment %0d on the line from end %0d (seq %0d) was never applied",
                         i, e, line[e].rules[i].seq));
    if (naks[0] < 2 || naks[1] < 2) fail($sformatf("%0d and %0d NAKs, expected at least 2 at each end", naks[0], naks[1]));
    // NAKS_SENT counts the same increments as the control codewords show
    wait_cycles(400);
    for (int e = 0; e < 2; e++) begin
      ahb_expect(e, REG_NAKS_SENT, 32'hFFFFFFFF, naks[e], "NAKS_SENT");
      ahb_expect(e, REG_DELIVERED, 32'hFFFFFFFF, delivered[e], "DELIVERED");
    end
  endtask

  // A NAK while R drains a rebuilt set: a burst of D at a set start is rebuilt, and once R
  // has passed the rebuilt codewords a codeword of the next set is taken off the line. The
  // replay of X then lets R run over the held codewords to the lost one, and the sender
  // takes that acknowledge during its replay.

  task automatic nak_behind(int e);
    int r;
    int mark;
    int lost;
    longint deadline;
    r = 1 - e;
    mark = seq_ahead(e, 0, 0);
    for (int i = 0; i < DEPTH; i++) void'(line[e].erase(seq_add(mark, i)));
    deadline = cycle + 4000;
    while (last_delivered_seq[r] != seq_add(mark, DEPTH) && cycle < deadline) wait_cycles(1);
    if (last_delivered_seq[r] != seq_add(mark, DEPTH)) begin
      fail($sformatf("end %0d: seq %0d of end %0d not delivered after the burst at seq %0d", r, seq_add(mark, DEPTH), e, mark));
      return;
    end
    lost = tx_next_new[e];
    if (set_start(lost) != seq_add(mark, SET_LEN) || set_index(lost) > 7 * DEPTH - 2)
      fail($sformatf("case did not meet its condition: seq %0d is end %0d's next when R passes seq %0d", lost, e, seq_add(mark, DEPTH)));
    void'(line[e].drop(lost));
    if (trace) note($sformatf("end %0d: burst at %0d rebuilt, seq %0d taken off the line", e, mark, lost));
  endtask

  task automatic run_second_nak();
    cycle_limit = 9000;
    bring_up(3, 100);
    offer(DATA_LEN);
    drain(2000);
    offer(6 * DATA_LEN);
    fork
      nak_behind(0);
      nak_behind(1);
    join
    drain(4000);
    if (naks[0] < 1 || naks[1] < 1) fail($sformatf("%0d and %0d NAKs, expected at least one at each end", naks[0], naks[1]));
  endtask

  // Each end's clk_port and hclk domains reset alone in mid-traffic

  task automatic port_reset(int e, int first_set);
    bit [31:0] data;
    ahb_write(e, REG_FIRST_SET, first_set);
    wait_cycles(20);
    first_seq[e] = first_set * SET_LEN;
    // Asserted between clock edges, in the middle of a codeword on pcs_tx
    while (!(tx_open[e] && tx_beat[e] == 2)) wait_cycles(1);
    #(period_ns * 0.3);
    port_rst_n[e] = 1'b0;
    wait_cycles(12);
    ahb_read(e, REG_STATUS, data);
    if (!data[0]) fail($sformatf("end %0d: STATUS.port_reset is 0 during the port reset", e));
    ahb_expect(e, REG_CONTROL, 32'h7, 32'h7, "CONTROL kept over the port reset");
    @(posedge clk_port);
    port_rst_n[e] <= 1'b1;
    wait_link_up(e, 3000);
    wait_link_up(1 - e, 3000);
  endtask

  task automatic hclk_reset(int e);
    wait_cycles(37 * (e + 1));
    @(posedge hclk);
    ahb_hresetn[e] <= 1'b0;
    repeat (5) @(posedge hclk);
    // Released with a write to CONTROL in the same cycle, which must be taken. Receive comes
    // back with it and raises a NAK for the numbered codewords dropped meanwhile.
    ahb_hresetn[e] <= 1'b1;
    ahb_hsel[e] <= 1'b1;
    ahb_haddr[e] <= REG_CONTROL;
    ahb_htrans[e] <= 2'b10;
    ahb_hwrite[e] <= 1'b1;
    @(posedge hclk);
    ahb_hsel[e] <= 1'b0;
    ahb_htrans[e] <= 2'b00;
    ahb_hwrite[e] <= 1'b0;
    ahb_hwdata[e] <= 32'h7;
    loss_event(e);
    ahb_expect(e, REG_CONTROL, 32'h7, 32'h7, "CONTROL written in the first cycle after ahb_hresetn");
    ahb_expect(e, REG_REPLAY_TIMEOUT, 32'hFFFF, 2048, "REPLAY_TIMEOUT back at its reset value");
    ahb_write(e, REG_FIRST_SET, first_seq[e] / SET_LEN);
  endtask

  task automatic run_resets();
    cycle_limit = 24000;
    bring_up(0, 20);
    offer(1 << 20);
    wait_cycles(600);
    void'(line[0].erase(seq_ahead(0, 0, 5)));
    void'(line[1].erase(seq_ahead(1, 0, 8)));
    wait_cycles(500);
    port_reset(0, 7);
    wait_cycles(900);
    port_reset(1, 60);
    wait_cycles(900);
    hclk_reset(0);
    wait_cycles(900);
    hclk_reset(1);
    wait_cycles(900);
    mac_budget = '{0, 0};
    drain(4000);
    for (int e = 0; e < 2; e++)
      if (board[e].redelivered == 0)
        note($sformatf("end %0d's stream was not delivered again after the other end's reset", e));
      else
        note($sformatf("%0d codewords of end %0d delivered again after the other end's reset", board[e].redelivered, e));
  endtask

  // Restart handshake watch
  //
  // The other end's announcement (restart_req = 1) is taken when its last beat is driven on
  // this end's pcs_rx. From then until its restart_req = 0 arrives, this end may finish only the
  // codeword in progress: no numbered codeword may start after this end's own restart_ack = 1
  // control codeword, nor later than ANNOUNCE_SETTLE cycles after that last beat (the 16 of the
  // NAK bound and one codeword already scheduled). The first numbered codeword after the
  // restart_req = 0 must be the replay from the base this end answered with.
  localparam int ANNOUNCE_SETTLE = 26;
  bit restart_watch = 0;
  bit announce_open [2] = '{0, 0};
  longint announce_end [2] = '{-1, -1};
  longint answer_cycle [2] = '{-1, -1};
  int answer_base [2] = '{-1, -1};
  bit release_pending [2] = '{0, 0};
  longint release_cycle [2] = '{-1, -1};
  int announces_seen [2] = '{0, 0};
  int releases_checked [2] = '{0, 0};
  // What this end was doing when the latest announcement reached it
  bit replaying_at_announce [2] = '{0, 0};
  longint release_to_announce [2] = '{-1, -1};

  // After a handshake, every control codeword with restart_req = 0 carries ack = the other end's
  // announced base until the other end's first numbered codeword reaches this end. The watch
  // arms with this end's first control codeword that clears restart_req after its own reset or
  // that answers with restart_ack = 1, because one already scheduled may still carry the old ack.
  bit ack_watch = 0;
  bit ack_window [2] = '{0, 0};
  bit ack_armed [2] = '{0, 0};
  int ack_base [2] = '{-1, -1};
  int ack_checks [2] = '{0, 0};
  int ack_wrong [2] = '{0, 0};

  // Where each end's transmit stood when the next new NAK count reached it, and when its next
  // replay started
  int last_index_at_nak [2] = '{-1, -1};
  bit nak_track [2] = '{0, 0};
  longint nak_arrival [2] = '{-1, -1};
  longint jump_after_nak [2] = '{-1, -1};
  int nak_arrival_count [2] = '{-1, -1};

  // A restarting end may take only an answer that the other end sent after it had taken an
  // announcement from the end's latest reset. Such an answer is fresh. Answers that reach a
  // restarting end are sorted into stale and fresh, and an end must not clear restart_req
  // before a fresh one has reached it. An answer that starts on pcs_tx after the announcement's
  // last beat counts as fresh, although the block may have decided it a few cycles before.
  int taken_reset [2] = '{-1, -1};
  longint taken_cycle [2] = '{-1, -1};
  int stale_answers [2] = '{0, 0};
  int stale_ack [2] = '{-1, -1};
  longint stale_cycle [2] = '{-1, -1};
  longint own_answer_cycle [2] = '{-1, -1};

  // Restart epoch of each end, held to the rule in every control codeword it sends, and the
  // epochs of its announcements since its port reset
  epoch_model epoch [2];
  bit clear_seen [2] = '{0, 0};
  longint restart_end_cycle [2] = '{-1, -1};
  int announcements [2] = '{0, 0};
  int announcement_flips [2] = '{0, 0};
  bit announcement_epoch [2] = '{0, 0};

  function automatic void handshake_forget(int e);
    announce_open[e] = 0;
    release_pending[e] = 0;
    answer_cycle[e] = -1;
    ack_window[e] = 0;
    ack_armed[e] = 0;
  endfunction

  function automatic void handshake_arrival(int e, codeword w);
    if (tag_code(w.sent_tag) == CODE_CONTROL) return;
    ack_window[e] = 0;
    ack_armed[e] = 0;
  endfunction

  function automatic void handshake_arrival_end(int e, codeword w);
    control_t fields;
    if (tag_code(w.sent_tag) != CODE_CONTROL || w.impaired) return;
    fields = control_fields(w);
    if (fields.restart_ack) answer_arrived[e] = cycle;
    if (fields.restart_ack && restarting[e]) begin
      if (w.answers_reset != port_resets[e]) begin
        stale_answers[e]++;
        stale_ack[e] = int'(fields.ack);
        stale_cycle[e] = cycle;
      end else if (own_answer_cycle[e] < 0) begin
        own_answer_cycle[e] = cycle;
      end
    end
    if (fields.restart_req) begin
      taken_reset[e] = (w.cycle - LINE_DELAY > reset_cycle[1 - e]) ? port_resets[1 - e] : -1;
      taken_cycle[e] = cycle;
    end
    if (nak_track[e] && nak_arrival_count[e] >= 0 && int'(fields.nak_count) != nak_arrival_count[e] &&
        !fields.restart_req && !fields.restart_ack) begin
      nak_track[e] = 0;
      nak_arrival[e] = cycle;
      last_index_at_nak[e] = tx_last[e] >= 0 ? set_index(tx_last[e]) : -1;
    end
    nak_arrival_count[e] = int'(fields.nak_count);
    if (fields.restart_req || (fields.restart_ack && restarting[e])) begin
      ack_window[e] = 1;
      ack_base[e] = int'(fields.base);
    end
    if (fields.restart_req && !announce_open[e]) begin
      announce_open[e] = 1;
      announce_end[e] = cycle;
      answer_cycle[e] = -1;
      release_to_announce[e] = release_pending[e] ? cycle - release_cycle[e] : -1;
      release_pending[e] = 0;
      announces_seen[e]++;
      replaying_at_announce[e] = tx_last[e] >= 0 && seq_add(tx_last[e], 1) != tx_next_new[e];
    end else if (!fields.restart_req && announce_open[e]) begin
      announce_open[e] = 0;
      release_pending[e] = answer_cycle[e] >= 0;
      release_cycle[e] = cycle;
    end
  endfunction

  function automatic void handshake_control_sent(int e, codeword w, control_t fields);
    if (restarting[e] && !fields.restart_req && restart_end_cycle[e] < 0) restart_end_cycle[e] = w.cycle;
    if (fields.restart_req) begin
      if (announcements[e] > 0 && fields.epoch != announcement_epoch[e]) announcement_flips[e]++;
      announcement_epoch[e] = fields.epoch;
      announcements[e]++;
    end
    if (restarting[e] && !fields.restart_req && own_answer_cycle[e] < 0)
      fail($sformatf("end %0d: control codeword in cycle %0d clears restart_req, but no fresh answer has reached it since its reset, only %0d stale ones (the last with ack %0d in cycle %0d)",
                     e, w.cycle, stale_answers[e], stale_ack[e], stale_cycle[e]));
    if (announce_open[e] && fields.restart_ack && !restarting[e]) begin
      if (answer_cycle[e] < 0) answer_cycle[e] = w.cycle;
      answer_base[e] = int'(fields.base);
    end
    if (!ack_window[e] || fields.restart_req) return;
    if (restarting[e] || fields.restart_ack) ack_armed[e] = 1;
    if (!ack_armed[e] || !ack_watch) return;
    ack_checks[e]++;
    if (int'(fields.ack) != ack_base[e]) begin
      ack_wrong[e]++;
      fail($sformatf("end %0d: control codeword in cycle %0d with restart_req 0, restart_ack %0d carries ack %0d, expected the other end's base %0d",
                     e, w.cycle, fields.restart_ack, fields.ack, ack_base[e]));
    end
  endfunction

  function automatic void restart_numbered_sent(int e, codeword w);
    int seq;
    seq = tag_seq(w.tag);
    if (tx_last[e] >= 0 && seq != seq_add(tx_last[e], 1) && !seq_after(seq, tx_last[e]) && nak_arrival[e] >= 0 &&
        jump_after_nak[e] < nak_arrival[e])
      jump_after_nak[e] = w.cycle;
    if (!restart_watch) return;
    if (announce_open[e] && !restarting[e]) begin
      if (answer_cycle[e] >= 0 && w.cycle > answer_cycle[e])
        fail($sformatf("end %0d: numbered seq %0d started on pcs_tx in cycle %0d, after its restart_ack = 1 in cycle %0d and before the other end's restart_req = 0",
                       e, seq, w.cycle, answer_cycle[e]));
      else if (w.cycle >= announce_end[e] + ANNOUNCE_SETTLE)
        fail($sformatf("end %0d: numbered seq %0d started on pcs_tx in cycle %0d, %0d cycles after the other end's restart announcement reached pcs_rx",
                       e, seq, w.cycle, w.cycle - announce_end[e]));
    end
    if (release_pending[e]) begin
      release_pending[e] = 0;
      releases_checked[e]++;
      if (seq != answer_base[e])
        fail($sformatf("end %0d: first numbered codeword after the other end's restart_req = 0 is seq %0d, expected the replay from base %0d",
                       e, seq, answer_base[e]));
    end
  endfunction

  // Pulse of port_rst_n between clock edges, short of a full cycle
  task automatic pulse_port(int e);
    @(posedge clk_port);
    #(period_ns * 0.3);
    port_rst_n[e] = 1'b0;
    @(posedge clk_port);
    #(period_ns * 0.3);
    port_rst_n[e] = 1'b1;
  endtask

  // Short replay timer: two losses in one set, with REPLAY_TIMEOUT shorter than the replay up to
  // the group's parity, at both ends. Every codeword must be delivered within the bound after
  // both MACs have handed over their last codeword.

  localparam int TIMER_DRAIN_BOUND = 6000;
  int loss_index = 3;

  task automatic short_timer_case(int timeout);
    longint stopped;
    int marks [2];
    bit [31:0] replays;
    ahb_write(0, REG_REPLAY_TIMEOUT, timeout);
    ahb_write(1, REG_REPLAY_TIMEOUT, timeout);
    offer(DATA_LEN);
    wait_cycles(150);
    for (int e = 0; e < 2; e++) begin
      marks[e] = seq_ahead(e, 0, loss_index);
      void'(line[e].erase(marks[e]));
      void'(line[e].erase(seq_add(marks[e], 1)));
    end
    // The MACs stop when they have handed over three sets, or when the blocks stop taking them
    offer(3 * DATA_LEN);
    stopped = cycle;
    while ((mac_budget[0] > 0 || mac_budget[1] > 0) && cycle - stopped < TIMER_DRAIN_BOUND) wait_cycles(10);
    if (mac_budget[0] > 0 || mac_budget[1] > 0)
      fail($sformatf("REPLAY_TIMEOUT %0d: %0d codewords of end 0 and %0d of end 1 not taken from the MACs in %0d cycles",
                     timeout, mac_budget[0], mac_budget[1], TIMER_DRAIN_BOUND));
    mac_budget = '{0, 0};
    // A first beat that a stuck block never takes is withdrawn
    while ((mac_busy[0] && mac_beat[0] != 0) || (mac_busy[1] && mac_beat[1] != 0)) wait_cycles(1);
    mac_busy = '{0, 0};
    stopped = cycle;
    while ((board[0].pending() > 0 || board[1].pending() > 0) && cycle - stopped <= TIMER_DRAIN_BOUND) wait_cycles(10);
    note($sformatf("REPLAY_TIMEOUT %0d: losses at seq %0d, %0d (end 0) and %0d, %0d (end 1), %0d and %0d codewords undelivered %0d cycles after the MACs stopped",
                   timeout, marks[0], seq_add(marks[0], 1), marks[1], seq_add(marks[1], 1), board[0].pending(),
                   board[1].pending(), cycle - stopped));
    if (board[0].pending() > 0 || board[1].pending() > 0) begin
      fail($sformatf("REPLAY_TIMEOUT %0d: %0d codewords of end 0 and %0d of end 1 not delivered %0d cycles after the MACs stopped",
                     timeout, board[0].pending(), board[1].pending(), TIMER_DRAIN_BOUND));
      finish_run();
    end
    foreach (line[e]) foreach (line[e].rules[i])
      if (line[e].rules[i].hits == 0)
        fail($sformatf("REPLAY_TIMEOUT %0d: case did not meet its condition: seq %0d was never erased on the line from end %0d",
                       timeout, line[e].rules[i].seq, e));
    for (int e = 0; e < 2; e++) line[e].rules.delete();
    wait_cycles(200);
  endtask

  // REPLAYS counts every replay that the timer asks for. With end 1's control codewords taken off
  // the line, no acknowledge reaches end 0, so each request starts a replay that shows on pcs_tx
  // as a jump back. One asked for just as the acknowledges come back may be left with nothing
  // to send, and it counts too.
  task automatic short_timer_replays(int timeout);
    bit [31:0] replays_before;
    bit [31:0] after;
    int seen;
    line_rule rule;
    ahb_write(0, REG_REPLAY_TIMEOUT, timeout);
    wait_cycles(400);
    ahb_read(0, REG_REPLAYS, replays_before);
    seen = replays_seen[0];
    rule = line[1].drop_controls(cycle, cycle + 1500);
    mac_budget[0] = DATA_LEN;
    wait_cycles(1500);
    drain(4000);
    wait_cycles(400);
    ahb_read(0, REG_REPLAYS, after);
    seen = replays_seen[0] - seen;
    note($sformatf("REPLAYS of end 0 grew by %0d with %0d replays seen on pcs_tx while its acknowledges were lost",
                   after - replays_before, seen));
    if (seen < 3) fail($sformatf("case did not meet its condition: only %0d timer replays while end 0's acknowledges were lost", seen));
    if (int'(after - replays_before) < seen || int'(after - replays_before) > seen + 1)
      fail($sformatf("REPLAYS of end 0 grew by %0d, expected %0d or %0d for the %0d replays seen on pcs_tx",
                     after - replays_before, seen, seen + 1, seen));
    line[1].rules.delete();
  endtask

  task automatic run_short_timer();
    int timeouts [$];
    int chosen;
    string values;
    cycle_limit = 40000;
    timeouts = '{0, 45, 80, 120, 160};
    if ($value$plusargs("timer=%d", chosen)) timeouts = '{chosen};
    void'($value$plusargs("loss_index=%d", loss_index));
    bring_up(0, 40);
    offer(DATA_LEN);
    drain(2000);
    values = "";
    foreach (timeouts[i]) begin
      short_timer_case(timeouts[i]);
      values = {values, $sformatf(" %0d", timeouts[i])};
    end
    short_timer_replays(45);
    $display("run %s: REPLAY_TIMEOUT%s with losses at set indices %0d and %0d, all delivered within %0d cycles, %0d and %0d replays seen on pcs_tx",
             test_name, values, loss_index, loss_index + 1, TIMER_DRAIN_BOUND, replays_seen[0], replays_seen[1]);
  endtask

  // Acknowledge after the restart handshake: at power-up with bases 1080 and 7317, end 1 first
  // answering with restart_req and restart_ack both set; then end 1
  // holds 7317 to past the wrap while end 0's receive is off, and end 0 turns receive on and is
  // reset; then end 1 alone is reset with a new FIRST_SET

  task automatic wait_ack_checked(int e, int from, int limit);
    longint start;
    start = cycle;
    while (ack_checks[e] == from && cycle - start < limit) wait_cycles(1);
    if (ack_checks[e] == from) fail($sformatf("end %0d: no control codeword with restart_req 0 after the handshake within %0d cycles", e, limit));
  endtask

  task automatic run_handshake_ack();
    int checks [2];
    cycle_limit = 16000;
    ack_watch = 1;
    // Both ends always ready, so that a control codeword goes at the first boundary after its request
    ready_full = '{1, 1};
    // End 1 sends nothing for a while after power-up, so that its first announcement already
    // answers end 0's with restart_ack = 1
    ready_held[1] = 1;
    fork
      begin
        wait (port_rst_n[1] == 1'b1);
        wait_cycles(150);
        ready_held[1] = 0;
      end
    join_none
    bring_up(40, 271);
    wait_ack_checked(0, 0, 600);
    wait_ack_checked(1, 0, 600);
    note($sformatf("power-up: %0d and %0d acknowledges checked", ack_checks[0], ack_checks[1]));

    ahb_write(0, REG_CONTROL, 32'h5);
    ahb_write(1, REG_REPLAY_TIMEOUT, 32'hFFFF);
    wait_cycles(50);
    mac_budget[1] = 2 * DATA_LEN;
    while (!(seq_after(tx_next_new[1], 0) && seq_distance(tx_next_new[1], 0) < SET_LEN) && cycle < QUIET_CYCLES + 6000) wait_cycles(10);
    wait_cycles(300);
    if (!(seq_distance(tx_next_new[1], 0) < SET_LEN && tx_next_new[1] > 0))
      fail($sformatf("case did not meet its condition: end 1's next sequence is %0d, not past the wrap", tx_next_new[1]));
    checks = ack_checks;
    ahb_write(0, REG_CONTROL, 32'h7);
    @(posedge clk_port);
    port_rst_n[0] <= 1'b0;
    wait_cycles(10);
    port_rst_n[0] <= 1'b1;
    wait_link_up(0, 3000);
    wait_ack_checked(0, checks[0], 600);
    if (ack_base[0] != 7317) fail($sformatf("case did not meet its condition: end 1 answered with base %0d, not 7317", ack_base[0]));
    drain(4000);
    note($sformatf("receive on and port reset of end 0: %0d acknowledges checked at end 0, base %0d",
                   ack_checks[0] - checks[0], ack_base[0]));

    checks = ack_checks;
    ahb_write(1, REG_FIRST_SET, 100);
    first_seq[1] = 100 * SET_LEN;
    offer(DATA_LEN);
    wait_cycles(200);
    @(posedge clk_port);
    port_rst_n[1] <= 1'b0;
    wait_cycles(10);
    port_rst_n[1] <= 1'b1;
    wait_link_up(1, 3000);
    wait_ack_checked(0, checks[0], 600);
    wait_ack_checked(1, checks[1], 600);
    drain(4000);
    note($sformatf("port reset of end 1: %0d and %0d acknowledges checked, bases %0d and %0d",
                   ack_checks[0] - checks[0], ack_checks[1] - checks[1], ack_base[0], ack_base[1]));
    $display("run %s: %0d and %0d control codewords checked against the other end's base, %0d and %0d wrong",
             test_name, ack_checks[0], ack_checks[1], ack_wrong[0], ack_wrong[1]);
  endtask

  // Replay after the other end's restart announcement: end 1 is reset while end 0 replays, while
  // end 0's replay waits for its set to close, and right after ending a restart

  task automatic restart_during_replay();
    int seen;
    int mark;
    mark = seq_ahead(0, 0, 6);
    for (int i = 0; i <= DEPTH; i++) void'(line[0].erase(seq_add(mark, i)));
    seen = replays_seen[0];
    while (replays_seen[0] == seen && cycle < cycle_limit - 4000) wait_cycles(1);
    pulse_port(1);
    wait_link_up(1, 3000);
    if (!replaying_at_announce[0])
      fail("case did not meet its condition: end 0 was not replaying when end 1's announcement reached it");
    note($sformatf("replay running: end 1's announcement reached end 0 in cycle %0d with end 0 at seq %0d of its replay, next new %0d",
                   announce_end[0], tx_last[0], tx_next_new[0]));
  endtask

  task automatic restart_after_span_nak();
    int lost;
    int naks_before;
    mac_budget[1] = 0;
    wait_cycles(600);
    lost = seq_ahead(0, 0, 7 * DEPTH - 4);
    void'(line[0].drop(lost));
    nak_track[0] = 1;
    naks_before = naks[1];
    while (naks[1] == naks_before && cycle < cycle_limit - 4000) wait_cycles(1);
    pulse_port(1);
    wait_link_up(1, 3000);
    wait_cycles(100);
    note($sformatf("span: end 1's NAK reached end 0 in cycle %0d after set index %0d, its announcement in cycle %0d, end 0's next replay started in cycle %0d",
                   nak_arrival[0], last_index_at_nak[0], announce_end[0], jump_after_nak[0]));
    // The announcement must be decoded before the replay's first codeword is chosen (7 cycles
    // ahead of its start, and about 5 cycles of decoding)
    if (!(last_index_at_nak[0] >= 7 * DEPTH && last_index_at_nak[0] <= SET_LEN - 2) || announce_end[0] < nak_arrival[0] ||
        (jump_after_nak[0] >= nak_arrival[0] && jump_after_nak[0] <= announce_end[0] + 12))
      fail($sformatf("case did not meet its condition: the NAK reached end 0 after set index %0d in cycle %0d, the announcement in cycle %0d, a replay started in cycle %0d",
                     last_index_at_nak[0], nak_arrival[0], announce_end[0], jump_after_nak[0]));
  endtask

  task automatic restart_twice();
    longint start;
    pulse_port(1);
    start = cycle;
    while (restarting[1] && cycle - start < 2000) wait_cycles(1);
    while (tx_open[1]) wait_cycles(1);
    pulse_port(1);
    wait_link_up(1, 3000);
    note($sformatf("twice: end 1's second announcement reached end 0 %0d cycles after its restart_req = 0", release_to_announce[0]));
    if (release_to_announce[0] < 0 || release_to_announce[0] > 40)
      fail($sformatf("case did not meet its condition: the second announcement reached end 0 %0d cycles after the restart_req = 0",
                     release_to_announce[0]));
  endtask

  task automatic run_restart_replay();
    int only;
    cycle_limit = 20000;
    restart_watch = 1;
    only = 0;
    void'($value$plusargs("case=%d", only));
    bring_up(0, 40);
    offer(1 << 20);
    wait_cycles(600);
    if (only == 0 || only == 1) begin
      restart_during_replay();
      wait_cycles(800);
    end
    if (only == 0 || only == 2) begin
      restart_after_span_nak();
      mac_budget[1] = 1 << 20;
      wait_cycles(800);
    end
    if (only == 0 || only == 3) begin
      restart_twice();
      wait_cycles(600);
    end
    mac_budget = '{0, 0};
    drain(4000);
    $display("run %s: %0d announcements reached end 0, %0d first codewords after a restart_req = 0 checked against the base",
             test_name, announces_seen[0], releases_checked[0]);
  endtask

  // A block reset twice within one restart handshake. End 0 streams to end 1 and is reset with
  // FIRST_SET = 180. Once its announcement (base 4860) has left on pcs_tx it is reset again,
  // with FIRST_SET = 176 written in between, before end 1's answer can reach it. Its pcs_tx_ready
  // is held low as the second reset ends, so that end 1's restart_ack = 1, which answers the first
  // announcement, reaches end 0 before end 0 can announce again. End 0 must not take that answer:
  // its first control codeword after the second reset must announce base 4752, and end 1 must
  // deliver end 0's stream from 4752.
  localparam int STALE_FIRST_SET = 180;
  localparam int FRESH_FIRST_SET = 176;

  task automatic run_double_reset();
    int controls;
    int fresh;
    longint released;
    longint stale;
    longint mark;
    cycle_limit = 12000;
    bring_up(0, 40);
    offer(DATA_LEN);
    drain(2000);
    mac_budget[0] = 1 << 20;
    wait_cycles(300);

    ahb_write(0, REG_FIRST_SET, STALE_FIRST_SET);
    wait_cycles(40);
    @(posedge clk_port);
    first_seq[0] = STALE_FIRST_SET * SET_LEN;
    port_rst_n[0] <= 1'b0;
    wait_cycles(20);
    controls = controls_sent[0];
    port_rst_n[0] <= 1'b1;
    ahb_write(0, REG_FIRST_SET, FRESH_FIRST_SET);
    mark = cycle;
    while (controls_sent[0] == controls && cycle - mark < 400) wait_cycles(1);
    if (controls_sent[0] == controls || !last_control[0].restart_req || last_control[0].base != first_seq[0]) begin
      fail($sformatf("case did not meet its condition: end 0 sent no announcement of base %0d after its first reset", first_seq[0]));
      return;
    end

    // Second reset as soon as the announcement has left, with pcs_tx_ready low as it ends
    ready_held[0] = 1;
    @(posedge clk_port);
    fresh = FRESH_FIRST_SET * SET_LEN;
    first_seq[0] = fresh;
    port_rst_n[0] <= 1'b0;
    wait_cycles(20);
    controls = controls_sent[0];
    port_rst_n[0] <= 1'b1;
    released = cycle;
    while (answer_arrived[0] < released + 4 && cycle - released < 256 + 200) wait_cycles(1);
    wait_cycles(20);
    if (answer_arrived[0] < released + 4 || controls_sent[0] != controls) begin
      fail($sformatf("case did not meet its condition: no restart_ack = 1 from end 1 reached end 0 between the end of its second reset in cycle %0d and its first control codeword",
                     released));
      ready_held[0] = 0;
      return;
    end
    stale = answer_arrived[0];
    note($sformatf("end 1's restart_ack = 1 reached end 0 in cycle %0d, %0d cycles after its second reset was released, with end 0's pcs_tx_ready low",
                   stale, stale - released));
    ready_held[0] = 0;

    // The first control codeword after the second reset announces the new base, and the stream
    // from it is delivered
    delivery_watch_seq[1] = fresh;
    delivery_watch_cycle[1] = -1;
    mark = cycle;
    while (controls_sent[0] == controls && cycle - mark < 400) wait_cycles(1);
    if (controls_sent[0] == controls)
      fail("end 0 sent no control codeword after its pcs_tx_ready came back");
    else if (!last_control[0].restart_req || last_control[0].base != fresh)
      fail($sformatf("end 0's first control codeword after its second reset carries restart_req %0d and base %0d, expected an announcement of base %0d: it took end 1's restart_ack = 1 of cycle %0d, which answered the announcement from before that reset",
                     last_control[0].restart_req, last_control[0].base, fresh, stale));
    while (delivery_watch_cycle[1] < 0 && cycle - mark < 3000) wait_cycles(1);
    if (delivery_watch_cycle[1] < 0)
      fail($sformatf("end 1 delivered no codeword seq %0d of end 0's stream from its first sequence within 3000 cycles of end 0's pcs_tx_ready coming back",
                     fresh));
    else
      note($sformatf("end 1 delivered seq %0d of end 0's new stream %0d cycles after end 0's pcs_tx_ready came back",
                     fresh, delivery_watch_cycle[1] - mark));
    mac_budget = '{0, 0};
    drain(4000);
    $display("run %s: end 0 reset with first sequences %0d and %0d, end 1's stale restart_ack = 1 reached it %0d cycles after the second reset, seq %0d delivered by end 1 in cycle %0d",
             test_name, STALE_FIRST_SET * SET_LEN, fresh, stale - released, fresh, delivery_watch_cycle[1]);
  endtask

  // A block reset twice within one handshake, with its second announcement lost on the line.
  // End e is reset with FIRST_SET = 87, and once its announcement (base 2349) has left it is
  // reset again, with FIRST_SET = 17 written in between. The reset is held until the other end's
  // answer (ack 2349) has reached it. The announcement of 459 that follows is lost, so the other
  // end stays peer-restarting on 2349 and repeats that answer, which end e must ignore. End e
  // repeats its announcement, the other end answers it with ack 459 at its own next repeat, and
  // the stream from 459 must be delivered. A lost announcement costs at most two repeat
  // intervals, and the rest of the handshake and the first delivery take about one round trip.
  localparam int LOST_STALE_SET = 87;
  localparam int LOST_FRESH_SET = 17;
  localparam int REPEAT_CYCLES = 256;
  localparam int HANDSHAKE_CYCLES = 200;
  localparam int LOST_BOUND = 2 * REPEAT_CYCLES + HANDSHAKE_CYCLES;

  longint lost_delays [$];

  task automatic reset_twice_lost(int e, bit flagged);
    int r;
    int stale;
    int fresh;
    int controls;
    longint mark;
    longint lost;
    line_rule rule;
    string how;
    r = 1 - e;
    stale = LOST_STALE_SET * SET_LEN;
    fresh = LOST_FRESH_SET * SET_LEN;
    how = flagged ? "erased" : "taken off the line";
    ahb_write(e, REG_FIRST_SET, LOST_STALE_SET);
    wait_cycles(40);
    @(posedge clk_port);
    first_seq[e] = stale;
    port_rst_n[e] <= 1'b0;
    wait_cycles(20);
    controls = controls_sent[e];
    port_rst_n[e] <= 1'b1;
    ahb_write(e, REG_FIRST_SET, LOST_FRESH_SET);
    mark = cycle;
    while (controls_sent[e] == controls && cycle - mark < 400) wait_cycles(1);
    if (controls_sent[e] == controls || !last_control[e].restart_req || last_control[e].base != stale) begin
      fail($sformatf("case did not meet its condition: end %0d sent no announcement of base %0d after its first reset", e, stale));
      return;
    end

    // Second reset at once, held until the answer to the first announcement has arrived
    @(posedge clk_port);
    mark = cycle;
    first_seq[e] = fresh;
    port_rst_n[e] <= 1'b0;
    wait_cycles(16);
    while (answer_arrived[e] < mark && cycle - mark < 200) wait_cycles(1);
    if (answer_arrived[e] < mark)
      fail($sformatf("case did not meet its condition: end %0d's answer to the announcement of %0d did not reach end %0d during its second reset",
                     r, stale, e));
    rule = line[e].erase_control(0, 1, cycle, cycle + 400);
    if (!flagged) rule.action = ACTION_DROP;
    stale_answers[e] = 0;
    own_answer_cycle[e] = -1;
    delivery_watch_seq[r] = fresh;
    delivery_watch_cycle[r] = -1;
    port_rst_n[e] <= 1'b1;
    mark = cycle;
    while (rule.hits == 0 && cycle - mark < 400) wait_cycles(1);
    if (rule.hits == 0 || !last_control[e].restart_req || last_control[e].base != fresh) begin
      fail($sformatf("case did not meet its condition: end %0d's first control codeword after its second reset was not an announcement of base %0d",
                     e, fresh));
      return;
    end
    lost = last_control_cycle[e];

    while (delivery_watch_cycle[r] < 0 && cycle - lost <= LOST_BOUND) wait_cycles(1);
    if (stale_cycle[e] <= lost)
      fail($sformatf("case did not meet its condition: no answer with ack %0d reached end %0d after its announcement of %0d was %s in cycle %0d",
                     stale, e, fresh, how, lost));
    if (delivery_watch_cycle[r] < 0)
      fail($sformatf("end %0d delivered no codeword seq %0d of end %0d's new stream within %0d cycles of its announcement of %0d being %s in cycle %0d (answer with ack %0d in cycle %0d)",
                     r, fresh, e, LOST_BOUND, fresh, how, lost, fresh, own_answer_cycle[e]));
    else
      lost_delays.push_back(delivery_watch_cycle[r] - lost);
    note($sformatf("end %0d: announcement of %0d %s in cycle %0d, %0d answers with ack %0d reached it after, the answer with ack %0d in cycle %0d, seq %0d delivered by end %0d in cycle %0d",
                   e, fresh, how, lost, stale_answers[e], stale, fresh, own_answer_cycle[e], fresh, r, delivery_watch_cycle[r]));
  endtask

  task automatic run_announce_lost();
    cycle_limit = 12000;
    restart_watch = 1;
    bring_up(0, 40);
    offer(1 << 20);
    wait_cycles(600);
    reset_twice_lost(0, 0);
    wait_link_up(0, 3000);
    wait_link_up(1, 3000);
    wait_cycles(600);
    reset_twice_lost(1, 1);
    wait_link_up(0, 3000);
    wait_link_up(1, 3000);
    wait_cycles(600);
    mac_budget = '{0, 0};
    drain(4000);
    $display("run %s: end 0 and end 1 each reset with first sequences %0d and %0d, the second announcement lost, new stream delivered %s cycles after the loss (bound %0d)",
             test_name, LOST_STALE_SET * SET_LEN, LOST_FRESH_SET * SET_LEN,
             lost_delays.size() == 2 ? $sformatf("%0d and %0d", lost_delays[0], lost_delays[1]) : "not both", LOST_BOUND);
  endtask

  // A block reset twice with the same FIRST_SET while a stale answer is on the line. End e is
  // reset with FIRST_SET = 21 (base 567), and its pcs_tx_ready is held low once its
  // announcement has left, so that its restart_req = 0 leaves just before the other end repeats
  // its answer at the repeat interval. The other end then takes the restart_req = 0 and end e's
  // first data codeword, seq 567. End e is reset again with FIRST_SET = 21 as soon as that
  // codeword has left, and the reset ends before the repeated answer arrives. Its ack is 567,
  // end e's base, but it was sent before the other end took any announcement of the new reset,
  // so end e must ignore it. Its next announcement is held back by pcs_tx_ready until the stale
  // answer has arrived (end 0), or taken off the line (end 1). The other end must deliver end
  // e's new stream from 567 within two repeat intervals and a round trip of the stale answer.
  localparam int SAME_BASE_SET = 21;
  localparam int SAME_BASE_LEAD = 30;
  localparam int SAME_BASE_TAKEN = 20;

  longint same_base_delays [$];

  task automatic same_base_stale_case(int e, bit lose_announcement);
    int r;
    int base;
    int controls;
    longint mark;
    longint answer;
    longint released;
    longint stale;
    line_rule rule;
    r = 1 - e;
    base = SAME_BASE_SET * SET_LEN;
    ahb_write(e, REG_FIRST_SET, SAME_BASE_SET);
    wait_cycles(40);
    @(posedge clk_port);
    first_seq[e] = base;
    port_rst_n[e] <= 1'b0;
    wait_cycles(20);
    controls = controls_sent[e];
    port_rst_n[e] <= 1'b1;
    mark = cycle;
    while (controls_sent[e] == controls && cycle - mark < 400) wait_cycles(1);
    ready_held[e] = 1;
    if (controls_sent[e] == controls || !last_control[e].restart_req || last_control[e].base != base) begin
      fail($sformatf("case did not meet its condition: end %0d sent no announcement of base %0d after its first reset", e, base));
      ready_held[e] = 0;
      return;
    end

    // restart_req = 0 timed to reach the other end just after it has decided its repeat
    while (answer_arrived[e] < mark && cycle - mark < 400) wait_cycles(1);
    answer = last_answer_cycle[r];
    if (answer_arrived[e] < mark) begin
      fail($sformatf("case did not meet its condition: no answer from end %0d reached end %0d after its first reset", r, e));
      ready_held[e] = 0;
      return;
    end
    while (cycle < answer + REPEAT_CYCLES - SAME_BASE_LEAD) wait_cycles(1);
    ready_full[e] = 1;
    ready_held[e] = 0;
    delivery_watch_seq[r] = base;
    delivery_watch_cycle[r] = -1;
    mark = cycle;
    while ((restarting[e] || !seq_after(tx_next_new[e], base)) && cycle - mark < 60) wait_cycles(1);

    // Second reset with the same FIRST_SET
    @(posedge clk_port);
    port_rst_n[e] <= 1'b0;
    if (!lose_announcement) ready_held[e] = 1;
    wait_cycles(4);
    // The port reset clears the line's rules, so the loss is set up once it has been taken
    if (lose_announcement) begin
      rule = line[e].erase_control(0, 1, cycle, cycle + 400);
      rule.action = ACTION_DROP;
    end
    port_rst_n[e] <= 1'b1;
    released = cycle;
    while (stale_cycle[e] < released && cycle - released < 200) wait_cycles(1);
    stale = stale_cycle[e];
    ready_held[e] = 0;
    ready_full[e] = 0;
    // The other end takes the first seq 567 about when the stale answer arrives, well before
    // anything that end e sends after it
    while (delivery_watch_cycle[r] < 0 && cycle - stale < SAME_BASE_TAKEN) wait_cycles(1);
    if (stale < released || stale_ack[e] != base || last_answer_cycle[r] <= answer || delivery_watch_cycle[r] < 0) begin
      fail($sformatf("case did not meet its condition: end %0d's repeated answer sent in cycle %0d, a stale answer with ack %0d reached end %0d in cycle %0d (reset released in cycle %0d), end %0d delivered seq %0d in cycle %0d",
                     r, last_answer_cycle[r], stale_ack[e], e, stale, released, r, base, delivery_watch_cycle[r]));
      return;
    end
    if (lose_announcement && rule.hits == 0)
      fail($sformatf("case did not meet its condition: end %0d's announcement was not taken off the line", e));

    // The new stream from the same base
    delivery_watch_cycle[r] = -1;
    while (delivery_watch_cycle[r] < 0 && cycle - stale <= LOST_BOUND) wait_cycles(1);
    if (delivery_watch_cycle[r] < 0)
      fail($sformatf("end %0d delivered no codeword seq %0d of end %0d's new stream within %0d cycles of the stale answer reaching end %0d in cycle %0d (fresh answer in cycle %0d)",
                     r, base, e, LOST_BOUND, e, stale, own_answer_cycle[e]));
    else
      same_base_delays.push_back(delivery_watch_cycle[r] - stale);
    note($sformatf("end %0d: reset twice with base %0d, stale answer with ack %0d in cycle %0d (reset released in cycle %0d), %0d stale answers, fresh answer in cycle %0d, seq %0d delivered by end %0d in cycle %0d",
                   e, base, stale_ack[e], stale, released, stale_answers[e], own_answer_cycle[e], base, r, delivery_watch_cycle[r]));
  endtask

  task automatic run_same_base_stale();
    cycle_limit = 12000;
    restart_watch = 1;
    bring_up(0, 40);
    offer(1 << 20);
    wait_cycles(600);
    same_base_stale_case(0, 0);
    wait_link_up(0, 3000);
    wait_link_up(1, 3000);
    wait_cycles(600);
    same_base_stale_case(1, 1);
    wait_link_up(0, 3000);
    wait_link_up(1, 3000);
    wait_cycles(600);
    mac_budget = '{0, 0};
    drain(4000);
    $display("run %s: end 0 (announcement held) and end 1 (announcement lost) each reset twice with first sequence %0d, new stream delivered %s cycles after the stale answer (bound %0d)",
             test_name, SAME_BASE_SET * SET_LEN,
             same_base_delays.size() == 2 ? $sformatf("%0d and %0d", same_base_delays[0], same_base_delays[1]) : "not both",
             LOST_BOUND);
  endtask

  // Resets of one end within one handshake

  task automatic port_reset_begin(int e, int first_set);
    @(posedge clk_port);
    first_seq[e] = first_set * SET_LEN;
    port_rst_n[e] <= 1'b0;
  endtask

  task automatic both_resets_begin(int e, int first_set);
    @(posedge clk_port);
    first_seq[e] = first_set * SET_LEN;
    port_rst_n[e] <= 1'b0;
    ahb_hresetn[e] <= 1'b0;
  endtask

  // Released in the power-up order: ahb_hresetn after 24 hclk cycles, then the settings that
  // the hclk reset cleared, then port_rst_n. Receive comes back with CONTROL.
  task automatic both_resets_end(int e, int first_set);
    repeat (24) @(posedge hclk);
    ahb_hresetn[e] <= 1'b1;
    ahb_write(e, REG_FIRST_SET, first_set);
    ahb_write(e, REG_CONTROL, 32'h7);
    loss_event(e);
    @(posedge clk_port);
    port_rst_n[e] <= 1'b1;
  endtask

  // Waits for end e's announcement of its first sequence after controls control codewords
  task automatic wait_announcement(int e, int controls, output bit sent);
    longint mark;
    mark = cycle;
    while (controls_sent[e] == controls && cycle - mark < 400) wait_cycles(1);
    sent = controls_sent[e] != controls && last_control[e].restart_req && last_control[e].base == first_seq[e];
  endtask

  // An announcement of end e is taken off the line (or erased, with flagged) once end e's
  // port reset has been taken, since that clears the line's rules
  function automatic line_rule lose_announcement(int e, bit flagged);
    line_rule rule;
    rule = line[e].erase_control(0, 1, cycle, cycle + 400);
    if (!flagged) rule.action = ACTION_DROP;
    return rule;
  endfunction

  // Three port resets of end e within one handshake. The first announcement (FIRST_SET 97)
  // reaches the other end, which stays peer-restarting on it. Each further reset follows as
  // soon as the announcement before it has left, with FIRST_SET 10 sets lower, and the second
  // announcement is lost. The third reset is held until the other end's answer to the first
  // announcement has arrived, and then either the third announcement is lost too, or, with
  // ready_low, end e's pcs_tx_ready stays low until the other end's next answer has been
  // decoded, and end e's first control codeword must then announce the third base with the
  // epoch flipped. The answer to the first announcement returns the epoch of end e's last two
  // resets, so end e must flip its epoch on it and not end its restart. The other end must
  // deliver end e's stream from the third base within two repeat intervals and a round trip
  // of the last loss, or of the answer.
  localparam int THRICE_FIRST_SET = 97;

  task automatic reset_thrice_case(int e, bit flagged, bit ready_low);
    int r;
    int bases [3];
    int controls;
    bit sent;
    bit epoch_before;
    longint mark;
    longint released;
    longint lost;
    line_rule rule;
    string how;
    r = 1 - e;
    foreach (bases[i]) bases[i] = (THRICE_FIRST_SET - 10 * i) * SET_LEN;
    how = ready_low ? "pcs_tx_ready low" : (flagged ? "erased" : "taken off the line");
    ahb_write(e, REG_FIRST_SET, THRICE_FIRST_SET);
    wait_cycles(40);
    port_reset_begin(e, THRICE_FIRST_SET);
    wait_cycles(20);
    controls = controls_sent[e];
    port_rst_n[e] <= 1'b1;
    ahb_write(e, REG_FIRST_SET, THRICE_FIRST_SET - 10);
    wait_announcement(e, controls, sent);
    if (!sent) begin
      fail($sformatf("case did not meet its condition: end %0d sent no announcement of base %0d after its first reset", e, bases[0]));
      return;
    end
    epoch_before = last_control[e].epoch;

    // Second reset at once, its announcement lost
    port_reset_begin(e, THRICE_FIRST_SET - 10);
    wait_cycles(16);
    rule = lose_announcement(e, flagged);
    controls = controls_sent[e];
    port_rst_n[e] <= 1'b1;
    ahb_write(e, REG_FIRST_SET, THRICE_FIRST_SET - 20);
    mark = cycle;
    while (rule.hits == 0 && cycle - mark < 400) wait_cycles(1);
    if (rule.hits == 0 || !last_control[e].restart_req || last_control[e].base != bases[1]) begin
      fail($sformatf("case did not meet its condition: end %0d's announcement of base %0d after its second reset was not lost", e, bases[1]));
      return;
    end
    if (last_control[e].epoch != epoch_before)
      fail($sformatf("end %0d: the announcement after its second reset carries epoch %0b, expected %0b as the one before, which end %0d took",
                     e, last_control[e].epoch, epoch_before, r));

    // Third reset at once, held until the answer to the first announcement has arrived
    port_reset_begin(e, THRICE_FIRST_SET - 20);
    mark = cycle;
    if (ready_low) ready_held[e] = 1;
    wait_cycles(16);
    while (answer_arrived[e] < mark && cycle - mark < 200) wait_cycles(1);
    if (answer_arrived[e] < mark || stale_ack[e] != bases[0])
      fail($sformatf("case did not meet its condition: end %0d's answer to the announcement of %0d did not reach end %0d during its third reset",
                     r, bases[0], e));
    if (!ready_low) rule = lose_announcement(e, flagged);
    stale_answers[e] = 0;
    own_answer_cycle[e] = -1;
    delivery_watch_seq[r] = bases[2];
    delivery_watch_cycle[r] = -1;
    controls = controls_sent[e];
    port_rst_n[e] <= 1'b1;
    released = cycle;
    if (!ready_low) begin
      while (rule.hits == 0 && cycle - released < 400) wait_cycles(1);
      if (rule.hits == 0 || !last_control[e].restart_req || last_control[e].base != bases[2]) begin
        fail($sformatf("case did not meet its condition: end %0d's first control codeword after its third reset was not an announcement of base %0d",
                       e, bases[2]));
        return;
      end
      lost = last_control_cycle[e];
    end else begin
      while (stale_cycle[e] <= released && cycle - released < REPEAT_CYCLES + HANDSHAKE_CYCLES) wait_cycles(1);
      wait_cycles(EFFECT_LAST);
      ready_held[e] = 0;
      if (stale_cycle[e] <= released || controls_sent[e] != controls) begin
        fail($sformatf("case did not meet its condition: no answer with ack %0d reached end %0d between the end of its third reset in cycle %0d and its first control codeword",
                       bases[0], e, released));
        return;
      end
      lost = stale_cycle[e];
      mark = cycle;
      while (controls_sent[e] == controls && cycle - mark < 400) wait_cycles(1);
      if (controls_sent[e] == controls || !last_control[e].restart_req || last_control[e].base != bases[2] ||
          last_control[e].epoch == epoch_before)
        fail($sformatf("end %0d's first control codeword after its pcs_tx_ready came back carries restart_req %0b, base %0d and epoch %0b, expected an announcement of %0d with epoch %0b: end %0d's answer with ack %0d in cycle %0d returned the epoch of the announcements from before its second reset",
                       e, last_control[e].restart_req, last_control[e].base, last_control[e].epoch, bases[2], !epoch_before,
                       r, bases[0], stale_cycle[e]));
    end

    while (delivery_watch_cycle[r] < 0 && cycle - lost <= LOST_BOUND) wait_cycles(1);
    if (!ready_low && stale_cycle[e] <= lost)
      fail($sformatf("case did not meet its condition: no answer with ack %0d reached end %0d after its announcement of %0d was %s in cycle %0d",
                     bases[0], e, bases[2], how, lost));
    else if (!ready_low && announcement_flips[e] != 1)
      fail($sformatf("end %0d: the epoch of its announcements changed %0d times after its third reset, expected once, after the answer with ack %0d in cycle %0d",
                     e, announcement_flips[e], bases[0], stale_cycle[e]));
    if (delivery_watch_cycle[r] < 0)
      fail($sformatf("end %0d delivered no codeword seq %0d of end %0d's new stream within %0d cycles of cycle %0d (%s, answer to the latest reset in cycle %0d)",
                     r, bases[2], e, LOST_BOUND, lost, how, own_answer_cycle[e]));
    else
      thrice_delays.push_back(delivery_watch_cycle[r] - lost);
    note($sformatf("end %0d: three resets with bases %0d, %0d and %0d (%s), epoch %0b announced twice, answer with ack %0d in cycle %0d, restart ended in cycle %0d, seq %0d delivered by end %0d in cycle %0d",
                   e, bases[0], bases[1], bases[2], how, epoch_before, bases[0], stale_cycle[e], restart_end_cycle[e], bases[2], r,
                   delivery_watch_cycle[r]));
  endtask

  longint thrice_delays [$];

  task automatic run_reset_thrice();
    cycle_limit = 14000;
    restart_watch = 1;
    bring_up(0, 40);
    offer(1 << 20);
    wait_cycles(600);
    reset_thrice_case(0, 0, 0);
    wait_link_up(0, 3000);
    wait_link_up(1, 3000);
    wait_cycles(600);
    reset_thrice_case(1, 1, 0);
    wait_link_up(0, 3000);
    wait_link_up(1, 3000);
    wait_cycles(600);
    reset_thrice_case(0, 0, 1);
    wait_link_up(0, 3000);
    wait_link_up(1, 3000);
    wait_cycles(600);
    mac_budget = '{0, 0};
    drain(4000);
    $display("run %s: end 0 (announcements taken off the line), end 1 (erased) and end 0 (pcs_tx_ready low) each reset three times, new stream delivered %s cycles after the last loss or the answer (bound %0d)",
             test_name, thrice_delays.size() == 3 ? $sformatf("%0d, %0d and %0d", thrice_delays[0], thrice_delays[1], thrice_delays[2]) : "not in all three",
             LOST_BOUND);
  endtask

  // Both resets of end e within one handshake. End e's port and hclk domains are reset together
  // and released in the power-up order with FIRST_SET 87 (base 2349), which clears its epoch to 0
  // and starts the quiet time, and the other end takes the announcement. As soon as it has left,
  // both are reset again with FIRST_SET 17 (base 459), and the announcement after that reset is
  // lost. With port_first the first reset is a port reset alone after a completed handshake,
  // which flips the epoch from 1 to 0 (a plain reset comes first when the epoch is 0). The other
  // end stays peer-restarting on 2349 and repeats its answer, which returns epoch 0 as the
  // cleared epoch does. End e must take no answer in the quiet time, must end its restart only on
  // an answer to an announcement from its latest reset, after its announcements have changed
  // from epoch 0 to 1 once, and the other end must deliver the stream from 459 within the quiet
  // time, two repeat intervals and a round trip of the release.
  localparam int BOTH_BOUND = QUIET_CYCLES + LOST_BOUND;

  longint both_delays [$];

  task automatic both_resets_case(int e, bit port_first);
    int r;
    int stale;
    int fresh;
    int controls;
    bit sent;
    longint mark;
    longint released;
    longint lost;
    line_rule rule;
    string what;
    r = 1 - e;
    stale = LOST_STALE_SET * SET_LEN;
    fresh = LOST_FRESH_SET * SET_LEN;
    what = port_first ? "port reset and both resets" : "both resets twice";
    if (port_first && last_control[e].epoch == 0) begin
      ahb_write(e, REG_FIRST_SET, LOST_STALE_SET + 10);
      wait_cycles(40);
      port_reset_begin(e, LOST_STALE_SET + 10);
      wait_cycles(20);
      port_rst_n[e] <= 1'b1;
      wait_link_up(e, 3000);
      wait_link_up(r, 3000);
      wait_cycles(600);
    end
    controls = controls_sent[e];
    if (port_first) begin
      ahb_write(e, REG_FIRST_SET, LOST_STALE_SET);
      wait_cycles(40);
      port_reset_begin(e, LOST_STALE_SET);
      wait_cycles(20);
      controls = controls_sent[e];
      port_rst_n[e] <= 1'b1;
    end else begin
      both_resets_begin(e, LOST_STALE_SET);
      both_resets_end(e, LOST_STALE_SET);
    end
    wait_announcement(e, controls, sent);
    if (!sent || last_control[e].epoch != 0) begin
      fail($sformatf("case did not meet its condition: end %0d, %s: no announcement of base %0d with epoch 0 after the first reset",
                     e, what, stale));
      return;
    end

    // Both resets at once, the announcement after them lost
    both_resets_begin(e, LOST_FRESH_SET);
    wait_cycles(4);
    rule = lose_announcement(e, e == 1);
    stale_answers[e] = 0;
    delivery_watch_seq[r] = fresh;
    delivery_watch_cycle[r] = -1;
    both_resets_end(e, LOST_FRESH_SET);
    released = cycle;
    while (rule.hits == 0 && cycle - released < 400) wait_cycles(1);
    if (rule.hits == 0 || !last_control[e].restart_req || last_control[e].base != fresh || last_control[e].epoch != 0) begin
      fail($sformatf("case did not meet its condition: end %0d, %s: its first control codeword after the last reset was not an announcement of base %0d with epoch 0",
                     e, what, fresh));
      return;
    end
    lost = last_control_cycle[e];
    stale_answers[e] = 0;
    while (delivery_watch_cycle[r] < 0 && cycle - released <= BOTH_BOUND) wait_cycles(1);
    if (stale_answers[e] == 0 || stale_ack[e] != stale)
      fail($sformatf("case did not meet its condition: end %0d, %s: no answer with ack %0d reached it after its announcement of %0d was lost in cycle %0d",
                     e, what, stale, fresh, lost));
    // The quiet time starts when the clear ends, a few cycles ahead of the port release. End e
    // then needs two answers, more than a round trip, so restart_req stays set for 4,095 cycles
    // from the release as well.
    if (restart_end_cycle[e] >= 0 && restart_end_cycle[e] < released + QUIET_CYCLES)
      fail($sformatf("end %0d, %s: restart_req cleared in cycle %0d, less than %0d cycles after the port release in cycle %0d (quiet time from cycle %0d)",
                     e, what, restart_end_cycle[e], QUIET_CYCLES, released, epoch[e].quiet_start));
    if (announcement_flips[e] != 1 || announcement_epoch[e] != 1)
      fail($sformatf("end %0d, %s: its announcements after the last reset changed their epoch %0d times, the last announced %0b, expected one change from 0 to 1",
                     e, what, announcement_flips[e], announcement_epoch[e]));
    if (delivery_watch_cycle[r] < 0)
      fail($sformatf("end %0d delivered no codeword seq %0d of end %0d's new stream within %0d cycles of the release in cycle %0d (%s, announcement lost in cycle %0d, answer to the latest reset in cycle %0d)",
                     r, fresh, e, BOTH_BOUND, released, what, lost, own_answer_cycle[e]));
    else
      both_delays.push_back(delivery_watch_cycle[r] - released);
    note($sformatf("end %0d, %s: bases %0d and %0d, released in cycle %0d, announcement of %0d lost in cycle %0d, %0d answers with ack %0d after it, restart ended in cycle %0d, seq %0d delivered by end %0d in cycle %0d",
                   e, what, stale, fresh, released, fresh, lost, stale_answers[e], stale, restart_end_cycle[e], fresh, r,
                   delivery_watch_cycle[r]));
  endtask

  task automatic run_both_resets();
    cycle_limit = 24000;
    restart_watch = 1;
    bring_up(0, 40);
    offer(1 << 20);
    wait_cycles(600);
    both_resets_case(0, 0);
    wait_link_up(0, 3000);
    wait_link_up(1, 3000);
    wait_cycles(600);
    both_resets_case(1, 1);
    wait_link_up(0, 3000);
    wait_link_up(1, 3000);
    wait_cycles(600);
    mac_budget = '{0, 0};
    drain(4000);
    $display("run %s: end 0 reset twice in both domains, end 1 by its port and then in both domains, new stream delivered %s cycles after the release (bound %0d)",
             test_name, both_delays.size() == 2 ? $sformatf("%0d and %0d", both_delays[0], both_delays[1]) : "not both", BOTH_BOUND);
  endtask

  initial begin
    for (int e = 0; e < 2; e++) begin
      board[e] = new($sformatf("end %0d to end %0d", e, 1 - e));
      line[e] = new($sformatf("line from end %0d", e), LINE_DELAY);
      epoch[e] = new($sformatf("end %0d", e));
    end
    trace = $test$plusargs("trace");
    keep_going = $test$plusargs("keep_going");
    if (!$value$plusargs("test=%s", test_name)) test_name = "impair";
    case (test_name)
      "impair": run_impair();
      "second_nak": run_second_nak();
      "resets": run_resets();
      "short_timer": run_short_timer();
      "handshake_ack": run_handshake_ack();
      "restart_replay": run_restart_replay();
      "double_reset": run_double_reset();
      "announce_lost": run_announce_lost();
      "same_base_stale": run_same_base_stale();
      "reset_thrice": run_reset_thrice();
      "both_resets": run_both_resets();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
