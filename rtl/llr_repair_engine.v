// Repair engine: rebuilds the one erased data member of a judged group as the XOR of
// its eight survivors. Each bank has its own accumulator, reads the survivors' halves
// of one beat in the bank cycles the group buffer grants, writes the rebuilt beat into
// the erased slot and hands it to the CRC in beat order. The rebuilt CRC field must
// match the CRC under the data tag or the filler tag of the erased position.
module llr_repair_engine #(
  parameter INTERLEAVE_DEPTH = 3
) (
  input  wire         clk_repair,
  input  wire         rst,

  input  wire         repair_push,
  input  wire [7:0]   repair_first_row,
  input  wire [2:0]   repair_position,
  input  wire [1:0]   repair_group,
  input  wire [12:0]  repair_seq,
  input  wire [5:0]   repair_slot,
  input  wire         repair_abandon,
  input  wire         restart_load,
  output reg          repair_taken,

  output wire         repair_request0,
  output wire         repair_write0,
  output wire [7:0]   repair_row0,
  output wire [511:0] repair_wdata0,
  output wire         repair_request1,
  output wire         repair_write1,
  output wire [7:0]   repair_row1,
  output wire [511:0] repair_wdata1,
  input  wire         repair_grant0,
  input  wire         repair_grant1,
  input  wire [511:0] bank0_read_data,
  input  wire [511:0] bank1_read_data,

  output wire         ev_repair_ok,
  output wire         ev_repair_fail,
  output reg  [5:0]   repair_done_slot,
  output reg          repair_done_filler,
  output wire         repair_busy,
  output wire         repair_wake
);

  localparam DEPTH = INTERLEAVE_DEPTH;
  localparam [7:0] ROW_STEP = 5 * DEPTH;
  localparam [7:0] ROW_MOD = 8'd255;
  localparam ENTRY = 32;
  localparam [31:0] POLY = 32'h04C11DB7;

  // CRC contribution of one message bit of the last beat to a zero register
  function [31:0] single_bit_term;
    input integer position;
    integer i;
    reg [31:0] state;
    reg feedback;
    begin
      state = 32'h0;
      for (i = 511; i >= 0; i = i - 1) begin
        feedback = state[31] ^ (i == position);
        state = {state[30:0], 1'b0};
        if (feedback)
          state = state ^ POLY;
      end
      single_bit_term = state;
    end
  endfunction

  // data and filler tags differ in tag bit 18 (position code bit 3)
  localparam [31:0] FILLER_DELTA = single_bit_term(18);

  // (row + step) mod 255, row below 255
  function [7:0] row_add;
    input [7:0] row;
    input [7:0] step;
    reg [8:0] sum;
    begin
      sum = {1'b0, row} + {1'b0, step};
      if (sum >= {1'b0, ROW_MOD})
        sum = sum - {1'b0, ROW_MOD};
      row_add = sum[7:0];
    end
  endfunction

  genvar b;

  // queue of judged groups
  reg  [ENTRY*DEPTH-1:0] queue;
  reg  [1:0]  queue_count;
  reg         active;

  wire        queue_take = repair_push & ~repair_taken & (queue_count != DEPTH[1:0]) & ~repair_abandon;
  wire        repair_start = ~active & (queue_count != 2'd0) & ~repair_abandon;
  wire [ENTRY-1:0] push_entry = {repair_slot, repair_seq, repair_group, repair_position, repair_first_row};
  wire [ENTRY*DEPTH-1:0] queue_shifted = queue >> ENTRY;
  wire [1:0]  queue_after_pop = queue_count - {1'b0, repair_start};

  always @(posedge clk_repair) begin
    if (rst | repair_abandon) begin
      queue_count <= 2'd0;
      repair_taken <= 1'b0;
    end else begin
      queue_count <= queue_after_pop + {1'b0, queue_take};
      repair_taken <= queue_take;
    end
  end

  // The new entry is written through constant selects. Yosys turns a variable
  // part-select target into a shift by a negative amount, which Verilator simulates wrongly.
  integer entry;

  always @(posedge clk_repair) begin
    if (repair_start)
      queue <= queue_shifted;
    for (entry = 0; entry < DEPTH; entry = entry + 1)
      if (queue_take & (queue_after_pop == entry))
        queue[entry * ENTRY +: ENTRY] <= push_entry;
  end

  // repair in progress
  reg  [2:0]  position;
  reg  [1:0]  group;
  reg  [12:0] erased_seq;
  reg  [5:0]  slot;
  reg  [7:0]  target_row;
  reg  [3:0]  start_member;
  reg  [7:0]  start_row;

  wire [ENTRY-1:0] head = queue[ENTRY-1:0];
  wire [2:0]  head_position = head[10:8];
  wire [7:0]  head_first_row = head[7:0];
  wire [7:0]  head_offset = {5'd0, head_position} * ROW_STEP;

  always @(posedge clk_repair) begin
    if (repair_start) begin
      position <= head_position;
      group <= head[12:11];
      erased_seq <= head[25:13];
      slot <= head[31:26];
      target_row <= row_add(head_first_row, head_offset);
      start_member <= (head_position == 3'd0) ? 4'd1 : 4'd0;
      start_row <= (head_position == 3'd0) ? row_add(head_first_row, ROW_STEP) : head_first_row;
    end
  end

  // beat order into the CRC
  reg  [3:0]  crc_beat;
  reg  [1:0]  crc_tail;
  reg  [31:0] rebuilt_crc;
  reg         checked;
  reg         data_match;
  reg         filler_match;
  reg         bank_go;

  wire [1:0]  bank_final;
  wire [1:0]  bank_fed;
  wire [1:0]  bank_done;
  wire [1023:0] bank_acc;
  wire [1023:0] bank_read_data = {bank1_read_data, bank0_read_data};
  wire [1:0]  bank_grant = {repair_grant1, repair_grant0};
  wire [1:0]  bank_request;
  wire [1:0]  bank_write;
  wire [15:0] bank_row;

  wire        feed0 = bank_final[0] & ~bank_fed[0] & ~crc_beat[0] & (crc_beat != 4'd10);
  wire        feed1 = bank_final[1] & ~bank_fed[1] & crc_beat[0];
  wire        feed = feed0 | feed1;
  wire [1:0]  bank_feed = {feed1, feed0};
  wire [19:0] data_tag = {2'b00, position, group, erased_seq};
  wire        feed_tail = crc_beat == 4'd9;
  wire [511:0] crc_input = feed1 ? {bank_acc[1023:544], feed_tail ? {12'h000, data_tag} : bank_acc[543:512]} : bank_acc[511:0];
  wire        crc_valid;
  wire [31:0] crc_value;

  llr_crc32_512 u_crc (
    .clk       (clk_repair),
    .rst       (rst),
    .in_valid  (feed),
    .in_first  (feed & (crc_beat == 4'd0)),
    .in_data   (crc_input),
    .out_valid (crc_valid),
    .out_crc   (crc_value)
  );

  always @(posedge clk_repair) begin
    if (rst | repair_abandon | repair_start) begin
      crc_beat <= 4'd0;
      crc_tail <= 2'b00;
      checked <= 1'b0;
    end else begin
      if (feed)
        crc_beat <= crc_beat + 4'd1;
      crc_tail <= {crc_tail[0], feed1 & feed_tail};
      if (crc_tail[1] & crc_valid)
        checked <= 1'b1;
    end
  end

  always @(posedge clk_repair) begin
    if (feed1 & feed_tail)
      rebuilt_crc <= bank_acc[543:512];
    if (crc_tail[1]) begin
      data_match <= crc_value == rebuilt_crc;
      filler_match <= (crc_value ^ FILLER_DELTA) == rebuilt_crc;
    end
  end

  // per-bank accumulation: eight survivor reads, one write, one CRC feed per beat
  generate
    for (b = 0; b < 2; b = b + 1) begin : bank
      reg  [2:0]  beat;
      reg  [3:0]  member;
      reg  [7:0]  member_row;
      reg  [3:0]  issued;
      reg  [3:0]  returned;
      reg         written;
      reg         fed;
      reg         request;
      reg         request_write;
      reg  [7:0]  request_row;
      reg  [1:0]  in_flight;
      reg  [511:0] acc;

      wire        grant = bank_grant[b];
      wire        read_granted = grant & ~request_write;
      wire        write_granted = grant & request_write;
      wire [3:0]  next_member = member + 4'd1;
      wire        skip = next_member == {1'b0, position};
      wire [7:0]  next_row = row_add(member_row, skip ? {ROW_STEP[6:0], 1'b0} : ROW_STEP);
      wire        beat_complete = written & fed;
      wire        last_beat = beat == 3'd4;
      wire        next_beat = beat_complete & ~last_beat;
      wire        last_return = in_flight[1] & (returned == 4'd7);
      wire [511:0] returned_data = bank_read_data[b * 512 +: 512];

      always @(posedge clk_repair) begin
        if (rst | repair_abandon) begin
          request <= 1'b0;
          in_flight <= 2'b00;
        end else if (bank_go | next_beat) begin
          request <= 1'b1;
          in_flight <= 2'b00;
        end else begin
          if (read_granted & (issued == 4'd7))
            request <= 1'b0;
          else if (write_granted)
            request <= 1'b0;
          else if (last_return)
            request <= 1'b1;
          in_flight <= {in_flight[0], read_granted};
        end
      end

      // An abandoned rebuild must leave nothing behind: a bank whose beat was
      // written and fed would otherwise start the next beat into the old slot,
      // and a full accumulator would feed the next rebuild's CRC.
      always @(posedge clk_repair) begin
        if (rst | repair_abandon) begin
          returned <= 4'd0;
          written <= 1'b0;
          fed <= 1'b0;
          request_write <= 1'b0;
        end else if (bank_go | next_beat) begin
          beat <= bank_go ? 3'd0 : beat + 3'd1;
          member <= start_member;
          member_row <= start_row;
          issued <= 4'd0;
          returned <= 4'd0;
          written <= 1'b0;
          fed <= 1'b0;
          request_write <= 1'b0;
          request_row <= start_row + {5'd0, bank_go ? 3'd0 : beat + 3'd1};
        end else begin
          if (read_granted) begin
            issued <= issued + 4'd1;
            member <= skip ? next_member + 4'd1 : next_member;
            member_row <= next_row;
            request_row <= next_row + {5'd0, beat};
          end
          if (in_flight[1]) begin
            returned <= returned + 4'd1;
            acc <= (returned == 4'd0) ? returned_data : acc ^ returned_data;
          end
          if (last_return) begin
            request_write <= 1'b1;
            request_row <= target_row + {5'd0, beat};
          end
          if (write_granted)
            written <= 1'b1;
          if (bank_feed[b])
            fed <= 1'b1;
        end
      end

      assign bank_final[b] = returned == 4'd8;
      assign bank_fed[b] = fed;
      assign bank_done[b] = beat_complete & last_beat;
      assign bank_acc[b * 512 +: 512] = acc;
      assign bank_request[b] = request;
      assign bank_write[b] = request_write;
      assign bank_row[b * 8 +: 8] = request_row;
    end
  endgenerate

  assign repair_request0 = bank_request[0];
  assign repair_write0 = bank_write[0];
  assign repair_row0 = bank_row[7:0];
  assign repair_wdata0 = bank_acc[511:0];
  assign repair_request1 = bank_request[1];
  assign repair_write1 = bank_write[1];
  assign repair_row1 = bank_row[15:8];
  assign repair_wdata1 = bank_acc[1023:512];

  // result
  wire finish = active & checked & (bank_done == 2'b11) & ~repair_abandon;

  always @(posedge clk_repair) begin
    if (rst | repair_abandon) begin
      active <= 1'b0;
      bank_go <= 1'b0;
    end else begin
      bank_go <= repair_start;
      if (repair_start)
        active <= 1'b1;
      else if (finish)
        active <= 1'b0;
    end
  end

  reg         result_ok;
  reg         result_fail;

  always @(posedge clk_repair) begin
    if (rst) begin
      result_ok <= 1'b0;
      result_fail <= 1'b0;
    end else begin
      result_ok <= finish & (data_match | filler_match);
      result_fail <= finish & ~data_match & ~filler_match;
    end
  end

  // The abandon arrives registered, a cycle after the NAK or restart that raised it,
  // so a result of that cycle is reported next to it and must be dropped here. A
  // result reported in the restart's own cycle is dropped too, because the restart
  // clears its slot and suppresses its NAK in that cycle.
  assign ev_repair_ok = result_ok & ~repair_abandon & ~restart_load;
  assign ev_repair_fail = result_fail & ~repair_abandon & ~restart_load;

  always @(posedge clk_repair) begin
    if (finish) begin
      repair_done_slot <= slot;
      repair_done_filler <= ~data_match;
    end
  end

  assign repair_busy = active | (queue_count != 2'd0);
  assign repair_wake = repair_push | repair_busy;

endmodule
