# ============================================================================
# monsaraz_crossings.sdc : bounds on clock-domain crossings
# ============================================================================
#
# Every crossing but the boundary-scan captures passes a two-stage
# synchronizer or is qualified by one. Each keeps a maximum delay of
# crossing_max from its launching clock edge, shorter than the fastest
# launching period (8.0 ns against 8.333 ns in the 120 MHz grade, 6.4 ns
# against 6.666 ns in the 150 MHz grade, set beside the core period), so
# that no two successive values of a source can overtake each other on the
# way. Hold is not checked, because the capturing clock has no
# fixed phase to the launching one.

set fifo u_core/u_ififo

if {$sdc_mode ne "shift"} {

  # ==========================================================================
  # Pixel to core
  # ==========================================================================

  # FIFO write pointer, Gray coded
  set_max_delay $crossing_max -ignore_clock_latency -from [get_clocks clk_pix] \
    -to [get_pins $fifo/u_sync_wr_ptr/stage1*/D]
  set_false_path -hold -from [get_clocks clk_pix] \
    -to [get_pins $fifo/u_sync_wr_ptr/stage1*/D]

  # Write-side running flag, a level that is synchronized
  set_max_delay $crossing_max -ignore_clock_latency -from [get_clocks clk_pix] \
    -to [get_pins $fifo/u_sync_write_running/stage1*/D]
  set_false_path -hold -from [get_clocks clk_pix] \
    -to [get_pins $fifo/u_sync_write_running/stage1*/D]

  # The pixel reset clears the write-running synchronizer at once and is
  # released synchronously by it
  set_max_delay $crossing_max -ignore_clock_latency -from [get_clocks clk_pix] \
    -to [get_pins $fifo/u_sync_write_running/stage*/RESET_B]
  set_false_path -hold -from [get_clocks clk_pix] \
    -to [get_pins $fifo/u_sync_write_running/stage*/RESET_B]

  # Status events and the size strobe, levels held for two pixel cycles
  set_max_delay $crossing_max -ignore_clock_latency -from [get_clocks clk_pix] \
    -to [get_pins u_core/u_regs/u_sync_pix/stage1*/D]
  set_false_path -hold -from [get_clocks clk_pix] \
    -to [get_pins u_core/u_regs/u_sync_pix/stage1*/D]

  # Size fields, stable from a pixel cycle before the strobe until four
  # after it, are captured on the rising edge of the synchronized strobe
  set size_capture [get_pins {u_core/u_regs/frame_width*/D u_core/u_regs/frame_height*/D u_core/u_regs/line_period*/D}]
  set_max_delay $crossing_max -ignore_clock_latency -from [get_clocks clk_pix] -to $size_capture
  set_false_path -hold -from [get_clocks clk_pix] -to $size_capture

  # ==========================================================================
  # Core to pixel
  # ==========================================================================

  # FIFO read pointer, Gray coded
  set_max_delay $crossing_max -ignore_clock_latency -from [get_clocks clk_core] \
    -to [get_pins $fifo/u_sync_rd_ptr/stage1*/D]
  set_false_path -hold -from [get_clocks clk_core] \
    -to [get_pins $fifo/u_sync_rd_ptr/stage1*/D]

  # The core reset clears the core-running synchronizer at once and is
  # released synchronously by it
  set_max_delay $crossing_max -ignore_clock_latency -from [get_clocks clk_core] \
    -to [get_pins $fifo/u_sync_core_running/stage*/RESET_B]
  set_false_path -hold -from [get_clocks clk_core] \
    -to [get_pins $fifo/u_sync_core_running/stage*/RESET_B]

  # CTRL.PIX_RESET asserts the pixel reset synchronizer asynchronously and
  # is released through it
  set pix_soft_reset [get_cells u_core/u_regs/cfg_pix_reset*]
  set_max_delay $crossing_max -ignore_clock_latency -from $pix_soft_reset -to [get_clocks clk_pix]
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
set_max_delay $crossing_max -ignore_clock_latency -from [get_clocks tck] \
  -to [get_pins u_core/u_mbist/u_sync_start/stage1*/D]
set_false_path -hold -from [get_clocks tck] \
  -to [get_pins u_core/u_mbist/u_sync_start/stage1*/D]

# MBIST ready and done levels into the TAP
set_max_delay $crossing_max -ignore_clock_latency -from [get_clocks clk_core] \
  -to [get_pins u_core/u_tap/u_sync_status/stage1*/D]
set_false_path -hold -from [get_clocks clk_core] \
  -to [get_pins u_core/u_tap/u_sync_status/stage1*/D]

# MBIST fail bits: sticky once the march has ended, and captured into the
# TAP data register only while the synchronized done is 1
set_max_delay $crossing_max -ignore_clock_latency -from [get_clocks clk_core] \
  -to [get_pins u_core/u_tap/dr_shift*/D]
set_false_path -hold -from [get_clocks clk_core] \
  -to [get_pins u_core/u_tap/dr_shift*/D]

# ============================================================================
# Boundary-scan captures
# ============================================================================

# In Capture-DR the boundary-scan register takes the live pins and the
# core's output values on the rising edge of tck, which has no phase to the
# clocks that move them: under SAMPLE/PRELOAD the result is a snapshot by
# definition. Under EXTEST the pins are timed against tck instead, and only
# the clock pins and the core's output values still cross.
set system_clocks [get_clocks -filter "name != tck" *]

set pin_captures [get_pins {
  u_bsr/cell_*_rst_n/capture_q*/D
  u_bsr/cell_*_scan_en/capture_q*/D
  u_bsr/cell_*_bp_ready/capture_q*/D
  u_bsr/cell_*_vid_*/capture_q*/D
  u_bsr/cell_*_spi_sck/capture_q*/D
  u_bsr/cell_*_spi_cs_n/capture_q*/D
  u_bsr/cell_*_spi_mosi/capture_q*/D
  u_bsr/cell_*_clk_core/capture_q*/D
  u_bsr/cell_*_bp_clk/capture_q*/D
}]
set core_captures [get_pins {
  u_bsr/cell_*_bp_data_*/capture_q*/D
  u_bsr/cell_*_bp_valid/capture_q*/D
  u_bsr/cell_*_spi_miso/capture_q*/D
  u_bsr/cell_*_spi_miso_en/capture_q*/D
}]

# A pin reaches its capture stage within 8 ns of the latest change that its
# budget allows. That is bp_ready, 8 ns after the bp_clk edge, which itself
# leaves its pad about 8 ns after the clk_core edge. This latency belongs to
# the forwarded clock's path, which the bound does not ignore. Where the SPI
# pins and rst_n carry a bound of their own, that tighter bound applies. The
# clock pins, and the gated clk_half behind bp_clk, are taken as data after
# their whole clock network, and keep the same bound.
set_max_delay 25.0 -ignore_clock_latency -from $system_clocks -to $pin_captures
set_false_path -hold -from $system_clocks -to $pin_captures

# The core's output values reach their capture stages within the 8 ns of
# the other crossings
set_max_delay 8.0 -ignore_clock_latency -from $system_clocks -to $core_captures
set_false_path -hold -from $system_clocks -to $core_captures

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
