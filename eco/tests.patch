--- a/model/fsc_model_pkg.sv
+++ b/model/fsc_model_pkg.sv
@@ -13,6 +13,7 @@
   localparam int LANES          = 4;
   localparam int PLANES         = 6;
   localparam int OFFSET_DEFAULT = 2;
+  localparam int GAIN_UNITY     = 256;
 
   // Register map
   localparam logic [6:0] ADDR_ID            = 7'h00;
@@ -28,7 +29,7 @@
   localparam logic [6:0] ADDR_COUNT_CLEAR   = 7'h0A;
   localparam logic [6:0] ADDR_FRAME_COUNT   = 7'h0B;
 
-  localparam logic [31:0] ID_VALUE          = 32'h4D53_4601;
+  localparam logic [31:0] ID_VALUE          = 32'h4D53_4602;
   localparam logic [31:0] CTRL_RESET        = 32'h0000_0002;
   localparam logic [31:0] CTRL_MASK         = 32'h0000_0003;
   localparam logic [31:0] GAIN_LIMITS_RESET = 32'h0100_0000;
@@ -45,7 +46,7 @@
   localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
   localparam logic [3:0]  IR_BYPASS       = 4'b1111;
   localparam logic [3:0]  IR_CAPTURE      = 4'b0001;
-  localparam logic [31:0] IDCODE_VALUE    = 32'h24D5_3001;
+  localparam logic [31:0] IDCODE_VALUE    = 32'h34D5_3001;
   localparam int          MBIST_DONE      = 0;
   localparam int          BSR_LENGTH      = 55;
 
@@ -87,19 +88,24 @@
   // Gain solver
   // ==========================================================================
 
+  // Each limit above unity counts as unity before the two are compared
   function automatic int solve_gain(int gain, longint sum_min, longint sum_max,
                                     int gain_min, int gain_max, int smooth);
     longint target;
+    int     low;
+    int     high;
     int     step;
     if (sum_max == 0) begin
       return gain;
     end
+    low    = (gain_min > GAIN_UNITY) ? GAIN_UNITY : gain_min;
+    high   = (gain_max > GAIN_UNITY) ? GAIN_UNITY : gain_max;
     target = (longint'(256) * sum_min) / sum_max;
-    if (target < longint'(gain_min)) begin
-      target = longint'(gain_min);
+    if (target < longint'(low)) begin
+      target = longint'(low);
     end
-    if (target > longint'(gain_max)) begin
-      target = longint'(gain_max);
+    if (target > longint'(high)) begin
+      target = longint'(high);
     end
     step = (int'(target) - gain) >>> smooth;
     return gain + step;
--- a/tb/monsaraz_tb.sv
+++ b/tb/monsaraz_tb.sv
@@ -842,6 +842,11 @@
       8: begin
         return 24'hFFFFFF;
       end
+      // Bright greys, whose minimum and maximum are equal
+      9: begin
+        base = 255 - (x * 7 + y * 13) % 96;
+        return {8'(base), 8'(base), 8'(base)};
+      end
       // Saturated columns let the errors build up from line to line
       default: begin
         return saturated[(x / 2) % 10];
@@ -1632,7 +1637,7 @@
 
   // GAIN_MIN at 256 and no smoothing give the full gain from the second
   // frame on, so that white pixels fill the white subfield alone
-  task automatic run_saturation();
+  task automatic saturated_subfields();
     reg_write(ADDR_GAIN_LIMITS, {7'd0, 9'd256, 7'd0, 9'd256});
     reg_write(ADDR_SMOOTH, 32'd0);
     video_frame(1, 64, 8, 2);
@@ -1644,6 +1649,119 @@
   endtask
 
   // ------------------------------------------------------------------------
+  // Gain limits above unity
+  // ------------------------------------------------------------------------
+
+  localparam int STYLE_FLAT  = 4;
+  localparam int STYLE_GREY  = 9;
+  localparam int RANGE_LINES = 2;
+  localparam int RANGE_WIDTH = 64;
+
+  int    range_headers = 0;
+  string range_gains   = "";
+
+  task automatic write_limits(input int gain_min, input int gain_max);
+    logic [31:0] limits;
+    limits = {7'd0, 9'(gain_max), 7'd0, 9'(gain_min)};
+    reg_write(ADDR_GAIN_LIMITS, limits);
+    reg_check(ADDR_GAIN_LIMITS, limits, $sformatf("GAIN_LIMITS written as %0d, %0d", gain_min, gain_max));
+  endtask
+
+  // GAIN is read after the frame start and before the first line, and is
+  // compared with the model as soon as the model takes the frame's gain at
+  // the first header, so that a wrong gain is reported ahead of the beats
+  // decomposed with it. The read samples GAIN about 1 us after the frame
+  // start, long after the solver's 24 cycles.
+  task automatic range_frame(input int style, input string when);
+    logic [31:0] gain;
+    int          first_header;
+    video_frame_start();
+    reg_read(ADDR_GAIN, gain);
+    range_gains = $sformatf("%s %0d", range_gains, gain);
+    if (gain > 32'(GAIN_UNITY)) begin
+      fail($sformatf("%s: GAIN %0d is above %0d", when, gain, GAIN_UNITY));
+    end
+
+    first_header  = range_headers + 1;
+    range_headers = range_headers + RANGE_LINES;
+    fork
+      begin
+        for (int y = 0; y < RANGE_LINES; y++) begin
+          video_line(RANGE_WIDTH, 16, style);
+        end
+      end
+      begin
+        wait_headers(first_header);
+        if (gain !== 32'(sb.model.gain)) begin
+          fail($sformatf("%s: GAIN %0d, expected %0d", when, gain, sb.model.gain));
+        end
+      end
+    join
+  endtask
+
+  // After a grey frame the quotient is at unity, after flat colours it is
+  // 81 and the target comes from GAIN_MIN. A gain that rises with SMOOTH 2
+  // stops up to 3 short of unity, where a quarter of the step rounds to 0,
+  // so one frame without smoothing lifts it to unity before it is held.
+  task automatic range_case(input int gain_min, input int gain_max, input int smooth);
+    string name;
+    name = $sformatf("GAIN_MIN %0d, GAIN_MAX %0d, SMOOTH %0d", gain_min, gain_max, smooth);
+    range_gains = "";
+    write_limits(gain_min, gain_max);
+    reg_write(ADDR_SMOOTH, 32'(smooth));
+    range_frame(STYLE_GREY, {name, ", grey frame after flat colours"});
+    range_frame(STYLE_FLAT, {name, ", flat colours after greys"});
+    range_frame(STYLE_GREY, {name, ", second grey frame"});
+
+    if (smooth != 0) begin
+      reg_write(ADDR_SMOOTH, 32'd0);
+      range_frame(STYLE_FLAT, {name, ", one frame at SMOOTH 0"});
+      reg_write(ADDR_SMOOTH, 32'(smooth));
+      range_frame(STYLE_GREY, {name, ", grey frame held at unity"});
+      range_frame(STYLE_FLAT, {name, ", flat colours held at unity"});
+    end
+
+    // Back within range
+    write_limits(0, 256);
+    range_frame(STYLE_FLAT, {name, ", first frame with limits 0 and 256"});
+    range_frame(STYLE_FLAT, {name, ", second frame with limits 0 and 256"});
+    $display("%s: GAIN read%s", name, range_gains);
+  endtask
+
+  task automatic gain_range();
+    int pairs[4][2];
+    pairs = '{'{257, 257}, '{384, 511}, '{511, 384}, '{300, 280}};
+    range_headers = sb.headers_seen;
+
+    write_limits(0, 256);
+    reg_write(ADDR_SMOOTH, 32'd0);
+    range_frame(STYLE_FLAT, "gain range, first frame");
+    range_frame(STYLE_FLAT, "gain range, second frame");
+
+    foreach (pairs[i]) begin
+      range_case(pairs[i][0], pairs[i][1], 0);
+    end
+    foreach (pairs[i]) begin
+      range_case(pairs[i][0], pairs[i][1], 2);
+    end
+    wait_drained();
+    check_model_registers("gain range");
+
+    reg_check(ADDR_ID, ID_VALUE, "ID after the gain range");
+    tap_instruction(IR_IDCODE);
+    check_idcode("after the gain range");
+  endtask
+
+  task automatic run_saturation();
+    if (run_part("subfields")) begin
+      saturated_subfields();
+    end
+    if (run_part("gain_range")) begin
+      gain_range();
+    end
+  endtask
+
+  // ------------------------------------------------------------------------
   // SPI register access
   // ------------------------------------------------------------------------
 
@@ -2443,12 +2561,13 @@
     void'($value$plusargs("seed=%d", seed));
     void'($urandom(seed));
     case (test_name)
-      "sizes":  limit = 2.5e6;
-      "tap":    limit = 0.3e6;
-      "sample": limit = 0.8e6;
-      "extest": limit = 1.5e6;
-      "ready":  limit = 0.6e6;
-      default:  limit = 1.2e6;
+      "sizes":      limit = 2.5e6;
+      "saturation": limit = 2.5e6;
+      "tap":        limit = 0.3e6;
+      "sample":     limit = 0.8e6;
+      "extest":     limit = 1.5e6;
+      "ready":      limit = 0.6e6;
+      default:      limit = 1.2e6;
     endcase
     fork
       begin
--- a/tests/cases/tap_scan.seq
+++ b/tests/cases/tap_scan.seq
@@ -16,7 +16,7 @@
 1 0 z
 0 0 z
 
-# IDCODE, captured after the reset, 0x24D5_3001 least significant bit first
+# IDCODE, captured after the reset, 0x34D5_3001 least significant bit first
 1 0 z     # Select-DR-Scan
 0 0 z     # Capture-DR
 0 0 z     # Shift-DR
@@ -48,7 +48,7 @@
 0 0 0     # bit 25
 0 0 1     # bit 26
 0 0 0     # bit 27
-0 0 0     # bit 28
+0 0 1     # bit 28
 0 0 1     # bit 29
 0 0 0     # bit 30
 1 0 0     # bit 31, Exit1-DR
--- a/tests/cases/tap_bist.seq
+++ b/tests/cases/tap_bist.seq
@@ -14,7 +14,7 @@
 1 0 z
 0 0 z
 
-# IDCODE, captured after the reset, 0x24D5_3001 least significant bit first
+# IDCODE, captured after the reset, 0x34D5_3001 least significant bit first
 1 0 z     # Select-DR-Scan
 0 0 z     # Capture-DR
 0 0 z     # Shift-DR
@@ -46,7 +46,7 @@
 0 0 0     # bit 25
 0 0 1     # bit 26
 0 0 0     # bit 27
-0 0 0     # bit 28
+0 0 1     # bit 28
 0 0 1     # bit 29
 0 0 0     # bit 30
 1 0 0     # bit 31, Exit1-DR
