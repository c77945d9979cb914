// Regional clock gate. test_enable (scan_en) opens it for scan shift.
module llr_clock_gate (
  input  wire clk_in,
  input  wire enable,
  input  wire test_enable,
  output wire clk_out
);

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk_in),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (clk_out)
  );

endmodule
