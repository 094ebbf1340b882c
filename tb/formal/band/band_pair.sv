// ============================================================================
// band_pair.sv : reference and mutated band unit side by side
// ============================================================================

module band_pair #(
  parameter bit CHECK_RDATA      = 1'b0,
  parameter bit PROVE_INVARIANTS = 1'b0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [3:0]        wr_en,
  input  logic [31:0]       wr_addr,
  input  logic [127:0]      wr_data,
  input  logic [127:0]      wr_mask,
  input  logic              line_done,
  input  logic [9:0]        line_length,
  input  logic              line_top,
  input  logic [4:0]        line_index,
  input  logic              line_abort,
  input  logic              slot_claim,
  input  logic              rd_en,
  input  logic [1:0]        rd_lane,
  input  logic [7:0]        rd_addr,
  input  logic              drain_done,
  input  logic              bist_en,
  input  logic              bist_clear,
  input  logic              bist_we,
  input  logic              bist_re,
  input  logic              bist_wdata,
  input  logic              bist_expect,
  input  logic [8:0]        bist_addr,
  input  logic [7:0][31:0]  macro_word
);

  // ==========================================================================
  // Reference and mutant
  // ==========================================================================

  logic         reference_slot_free;
  logic         reference_drain_ready;
  logic [9:0]   reference_drain_length;
  logic         reference_drain_top;
  logic [4:0]   reference_drain_index;
  logic [31:0]  reference_rd_data;
  logic [7:0]   reference_bist_fail;
  logic         mutant_slot_free;
  logic         mutant_drain_ready;
  logic [9:0]   mutant_drain_length;
  logic         mutant_drain_top;
  logic [4:0]   mutant_drain_index;
  logic [31:0]  mutant_rd_data;
  logic [7:0]   mutant_bist_fail;

  band_unit u_reference (
    .clk          (clk),
    .rst_n        (rst_n),
    .wr_en        (wr_en),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .wr_mask      (wr_mask),
    .line_done    (line_done),
    .line_length  (line_length),
    .line_top     (line_top),
    .line_index   (line_index),
    .line_abort   (line_abort),
    .slot_claim   (slot_claim),
    .slot_free    (reference_slot_free),
    .drain_ready  (reference_drain_ready),
    .drain_length (reference_drain_length),
    .drain_top    (reference_drain_top),
    .drain_index  (reference_drain_index),
    .rd_en        (rd_en),
    .rd_lane      (rd_lane),
    .rd_addr      (rd_addr),
    .rd_data      (reference_rd_data),
    .drain_done   (drain_done),
    .bist_en      (bist_en),
    .bist_clear   (bist_clear),
    .bist_we      (bist_we),
    .bist_re      (bist_re),
    .bist_wdata   (bist_wdata),
    .bist_expect  (bist_expect),
    .bist_addr    (bist_addr),
    .bist_fail    (reference_bist_fail)
  );

  band_unit_mutant u_mutant (
    .clk          (clk),
    .rst_n        (rst_n),
    .wr_en        (wr_en),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .wr_mask      (wr_mask),
    .line_done    (line_done),
    .line_length  (line_length),
    .line_top     (line_top),
    .line_index   (line_index),
    .line_abort   (line_abort),
    .slot_claim   (slot_claim),
    .slot_free    (mutant_slot_free),
    .drain_ready  (mutant_drain_ready),
    .drain_length (mutant_drain_length),
    .drain_top    (mutant_drain_top),
    .drain_index  (mutant_drain_index),
    .rd_en        (rd_en),
    .rd_lane      (rd_lane),
    .rd_addr      (rd_addr),
    .rd_data      (mutant_rd_data),
    .drain_done   (drain_done),
    .bist_en      (bist_en),
    .bist_clear   (bist_clear),
    .bist_we      (bist_we),
    .bist_re      (bist_re),
    .bist_wdata   (bist_wdata),
    .bist_expect  (bist_expect),
    .bist_addr    (bist_addr),
    .bist_fail    (mutant_bist_fail)
  );

  // Macro words, in the order of the read-return select
  defparam u_reference.u_red_0.u_macro.INDEX = 0;
  defparam u_reference.u_red_1.u_macro.INDEX = 1;
  defparam u_reference.u_green_0.u_macro.INDEX = 2;
  defparam u_reference.u_green_1.u_macro.INDEX = 3;
  defparam u_reference.u_blue_0.u_macro.INDEX = 4;
  defparam u_reference.u_blue_1.u_macro.INDEX = 5;
  defparam u_reference.u_white_0.u_macro.INDEX = 6;
  defparam u_reference.u_white_1.u_macro.INDEX = 7;

  defparam u_mutant.u_red_0.u_macro.INDEX = 0;
  defparam u_mutant.u_red_1.u_macro.INDEX = 1;
  defparam u_mutant.u_green_0.u_macro.INDEX = 2;
  defparam u_mutant.u_green_1.u_macro.INDEX = 3;
  defparam u_mutant.u_blue_0.u_macro.INDEX = 4;
  defparam u_mutant.u_blue_1.u_macro.INDEX = 5;
  defparam u_mutant.u_white_0.u_macro.INDEX = 6;
  defparam u_mutant.u_white_1.u_macro.INDEX = 7;

  // ==========================================================================
  // Reference and mutant alike
  // ==========================================================================

  // These hold in every state reached from the first reset. They are proved
  // together with the outputs, so that induction closes over a few steps,
  // and none of them is assumed. Every register of the two copies is equal,
  // but for the pin register of u_white_1. That one differs only in reset
  // and up to the first clock edge after it, and then the read-return
  // select is still at u_red_0 and the compare flag of its collar is clear.
  `define BAND_SRAM_STATE(copy, name) \
    {copy.name.u_collar.clear_q, copy.name.u_collar.access_q, copy.name.u_collar.write_q, \
     copy.name.u_collar.read_q, copy.name.u_collar.wdata_q, copy.name.u_collar.expect_q, \
     copy.name.u_collar.addr_q, copy.name.u_collar.check_macro, copy.name.u_collar.check_pin, \
     copy.name.u_collar.expect_macro, copy.name.u_collar.expect_pin, copy.name.u_collar.fail}

  always_comb begin
    if (PROVE_INVARIANTS) begin
      // Slots and read return
      assert (u_reference.claimed_q == u_mutant.claimed_q);
      assert (u_reference.fill_slot_q == u_mutant.fill_slot_q);
      assert (u_reference.drain_slot_q == u_mutant.drain_slot_q);
      assert (u_reference.full_q == u_mutant.full_q);
      for (int slot = 0; slot < 2; slot++) begin
        assert (u_reference.slot_length_q[slot] == u_mutant.slot_length_q[slot]);
        assert (u_reference.slot_top_q[slot] == u_mutant.slot_top_q[slot]);
        assert (u_reference.slot_index_q[slot] == u_mutant.slot_index_q[slot]);
      end
      assert (u_reference.pick_macro_q == u_mutant.pick_macro_q);
      assert (u_reference.pick_pin_q == u_mutant.pick_pin_q);

      // Macro wrappers
      assert (`BAND_SRAM_STATE(u_reference, u_red_0) == `BAND_SRAM_STATE(u_mutant, u_red_0));
      assert (`BAND_SRAM_STATE(u_reference, u_red_1) == `BAND_SRAM_STATE(u_mutant, u_red_1));
      assert (`BAND_SRAM_STATE(u_reference, u_green_0) == `BAND_SRAM_STATE(u_mutant, u_green_0));
      assert (`BAND_SRAM_STATE(u_reference, u_green_1) == `BAND_SRAM_STATE(u_mutant, u_green_1));
      assert (`BAND_SRAM_STATE(u_reference, u_blue_0) == `BAND_SRAM_STATE(u_mutant, u_blue_0));
      assert (`BAND_SRAM_STATE(u_reference, u_blue_1) == `BAND_SRAM_STATE(u_mutant, u_blue_1));
      assert (`BAND_SRAM_STATE(u_reference, u_white_0) == `BAND_SRAM_STATE(u_mutant, u_white_0));
      assert (`BAND_SRAM_STATE(u_reference, u_white_1) == `BAND_SRAM_STATE(u_mutant, u_white_1));
      assert (u_reference.u_red_0.rdata_q == u_mutant.u_red_0.rdata_q);
      assert (u_reference.u_red_1.rdata_q == u_mutant.u_red_1.rdata_q);
      assert (u_reference.u_green_0.rdata_q == u_mutant.u_green_0.rdata_q);
      assert (u_reference.u_green_1.rdata_q == u_mutant.u_green_1.rdata_q);
      assert (u_reference.u_blue_0.rdata_q == u_mutant.u_blue_0.rdata_q);
      assert (u_reference.u_blue_1.rdata_q == u_mutant.u_blue_1.rdata_q);
      assert (u_reference.u_white_0.rdata_q == u_mutant.u_white_0.rdata_q);

      // Pin register of the mutant
      if (u_reference.u_white_1.rdata_q != u_mutant.u_white_1.rdata_q) begin
        assert (u_reference.pick_pin_q == 3'd0);
        assert (u_reference.u_white_1.u_collar.check_pin == 1'b0);
      end
    end
  end

  `undef BAND_SRAM_STATE

  // ==========================================================================
  // Outputs and macro pins
  // ==========================================================================

  // Equal pins make the shared word a valid stand-in for one macro
  always_comb begin
    assert (u_reference.u_red_0.u_macro.pins == u_mutant.u_red_0.u_macro.pins);
    assert (u_reference.u_red_1.u_macro.pins == u_mutant.u_red_1.u_macro.pins);
    assert (u_reference.u_green_0.u_macro.pins == u_mutant.u_green_0.u_macro.pins);
    assert (u_reference.u_green_1.u_macro.pins == u_mutant.u_green_1.u_macro.pins);
    assert (u_reference.u_blue_0.u_macro.pins == u_mutant.u_blue_0.u_macro.pins);
    assert (u_reference.u_blue_1.u_macro.pins == u_mutant.u_blue_1.u_macro.pins);
    assert (u_reference.u_white_0.u_macro.pins == u_mutant.u_white_0.u_macro.pins);
    assert (u_reference.u_white_1.u_macro.pins == u_mutant.u_white_1.u_macro.pins);
  end

  // Unit outputs
  always_comb begin
    assert (reference_slot_free == mutant_slot_free);
    assert (reference_drain_ready == mutant_drain_ready);
    assert (reference_drain_length == mutant_drain_length);
    assert (reference_drain_top == mutant_drain_top);
    assert (reference_drain_index == mutant_drain_index);
    assert (reference_rd_data == mutant_rd_data);
    assert (reference_bist_fail == mutant_bist_fail);
  end

  // The pin register itself must be seen to differ. It is compared only once
  // a clock edge has passed out of reset, so that the difference must come
  // from a later assertion of rst_n.
  logic running = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      running <= 1'b1;
    end
  end

  always_comb begin
    if (CHECK_RDATA && running) begin
      assert (u_reference.u_white_1.rdata_q == u_mutant.u_white_1.rdata_q);
    end
  end

endmodule
