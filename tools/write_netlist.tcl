# ============================================================================
# write_netlist.tcl : gate netlist of the placed design
# ============================================================================

set layout_dir $env(LAYOUT_DIR)

# Bond pads are metal only and have no model, so the netlist leaves them out
read_db $layout_dir/2_place.odb
write_verilog -remove_cells {bondpad_70x70} $layout_dir/2_place.v
