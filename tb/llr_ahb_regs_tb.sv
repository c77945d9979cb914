// Unit testbench of the register block's settings crossing, RTL only
module llr_ahb_regs_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam bit [11:0] REG_CONTROL = 12'h004;
  localparam bit [11:0] REG_FIRST_SET = 12'h014;
  localparam bit [11:0] REG_FILLER_TIMEOUT = 12'h018;
  localparam bit [11:0] REG_REPLAY_TIMEOUT = 12'h01C;

  localparam real HCLK_PERIOD = 2.0;
  localparam real CLK_PERIOD = 0.8889;

  // Crossing bounds of the interface, section Settings
  localparam real SETTING_BOUND_NS = 17.0;
  localparam int IDLE_CAPTURE_EDGES = 5;
  localparam int ENABLE_EDGES = 3;

  // Clocks. clk_port takes a one-off stretch of its low phase before every case, so that the
  // cases meet hclk at phases spread over the whole clk_port period.

  logic hclk = 1'b0;
  logic clk_port = 1'b0;
  real clk_stretch = 0.0;

  initial forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;

  initial forever begin
    #(CLK_PERIOD / 2.0);
    clk_port = 1'b1;
    #(CLK_PERIOD / 2.0 + clk_stretch);
    clk_stretch = 0.0;
    clk_port = 1'b0;
  end

  // Register block, with the repair region's gate as the block builds it: an enable register on
  // the ungated clock that the settings wake, the enables and the rest of the port keep open

  logic ahb_hresetn = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire irq;
  logic port_reset = 1'b1;
  logic port_busy = 1'b0;
  wire clk_repair;
  wire tx_enable;
  wire rx_enable;
  wire repair_enable;
  wire [8:0] first_set;
  wire [7:0] filler_timeout;
  wire [15:0] replay_timeout;
  wire regs_wake;
  logic gate_enable = 1'b1;

  always @(posedge clk_port) gate_enable <= port_reset | regs_wake | tx_enable | rx_enable | port_busy;

  llr_clock_gate u_gate_repair (
    .clk_in      (clk_port),
    .enable      (gate_enable | port_reset),
    .test_enable (1'b0),
    .clk_out     (clk_repair)
  );

  llr_ahb_regs dut (
    .hclk            (hclk),
    .ahb_hresetn     (ahb_hresetn),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (1'b1),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .irq             (irq),
    .clk             (clk_port),
    .clk_repair      (clk_repair),
    .rst             (port_reset),
    .tx_enable       (tx_enable),
    .rx_enable       (rx_enable),
    .repair_enable   (repair_enable),
    .first_set       (first_set),
    .filler_timeout  (filler_timeout),
    .replay_timeout  (replay_timeout),
    .regs_wake       (regs_wake),
    .ev_tx_numbered  (1'b0),
    .ev_rx_codeword  (1'b0),
    .ev_rx_erasure   (1'b0),
    .ev_repair_ok    (1'b0),
    .ev_repair_fail  (1'b0),
    .ev_delivered    (1'b0),
    .ev_seq_error    (1'b0),
    .ev_overflow     (1'b0),
    .ev_nak_sent     (1'b0),
    .ev_nak_received (1'b0),
    .ev_replay       (1'b0),
    .ev_peer_restart (1'b0),
    .st_link_up      (1'b0),
    .st_restarting   (1'b0),
    .st_waiting      (1'b0)
  );

  // The hclk words that clk_port captures: the staged copy, or with LLR_REGS_WRITTEN_SOURCE the
  // written registers themselves, as release 1.3's block captures them
`ifdef LLR_REGS_WRITTEN_SOURCE
  wire [32:0] capture_source = {dut.first_set_setting, dut.filler_setting, dut.replay_setting};
`else
  wire [32:0] capture_source = {dut.first_set_staged, dut.filler_staged, dut.replay_staged};
`endif

  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $display("BENCH FAIL %0.3f ns: %s", $realtime, text);
  endfunction

  // Stability of the captured words. Each capture answers the toggle flip that its synchronizer
  // has passed on, and the hclk words must not change from that flip until the capture edge.
  // The flip's time follows the toggle through the synchronizer's two stages.

  realtime toggle_time = 0.0;
  realtime source_time = 0.0;
  realtime stage1_time = 0.0;
  realtime sync_time = 0.0;
  int captures = 0;
  int captures_moved = 0;
  real worst_hold = 1.0e9;

  always @(dut.settings_toggle) toggle_time = $realtime;
  always @(capture_source) source_time = $realtime;

  always @(posedge clk_port) begin
    if (dut.u_sync_settings.stage1 != dut.settings_toggle) stage1_time <= toggle_time;
    if (dut.settings_sync != dut.u_sync_settings.stage1) sync_time <= stage1_time;
  end

  always @(posedge clk_repair) begin
    if (!port_reset && dut.settings_sync != dut.settings_seen) begin
      captures++;
      if (real'($realtime - source_time) < worst_hold) worst_hold = $realtime - source_time;
      if (source_time > sync_time) begin
        captures_moved++;
        fail($sformatf("clk_port captures the settings while their hclk words move: flip at %0.3f ns, words changed at %0.3f ns, capture edge at %0.3f ns",
                       sync_time, source_time, $realtime));
      end
      capture_values(sync_time);
    end
  end

  // Every captured word must be a value that its register held from the flip to the capture
  // edge, the old or the new one

  realtime first_set_times[$];
  int first_set_values[$];
  realtime filler_times[$];
  int filler_values[$];
  realtime replay_times[$];
  int replay_values[$];

  always @(dut.first_set_setting) begin
    first_set_times.push_back($realtime);
    first_set_values.push_back(int'(dut.first_set_setting));
  end

  always @(dut.filler_setting) begin
    filler_times.push_back($realtime);
    filler_values.push_back(int'(dut.filler_setting));
  end

  always @(dut.replay_setting) begin
    replay_times.push_back($realtime);
    replay_values.push_back(int'(dut.replay_setting));
  end

  function automatic bit held_between(ref realtime times[$], ref int values[$], input int value, input realtime from,
                                      input realtime to);
    for (int i = 0; i < times.size(); i++)
      if (values[i] == value && times[i] <= to && (i + 1 == times.size() || times[i + 1] >= from)) return 1;
    return 0;
  endfunction

  task automatic capture_values(input realtime flip);
    realtime edge_time;
    edge_time = $realtime;
    #0.01;
    if (!held_between(first_set_times, first_set_values, int'(first_set), flip, edge_time))
      fail($sformatf("clk_port took first_set %0d at %0.3f ns, never written between %0.3f ns and then", first_set, edge_time, flip));
    if (!held_between(filler_times, filler_values, int'(filler_timeout), flip, edge_time))
      fail($sformatf("clk_port took filler_timeout %0d at %0.3f ns, never written between %0.3f ns and then", filler_timeout, edge_time, flip));
    if (!held_between(replay_times, replay_values, int'(replay_timeout), flip, edge_time))
      fail($sformatf("clk_port took replay_timeout %0d at %0.3f ns, never written between %0.3f ns and then", replay_timeout, edge_time, flip));
  endtask

  // clk_port edges, to count edges after an hclk event

  realtime clk_edges[$];

  always @(posedge clk_port) begin
    clk_edges.push_back($realtime);
    if (clk_edges.size() > 64) void'(clk_edges.pop_front());
  end

  function automatic int edges_between(realtime from, realtime to);
    int count;
    count = 0;
    foreach (clk_edges[i])
      if (clk_edges[i] > from && clk_edges[i] <= to) count++;
    return count;
  endfunction

  // Phase of clk_port against the hclk edge that ends a write, in sixteenths of its period
  bit phase_seen [16];

  function automatic void note_phase(realtime write_end);
    realtime next;
    next = 0.0;
    foreach (clk_edges[i])
      if (clk_edges[i] <= write_end) next = clk_edges[i] + CLK_PERIOD;
    phase_seen[int'((next - write_end) / CLK_PERIOD * 16.0) % 16] = 1;
  endfunction

  // AHB-Lite master, zero wait states

  bit [63:0] random_state = 64'h9E3779B97F4A7C15;

  function automatic bit [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  int expected_first_set = 0;
  int expected_filler = 32;
  int expected_replay = 2048;

  function automatic void expect_write(bit [11:0] address, bit [31:0] data);
    case (address)
      REG_FIRST_SET: expected_first_set = int'(data[8:0]);
      REG_FILLER_TIMEOUT: expected_filler = int'(data[7:0]);
      REG_REPLAY_TIMEOUT: expected_replay = int'(data[15:0]);
      default: ;
    endcase
  endfunction

  // A new value for a setting, different from the old one in many bits
  function automatic bit [31:0] new_value(bit [11:0] address);
    bit [31:0] change;
    change = random_word() | 32'h1;
    case (address)
      REG_FIRST_SET: return 32'(expected_first_set) ^ (change & 32'h1FF);
      REG_FILLER_TIMEOUT: return 32'(expected_filler) ^ (change & 32'hFF);
      default: return 32'(expected_replay) ^ (change & 32'hFFFF);
    endcase
  endfunction

  // Writes in consecutive hclk cycles, the address phase of each in the data phase of the one
  // before. The time returned is that of the hclk edge that ends the last data phase.
  task automatic write_burst(input bit [11:0] addresses[$], input bit [31:0] values[$], output realtime last_end);
    @(posedge hclk);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1'b1;
    ahb_haddr <= addresses[0];
    for (int i = 0; i < addresses.size(); i++) begin
      @(posedge hclk);
      if (i > 0) note_phase($realtime);
      if (i + 1 < addresses.size()) begin
        ahb_haddr <= addresses[i + 1];
      end else begin
        ahb_hsel <= 1'b0;
        ahb_htrans <= 2'b00;
        ahb_hwrite <= 1'b0;
      end
      ahb_hwdata <= values[i];
      expect_write(addresses[i], values[i]);
    end
    @(posedge hclk);
    last_end = $realtime;
    note_phase(last_end);
  endtask

  // Every setting must reach clk_port within the bound after the time given (the end of the last
  // data phase, or the last edge of an hclk reset)
  int deadline_checks = 0;
  real worst_crossing = 0.0;

  task automatic expect_settings(input realtime from, input string what);
    realtime reached;
    reached = -1.0;
    while ($realtime < from + SETTING_BOUND_NS) begin
      @(posedge clk_port);
      #0.01;
      if (int'(first_set) == expected_first_set && int'(filler_timeout) == expected_filler && int'(replay_timeout) == expected_replay) begin
        if (reached < 0.0) reached = $realtime - 0.01;
      end else begin
        reached = -1.0;
      end
    end
    if (reached >= 0.0 && reached - from > worst_crossing) worst_crossing = reached - from;
    deadline_checks++;
    if (int'(first_set) != expected_first_set || int'(filler_timeout) != expected_filler || int'(replay_timeout) != expected_replay)
      fail($sformatf("%s: at %0.3f ns clk_port holds first_set %0d, filler_timeout %0d, replay_timeout %0d, expected %0d, %0d and %0d",
                     what, $realtime, first_set, filler_timeout, replay_timeout, expected_first_set, expected_filler,
                     expected_replay));
  endtask

  task automatic settle();
    repeat (12) @(posedge hclk);
  endtask

  task automatic shift_phase();
    @(negedge clk_port);
    clk_stretch = CLK_PERIOD * real'(random_word() % 1000) / 1000.0;
    @(posedge clk_port);
  endtask

  // The crossing's cases

  // FILLER_TIMEOUT then REPLAY_TIMEOUT in consecutive cycles while the port runs, and the
  // same with all three settings
  task automatic case_back_to_back(input bit all_three);
    bit [11:0] addresses[$];
    bit [31:0] values[$];
    realtime last_end;
    shift_phase();
    if (all_three) addresses.push_back(REG_FIRST_SET);
    addresses.push_back(REG_FILLER_TIMEOUT);
    addresses.push_back(REG_REPLAY_TIMEOUT);
    foreach (addresses[i]) values.push_back(new_value(addresses[i]));
    write_burst(addresses, values, last_end);
    expect_settings(last_end, "back-to-back writes");
    settle();
  endtask

  // One write to an idle crossing: staged one hclk cycle after its data phase, and taken by
  // clk_port at the fifth edge after that at the latest
  int idle_worst = 0;
  real idle_worst_ns = 0.0;

  task automatic case_idle_write();
    bit [11:0] addresses[$];
    bit [31:0] values[$];
    realtime last_end;
    realtime taken;
    int edges;
    shift_phase();
    addresses.push_back(REG_REPLAY_TIMEOUT);
    values.push_back(new_value(REG_REPLAY_TIMEOUT));
    write_burst(addresses, values, last_end);
    taken = -1.0;
    while ($realtime < last_end + SETTING_BOUND_NS) begin
      @(posedge clk_port);
      #0.01;
      if (int'(replay_timeout) == expected_replay) begin
        taken = $realtime - 0.01;
        break;
      end
    end
    if (taken < 0.0) begin
      fail($sformatf("write of REPLAY_TIMEOUT ending at %0.3f ns never reached clk_port", last_end));
    end else begin
      edges = edges_between(last_end + HCLK_PERIOD, taken);
      if (edges > idle_worst) idle_worst = edges;
      if (taken - last_end > idle_worst_ns) idle_worst_ns = taken - last_end;
      if (edges > IDLE_CAPTURE_EDGES)
        fail($sformatf("write of REPLAY_TIMEOUT to an idle crossing ending at %0.3f ns taken at clk_port edge %0d after its staging (at most %0d)",
                       last_end, edges, IDLE_CAPTURE_EDGES));
    end
    expect_settings(last_end, "write to an idle crossing");
    settle();
  endtask

  // ahb_hresetn alone, released with a write in the first cycle after it. With busy set the
  // reset follows a write at once, so that it meets that write's capture.
  task automatic case_reset_write(input bit busy, input int low_cycles);
    bit [11:0] addresses[$];
    bit [31:0] values[$];
    bit [11:0] address;
    bit [31:0] value;
    realtime last_end;
    realtime reset_end;
    shift_phase();
    if (busy) begin
      addresses.push_back(REG_FILLER_TIMEOUT);
      values.push_back(new_value(REG_FILLER_TIMEOUT));
      write_burst(addresses, values, last_end);
      repeat (random_word() % 3) @(posedge hclk);
    end else begin
      @(posedge hclk);
    end
    ahb_hresetn <= 1'b0;
    repeat (low_cycles) @(posedge hclk);
    reset_end = $realtime;
    expected_first_set = 0;
    expected_filler = 32;
    expected_replay = 2048;
    address = (random_word() % 2 == 0) ? REG_FILLER_TIMEOUT : REG_REPLAY_TIMEOUT;
    value = new_value(address);
    ahb_hresetn <= 1'b1;
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1'b1;
    ahb_haddr <= address;
    @(posedge hclk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;
    ahb_hwdata <= value;
    expect_write(address, value);
    @(posedge hclk);
    note_phase($realtime);
    expect_settings(reset_end, "write in the first cycle after ahb_hresetn");
    settle();
  endtask

  // CONTROL reaches clk_port by the third clk_port edge after the edge that ends its data phase
  int enable_worst = 0;

  task automatic case_control(input bit [31:0] control);
    bit [11:0] addresses[$];
    bit [31:0] values[$];
    realtime last_end;
    int edges;
    shift_phase();
    addresses.push_back(REG_CONTROL);
    values.push_back(control);
    write_burst(addresses, values, last_end);
    edges = 0;
    while ({repair_enable, rx_enable, tx_enable} != control[2:0] && edges <= ENABLE_EDGES) begin
      @(posedge clk_port);
      #0.01;
      edges++;
    end
    if (edges > enable_worst) enable_worst = edges;
    if ({repair_enable, rx_enable, tx_enable} != control[2:0])
      fail($sformatf("CONTROL %0h written at %0.3f ns not at clk_port by edge %0d", control, last_end, ENABLE_EDGES));
  endtask

  // Runs every case in one state of the repair region's gate: kept open by the enables, or
  // stopped with both enables 0 and nothing else outstanding, so only regs_wake opens it
  task automatic cases_with_gate(input bit open, input int rounds);
    case_control(open ? 32'h3 : 32'h0);
    repeat (rounds) begin
      case_back_to_back(0);
      case_back_to_back(1);
      case_idle_write();
      case_reset_write(0, 1 + int'(random_word() % 3));
      case_reset_write(1, 1 + int'(random_word() % 3));
      if (open) case_control(32'h3);
      else case_control(32'h0);
    end
  endtask

  initial begin
    int phases;
    #0.001;
    first_set_times.push_back(0.0);
    first_set_values.push_back(int'(dut.first_set_setting));
    filler_times.push_back(0.0);
    filler_values.push_back(int'(dut.filler_setting));
    replay_times.push_back(0.0);
    replay_values.push_back(int'(dut.replay_setting));
    // Both resets, then the reset values across
    repeat (4) @(posedge hclk);
    ahb_hresetn <= 1'b1;
    repeat (4) @(posedge clk_port);
    port_reset <= 1'b0;
    expect_settings($realtime, "reset values");
    settle();

    cases_with_gate(1, 60);
    cases_with_gate(0, 60);
    repeat (20) begin
      case_control(32'h3);
      case_control(32'h4);
      case_control(32'h0);
    end

    phases = 0;
    foreach (phase_seen[i]) phases += int'(phase_seen[i]);
    if (phases < 16) fail($sformatf("the writes met only %0d of 16 clk_port phases", phases));
    if (captures < 600) fail($sformatf("only %0d captures checked", captures));
    $display("run regs: %0d captures checked, %0d with the hclk words moved after the flip, least time from a word change to its capture %0.3f ns, %0d of 16 phases, every setting across within %0.3f ns in %0d cases (bound %0.1f ns), idle write taken at most %0d clk_port edges after its staging (bound %0d) and %0.3f ns after its data phase, enables at most %0d edges (bound %0d)",
             captures, captures_moved, worst_hold, phases, worst_crossing, deadline_checks, SETTING_BOUND_NS, idle_worst,
             IDLE_CAPTURE_EDGES, idle_worst_ns, enable_worst, ENABLE_EDGES);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL regs: %0d errors", errors);
    $finish;
  end

  initial begin
    #200000.0;
    fail("watchdog");
    $display("BENCH FAIL regs: watchdog");
    $finish;
  end

endmodule
