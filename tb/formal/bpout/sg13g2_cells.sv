// ============================================================================
// sg13g2_cells.sv : formal models of the kit cells in the clock path
// ============================================================================

// The kit's own models are built from primitives that the formal tools do
// not read. These follow the cell functions of the kit's Liberty files.

module sg13g2_inv_1 (
  input  logic A,
  output logic Y
);

  assign Y = ~A;

endmodule

module sg13g2_mux2_2 (
  input  logic A0,
  input  logic A1,
  input  logic S,
  output logic X
);

  assign X = S ? A1 : A0;

endmodule

module sg13g2_dfrbp_1 (
  input  logic CLK,
  input  logic D,
  input  logic RESET_B,
  output logic Q,
  output logic Q_N
);

  always_ff @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B) begin
      Q <= 1'b0;
    end else begin
      Q <= D;
    end
  end

  assign Q_N = ~Q;

endmodule

// Enable latch, open while CLK is low
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched <= GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
