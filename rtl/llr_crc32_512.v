// CRC-32 (0x04C11DB7, no reflection, no final XOR) over one 512-bit beat a cycle.
// The data term of a beat is computed one stage ahead of the state update, so each
// stage holds one XOR tree: 256-input trees in the first, 33-input in the second.
module llr_crc32_512 (
  input  wire         clk,
  input  wire         rst,
  input  wire         in_valid,
  input  wire         in_first,
  input  wire [511:0] in_data,
  output reg          out_valid,
  output reg  [31:0]  out_crc
);

  localparam [31:0] POLY = 32'h04C11DB7;
  localparam [31:0] INIT = 32'hFFFFFFFF;

  // contribution of 512 message bits to a zero register, bit 511 first
  function [31:0] data_term;
    input [511:0] data;
    integer i;
    reg [31:0] state;
    reg feedback;
    begin
      state = 32'h0;
      for (i = 511; i >= 0; i = i - 1) begin
        feedback = state[31] ^ data[i];
        state = {state[30:0], 1'b0};
        if (feedback)
          state = state ^ POLY;
      end
      data_term = state;
    end
  endfunction

  // the register advanced over 512 zero bits
  function [31:0] state_term;
    input [31:0] start;
    integer i;
    reg [31:0] state;
    reg feedback;
    begin
      state = start;
      for (i = 0; i < 512; i = i + 1) begin
        feedback = state[31];
        state = {state[30:0], 1'b0};
        if (feedback)
          state = state ^ POLY;
      end
      state_term = state;
    end
  endfunction

  localparam [31:0] INIT_TERM = state_term(INIT);

  reg        term_valid;
  reg        term_first;
  reg [31:0] term;

  // stage 1: data term
  always @(posedge clk) begin
    if (rst) begin
      term_valid <= 1'b0;
      term_first <= 1'b0;
    end else begin
      term_valid <= in_valid;
      term_first <= in_first;
    end
  end

  always @(posedge clk) begin
    if (in_valid)
      term <= data_term(in_data);
  end

  // stage 2: state update
  always @(posedge clk) begin
    if (rst)
      out_valid <= 1'b0;
    else
      out_valid <= term_valid;
  end

  always @(posedge clk) begin
    if (term_valid && term_first)
      out_crc <= INIT_TERM ^ term;
    else if (term_valid)
      out_crc <= state_term(out_crc) ^ term;
  end

endmodule
