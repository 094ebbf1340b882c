diff -ru a/rtl/dec_solver.sv b/rtl/dec_solver.sv
--- a/rtl/dec_solver.sv
+++ b/rtl/dec_solver.sv
@@ -13,6 +13,7 @@
   input  logic [2:0]  smooth,
   output logic [8:0]  gain,
   output logic        done,
+  output logic        limited,
   input  logic        gate_test
 );
 
@@ -135,4 +136,8 @@
 
   assign done = (state == UPDATE);
 
+  // Revision 1.5: a field above 256 taken as 256 in the limit cycle, when
+  // the target loads from the same field values
+  assign limited = (state == LIMIT) & ((gain_min > 9'd256) | (gain_max > 9'd256));
+
 endmodule
diff -ru a/rtl/dec_unit.sv b/rtl/dec_unit.sv
--- a/rtl/dec_unit.sv
+++ b/rtl/dec_unit.sv
@@ -19,6 +19,7 @@
   output logic [31:0] frame_count,
   output logic        pixel_accept,
   output logic        active_cycle,
+  output logic        gain_limited,
   output logic        out_valid,
   output logic        out_first,
   output logic        out_last,
@@ -309,6 +310,7 @@
     .smooth    (cfg_smooth),
     .gain      (gain),
     .done      (solver_done),
+    .limited   (gain_limited),
     .gate_test (gate_test)
   );
 
diff -ru a/rtl/fsc_core.sv b/rtl/fsc_core.sv
--- a/rtl/fsc_core.sv
+++ b/rtl/fsc_core.sv
@@ -154,6 +154,7 @@
   logic [31:0] frame_count;
   logic        pixel_accept;
   logic        active_cycle;
+  logic        gain_limited;
 
   logic        dec_valid;
   logic        dec_first;
@@ -181,6 +182,7 @@
     .frame_count    (frame_count),
     .pixel_accept   (pixel_accept),
     .active_cycle   (active_cycle),
+    .gain_limited   (gain_limited),
     .out_valid      (dec_valid),
     .out_first      (dec_first),
     .out_last       (dec_last),
@@ -389,7 +391,8 @@
     .gain          (gain),
     .frame_count   (frame_count),
     .pixel_accept  (pixel_accept),
-    .active_cycle  (active_cycle)
+    .active_cycle  (active_cycle),
+    .gain_limited  (gain_limited)
   );
 
   // ==========================================================================
diff -ru a/rtl/regs_unit.sv b/rtl/regs_unit.sv
--- a/rtl/regs_unit.sv
+++ b/rtl/regs_unit.sv
@@ -23,7 +23,8 @@
   input  logic [8:0]  gain,
   input  logic [31:0] frame_count,
   input  logic        pixel_accept,
-  input  logic        active_cycle
+  input  logic        active_cycle,
+  input  logic        gain_limited
 );
 
   // Register addresses
@@ -40,7 +41,7 @@
   localparam logic [6:0] ADDR_COUNT_CLEAR   = 7'h0A;
   localparam logic [6:0] ADDR_FRAME_COUNT   = 7'h0B;
 
-  localparam logic [31:0] CHIP_ID = 32'h4D53_4602;
+  localparam logic [31:0] CHIP_ID = 32'h4D53_4603;
 
   // Pixel-domain synchronizers
   logic [2:0] event_sync;
@@ -123,6 +124,19 @@
     end
   end
 
+  // Revision 1.5: LIMITED, set by a solver run that took a field above 256
+  // as 256, cleared by writing 1; a set beats a clear in the same cycle.
+  // Only the core-domain reset clears it.
+  logic limited;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      limited <= 1'b0;
+    end else begin
+      limited <= (limited & ~(write_status & reg_wdata[3])) | gain_limited;
+    end
+  end
+
   // Frame size capture
   logic [9:0]  frame_width;
   logic [9:0]  frame_height;
@@ -171,7 +185,7 @@
       ADDR_CTRL:          read_value[1:0] = {cfg_offset_en, cfg_pix_reset};
       ADDR_GAIN_LIMITS:   read_value = {7'd0, cfg_gain_max, 7'd0, cfg_gain_min};
       ADDR_SMOOTH:        read_value[2:0] = cfg_smooth;
-      ADDR_STATUS:        read_value[2:0] = status;
+      ADDR_STATUS:        read_value[3:0] = {limited, status};
       ADDR_FRAME_SIZE:    read_value = {6'd0, frame_height, 6'd0, frame_width};
       ADDR_LINE_PERIOD:   read_value[15:0] = line_period;
       ADDR_GAIN:          read_value[8:0] = gain;
diff -ru a/rtl/tap_revision.sv b/rtl/tap_revision.sv
--- a/rtl/tap_revision.sv
+++ b/rtl/tap_revision.sv
@@ -7,7 +7,7 @@
 // that one connection to the other cell of its pair. The cells are kit
 // cells, so synthesis cannot fold the constant into the TAP's logic, and
 // the wrapper is kept, so the cells stay in pairs with these names.
-// Revision 1.4: version 0x4 (0100).
+// Revision 1.5: version 0x5 (0101), bit 0 moved to its tie-high.
 
 module tap_revision (
   output logic [3:0] version
@@ -25,8 +25,8 @@
   sg13g2_tiehi u_bit1_hi (.L_HI ());
   sg13g2_tielo u_bit1_lo (.L_LO (version[1]));
 
-  // Bit 0: low
-  sg13g2_tiehi u_bit0_hi (.L_HI ());
-  sg13g2_tielo u_bit0_lo (.L_LO (version[0]));
+  // Bit 0: high
+  sg13g2_tiehi u_bit0_hi (.L_HI (version[0]));
+  sg13g2_tielo u_bit0_lo (.L_LO ());
 
 endmodule
