# ============================================================================
# place.tcl : global placement, scan stitch, repair and legalization
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_views
read_timing_views
read_db $::layout_dir/1_floorplan.odb
read_constraints
set_layers
set_flow_dont_use
hold_board_pads
source_hook place

# ----------------------------------------------------------------------------
# First placement, spare cells and scan chains
# ----------------------------------------------------------------------------

global_placement -skip_io -density $::plan(place_density)
source $::flow_dir/spares.tcl
source $::flow_dir/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Timing-driven placement and repair
# ----------------------------------------------------------------------------

global_placement -skip_io -timing_driven -density $::plan(place_density)
source $::flow_dir/bsr_place.tcl
bsr_place

# Forwarded clock gate beside its pad's boundary-scan multiplexer
set forward_gate [sta::sta_to_db_inst [get_cells $::plan(forward_gate)]]
set forward_load [sta::sta_to_db_inst [get_cells $::plan(forward_load)]]
$forward_gate setLocation {*}[$forward_load getLocation]
$forward_gate setPlacementStatus PLACED
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Reports and results
# ----------------------------------------------------------------------------

proc utilization {} {
  set core [[block] getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set used 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isPad] || [$master isFiller] || [$master isCover]} {
      continue
    }
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return [expr {100.0 * $used / $core_area}]
}

set report [open $::report_dir/2_place.rpt w]
puts $report [format "utilization %.1f%% (plan %.1f%%), cells and macros over the core" \
  [utilization] $::plan(utilization)]
close $report
puts [format "place: utilization %.1f%% against a plan of %.1f%%" [utilization] $::plan(utilization)]
report_design_area
bsr_report $::report_dir/2_place_bsr.rpt
save_stage 2_place

# Congestion and timing after a trial global route; setup is worst at the
# slow corner
global_route -allow_congestion -verbose -congestion_report_file $::report_dir/2_place_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -max > $::report_dir/2_place_timing.rpt
report_tns -max >> $::report_dir/2_place_timing.rpt
report_checks -path_delay max -group_path_count 5 >> $::report_dir/2_place_timing.rpt
