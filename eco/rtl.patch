--- a/rtl/dec_solver.sv
+++ b/rtl/dec_solver.sv
@@ -88,11 +88,18 @@
   logic        fits;
   logic [27:0] kept;
   logic [8:0]  floor_limited;
+  logic [8:0]  gain_min_limited;
+  logic [8:0]  gain_max_limited;
 
   assign difference    = remainder - {1'b0, divisor};
   assign fits          = ~difference_q[27];
   assign kept          = fits ? difference_q : remainder;
-  assign floor_limited = (quotient < gain_min) ? gain_min : quotient;
+
+  // Either limit above 256 counts as 256 before the two are compared, so
+  // that the target never exceeds unity gain
+  assign gain_min_limited = (gain_min > 9'd256) ? 9'd256 : gain_min;
+  assign gain_max_limited = (gain_max > 9'd256) ? 9'd256 : gain_max;
+  assign floor_limited    = (quotient < gain_min_limited) ? gain_min_limited : quotient;
 
   always_ff @(posedge working_clk) begin
     if (state == IDLE) begin
@@ -104,7 +111,7 @@
       remainder <= {kept[26:0], 1'b0};
       quotient  <= {quotient[7:0], fits};
     end else begin
-      target <= (floor_limited > gain_max) ? gain_max : floor_limited;
+      target <= (floor_limited > gain_max_limited) ? gain_max_limited : floor_limited;
     end
   end
 
--- a/rtl/regs_unit.sv
+++ b/rtl/regs_unit.sv
@@ -40,7 +40,7 @@
   localparam logic [6:0] ADDR_COUNT_CLEAR   = 7'h0A;
   localparam logic [6:0] ADDR_FRAME_COUNT   = 7'h0B;
 
-  localparam logic [31:0] CHIP_ID = 32'h4D53_4601;
+  localparam logic [31:0] CHIP_ID = 32'h4D53_4602;
 
   // Pixel-domain synchronizers
   logic [2:0] event_sync;
--- a/rtl/tap_unit.sv
+++ b/rtl/tap_unit.sv
@@ -28,7 +28,7 @@
   localparam logic [3:0] IR_MBIST_CTRL   = 4'b1000;
   localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
 
-  localparam logic [31:0] IDCODE = 32'h24D5_3001;
+  localparam logic [31:0] IDCODE = 32'h34D5_3001;
 
   // Controller states
   localparam logic [3:0] EXIT2_DR         = 4'h0;
