# ============================================================================
# write_netlist.tcl : gate netlist of the placed design
# ============================================================================

set layout_dir $env(LAYOUT_DIR)

read_db $layout_dir/2_place.odb
write_verilog $layout_dir/2_place.v
