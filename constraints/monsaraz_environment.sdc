# ============================================================================
# monsaraz_environment.sdc : board drive and load, derates, uncertainty
# ============================================================================

# Clock uncertainty
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Board drive, clock inputs included
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]

# Board load of 10 pF on every output
set_load 10.0 [all_outputs]

# The bond pad lies between the pad and the board and is left out of the
# extraction, so its capacitance is added to each output as outside wire.
# Metal2 plate to substrate, area and fringe, in pF (Monsaraz-FSC
# Floorplan, section 1.1).
set bond_pad_load 0.101
set_load -wire_load $bond_pad_load [all_outputs]
