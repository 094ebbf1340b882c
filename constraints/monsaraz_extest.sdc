# ============================================================================
# monsaraz_extest.sdc : board test through the boundary-scan register
# ============================================================================

set sdc_mode extest
set sdc_dir  [file dirname [info script]]

source [file join $sdc_dir monsaraz_clocks.sdc]

# ============================================================================
# Case analysis
# ============================================================================

# Test mode off, which also enables the boundary-scan multiplexers. The
# reset synchronizers are in use and the core keeps its functional clocks.
set_case_analysis 0 [get_ports test_mode]

# Scan enable off: functional capture only
set_case_analysis 0 [get_ports scan_en]

# The MBIST enable register drives the BIST_EN pins of all ten macros. Held
# at 0, the macros stay on their functional ports during the board test.
set_case_analysis 0 [get_pins u_core/u_mbist/bist_en_q*/Q]

# EXTEST loaded: every output and enable multiplexer before the pads passes
# its update stage, so the core drives no pin and its output paths end at
# the multiplexers
set_case_analysis 1 [get_pins u_core/u_tap/extest_select*/Q]

# ============================================================================
# Environment, ports and crossings
# ============================================================================

source [file join $sdc_dir monsaraz_environment.sdc]
source [file join $sdc_dir monsaraz_extest_ports.sdc]
source [file join $sdc_dir monsaraz_crossings.sdc]
