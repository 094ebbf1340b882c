# ============================================================================
# monsaraz_interfaces.sdc : port budgets and asynchronous inputs
# ============================================================================
#
# Sourced after the clocks, the mode's case analysis and the environment.
# Every port sits on a pad, so its budget counts from the clock's edge at its
# own pin: the delays name the clock plainly, and the clock tree's latency
# to the registers comes out of the budget. Only the forwarded clock's port
# budgets use the mean arrival, since that clock is itself an output.

source /opt/signoff/sdc.tcl

set video_inputs   [get_ports {vid_de vid_hsync vid_vsync vid_data[*]}]
set bitplane_beats [get_ports {bp_data[*] bp_valid}]
set spi_inputs     [get_ports {spi_sck spi_cs_n spi_mosi}]

if {$sdc_mode eq "shift"} {

  # ==========================================================================
  # Tester inputs and outputs
  # ==========================================================================

  # Scan-in and the pixel-domain inputs against clk_pix
  set outside [list -clock clk_pix]
  set_input_delay {*}$outside -min 4.0  $video_inputs
  set_input_delay {*}$outside -max 10.0 $video_inputs

  # Every other input, the reset and scan_en included, against clk_core
  set core_inputs [get_ports {bp_ready spi_sck spi_cs_n spi_mosi rst_n scan_en}]
  set outside [list -clock clk_core]
  set_input_delay {*}$outside -min 4.0  $core_inputs
  set_input_delay {*}$outside -max 10.0 $core_inputs

  # Scan-out and the other outputs are strobed by the tester on clk_core
  set core_outputs [get_ports {bp_data[*] bp_valid spi_miso}]
  set_output_delay {*}$outside -min 0.0  $core_outputs
  set_output_delay {*}$outside -max 10.0 $core_outputs

} else {

  # ==========================================================================
  # Video input (clk_pix)
  # ==========================================================================

  set outside [list -clock clk_pix]
  set_input_delay {*}$outside -min 2.0  $video_inputs
  set_input_delay {*}$outside -max 12.0 $video_inputs

  # ==========================================================================
  # Bitplane output (clk_bp, from the bp_clk pin)
  # ==========================================================================

  set outside [at_mean_arrival clk_bp]
  set_output_delay {*}$outside -min 0.0 $bitplane_beats
  set_output_delay {*}$outside -max 7.5 $bitplane_beats
  set_input_delay  {*}$outside -min 0.0 [get_ports bp_ready]
  set_input_delay  {*}$outside -max 8.0 [get_ports bp_ready]

  # ==========================================================================
  # SPI (oversampled by clk_core)
  # ==========================================================================

  # The input delay of 0 only gives the bound below a clock, so that the
  # first synchronizer stages count as constrained endpoints. It has no
  # reference pin, which would add that pin's clock latency to the bound.
  set_input_delay 0.0 -clock clk_core $spi_inputs

  # The SPI pins are sampled by synchronizers. The bound keeps pad-to-sampler
  # delay and the skew between sck and mosi far below the 50 ns phases. It
  # ends at the core's samplers, so that the boundary-scan captures of these
  # pins keep the bound of the crossings file, with room for the hold delay
  # that they need on tck in extest.
  set_max_delay 4.0 -ignore_clock_latency -from $spi_inputs -to [get_clocks clk_core]
  set_false_path -hold -from $spi_inputs

  # spi_miso leaves a clk_core register but is sampled by the master on its
  # own sck, at least 50 ns after the falling edge that moved it. Three core
  # cycles of synchronizer and edge detection and the 4 ns input bound leave
  # 11 ns of the 40 ns valid time, so 10 ns are given to this path.
  set_max_delay 10.0 -ignore_clock_latency -to [get_ports spi_miso]
  set_false_path -hold -to [get_ports spi_miso]

  # ==========================================================================
  # Chip reset
  # ==========================================================================

  # rst_n asserts asynchronously and is released through the reset
  # synchronizers. Reaching them within one clk_core period keeps the
  # release inside the three cycles that the ports are given.
  set_max_delay $crossing_max -ignore_clock_latency -from [get_ports rst_n]
  set_false_path -hold -from [get_ports rst_n]
}

# ============================================================================
# TAP (tck)
# ============================================================================

# The same budgets hold in every mode, since they are tighter than the
# tester's.
set outside [list -clock tck]
set_input_delay  {*}$outside -min 0.0  [get_ports {tms tdi}]
set_input_delay  {*}$outside -max 40.0 [get_ports {tms tdi}]
set_output_delay {*}$outside -min 0.0  [get_ports tdo]
set_output_delay {*}$outside -max 35.0 [get_ports tdo]

# trst_n is released with tms high, so the controller stays in
# Test-Logic-Reset whichever tck edge first sees the release.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# ============================================================================
# Test paths in the flow
# ============================================================================

if {$sdc_mode eq "flow"} {

  # test_mode and scan_en are free here, so that the layout builds and
  # repairs their trees along with the functional paths. They get the tester
  # budget of shift.
  set test_inputs [get_ports {test_mode scan_en}]
  set_input_delay -clock clk_tester -min 4.0  $test_inputs
  set_input_delay -clock clk_tester -max 10.0 $test_inputs

  # Both reach registers of every clock but change only at the tester rate
  # (test_mode not at all), so they are bounded by one tester period from
  # its edge rather than timed against the functional clocks
  set_max_delay $tester_period -ignore_clock_latency -from $test_inputs
  set_false_path -hold -from $test_inputs

  # Through the test bypass of the reset synchronizers rst_n reaches every
  # register's reset, which happens only with test_mode at 1. The tester
  # then drives it like scan_en, so the 8 ns bound above is relaxed to the
  # 30 ns that shift leaves after the tester's input budget.
  set_max_delay [expr {$tester_period - 10.0}] -ignore_clock_latency -from [get_ports rst_n] \
    -through [get_pins u_core/u_crg/u_reset_*/u_bypass/A1]

  set scan_outputs [get_ports {bp_data[7] bp_data[6] bp_data[5] bp_data[4] bp_data[3] bp_data[2] bp_data[1] bp_data[0]}]

  # The bitplane pads carry the scan outputs only with test_mode at 1, and
  # the tester strobes them at its own period, not at clk_bp
  set_max_delay $tester_period -ignore_clock_latency -from [get_clocks clk_core] -to $scan_outputs
  set_false_path -hold -from [get_clocks clk_core] -to $scan_outputs

  # After the tree the test copies of clk_core also clock the bitplane
  # registers. Their port paths exist only in test mode, where bp_clk
  # follows clk_core and the tester samples at its own period.
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_max_delay $tester_period -ignore_clock_latency -from $test_copies -to $bitplane_beats
    set_false_path -hold -from $test_copies -to $bitplane_beats
    set_max_delay $tester_period -ignore_clock_latency -from [get_ports bp_ready] -to $test_copies
    set_false_path -hold -from [get_ports bp_ready] -to $test_copies
  }
}
