# ============================================================================
# spares.tcl : spare-cell islands and the revision-tie group
# ============================================================================

# Runs after the first global placement and before the scan stitch. Places
# are found by query: an island or the revision-tie group goes only where
# rows hold all its cells, clear of the array gap's blockage, the core edge
# and every fixed cell. Spare cells and their ties are fixed in place and
# kept out of repair; the spare flip-flops stay free of that mark, since the
# tree builder must connect them, and the scan stitch chains them like any
# other register. Writes spare_islands.txt into the layout folder.

# ----------------------------------------------------------------------------
# Free places
# ----------------------------------------------------------------------------

set ::spare_site [dbu $::plan(site_width)]
set ::spare_row_height [dbu $::plan(row_height)]

# Rows by their lower edge: {x0 x1 orient} pieces
proc spare_row_map {} {
  set map [dict create]
  foreach row [[block] getRows] {
    set box [$row getBBox]
    dict lappend map [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  return $map
}

proc spare_row_piece {y x0 x1} {
  if {![dict exists $::spare_rows $y]} {
    return {}
  }
  foreach piece [dict get $::spare_rows $y] {
    lassign $piece p0 p1 orient
    if {$x0 >= $p0 && $x1 <= $p1} {
      return $piece
    }
  }
  return {}
}

proc spare_overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Boxes where no spare cell may stand besides the rows' own gaps: the
# placement blockages (the keep-out and the array gap) and every fixed cell
proc spare_taken_boxes {} {
  set boxes {}
  foreach blockage [[block] getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach inst [[block] getInsts] {
    if {![$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# Whether a block of rows of the given widths fits with its lower left
# corner at x, y (a row edge): every row under it exists over its width,
# and nothing taken lies under it
proc spare_fits {x y widths} {
  set width [tcl::mathfunc::max {*}$widths]
  set box [list $x $y [expr {$x + $width}] [expr {$y + [llength $widths] * $::spare_row_height}]]
  lassign $::spare_core cx0 cy0 cx1 cy1
  set edge [dbu $::plan(spare_edge)]
  lassign $box x0 y0 x1 y1
  if {$x0 < $cx0 + $edge || $y0 < $cy0 + $edge || $x1 > $cx1 - $edge || $y1 > $cy1 - $edge} {
    return 0
  }
  for {set r 0} {$r < [llength $widths]} {incr r} {
    if {[spare_row_piece [expr {$y + $r * $::spare_row_height}] $x [expr {$x + $width}]] eq {}} {
      return 0
    }
  }
  foreach taken $::spare_taken {
    if {[spare_overlaps $box $taken]} {
      return 0
    }
  }
  return 1
}

# The free place nearest to a point (x plus y) for a block whose centre is
# wanted there, searched within a radius; returns {x y distance} or {}
proc spare_find {px py widths radius} {
  set width [tcl::mathfunc::max {*}$widths]
  set height [expr {[llength $widths] * $::spare_row_height}]
  set wanted_x [expr {$px - $width / 2}]
  set wanted_y [expr {$py - $height / 2}]
  set row_y0 [lindex $::spare_row_ys 0]
  set candidates {}
  set step [expr {5 * $::spare_site}]
  foreach y $::spare_row_ys {
    set dy [expr {abs($y - $wanted_y)}]
    if {$dy > $radius} {
      continue
    }
    for {set dx 0} {$dx + $dy <= $radius} {incr dx $step} {
      foreach sign {1 -1} {
        if {$dx == 0 && $sign < 0} {
          continue
        }
        set x [expr {$wanted_x + $sign * $dx}]
        set origin [lindex $::spare_core 0]
        set x [expr {$origin + (($x - $origin) / $::spare_site) * $::spare_site}]
        lappend candidates [list $x $y [expr {$dx + $dy}]]
      }
    }
  }
  foreach candidate [lsort -integer -index 2 $candidates] {
    lassign $candidate x y distance
    if {[spare_fits $x $y $widths]} {
      return $candidate
    }
  }
  return {}
}

# Places cells in rows from a lower left corner, each in its row's
# orientation, fixed
proc spare_place_rows {x y rows} {
  set r 0
  foreach row $rows {
    set row_y [expr {$y + $r * $::spare_row_height}]
    set piece [spare_row_piece $row_y $x [expr {$x + 1}]]
    set orient [lindex $piece 2]
    set cursor $x
    foreach inst $row {
      $inst setOrient $orient
      $inst setLocation $cursor $row_y
      $inst setPlacementStatus FIRM
      incr cursor [[$inst getMaster] getWidth]
    }
    incr r
  }
}

proc spare_rows_width {rows} {
  set widths {}
  foreach row $rows {
    set width 0
    foreach cell $row {
      incr width [[[ord::get_db] findMaster $cell] getWidth]
    }
    lappend widths $width
  }
  return $widths
}

# ----------------------------------------------------------------------------
# Boundary-scan cells
# ----------------------------------------------------------------------------

# The boundary-scan cells go to their pads now, as they will after the
# timing-driven placement, so that the bound below counts them where they
# end rather than where the first placement left them
source $::flow_dir/bsr_place.tcl
bsr_place

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------

# The clock nets as they leave their pads: the core clock's feeds every
# clock gate of the core domain, and the pixel clock has no gate
set ::pads [find_pads]
set core_clock [[[dict get $::pads pad_clk_core] findITerm p2c] getNet]
set pixel_clock [[[dict get $::pads pad_vid_clk] findITerm p2c] getNet]
set gate_count 0
foreach iterm [$core_clock getITerms] {
  if {[regexp {^sg13g2_s?lgcp} [[[$iterm getInst] getMaster] getName]]} {
    incr gate_count
  }
}
if {$gate_count == 0} {
  error "spares: the core clock net [$core_clock getName] feeds no clock gate"
}
puts "spares: core clock [$core_clock getName] feeds $gate_count clock gates, pixel clock [$pixel_clock getName]"

# Scan registers by place, with 1 for the pixel clock
set ::spare_registers {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] ne $::plan(scan_flop)} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  lassign [$inst getLocation] x y
  lappend ::spare_registers [list $x $y [expr {$net eq $pixel_clock}]]
}

# An island takes the pixel clock where most of the sixteen nearest scan
# registers have it, else the core clock
proc spare_domain {x y} {
  set nearest {}
  foreach register $::spare_registers {
    lassign $register rx ry pixel
    lappend nearest [list [expr {abs($rx - $x) + abs($ry - $y)}] $pixel]
  }
  set pixel 0
  foreach item [lrange [lsort -integer -index 0 $nearest] 0 15] {
    incr pixel [lindex $item 1]
  }
  return [expr {$pixel > 8 ? "pixel" : "core"}]
}

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------

set box [[block] getCoreArea]
set ::spare_core [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
set ::spare_rows [spare_row_map]
set ::spare_row_ys [lsort -integer [dict keys $::spare_rows]]
set ::spare_taken [spare_taken_boxes]

proc master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no cell $name"
  }
  return $master
}

# ----------------------------------------------------------------------------
# Revision-tie group beside the TAP
# ----------------------------------------------------------------------------

set tap_x 0
set tap_y 0
set tap_count 0
foreach inst [[block] getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[string first u_core/u_tap/ $name] != 0 || [string first $::plan(revision_group)/ $name] == 0} {
    continue
  }
  set box [$inst getBBox]
  incr tap_x [expr {([$box xMin] + [$box xMax]) / 2}]
  incr tap_y [expr {([$box yMin] + [$box yMax]) / 2}]
  incr tap_count
}
if {$tap_count == 0} {
  error "spares: no cell of the TAP"
}
set tap_x [expr {$tap_x / $tap_count}]
set tap_y [expr {$tap_y / $tap_count}]
set group {}
foreach cell $::plan(revision_cells) {
  set name $::plan(revision_group)/$cell
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[block] findInst [string map {/ \\/} $name]]
  }
  if {$inst eq "NULL"} {
    error "spares: no revision-tie cell $::plan(revision_group)/$cell"
  }
  lappend group $inst
}
set group_widths [spare_rows_width [list [lmap inst $group {[$inst getMaster] getName}]]]
set place [spare_find $tap_x $tap_y $group_widths [dbu 300.0]]
if {$place eq {}} {
  error "spares: no free row for the revision-tie group within 300 um of the TAP"
}
lassign $place gx gy distance
spare_place_rows $gx $gy [list $group]
foreach inst $group {
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}
set width [lindex $group_widths 0]
lappend ::spare_taken [list $gx $gy [expr {$gx + $width}] [expr {$gy + $::spare_row_height}]]
puts [format "spares: revision-tie group at (%.2f, %.2f), %.1f um from the TAP's centre" \
  [um $gx] [um $gy] [um $distance]]

# ----------------------------------------------------------------------------
# Islands
# ----------------------------------------------------------------------------

set ::spare_masters [dict create tielo sg13g2_tielo tiehi sg13g2_tiehi]
foreach {kind cell count} $::plan(spare_mix) {
  dict set ::spare_masters $kind $cell
}
set island_rows {}
foreach row $::plan(spare_rows) {
  lappend island_rows [lmap cell $row {dict get $::spare_masters [lindex [split $cell _] 0]}]
}
set ::island_widths [spare_rows_width $island_rows]
set island_width [tcl::mathfunc::max {*}$::island_widths]
set island_height [expr {[llength $::island_widths] * $::spare_row_height}]

set ::islands {}
set ::island_count 0

proc build_island {x y why} {
  global core_clock pixel_clock
  set index $::island_count
  incr ::island_count
  set prefix spare_$index
  set cx [expr {$x + [tcl::mathfunc::max {*}$::island_widths] / 2}]
  set cy [expr {$y + [llength $::island_widths] * $::spare_row_height / 2}]
  set domain [spare_domain $cx $cy]
  set clock [expr {$domain eq "pixel" ? $pixel_clock : $core_clock}]

  # Cells and ties
  set insts [dict create]
  foreach row $::plan(spare_rows) {
    foreach cell $row {
      set kind [lindex [split $cell _] 0]
      dict set insts $cell [odb::dbInst_create [block] [master [dict get $::spare_masters $kind]] ${prefix}_$cell]
    }
  }
  set tie_nets [dict create]
  foreach tie {lo_0 lo_1 hi_0 hi_1} {
    set inst [dict get $insts tie$tie]
    set net [odb::dbNet_create [block] ${prefix}_tied_$tie]
    [$inst findITerm [expr {[string match lo* $tie] ? "L_LO" : "L_HI"}]] connect $net
    dict set tie_nets $tie $net
  }
  foreach {cell pins} $::plan(spare_ties) {
    set inst [dict get $insts $cell]
    foreach {pin tie} $pins {
      [$inst findITerm $pin] connect [dict get $tie_nets $tie]
    }
  }
  foreach cell {ff_0 ff_1} {
    [[dict get $insts $cell] findITerm CLK] connect $clock
  }
  dict for {tie net} $tie_nets {
    $net setDoNotTouch 1
  }

  # Places, and the repair mark on all but the flip-flops
  set rows {}
  foreach row $::plan(spare_rows) {
    lappend rows [lmap cell $row {dict get $insts $cell}]
  }
  spare_place_rows $x $y $rows
  dict for {cell inst} $insts {
    if {![string match ff_* $cell]} {
      $inst setDoNotTouch 1
    }
  }
  lappend ::spare_taken [list $x $y [expr {$x + [tcl::mathfunc::max {*}$::island_widths]}] \
    [expr {$y + [llength $::island_widths] * $::spare_row_height}]]
  lappend ::islands [list $index $cx $cy $domain $why]
}

# Staggered grid. A grid point without room within a quarter pitch is
# dropped rather than crowded against a macro, and the bound below decides
# where the cells around it need an island.
lassign $::spare_core cx0 cy0 cx1 cy1
set pitch [dbu $::plan(spare_pitch)]
set half [expr {$pitch / 2}]
set moved 0
set dropped 0
for {set j 0} {$cy0 + $half + $j * $pitch < $cy1} {incr j} {
  set py [expr {$cy0 + $half + $j * $pitch}]
  for {set px [expr {$cx0 + $half + ($j % 2) * $half}]} {$px < $cx1} {incr px $pitch} {
    set place [spare_find $px $py $::island_widths [expr {$pitch / 4}]]
    if {$place eq {}} {
      incr dropped
      continue
    }
    lassign $place x y distance
    if {$distance > $::spare_site * 5} {
      incr moved
      build_island $x $y moved
    } else {
      build_island $x $y grid
    }
  }
}
puts "spares: [llength $::islands] islands on the grid, $moved of them moved, $dropped grid points without room"

# Every place where a standard cell can stand is measured: the cells as
# placed, and points along every row at the sample step, so that cells that
# later stages move or add are counted too. A point further than the bound,
# less the margin, from every island gets an island near it, the furthest
# first.
set step [dbu $::plan(spare_sample)]
set ::spare_points {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isPad] || [$master isBlock] || [$master isCover] || [$master isFiller]} {
    continue
  }
  set box [$inst getBBox]
  lappend ::spare_points [list [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}] [$inst getName]]
}
set cells [llength $::spare_points]
foreach row [[block] getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
    lappend ::spare_points [list $x $y "row [$row getName]"]
  }
}
set ::spare_nearest {}
foreach point $::spare_points {
  lassign $point x y
  set nearest -1
  foreach island $::islands {
    lassign $island index ix iy
    set d [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$nearest < 0 || $d < $nearest} {
      set nearest $d
    }
  }
  lappend ::spare_nearest $nearest
}
puts "spares: $cells cells and [expr {[llength $::spare_points] - $cells}] row points measured"

proc spare_furthest {} {
  set worst 0
  set worst_at {}
  foreach point $::spare_points nearest $::spare_nearest {
    if {$nearest > $worst} {
      set worst $nearest
      set worst_at $point
    }
  }
  return [list $worst $worst_at]
}

proc spare_update {} {
  lassign [lindex $::islands end] index ix iy
  set updated {}
  foreach point $::spare_points nearest $::spare_nearest {
    lassign $point x y
    set d [expr {abs($ix - $x) + abs($iy - $y)}]
    lappend updated [expr {$d < $nearest ? $d : $nearest}]
  }
  set ::spare_nearest $updated
}

set bound [dbu [expr {$::plan(spare_bound) - $::plan(spare_margin)}]]
set added 0
while 1 {
  lassign [spare_furthest] worst worst_at
  if {$worst <= $bound} {
    break
  }
  lassign $worst_at x y name
  set place [spare_find $x $y $::island_widths $bound]
  if {$place eq {}} {
    error [format "spares: %s at (%.1f, %.1f) lies %.1f um from the nearest island, and no room for one lies within %.1f um" \
      $name [um $x] [um $y] [um $worst] [um $bound]]
  }
  if {$added >= 80} {
    error "spares: $added islands added, and $name still lies [um $worst] um from the nearest"
  }
  lassign $place ix iy distance
  build_island $ix $iy added
  spare_update
  puts [format "spares: island added %.1f um from %s at (%.1f, %.1f), which lay %.1f um from the nearest" \
    [um $distance] $name [um $x] [um $y] [um $worst]]
  incr added
}
puts [format "spares: %d islands added for places beyond %.0f um; the furthest now lies %.1f um from an island" \
  $added [um $bound] [um $worst]]

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

set per_island 0
foreach row $::plan(spare_rows) {
  incr per_island [llength $row]
}
set record [open $::layout_dir/spare_islands.txt w]
puts $record "# spare-cell islands written by flow/spares.tcl: INDEX X Y (centre, um from the die origin) CLOCK PLACE"
puts $record [format "# pitch %.1f um staggered, %d islands of %d cells, bound %.1f um, furthest cell at the spare stage %.1f um" \
  $::plan(spare_pitch) [llength $::islands] $per_island $::plan(spare_bound) [um $worst]]
foreach island $::islands {
  lassign $island index x y domain why
  puts $record [format "%3d %9.2f %9.2f %-5s %s" $index [um $x] [um $y] $domain $why]
}
close $record
set pixel_islands [llength [lsearch -all -index 3 $::islands pixel]]
puts [format "spares: %d islands, %d cells (%d on the pixel clock), revision-tie group of %d cells" \
  [llength $::islands] [expr {[llength $::islands] * $per_island}] $pixel_islands [llength $group]]
