// ============================================================================
// band_macro_cut.sv : band-buffer macro cut to a word of the pair
// ============================================================================

// The macro of the same place in both copies reads the same free word of the
// pair, chosen by INDEX, which the pair sets. The pair compares the pins of
// the two macros, so that the shared word stands for one macro.
module RM_IHPSG13_1P_256x32_c2_bm_bist #(
  parameter int INDEX = 0
) (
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

  logic [151:0] pins;

  assign pins = {A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_DLY, A_BM, A_BIST_EN, A_BIST_MEN, A_BIST_WEN,
                 A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM};

  assign A_DOUT = band_pair.macro_word[INDEX];

endmodule
