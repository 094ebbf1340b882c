# ============================================================================
# bsr_place.tcl : boundary-scan cells beside their pads
# ============================================================================

# ----------------------------------------------------------------------------
# Cells and their pads
# ----------------------------------------------------------------------------

# Instances of each boundary-scan cell by cell number, and the pad that the
# cell serves, from the names u_bsr/cell_NN_PIN and pad_PIN
proc bsr_cells {} {
  set cells {}
  foreach inst [[block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^u_bsr/cell_(\d+)_([^/]+)/} $name whole number pin]} {
      dict lappend cells [scan $number %d] $inst
      dict set ::bsr_pin [scan $number %d] $pin
    }
  }
  return $cells
}

# A control cell is named after its pin with _en added
proc bsr_pad {number} {
  set pin [dict get $::bsr_pin $number]
  set pad [[block] findInst pad_$pin]
  if {$pad eq "NULL"} {
    set pad [[block] findInst pad_[regsub {_en$} $pin ""]]
  }
  if {$pad eq "NULL"} {
    error "bsr_place: cell $number has no pad pad_$pin"
  }
  return $pad
}

# ----------------------------------------------------------------------------
# Obstacles
# ----------------------------------------------------------------------------

# Macros with their halo and the keep-out, in database units, widened by the
# margin that a cell keeps from them
proc bsr_obstacles {margin} {
  set boxes {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                          [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  set core [[block] getCoreArea]
  lassign $::plan(keepout) x0 y0 x1 y1
  lappend boxes [list [expr {[$core xMin] + [ord::microns_to_dbu $x0] - $margin}] \
                      [expr {[$core yMin] + [ord::microns_to_dbu $y0] - $margin}] \
                      [expr {[$core xMin] + [ord::microns_to_dbu $x1] + $margin}] \
                      [expr {[$core yMin] + [ord::microns_to_dbu $y1] + $margin}]]
  return $boxes
}

proc bsr_blocked {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# The target of a cell is the core edge opposite its pad's centre, moved in
# by the inset. Where a macro or the keep-out covers it, the target is the
# point just outside the covering box, beside or beyond it, that is free,
# inside the core and nearest to the pad.
proc bsr_target {pad boxes inset} {
  set core [[block] getCoreArea]
  set xmin [expr {[$core xMin] + $inset}]
  set ymin [expr {[$core yMin] + $inset}]
  set xmax [expr {[$core xMax] - $inset}]
  set ymax [expr {[$core yMax] - $inset}]
  set box [$pad getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {min(max($px, $xmin), $xmax)}]
  set y [expr {min(max($py, $ymin), $ymax)}]
  if {$px < [$core xMin]} {
    set x $xmin
  } elseif {$px > [$core xMax]} {
    set x $xmax
  } elseif {$py < [$core yMin]} {
    set y $ymin
  } else {
    set y $ymax
  }
  if {![bsr_blocked $x $y $boxes]} {
    return [list $x $y 0]
  }

  set best {}
  foreach cover $boxes {
    lassign $cover x0 y0 x1 y1
    if {!($x > $x0 && $x < $x1 && $y > $y0 && $y < $y1)} {
      continue
    }
    foreach candidate [list [list $x0 $y] [list $x1 $y] [list $x $y0] [list $x $y1]] {
      lassign $candidate cx cy
      if {$cx < $xmin || $cx > $xmax || $cy < $ymin || $cy > $ymax} {
        continue
      }
      if {[bsr_blocked $cx $cy $boxes]} {
        continue
      }
      set distance [expr {hypot($cx - $px, $cy - $py)}]
      if {$best eq "" || $distance < [lindex $best 2]} {
        set best [list $cx $cy $distance]
      }
    }
  }
  if {$best eq ""} {
    error "bsr_place: no free point near [$pad getName]"
  }
  return [list [lindex $best 0] [lindex $best 1] 1]
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Run after global placement and before legalization: each cell's instances
# move to its target, where detailed placement gives them sites.
proc bsr_place {} {
  set ::bsr_pin {}
  set cells [bsr_cells]
  if {[dict size $cells] == 0} {
    error "bsr_place: no boundary-scan cell in the design"
  }
  set margin [ord::microns_to_dbu $::plan(bsr_margin)]
  set inset [ord::microns_to_dbu $::plan(bsr_inset)]
  set boxes [bsr_obstacles $margin]
  set moved 0
  foreach number [lsort -integer [dict keys $cells]] {
    lassign [bsr_target [bsr_pad $number] $boxes $inset] x y off_edge
    incr moved $off_edge
    foreach inst [dict get $cells $number] {
      set master [$inst getMaster]
      $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $inst setPlacementStatus PLACED
    }
  }
  puts "bsr_place: [dict size $cells] cells at their pads, $moved of them beside a macro or the keep-out"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# One line a cell: its pad, the centre of its instances, the distance to
# the pad's centre, and whether an instance lies in the keep-out
proc bsr_report {file} {
  set ::bsr_pin {}
  set cells [bsr_cells]
  set core [[block] getCoreArea]
  lassign $::plan(keepout) k0 k1 k2 k3
  set keepout [list [expr {[$core xMin] + [ord::microns_to_dbu $k0]}] [expr {[$core yMin] + [ord::microns_to_dbu $k1]}] \
                    [expr {[$core xMin] + [ord::microns_to_dbu $k2]}] [expr {[$core yMin] + [ord::microns_to_dbu $k3]}]]
  set report [open $file w]
  puts $report [format "%-4s %-22s %-18s %5s %10s %10s %10s %7s" \
    cell instance pad insts "x (um)" "y (um)" "pad (um)" keepout]
  set inside 0
  set farthest 0.0
  foreach number [lsort -integer [dict keys $cells]] {
    set insts [dict get $cells $number]
    set sx 0.0
    set sy 0.0
    set in_keepout 0
    foreach inst $insts {
      set box [$inst getBBox]
      set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
      set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
      if {[bsr_blocked [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [list $keepout]]} {
        set in_keepout 1
      }
    }
    set count [llength $insts]
    set cx [expr {$sx / $count}]
    set cy [expr {$sy / $count}]
    set pad [bsr_pad $number]
    set box [$pad getBBox]
    set distance [expr {hypot($cx - ([$box xMin] + [$box xMax]) / 2.0, $cy - ([$box yMin] + [$box yMax]) / 2.0)}]
    set farthest [expr {max($farthest, [um $distance])}]
    incr inside $in_keepout
    set name [lindex [split [string map {\\ ""} [[lindex $insts 0] getName]] /] 1]
    puts $report [format "%-4d %-22s %-18s %5d %10.1f %10.1f %10.1f %7s" \
      $number $name [$pad getName] $count [um [expr {$cx - [$core xMin]}]] [um [expr {$cy - [$core yMin]}]] \
      [um $distance] [expr {$in_keepout ? "yes" : "no"}]]
  }
  puts $report [format "%d cells, %d in the keep-out, farthest %.1f um from its pad (core coordinates)" \
    [dict size $cells] $inside $farthest]
  close $report
  puts [format "bsr_report: %d cells, %d in the keep-out, farthest %.1f um from its pad" \
    [dict size $cells] $inside $farthest]
}
