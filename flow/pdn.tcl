# ============================================================================
# pdn.tcl : core ring, stripes, rails and SRAM grids
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} \
  -widths $::plan(ring_width) -spacings $::plan(ring_spacing) \
  -core_offsets $::plan(ring_core_offset)
add_pdn_stripe -grid core -layer Metal1 -width $::plan(rail_width) -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $::plan(stripe_width) \
  -pitch $::plan(stripe_pitch) -offset $::plan(stripe_offset) -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $::plan(stripe_width) \
  -pitch [expr {$::plan(stripe_pitch) / 2.0}] -offset $::plan(stripe_offset) -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------

# The supply pins are upright Metal4 columns across each macro. A TopMetal1
# stripe pair is laid right over full-height columns near the middle (VDD!
# and VDDARRAY! for VDD, VSS! for VSS) and joined to them by via stacks, so
# that Metal5 over the macro carries only via landings and stays free for
# signals. pdngen keeps one stripe definition per net and layer in a grid,
# so each net gets one definition of two straps, and its offset is the
# centre line of the first.
proc tall_columns {master pin} {
  set height [$master getHeight]
  set mterm [$master findMTerm $pin]
  if {$mterm eq "NULL"} {
    error "pdn: [$master getName] has no pin $pin"
  }
  set tall {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "Metal4" \
          && [$box yMax] - [$box yMin] >= 0.3 * $height} {
        lappend tall [list [um [$box xMin]] [um [$box xMax]]]
      }
    }
  }
  if {[llength $tall] == 0} {
    error "pdn: [$master getName] pin $pin has no upright Metal4 column"
  }
  return [lsort -real -index 0 -unique $tall]
}

# The column of a list nearest to x, at least gap um clear of the spans given
proc nearest_column {columns x gap spans} {
  set best {}
  set best_distance 1e9
  foreach column $columns {
    lassign $column c0 c1
    set clear 1
    foreach span $spans {
      lassign $span s0 s1
      if {$c0 < $s1 + $gap && $c1 > $s0 - $gap} {
        set clear 0
      }
    }
    set distance [expr {abs(($c0 + $c1) / 2.0 - $x)}]
    if {$clear && $distance < $best_distance} {
      set best $column
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    error "pdn: no free supply column near $x"
  }
  return $best
}

proc macro_stripes {master} {
  set middle [expr {[um [$master getWidth]] / 2.0}]
  set vdd_first [nearest_column [tall_columns $master VDD!] $middle 0 {}]
  set vdd_second [nearest_column [tall_columns $master VDDARRAY!] \
    [expr {[lindex $vdd_first 1] + 40.0}] 20.0 [list $vdd_first]]
  set vss_first [nearest_column [tall_columns $master VSS!] \
    [expr {([lindex $vdd_first 1] + [lindex $vdd_second 0]) / 2.0}] 4.0 \
    [list $vdd_first $vdd_second]]
  set vss_second [nearest_column [tall_columns $master VSS!] \
    [expr {[lindex $vdd_second 1] + 20.0}] 4.0 [list $vdd_first $vdd_second $vss_first]]
  set stripes {}
  foreach {net first second} [list VDD $vdd_first $vdd_second VSS $vss_first $vss_second] {
    set width [expr {min([lindex $first 1] - [lindex $first 0], [lindex $second 1] - [lindex $second 0])}]
    set width [expr {floor($width / 0.01) * 0.01}]
    set centre [expr {[lindex $first 0] + $width / 2.0}]
    lappend stripes [list $net $centre [expr {[lindex $second 0] - [lindex $first 0]}] $width]
  }
  return $stripes
}

foreach kind {fifo error band} {
  set master [[ord::get_db] findMaster $::plan(macro_$kind)]
  define_pdn_grid -macro -name macro_$kind -cells [$master getName] \
    -halo {2.0 2.0 2.0 2.0} -grid_over_boundary -voltage_domains CORE
  foreach stripe [macro_stripes $master] {
    lassign $stripe net offset pitch width
    puts [format "pdn: %s %s straps %.2f um wide, centred at %.2f and %.2f" $kind $net $width $offset [expr {$offset + $pitch}]]
    add_pdn_stripe -grid macro_$kind -layer TopMetal1 -nets $net -width $width \
      -offset $offset -pitch $pitch -number_of_straps 2
  }
  add_pdn_connect -grid macro_$kind -layers {Metal4 TopMetal1}
  add_pdn_connect -grid macro_$kind -layers {TopMetal1 TopMetal2}
}

pdngen
source $::flow_dir/pad_straps.tcl
