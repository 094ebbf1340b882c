// ============================================================================
// bpout_pair.sv : reference and mutated output unit side by side
// ============================================================================

module bpout_pair #(
  parameter bit CHECK_OUTPUTS    = 1'b1,
  parameter bit PROVE_INVARIANTS = 1'b0
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_half,
  input  logic        clk_half_q,
  input  logic        clk_ready,
  input  logic        rst_half_n,
  input  logic        gate_test,
  input  logic        drain_ready,
  input  logic [9:0]  drain_length,
  input  logic        drain_top,
  input  logic [4:0]  drain_index,
  input  logic [31:0] rd_data,
  input  logic        bp_ready,
  output logic        reference_drain_done
);

  logic        reference_rd_en;
  logic [1:0]  reference_rd_lane;
  logic [7:0]  reference_rd_addr;
  logic        reference_bp_valid;
  logic [15:0] reference_bp_data;
  logic        mutant_drain_done;
  logic        mutant_rd_en;
  logic [1:0]  mutant_rd_lane;
  logic [7:0]  mutant_rd_addr;
  logic        mutant_bp_valid;
  logic [15:0] mutant_bp_data;

  bpout_unit u_reference (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .clk_ready    (clk_ready),
    .clk_half_q   (clk_half_q),
    .rst_half_n   (rst_half_n),
    .drain_ready  (drain_ready),
    .drain_length (drain_length),
    .drain_top    (drain_top),
    .drain_index  (drain_index),
    .drain_done   (reference_drain_done),
    .rd_en        (reference_rd_en),
    .rd_lane      (reference_rd_lane),
    .rd_addr      (reference_rd_addr),
    .rd_data      (rd_data),
    .bp_valid     (reference_bp_valid),
    .bp_data      (reference_bp_data),
    .bp_ready     (bp_ready),
    .gate_test    (gate_test)
  );

  bpout_unit_mutant u_mutant (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .clk_ready    (clk_ready),
    .clk_half_q   (clk_half_q),
    .rst_half_n   (rst_half_n),
    .drain_ready  (drain_ready),
    .drain_length (drain_length),
    .drain_top    (drain_top),
    .drain_index  (drain_index),
    .drain_done   (mutant_drain_done),
    .rd_en        (mutant_rd_en),
    .rd_lane      (mutant_rd_lane),
    .rd_addr      (mutant_rd_addr),
    .rd_data      (rd_data),
    .bp_valid     (mutant_bp_valid),
    .bp_data      (mutant_bp_data),
    .bp_ready     (bp_ready),
    .gate_test    (gate_test)
  );

  // ==========================================================================
  // Rules of the reference
  // ==========================================================================

  // These hold in every state reached after reset. They are proved
  // together with the outputs, so that induction over a few steps closes,
  // and none of them is assumed.
  localparam logic [1:0] IDLE   = 2'd0;
  localparam logic [1:0] READ   = 2'd1;
  localparam logic [1:0] FINISH = 2'd2;

  logic [1:0] state;
  logic [2:0] level;
  logic [2:0] reserved;
  logic [1:0] read_pointer;
  logic [1:0] write_pointer;
  logic       taken_pending;
  logic       sent_pending;
  logic       end_read;
  logic       end_macro;
  logic       end_pin;
  logic       end_buffer;
  logic       end_next;
  logic       end_port;
  logic [3:0] end_count;
  logic       flight_empty;
  logic [3:0] live;
  logic [3:0] live_end;

  assign state         = u_reference.state_q;
  assign level         = u_reference.level_q;
  assign reserved      = u_reference.reserved_q;
  assign read_pointer  = u_reference.read_pointer_q;
  assign write_pointer = u_reference.write_pointer_q;
  assign taken_pending = u_reference.taken_toggle_q ^ u_reference.taken_ack_q;
  assign sent_pending  = u_reference.sent_toggle_q ^ u_reference.sent_ack_q;

  // Entry i of the buffer in queue order, counted from the read pointer
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      live[index]     = (3'(index) < level);
      live_end[index] = live[index] & u_reference.entry_end[2'(read_pointer + 2'(index))];
    end
  end

  // Places where the line-end marker can be
  assign end_read   = u_reference.read_q & u_reference.end_q;
  assign end_macro  = u_reference.macro_valid_q & u_reference.macro_end_q;
  assign end_pin    = u_reference.pin_valid_q & u_reference.pin_end_q;
  assign end_buffer = |live_end;
  assign end_next   = u_reference.next_valid_q & u_reference.next_end_q & ~taken_pending;
  assign end_port   = u_reference.bp_valid & u_reference.port_end_q;
  assign end_count  = 4'(end_read) + 4'(end_macro) + 4'(end_pin) + 4'(live_end[0]) + 4'(live_end[1])
                    + 4'(live_end[2]) + 4'(live_end[3]) + 4'(end_next) + 4'(end_port) + 4'(sent_pending);

  assign flight_empty = ~u_reference.read_q & ~u_reference.macro_valid_q & ~u_reference.pin_valid_q
                      & ~u_reference.header_valid_q;

  always_comb begin
    if (PROVE_INVARIANTS && rst_core_n) begin
      // Sequencer
      assert (state != 2'd3);
      assert (u_reference.plane_q <= 3'd5);
      if (u_reference.drain_done) begin
        assert (state == FINISH);
      end
      if (state != READ) begin
        assert (u_reference.lane_q == 2'd0);
        assert (u_reference.plane_q == 3'd0);
        assert (u_reference.word_q == 5'd0);
      end

      // Buffer entries and reservations
      assert (reserved <= 3'd4);
      assert (level <= 3'd4);
      assert (reserved == level + 3'(u_reference.read_q) + 3'(u_reference.macro_valid_q)
                       + 3'(u_reference.pin_valid_q) + 3'(u_reference.header_valid_q));
      assert (write_pointer == 2'(read_pointer + 2'(level)));
      assert (!(u_reference.header_valid_q && (u_reference.macro_valid_q || u_reference.pin_valid_q)));
      if (u_reference.header_valid_q) begin
        assert (state == READ);
      end
      if (u_reference.upper_q) begin
        assert (level != 3'd0);
        assert (u_reference.entry_pair[read_pointer]);
      end

      // Handshakes across the port, by phase. clk_half rises with clk_core,
      // and the port registers move at the falling edge after it.
      if (clk_core && clk_half) begin
        assert (!taken_pending);
        assert (!sent_pending);
      end
      if (!clk_core && clk_half) begin
        assert (u_reference.taken_seen_q == u_reference.taken_ack_q);
        assert (u_reference.sent_seen_q == u_reference.sent_ack_q);
      end
      if (!clk_half) begin
        assert (u_reference.taken_toggle_q == u_reference.taken_seen_q);
        assert (u_reference.sent_toggle_q == u_reference.sent_seen_q);
      end
      if (taken_pending) begin
        assert (u_reference.next_valid_q);
        assert (u_reference.bp_valid);
        assert (u_reference.port_end_q == u_reference.next_end_q);
        assert (u_reference.bp_data == u_reference.next_data_q);
      end

      // One line-end marker in FINISH and none otherwise, with nothing
      // queued behind it
      if (state == FINISH) begin
        assert (end_count == 4'd1);
      end else begin
        assert (end_count == 4'd0);
      end
      if (state == IDLE) begin
        assert (flight_empty);
        assert (level == 3'd0);
        assert (!u_reference.next_valid_q);
        assert (!u_reference.bp_valid);
        assert (!u_reference.upper_q);
      end
      if (end_macro) begin
        assert (!u_reference.read_q);
      end
      if (end_pin) begin
        assert (!u_reference.read_q && !u_reference.macro_valid_q);
      end
      if (end_buffer) begin
        assert (flight_empty);
        assert (live_end[2'(level - 3'd1)]);
      end
      if (end_next || end_port || sent_pending) begin
        assert (flight_empty);
        assert (level == 3'd0);
      end
      if (end_port || sent_pending) begin
        assert (!u_reference.next_valid_q || taken_pending);
      end
      if (sent_pending) begin
        assert (!u_reference.bp_valid);
      end
    end
  end

  // ==========================================================================
  // Reference and mutant alike
  // ==========================================================================

  // Every register of the two copies is equal, but for even_beats_q, which
  // only has to agree in READ, and the pair bits of the read pipeline, which
  // only have to agree with a valid read. In READ the band buffers still
  // present the length taken at start, checked in the low phase of clk_core:
  // bit 4 of that length less one is even_beats_q.
  logic [9:0] length_less_one;

  assign length_less_one = drain_length - 10'd1;

  always_comb begin
    if (PROVE_INVARIANTS && rst_core_n) begin
      assert (u_reference.state_q == u_mutant.state_q);
      assert (u_reference.lane_q == u_mutant.lane_q);
      assert (u_reference.plane_q == u_mutant.plane_q);
      assert (u_reference.word_q == u_mutant.word_q);
      assert (u_reference.last_word_q == u_mutant.last_word_q);
      assert (u_reference.reserved_q == u_mutant.reserved_q);
      assert (u_reference.read_q == u_mutant.read_q);
      assert (u_reference.rd_lane == u_mutant.rd_lane);
      assert (u_reference.rd_addr == u_mutant.rd_addr);
      assert (u_reference.end_q == u_mutant.end_q);
      assert (u_reference.macro_valid_q == u_mutant.macro_valid_q);
      assert (u_reference.macro_end_q == u_mutant.macro_end_q);
      assert (u_reference.pin_valid_q == u_mutant.pin_valid_q);
      assert (u_reference.pin_end_q == u_mutant.pin_end_q);
      assert (u_reference.header_valid_q == u_mutant.header_valid_q);
      assert (u_reference.header_q == u_mutant.header_q);
      assert (u_reference.write_pointer_q == u_mutant.write_pointer_q);
      assert (u_reference.read_pointer_q == u_mutant.read_pointer_q);
      assert (u_reference.level_q == u_mutant.level_q);
      assert (u_reference.upper_q == u_mutant.upper_q);
      assert (u_reference.next_valid_q == u_mutant.next_valid_q);
      assert (u_reference.next_data_q == u_mutant.next_data_q);
      assert (u_reference.next_end_q == u_mutant.next_end_q);
      assert (u_reference.taken_seen_q == u_mutant.taken_seen_q);
      assert (u_reference.taken_ack_q == u_mutant.taken_ack_q);
      assert (u_reference.sent_seen_q == u_mutant.sent_seen_q);
      assert (u_reference.sent_ack_q == u_mutant.sent_ack_q);
      assert (u_reference.ready_q == u_mutant.ready_q);
      assert (u_reference.bp_valid == u_mutant.bp_valid);
      assert (u_reference.bp_data == u_mutant.bp_data);
      assert (!u_reference.bp_valid || u_reference.port_end_q == u_mutant.port_end_q);
      assert (u_reference.taken_toggle_q == u_mutant.taken_toggle_q);
      assert (u_reference.sent_toggle_q == u_mutant.sent_toggle_q);
      for (int entry = 0; entry < 4; entry++) begin
        assert (u_reference.entry_data[entry] == u_mutant.entry_data[entry]);
        assert (u_reference.entry_pair[entry] == u_mutant.entry_pair[entry]);
        assert (u_reference.entry_end[entry] == u_mutant.entry_end[entry]);
      end
      assert (u_reference.g_entry[0].u_gate.u_gate.enable_latched == u_mutant.g_entry[0].u_gate.u_gate.enable_latched);
      assert (u_reference.g_entry[1].u_gate.u_gate.enable_latched == u_mutant.g_entry[1].u_gate.u_gate.enable_latched);
      assert (u_reference.g_entry[2].u_gate.u_gate.enable_latched == u_mutant.g_entry[2].u_gate.u_gate.enable_latched);
      assert (u_reference.g_entry[3].u_gate.u_gate.enable_latched == u_mutant.g_entry[3].u_gate.u_gate.enable_latched);

      if (u_reference.read_q) begin
        assert (u_reference.pair_q == u_mutant.pair_q);
      end
      if (u_reference.macro_valid_q) begin
        assert (u_reference.macro_pair_q == u_mutant.macro_pair_q);
      end
      if (u_reference.pin_valid_q) begin
        assert (u_reference.pin_pair_q == u_mutant.pin_pair_q);
      end
      if (u_reference.state_q == READ) begin
        assert (u_reference.even_beats_q == u_mutant.even_beats_q);
        if (!clk_core) begin
          assert (drain_ready);
          assert (length_less_one[4] == u_reference.even_beats_q);
        end
      end
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  always_comb begin
    if (CHECK_OUTPUTS) begin
      assert (reference_drain_done == mutant_drain_done);
      assert (reference_rd_en == mutant_rd_en);
      assert (reference_rd_lane == mutant_rd_lane);
      assert (reference_rd_addr == mutant_rd_addr);
      assert (reference_bp_valid == mutant_bp_valid);
      assert (reference_bp_data == mutant_bp_data);
    end
  end

endmodule
