# ============================================================================
# pad_straps.tcl : straps from the core supply pads to the core ring
# ============================================================================

# In every pad cell the VSS band on TopMetal1 lies nearest the core and the
# VDD band just outside it. A VDD strap therefore leaves its pad on the
# TopMetal2 pin over the VSS band, and a VSS strap leaves its band on
# TopMetal1. Where a strap meets the other net's ring segment on its own
# layer, it passes under or over that segment on the other top layer and
# changes back by vias on either side.

set strap_width   $::plan(pad_strap_width)
set strap_space   $::plan(pad_strap_space)
set strap_via     [[ord::get_db_tech] findVia TopVia2EWNS]
set strap_pitch   $::plan(pad_strap_via_pitch)
set strap_layers  [dict create TopMetal1 [[ord::get_db_tech] findLayer TopMetal1] \
                               TopMetal2 [[ord::get_db_tech] findLayer TopMetal2]]
set strap_start   [dict create VDD $::plan(pad_vdd_pin_depth) VSS $::plan(pad_vss_band_depth)]
set strap_first   [dict create VDD TopMetal2 VSS TopMetal1]
set pad_pin_span  [dict create VDD $::plan(pad_vdd_pin_span) VSS [list 0.0 $::plan(pad_width)]]

proc other_layer {layer} {
  return [expr {$layer eq "TopMetal1" ? "TopMetal2" : "TopMetal1"}]
}

# Depth t counts from the pad's outer edge towards the core, and the run a
# along the side from the pad's lower x or y edge
proc side_of {pad core} {
  if {[$pad xMax] <= [$core xMin]} { return west }
  if {[$pad xMin] >= [$core xMax]} { return east }
  if {[$pad yMax] <= [$core yMin]} { return south }
  return north
}

proc to_box {side pad t0 t1 a0 a1} {
  set t0 [dbu $t0] ; set t1 [dbu $t1] ; set a0 [dbu $a0] ; set a1 [dbu $a1]
  switch -- $side {
    west  { return [list [expr {[$pad xMin] + $t0}] [expr {[$pad yMin] + $a0}] [expr {[$pad xMin] + $t1}] [expr {[$pad yMin] + $a1}]] }
    east  { return [list [expr {[$pad xMax] - $t1}] [expr {[$pad yMin] + $a0}] [expr {[$pad xMax] - $t0}] [expr {[$pad yMin] + $a1}]] }
    south { return [list [expr {[$pad xMin] + $a0}] [expr {[$pad yMin] + $t0}] [expr {[$pad xMin] + $a1}] [expr {[$pad yMin] + $t1}]] }
    north { return [list [expr {[$pad xMin] + $a0}] [expr {[$pad yMax] - $t1}] [expr {[$pad xMin] + $a1}] [expr {[$pad yMax] - $t0}]] }
  }
}

proc to_depth {side pad box} {
  lassign $box x0 y0 x1 y1
  switch -- $side {
    west  { return [list [um [expr {$x0 - [$pad xMin]}]] [um [expr {$x1 - [$pad xMin]}]] [um [expr {$y0 - [$pad yMin]}]] [um [expr {$y1 - [$pad yMin]}]]] }
    east  { return [list [um [expr {[$pad xMax] - $x1}]] [um [expr {[$pad xMax] - $x0}]] [um [expr {$y0 - [$pad yMin]}]] [um [expr {$y1 - [$pad yMin]}]]] }
    south { return [list [um [expr {$y0 - [$pad yMin]}]] [um [expr {$y1 - [$pad yMin]}]] [um [expr {$x0 - [$pad xMin]}]] [um [expr {$x1 - [$pad xMin]}]]] }
    north { return [list [um [expr {[$pad yMax] - $y1}]] [um [expr {[$pad yMax] - $y0}]] [um [expr {$x0 - [$pad xMin]}]] [um [expr {$x1 - [$pad xMin]}]]] }
  }
}

# Metal shapes of the grid: net, layer, box and whether the shape is a ring
proc grid_shapes {} {
  set shapes {}
  foreach net {VDD VSS} {
    foreach swire [[[block] findNet $net] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          continue
        }
        set ring [expr {[$sbox getWireShapeType] eq "RING"}]
        lappend shapes [list $net [[$sbox getTechLayer] getName] \
          [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] $ring]
      }
    }
  }
  return $shapes
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc grow {box margin} {
  lassign $box x0 y0 x1 y1
  set m [dbu $margin]
  return [list [expr {$x0 - $m}] [expr {$y0 - $m}] [expr {$x1 + $m}] [expr {$y1 + $m}]]
}

# Pieces of one strap at run a0..a1: layer and depth range, and via spans
proc strap_plan {net segments t_start} {
  set layer [dict get $::strap_first $net]
  set from $t_start
  set pieces {}
  set vias {}
  foreach segment [lsort -real -index 2 $segments] {
    lassign $segment seg_net seg_layer t0 t1
    if {$seg_net eq $net} {
      lappend pieces [list $layer $from $t1]
      if {$seg_layer ne $layer} {
        lappend vias [list $t0 $t1]
      }
      return [list $pieces $vias]
    }
    if {$seg_layer eq $layer} {
      set under [expr {$t0 - $::plan(pad_strap_step)}]
      lappend pieces [list $layer $from [expr {$t0 - $::strap_space}]]
      lappend vias [list $under [expr {$t0 - $::strap_space}]]
      set layer [other_layer $layer]
      set from $under
    }
  }
  error "pad_straps: no $net ring segment found in front of the pad"
}

proc strap_clear {side pad net pieces a0 a1 shapes} {
  foreach piece $pieces {
    lassign $piece layer t0 t1
    set box [grow [to_box $side $pad $t0 $t1 $a0 $a1] $::strap_space]
    foreach shape $shapes {
      lassign $shape shape_net shape_layer shape_box ring
      if {$shape_net ne $net && $shape_layer eq $layer && [overlaps $box $shape_box]} {
        # The pieces cross the other net's ring segments on the other layer
        # by construction; any other overlap is a conflict
        return 0
      }
    }
  }
  return 1
}

# Outlines of the grid's own TopVia2 arrays, which a strap's vias must keep
# clear of where a strap runs over a stripe of its own net
proc grid_cuts {} {
  set cuts {}
  foreach net {VDD VSS} {
    foreach swire [[[block] findNet $net] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        if {[[$via getTopLayer] getName] eq "TopMetal2"} {
          lappend cuts [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
  }
  return $cuts
}

proc cut_clear {x y cuts} {
  set half [dbu [expr {$::strap_pitch / 2.0}]]
  set box [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
  foreach cut $cuts {
    if {[overlaps $box $cut]} {
      return 0
    }
  }
  return 1
}

set core [[block] getCoreArea]
set shapes [grid_shapes]
set cuts [grid_cuts]
set strap_count 0
foreach inst [[block] getInsts] {
  switch -- [[$inst getMaster] getName] {
    sg13g2_IOPadVdd { set net VDD }
    sg13g2_IOPadVss { set net VSS }
    default { continue }
  }
  set pad [$inst getBBox]
  set side [side_of $pad $core]

  # Ring segments in front of the pad, by depth
  set segments {}
  foreach shape $shapes {
    lassign $shape shape_net shape_layer shape_box ring
    if {!$ring} {
      continue
    }
    lassign [to_depth $side $pad $shape_box] t0 t1 a0 a1
    if {$t0 > $::plan(pad_height) && $a0 <= 0.0 && $a1 >= $::plan(pad_width)} {
      lappend segments [list $shape_net $shape_layer $t0 $t1]
    }
  }
  lassign [strap_plan $net $segments [dict get $strap_start $net]] pieces vias

  # The strap is centred on the pad unless a stripe of the other net on
  # one of its layers is in the way; then it moves along the side
  lassign [dict get $pad_pin_span $net] span0 span1
  set centre [expr {$::plan(pad_width) / 2.0}]
  set found 0
  for {set step 0} {$step <= 80} {incr step} {
    set offset [expr {($step % 2 ? -1 : 1) * (($step + 1) / 2) * 0.5}]
    set a0 [expr {$centre + $offset - $strap_width / 2.0}]
    set a1 [expr {$a0 + $strap_width}]
    if {$a0 < $span0 || $a1 > $span1} {
      continue
    }
    if {[strap_clear $side $pad $net $pieces $a0 $a1 $shapes]} {
      set found 1
      break
    }
  }
  if {!$found} {
    error "pad_straps: no clear run for the $net strap of [$inst getName]"
  }

  set swire [odb::dbSWire_create [[block] findNet $net] ROUTED]
  foreach piece $pieces {
    lassign $piece layer t0 t1
    odb::dbSBox_create $swire [dict get $strap_layers $layer] {*}[to_box $side $pad $t0 $t1 $a0 $a1] STRIPE
  }
  set placed 0
  foreach span $vias {
    lassign $span t0 t1
    for {set t [expr {$t0 + 1.0}]} {$t <= $t1 - 1.0} {set t [expr {$t + $strap_pitch}]} {
      for {set a [expr {$a0 + 1.0}]} {$a <= $a1 - 1.0} {set a [expr {$a + $strap_pitch}]} {
        lassign [to_box $side $pad $t $t $a $a] x y
        if {![cut_clear $x $y $cuts]} {
          continue
        }
        odb::dbSBox_create $swire $strap_via $x $y STRIPE
        incr placed
      }
    }
  }
  incr strap_count
  puts [format "pad_straps: %s %s %s side, %d pieces (%s), %d vias, run %.1f to %.1f um" \
    [$inst getName] $net $side [llength $pieces] [join [lmap piece $pieces {lindex $piece 0}] " "] \
    $placed $a0 $a1]
}
if {$strap_count != 8} {
  error "pad_straps: $strap_count core supply pads strapped, not 8"
}
