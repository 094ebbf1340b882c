# ============================================================================
# monsaraz_extest_ports.sdc : port budgets of the board test under EXTEST
# ============================================================================
#
# Sourced by the extest mode in place of the functional interface file.

set tck_input_max  40.0
set tck_output_max 35.0

set spi_inputs  [get_ports {spi_sck spi_cs_n spi_mosi}]
set core_clocks [get_clocks {clk_core clk_half clk_half_q clk_pix}]

# ============================================================================
# Signal pins (tck)
# ============================================================================

# The board tester changes every input up to 40% of the period after a
# rising edge of tck, and the capture stages take it at the next one. The
# outputs leave their update stages on the falling edge and are strobed 35%
# of the period before the next rising edge. spi_miso keeps no bound of its
# own here, because only its update stage drives it.
set tested_inputs [get_ports {
  vid_de vid_hsync vid_vsync vid_data[*] bp_ready
  spi_sck spi_cs_n spi_mosi rst_n scan_en
}]
set tested_outputs [get_ports {bp_data[*] bp_valid bp_clk spi_miso}]

set outside [list -clock tck]
set_input_delay  {*}$outside -min 0.0             $tested_inputs
set_input_delay  {*}$outside -max $tck_input_max  $tested_inputs
set_output_delay {*}$outside -min 0.0             $tested_outputs
set_output_delay {*}$outside -max $tck_output_max $tested_outputs

# ============================================================================
# TAP (tck)
# ============================================================================

set_input_delay  {*}$outside -min 0.0             [get_ports {tms tdi trst_n}]
set_input_delay  {*}$outside -max $tck_input_max  [get_ports {tms tdi trst_n}]
set_output_delay {*}$outside -min 0.0             [get_ports tdo]
set_output_delay {*}$outside -max $tck_output_max [get_ports tdo]

# trst_n is released with tms high, so the controller stays in
# Test-Logic-Reset whichever tck edge first sees the release. The 10 ns of
# the functional modes count from the tck budget.
set_max_delay [expr {$tck_input_max + 10.0}] -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# ============================================================================
# Asynchronous inputs of the running core
# ============================================================================

# The SPI pins reach the core through its two-stage synchronizers, on
# clk_core, as in the functional modes. The 4 ns bound of those modes
# counts from the tck budget.
set_max_delay [expr {$tck_input_max + 4.0}] -ignore_clock_latency -from $spi_inputs \
  -to [get_clocks clk_core]
set_false_path -hold -from $spi_inputs -to [get_clocks clk_core]

# rst_n asserts asynchronously and is released through the reset
# synchronizers. The 8 ns bound of the functional modes counts from the tck
# budget.
set_max_delay [expr {$tck_input_max + 8.0}] -ignore_clock_latency -from [get_ports rst_n] \
  -to $core_clocks
set_false_path -hold -from [get_ports rst_n] -to $core_clocks

# The video pins and bp_ready also reach the core's own input registers,
# which run on clk_pix and clk_half with no phase to tck. What the core takes
# from them during the board test is not used, but the paths keep the 8 ns
# of the other crossings, counted from the tck budget.
set core_inputs [get_ports {vid_de vid_hsync vid_vsync vid_data[*] bp_ready}]
set_max_delay [expr {$tck_input_max + 8.0}] -ignore_clock_latency -from $core_inputs \
  -to $core_clocks
set_false_path -hold -from $core_inputs -to $core_clocks
