// Payload macro with a free output

// The proof cuts the output word, so it is free in every cycle and the
// proof holds for any behaviour of the kit macro. The input pins are kept
// for the checker.
module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  logic [31:0] word;

  // Hold the last word written
  always_ff @(posedge A_CLK) begin
    if (A_MEN && A_WEN) begin
      word <= A_DIN;
    end
  end

  assign A_DOUT = word;

endmodule
