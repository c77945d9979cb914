// Root clock select: the scan clock replaces the functional clock in scan mode.
module llr_clock_mux (
  input  wire clk_func,
  input  wire clk_scan,
  input  wire scan_mode,
  output wire clk_out
);

  assign clk_out = scan_mode ? clk_scan : clk_func;

endmodule
