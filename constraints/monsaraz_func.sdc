# ============================================================================
# monsaraz_func.sdc : functional mode
# ============================================================================

set sdc_mode func
set sdc_dir  [file dirname [info script]]

source [file join $sdc_dir monsaraz_clocks.sdc]

# ============================================================================
# Case analysis
# ============================================================================

# Test mode off: the clock multiplexers pass the divided clocks and the reset
# synchronizers are in use
set_case_analysis 0 [get_ports test_mode]

# Scan enable off: functional capture only
set_case_analysis 0 [get_ports scan_en]

# EXTEST not loaded: every output and enable multiplexer before the pads
# passes the core's value, so no path from a boundary-scan update stage
# reaches a pin budget of this mode
set_case_analysis 0 [get_pins u_core/u_tap/extest_select*/Q]

# ============================================================================
# Environment, ports and crossings
# ============================================================================

source [file join $sdc_dir monsaraz_environment.sdc]
source [file join $sdc_dir monsaraz_interfaces.sdc]
source [file join $sdc_dir monsaraz_crossings.sdc]
