// Control outputs of balonne_llr in and after port resets, idle and in mid-traffic, in four states.
`timescale 1ns/10ps
module reset_x_bench;
  localparam real PORT_PERIOD = 0.8889;
  localparam real FABRIC_PERIOD = 2.0;
  // The power-up port reset ends after the AHB reset's settings have crossed,
  // since FIRST_SET is taken when a port reset ends.
  localparam integer RESET_CYCLES = 40;
  localparam integer SETTLE_CYCLES = 6;
  localparam integer RUN_CYCLES = 7500;
  localparam integer TRAFFIC_FROM = 4900;
  localparam integer TRAFFIC_UNTIL = 7100;
  localparam integer MID_RESET_CYCLES = 40;

  reg clk_port = 1'b0;
  reg hclk = 1'b0;
  reg port_rst_n = 1'bx;
  reg ahb_hresetn = 1'b0;
  reg ahb_hsel = 1'b0;
  reg [1:0] ahb_htrans = 2'd0;
  reg ahb_hwrite = 1'b0;
  reg [11:0] ahb_haddr = 12'd0;
  reg [31:0] ahb_hwdata = 32'd0;

  // MAC codewords offered in every cycle, and pcs_tx looped back to pcs_rx a cycle later
  reg         traffic = 1'b0;
  reg  [3:0]  mac_beat = 4'd0;
  reg  [31:0] mac_count = 32'd0;
  reg         mac_tx_valid = 1'b0;
  reg         mac_tx_start = 1'b0;
  reg [511:0] mac_tx_data = 512'd0;
  reg         loop_valid = 1'b0;
  reg         loop_start = 1'b0;
  reg  [19:0] loop_tag = 20'd0;
  reg [511:0] loop_data = 512'd0;
  reg         pcs_rx_valid = 1'b0;
  reg         pcs_rx_start = 1'b0;
  reg  [19:0] pcs_rx_tag = 20'd0;
  reg [511:0] pcs_rx_data = 512'd0;

  wire         mac_tx_ready;
  wire [511:0] mac_rx_data;
  wire [19:0]  mac_rx_tag;
  wire         mac_rx_start;
  wire         mac_rx_valid;
  wire [511:0] pcs_tx_data;
  wire [19:0]  pcs_tx_tag;
  wire         pcs_tx_start;
  wire         pcs_tx_valid;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire [31:0]  ahb_hrdata;
  wire         irq;
  wire [15:0]  scan_out;

  always #(PORT_PERIOD / 2.0) clk_port = ~clk_port;
  always #(FABRIC_PERIOD / 2.0) hclk = ~hclk;

  // functional mode
  balonne_llr dut (
    .mac_tx_data (mac_tx_data), .mac_tx_start (mac_tx_start), .mac_tx_valid (mac_tx_valid), .mac_tx_ready (mac_tx_ready),
    .mac_rx_data (mac_rx_data), .mac_rx_tag (mac_rx_tag), .mac_rx_start (mac_rx_start), .mac_rx_valid (mac_rx_valid),
    .pcs_tx_data (pcs_tx_data), .pcs_tx_tag (pcs_tx_tag), .pcs_tx_start (pcs_tx_start), .pcs_tx_valid (pcs_tx_valid),
    .pcs_tx_ready (1'b1),
    .pcs_rx_data (pcs_rx_data), .pcs_rx_tag (pcs_rx_tag), .pcs_rx_start (pcs_rx_start), .pcs_rx_valid (pcs_rx_valid),
    .pcs_rx_uncorrectable (1'b0),
    .ahb_hresetn (ahb_hresetn), .ahb_hsel (ahb_hsel), .ahb_haddr (ahb_haddr), .ahb_htrans (ahb_htrans), .ahb_hwrite (ahb_hwrite),
    .ahb_hsize (3'd2), .ahb_hwdata (ahb_hwdata), .ahb_hready (1'b1),
    .ahb_hreadyout (ahb_hreadyout), .ahb_hresp (ahb_hresp), .ahb_hrdata (ahb_hrdata), .irq (irq),
    .clk_port (clk_port), .hclk (hclk), .scan_clk (1'b0), .port_rst_n (port_rst_n),
    .scan_mode (1'b0), .scan_en (1'b0), .scan_in (16'd0), .scan_out (scan_out)
  );

  wire [7:0] control = {mac_tx_ready, pcs_tx_valid, pcs_tx_start, mac_rx_valid, mac_rx_start,
                        ahb_hreadyout, ahb_hresp, irq};
  integer unknown [0:7];
  integer first [0:7];
  integer high_in_reset [0:7];
  integer cycle;
  integer bit_index;
  integer failures;
  integer mid_reset = -1;
  integer in_reset;
  integer reset_cycles = 0;

  // Data and tag outputs are reported, not judged
  integer pcs_tx_unknown_cycles = 0;
  wire [3:0] data_unknown = {^mac_rx_data === 1'bx, ^mac_rx_tag === 1'bx, ^pcs_tx_data === 1'bx, ^pcs_tx_tag === 1'bx};
  integer data_unknown_cycles [0:3];

  function [8*13-1:0] control_name(input integer index);
    case (index)
      7: control_name = "mac_tx_ready";
      6: control_name = "pcs_tx_valid";
      5: control_name = "pcs_tx_start";
      4: control_name = "mac_rx_valid";
      3: control_name = "mac_rx_start";
      2: control_name = "ahb_hreadyout";
      1: control_name = "ahb_hresp";
      default: control_name = "irq";
    endcase
  endfunction

  // Resets and inputs change on the falling edge of clk_port, as a synchronous
  // release would, and the outputs are sampled just before each rising edge.
  // The sample of cycle c shows what rising edge c left, so the MAC and PCS
  // outputs (bits 7 to 3) are judged from the first edge of the power-up reset
  // on, and the AHB outputs and irq from SETTLE_CYCLES on.
  initial begin
    for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin
      unknown[bit_index] = 0;
      first[bit_index] = -1;
      high_in_reset[bit_index] = 0;
    end
    for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1)
      data_unknown_cycles[bit_index] = 0;
    for (cycle = 0; cycle < RUN_CYCLES; cycle = cycle + 1) begin
      @(negedge clk_port);
      if (cycle == RESET_CYCLES)
        port_rst_n = 1'b1;
      if (cycle == TRAFFIC_FROM)
        traffic = 1'b1;
      if (mid_reset >= 0 && cycle == mid_reset + MID_RESET_CYCLES)
        port_rst_n = 1'b1;

      // Mid-traffic reset, asserted once a codeword is on both pcs_tx and mac_rx
      if (mid_reset < 0 && cycle > TRAFFIC_FROM && cycle < TRAFFIC_UNTIL && mac_rx_valid === 1'b1 && pcs_tx_valid === 1'b1) begin
        mid_reset = cycle;
        port_rst_n = 1'b0;
        $display("RESET traffic reset asserted at cycle %0d with mac_rx_valid 1 pcs_tx_valid 1, %0d MAC codewords taken",
                 cycle, mac_count);
      end

      mac_tx_valid = traffic;
      mac_tx_start = traffic & (mac_beat == 4'd0);
      mac_tx_data = {16{mac_count}} ^ {64{{4'd0, mac_beat}}};
      pcs_rx_valid = loop_valid;
      pcs_rx_start = loop_start;
      pcs_rx_tag = loop_tag;
      pcs_rx_data = loop_data;

      // The line carries ones and zeros, so an unknown bit of pcs_tx comes back as 0.
      // Unknown data bits are reported below, and would otherwise spread into the receiver.
      #(PORT_PERIOD / 2.0 - 0.05);
      loop_valid = pcs_tx_valid === 1'b1;
      loop_start = pcs_tx_start === 1'b1;
      for (bit_index = 0; bit_index < 20; bit_index = bit_index + 1)
        loop_tag[bit_index] = pcs_tx_tag[bit_index] === 1'b1;
      for (bit_index = 0; bit_index < 512; bit_index = bit_index + 1)
        loop_data[bit_index] = pcs_tx_data[bit_index] === 1'b1;
      if (traffic && mac_tx_ready === 1'b1) begin
        if (mac_beat == 4'd9) begin
          mac_beat = 4'd0;
          mac_count = mac_count + 1;
        end else begin
          mac_beat = mac_beat + 4'd1;
        end
      end

      // The reset's first edge is the one after the sample of the cycle that asserted it
      in_reset = (cycle < RESET_CYCLES) || (mid_reset >= 0 && cycle > mid_reset && cycle < mid_reset + MID_RESET_CYCLES);
      if (in_reset) begin
        reset_cycles = reset_cycles + 1;
        for (bit_index = 3; bit_index < 8; bit_index = bit_index + 1)
          if (control[bit_index] === 1'b1)
            high_in_reset[bit_index] = high_in_reset[bit_index] + 1;
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1)
          if (data_unknown[bit_index])
            data_unknown_cycles[bit_index] = data_unknown_cycles[bit_index] + 1;
      end
      if (pcs_tx_valid === 1'b1 && (^pcs_tx_data === 1'bx || ^pcs_tx_tag === 1'bx))
        pcs_tx_unknown_cycles = pcs_tx_unknown_cycles + 1;
      for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin
        if ((bit_index >= 3 || cycle >= SETTLE_CYCLES) && (control[bit_index] === 1'bx || control[bit_index] === 1'bz)) begin
          unknown[bit_index] = unknown[bit_index] + 1;
          if (first[bit_index] < 0)
            first[bit_index] = cycle;
        end
      end
    end
    failures = 0;
    for (bit_index = 7; bit_index >= 0; bit_index = bit_index - 1) begin
      $display("RESET %0s unknown_cycles %0d first_unknown_cycle %0d", control_name(bit_index),
               unknown[bit_index], first[bit_index]);
      if (unknown[bit_index] != 0)
        failures = failures + 1;
    end
    for (bit_index = 7; bit_index >= 3; bit_index = bit_index - 1) begin
      $display("RESET %0s high_in_reset_cycles %0d of %0d", control_name(bit_index), high_in_reset[bit_index], reset_cycles);
      if (high_in_reset[bit_index] != 0)
        failures = failures + 1;
    end
    $display("RESET data mac_rx_data unknown_in_reset_cycles %0d of %0d (not judged)", data_unknown_cycles[3], reset_cycles);
    $display("RESET data mac_rx_tag unknown_in_reset_cycles %0d of %0d (not judged)", data_unknown_cycles[2], reset_cycles);
    $display("RESET data pcs_tx_data unknown_in_reset_cycles %0d of %0d (not judged)", data_unknown_cycles[1], reset_cycles);
    $display("RESET data pcs_tx_tag unknown_in_reset_cycles %0d of %0d (not judged)", data_unknown_cycles[0], reset_cycles);
    $display("RESET data pcs_tx beats with unknown data or tag %0d (not judged)", pcs_tx_unknown_cycles);
    $display("RESET checked cycles 0 to %0d (AHB and irq from %0d), port resets from cycle 0 to %0d and from %0d to %0d",
             RUN_CYCLES - 1, SETTLE_CYCLES, RESET_CYCLES, mid_reset, mid_reset + MID_RESET_CYCLES);
    if (failures == 0)
      $display("RESET pass");
    else
      $display("RESET FAIL %0d outputs unknown", failures);
    $finish;
  end

  // The pin falls before the first clk_port edge, so that the reset synchronizer
  // is cleared at once, as it is in silicon
  initial #0.1 port_rst_n = 1'b0;

  // CONTROL = 7 after the AHB reset, so that the port carries traffic
  initial begin
    repeat (8) @(negedge hclk);
    ahb_hresetn = 1'b1;
    repeat (2) @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr = 12'h004;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = 32'h7;
    @(negedge hclk);
    ahb_hwdata = 32'h0;
  end
endmodule
