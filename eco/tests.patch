--- a/model/fsc_model_pkg.sv
+++ b/model/fsc_model_pkg.sv
@@ -29,7 +29,7 @@
   localparam logic [6:0] ADDR_COUNT_CLEAR   = 7'h0A;
   localparam logic [6:0] ADDR_FRAME_COUNT   = 7'h0B;
 
-  localparam logic [31:0] ID_VALUE          = 32'h4D53_4602;
+  localparam logic [31:0] ID_VALUE          = 32'h4D53_4603;
   localparam logic [31:0] CTRL_RESET        = 32'h0000_0002;
   localparam logic [31:0] CTRL_MASK         = 32'h0000_0003;
   localparam logic [31:0] GAIN_LIMITS_RESET = 32'h0100_0000;
@@ -37,6 +37,7 @@
   localparam logic [31:0] SMOOTH_RESET      = 32'h0000_0002;
   localparam logic [31:0] SMOOTH_MASK       = 32'h0000_0007;
   localparam int          CTRL_OFFSET_EN    = 1;
+  localparam int          STATUS_LIMITED    = 3;
 
   // TAP instructions and data registers
   localparam logic [3:0]  IR_EXTEST       = 4'b0000;
@@ -46,7 +47,7 @@
   localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
   localparam logic [3:0]  IR_BYPASS       = 4'b1111;
   localparam logic [3:0]  IR_CAPTURE      = 4'b0001;
-  localparam logic [31:0] IDCODE_VALUE    = 32'h44D5_3001;
+  localparam logic [31:0] IDCODE_VALUE    = 32'h54D5_3001;
   localparam int          MBIST_DONE      = 0;
   localparam int          BSR_LENGTH      = 55;
 
@@ -111,6 +112,12 @@
     return gain + step;
   endfunction
 
+  // Revision 1.5: a run that takes either limit above unity as unity sets
+  // STATUS.LIMITED, whatever the sums, a run with S_max at 0 included
+  function automatic bit gain_limited(int gain_min, int gain_max);
+    return (gain_min > GAIN_UNITY) || (gain_max > GAIN_UNITY);
+  endfunction
+
   // ==========================================================================
   // Threshold offset
   // ==========================================================================
@@ -343,6 +350,7 @@
     bit     top_pending;
     int     above_width;
     int     above_error[LANES][MAX_WIDTH];
+    bit     limited;
 
     function new();
       reset();
@@ -356,11 +364,13 @@
       offset_en   = 1'b1;
       top_pending = 1'b1;
       above_width = 0;
+      limited     = 1'b0;
     endfunction
 
     // Solver run and offset sampling at a frame start marker
     function void frame_start(bit offset_en_cfg, int gain_min, int gain_max, int smooth);
       gain        = solve_gain(gain, sum_min, sum_max, gain_min, gain_max, smooth);
+      limited     = limited | gain_limited(gain_min, gain_max);
       sum_min     = 0;
       sum_max     = 0;
       frame_count = frame_count + 1;
--- a/tb/fsc_scoreboard_pkg.sv
+++ b/tb/fsc_scoreboard_pkg.sv
@@ -226,6 +226,22 @@
       end
     endfunction
 
+    // The limits that the solver run of the last frame begun used, where a
+    // write to GAIN_LIMITS landed around that run
+    function void run_limits(int gain_min, int gain_max);
+      if (frames.size() > 0) begin
+        frames[frames.size()-1].gain_min = gain_min;
+        frames[frames.size()-1].gain_max = gain_max;
+      end
+    endfunction
+
+    // A write of 1 to STATUS.LIMITED that lands after the solver run of
+    // every frame begun, between frames only
+    function void limited_cleared();
+      settle();
+      model.limited = 1'b0;
+    endfunction
+
     // Bring the model up to the last frame begun, between frames only
     function void settle();
       if (frames.size() == 0) begin
--- a/tb/monsaraz_tb.sv
+++ b/tb/monsaraz_tb.sv
@@ -1018,12 +1018,12 @@
   endtask
 
   // Idle means no line owed and the port quiet for a while
-  task automatic wait_drained(input realtime limit = 300.0e3);
+  task automatic wait_drained(input realtime limit = 300.0e3, input int quiet_cycles = 2000);
     realtime start;
     int      quiet;
     start = $realtime;
     quiet = 0;
-    while (quiet < 2000) begin
+    while (quiet < quiet_cycles) begin
       @(posedge clk_core);
       if (sb.pending_lines() == 0 && !sb.in_line() && bp_valid !== 1'b1) begin
         quiet = quiet + 1;
@@ -1082,10 +1082,20 @@
     end
   endtask
 
+  // STATUS.LIMITED, the other bits not compared
+  task automatic check_limited(input bit expected, input string when);
+    logic [31:0] status;
+    reg_read(ADDR_STATUS, status);
+    if (status[STATUS_LIMITED] !== expected) begin
+      fail($sformatf("%s: STATUS %08h, LIMITED expected %0d", when, status, expected));
+    end
+  endtask
+
   task automatic check_model_registers(input string when);
     sb.settle();
     reg_check(ADDR_GAIN, 32'(sb.model.gain), {when, ": GAIN"});
     reg_check(ADDR_FRAME_COUNT, 32'(sb.model.frame_count), {when, ": FRAME_COUNT"});
+    check_limited(sb.model.limited, {when, ": STATUS.LIMITED"});
   endtask
 
   task automatic finish_run();
@@ -1752,6 +1762,469 @@
     check_idcode("after the gain range");
   endtask
 
+  // ------------------------------------------------------------------------
+  // STATUS.LIMITED, revision 1.5
+  // ------------------------------------------------------------------------
+
+  localparam int          LIMITED_WIDTH = 16;
+  localparam logic [31:0] LIMITED_CLEAR = 32'(1) << STATUS_LIMITED;
+
+  // A write of 1 to LIMITED alone between frames, after which it reads 0;
+  // where it is not read, the next check of the model's registers reads it
+  task automatic clear_limited(input string when, input bit read_back = 1'b1);
+    reg_write(ADDR_STATUS, LIMITED_CLEAR);
+    sb.limited_cleared();
+    if (read_back) begin
+      check_limited(1'b0, {when, ", LIMITED written with 1"});
+    end
+  endtask
+
+  // One frame of one flat line: its frame start runs the solver on the
+  // line of the frame before, and its line gives the next run a quotient
+  // of 81
+  task automatic limited_frame();
+    video_frame(1, LIMITED_WIDTH, 8, STYLE_FLAT);
+    wait_drained(300.0e3, 200);
+  endtask
+
+  // One run with the given limits from LIMITED at 0
+  task automatic limited_case(input int gain_min, input int gain_max);
+    string name;
+    name = $sformatf("GAIN_MIN %0d, GAIN_MAX %0d", gain_min, gain_max);
+    reg_write(ADDR_GAIN_LIMITS, {7'd0, 9'(gain_max), 7'd0, 9'(gain_min)});
+    limited_frame();
+    check_model_registers(name);
+    if (sb.model.limited != gain_limited(gain_min, gain_max)) begin
+      fail($sformatf("%s: the model's LIMITED is %0d", name, sb.model.limited));
+    end
+    clear_limited(name, 1'b0);
+  endtask
+
+  // Each field above 256 alone and both, 257 at either field, and pairs
+  // at or below 256 in either order, which never set it; LIMITED is set
+  // by a run alone, holds through runs within the limits and writes of 0
+  // and of 1 to the other bits, and a run with S_max at 0 sets it
+  task automatic limited_rules();
+    int pairs[9][2];
+    pairs = '{'{300, 200}, '{257, 100}, '{100, 400}, '{50, 257}, '{511, 511},
+              '{100, 50}, '{256, 256}, '{256, 0}, '{0, 256}};
+
+    reg_write(ADDR_SMOOTH, 32'd0);
+    write_limits(0, 256);
+    limited_frame();
+    check_model_registers("LIMITED at the start");
+    clear_limited("LIMITED at the start");
+    reg_check(ADDR_STATUS, 32'h0, "STATUS at the start of the LIMITED cases");
+
+    write_limits(300, 256);
+    wait_core(200);
+    check_limited(1'b0, "GAIN_LIMITS at 300, 256 before a solver run");
+    limited_frame();
+    check_model_registers("first run with GAIN_MIN 300, GAIN_MAX 256");
+    write_limits(0, 256);
+    limited_frame();
+    check_model_registers("a run within the limits after LIMITED was set");
+    reg_write(ADDR_STATUS, 32'h0);
+    check_limited(1'b1, "STATUS written with 0");
+    reg_write(ADDR_STATUS, ~LIMITED_CLEAR);
+    check_limited(1'b1, "STATUS written with 1 in every other bit");
+    clear_limited("LIMITED after a run within the limits");
+    reg_check(ADDR_STATUS, 32'h0, "STATUS after clearing LIMITED");
+
+    foreach (pairs[i]) begin
+      limited_case(pairs[i][0], pairs[i][1]);
+    end
+
+    // A frame without lines, then a run on its sums of 0
+    video_frame_start();
+    write_limits(384, 256);
+    video_frame_start();
+    wait_core(400);
+    check_model_registers("a run with S_max at 0 and GAIN_MIN 384");
+    write_limits(0, 256);
+    limited_frame();
+    check_model_registers("a run within the limits after one with S_max at 0");
+    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
+    sb.limited_cleared();
+    reg_check(ADDR_STATUS, 32'h0, "STATUS written with all ones");
+  endtask
+
+  // rst_n clears LIMITED; trst_n and CTRL.PIX_RESET leave it. Each comes
+  // in mid-traffic with LIMITED set and limits that set nothing more, and
+  // a register access follows in the first cycle in which the reset
+  // allows one.
+  task automatic limited_resets();
+    // LIMITED set, then limits within 256
+    write_limits(300, 256);
+    limited_frame();
+    write_limits(0, 256);
+    check_model_registers("LIMITED set before the resets");
+
+    // trst_n
+    fork
+      video_frame(3, 480, 40, 1);
+      begin
+        wait_video(1, 100);
+        pulse_trst_n();
+        check_idcode("on the first edge after trst_n with LIMITED set");
+        check_limited(1'b1, "at once after trst_n in mid-traffic");
+      end
+    join
+    wait_drained(300.0e3, 200);
+    check_model_registers("after trst_n in mid-traffic");
+
+    // CTRL.PIX_RESET: the open line goes, finished lines drain
+    fork
+      video_frame(4, 480, 40, 2);
+      begin
+        wait_video(1, 100);
+        fork
+          reg_write(ADDR_CTRL, 32'h3);
+          begin
+            @(spi_write_taken);
+            sb.mark_lossy(1);
+            video_record = 1'b0;
+          end
+        join
+        check_limited(1'b1, "in CTRL.PIX_RESET");
+        video_abort = 1'b1;
+      end
+    join
+    video_abort = 1'b0;
+    fork
+      begin
+        reg_write(ADDR_CTRL, 32'h2);
+        check_limited(1'b1, "in the first access after CTRL.PIX_RESET");
+      end
+      begin
+        @(spi_write_taken);
+        repeat (4) @(posedge clk_core);
+        video_inside_reset();
+      end
+      begin
+        @(spi_write_taken);
+        repeat (4) @(posedge clk_core);
+        repeat (3) @(posedge vid_clk);
+        #(VIDEO_DELAY);
+        video_frame(2, 480, 8, 0, 0);
+      end
+    join
+    wait_drained(300.0e3, 200);
+    check_model_registers("after CTRL.PIX_RESET in mid-traffic");
+
+    // rst_n, with STATUS read in the first cycle after it
+    fork
+      video_frame(3, 480, 40, 1);
+      begin
+        wait_video(1, 200);
+        pulse_rst_n();
+      end
+    join
+    fork
+      begin
+        repeat (3) @(posedge clk_core);
+        #1;
+        reg_check(ADDR_STATUS, 32'h0, "STATUS in the first cycle after rst_n with LIMITED set");
+        reg_check(ADDR_GAIN_LIMITS, GAIN_LIMITS_RESET, "GAIN_LIMITS after rst_n");
+      end
+      begin
+        video_inside_reset();
+        video_abort = 1'b0;
+        video_frame(2, 480, 8, 2, 0);
+      end
+    join
+    wait_drained(300.0e3, 200);
+    check_model_registers("after rst_n in mid-traffic");
+  endtask
+
+  // ------------------------------------------------------------------------
+  // Writes that land around the limit cycle
+  // ------------------------------------------------------------------------
+
+  // The bench sees the chip at its pins alone, so it finds the limit cycle
+  // from the pins. Each run below starts at a pixel clock edge at the same
+  // phase to the core clock, so that its frame start marker reaches the
+  // solver in the same core cycle counted from the core edge after that
+  // pixel clock edge (sweep_edge), and the last rising spi_sck edge of a
+  // write falls k and a half core cycles after sweep_edge. A GAIN_LIMITS
+  // write is used by the run up to some k, k_used, and not beyond it,
+  // which GAIN shows, so that the write of k_used + 1 lands in the limit
+  // cycle and that of k_used + 2 in the cycle after it. A write of STATUS
+  // takes its strobe from the same spi_sck edge, and lands in the same
+  // cycles.
+
+  realtime core_rise_time = 0.0;
+  real     sweep_tc       = 0.0;
+  real     sweep_phase    = 0.0;
+  real     sweep_window   = 0.0;
+  realtime sweep_edge     = 0.0;
+  bit      sweep_edge_set = 1'b0;
+
+  always @(posedge clk_core) begin
+    core_rise_time = $realtime;
+  end
+
+  // Distance from a pixel clock edge to the nearest core edge, given the
+  // time from that pixel clock edge to the next core edge
+  function automatic real edge_distance(input real phase, input real period);
+    real wrapped;
+    wrapped = phase - period * $floor(phase / period);
+    return (wrapped < period - wrapped) ? wrapped : period - wrapped;
+  endfunction
+
+  // The phase that keeps the pixel clock edges from 2 before to 16 after
+  // the frame start furthest from any core edge, and a window a quarter of
+  // that distance wide on each side
+  task automatic choose_phase();
+    realtime start;
+    real     phase;
+    real     score;
+    real     distance;
+    real     best;
+    @(posedge clk_core);
+    start = $realtime;
+    repeat (1000) @(posedge clk_core);
+    sweep_tc = ($realtime - start) / 1000.0;
+    best     = -1.0;
+    for (int i = 0; i < 1000; i++) begin
+      phase = sweep_tc * (real'(i) + 0.5) / 1000.0;
+      score = sweep_tc;
+      for (int j = -2; j <= 16; j++) begin
+        distance = edge_distance(phase - real'(j) * PIX_PERIOD, sweep_tc);
+        score    = (distance < score) ? distance : score;
+      end
+      if (score > best) begin
+        best        = score;
+        sweep_phase = phase;
+      end
+    end
+    sweep_window = best / 4.0;
+    $display("limit cycle runs: core period %0.4f ns, phase %0.3f ns, window %0.3f ns",
+             sweep_tc, sweep_phase, sweep_window);
+  endtask
+
+  // A frame start at a pixel clock edge of the chosen phase
+  task automatic aligned_frame_start();
+    realtime next_core;
+    real     offset;
+    int      edges;
+    edges = 0;
+    forever begin
+      @(posedge vid_clk);
+      next_core = core_rise_time + sweep_tc;
+      offset    = next_core - $realtime - sweep_phase;
+      if ((offset < 0.0 ? -offset : offset) <= sweep_window) begin
+        break;
+      end
+      edges = edges + 1;
+      if (edges > 20000) begin
+        fail("no pixel clock edge at the chosen phase to the core clock");
+        break;
+      end
+    end
+    sweep_edge     = next_core;
+    sweep_edge_set = 1'b1;
+    #(VIDEO_DELAY);
+    line_just_end = 1'b0;
+    vid_vsync = 1'b1;
+    video_tick();
+    sb.frame_begin(cfg_offset_en, cfg_gain_min, cfg_gain_max, cfg_smooth);
+    video_line_no = 0;
+    video_record  = 1'b1;
+    video_tick();
+    vid_vsync = 1'b0;
+    video_blank(8);
+  endtask
+
+  // A write held before the rising spi_sck edge of its last bit, which
+  // spi_write_last then gives at once
+  task automatic spi_write_first(input logic [6:0] address, input logic [31:0] data);
+    logic [39:0] frame;
+    frame    = {1'b0, address, data};
+    spi_cs_n = 1'b0;
+    #(SPI_LEAD);
+    for (int i = 0; i < 39; i++) begin
+      spi_mosi = frame[39-i];
+      #(SPI_HALF);
+      spi_sck = 1'b1;
+      #(SPI_HALF);
+      spi_sck = 1'b0;
+    end
+    spi_mosi = frame[0];
+    #(SPI_HALF);
+  endtask
+
+  task automatic spi_write_last();
+    spi_sck = 1'b1;
+    #(SPI_HALF);
+    spi_sck = 1'b0;
+    #(SPI_LEAD);
+    spi_cs_n = 1'b1;
+    spi_mosi = 1'b0;
+    #(SPI_GAP);
+  endtask
+
+  // One run from an aligned frame start with a write whose last rising
+  // spi_sck edge falls k and a half core cycles after sweep_edge; GAIN and
+  // STATUS are read after the run
+  task automatic swept_run(input logic [6:0] address, input logic [31:0] data, input int k,
+                           output logic [31:0] gain, output logic [31:0] status);
+    spi_write_first(address, data);
+    sweep_edge_set = 1'b0;
+    fork
+      aligned_frame_start();
+      begin
+        wait (sweep_edge_set);
+        #(sweep_edge + (real'(k) + 0.5) * sweep_tc - $realtime);
+        spi_write_last();
+      end
+    join
+    reg_read(ADDR_GAIN, gain);
+    reg_read(ADDR_STATUS, status);
+  endtask
+
+  // The next run's line, and LIMITED at 0 again
+  task automatic swept_run_end(input string name);
+    video_line(LIMITED_WIDTH, 8, STYLE_FLAT);
+    wait_drained(300.0e3, 200);
+    sb.settle();
+    if (sb.model.limited) begin
+      clear_limited(name, 1'b0);
+    end
+  endtask
+
+  // A GAIN_LIMITS write at k over the old limits, from LIMITED at 0. GAIN tells which limits the run used, and LIMITED must follow
+  // those limits alone.
+  task automatic limits_point(input int k, input int old_min, input int old_max,
+                              input int new_min, input int new_max, output bit used_new);
+    logic [31:0] gain;
+    logic [31:0] status;
+    int          gain_old;
+    int          gain_new;
+    bit          expected;
+    string       name;
+    name = $sformatf("GAIN_LIMITS %0d, %0d written over %0d, %0d at k = %0d",
+                     new_min, new_max, old_min, old_max, k);
+    reg_write(ADDR_GAIN_LIMITS, {7'd0, 9'(old_max), 7'd0, 9'(old_min)});
+    sb.settle();
+    gain_old = solve_gain(sb.model.gain, sb.model.sum_min, sb.model.sum_max, old_min, old_max, cfg_smooth);
+    gain_new = solve_gain(sb.model.gain, sb.model.sum_min, sb.model.sum_max, new_min, new_max, cfg_smooth);
+    if (gain_old == gain_new) begin
+      fail($sformatf("%s: both give GAIN %0d", name, gain_old));
+    end
+    swept_run(ADDR_GAIN_LIMITS, {7'd0, 9'(new_max), 7'd0, 9'(new_min)}, k, gain, status);
+    used_new = (gain == 32'(gain_new));
+    if (!used_new && gain != 32'(gain_old)) begin
+      fail($sformatf("%s: GAIN %0d, expected %0d or %0d", name, gain, gain_old, gain_new));
+    end
+    expected = used_new ? gain_limited(new_min, new_max) : gain_limited(old_min, old_max);
+    if (status[STATUS_LIMITED] !== expected) begin
+      fail($sformatf("%s: the run used the %s limits (GAIN %0d), LIMITED reads %b", name,
+                     used_new ? "new" : "old", gain, status[STATUS_LIMITED]));
+    end
+    cfg_gain_min = new_min;
+    cfg_gain_max = new_max;
+    sb.run_limits(used_new ? new_min : old_min, used_new ? new_max : old_max);
+    swept_run_end(name);
+  endtask
+
+  // A write of 1 to LIMITED at k in a run that sets it
+  task automatic status_point(input int k, input bit expected);
+    logic [31:0] gain;
+    logic [31:0] status;
+    string       name;
+    name = $sformatf("LIMITED written with 1 at k = %0d", k);
+    swept_run(ADDR_STATUS, LIMITED_CLEAR, k, gain, status);
+    if (status[STATUS_LIMITED] !== expected) begin
+      fail($sformatf("%s: LIMITED reads %b after the run, expected %0d", name,
+                     status[STATUS_LIMITED], expected));
+    end
+    video_line(LIMITED_WIDTH, 8, STYLE_FLAT);
+    wait_drained(300.0e3, 200);
+    sb.settle();
+    sb.model.limited = expected;
+    check_model_registers(name);
+  endtask
+
+  task automatic limited_timing();
+    int lo;
+    int hi;
+    int mid;
+    bit used_new;
+
+    choose_phase();
+    write_limits(0, 256);
+    reg_write(ADDR_SMOOTH, 32'd0);
+    limited_frame();
+    sb.settle();
+    if (sb.model.limited) begin
+      clear_limited("before the limit cycle runs");
+    end
+
+    // k_used, with GAIN_MIN 300 written over limits that set nothing
+    lo = 0;
+    hi = 96;
+    limits_point(lo, 0, 256, 300, 256, used_new);
+    if (!used_new) begin
+      fail($sformatf("a GAIN_LIMITS write at k = %0d was not used by the run", lo));
+    end
+    limits_point(hi, 0, 256, 300, 256, used_new);
+    if (used_new) begin
+      fail($sformatf("a GAIN_LIMITS write at k = %0d was used by the run", hi));
+    end
+    while (hi - lo > 1) begin
+      mid = (lo + hi) / 2;
+      limits_point(mid, 0, 256, 300, 256, used_new);
+      if (used_new) begin
+        lo = mid;
+      end else begin
+        hi = mid;
+      end
+    end
+    $display("limit cycle runs: GAIN_LIMITS writes used up to k = %0d", lo);
+
+    // The write in the cycle after the limit cycle
+    limits_point(lo + 2, 0, 256, 300, 256, used_new);
+    if (used_new) begin
+      fail($sformatf("a GAIN_LIMITS write at k = %0d was used by the run", lo + 2));
+    end
+
+    // Limits that set LIMITED, overwritten by limits that do not, in the
+    // last cycle before the limit cycle, in it and in the cycle after it
+    for (int k = lo; k <= lo + 2; k++) begin
+      limits_point(k, 300, 256, 0, 256, used_new);
+      if (used_new != (k == lo)) begin
+        fail($sformatf("a GAIN_LIMITS write at k = %0d was %0sused by the run", k, used_new ? "" : "not "));
+      end
+    end
+    limits_point(lo + 1, 100, 400, 100, 50, used_new);
+    if (used_new) begin
+      fail($sformatf("a GAIN_LIMITS write at k = %0d was used by the run", lo + 1));
+    end
+
+    // A write of 1 to LIMITED before the set, in its cycle and after it
+    write_limits(300, 256);
+    limited_frame();
+    check_model_registers("before the writes of 1 to LIMITED");
+    status_point(lo + 2, 1'b0);
+    status_point(lo + 1, 1'b1);
+    status_point(lo, 1'b1);
+    status_point(lo + 3, 1'b0);
+    write_limits(0, 256);
+    limited_frame();
+    check_model_registers("after the limit cycle runs");
+    clear_limited("after the limit cycle runs");
+  endtask
+
+  task automatic limited_status();
+    limited_rules();
+    limited_timing();
+    limited_resets();
+    reg_check(ADDR_ID, ID_VALUE, "ID after the LIMITED runs");
+    tap_instruction(IR_IDCODE);
+    check_idcode("after the LIMITED runs");
+  endtask
+
   task automatic run_saturation();
     if (run_part("subfields")) begin
       saturated_subfields();
@@ -1759,6 +2232,9 @@
     if (run_part("gain_range")) begin
       gain_range();
     end
+    if (run_part("limited")) begin
+      limited_status();
+    end
   endtask
 
   // ------------------------------------------------------------------------
@@ -2562,7 +3038,7 @@
     void'($urandom(seed));
     case (test_name)
       "sizes":      limit = 2.5e6;
-      "saturation": limit = 2.5e6;
+      "saturation": limit = 4.0e6;
       "tap":        limit = 0.3e6;
       "sample":     limit = 0.8e6;
       "extest":     limit = 1.5e6;
--- a/tests/cases/tap_bist.seq
+++ b/tests/cases/tap_bist.seq
@@ -14,7 +14,7 @@
 1 0 z
 0 0 z
 
-# IDCODE, captured after the reset, 0x44D5_3001 least significant bit first
+# IDCODE, captured after the reset, 0x54D5_3001 least significant bit first
 1 0 z     # Select-DR-Scan
 0 0 z     # Capture-DR
 0 0 z     # Shift-DR
@@ -46,7 +46,7 @@
 0 0 0     # bit 25
 0 0 1     # bit 26
 0 0 0     # bit 27
-0 0 0     # bit 28
+0 0 1     # bit 28
 0 0 0     # bit 29
 0 0 1     # bit 30
 1 0 0     # bit 31, Exit1-DR
--- a/tests/cases/tap_scan.seq
+++ b/tests/cases/tap_scan.seq
@@ -16,7 +16,7 @@
 1 0 z
 0 0 z
 
-# IDCODE, captured after the reset, 0x44D5_3001 least significant bit first
+# IDCODE, captured after the reset, 0x54D5_3001 least significant bit first
 1 0 z     # Select-DR-Scan
 0 0 z     # Capture-DR
 0 0 z     # Shift-DR
@@ -48,7 +48,7 @@
 0 0 0     # bit 25
 0 0 1     # bit 26
 0 0 0     # bit 27
-0 0 0     # bit 28
+0 0 1     # bit 28
 0 0 0     # bit 29
 0 0 1     # bit 30
 1 0 0     # bit 31, Exit1-DR
