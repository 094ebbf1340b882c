# ============================================================================
# monsaraz_bond_pad.sdc : bond pad capacitance on the output ports
# ============================================================================

# Metal2 plate of bondpad_70x70 to substrate, area and fringe, in pF
# (Monsaraz-FSC Floorplan, section 1.1)
set bond_pad_load 0.101

# The board load of the environment file is the pin load of each output.
# The bond pad lies between pad and board, so it is added as outside wire.
set_load -wire_load $bond_pad_load [all_outputs]
