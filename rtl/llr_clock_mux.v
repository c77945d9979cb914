// Root clock select: the scan clock replaces the functional clock in scan mode.
// The mux is built from kit cells so that synthesis leaves no redundant term,
// which would keep the unselected clock alive under case analysis.
module llr_clock_mux (
  input  wire clk_func,
  input  wire clk_scan,
  input  wire scan_mode,
  output wire clk_out
);

  wire func_select;

  INVx1_ASAP7_75t_L u_select (
    .A (scan_mode),
    .Y (func_select)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .A1 (clk_scan),
    .A2 (scan_mode),
    .B1 (clk_func),
    .B2 (func_select),
    .Y  (clk_out)
  );

endmodule
