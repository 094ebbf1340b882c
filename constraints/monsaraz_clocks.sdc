# ============================================================================
# monsaraz_clocks.sdc : clocks of the functional and tester modes
# ============================================================================
#
# Sourced by each mode file, which sets sdc_mode first.
#
# One die carries two speed grades, whose core periods differ and nothing
# else: 8.333 ns (120 MHz, the requirements' grade) and 6.666 ns (150 MHz).
# The period is a variable of the mode, CORE_PERIOD, given as a Tcl or an
# environment variable (the sign-off configuration of the 150 MHz grade sets
# it for each mode); without it the mode is that of the 120 MHz grade. The
# divided clocks and the crossing bounds follow it.

if {[info exists ::CORE_PERIOD]} {
  set core_period $::CORE_PERIOD
} elseif {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
} else {
  set core_period 8.333
}
if {$core_period != 8.333 && $core_period != 6.666} {
  error "CORE_PERIOD $core_period is neither grade's (8.333 or 6.666 ns)"
}
# Bound of a crossing, shorter than the fastest launching period
set crossing_max [format %.1f [expr {0.96 * $core_period}]]

set half_mux   [get_pins u_core/u_crg/u_mux_half/u_mux/X]
set half_q_mux [get_pins u_core/u_crg/u_mux_half_q/u_mux/X]

if {$sdc_mode eq "shift"} {

  # ==========================================================================
  # Tester clocks
  # ==========================================================================

  # Core and pixel clocks come from one tester source and are timed together
  create_clock -name clk_core -period 40.0 -waveform {0.0 20.0} [get_ports clk_core]
  create_clock -name clk_pix  -period 40.0 -waveform {0.0 20.0} [get_ports vid_clk]
  create_clock -name tck      -period 100.0 [get_ports tck]

  # With test_mode at 1 both multiplexers pass clk_core unchanged, so the
  # divided clocks keep their names but take the core waveform (40 ns, not
  # the 80 ns that a divide-by-2 would claim). They are defined on the
  # multiplexer outputs so that the same registers carry the same clocks as
  # in the functional modes.
  create_generated_clock -name clk_half -source [get_ports clk_core] \
    -combinational $half_mux
  create_generated_clock -name clk_half_q -source [get_ports clk_core] \
    -combinational $half_q_mux

} else {

  # ==========================================================================
  # Primary clocks
  # ==========================================================================

  create_clock -name clk_core -period $core_period [get_ports clk_core]
  create_clock -name clk_pix  -period 26.936 [get_ports vid_clk]
  create_clock -name tck      -period 100.0  [get_ports tck]

  # ==========================================================================
  # Divided core clocks
  # ==========================================================================

  # The clock starts at the test multiplexer after the divider register,
  # because the tree builder fails on a generated clock at a register output.
  create_generated_clock -name clk_half -source [get_ports clk_core] \
    -divide_by 2 $half_mux

  # Resampled on the falling edge of clk_core, so it rises a quarter period
  # after clk_half, at the clk_core edges 2, 4 and 6
  create_generated_clock -name clk_half_q -source [get_ports clk_core] \
    -edges {2 4 6} $half_q_mux

  # In the flow both multiplexers also pass clk_core (test_mode is free), so
  # each output gets a second, combinational copy of clk_core. Two clocks on
  # one pin stop the tree builder, so the copies exist only once the tree is
  # built, for timing and hold repair of scan shift and capture.
  if {$sdc_mode eq "flow" && [info exists ::clock_tree_built] && $::clock_tree_built} {
    create_generated_clock -name clk_half_test -source [get_ports clk_core] \
      -master_clock clk_core -combinational -add $half_mux
    create_generated_clock -name clk_half_q_test -source [get_ports clk_core] \
      -master_clock clk_core -combinational -add $half_q_mux

    set divided_clocks [get_clocks {clk_half clk_half_q}]
    set test_copies    [get_clocks {clk_half_test clk_half_q_test}]

    # A register below a multiplexer runs on its divided clock or on the test
    # copy, never on one of each, so no path mixes the two kinds
    set_false_path -from $divided_clocks -to $test_copies
    set_false_path -from $test_copies -to $divided_clocks
  }
}

# ============================================================================
# Forwarded bitplane clock
# ============================================================================

# The bitplane port's budgets count from the bp_clk pin, so the forwarded
# clock is generated on the output port itself. Under EXTEST the pin is
# driven by its boundary-scan update stage, so no clk_half path reaches it
# and the clock is not created.
if {$sdc_mode ne "extest"} {
  create_generated_clock -name clk_bp -source $half_mux -master_clock clk_half \
    -divide_by 1 [get_ports bp_clk]
}

# ============================================================================
# Propagation
# ============================================================================

# The flow's virtual tester clock has no tree and stays ideal
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks -filter "is_virtual == 0" *]
}

# ============================================================================
# Tester clock of the flow
# ============================================================================

# The flow leaves test_mode and scan_en free. The tester drives them on its
# own cycle, which has no fixed phase to the functional clocks, so their
# input delays refer to a virtual clock of the tester period.
set tester_period 40.0
if {$sdc_mode eq "flow"} {
  create_clock -name clk_tester -period $tester_period
}
