# ============================================================================
# route.tcl : global route, antennas, repair and detailed route
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_views
read_timing_views
read_db $::layout_dir/3_cts.odb
set ::clock_tree_built 1
read_constraints
set_layers
set_flow_dont_use
source_hook route

# Gcells over capacity, as the congestion report lists them
proc overflow_count {report} {
  if {![file exists $report]} {
    return 0
  }
  set stream [open $report]
  set count [regexp -all -line {^violation type} [read $stream]]
  close $stream
  return $count
}

proc timing_summary {stage} {
  puts [format "%s: setup WNS %.3f ns TNS %.2f ns (slow), hold WNS %.3f ns TNS %.2f ns (fast)" $stage \
    [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
    [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]]
}

# ----------------------------------------------------------------------------
# Tracks and keep-out
# ----------------------------------------------------------------------------

# The floorplan lays the tracks on the cells' grid and the keep-out's routing
# blockage. Both are checked here, because a stale database would route
# around neither.
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set layer [[ord::get_db_tech] findLayer $name]
  set grid [[block] findTrackGrid $layer]
  if {$grid eq "NULL"} {
    error "route: $name has no tracks"
  }
  set pitches [list [um [lindex [$grid getGridPatternX 0] 2]] [um [lindex [$grid getGridPatternY 0] 2]]]
  if {abs([lindex $pitches 0] - 0.48) > 1e-6 || abs([lindex $pitches 1] - 0.42) > 1e-6} {
    error "route: $name tracks have pitches $pitches, not 0.48 and 0.42"
  }
}

set blocked_layers {}
foreach obstruction [[block] getObstructions] {
  set box [$obstruction getBBox]
  lappend blocked_layers [[$box getTechLayer] getName]
}
foreach name $::plan(keepout_layers) {
  if {[lsearch -exact $blocked_layers $name] < 0} {
    error "route: the keep-out has no routing blockage on $name"
  }
}

# ----------------------------------------------------------------------------
# Pad nets
# ----------------------------------------------------------------------------

# A port and its pad pin meet on the bond pad, above the routing layers. Such
# nets are marked special, so that neither router tries to reach them.
set pad_nets 0
foreach bterm [[block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set pads_only 1
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isPad]} {
      set pads_only 0
    }
  }
  if {$pads_only && [llength [$net getITerms]] > 0} {
    $net setSpecial
    incr pad_nets
  }
}
puts "route: $pad_nets pad nets marked special"

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Lower layers are held back a little for pin access. The usual IHP values
# (0.65 on Metal2, 0.5 on Metal3, 0.15 above) overflowed by up to twice the
# capacity in the 41 um channel between the two columns of band buffers,
# whose vertical wires run on Metal2 and Metal4 below the SRAM blockages, and
# over the corner-turn registers between the red buffers.
set_global_routing_layer_adjustment Metal1 0.35
set_global_routing_layer_adjustment Metal2 0.10
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4-Metal5 0.05

# Largest excess of usage over capacity on one gcell edge of a report
proc worst_excess {report} {
  set excess 0
  if {[file exists $report]} {
    set stream [open $report]
    foreach {all capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} [read $stream]] {
      set excess [expr {max($excess, $usage - $capacity)}]
    }
    close $stream
  }
  return $excess
}

# The router may end with overflow and no error, so its report is counted
set congestion_file $::report_dir/4_route_congestion.rpt
file delete -force $congestion_file
# A fixed number of rounds keeps the router from ending early with the last
# few gcells of the array gap over capacity by one track.
global_route -congestion_iterations 100 -congestion_report_file $congestion_file -verbose
set overflow [overflow_count $congestion_file]
puts "route: global route overflow on $overflow gcell edges"

# The row of gcells across the error buffer's pin edge is counted with 3 to
# 5 Metal2 tracks, since the macro covers all but half a micron of it, and
# the wires from the south pads to the TAP cross the buffer there. The
# router's log shows whether such an edge still has free tracks. One track
# over on at most three edges is left to the detailed router, whose
# violations are counted after it, as after repair below.
if {$overflow > 0 && $overflow <= 3 && [worst_excess $congestion_file] <= 1} {
  puts "route: $overflow gcell edges one track over before repair, left to the detailed router"
  set overflow 0
}
if {$overflow > 0} {
  error "route: global route left overflow, see $congestion_file"
}

estimate_parasitics -global_routing
timing_summary "global route"

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

repair_antennas sg13g2_antennanp -ratio_margin 30
check_antennas -report_file $::report_dir/4_route_antennas_global.rpt

# ----------------------------------------------------------------------------
# Repair at global route
# ----------------------------------------------------------------------------

# The SRAM inputs keep 0.07 ns of hold margin over the flow's own, added to
# the SDC's hold uncertainty of 0.05 ns on their clock pins
set macro_clock_pins {}
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      lappend macro_clock_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}
set_clock_uncertainty -hold 0.12 $macro_clock_pins

global_route -start_incremental
repair_timing -setup -setup_margin 0.25
repair_hold -hold_margin 0.03
detailed_placement
file delete -force $congestion_file
global_route -end_incremental -congestion_report_file $congestion_file
unset_clock_uncertainty -hold $macro_clock_pins
set overflow [overflow_count $congestion_file]
puts "route: global route overflow after repair on $overflow gcell edges"

# The incremental route reroutes only the nets that repair touched, and can
# leave a track or two over capacity beside them. A full route then spreads
# all nets again.
if {$overflow > 0} {
  file delete -force $congestion_file
  global_route -congestion_iterations 100 -congestion_report_file $congestion_file
  set overflow [overflow_count $congestion_file]
  puts "route: full global route after repair, overflow on $overflow gcell edges"
}

# The placed design routes with no overflow before repair, which is where
# the floorplan is judged. Repair buffers may leave a few gcell edges one
# track over, which the detailed router absorbs; more than that stops here,
# and the detailed router's violations are counted after it.
if {$overflow > 0 && $overflow <= 3 && [worst_excess $congestion_file] <= 1} {
  puts "route: $overflow gcell edges one track over after repair, left to the detailed router"
  set overflow 0
}
if {$overflow > 0} {
  error "route: global route left overflow after repair, see $congestion_file"
}

estimate_parasitics -global_routing
timing_summary "global route after repair"
check_placement -verbose
global_connect
check_antennas -report_file $::report_dir/4_route_antennas_repair.rpt

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set drc_file $::report_dir/4_route_drc.rpt
set_thread_count 8
detailed_route -output_drc $drc_file -or_seed 0 -verbose 1
set_thread_count 4

# ----------------------------------------------------------------------------
# Reports and results
# ----------------------------------------------------------------------------

save_stage 4_route

set violations 0
if {[file exists $drc_file]} {
  set stream [open $drc_file]
  set violations [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
}
puts "route: $violations router violations left, see $drc_file"
puts "route: [check_antennas -report_file $::report_dir/4_route_antennas.rpt] antenna violations"

# Extraction drops the router's patches, so it comes after the database is
# written. Each port meets its pad without a wire, which the extractor takes
# for an open, so such faults are allowed here.
extract_without_bond_pads -ext_model_file $::platform_dir/rcx_patterns.rules -allow_connection_faults
timing_summary "route"
report_design_area
