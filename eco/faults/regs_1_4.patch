deliberate test bug: the release 1.4 register unit, which has no STATUS.LIMITED,
planted in the patched copy. The solver's limited flag is taken in and dropped,
and STATUS bit 3 reads 0 whatever the solver did. The port list and the ID of
revision 1.5 stay, so that the copy builds and only the bench's LIMITED checks
can catch it.

--- a/build/eco/source/rtl/regs_unit.sv
+++ b/build/eco/source/rtl/regs_unit.sv
@@ -124,19 +124,6 @@
     end
   end
 
-  // Revision 1.5: LIMITED, set by a solver run that took a field above 256
-  // as 256, cleared by writing 1; a set beats a clear in the same cycle.
-  // Only the core-domain reset clears it.
-  logic limited;
-
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      limited <= 1'b0;
-    end else begin
-      limited <= (limited & ~(write_status & reg_wdata[3])) | gain_limited;
-    end
-  end
-
   // Frame size capture
   logic [9:0]  frame_width;
   logic [9:0]  frame_height;
@@ -185,7 +172,7 @@
       ADDR_CTRL:          read_value[1:0] = {cfg_offset_en, cfg_pix_reset};
       ADDR_GAIN_LIMITS:   read_value = {7'd0, cfg_gain_max, 7'd0, cfg_gain_min};
       ADDR_SMOOTH:        read_value[2:0] = cfg_smooth;
-      ADDR_STATUS:        read_value[3:0] = {limited, status};
+      ADDR_STATUS:        read_value[2:0] = status;
       ADDR_FRAME_SIZE:    read_value = {6'd0, frame_height, 6'd0, frame_width};
       ADDR_LINE_PERIOD:   read_value[15:0] = line_period;
       ADDR_GAIN:          read_value[8:0] = gain;
