// ============================================================================
// dith_unit_miter.sv : dither unit of release 1.0 against the revised one
// ============================================================================

module dith_unit_miter #(
  parameter int MARGIN   = 0,
  parameter bit HELPERS  = 1,
  parameter bit DIRECTED = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic        in_top,
  input  logic [4:0]  in_line_index,
  input  logic        in_abort,
  input  logic [31:0] in_value,
  input  logic [7:0]  in_offset,
  input  logic        bist_en,
  input  logic        bist_clear,
  input  logic        bist_we,
  input  logic        bist_re,
  input  logic        bist_wdata,
  input  logic        bist_expect,
  input  logic [8:0]  bist_addr,
  input  logic        gate_test,
  input  logic [63:0] read_data
);

  function automatic logic at_least(input logic [7:0] error, input logic [1:0] threshold, input int margin);
    return int'($signed(error)) >= -int'(threshold) - margin;
  endfunction

  // ==========================================================================
  // Both units
  // ==========================================================================

  logic        reference_out_valid;
  logic        reference_out_first;
  logic        reference_out_last;
  logic        reference_out_top;
  logic [4:0]  reference_out_line_index;
  logic        reference_out_abort;
  logic [23:0] reference_out_value;
  logic        reference_bist_fail;

  logic        revised_out_valid;
  logic        revised_out_first;
  logic        revised_out_last;
  logic        revised_out_top;
  logic [4:0]  revised_out_line_index;
  logic        revised_out_abort;
  logic [23:0] revised_out_value;
  logic        revised_bist_fail;

  dith_unit reference (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (in_valid),
    .in_first       (in_first),
    .in_last        (in_last),
    .in_top         (in_top),
    .in_line_index  (in_line_index),
    .in_abort       (in_abort),
    .in_value       (in_value),
    .in_offset      (in_offset),
    .out_valid      (reference_out_valid),
    .out_first      (reference_out_first),
    .out_last       (reference_out_last),
    .out_top        (reference_out_top),
    .out_line_index (reference_out_line_index),
    .out_abort      (reference_out_abort),
    .out_value      (reference_out_value),
    .bist_en        (bist_en),
    .bist_clear     (bist_clear),
    .bist_we        (bist_we),
    .bist_re        (bist_re),
    .bist_wdata     (bist_wdata),
    .bist_expect    (bist_expect),
    .bist_addr      (bist_addr),
    .bist_fail      (reference_bist_fail),
    .gate_test      (gate_test)
  );

  dith_unit revised (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (in_valid),
    .in_first       (in_first),
    .in_last        (in_last),
    .in_top         (in_top),
    .in_line_index  (in_line_index),
    .in_abort       (in_abort),
    .in_value       (in_value),
    .in_offset      (in_offset),
    .out_valid      (revised_out_valid),
    .out_first      (revised_out_first),
    .out_last       (revised_out_last),
    .out_top        (revised_out_top),
    .out_line_index (revised_out_line_index),
    .out_abort      (revised_out_abort),
    .out_value      (revised_out_value),
    .bist_en        (bist_en),
    .bist_clear     (bist_clear),
    .bist_we        (bist_we),
    .bist_re        (bist_re),
    .bist_wdata     (bist_wdata),
    .bist_expect    (bist_expect),
    .bist_addr      (bist_addr),
    .bist_fail      (revised_bist_fail),
    .gate_test      (gate_test)
  );

  // ==========================================================================
  // Assumptions
  // ==========================================================================

  // Reset in the first cycle, one set of offsets for the frame
  logic       started = 1'b0;
  logic [7:0] offset_frame;

  always_ff @(posedge clk) begin
    started      <= 1'b1;
    offset_frame <= in_offset;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end else begin
      assume (in_offset == offset_frame);
    end
  end

  // Read data, two pixels of four lanes
  // MARGIN widens the range, so that the proof must fail.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      assume (at_least(read_data[8*lane +: 8], in_offset[2*lane +: 2], MARGIN));
      assume (at_least(read_data[32 + 8*lane +: 8], in_offset[2*lane +: 2], MARGIN));
    end
  end

  // Directed stream for the widened range
  // Offset 0, value 0, every read byte -1 and no BIST access only narrow the
  // search for a difference, because each such trace is also one of the
  // widened range.
  if (DIRECTED) begin : g_directed
    always_comb begin
      assume (in_offset == 8'd0);
      assume (in_value == 32'd0);
      assume (read_data == {64{1'b1}});
      assume (!bist_en && !bist_we && !bist_re && !bist_clear);
    end
  end

  // ==========================================================================
  // Outputs and error-buffer pins
  // ==========================================================================

  always_comb begin
    assert (reference_out_valid == revised_out_valid);
    assert (reference_out_first == revised_out_first);
    assert (reference_out_last == revised_out_last);
    assert (reference_out_top == revised_out_top);
    assert (reference_out_line_index == revised_out_line_index);
    assert (reference_out_abort == revised_out_abort);
    assert (reference_out_value == revised_out_value);
    assert (reference_bist_fail == revised_bist_fail);
    assert (reference.u_ebuf.u_macro.A_MEN == revised.u_ebuf.u_macro.A_MEN);
    assert (reference.u_ebuf.u_macro.A_WEN == revised.u_ebuf.u_macro.A_WEN);
    assert (reference.u_ebuf.u_macro.A_REN == revised.u_ebuf.u_macro.A_REN);
    assert (reference.u_ebuf.u_macro.A_ADDR == revised.u_ebuf.u_macro.A_ADDR);
    assert (reference.u_ebuf.u_macro.A_DIN == revised.u_ebuf.u_macro.A_DIN);
    assert (reference.u_ebuf.u_macro.A_BIST_EN == revised.u_ebuf.u_macro.A_BIST_EN);
    assert (reference.u_ebuf.u_macro.A_BIST_MEN == revised.u_ebuf.u_macro.A_BIST_MEN);
    assert (reference.u_ebuf.u_macro.A_BIST_WEN == revised.u_ebuf.u_macro.A_BIST_WEN);
    assert (reference.u_ebuf.u_macro.A_BIST_REN == revised.u_ebuf.u_macro.A_BIST_REN);
    assert (reference.u_ebuf.u_macro.A_BIST_ADDR == revised.u_ebuf.u_macro.A_BIST_ADDR);
    assert (reference.u_ebuf.u_macro.A_BIST_DIN == revised.u_ebuf.u_macro.A_BIST_DIN);
  end

  // ==========================================================================
  // Induction helpers
  // ==========================================================================

  // State that a line keeps for later lines is equal in both units, and
  // every error held in the revised unit is at least -t of its lane.
  if (HELPERS) begin : g_helpers
    always_comb begin
      assert (reference.u_sched.next_position == revised.u_sched.next_position);
      assert (reference.u_sched.previous_length == revised.u_sched.previous_length);
      assert (reference.u_sched.line_above_length == revised.u_sched.line_above_length);
      assert (reference.u_sched.fill_q == revised.u_sched.fill_q);
      assert (reference.u_sched.tail_low_q == revised.u_sched.tail_low_q);
      assert (reference.u_sched.tail_high_q == revised.u_sched.tail_high_q);
      assert (reference.u_sched.pair_q == revised.u_sched.pair_q);
      assert (reference.u_sched.pair_previous_q == revised.u_sched.pair_previous_q);
      assert (reference.u_sched.error_previous_q == revised.u_sched.error_previous_q);
      assert (reference.u_ebuf.u_collar.fail == revised.u_ebuf.u_collar.fail);
      for (int entry = 0; entry < 6; entry++) begin
        assert (reference.u_sched.window_q[entry] == revised.u_sched.window_q[entry]);
      end
      for (int entry = 0; entry < 4; entry++) begin
        assert (reference.u_sched.head_q[entry] == revised.u_sched.head_q[entry]);
      end
    end

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane_state
      logic [1:0] threshold;

      assign threshold = in_offset[2*lane +: 2];

      always_comb begin
        assert (reference.g_lane[lane].u_lane.error_q == revised.g_lane[lane].u_lane.error_q);
        assert (!reference.g_lane[lane].u_lane.z_full[13]);
        assert (at_least(revised.g_lane[lane].u_lane.error_q, threshold, 0));
        assert (at_least(revised.u_sched.error_previous_q[8*lane +: 8], threshold, 0));
        for (int half = 0; half < 2; half++) begin
          assert (at_least(revised.u_sched.tail_low_q[32*half + 8*lane +: 8], threshold, 0));
          assert (at_least(revised.u_sched.tail_high_q[32*half + 8*lane +: 8], threshold, 0));
          assert (at_least(revised.u_sched.pair_q[32*half + 8*lane +: 8], threshold, 0));
          assert (at_least(revised.u_sched.pair_previous_q[32*half + 8*lane +: 8], threshold, 0));
        end
        for (int entry = 0; entry < 6; entry++) begin
          assert (at_least(revised.u_sched.window_q[entry][8*lane +: 8], threshold, 0));
        end
        for (int entry = 0; entry < 4; entry++) begin
          assert (at_least(revised.u_sched.head_q[entry][8*lane +: 8], threshold, 0));
        end
      end
    end
  end

endmodule

config dith_unit_reference;
  design work.dith_unit;
  default liblist work;
  cell dith_lane use work.dith_lane_r10;
endconfig

config dith_unit_proof;
  design work.dith_unit_miter;
  default liblist work;
  instance dith_unit_miter.reference use work.dith_unit_reference:config;
endconfig
