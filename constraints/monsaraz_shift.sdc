# ============================================================================
# monsaraz_shift.sdc : scan shift and capture at the tester period
# ============================================================================

set sdc_mode shift
set sdc_dir  [file dirname [info script]]

source [file join $sdc_dir monsaraz_clocks.sdc]

# ============================================================================
# Case analysis
# ============================================================================

# Test mode on: both clock multiplexers pass clk_core and the reset
# synchronizers are bypassed. scan_en stays free, so that shift and capture
# are both timed, capture hold between the divided-clock registers included.
set_case_analysis 1 [get_ports test_mode]

# ============================================================================
# Environment, ports and crossings
# ============================================================================

source [file join $sdc_dir monsaraz_environment.sdc]
source [file join $sdc_dir monsaraz_interfaces.sdc]
source [file join $sdc_dir monsaraz_crossings.sdc]
