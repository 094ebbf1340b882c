# ============================================================================
# power_sources.tcl : supply feed points at the pads, as sign-off sources
# ============================================================================

# Prints the [power] sources of the sign-off configuration from a routed
# DEF. Each core supply pad is joined to the core ring by its own strap, and
# each of the eight is fed on the part of its strap that lies inside the
# pad: VDD on TopMetal2 over the pad's pin, VSS on TopMetal1 over its band.
# No other point feeds the core grid. IOVDD and IOVSS are fed on the
# TopMetal1 band of each I/O supply pad's pin.

source [file join [file dirname [info script]] .. flow setup.tcl]
read_views
read_def [env_or CHECK_DEF $::layout_dir/5_final.def]

proc um2 {value} {
  return [format %.2f [expr {$value / 1000.0}]]
}

set points [dict create VDD {} VSS {} IOVDD {} IOVSS {}]

# Every pad cell, and the pieces of each supply's straps inside them
set pads {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isPad]} {
    lappend pads [$inst getBBox]
  }
}
set ends [dict create VDD {} VSS {}]
foreach net {VDD VSS} {
  foreach swire [[[block] findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        continue
      }
      set layer [[$sbox getTechLayer] getName]
      foreach pad $pads {
        set x0 [expr {max([$sbox xMin], [$pad xMin])}]
        set y0 [expr {max([$sbox yMin], [$pad yMin])}]
        set x1 [expr {min([$sbox xMax], [$pad xMax])}]
        set y1 [expr {min([$sbox yMax], [$pad yMax])}]
        if {$x0 < $x1 && $y0 < $y1} {
          dict lappend ends $net [list $layer [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
        }
      }
    }
  }
}

foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  set pad [$inst getBBox]
  switch -- $master {
    sg13g2_IOPadVdd   { set net VDD }
    sg13g2_IOPadVss   { set net VSS }
    sg13g2_IOPadIOVdd { set net IOVDD }
    sg13g2_IOPadIOVss { set net IOVSS }
    default { continue }
  }
  if {$net eq "VDD" || $net eq "VSS"} {
    set cx [expr {([$pad xMin] + [$pad xMax]) / 2}]
    set cy [expr {([$pad yMin] + [$pad yMax]) / 2}]
    set best {}
    set best_distance 0
    foreach end [dict get $ends $net] {
      lassign $end layer x y
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$best eq {} || $distance < $best_distance} {
        set best $end
        set best_distance $distance
      }
    }
    if {$best eq {} || $best_distance > [dbu $::plan(pad_height)]} {
      error "power_sources: no $net strap starts in [$inst getName]"
    }
    lassign $best layer x y
    if {[lsearch -exact [dict get $points $net] [list $layer [um2 $x] [um2 $y]]] < 0} {
      dict lappend points $net [list $layer [um2 $x] [um2 $y]]
    }
  } else {
    # The I/O supply bands cross the pad on TopMetal1, IOVDD from 66 to
    # 91.5 um and IOVSS from 7 to 32.5 um in from the die edge; the point is
    # in the middle of the band, at the middle of the pad
    set depth [dbu [expr {$net eq "IOVDD" ? 78.0 : 20.0}]]
    set core [[block] getCoreArea]
    if {[$pad xMax] <= [$core xMin]} {
      set x [expr {[$pad xMin] + $depth}] ; set y [expr {([$pad yMin] + [$pad yMax]) / 2}]
    } elseif {[$pad xMin] >= [$core xMax]} {
      set x [expr {[$pad xMax] - $depth}] ; set y [expr {([$pad yMin] + [$pad yMax]) / 2}]
    } elseif {[$pad yMax] <= [$core yMin]} {
      set x [expr {([$pad xMin] + [$pad xMax]) / 2}] ; set y [expr {[$pad yMin] + $depth}]
    } else {
      set x [expr {([$pad xMin] + [$pad xMax]) / 2}] ; set y [expr {[$pad yMax] - $depth}]
    }
    dict lappend points $net [list TopMetal1 [um2 $x] [um2 $y]]
  }
}

foreach net {VDD VSS IOVDD IOVSS} {
  set items {}
  foreach point [dict get $points $net] {
    lassign $point layer x y
    lappend items "\[\"$layer\", $x, $y\]"
  }
  if {[llength $items] == 0} {
    error "power_sources: no feed point for $net"
  }
  puts "sources.$net = \[[join $items {, }]\]"
}
