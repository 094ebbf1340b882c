# ============================================================================
# monsaraz_crossings.sdc : bounds on clock-domain crossings
# ============================================================================
#
# Every crossing passes a two-stage synchronizer or is qualified by one. Each
# keeps a maximum delay of 8 ns from its launching clock edge, shorter than
# the fastest launching period (8.333 ns), so that no two successive values
# of a source can overtake each other on the way. Hold is not checked,
# because the capturing clock has no fixed phase to the launching one.

set fifo u_core/u_ififo

if {$sdc_mode ne "shift"} {

  # ==========================================================================
  # Pixel to core
  # ==========================================================================

  # FIFO write pointer, Gray coded
  set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_pix] \
    -to [get_pins $fifo/u_sync_wr_ptr/stage1*/D]
  set_false_path -hold -from [get_clocks clk_pix] \
    -to [get_pins $fifo/u_sync_wr_ptr/stage1*/D]

  # Write-side running flag, a level that is synchronized
  set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_pix] \
    -to [get_pins $fifo/u_sync_write_running/stage1*/D]
  set_false_path -hold -from [get_clocks clk_pix] \
    -to [get_pins $fifo/u_sync_write_running/stage1*/D]

  # The pixel reset clears the write-running synchronizer at once and is
  # released synchronously by it
  set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_pix] \
    -to [get_pins $fifo/u_sync_write_running/stage*/RESET_B]
  set_false_path -hold -from [get_clocks clk_pix] \
    -to [get_pins $fifo/u_sync_write_running/stage*/RESET_B]

  # Status events and the size strobe, levels held for two pixel cycles
  set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_pix] \
    -to [get_pins u_core/u_regs/u_sync_pix/stage1*/D]
  set_false_path -hold -from [get_clocks clk_pix] \
    -to [get_pins u_core/u_regs/u_sync_pix/stage1*/D]

  # Size fields, stable from a pixel cycle before the strobe until four
  # after it, are captured on the rising edge of the synchronized strobe
  set size_capture [get_pins {u_core/u_regs/frame_width*/D u_core/u_regs/frame_height*/D u_core/u_regs/line_period*/D}]
  set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_pix] -to $size_capture
  set_false_path -hold -from [get_clocks clk_pix] -to $size_capture

  # ==========================================================================
  # Core to pixel
  # ==========================================================================

  # FIFO read pointer, Gray coded
  set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] \
    -to [get_pins $fifo/u_sync_rd_ptr/stage1*/D]
  set_false_path -hold -from [get_clocks clk_core] \
    -to [get_pins $fifo/u_sync_rd_ptr/stage1*/D]

  # The core reset clears the core-running synchronizer at once and is
  # released synchronously by it
  set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] \
    -to [get_pins $fifo/u_sync_core_running/stage*/RESET_B]
  set_false_path -hold -from [get_clocks clk_core] \
    -to [get_pins $fifo/u_sync_core_running/stage*/RESET_B]

  # CTRL.PIX_RESET asserts the pixel reset synchronizer asynchronously and
  # is released through it
  set pix_soft_reset [get_cells u_core/u_regs/cfg_pix_reset*]
  set_max_delay 8.0 -ignore_clock_latency -from $pix_soft_reset -to [get_clocks clk_pix]
  set_false_path -hold -from $pix_soft_reset -to [get_clocks clk_pix]

  # With test_mode free the timer also sees the soft reset pass the test
  # bypass to every pixel register. The bypass passes it only with test_mode
  # at 1, which forces the soft reset off ahead of the synchronizer, so the
  # path is false.
  if {$sdc_mode eq "flow"} {
    set_false_path -from $pix_soft_reset \
      -through [get_pins u_core/u_crg/u_reset_pix/u_bypass/A1]
  }
}

# ============================================================================
# TAP and memory BIST
# ============================================================================

# MBIST start level from the TAP
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks tck] \
  -to [get_pins u_core/u_mbist/u_sync_start/stage1*/D]
set_false_path -hold -from [get_clocks tck] \
  -to [get_pins u_core/u_mbist/u_sync_start/stage1*/D]

# MBIST ready and done levels into the TAP
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] \
  -to [get_pins u_core/u_tap/u_sync_status/stage1*/D]
set_false_path -hold -from [get_clocks clk_core] \
  -to [get_pins u_core/u_tap/u_sync_status/stage1*/D]

# MBIST fail bits: sticky once the march has ended, and captured into the
# TAP data register only while the synchronized done is 1
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] \
  -to [get_pins u_core/u_tap/dr_shift*/D]
set_false_path -hold -from [get_clocks clk_core] \
  -to [get_pins u_core/u_tap/dr_shift*/D]

# ============================================================================
# Scan lockup latches
# ============================================================================

# Each chain crosses from the pixel to the core domain once, through a
# lockup latch that exists only after scan stitching. The setup and hold
# checks of the first core register's scan input stand whatever the scan
# enable, so the latch's path to it is timed in every mode. Shift times it
# at the tester period, with the clocks related. Elsewhere the clocks are
# unrelated, and it is bounded like the other crossings. The first core
# register may sit on a divided clock, which is as unrelated to the pixel
# clock as the core clock itself.
set lockup_cells [get_cells -quiet -filter "ref_name == sg13g2_dllrq_1" *]
if {$sdc_mode ne "shift" && [llength $lockup_cells] > 0} {
  set lockup_targets [get_clocks {clk_core clk_half*}]
  set_max_delay 8.0 -ignore_clock_latency -from $lockup_cells -to $lockup_targets
  set_false_path -hold -from $lockup_cells -to $lockup_targets
}
