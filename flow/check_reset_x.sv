// Control outputs of balonne_llr after both resets with idle ports, in four states.
`timescale 1ns/10ps
module reset_x_bench;
  localparam real PORT_PERIOD = 0.8889;
  localparam real FABRIC_PERIOD = 2.0;
  localparam integer RESET_CYCLES = 16;
  localparam integer SETTLE_CYCLES = 6;
  localparam integer RUN_CYCLES = 600;

  reg clk_port = 1'b0;
  reg hclk = 1'b0;
  reg port_rst_n = 1'b0;
  reg ahb_hresetn = 1'b0;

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

  // idle ports, functional mode
  balonne_llr dut (
    .mac_tx_data (512'd0), .mac_tx_start (1'b0), .mac_tx_valid (1'b0), .mac_tx_ready (mac_tx_ready),
    .mac_rx_data (mac_rx_data), .mac_rx_tag (mac_rx_tag), .mac_rx_start (mac_rx_start), .mac_rx_valid (mac_rx_valid),
    .pcs_tx_data (pcs_tx_data), .pcs_tx_tag (pcs_tx_tag), .pcs_tx_start (pcs_tx_start), .pcs_tx_valid (pcs_tx_valid),
    .pcs_tx_ready (1'b1),
    .pcs_rx_data (512'd0), .pcs_rx_tag (20'd0), .pcs_rx_start (1'b0), .pcs_rx_valid (1'b0), .pcs_rx_uncorrectable (1'b0),
    .ahb_hresetn (ahb_hresetn), .ahb_hsel (1'b0), .ahb_haddr (12'd0), .ahb_htrans (2'd0), .ahb_hwrite (1'b0),
    .ahb_hsize (3'd2), .ahb_hwdata (32'd0), .ahb_hready (1'b1),
    .ahb_hreadyout (ahb_hreadyout), .ahb_hresp (ahb_hresp), .ahb_hrdata (ahb_hrdata), .irq (irq),
    .clk_port (clk_port), .hclk (hclk), .scan_clk (1'b0), .port_rst_n (port_rst_n),
    .scan_mode (1'b0), .scan_en (1'b0), .scan_in (16'd0), .scan_out (scan_out)
  );

  wire [7:0] control = {mac_tx_ready, pcs_tx_valid, pcs_tx_start, mac_rx_valid, mac_rx_start,
                        ahb_hreadyout, ahb_hresp, irq};
  integer unknown [0:7];
  integer first [0:7];
  integer cycle;
  integer bit_index;
  integer failures;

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

  // Resets change on the falling edge of their clock, as a synchronous
  // release would, and the outputs are sampled just before each rising edge
  // of clk_port from SETTLE_CYCLES into the reset on.
  initial begin
    for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin
      unknown[bit_index] = 0;
      first[bit_index] = -1;
    end
    for (cycle = 0; cycle < RUN_CYCLES; cycle = cycle + 1) begin
      @(negedge clk_port);
      if (cycle == RESET_CYCLES)
        port_rst_n = 1'b1;
      #(PORT_PERIOD / 2.0 - 0.05);
      if (cycle >= SETTLE_CYCLES) begin
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin
          if (control[bit_index] === 1'bx || control[bit_index] === 1'bz) begin
            unknown[bit_index] = unknown[bit_index] + 1;
            if (first[bit_index] < 0)
              first[bit_index] = cycle;
          end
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
    $display("RESET checked cycles %0d to %0d, port reset released at cycle %0d", SETTLE_CYCLES, RUN_CYCLES - 1,
             RESET_CYCLES);
    if (failures == 0)
      $display("RESET pass");
    else
      $display("RESET FAIL %0d outputs unknown", failures);
    $finish;
  end

  initial begin
    repeat (8) @(negedge hclk);
    ahb_hresetn = 1'b1;
  end
endmodule
