// Receive group buffer: 51 slots of ten beats in two banks of two macros, bank b
// holding the beats with index mod 2 = b at row slot * 5 + beat / 2. Arrival beats
// wait in a one-beat buffer per bank and take the first cycle the reader leaves free;
// the repair engine gets what is left. The resolve point R walks over good slots and
// the reader delivers each data codeword at R to the MAC receive output register.
module llr_group_buffer #(
  parameter INTERLEAVE_DEPTH = 3
) (
  input  wire         clk,
  input  wire         clk_group0,
  input  wire         clk_group1,
  input  wire         rst,
  output reg          en_group0,
  output reg          en_group1,

  input  wire         arrival_write,
  input  wire         arrival_bank,
  input  wire [7:0]   arrival_row,
  input  wire [511:0] arrival_data,
  input  wire         deliver_now,
  input  wire         slot_mark_valid,
  input  wire [5:0]   slot_mark_slot,
  input  wire         slot_mark_filler,
  input  wire         restart_load,
  input  wire [12:0]  restart_load_seq,
  input  wire [5:0]   restart_load_slot,
  input  wire         checker_busy,
  input  wire         rx_waiting,
  input  wire [12:0]  free_limit,
  input  wire         free_allow,
  output reg  [50:0]  slot_good,
  output reg  [12:0]  resolve_seq,
  output reg  [5:0]   resolve_slot,
  output reg  [4:0]   resolve_index,
  output reg  [12:0]  resolve_set,
  output reg  [12:0]  free_seq,
  output reg  [5:0]   free_slot,

  input  wire         repair_request0,
  input  wire         repair_write0,
  input  wire [7:0]   repair_row0,
  input  wire [511:0] repair_wdata0,
  input  wire         repair_request1,
  input  wire         repair_write1,
  input  wire [7:0]   repair_row1,
  input  wire [511:0] repair_wdata1,
  output wire         repair_grant0,
  output wire         repair_grant1,
  output reg  [511:0] bank0_read_data,
  output reg  [511:0] bank1_read_data,
  input  wire         ev_repair_ok,
  input  wire [5:0]   repair_done_slot,
  input  wire         repair_done_filler,
  input  wire         repair_busy,

  output reg  [511:0] mac_rx_data,
  output reg  [19:0]  mac_rx_tag,
  output reg          mac_rx_start,
  output reg          mac_rx_valid,
  output reg          ev_delivered
);

  localparam DEPTH = INTERLEAVE_DEPTH;
  localparam DATA_LEN = 8 * DEPTH;
  localparam SET_LEN = 9 * DEPTH;
  localparam [12:0] SEQ_LAST = 13'd7343;
  localparam [12:0] SEQ_MOD = 13'd7344;
  localparam [12:0] HALF_RANGE = 13'd3671;
  localparam [5:0] SLOT_LAST = 6'd50;
  localparam [7:0] ROW_LAST = 8'd250;

  // position code and group of a data set index
  function [6:0] data_position;
    input [4:0] index;
    reg   [5:0] k;
    reg   [4:0] position;
    reg   [1:0] group;
    begin
      data_position = 7'd0;
      position = 5'd0;
      group = 2'd0;
      for (k = 6'd0; k < DATA_LEN[5:0]; k = k + 6'd1) begin
        if ({1'b0, index} == k)
          data_position = {position, group};
        if (group == DEPTH[1:0] - 2'd1) begin
          group = 2'd0;
          position = position + 5'd1;
        end else begin
          group = group + 2'd1;
        end
      end
    end
  endfunction

  integer s;
  genvar lane;

  // slot state, resolve point and free pointer
  reg  [50:0] slot_filler;
  reg  [7:0]  resolve_row;
  reg         set_passed;

  reg         reader_busy;
  reg  [3:0]  read_beat;
  reg  [7:0]  read_row;
  reg  [19:0] read_tag;

  wire        resolve_good = slot_good[resolve_slot];
  wire        resolve_filler = slot_filler[resolve_slot];
  wire        resolve_parity = resolve_index >= DATA_LEN[4:0];
  wire        reader_free = ~reader_busy | (read_beat == 4'd9);
  wire        start_fast = deliver_now & reader_free;
  // R stops on the slot that F still holds, one lap ahead of it. Its good bit belongs
  // to sequence F, which a peer that breaks the admission rule could otherwise have
  // delivered in place of F + 51.
  wire        resolve_lapped = (resolve_slot == free_slot) & (resolve_seq != free_seq);
  wire        resolve_held = resolve_good & ~resolve_lapped;
  wire        start_held = resolve_held & ~resolve_parity & ~resolve_filler & reader_free;
  wire        start_read = (start_fast | start_held) & ~restart_load;
  wire        skip_slot = resolve_held & (resolve_parity | resolve_filler);
  wire        advance = start_read | skip_slot;
  wire        set_end = resolve_index == SET_LEN[4:0] - 5'd1;
  wire [13:0] free_span_raw = {1'b0, free_limit} - {1'b0, free_seq};
  wire [12:0] free_span = free_span_raw[13] ? free_span_raw[12:0] + SEQ_MOD : free_span_raw[12:0];

  // F only moves up to the limit, never past it. A NAK pulls the limit back to the
  // start of R's set, which can lie behind F, and F must then wait there.
  // During a wait for a replay F stands still, unless the wait found R on the slot
  // that F holds. X is then F + 51, outside the window, so F moves on to its limit
  // from the next cycle on, to let the replayed X and the codewords behind it in.
  reg         wait_lapped;
  wire        limit_ahead = (free_span != 13'd0) & (free_span <= HALF_RANGE);
  wire        freeing = limit_ahead & (rx_waiting ? wait_lapped : free_allow);
  wire [6:0]  resolve_position = data_position(resolve_index);

  // A mark can meet the free pointer on its slot only when it is stale (a verdict for a
  // sequence that R passed a cycle earlier), so freeing wins.
  always @(posedge clk_group0) begin
    if (rst | restart_load) begin
      slot_good <= 51'd0;
    end else begin
      for (s = 0; s < 51; s = s + 1) begin
        if (freeing & (free_slot == s[5:0]))
          slot_good[s] <= 1'b0;
        else if ((slot_mark_valid & (slot_mark_slot == s[5:0])) | (ev_repair_ok & (repair_done_slot == s[5:0])))
          slot_good[s] <= 1'b1;
      end
    end
  end

  always @(posedge clk_group0) begin
    for (s = 0; s < 51; s = s + 1) begin
      if (slot_mark_valid & (slot_mark_slot == s[5:0]))
        slot_filler[s] <= slot_mark_filler;
      else if (ev_repair_ok & (repair_done_slot == s[5:0]))
        slot_filler[s] <= repair_done_filler;
    end
  end

  always @(posedge clk_group0) begin
    if (rst) begin
      resolve_seq <= 13'd0;
      resolve_set <= 13'd0;
      resolve_slot <= 6'd0;
      resolve_index <= 5'd0;
      resolve_row <= 8'd0;
    end else if (restart_load) begin
      resolve_seq <= restart_load_seq;
      resolve_set <= restart_load_seq;
      resolve_slot <= restart_load_slot;
      resolve_index <= 5'd0;
      resolve_row <= {restart_load_slot, 2'b00} + {2'b00, restart_load_slot};
    end else if (advance) begin
      resolve_seq <= (resolve_seq == SEQ_LAST) ? 13'd0 : resolve_seq + 13'd1;
      if (set_end)
        resolve_set <= (resolve_seq == SEQ_LAST) ? 13'd0 : resolve_seq + 13'd1;
      resolve_slot <= (resolve_slot == SLOT_LAST) ? 6'd0 : resolve_slot + 6'd1;
      resolve_index <= set_end ? 5'd0 : resolve_index + 5'd1;
      resolve_row <= (resolve_row == ROW_LAST) ? 8'd0 : resolve_row + 8'd5;
    end
  end

  // Kept on the free-running clock, so that it is clear when the next wait begins.
  always @(posedge clk) begin
    if (rst)
      wait_lapped <= 1'b0;
    else
      wait_lapped <= rx_waiting & (resolve_lapped | wait_lapped);
  end

  // free pointer, one slot a cycle
  always @(posedge clk_group0) begin
    if (rst) begin
      free_seq <= 13'd0;
      free_slot <= 6'd0;
    end else if (restart_load) begin
      free_seq <= restart_load_seq;
      free_slot <= restart_load_slot;
    end else if (freeing) begin
      free_seq <= (free_seq == SEQ_LAST) ? 13'd0 : free_seq + 13'd1;
      free_slot <= (free_slot == SLOT_LAST) ? 6'd0 : free_slot + 6'd1;
    end
  end

  always @(posedge clk_group0) begin
    if (rst) begin
      set_passed <= 1'b0;
      ev_delivered <= 1'b0;
    end else begin
      set_passed <= advance & set_end;
      ev_delivered <= start_read;
    end
  end

  // reader: bank 0 reads even beats, bank 1 follows a cycle later
  always @(posedge clk_group0) begin
    if (rst) begin
      reader_busy <= 1'b0;
      read_beat <= 4'd0;
    end else if (start_read) begin
      reader_busy <= 1'b1;
      read_beat <= 4'd0;
    end else if (reader_busy) begin
      reader_busy <= read_beat != 4'd9;
      read_beat <= read_beat + 4'd1;
    end
  end

  always @(posedge clk_group0) begin
    if (start_read) begin
      read_row <= resolve_row;
      read_tag <= {resolve_position[6:2], resolve_position[1:0], resolve_seq};
    end else if (reader_busy & read_beat[0]) begin
      read_row <= read_row + 8'd1;
    end
  end

  // bank 0 port
  reg         write0_pending;
  reg  [7:0]  write0_row;
  reg  [511:0] write0_data;
  reg  [7:0]  write0_select;
  reg         read0_loaded;
  wire        arrival0 = arrival_write & ~arrival_bank;
  wire        read0 = reader_busy & ~read_beat[0];
  wire        write0 = write0_pending & ~read0;
  wire        bank0_ce;
  wire        bank0_we;
  wire [7:0]  bank0_addr;
  wire [511:0] bank0_wdata;
  wire [511:0] bank0_rdata;

  assign repair_grant0 = repair_request0 & ~read0 & ~write0_pending & en_group0;
  assign bank0_ce = read0 | write0 | repair_grant0;
  assign bank0_we = write0 | (repair_grant0 & repair_write0);
  assign bank0_addr = read0 ? read_row : (write0_pending ? write0_row : repair_row0);

  always @(posedge clk_group0) begin
    if (rst)
      write0_pending <= 1'b0;
    else
      write0_pending <= arrival0 | (write0_pending & ~write0);
  end

  // The data register loads in every cycle in which it holds no waiting beat. Its
  // 512-load enable then comes from the reader's registers and not from the claim check.
  always @(posedge clk_group0) begin
    write0_select <= {8{arrival0 | (write0_pending & ~write0)}};
    if (arrival0)
      write0_row <= arrival_row;
    if (~write0_pending | write0)
      write0_data <= arrival_data;
  end

  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : bank0_lane
      assign bank0_wdata[lane * 64 +: 64] = write0_select[lane] ? write0_data[lane * 64 +: 64] : repair_wdata0[lane * 64 +: 64];
    end
  endgenerate

  llr_sram_256x256 u_bank0_low (
    .clk   (clk_group0),
    .ce    (bank0_ce),
    .we    (bank0_we),
    .addr  (bank0_addr),
    .wdata (bank0_wdata[255:0]),
    .rdata (bank0_rdata[255:0])
  );

  llr_sram_256x256 u_bank0_high (
    .clk   (clk_group0),
    .ce    (bank0_ce),
    .we    (bank0_we),
    .addr  (bank0_addr),
    .wdata (bank0_wdata[511:256]),
    .rdata (bank0_rdata[511:256])
  );

  always @(posedge clk_group0) begin
    if (rst)
      read0_loaded <= 1'b0;
    else
      read0_loaded <= bank0_ce & ~bank0_we;
  end

  always @(posedge clk_group0) begin
    if (read0_loaded)
      bank0_read_data <= bank0_rdata;
  end

  // bank 1 port
  reg         read1;
  reg  [7:0]  read1_row;
  reg         write1_pending;
  reg  [7:0]  write1_row;
  reg  [511:0] write1_data;
  reg  [7:0]  write1_select;
  reg         read1_loaded;
  wire        arrival1 = arrival_write & arrival_bank;
  wire        write1 = write1_pending & ~read1;
  wire        bank1_ce;
  wire        bank1_we;
  wire [7:0]  bank1_addr;
  wire [511:0] bank1_wdata;
  wire [511:0] bank1_rdata;

  assign repair_grant1 = repair_request1 & ~read1 & ~write1_pending & en_group1;
  assign bank1_ce = read1 | write1 | repair_grant1;
  assign bank1_we = write1 | (repair_grant1 & repair_write1);
  assign bank1_addr = read1 ? read1_row : (write1_pending ? write1_row : repair_row1);

  always @(posedge clk_group1) begin
    if (rst) begin
      read1 <= 1'b0;
      write1_pending <= 1'b0;
    end else begin
      read1 <= read0;
      write1_pending <= arrival1 | (write1_pending & ~write1);
    end
  end

  always @(posedge clk_group1) begin
    read1_row <= read_row;
    write1_select <= {8{arrival1 | (write1_pending & ~write1)}};
    if (arrival1)
      write1_row <= arrival_row;
    if (~write1_pending | write1)
      write1_data <= arrival_data;
  end

  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : bank1_lane
      assign bank1_wdata[lane * 64 +: 64] = write1_select[lane] ? write1_data[lane * 64 +: 64] : repair_wdata1[lane * 64 +: 64];
    end
  endgenerate

  llr_sram_256x256 u_bank1_low (
    .clk   (clk_group1),
    .ce    (bank1_ce),
    .we    (bank1_we),
    .addr  (bank1_addr),
    .wdata (bank1_wdata[255:0]),
    .rdata (bank1_rdata[255:0])
  );

  llr_sram_256x256 u_bank1_high (
    .clk   (clk_group1),
    .ce    (bank1_ce),
    .we    (bank1_we),
    .addr  (bank1_addr),
    .wdata (bank1_wdata[511:256]),
    .rdata (bank1_rdata[511:256])
  );

  always @(posedge clk_group1) begin
    if (rst)
      read1_loaded <= 1'b0;
    else
      read1_loaded <= bank1_ce & ~bank1_we;
  end

  always @(posedge clk_group1) begin
    if (read1_loaded)
      bank1_read_data <= bank1_rdata;
  end

  // delivery pipeline: macro output, read register, MAC output register
  reg         deliver0_macro;
  reg         deliver0_first;
  reg         deliver0_ready;
  reg         deliver0_ready_first;
  reg         deliver1_macro;
  reg         deliver1_ready;
  reg  [7:0]  deliver1_select;

  always @(posedge clk_group0) begin
    if (rst) begin
      deliver0_macro <= 1'b0;
      deliver0_ready <= 1'b0;
    end else begin
      deliver0_macro <= read0;
      deliver0_ready <= deliver0_macro;
    end
  end

  always @(posedge clk_group0) begin
    deliver0_first <= read0 & (read_beat == 4'd0);
    deliver0_ready_first <= deliver0_first;
  end

  always @(posedge clk_group1) begin
    if (rst) begin
      deliver1_macro <= 1'b0;
      deliver1_ready <= 1'b0;
      deliver1_select <= 8'd0;
    end else begin
      deliver1_macro <= read1;
      deliver1_ready <= deliver1_macro;
      deliver1_select <= {8{deliver1_macro}};
    end
  end

  always @(posedge clk_group0) begin
    if (rst)
      mac_rx_valid <= 1'b0;
    else
      mac_rx_valid <= deliver0_ready | deliver1_ready;
  end

  // deliver0_first has no reset, so beat 0 of a read cut short by a port reset
  // could still reach the MAC. deliver0_ready, which is reset, qualifies it.
  always @(posedge clk_group0) begin
    if (rst)
      mac_rx_start <= 1'b0;
    else
      mac_rx_start <= deliver0_ready_first & deliver0_ready;
  end

  always @(posedge clk_group0) begin
    if (deliver0_ready_first)
      mac_rx_tag <= read_tag;
  end

  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : output_lane
      always @(posedge clk_group0) begin
        if (deliver0_ready | deliver1_ready)
          mac_rx_data[lane * 64 +: 64] <= deliver1_select[lane] ? bank1_read_data[lane * 64 +: 64] : bank0_read_data[lane * 64 +: 64];
      end
    end
  endgenerate

  // region enables
  wire reader_active = reader_busy | deliver0_macro | deliver0_ready | read1 | deliver1_macro | deliver1_ready | mac_rx_valid;
  wire resolve_active = resolve_good | freeing | set_passed | ev_delivered;

  always @(posedge clk) begin
    if (rst) begin
      en_group0 <= 1'b1;
      en_group1 <= 1'b1;
    end else begin
      en_group0 <= checker_busy | reader_active | resolve_active | write0_pending | read0_loaded | repair_busy;
      en_group1 <= checker_busy | resolve_good | reader_busy | read1 | deliver1_macro | write1_pending | read1_loaded | repair_busy;
    end
  end

endmodule
