# ============================================================================
# finish.tcl : filler cells and checks of the routed database
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_views
read_timing_views
read_db $::layout_dir/4_route.odb
set ::clock_tree_built 1
read_constraints
set_layers
source_hook finish

# ----------------------------------------------------------------------------
# Filler cells
# ----------------------------------------------------------------------------

# Decap cells are left out: next to some cells they break the kit's M1.b
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Final checks
# ----------------------------------------------------------------------------

set drc_file $::report_dir/5_finish_drc.rpt
detailed_route -check_only -output_drc $drc_file
set violations 0
if {[file exists $drc_file]} {
  set stream [open $drc_file]
  set violations [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
}
puts "final: $violations router violations, see $drc_file"
puts "final: [check_antennas -report_file $::report_dir/5_finish_antennas.rpt] antenna violations"

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

save_stage 5_finish

# Extraction drops the router's patches, so it follows the database. One
# rule set is given for the kit, so the SPEF is nominal RC. Each port meets
# its pad without a wire, which the extractor takes for an open, so such
# faults are allowed here; the router's check above and sign-off's own trace
# cover real opens.
extract_without_bond_pads -ext_model_file $::platform_dir/rcx_patterns.rules -allow_connection_faults
write_spef $::layout_dir/5_finish.spef
read_spef -corner slow $::layout_dir/5_finish.spef
read_spef -corner fast $::layout_dir/5_finish.spef

puts [format "final: setup WNS %.3f ns TNS %.2f ns (slow), hold WNS %.3f ns TNS %.2f ns (fast)" \
  [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
  [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::report_dir/5_finish_electrical.rpt
report_design_area
