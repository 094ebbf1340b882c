// ============================================================================
// band_miter.sv : band unit against its mutated copy
// ============================================================================

module band_miter (
  input  logic         free_rst_n,
  input  logic [3:0]   wr_en,
  input  logic [31:0]  wr_addr,
  input  logic [127:0] wr_data,
  input  logic [127:0] wr_mask,
  input  logic         line_done,
  input  logic [9:0]   line_length,
  input  logic         line_top,
  input  logic [4:0]   line_index,
  input  logic         line_abort,
  input  logic         slot_claim,
  input  logic         rd_en,
  input  logic [1:0]   rd_lane,
  input  logic [7:0]   rd_addr,
  input  logic         drain_done,
  input  logic         bist_en,
  input  logic         bist_clear,
  input  logic         bist_we,
  input  logic         bist_re,
  input  logic         bist_wdata,
  input  logic         bist_expect,
  input  logic [8:0]   bist_addr,
  input  logic [255:0] macro_word
);

  // ==========================================================================
  // Clock and reset
  // ==========================================================================

  // One solver step is half a clk_core period. rst_n is low in the first
  // step, which resets both copies alike, and free in every later one, so
  // that it may rise and fall in either phase of the clock or with its edge.
  logic clk     = 1'b0;
  logic started = 1'b0;
  logic rst_n;

  always @($global_clock) begin
    clk     <= ~clk;
    started <= 1'b1;
  end

  assign rst_n = started & free_rst_n;

  // ==========================================================================
  // Reference and mutant, with the checks between them
  // ==========================================================================

  band_pair u_pair (
    .clk         (clk),
    .rst_n       (rst_n),
    .wr_en       (wr_en),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .wr_mask     (wr_mask),
    .line_done   (line_done),
    .line_length (line_length),
    .line_top    (line_top),
    .line_index  (line_index),
    .line_abort  (line_abort),
    .slot_claim  (slot_claim),
    .rd_en       (rd_en),
    .rd_lane     (rd_lane),
    .rd_addr     (rd_addr),
    .drain_done  (drain_done),
    .bist_en     (bist_en),
    .bist_clear  (bist_clear),
    .bist_we     (bist_we),
    .bist_re     (bist_re),
    .bist_wdata  (bist_wdata),
    .bist_expect (bist_expect),
    .bist_addr   (bist_addr),
    .macro_word  (macro_word)
  );

endmodule
