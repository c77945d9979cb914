// Reset asserted at once by arst_n, released two clock edges after arst_n rises.
module llr_reset_sync (
  input  wire clk,
  input  wire arst_n,
  output wire rst
);

  reg stage1;
  reg stage2;

  always @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign rst = ~stage2;

endmodule
