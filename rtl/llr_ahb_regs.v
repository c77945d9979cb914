// AHB-Lite register block with its clk_port side. Settings cross to clk_port as
// synchronized enables and as whole words, staged in hclk and taken on a toggle
// that clk_port acknowledges. The counters run in clk_port, 12 bits wide, and are
// copied to hclk one at a time by a four-phase handshake that runs all the time:
// each request carries the index of one counter, clk_port loads that counter into
// a held word, and hclk adds what the counter has moved since its last copy to a
// 32-bit register. The interrupt events travel with every held word, and the held
// word only changes when hclk has asked for a new one, so a copy is never torn.
module llr_ahb_regs (
  // AHB-Lite, hclk
  input  wire        hclk,
  input  wire        ahb_hresetn,
  input  wire        ahb_hsel,
  input  wire [11:0] ahb_haddr,
  input  wire [1:0]  ahb_htrans,
  input  wire        ahb_hwrite,
  input  wire [31:0] ahb_hwdata,
  input  wire        ahb_hready,
  output wire        ahb_hreadyout,
  output wire        ahb_hresp,
  output reg  [31:0] ahb_hrdata,
  output wire        irq,

  // clk_port side
  input  wire        clk,
  input  wire        clk_repair,
  input  wire        rst,
  output wire        tx_enable,
  output wire        rx_enable,
  output wire        repair_enable,
  output reg  [8:0]  first_set,
  output reg  [7:0]  filler_timeout,
  output reg  [15:0] replay_timeout,
  output wire        regs_wake,
  output wire        epoch_clear,

  // events, one-cycle pulses in clk_port
  input  wire        ev_tx_numbered,
  input  wire        ev_rx_codeword,
  input  wire        ev_rx_erasure,
  input  wire        ev_repair_ok,
  input  wire        ev_repair_fail,
  input  wire        ev_delivered,
  input  wire        ev_seq_error,
  input  wire        ev_overflow,
  input  wire        ev_nak_sent,
  input  wire        ev_nak_received,
  input  wire        ev_replay,
  input  wire        ev_peer_restart,

  // status levels in clk_port
  input  wire        st_link_up,
  input  wire        st_restarting,
  input  wire        st_waiting
);

  localparam [31:0] ID_VALUE = 32'h4C4C5201;
  localparam COUNTERS = 9;

  localparam [9:0] ADDR_ID = 10'h000;
  localparam [9:0] ADDR_CONTROL = 10'h001;
  localparam [9:0] ADDR_STATUS = 10'h002;
  localparam [9:0] ADDR_IRQ_STATUS = 10'h003;
  localparam [9:0] ADDR_IRQ_ENABLE = 10'h004;
  localparam [9:0] ADDR_FIRST_SET = 10'h005;
  localparam [9:0] ADDR_FILLER_TIMEOUT = 10'h006;
  localparam [9:0] ADDR_REPLAY_TIMEOUT = 10'h007;
  localparam [9:0] ADDR_TX_CODEWORDS = 10'h010;
  localparam [9:0] ADDR_RX_CODEWORDS = 10'h011;
  localparam [9:0] ADDR_RX_ERASURES = 10'h012;
  localparam [9:0] ADDR_REPAIRS = 10'h013;
  localparam [9:0] ADDR_REPAIR_FAILS = 10'h014;
  localparam [9:0] ADDR_NAKS_SENT = 10'h015;
  localparam [9:0] ADDR_NAKS_RECEIVED = 10'h016;
  localparam [9:0] ADDR_REPLAYS = 10'h017;
  localparam [9:0] ADDR_DELIVERED = 10'h018;

  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;

  // input bits the block ignores
  wire unused_inputs = ^{ahb_haddr[1:0], ahb_htrans[0], ahb_hwdata[31:16]};

  // signals that cross between the domains
  reg        copy_request;
  reg  [3:0] copy_index;
  reg        ack;
  reg  [11:0] held_word;
  reg        held_valid;
  reg        held_cleared;
  reg  [5:0] held_irq;
  reg        settings_seen;

  // hclk side

  // address phase
  wire       transfer = ahb_hsel & ahb_hready & ahb_htrans[1];
  reg        data_read;
  reg        data_write;
  reg  [9:0] data_addr;

  always @(posedge hclk) begin
    if (!ahb_hresetn) begin
      data_read <= 1'b0;
      data_write <= 1'b0;
    end else begin
      data_read <= transfer & ~ahb_hwrite;
      data_write <= transfer & ahb_hwrite;
    end
  end

  always @(posedge hclk) begin
    if (transfer)
      data_addr <= ahb_haddr[11:2];
  end

  wire write_control = data_write & (data_addr == ADDR_CONTROL);
  wire write_irq_status = data_write & (data_addr == ADDR_IRQ_STATUS);
  wire write_irq_enable = data_write & (data_addr == ADDR_IRQ_ENABLE);
  wire write_first_set = data_write & (data_addr == ADDR_FIRST_SET);
  wire write_filler = data_write & (data_addr == ADDR_FILLER_TIMEOUT);
  wire write_replay = data_write & (data_addr == ADDR_REPLAY_TIMEOUT);

  // settings
  reg  [2:0]  control;
  reg  [5:0]  irq_enable;
  reg  [8:0]  first_set_setting;
  reg  [7:0]  filler_setting;
  reg  [15:0] replay_setting;

  always @(posedge hclk) begin
    if (!ahb_hresetn) begin
      control <= 3'd0;
      irq_enable <= 6'd0;
      first_set_setting <= 9'd0;
      filler_setting <= 8'd32;
      replay_setting <= 16'd2048;
    end else begin
      if (write_control)
        control <= ahb_hwdata[2:0];
      if (write_irq_enable)
        irq_enable <= ahb_hwdata[5:0];
      if (write_first_set)
        first_set_setting <= ahb_hwdata[8:0];
      if (write_filler)
        filler_setting <= ahb_hwdata[7:0];
      if (write_replay)
        replay_setting <= ahb_hwdata[15:0];
    end
  end

  // The restart epoch in clk_port takes no port reset, so it is cleared while
  // the register block is in its reset and the port is held in reset with it.
  reg  hclk_running;
  wire running_sync;

  always @(posedge hclk) begin
    if (!ahb_hresetn)
      hclk_running <= 1'b0;
    else
      hclk_running <= 1'b1;
  end

  llr_sync u_sync_running (
    .clk (clk),
    .rst (1'b0),
    .d   (hclk_running),
    .q   (running_sync)
  );

  assign epoch_clear = ~running_sync;

  // Staged settings for clk_port. A write marks the settings pending, and they
  // are staged whole only while no capture is in flight, so the staged words stay
  // still from the toggle's flip until clk_port has acknowledged it. The hclk
  // reset marks them pending too, so that clk_port takes the reset values.
  reg  [8:0]  first_set_staged;
  reg  [7:0]  filler_staged;
  reg  [15:0] replay_staged;
  reg         settings_pending;
  reg         settings_toggle;
  reg  [2:0]  settings_hold;
  wire        settings_taken;

  llr_sync u_sync_settings_ack (
    .clk (hclk),
    .rst (1'b0),
    .d   (settings_seen),
    .q   (settings_taken)
  );

  wire settings_load = settings_pending & (settings_toggle == settings_taken) & (settings_hold == 3'd0);

  always @(posedge hclk) begin
    if (!ahb_hresetn)
      settings_pending <= 1'b1;
    else
      settings_pending <= (settings_pending & ~settings_load) | write_first_set | write_filler | write_replay;
  end

  always @(posedge hclk) begin
    if (settings_load) begin
      first_set_staged <= first_set_setting;
      filler_staged <= filler_setting;
      replay_staged <= replay_setting;
    end
  end

  // The reset clears the toggle and can withdraw a flip that clk_port has not
  // acknowledged. Staging then waits five hclk cycles. clk_port ends any capture
  // of the withdrawn flip within five clk_port cycles, and the acknowledge that it
  // may raise is through the synchronizer within four hclk cycles, so the words
  // never change under a capture and a stale acknowledge is never taken for a
  // new one.
  always @(posedge hclk) begin
    if (!ahb_hresetn) begin
      settings_toggle <= 1'b0;
      settings_hold <= 3'd5;
    end else begin
      settings_toggle <= settings_toggle ^ settings_load;
      if (settings_hold != 3'd0)
        settings_hold <= settings_hold - 3'd1;
    end
  end

  // Copy handshake, hclk side. The request is the inverted acknowledge, so it
  // needs no reset and an hclk reset never withdraws a request in flight; the
  // clk_port reset starts it by holding the acknowledge high.
  wire                    copy_ack;
  reg  [32*COUNTERS-1:0]  counter_copy;

  llr_sync u_sync_ack (
    .clk (hclk),
    .rst (1'b0),
    .d   (ack),
    .q   (copy_ack)
  );

  always @(posedge hclk) begin
    copy_request <= ~copy_ack;
  end

  wire copy_done = copy_request & copy_ack;
  wire copy_taken = copy_done & held_valid;

  // The index only moves while the synchronized acknowledge is high. clk_port has
  // then either loaded for this request or will not load before the next one, so
  // the index never changes under a load. For the same reason the hclk reset
  // clears it only at such a time.
  always @(posedge hclk) begin
    if (copy_ack) begin
      if (!ahb_hresetn)
        copy_index <= 4'd0;
      else if (copy_request)
        copy_index <= (copy_index == COUNTERS - 1) ? 4'd0 : copy_index + 4'd1;
    end
  end

  // The held word is taken into hclk flops first, so that the crossing ends in a
  // register and the arithmetic below is timed in hclk alone.
  reg        taken;
  reg  [3:0] taken_index;
  reg  [11:0] taken_word;
  reg        taken_cleared;

  always @(posedge hclk) begin
    if (!ahb_hresetn)
      taken <= 1'b0;
    else
      taken <= copy_taken;
  end

  always @(posedge hclk) begin
    if (copy_taken) begin
      taken_index <= copy_index;
      taken_word <= held_word;
      taken_cleared <= held_cleared;
    end
  end

  // Extension to 32 bits. A counter is loaded at least every 240 ns, and 4,096
  // events take at least 3.6 us at one per clk_port cycle, so a counter moves by
  // less than 4,096 between two loads and the difference modulo 4,096 is the exact
  // number of events.
  reg  [12*COUNTERS-1:0] last_seen;
  reg  [COUNTERS-1:0]    rebase;

  wire [31:0] copy_selected = counter_copy[32*taken_index +: 32];
  wire [11:0] seen_selected = last_seen[12*taken_index +: 12];
  wire [11:0] step = taken_word - seen_selected;
  wire [31:0] copy_stepped = copy_selected + {20'd0, step};
  wire        wipe = taken & taken_cleared;

  // A held word marked cleared is the first load after a clk_port reset. Its
  // counter takes the held value, and every other counter restarts from 0,
  // because its next load also comes after that reset. After an hclk reset the
  // first copy of a counter only takes its base, so the copy counts from there.
  genvar copy;
  generate
    for (copy = 0; copy < COUNTERS; copy = copy + 1) begin : g_copy
      wire store = taken & (taken_index == copy);

      always @(posedge hclk) begin
        if (!ahb_hresetn) begin
          counter_copy[32*copy +: 32] <= 32'd0;
          rebase[copy] <= 1'b1;
        end else if (store) begin
          if (taken_cleared)
            counter_copy[32*copy +: 32] <= {20'd0, taken_word};
          else if (!rebase[copy])
            counter_copy[32*copy +: 32] <= copy_stepped;
          rebase[copy] <= 1'b0;
        end else if (wipe) begin
          counter_copy[32*copy +: 32] <= 32'd0;
          rebase[copy] <= 1'b0;
        end
      end

      always @(posedge hclk) begin
        if (store)
          last_seen[12*copy +: 12] <= taken_word;
        else if (wipe)
          last_seen[12*copy +: 12] <= 12'd0;
      end
    end
  endgenerate

  // interrupts
  reg [5:0] irq_status;

  always @(posedge hclk) begin
    if (!ahb_hresetn)
      irq_status <= 6'd0;
    else
      irq_status <= (irq_status & ~({6{write_irq_status}} & ahb_hwdata[5:0])) | ({6{copy_taken}} & held_irq);
  end

  assign irq = |(irq_status & irq_enable);

  // status
  wire [3:0] status;

  llr_sync #(
    .WIDTH (4)
  ) u_sync_status (
    .clk (hclk),
    .rst (1'b0),
    .d   ({st_waiting, st_restarting, st_link_up, rst}),
    .q   (status)
  );

  // read data
  always @(*) begin
    ahb_hrdata = 32'd0;
    if (data_read) begin
      case (data_addr)
        ADDR_ID:             ahb_hrdata = ID_VALUE;
        ADDR_CONTROL:        ahb_hrdata = {29'd0, control};
        ADDR_STATUS:         ahb_hrdata = {28'd0, status};
        ADDR_IRQ_STATUS:     ahb_hrdata = {26'd0, irq_status};
        ADDR_IRQ_ENABLE:     ahb_hrdata = {26'd0, irq_enable};
        ADDR_FIRST_SET:      ahb_hrdata = {23'd0, first_set_setting};
        ADDR_FILLER_TIMEOUT: ahb_hrdata = {24'd0, filler_setting};
        ADDR_REPLAY_TIMEOUT: ahb_hrdata = {16'd0, replay_setting};
        ADDR_TX_CODEWORDS:   ahb_hrdata = counter_copy[31:0];
        ADDR_RX_CODEWORDS:   ahb_hrdata = counter_copy[63:32];
        ADDR_RX_ERASURES:    ahb_hrdata = counter_copy[95:64];
        ADDR_REPAIRS:        ahb_hrdata = counter_copy[127:96];
        ADDR_REPAIR_FAILS:   ahb_hrdata = counter_copy[159:128];
        ADDR_NAKS_SENT:      ahb_hrdata = counter_copy[191:160];
        ADDR_NAKS_RECEIVED:  ahb_hrdata = counter_copy[223:192];
        ADDR_REPLAYS:        ahb_hrdata = counter_copy[255:224];
        ADDR_DELIVERED:      ahb_hrdata = counter_copy[287:256];
        default:             ahb_hrdata = 32'd0;
      endcase
    end
  end

  // clk_port side

  // enables
  llr_sync #(
    .WIDTH (3)
  ) u_sync_control (
    .clk (clk),
    .rst (1'b0),
    .d   (control),
    .q   ({repair_enable, rx_enable, tx_enable})
  );

  // Multi-bit settings, taken whole when the toggle has passed the synchronizer.
  // settings_seen is the acknowledge. Neither the enables nor the settings take
  // the clk_port reset, so the port leaves it with the register block's values.
  wire settings_sync;

  llr_sync u_sync_settings (
    .clk (clk),
    .rst (1'b0),
    .d   (settings_toggle),
    .q   (settings_sync)
  );

  always @(posedge clk_repair) begin
    settings_seen <= settings_sync;
  end

  always @(posedge clk_repair) begin
    if (settings_sync != settings_seen) begin
      first_set <= first_set_staged;
      filler_timeout <= filler_staged;
      replay_timeout <= replay_staged;
    end
  end

  // The counters sit behind the repair and retry gate, whose enable is a register,
  // so an event pulse is held for one cycle on the ungated clock and counted once
  // regs_wake has opened the gate. Nothing else keeps a copy of the events.
  wire [11:0] events = {ev_overflow, ev_peer_restart, ev_seq_error, ev_delivered, ev_replay, ev_nak_received, ev_nak_sent, ev_repair_fail, ev_repair_ok, ev_rx_erasure, ev_rx_codeword, ev_tx_numbered};
  reg  [11:0] events_taken;

  always @(posedge clk) begin
    events_taken <= events;
  end

  wire [COUNTERS-1:0] count_taken = events_taken[8:0];
  wire [5:0]          irq_taken = {events_taken[11:9], events_taken[4], events_taken[6:5]};

  // counters
  reg [12*COUNTERS-1:0] counters;

  genvar index;
  generate
    for (index = 0; index < COUNTERS; index = index + 1) begin : g_counter
      always @(posedge clk_repair) begin
        if (rst)
          counters[12*index +: 12] <= 12'd0;
        else if (count_taken[index])
          counters[12*index +: 12] <= counters[12*index +: 12] + 12'd1;
      end
    end
  endgenerate

  // Copy handshake, clk_port side. A rising request loads the indexed counter and
  // the pending interrupt flags and raises the acknowledge, which falls with the
  // request. The reset holds the acknowledge high, so hclk keeps its copies from
  // before the reset. A request that the reset answers without a load sees
  // held_valid low and hclk stores nothing, because the held word belongs to
  // another counter. The reset also marks the next held word as cleared.
  wire request_sync;
  reg  [5:0] irq_pending;
  reg        port_cleared;

  llr_sync u_sync_request (
    .clk (clk),
    .rst (1'b0),
    .d   (copy_request),
    .q   (request_sync)
  );

  wire load = request_sync & ~ack;

  // The acknowledge stays high for 15 cycles after the reset. A reset of a few
  // cycles would otherwise put a second request into the loop, and the index and
  // the held word would no longer belong to the same copy. 15 cycles exceed a
  // round trip of the loop (about 11 ns at the 500 MHz hclk), so the loop is empty
  // when the acknowledge falls.
  reg  [3:0] ack_hold;

  always @(posedge clk_repair) begin
    if (rst)
      ack_hold <= 4'd15;
    else if (ack_hold != 4'd0)
      ack_hold <= ack_hold - 4'd1;
  end

  always @(posedge clk_repair) begin
    ack <= rst | (ack_hold != 4'd0) | request_sync;
  end

  always @(posedge clk_repair) begin
    held_valid <= load | (held_valid & ack);
  end

  always @(posedge clk_repair) begin
    if (load) begin
      held_word <= counters[12*copy_index +: 12];
      held_cleared <= port_cleared;
      held_irq <= irq_pending;
    end
  end

  always @(posedge clk_repair) begin
    if (rst)
      port_cleared <= 1'b1;
    else if (load)
      port_cleared <= 1'b0;
  end

  always @(posedge clk_repair) begin
    if (rst)
      irq_pending <= 6'd0;
    else if (load)
      irq_pending <= irq_taken;
    else
      irq_pending <= irq_pending | irq_taken;
  end

  assign regs_wake = (|events) | (request_sync ^ ack) | (settings_sync ^ settings_seen);

endmodule
