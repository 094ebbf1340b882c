# ============================================================================
# macros.tcl : SRAM placement, halos, keep-out and row cuts
# ============================================================================

# ----------------------------------------------------------------------------
# Macro lookup
# ----------------------------------------------------------------------------

# Macros are found by master and a pattern on the instance path, with the
# hierarchy separator written as /
proc find_macro {master pattern} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set path [string map {. /} [string map {\\ ""} [$inst getName]]]
    if {[string match $pattern $path]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macros: [llength $found] instances of $master match $pattern"
  }
  return [lindex $found 0]
}

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set core_box [[block] getCoreArea]
set core_x0  [um [$core_box xMin]]
set core_y0  [um [$core_box yMin]]
set core_w   [um [$core_box dx]]
set core_h   [um [$core_box dy]]
set blocked  {}

set ::macro_roles [dict create]
foreach {role kind pattern x y orient} $::plan(macros) {
  set inst [find_macro $::plan(macro_$kind) $pattern]
  set width  [um [[$inst getMaster] getWidth]]
  set height [um [[$inst getMaster] getHeight]]

  # Snap to the site and row grid, inside the core
  set px [snap $x $::plan(site_width)]
  set py [snap $y $::plan(row_height)]
  if {$px + $width > $core_w} {
    set px [expr {floor(($core_w - $width) / $::plan(site_width)) * $::plan(site_width)}]
  }
  if {$py + $height > $core_h} {
    set py [expr {floor(($core_h - $height) / $::plan(row_height)) * $::plan(row_height)}]
  }
  set odb_orient [dict get {N R0 FS MX} $orient]
  $inst setOrient $odb_orient
  $inst setLocation [dbu [expr {$core_x0 + $px}]] [dbu [expr {$core_y0 + $py}]]
  $inst setPlacementStatus FIRM
  dict set ::macro_roles $role $inst

  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  puts [format "macros: %-8s %-40s %s at core (%.2f, %.2f)" $role [$inst getName] $orient \
    [expr {$x0 - $core_x0}] [expr {$y0 - $core_y0}]]

  # Halo: narrow on the pin edge, which faces the logic
  set low  $::plan(halo_other)
  set high $::plan(halo_other)
  if {$orient eq "N"} {
    set low $::plan(halo_pin_edge)
  } else {
    set high $::plan(halo_pin_edge)
  }
  lappend blocked [list [expr {$x0 - $::plan(halo_other)}] [expr {$y0 - $low}] \
    [expr {$x1 + $::plan(halo_other)}] [expr {$y1 + $high}]]
}

foreach box $blocked {
  lassign $box x0 y0 x1 y1
  odb::dbBlockage_create [block] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
}

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------

lassign $::plan(keepout) kx0 ky0 kx1 ky1
set keepout [list [expr {$core_x0 + $kx0}] [expr {$core_y0 + $ky0}] \
  [expr {$core_x0 + $kx1}] [expr {$core_y0 + $ky1}]]
lassign $keepout kx0 ky0 kx1 ky1
odb::dbBlockage_create [block] [dbu $kx0] [dbu $ky0] [dbu $kx1] [dbu $ky1]
foreach name $::plan(keepout_layers) {
  set layer [[ord::get_db_tech] findLayer $name]
  odb::dbObstruction_create [block] $layer [dbu $kx0] [dbu $ky0] [dbu $kx1] [dbu $ky1]
}
lappend blocked $keepout

# ----------------------------------------------------------------------------
# Array gap
# ----------------------------------------------------------------------------

lassign $::plan(array_gap) gx0 gy0 gx1 gy1
set gap_blockage [odb::dbBlockage_create [block] \
  [dbu [expr {$core_x0 + $gx0}]] [dbu [expr {$core_y0 + $gy0}]] \
  [dbu [expr {$core_x0 + $gx1}]] [dbu [expr {$core_y0 + $gy1}]]]
$gap_blockage setMaxDensity $::plan(array_gap_density)

# ----------------------------------------------------------------------------
# Row cuts
# ----------------------------------------------------------------------------

# Rows are cut under macros, halos and the keep-out, so that no rail or cell
# is put there. Pieces shorter than 20 sites are dropped.
proc cut_rows_under {boxes} {
  set site_dbu [dbu $::plan(site_width)]
  set cut 0
  foreach row [[block] getRows] {
    set rbox [$row getBBox]
    set spans {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {[dbu $y1] <= [$rbox yMin] || [dbu $y0] >= [$rbox yMax]} {
        continue
      }
      if {[dbu $x1] <= [$rbox xMin] || [dbu $x0] >= [$rbox xMax]} {
        continue
      }
      lappend spans [list [dbu $x0] [dbu $x1]]
    }
    if {[llength $spans] == 0} {
      continue
    }
    set origin_x [$rbox xMin]
    set pieces {}
    set start $origin_x
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span s0 s1
      set end [expr {$origin_x + (($s0 - $origin_x) / $site_dbu) * $site_dbu}]
      if {$end > $start} {
        lappend pieces [list $start $end]
      }
      set next [expr {$origin_x + (($s1 - $origin_x + $site_dbu - 1) / $site_dbu) * $site_dbu}]
      if {$next > $start} {
        set start $next
      }
    }
    if {$start < [$rbox xMax]} {
      lappend pieces [list $start [$rbox xMax]]
    }
    set name   [$row getName]
    set site   [$row getSite]
    set orient [$row getOrient]
    set y      [$rbox yMin]
    odb::dbRow_destroy $row
    incr cut
    set part 0
    foreach piece $pieces {
      lassign $piece p0 p1
      set sites [expr {($p1 - $p0) / $site_dbu}]
      if {$sites >= 20} {
        odb::dbRow_create [block] ${name}_$part $site $p0 $y $orient HORIZONTAL $sites $site_dbu
        incr part
      }
    }
  }
  return $cut
}

puts "macros: [cut_rows_under $blocked] rows cut"
