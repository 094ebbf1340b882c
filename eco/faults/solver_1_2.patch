deliberate test bug: the release 1.2 gain solver, whose target can exceed 256
when both gain limits are above 256, planted in the patched copy

--- a/build/eco/source/rtl/dec_solver.sv
+++ b/build/eco/source/rtl/dec_solver.sv
@@ -89,18 +89,11 @@
   logic        fits;
   logic [27:0] kept;
   logic [8:0]  floor_limited;
-  logic [8:0]  gain_min_limited;
-  logic [8:0]  gain_max_limited;
 
   assign difference    = remainder - {1'b0, divisor};
   assign fits          = ~difference_q[27];
   assign kept          = fits ? difference_q : remainder;
-
-  // Either limit above 256 counts as 256 before the two are compared, so
-  // that the target never exceeds unity gain
-  assign gain_min_limited = (gain_min > 9'd256) ? 9'd256 : gain_min;
-  assign gain_max_limited = (gain_max > 9'd256) ? 9'd256 : gain_max;
-  assign floor_limited    = (quotient < gain_min_limited) ? gain_min_limited : quotient;
+  assign floor_limited = (quotient < gain_min) ? gain_min : quotient;
 
   always_ff @(posedge working_clk) begin
     if (state == IDLE) begin
@@ -112,7 +105,7 @@
       remainder <= {kept[26:0], 1'b0};
       quotient  <= {quotient[7:0], fits};
     end else begin
-      target <= (floor_limited > gain_max_limited) ? gain_max_limited : floor_limited;
+      target <= (floor_limited > gain_max) ? gain_max : floor_limited;
     end
   end
 
