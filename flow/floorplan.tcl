# ============================================================================
# floorplan.tcl : die, pads, macros, scan swap and power grid
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_views
read_timing_views
read_verilog $::netlist
link_design monsaraz
set_flow_dont_use

# ----------------------------------------------------------------------------
# Die, core and tracks
# ----------------------------------------------------------------------------

# The core corner sits on the routing grids (a row is nine 0.42 um pitches
# high), so that rows and tracks agree over the whole core
set core_x0 [expr {ceil($::plan(core_offset) / 0.48) * 0.48}]
set core_y0 [expr {ceil($::plan(core_offset) / $::plan(row_height)) * $::plan(row_height)}]
set core_x1 [expr {$core_x0 + floor($::plan(core) / $::plan(site_width)) * $::plan(site_width)}]
set core_y1 [expr {$core_y0 + floor($::plan(core) / $::plan(row_height)) * $::plan(row_height)}]
initialize_floorplan -site $::plan(site) \
  -die_area [list 0 0 $::plan(die) $::plan(die)] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_layers

# ----------------------------------------------------------------------------
# Pads, macros and keep-out
# ----------------------------------------------------------------------------

source $::flow_dir/pads.tcl
source $::flow_dir/macros.tcl

# ----------------------------------------------------------------------------
# Scan flops, then the grid
# ----------------------------------------------------------------------------

# The scan swap must come before the grid: done after it, it crashes on IHP.
# Constraints are read after the swap, which rebuilds the registers they name.
source $::flow_dir/scan_swap.tcl
read_constraints
source $::flow_dir/pdn.tcl
source_hook floorplan

# ----------------------------------------------------------------------------
# Reports and results
# ----------------------------------------------------------------------------

set core_box [[block] getCoreArea]
set core_area [expr {[um [$core_box dx]] * [um [$core_box dy]]}]
set macro_area 0.0
set cell_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isPad] && ![$master isCover]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: die %.2f um, core %.2f x %.2f um, macros %.1f%%, cells and macros %.1f%% of the core (plan %.1f%%)" \
  $::plan(die) [um [$core_box dx]] [um [$core_box dy]] [expr {100.0 * $macro_area / $core_area}] \
  [expr {100.0 * ($macro_area + $cell_area) / $core_area}] $::plan(utilization)]
report_design_area
save_stage 1_floorplan
