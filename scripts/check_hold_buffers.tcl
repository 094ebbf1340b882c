# ============================================================================
# check_hold_buffers.tcl : hold-buffer area as a share of cell area
# ============================================================================

# Usage: openroad -exit scripts/check_hold_buffers.tcl
# CHECK_DEF (default $LAYOUT_DIR/4_route.def) names the layout judged, and
# CHECK_HOLD_PCT (default 8) the largest share allowed, in percent.

source [file join [file dirname [info script]] .. flow setup.tcl]

set def_file  [env_or CHECK_DEF      $::layout_dir/4_route.def]
set limit_pct [env_or CHECK_HOLD_PCT 8.0]

if {![file exists $def_file]} {
  puts "FAIL input: $def_file is missing"
  puts "0 passed, 1 failed"
  exit 1
}

read_views
read_def $def_file

# Hold repair names its buffers hold*; fill, decap and antenna cells, pads
# and macros are no cell area here
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad] || [$master isFiller] || [$master isCover] \
      || [string match {sg13g2_fill_*} [$master getName]] \
      || [string match {sg13g2_decap_*} [$master getName]] \
      || [$master getName] eq "sg13g2_antennanp"} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}

if {$cell_area <= 0.0} {
  puts "FAIL cells: $def_file holds no standard cells"
  puts "0 passed, 1 failed"
  exit 1
}

set share [expr {100.0 * $hold_area / $cell_area}]
set detail [format "%d hold buffers, %.0f of %.0f um2, %.2f%% of cell area (limit %.1f%%)" \
  $hold_count $hold_area $cell_area $share $limit_pct]
if {$share <= $limit_pct} {
  puts "PASS hold buffers: $detail"
  puts "1 passed, 0 failed"
  exit 0
}
puts "FAIL hold buffers: $detail"
puts "0 passed, 1 failed"
exit 1
