// ============================================================================
// bpout_miter.sv : output unit against its mutated copy
// ============================================================================

module bpout_miter #(
  parameter bit HOLD_LENGTH = 1'b1,
  parameter bit NEVER_DONE  = 1'b0
) (
  input  logic        drain_ready,
  input  logic [9:0]  drain_length,
  input  logic        drain_top,
  input  logic [4:0]  drain_index,
  input  logic [31:0] rd_data,
  input  logic        bp_ready
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  // One solver step is half a core period, so clk_core has an edge in every
  // step and the divided clocks are made by the RTL of the clock unit.
  logic       clk_core = 1'b0;
  logic [2:0] steps    = 3'd0;
  logic       rst_n;

  always @($global_clock) begin
    clk_core <= ~clk_core;
    if (steps != 3'd7) begin
      steps <= steps + 3'd1;
    end
  end

  // The pad reset is held for the first seven steps only
  assign rst_n = (steps == 3'd7);

  logic rst_core_n;
  logic rst_half_n;
  logic clk_half;
  logic clk_half_q;
  logic clk_ready;
  logic gate_test;

  crg_unit u_crg (
    .clk_core       (clk_core),
    .clk_pix        (1'b0),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .pix_soft_reset (1'b0),
    .rst_core_n     (rst_core_n),
    .rst_pix_n      (),
    .rst_half_n     (rst_half_n),
    .clk_half       (clk_half),
    .clk_half_q     (clk_half_q),
    .clk_ready      (clk_ready),
    .clk_bp         (),
    .gate_test      (gate_test)
  );

  // ==========================================================================
  // Reference and mutant, with the checks between them
  // ==========================================================================

  logic reference_drain_done;

  bpout_pair u_pair (
    .clk_core             (clk_core),
    .rst_core_n           (rst_core_n),
    .clk_half             (clk_half),
    .clk_half_q           (clk_half_q),
    .clk_ready            (clk_ready),
    .rst_half_n           (rst_half_n),
    .gate_test            (gate_test),
    .drain_ready          (drain_ready),
    .drain_length         (drain_length),
    .drain_top            (drain_top),
    .drain_index          (drain_index),
    .rd_data              (rd_data),
    .bp_ready             (bp_ready),
    .reference_drain_done (reference_drain_done)
  );

  // ==========================================================================
  // Band-buffer side
  // ==========================================================================

  // Values of the previous step. Inputs of the core domain hold through the
  // low phase of clk_core, so at a rising edge these are the last cycle's.
  logic        started = 1'b0;
  logic        ready_before;
  logic [9:0]  length_before;
  logic        top_before;
  logic [4:0]  index_before;
  logic [31:0] data_before;
  logic        done_before;

  always @($global_clock) begin
    started       <= 1'b1;
    ready_before  <= drain_ready;
    length_before <= drain_length;
    top_before    <= drain_top;
    index_before  <= drain_index;
    data_before   <= rd_data;
    done_before   <= reference_drain_done;
  end

  // Band-buffer outputs are registers on the rising edge of clk_core
  always_comb begin
    if (started && !clk_core) begin
      assume (drain_ready == ready_before);
      assume (drain_length == length_before);
      assume (drain_top == top_before);
      assume (drain_index == index_before);
      assume (rd_data == data_before);
    end
  end

  // A full slot stays full, with its length, until drain_done releases it
  always_comb begin
    if (started && clk_core && ready_before && !done_before) begin
      assume (drain_ready);
      if (HOLD_LENGTH) begin
        assume (drain_length == length_before);
      end
    end
  end

  // ==========================================================================
  // Reach
  // ==========================================================================

  // Claiming that no line ever ends must fail, so that a whole line is seen
  // to leave the port under the assumptions above
  always_comb begin
    if (NEVER_DONE) begin
      assert (!reference_drain_done);
    end
  end

endmodule
