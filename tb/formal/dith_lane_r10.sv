// ============================================================================
// dith_lane_r10.sv : lane of release 1.0, the proofs' reference
// ============================================================================

module dith_lane_r10 (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] above_left,
  input  logic [7:0] above,
  input  logic [7:0] above_right,
  input  logic [7:0] value,
  input  logic [1:0] offset,
  input  logic       loop_valid,
  input  logic       loop_first,
  output logic [5:0] quantized,
  output logic [7:0] error_last
);

  // ==========================================================================
  // Window stage
  // ==========================================================================

  // The three sums differ only in what is added at bit 4 upward. With
  // Z = 7 e(x-1) + sum_full, Z >> 6 is the unclamped q, and the other two
  // sums give u and u - 252 for the clamped cases without a second adder
  // behind the first one in the loop.
  logic [13:0] left_wide;
  logic [13:0] up_wide;
  logic [13:0] right_wide;
  logic [13:0] above_sum;
  logic [9:0]  scaled_full;
  logic [9:0]  scaled_low;
  logic [9:0]  scaled_high;

  assign left_wide  = {{6{above_left[7]}}, above_left};
  assign up_wide    = {{6{above[7]}}, above};
  assign right_wide = {{6{above_right[7]}}, above_right};

  assign above_sum = {up_wide[11:0], 2'b00} + up_wide
                   + {right_wide[12:0], 1'b0} + right_wide
                   + left_wide;

  assign scaled_full = {2'b00, value} + {8'd0, offset};
  assign scaled_low  = {2'b00, value};
  assign scaled_high = {2'b00, value} - 10'd252;

  logic [13:0] sum_full;
  logic [13:0] sum_low;
  logic [13:0] sum_high;
  logic [1:0]  offset_loop;

  always_ff @(posedge clk) begin
    sum_full    <= above_sum + {scaled_full, 4'b0000};
    sum_low     <= above_sum + {scaled_low, 4'b0000};
    sum_high    <= above_sum + {scaled_high, 4'b0000};
    offset_loop <= offset;
  end

  // ==========================================================================
  // Loop stage
  // ==========================================================================

  logic [7:0]  error_q;
  logic [7:0]  error_next;
  logic [5:0]  quantized_next;
  logic [7:0]  feedback;
  logic [13:0] feedback_wide;
  logic [13:0] feedback_seven;
  logic [13:0] z_full;
  logic [13:0] z_low;
  logic [13:0] z_high;

  assign feedback       = loop_first ? 8'd0 : error_q;
  assign feedback_wide  = {{6{feedback[7]}}, feedback};
  assign feedback_seven = {feedback_wide[10:0], 3'b000} - feedback_wide;

  assign z_full = feedback_seven + sum_full;
  assign z_low  = feedback_seven + sum_low;
  assign z_high = feedback_seven + sum_high;

  // Quantizer and clamp
  always_comb begin
    if (z_full[13]) begin
      quantized_next = 6'd0;
      error_next     = z_low[11:4];
    end else if (z_full[12]) begin
      quantized_next = 6'd63;
      error_next     = z_high[11] ? 8'd127 : {1'b0, z_high[10:4]};
    end else begin
      quantized_next = z_full[11:6];
      error_next     = {6'd0, z_full[5:4]} - {6'd0, offset_loop};
    end
  end

  // The loop output ends in this lane's own registers. Everything outside
  // the lane takes the registered error and value, to keep the feedback
  // adder off the long wires to the scheduler and the output port.
  always_ff @(posedge clk) begin
    quantized <= quantized_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_q <= 8'd0;
    end else if (loop_valid) begin
      error_q <= error_next;
    end
  end

  assign error_last = error_q;

endmodule
