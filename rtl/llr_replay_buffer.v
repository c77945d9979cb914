// Replay buffer and PCS transmit output. Bank b (two macros, bits [255:0] and
// [511:256]) holds beat b mod 2 of every slot's group prefix at row
// slot * 5 + beat / 2, and a new beat is XORed with the prefix read a cycle
// earlier on its way to the write pins. A replayed beat is the read data XORed
// with the same bank's read of the cycle before, and both banks' read data and
// the new beat merge in bank 1's channel ahead of the PCS output register.
module llr_replay_buffer (
  input  wire         clk_replay0,
  input  wire         clk_replay1,
  input  wire         rst,

  input  wire [511:0] beat_data,
  input  wire         bank0_ce,
  input  wire         bank0_we,
  input  wire [7:0]   bank0_row,
  input  wire         bank0_fold,
  input  wire         bank0_mix,
  input  wire         bank1_ce,
  input  wire         bank1_we,
  input  wire [7:0]   bank1_row,
  input  wire         bank1_fold,
  input  wire         bank1_mix,
  input  wire         merge_new,
  input  wire         merge_bank0,
  input  wire         merge_bank1,
  input  wire         merge_start,
  input  wire [19:0]  merge_tag,
  output reg          pcs_ready_q,
  output reg          ev_tx_numbered,

  input  wire         pcs_tx_ready,
  output reg  [511:0] pcs_tx_data,
  output reg  [19:0]  pcs_tx_tag,
  output reg          pcs_tx_start,
  output reg          pcs_tx_valid
);

  localparam [4:0] CODE_CONTROL = 5'd17;

  reg          bank0_ce_q;
  reg          bank0_we_q;
  reg  [7:0]   bank0_row_q;
  reg  [7:0]   bank0_fold_q;
  reg  [7:0]   bank0_mix_q;
  reg  [511:0] bank0_hold;
  reg          bank1_ce_q;
  reg          bank1_we_q;
  reg  [7:0]   bank1_row_q;
  reg  [7:0]   bank1_fold_q;
  reg  [7:0]   bank1_mix_q;
  reg  [511:0] bank1_hold;

  reg  [7:0]   take_new;
  reg  [7:0]   take_bank0;
  reg  [7:0]   take_bank1;
  reg          merge_valid_q;
  reg          merge_start_q;
  reg  [19:0]  merge_tag_q;
  reg  [511:0] merged;
  reg          merged_valid;
  reg          merged_start;
  reg  [19:0]  merged_tag;

  wire [511:0] bank0_rdata;
  wire [511:0] bank1_rdata;
  wire [511:0] bank0_fold_mask;
  wire [511:0] bank0_mix_mask;
  wire [511:0] bank1_fold_mask;
  wire [511:0] bank1_mix_mask;
  wire [511:0] new_mask;
  wire [511:0] bank0_mask;
  wire [511:0] bank1_mask;

  genvar slice;
  generate
    for (slice = 0; slice < 8; slice = slice + 1) begin : g_mask
      assign bank0_fold_mask[slice * 64 +: 64] = {64{bank0_fold_q[slice]}};
      assign bank0_mix_mask[slice * 64 +: 64] = {64{bank0_mix_q[slice]}};
      assign bank1_fold_mask[slice * 64 +: 64] = {64{bank1_fold_q[slice]}};
      assign bank1_mix_mask[slice * 64 +: 64] = {64{bank1_mix_q[slice]}};
      assign new_mask[slice * 64 +: 64] = {64{take_new[slice]}};
      assign bank0_mask[slice * 64 +: 64] = {64{take_bank0[slice]}};
      assign bank1_mask[slice * 64 +: 64] = {64{take_bank1[slice]}};
    end
  endgenerate

  // prefix update and replay XOR
  wire [511:0] bank0_wdata = beat_data ^ (bank0_rdata & bank0_fold_mask);
  wire [511:0] bank1_wdata = beat_data ^ (bank1_rdata & bank1_fold_mask);
  wire [511:0] bank0_read = bank0_rdata ^ (bank0_hold & bank0_mix_mask);
  wire [511:0] bank1_read = bank1_rdata ^ (bank1_hold & bank1_mix_mask);

  // bank 0
  always @(posedge clk_replay0) begin
    if (rst) begin
      bank0_ce_q <= 1'b0;
      bank0_we_q <= 1'b0;
    end else begin
      bank0_ce_q <= bank0_ce;
      bank0_we_q <= bank0_we;
    end
  end

  always @(posedge clk_replay0) begin
    bank0_row_q <= bank0_row;
    bank0_fold_q <= {8{bank0_fold}};
    bank0_mix_q <= {8{bank0_mix}};
    bank0_hold <= bank0_rdata;
  end

  llr_sram_256x256 u_bank0_low (
    .clk   (clk_replay0),
    .ce    (bank0_ce_q),
    .we    (bank0_we_q),
    .addr  (bank0_row_q),
    .wdata (bank0_wdata[255:0]),
    .rdata (bank0_rdata[255:0])
  );

  llr_sram_256x256 u_bank0_high (
    .clk   (clk_replay0),
    .ce    (bank0_ce_q),
    .we    (bank0_we_q),
    .addr  (bank0_row_q),
    .wdata (bank0_wdata[511:256]),
    .rdata (bank0_rdata[511:256])
  );

  // bank 1
  always @(posedge clk_replay1) begin
    if (rst) begin
      bank1_ce_q <= 1'b0;
      bank1_we_q <= 1'b0;
    end else begin
      bank1_ce_q <= bank1_ce;
      bank1_we_q <= bank1_we;
    end
  end

  always @(posedge clk_replay1) begin
    bank1_row_q <= bank1_row;
    bank1_fold_q <= {8{bank1_fold}};
    bank1_mix_q <= {8{bank1_mix}};
    bank1_hold <= bank1_rdata;
  end

  llr_sram_256x256 u_bank1_low (
    .clk   (clk_replay1),
    .ce    (bank1_ce_q),
    .we    (bank1_we_q),
    .addr  (bank1_row_q),
    .wdata (bank1_wdata[255:0]),
    .rdata (bank1_rdata[255:0])
  );

  llr_sram_256x256 u_bank1_high (
    .clk   (clk_replay1),
    .ce    (bank1_ce_q),
    .we    (bank1_we_q),
    .addr  (bank1_row_q),
    .wdata (bank1_wdata[511:256]),
    .rdata (bank1_rdata[511:256])
  );

  // merge in bank 1's channel
  always @(posedge clk_replay1) begin
    if (rst) begin
      take_new <= 8'd0;
      take_bank0 <= 8'd0;
      take_bank1 <= 8'd0;
      merge_valid_q <= 1'b0;
      merge_start_q <= 1'b0;
      merge_tag_q <= 20'd0;
      merged_valid <= 1'b0;
      merged_start <= 1'b0;
      merged_tag <= 20'd0;
    end else begin
      take_new <= {8{merge_new}};
      take_bank0 <= {8{merge_bank0}};
      take_bank1 <= {8{merge_bank1}};
      merge_valid_q <= merge_new | merge_bank0 | merge_bank1;
      merge_start_q <= merge_start;
      merge_tag_q <= merge_tag;
      merged_valid <= merge_valid_q;
      merged_start <= merge_start_q;
      merged_tag <= merge_tag_q;
    end
  end

  always @(posedge clk_replay1) begin
    merged <= (beat_data & new_mask) | (bank0_read & bank0_mask) | (bank1_read & bank1_mask);
  end

  // PCS transmit output register, east edge
  always @(posedge clk_replay1) begin
    if (rst) begin
      pcs_tx_valid <= 1'b0;
      pcs_tx_start <= 1'b0;
      pcs_tx_tag <= 20'd0;
      pcs_ready_q <= 1'b0;
      ev_tx_numbered <= 1'b0;
    end else begin
      pcs_tx_valid <= merged_valid;
      pcs_tx_start <= merged_start;
      pcs_tx_tag <= merged_tag;
      pcs_ready_q <= pcs_tx_ready;
      ev_tx_numbered <= merged_start & (merged_tag[19:15] != CODE_CONTROL);
    end
  end

  always @(posedge clk_replay1) begin
    pcs_tx_data <= merged;
  end

endmodule
