--- a/tb/llr_far_end.sv
+++ b/tb/llr_far_end.sv
@@ -255,6 +255,9 @@
             peer_restarts++;
             if (outbound != null) outbound.rewind(oldest_unfreed);
           end
+          // A replay stops at the announcement, and the next one starts from the base we answer with
+          replaying = 0;
+          ack_point = oldest_unfreed;
         end
       end else if (peer_restarting) begin
         peer_restarting = 0;
--- a/tb/llr_tb.sv
+++ b/tb/llr_tb.sv
@@ -195,6 +195,7 @@
   int kat_gap = 4;
   longint kat_rx_free = 0;
   bit [63:0] random_state = 64'h2545F4914F6CDD1D;
+  int run_seed = 0;
 
   scoreboard mac_board;
   scoreboard far_board;
@@ -552,6 +553,7 @@
   int filler_timeout = 32;
   int filler_count = 0;
   bit filler_watch = 0;
+  bit filler_reached = 0;
   longint filler_reach = -1;
   longint filler_deadline = 0;
   bit filler_exempt = 0;
@@ -571,19 +573,31 @@
     if (in_reset) begin
       filler_count = 0;
       filler_watch = 0;
+      filler_reached = 0;
     end else if (started) begin
       filler_count = 0;
       filler_exempt = 0;
+      filler_reached = 0;
       if (filler_watch && observed > filler_reach + FILLER_DECIDE)
         fail($sformatf("MAC codeword taken in cycle %0d, %0d cycles after the filler timeout was reached",
                        observed, observed - filler_reach));
       filler_watch = 0;
     end else if (mac_tx_ready && !in_codeword) begin
       filler_count++;
-      if (filler_count == filler_timeout && filler_set_open() && framer_path >= 0 && !filler_exempt && tx_enable_written) begin
-        filler_watch = 1;
+      if (filler_count == filler_timeout) begin
+        filler_reached = 1;
         filler_reach = observed;
-        filler_deadline = observed + FILLER_DECIDE + SCHEDULE_AHEAD;
+      end
+    end
+
+    // While a codeword is on pcs_tx the bench can't tell whether the set is still open, so the
+    // watch waits for its end. Every cycle until then had pcs_tx busy, which moves the deadline.
+    if (filler_reached && !tx_open) begin
+      filler_reached = 0;
+      if (filler_set_open() && framer_path >= 0 && !filler_exempt && tx_enable_written) begin
+        filler_watch = 1;
+        filler_deadline = filler_reach + FILLER_DECIDE + SCHEDULE_AHEAD;
+        if (filler_deadline <= observed) filler_deadline = observed + 1;
       end
     end
   endfunction
@@ -608,6 +622,10 @@
   int rx_highest = -1;
   int mac_rx_last_started = -1;
   bit nak_x_watch = 0;
+  // X of the second NAK count of a lapped case
+  bit lapped_watch = 0;
+  int lapped_x = -1;
+  int lapped_nak_from = 0;
   bit nak_x_decided = 0;
   int nak_x_started = -1;
   bit nak_x_open = 0;
@@ -669,11 +687,13 @@
           nak = int'(pcs_tx_data[16:13]);
           if (tx_nak_last >= 0 && nak != tx_nak_last) begin
             tx_nak_increments += (nak - tx_nak_last + 16) % 16;
+            rx_suspended = 0;
             tx_nak_cycle = observed;
             nak_loss_check(nak, (nak - tx_nak_last + 16) % 16, int'(pcs_tx_data[12:0]));
             if (nak_limit_from >= 0 && tx_nak_increments - nak_limit_from > nak_limit)
               fail($sformatf("NAK count increment %0d of this case with X = %0d, %0d expected",
                              tx_nak_increments - nak_limit_from, pcs_tx_data[12:0], nak_limit));
+            if (lapped_watch && lapped_x < 0 && tx_nak_increments - lapped_nak_from >= 2) lapped_x = int'(pcs_tx_data[12:0]);
             if (nak_x_watch && nak_x_decided) begin
               nak_x_watch = 0;
               nak_x_seq = int'(pcs_tx_data[12:0]);
@@ -754,7 +774,13 @@
   int latency_checks = 0;
   int latency_worst = 0;
   longint latency_start[int];
+  // Last data codeword that arrived in order with nothing held
+  longint clear_arrival = -1;
+  int clear_arrival_seq = -1;
   int rx_resync_highest = -1;
+  // Receive turned off: an arrival may be dropped or taken, depending on when the enable
+  // crosses, so each one holds the stream like an erasure until the NAK that follows
+  bit rx_suspended = 0;
 
   function automatic void rx_arrival(codeword w, longint now);
     bit fresh;
@@ -798,6 +824,10 @@
       rx_highest = rx_resync_highest;
       rx_resync_highest = -1;
     end
+    if (rx_suspended) begin
+      rx_hold = 1;
+      if (rx_max_erased < 0 || seq_after(seq, rx_max_erased)) rx_max_erased = seq;
+    end
     // A codeword taken off the line shows only as a gap, and what follows waits as behind an erasure
     if (rx_expect >= 0 && seq_after(seq, rx_expect) && (rx_max_erased < 0 || seq_after(seq_add(seq, -1), rx_max_erased)))
       rx_max_erased = seq_add(seq, -1);
@@ -815,6 +845,10 @@
       if (code < CODE_FILLER) begin
         rx_good_data[seq] = 1;
         if (rx_last_good_data < 0 || seq_after(seq, rx_last_good_data)) rx_last_good_data = seq;
+        if (!rx_hold) begin
+          clear_arrival = now;
+          clear_arrival_seq = seq;
+        end
         if (!rx_hold && fresh) begin
           latency_seq.push_back(seq);
           latency_deadline.push_back(now + 16);
@@ -834,6 +868,7 @@
   endfunction
 
   function automatic void rx_forget(int resync_seq);
+    rx_suspended = 0;
     rx_resync = 1;
     rx_resync_seq = resync_seq;
     rx_resync_highest = -1;
@@ -845,6 +880,7 @@
 
   // Arrivals from here on may be dropped and replayed
   function automatic void rx_suspend();
+    rx_suspended = 1;
     rx_hold = 1;
     latency_seq.delete();
     latency_deadline.delete();
@@ -1003,7 +1039,6 @@
         end
       end
     end else begin
-      if (mac_rx_start) fail("mac_rx_start without mac_rx_valid");
       if (mac_rx_open) fail($sformatf("mac_rx_valid fell at beat %0d of a codeword", mac_rx_beat));
       mac_rx_open = 0;
     end
@@ -1032,10 +1067,12 @@
   int mac_payload_count = 0;
   longint mac_last_taken = 0;
   longint mac_first_taken_after_reset = -1;
+  longint mac_first_ready_after_reset = -1;
 
   function automatic void drive_mac_tx(bit in_reset);
     bit taken;
     taken = mac_tx_valid && mac_tx_ready;
+    if (!in_reset && mac_tx_ready && mac_first_ready_after_reset < 0) mac_first_ready_after_reset = observed;
     filler_count_step(in_reset, mac_busy && mac_beat > 0);
     if (in_reset) begin
       mac_busy = 0;
@@ -1170,6 +1207,8 @@
   // Port reset
 
   int port_low_cycles = 0;
+  // A port_rst_n pulse between two edges resets the block as well
+  bit port_fell = 0;
   bit port_reset_event = 0;
   int port_resets = 0;
 
@@ -1188,11 +1227,13 @@
     tx_last_new_code = -1;
     ack_floor_clear();
     filler_watch = 0;
+    filler_reached = 0;
     filler_count = 0;
     nak_watch = 0;
     mac_rx_open = 0;
     mac_delivered = 0;
     mac_first_taken_after_reset = -1;
+    mac_first_ready_after_reset = -1;
     if (far_mode) begin
       transmit_board().pending_optional();
       if (far != null) rx_forget(far.oldest_unfreed);
@@ -1239,6 +1280,8 @@
 
   bit ahb_reset_seen = 0;
 
+  always @(negedge port_rst_n) port_fell = 1;
+
   always @(posedge hclk) begin
     if (!ahb_hresetn) ahb_reset_seen <= 1'b1;
     if (!ahb_hresetn) rx_enable_written = 0;
@@ -1259,10 +1302,16 @@
     rx_losses_step();
     ready_hist[observed % 16] = pcs_tx_ready;
 
-    if (!port_rst_n) port_low_cycles++;
+    if (!port_rst_n || port_fell) port_low_cycles++;
     else port_low_cycles = 0;
+    port_fell = 0;
     if (port_low_cycles == 1) port_reset_taken();
 
+    // Start only with valid, in reset too. The first sample comes before any
+    // edge, when a gate netlist still shows its power-up state.
+    if (cycle > 1 && mac_rx_start === 1'b1 && mac_rx_valid !== 1'b1)
+      fail($sformatf("mac_rx_start without mac_rx_valid (mac_rx_tag %05h)", mac_rx_tag));
+
     if (port_low_cycles == 0) begin
       monitor_pcs_tx();
       monitor_mac_rx();
@@ -1770,7 +1819,7 @@
 
   // port_rst_n alone in mid-traffic and with idle ports
   task automatic run_port_reset();
-    cycle_limit = 9000;
+    cycle_limit = 13000;
     control_budget = 1;
     start_loopback(READY_LINE, 0);
     ahb_write(REG_FIRST_SET, 3);
@@ -1811,6 +1860,52 @@
     wait_link_up(2000);
     drain(3000);
     expect_counter(REG_DELIVERED, mac_delivered, "DELIVERED after idle port reset");
+
+    for (int offset = PULSE_FIRST; offset <= PULSE_LAST; offset++) port_pulse_in_delivery(offset);
+    drain(3000);
+    expect_counter(REG_DELIVERED, mac_delivered, "DELIVERED after the short port resets");
+  endtask
+
+  // A port_rst_n pulse between two clock edges in cycle t + offset, where t is the first cycle
+  // of a data codeword on pcs_rx with nothing held ahead of it. Its beat 0 is read in cycle
+  // t + 13 and is on mac_rx in cycle t + 16, so the pulses from t + 12 to t + 17 meet the
+  // codeword before, during and after that read.
+  localparam int PULSE_FIRST = 12;
+  localparam int PULSE_LAST = 17;
+  localparam int PULSE_ON_MAC = 16;
+
+  task automatic port_pulse_in_delivery(input int offset);
+    longint start;
+    longint pulse_cycle;
+    int seq;
+    mac_offer = 1;
+    mac_budget = 1 << 30;
+    clear_arrival = -1;
+    start = cycle;
+    while (clear_arrival < 0 && cycle - start < 2000) wait_cycles(1);
+    if (clear_arrival < 0) begin
+      fail($sformatf("case did not meet its condition: no data codeword with nothing held ahead of it for the pulse in cycle t + %0d", offset));
+      return;
+    end
+    seq = clear_arrival_seq;
+    pulse_cycle = clear_arrival + offset;
+    do begin
+      @(posedge clk_port);
+      #(period_ns * 0.3);
+    end while (cycle < pulse_cycle);
+    if ((mac_rx_open && mac_rx_last_started == seq) != (offset > PULSE_ON_MAC))
+      fail($sformatf("case did not meet its condition: seq %0d %s on mac_rx at the pulse in cycle t + %0d", seq,
+                     offset > PULSE_ON_MAC ? "not yet" : "already", offset));
+    port_rst_n = 1'b0;
+    #(period_ns * 0.3);
+    port_rst_n = 1'b1;
+    note($sformatf("port_rst_n pulse in cycle t + %0d of seq %0d", offset, seq));
+
+    // STATUS still shows the link up for a few cycles
+    start = cycle;
+    while (!tx_restart_seen && cycle - start < 200) wait_cycles(1);
+    if (!tx_restart_seen) fail($sformatf("no restart announcement on pcs_tx after the pulse in cycle t + %0d", offset));
+    wait_link_up(2000);
   endtask
 
   // ahb_hresetn alone in mid-traffic; a write in the first cycle after it
@@ -1859,6 +1954,104 @@
                                 mac_delivered - hreset_delivered_release, "DELIVERED");
   endtask
 
+  // Receive stays enabled through a port reset, and a numbered codeword's beat 0 comes on
+  // pcs_rx right after the reset ends. Software never disables receive, so no arrival may
+  // count as dropped with receive disabled, and with nothing lost no NAK may follow.
+  task automatic run_reset_enable();
+    cycle_limit = 14000;
+    control_budget = 1;
+    start_loopback(READY_LINE, 0);
+    mac_offer = 1;
+    mac_budget = 1 << 30;
+    wait_cycles(1500);
+    reset_enable_case(0, 1);
+    reset_enable_case(4, 1);
+    reset_enable_case(4, 2);
+    drain(3000);
+    expect_counter(REG_DELIVERED, mac_delivered, "DELIVERED after the port resets with receive enabled");
+  endtask
+
+  // Cycle in which the PCS driver starts its next codeword, -1 with the line empty. Called
+  // between edges, after the cycle engine has driven this cycle's beat.
+  function automatic longint rx_next_start();
+    longint free;
+    codeword head;
+    if (line_out.queue.size() == 0) return -1;
+    head = line_out.queue[0];
+    free = rx_busy ? cycle + 11 - rx_beat : cycle + 1;
+    return head.cycle > free ? head.cycle : free;
+  endfunction
+
+  // port_rst_n falls between two edges and is sampled low by the next low edges (none for a
+  // pulse). The synchronizer ends the reset at the second edge that samples the pin high, and
+  // beat 0 is driven in cycle after from that edge on, so with after = 1 the first edge out of
+  // reset takes it into the receive input register.
+  task automatic reset_enable_case(input int low, input int after);
+    longint start;
+    longint release_cycle;
+    int seq;
+    int naks;
+    bit found;
+    bit [31:0] data;
+    string reset_text;
+    codeword head;
+    reset_text = low == 0 ? "port_rst_n pulse" : $sformatf("port reset of %0d cycles", low);
+    wait_cycles(400);
+    ahb_expect(REG_CONTROL, 32'h7, 32'h7, "CONTROL before the port reset");
+    ahb_write(REG_IRQ_STATUS, 32'h3F);
+    ahb_expect(REG_IRQ_STATUS, 32'h1, 32'h0, "IRQ_STATUS.nak_sent before the port reset");
+
+    // Next pcs_rx start right after the reset
+    found = 0;
+    start = cycle;
+    while (!found && cycle - start < 2000) begin
+      @(posedge clk_port);
+      #(period_ns * 0.3);
+      if (rx_next_start() == cycle + low + 1 + after) begin
+        head = line_out.queue[0];
+        if (tag_code(head.sent_tag) != CODE_CONTROL) found = !head.impaired;
+      end
+    end
+    if (!found) begin
+      fail($sformatf("case did not meet its condition: no numbered codeword due in cycle %0d after a %s",
+                     after, reset_text));
+      return;
+    end
+    seq = tag_seq(head.sent_tag);
+    copy_watch_seq = seq;
+    copy_watch_starts.delete();
+
+    port_rst_n = 1'b0;
+    if (low > 0) repeat (low) @(posedge clk_port);
+    #(period_ns * 0.3);
+    port_rst_n = 1'b1;
+    release_cycle = cycle;
+    naks = tx_nak_increments;
+    wait_cycles(after + 4);
+    copy_watch_seq = -1;
+    if (copy_watch_starts.size() == 0 || copy_watch_starts[0] != release_cycle + 1 + after) begin
+      fail($sformatf("case did not meet its condition: seq %0d did not start on pcs_rx in cycle %0d after the %s",
+                     seq, after, reset_text));
+      return;
+    end
+    note($sformatf("%s released in cycle %0d, seq %0d's beat 0 on pcs_rx in cycle %0d after the reset ends",
+                   reset_text, release_cycle, seq, after));
+
+    wait_link_up(2000);
+    #(COUNT_SETTLE_NS);
+    ahb_read(REG_NAKS_SENT, data);
+    if (data != 0)
+      fail($sformatf("NAKS_SENT reads %0d after the %s with seq %0d in cycle %0d after it, expected 0: receive was never disabled and nothing was lost",
+                     data, reset_text, seq, after));
+    ahb_read(REG_IRQ_STATUS, data);
+    if (data[0])
+      fail($sformatf("IRQ_STATUS.nak_sent set after the %s with seq %0d in cycle %0d after it: receive was never disabled and nothing was lost",
+                     reset_text, seq, after));
+    if (tx_nak_increments != naks)
+      fail($sformatf("%0d NAK count increments on pcs_tx after the %s, expected none", tx_nak_increments - naks, reset_text));
+    ahb_expect(REG_CONTROL, 32'h7, 32'h7, "CONTROL after the port reset");
+  endtask
+
   // Enables written while codewords are in flight, stray MAC beats, random ready
   task automatic run_enables();
     int naks;
@@ -1973,6 +2166,8 @@
     // Far-end faults that a peer keeping the rules never makes (protocol models, findings 17 and 18)
     peer_double_copy();
     peer_stale_slot();
+    peer_lapped_nak();
+    peer_lapped_reset();
   endtask
 
   // After a NAK the first replayed copy of X fails its CRC and the far end sends X again at once.
@@ -2854,6 +3049,9 @@
     errors_before = errors;
     peer_lapped_nak();
     note($sformatf("peer_faults NAK while R waits on the slot that F holds: %0d errors", errors - errors_before));
+    errors_before = errors;
+    peer_lapped_reset();
+    note($sformatf("peer_faults port reset while R waits on the slot that F holds: %0d errors", errors - errors_before));
   endtask
 
   // The far end leaves X = S + 3 out of its stream, so S + 4 follows S + 2 at once and raises a
@@ -3033,16 +3231,18 @@
 
   // The finding 17 case again, with the replayed copy of S + 18 taken off the line. S + 19 then
   // raises a sequence-error NAK while R waits at S + 51 and F still stands at S, so X = R lies one
-  // beyond the window. The replay from X must still be taken and a further set delivered.
+  // beyond the window. F must move on during that wait, so that the replayed X is taken, and a
+  // further set must follow.
   task automatic peer_lapped_nak();
     int mark;
     int naks;
+    int index;
     longint start;
-    while (set_index(far.next_seq) != 0 || far.replaying || far.source.size() > 0) wait_cycles(1);
-    mark = far.next_seq;
-    for (int i = 0; i < DEPTH; i++) void'(line_in.erase(seq_add(mark, i)));
-    void'(line_in.drop(seq_add(mark, 18), 2));
-    naks = tx_nak_increments;
+    bit [31:0] repairs;
+    bit [31:0] repairs_after;
+    bit [31:0] fails;
+    bit [31:0] naks_sent;
+    lapped_setup(mark, naks, repairs, fails, naks_sent);
     lapping_burst(mark);
 
     start = cycle;
@@ -3050,15 +3250,114 @@
     far.line_rate = 1;
     far.parities_beyond = 0;
     far.filler_wait = 20;
+    nak_limit_from = -1;
     if (far.unacked())
       fail($sformatf("far end still holds unacknowledged codewords 4000 cycles after the burst at seq %0d, %0d NAK count increments",
                      mark, tx_nak_increments - naks));
+    else
+      note($sformatf("burst at seq %0d resolved in %0d cycles, NAKs with X = %0d and X = %0d", mark, cycle - start,
+                     nak_x_seq, lapped_x));
+    if (tx_nak_increments - naks != 2)
+      fail($sformatf("%0d NAK count increments for the overflow and the lapped sequence error, expected 2", tx_nak_increments - naks));
+    if (lapped_x != seq_add(mark, SLOTS))
+      fail($sformatf("case did not meet its condition: the second NAK named X = %0d, expected R = %0d on the slot that F holds",
+                     lapped_x, seq_add(mark, SLOTS)));
     far_offer(DATA_LEN);
     start = cycle;
     while (far_board.pending() > 0 && cycle - start < 2000) wait_cycles(10);
     if (far_board.pending() > 0)
       fail($sformatf("%0d far-end codewords offered after the burst at seq %0d not delivered within 2000 cycles",
                      far_board.pending(), mark));
+    lapped_watch = 0;
+
+    wait_cycles(400);
+    ahb_read(REG_REPAIRS, repairs_after);
+    index = seq_distance(nak_x_seq, mark);
+    if (nak_x_watch)
+      fail($sformatf("no NAK after seq %0d with a rebuild pending", seq_add(mark, SET_LEN + DATA_LEN)));
+    else if (index >= DEPTH)
+      fail($sformatf("first NAK with X = %0d, expected one of the rebuilt codewords %0d to %0d", nak_x_seq, mark, seq_add(mark, DEPTH - 1)));
+    else if (repairs_after - repairs != index)
+      fail($sformatf("REPAIRS grew by %0d, expected %0d for the rebuilds ahead of X = %0d", repairs_after - repairs, index, nak_x_seq));
+    ahb_expect(REG_REPAIR_FAILS, 32'hFFFFFFFF, fails, "REPAIR_FAILS after the lapped NAK");
+    ahb_expect(REG_NAKS_SENT, 32'hFFFFFFFF, naks_sent + 2, "NAKS_SENT after the overflow and the lapped NAK");
+    ahb_expect(REG_IRQ_STATUS, 32'h2D, 32'h29, "IRQ_STATUS after the lapped NAK (NAK, sequence error and overflow only)");
+    ahb_expect(REG_DELIVERED, 32'hFFFFFFFF, mac_delivered, "DELIVERED after the lapped NAK");
+  endtask
+
+  task automatic lapped_setup(output int mark, output int naks, output bit [31:0] repairs, output bit [31:0] fails,
+                              output bit [31:0] naks_sent);
+    while (set_index(far.next_seq) != 0 || far.replaying || far.source.size() > 0) wait_cycles(1);
+    ahb_write(REG_IRQ_STATUS, 32'h3F);
+    wait_cycles(400);
+    ahb_read(REG_REPAIRS, repairs);
+    ahb_read(REG_REPAIR_FAILS, fails);
+    ahb_read(REG_NAKS_SENT, naks_sent);
+    while (set_index(far.next_seq) != 0 || far.replaying || far.source.size() > 0) wait_cycles(1);
+    mark = far.next_seq;
+    for (int i = 0; i < DEPTH; i++) void'(line_in.erase(seq_add(mark, i)));
+    void'(line_in.drop(seq_add(mark, 18), 2));
+    void'(line_in.watch(seq_add(mark, SET_LEN + DATA_LEN)));
+    naks = tx_nak_increments;
+    nak_limit_from = naks;
+    nak_limit = 2;
+    nak_x_watch = 1;
+    nak_x_decided = 0;
+    lapped_nak_from = naks;
+    lapped_x = -1;
+    lapped_watch = 1;
+  endtask
+
+  // The lapped NAK, with a port reset of the block while it waits for the replayed X. The MAC
+  // offers a codeword from the reset on, so its first beat must be taken in the first cycle with
+  // mac_tx_ready high. After the restart everything must be delivered without a NAK, and a
+  // second lapped NAK must end like the first.
+  task automatic peer_lapped_reset();
+    int mark;
+    int naks;
+    int x;
+    longint start;
+    bit [31:0] repairs;
+    bit [31:0] fails;
+    bit [31:0] naks_sent;
+    lapped_setup(mark, naks, repairs, fails, naks_sent);
+    lapping_burst(mark);
+    x = seq_add(mark, SLOTS);
+    start = cycle;
+    while (lapped_x < 0 && cycle - start < 2000) wait_cycles(1);
+    wait_cycles(14);
+    lapped_watch = 0;
+    nak_limit_from = -1;
+    if (lapped_x != x || !rx_copies.exists(x) || rx_copies[x] != 1) begin
+      fail($sformatf("case did not meet its condition: no wait with X = %0d and its replayed copy still to come (second NAK X = %0d)",
+                     x, lapped_x));
+      return;
+    end
+
+    note($sformatf("port reset in the wait for X = %0d, burst at seq %0d", x, mark));
+    @(posedge clk_port);
+    port_rst_n <= 1'b0;
+    wait_cycles(20);
+    far.line_rate = 1;
+    far.parities_beyond = 0;
+    far.filler_wait = 20;
+    mac_offer = 1;
+    mac_budget = DATA_LEN;
+    port_rst_n <= 1'b1;
+    wait_link_up(2000);
+    naks = tx_nak_increments;
+    far_offer(DATA_LEN);
+    drain(4000);
+    if (mac_first_ready_after_reset < 0 || mac_first_taken_after_reset != mac_first_ready_after_reset)
+      fail($sformatf("first MAC beat after the reset taken in cycle %0d, mac_tx_ready first high in cycle %0d",
+                     mac_first_taken_after_reset, mac_first_ready_after_reset));
+    if (tx_nak_increments != naks) fail($sformatf("%0d NAK count increments after the restart, expected none", tx_nak_increments - naks));
+    note($sformatf("port reset in the wait for X = %0d; %0d far-end codewords delivered again after it", x, far_board.redelivered));
+    wait_cycles(400);
+    ahb_expect(REG_NAKS_SENT, 32'hFFFFFFFF, 0, "NAKS_SENT since the reset in the lapped wait");
+    ahb_expect(REG_REPAIR_FAILS, 32'hFFFFFFFF, 0, "REPAIR_FAILS since the reset in the lapped wait");
+    ahb_expect(REG_DELIVERED, 32'hFFFFFFFF, mac_delivered, "DELIVERED since the reset in the lapped wait");
+    peer_lapped_nak();
   endtask
 
   // At one beat per cycle, set S loses S + 21 (group 0), S + 8 and S + 23 (group 2), and S + 27
@@ -3267,6 +3566,7 @@
     trace = $test$plusargs("trace");
     keep_going = $test$plusargs("keep_going");
     void'($value$plusargs("kat_gap=%d", kat_gap));
+    if ($value$plusargs("seed=%d", run_seed)) random_state = random_state ^ (64'(run_seed) * 64'hD1B54A32D192ED03);
     case (test_name)
       "workload": run_workload();
       "repair": run_repair();
@@ -3282,6 +3582,7 @@
       "known_answers": run_known_answers();
       "peer_faults": run_peer_faults();
       "stress": run_stress();
+      "reset_enable": run_reset_enable();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
