// ============================================================================
// dith_lane_bounds.sv : error range proof of one dither lane
// ============================================================================

module dith_lane_bounds #(
  parameter int MARGIN = 0
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] above_left,
  input  logic [7:0] above,
  input  logic [7:0] above_right,
  input  logic [7:0] value,
  input  logic [1:0] offset,
  input  logic       loop_valid,
  input  logic       loop_first
);

  function automatic logic at_least(input logic [7:0] error, input logic [1:0] threshold, input int margin);
    return int'($signed(error)) >= -int'(threshold) - margin;
  endfunction

  dith_lane u_lane (
    .clk         (clk),
    .rst_n       (rst_n),
    .above_left  (above_left),
    .above       (above),
    .above_right (above_right),
    .value       (value),
    .offset      (offset),
    .loop_valid  (loop_valid),
    .loop_first  (loop_first),
    .quantized   (),
    .error_last  ()
  );

  // Reset in the first cycle, one offset for the frame
  logic       started = 1'b0;
  logic [1:0] offset_frame;

  always_ff @(posedge clk) begin
    started      <= 1'b1;
    offset_frame <= offset;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end else begin
      assume (offset == offset_frame);
    end
  end

  // Errors read from the line above
  // MARGIN widens the range, so that the proof must fail.
  always_comb begin
    assume (at_least(above_left, offset, MARGIN));
    assume (at_least(above, offset, MARGIN));
    assume (at_least(above_right, offset, MARGIN));
  end

  // Error range and sign of Z
  // The window-stage registers, offset_loop among them, hold no value of
  // the trace before the first clock edge, so Z is checked from the second
  // cycle on.
  always_comb begin
    assert (at_least(u_lane.error_q, offset, 0));
    if (rst_n && loop_valid) begin
      assert (at_least(u_lane.error_next, offset, 0));
    end
    if (started) begin
      assert (!u_lane.z_full[13]);
    end
  end

endmodule

config dith_lane_bounds_reference;
  design work.dith_lane_bounds;
  default liblist work;
  cell dith_lane use work.dith_lane_r10;
endconfig
