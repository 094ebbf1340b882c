# ============================================================================
# monsaraz_flow.sdc : one constraint set for synthesis and every layout stage
# ============================================================================
#
# Set ::clock_tree_built to 1 and read this file again after the clock tree:
# every clock is then propagated, and the test-mode copies of clk_core
# appear on the clock multiplexers.

set sdc_mode flow
set sdc_dir  [file dirname [info script]]

# The layout is built for the faster of the two speed grades, 150 MHz, on
# whose final database the 120 MHz grade is signed off as well
if {![info exists ::CORE_PERIOD] && ![info exists ::env(CORE_PERIOD)]} {
  set ::CORE_PERIOD 6.666
}

# test_mode and scan_en are left free, so that the layout repairs the scan
# shift and capture paths together with the functional ones.
source [file join $sdc_dir monsaraz_clocks.sdc]

# EXTEST not loaded: the boundary-scan update stages reach the pads only in
# the extest mode, whose tck budgets leave them far more time than the
# functional budgets on these pins would claim across unrelated clocks
set_case_analysis 0 [get_pins u_core/u_tap/extest_select*/Q]

source [file join $sdc_dir monsaraz_environment.sdc]
source [file join $sdc_dir monsaraz_interfaces.sdc]
source [file join $sdc_dir monsaraz_crossings.sdc]

# ============================================================================
# Layout only
# ============================================================================

# test_mode is free here, so the ready clock multiplexer would pass both its
# inputs, and the undelayed one, taken only in test mode, would set the
# setup of bp_ready in the functional modes. That arc is cut for layout, and
# the repair pass with the shift mode's constraints times test mode. The
# select arc is cut too, because the select is static in every mode and its
# path from the tester's test_mode would hide the clock's own arrival at the
# ready registers from the tree stage.
set ready_mux [get_cells u_core/u_crg/u_mux_ready/u_mux]
set_disable_timing -from A1 -to X $ready_mux
set_disable_timing -from S -to X $ready_mux
