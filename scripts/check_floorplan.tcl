# ============================================================================
# check_floorplan.tcl : placed layout against the floorplan settings
# ============================================================================

# Usage: openroad -exit scripts/check_floorplan.tcl
# CHECK_DEF (default $LAYOUT_DIR/2_place.def) and CHECK_CHAINS (default
# $LAYOUT_DIR/scan_chains.txt) name the files judged. CHECK_FINAL_DEF
# (default $LAYOUT_DIR/5_final.def) names the final layout, whose
# utilization is reported when it exists. CHECK_ISLANDS (default
# $LAYOUT_DIR/spare_islands.txt) is the placement's list of spare-cell
# islands, and CHECK_VERSION (default 6) the version that the revision-tie
# group must wire.

source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] check_verdicts.tcl]

set def_file   [env_or CHECK_DEF       $::layout_dir/2_place.def]
set chain_file [env_or CHECK_CHAINS    $::layout_dir/scan_chains.txt]
set final_file [env_or CHECK_FINAL_DEF $::layout_dir/5_final.def]
set ::tolerance 0.005

proc note {name detail} {
  puts "INFO $name: $detail"
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[um [$box xMin]] < $x1 && [um [$box xMax]] > $x0 \
    && [um [$box yMin]] < $y1 && [um [$box yMax]] > $y0}]
}

proc plain {name} {
  return [string map {. /} [string map {\\ ""} $name]]
}

# Boxes as lists {x0 y0 x1 y1} in um
proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc box_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
  if {$dx <= $::tolerance || $dy <= $::tolerance} {
    return 0.0
  }
  return [expr {$dx * $dy}]
}

proc box_equal {a b} {
  foreach p $a q $b {
    if {abs($p - $q) > $::tolerance} {
      return 0
    }
  }
  return 1
}

proc box_area {box} {
  lassign $box x0 y0 x1 y1
  return [expr {($x1 - $x0) * ($y1 - $y0)}]
}

proc is_standard_cell {master} {
  return [expr {[$master isCore] && ![$master isFiller]}]
}

foreach file [list $def_file $chain_file] {
  if {![file exists $file]} {
    puts "FAIL input: $file is missing"
    puts "0 passed, 1 failed"
    exit 1
  }
}
read_views
read_def $def_file

set core_x0 [expr {ceil($::plan(core_offset) / $::plan(site_width)) * $::plan(site_width)}]
set core_y0 [expr {ceil($::plan(core_offset) / $::plan(row_height)) * $::plan(row_height)}]
set die [[block] getDieArea]
set die_size [um [$die dx]]
set core [[block] getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set pads [find_pads]

proc find_macro {kind pattern} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $::plan(macro_$kind) && [string match $pattern [plain [$inst getName]]]} {
      lappend found $inst
    }
  }
  return $found
}

set macros [dict create]
foreach {role kind pattern x y orient} $::plan(macros) {
  dict set macros $role [find_macro $kind $pattern]
}

# ----------------------------------------------------------------------------
# Die and utilization
# ----------------------------------------------------------------------------

verdict die [expr {abs($die_size - $::plan(die)) < 0.01 && abs([um [$die dy]] - $::plan(die)) < 0.01}] \
  [format "%.2f x %.2f um, plan %.2f" $die_size [um [$die dy]] $::plan(die)]

# Standard cells and macros only: pads, corners, I/O fillers and bond pads
# stand outside the core, and filler cells come after routing
set used 0.0
set cells 0
set blocks 0
set unplaced 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  if {[$master isBlock]} {
    incr blocks
  } elseif {[is_standard_cell $master]} {
    incr cells
  } else {
    continue
  }
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
verdict utilization [expr {abs($utilization - $::plan(utilization)) <= $::plan(util_tolerance)}] \
  [format "%.1f%% of the core with %d cells and %d macros, plan %.1f%% within %.1f points" \
  $utilization $cells $blocks $::plan(utilization) $::plan(util_tolerance)]
verdict placed [expr {$unplaced == 0}] "$unplaced instances unplaced"

# The final DEF is read as text, so that one database holds the judged design
proc def_utilization {file core_area} {
  set stream [open $file]
  set units 1000.0
  set die 0.0
  set inside 0
  set text ""
  set used 0.0
  set cells 0
  set unknown {}
  while {[gets $stream line] >= 0} {
    if {!$inside} {
      regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> units
      if {[regexp {^\s*DIEAREA\s+\(\s*(-?\d+)\s+-?\d+\s*\)\s+\(\s*(-?\d+)} $line -> x0 x1]} {
        set die [expr {($x1 - $x0) / double($units)}]
      }
      if {[regexp {^\s*COMPONENTS\s} $line]} {
        set inside 1
      }
      continue
    }
    if {[regexp {^\s*END\s+COMPONENTS} $line]} {
      break
    }
    append text " " $line
    if {[string first ";" $line] < 0} {
      continue
    }
    if {[regexp {^\s*-\s+\S+\s+(\S+)(.*)$} $text -> name rest] && [regexp {\+\s*(PLACED|FIXED|COVER)} $rest]} {
      set master [[ord::get_db] findMaster $name]
      if {$master eq "NULL"} {
        lappend unknown $name
      } elseif {[$master isBlock] || [is_standard_cell $master]} {
        set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
        incr cells
      }
    }
    set text ""
  }
  close $stream
  return [list [expr {100.0 * $used / $core_area}] $cells $die [lsort -unique $unknown]]
}

if {[file exists $final_file]} {
  lassign [def_utilization $final_file $core_area] final_utilization final_cells final_die unknown
  note utilization_final [format "%.1f%% of the core with %d cells and macros in %s%s%s" \
    $final_utilization $final_cells $final_file \
    [expr {abs($final_die - $die_size) > 0.01 ? [format ", whose die of %.2f um differs" $final_die] : ""}] \
    [expr {[llength $unknown] ? ", masters not found: [lrange $unknown 0 4]" : ""}]]
} else {
  note utilization_final "no final layout at $final_file, so no final figure"
}

# ----------------------------------------------------------------------------
# Band-buffer channels and column gap
# ----------------------------------------------------------------------------

# Each band-buffer pair faces across its channel: the FS macro below, the
# N macro above. The figures are the placed cell area in each region.
set regions {}
foreach {role kind pattern x y orient} $::plan(macros) {
  if {![regexp {^(.+)_0$} $role -> lane]} {
    continue
  }
  set lower [dict get $macros $role]
  set upper [expr {[dict exists $macros ${lane}_1] ? [dict get $macros ${lane}_1] : {}}]
  if {[llength $lower] != 1 || [llength $upper] != 1} {
    note density_$lane "macros of the pair not found"
    continue
  }
  lassign [box_um [$lower getBBox]] lx0 ly0 lx1 ly1
  lassign [box_um [$upper getBBox]] ux0 uy0 ux1 uy1
  lappend regions $lane channel [list [expr {max($lx0, $ux0)}] $ly1 [expr {min($lx1, $ux1)}] $uy0]
}
lassign $::plan(array_gap) gx0 gy0 gx1 gy1
lappend regions column_gap gap [list [expr {$core_x0 + $gx0}] [expr {$core_y0 + $gy0}] \
  [expr {$core_x0 + $gx1}] [expr {$core_y0 + $gy1}]]

set filled [dict create]
set counted [dict create]
foreach inst [[block] getInsts] {
  if {![is_standard_cell [$inst getMaster]] || ![$inst isPlaced]} {
    continue
  }
  set box [box_um [$inst getBBox]]
  foreach {name kind region} $regions {
    set area [box_overlap $box $region]
    if {$area > 0.0} {
      dict set filled $name [expr {[dict exists $filled $name] ? [dict get $filled $name] + $area : $area}]
      dict incr counted $name
    }
  }
}
foreach {name kind region} $regions {
  lassign $region x0 y0 x1 y1
  set area [expr {[dict exists $filled $name] ? [dict get $filled $name] : 0.0}]
  set count [expr {[dict exists $counted $name] ? [dict get $counted $name] : 0}]
  set extent [format "core x %.2f to %.2f, y %.2f to %.2f" \
    [expr {$x0 - $core_x0}] [expr {$x1 - $core_x0}] [expr {$y0 - $core_y0}] [expr {$y1 - $core_y0}]]
  if {$y1 <= $y0 || $x1 <= $x0} {
    note density_$name "empty region, $extent"
    continue
  }
  set limit [expr {$kind eq "gap" ? [format ", placement limit %.0f%%" $::plan(array_gap_density)] : ""}]
  note density_$name [format "%.1f%% of %.0f um2 by %d cells, %s%s" \
    [expr {100.0 * $area / [box_area $region]}] [box_area $region] $count $extent $limit]
}

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------

lassign $::plan(keepout) kx0 ky0 kx1 ky1
set kx0 [expr {$core_x0 + $kx0}]
set ky0 [expr {$core_y0 + $ky0}]
set kx1 [expr {$core_x0 + $kx1}]
set ky1 [expr {$core_y0 + $ky1}]

set inside {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isPad] || [[$inst getMaster] isCover]} {
    continue
  }
  if {[overlaps [$inst getBBox] $kx0 $ky0 $kx1 $ky1]} {
    lappend inside [plain [$inst getName]]
  }
}
verdict keepout_cells [expr {[llength $inside] == 0}] \
  "[llength $inside] cells or macros inside [lrange $inside 0 4]"

# Routed wires are read from the DEF's net section, since the database
# gives no shapes of a routed wire to a script. Points follow DEF's rule
# that * repeats the coordinate before.
proc routed_segments_inside {file_name x0 y0 x1 y1} {
  set stream [open $file_name]
  set text [read $stream]
  close $stream
  if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text whole units]} {
    error "no DEF units in $file_name"
  }
  set start [string first "\nNETS " $text]
  if {$start < 0} {
    return 0
  }
  set end [string first "\nEND NETS" $text $start]
  set inside 0
  set last {}
  foreach token [regexp -all -inline {ROUTED|NEW|\(\s*[-0-9*]+\s+[-0-9*]+(?:\s+[-0-9]+)?\s*\)|;} \
      [string range $text $start $end]] {
    if {$token in {ROUTED NEW ;}} {
      set last {}
      continue
    }
    lassign [string trim $token "() "] x y
    if {$x eq "*"} {
      set x [expr {[lindex $last 0] * $units}]
    }
    if {$y eq "*"} {
      set y [expr {[lindex $last 1] * $units}]
    }
    set point [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
    set from [expr {$last eq {} ? $point : $last}]
    set left   [expr {min([lindex $from 0], [lindex $point 0])}]
    set right  [expr {max([lindex $from 0], [lindex $point 0])}]
    set bottom [expr {min([lindex $from 1], [lindex $point 1])}]
    set top    [expr {max([lindex $from 1], [lindex $point 1])}]
    if {$right > $x0 && $left < $x1 && $top > $y0 && $bottom < $y1} {
      incr inside
    }
    set last $point
  }
  return $inside
}

set wires [routed_segments_inside $def_file $kx0 $ky0 $kx1 $ky1]
foreach net [[block] getNets] {
  if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlaps $box $kx0 $ky0 $kx1 $ky1]} {
        incr wires
      }
    }
  }
}
verdict keepout_wires [expr {$wires == 0}] "$wires signal wire shapes inside"

set hard 0
foreach blockage [[block] getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [um [$box xMin]] <= $kx0 + 0.01 && [um [$box yMin]] <= $ky0 + 0.01 \
      && [um [$box xMax]] >= $kx1 - 0.01 && [um [$box yMax]] >= $ky1 - 0.01} {
    set hard 1
  }
}
set covered {}
foreach obstruction [[block] getObstructions] {
  set box [$obstruction getBBox]
  if {[um [$box xMin]] <= $kx0 + 0.01 && [um [$box yMin]] <= $ky0 + 0.01 \
      && [um [$box xMax]] >= $kx1 - 0.01 && [um [$box yMax]] >= $ky1 - 0.01} {
    lappend covered [[$box getTechLayer] getName]
  }
}
set missing {}
foreach layer $::plan(keepout_layers) {
  if {[lsearch -exact $covered $layer] < 0} {
    lappend missing $layer
  }
}
verdict keepout_blockages [expr {$hard && [llength $missing] == 0}] \
  "placement blockage [expr {$hard ? "present" : "missing"}], routing blockage missing on {$missing}"

# ----------------------------------------------------------------------------
# Pads
# ----------------------------------------------------------------------------

set pad_side [dict create]
foreach side {west north east south} {
  set bad {}
  set previous -1
  foreach name $::plan(pads_$side) {
    dict set pad_side $name $side
    if {![dict exists $pads $name]} {
      lappend bad "$name missing"
      continue
    }
    set box [[dict get $pads $name] getBBox]
    set cx [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
    set cy [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
    set edge [expr {$::plan(pad_ring_offset) + $::plan(pad_height)}]
    switch $side {
      west  { set ok [expr {[um [$box xMax]] <= $edge + 0.01}];             set along $cy }
      east  { set ok [expr {[um [$box xMin]] >= $die_size - $edge - 0.01}]; set along $cy }
      south { set ok [expr {[um [$box yMax]] <= $edge + 0.01}];             set along $cx }
      north { set ok [expr {[um [$box yMin]] >= $die_size - $edge - 0.01}]; set along $cx }
    }
    if {!$ok} {
      lappend bad "$name off the $side side"
    } elseif {$along <= $previous} {
      lappend bad "$name out of order"
    }
    set previous $along
  }
  verdict pads_$side [expr {[llength $bad] == 0}] \
    "[llength $::plan(pads_$side)] pads in order[expr {[llength $bad] ? ", [join $bad {, }]" : ""}]"
}
set corners 0
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_Corner"} {
    incr corners
  }
}
verdict pad_count [expr {[dict size $pads] == 4 * $::plan(pads_per_side) && $corners == 4}] \
  "[dict size $pads] pads, $corners corners"

# ----------------------------------------------------------------------------
# Bond pads and seal ring
# ----------------------------------------------------------------------------

set bonds {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] eq $::plan(bond_pad)} {
    lappend bonds $inst [box_um [$inst getBBox]]
  }
}

# Each bond pad abuts the outer edge of its pad, inset along the pad
set size $::plan(bond_pad_size)
set inset $::plan(bond_pad_inset)
set bad {}
set matched [dict create]
dict for {name pad} $pads {
  if {![dict exists $pad_side $name]} {
    continue
  }
  lassign [box_um [$pad getBBox]] px0 py0 px1 py1
  switch [dict get $pad_side $name] {
    west  { set want [list [expr {$px0 - $size}] [expr {$py0 + $inset}] $px0 [expr {$py0 + $inset + $size}]] }
    east  { set want [list $px1 [expr {$py0 + $inset}] [expr {$px1 + $size}] [expr {$py0 + $inset + $size}]] }
    south { set want [list [expr {$px0 + $inset}] [expr {$py0 - $size}] [expr {$px0 + $inset + $size}] $py0] }
    north { set want [list [expr {$px0 + $inset}] $py1 [expr {$px0 + $inset + $size}] [expr {$py1 + $size}]] }
  }
  set touching {}
  foreach {bond box} $bonds {
    if {[box_overlap $box $want] > 0.0} {
      lappend touching $bond $box
    }
  }
  if {[llength $touching] != 2} {
    lappend bad "$name has [expr {[llength $touching] / 2}] bond pads"
    continue
  }
  lassign $touching bond box
  if {![box_equal $box $want] || ![[$bond getMaster] isCover]} {
    lappend bad "$name bond pad [plain [$bond getName]] misplaced"
    continue
  }
  dict set matched $bond $name
}
set stray [expr {[llength $bonds] / 2 - [dict size $matched]}]
verdict bond_pads [expr {[llength $bad] == 0 && $stray == 0 && [dict size $matched] == 4 * $::plan(pads_per_side)}] \
  [format "%d bond pads, %d against the outer edge of their pads, %d elsewhere%s" \
  [expr {[llength $bonds] / 2}] [dict size $matched] $stray \
  [expr {[llength $bad] ? ": [join [lrange $bad 0 5] {, }]" : ""}]]

# Nothing may stand in the seal ring's allowance at the die edge
set closest {}
set closest_distance 1e9
foreach inst [[block] getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set distance [expr {min($x0, $y0, $die_size - $x1, [um [$die dy]] - $y1)}]
  if {$distance < $closest_distance} {
    set closest_distance $distance
    set closest [plain [$inst getName]]
  }
}
verdict seal_ring [expr {$closest_distance >= $::plan(seal_ring) - $::tolerance}] \
  [format "closest instance %s at %.2f um from the die edge, allowance %.2f um" \
  $closest $closest_distance $::plan(seal_ring)]

# ----------------------------------------------------------------------------
# Supply pad straps
# ----------------------------------------------------------------------------

# Positions around a pad are given as depth t from the pad's outer edge
# towards the core and run a along the side from the pad's lower x or y
proc to_depth {side pad box} {
  lassign $pad px0 py0 px1 py1
  lassign $box x0 y0 x1 y1
  switch -- $side {
    west  { return [list [expr {$x0 - $px0}] [expr {$x1 - $px0}] [expr {$y0 - $py0}] [expr {$y1 - $py0}]] }
    east  { return [list [expr {$px1 - $x1}] [expr {$px1 - $x0}] [expr {$y0 - $py0}] [expr {$y1 - $py0}]] }
    south { return [list [expr {$y0 - $py0}] [expr {$y1 - $py0}] [expr {$x0 - $px0}] [expr {$x1 - $px0}]] }
    north { return [list [expr {$py1 - $y1}] [expr {$py1 - $y0}] [expr {$x0 - $px0}] [expr {$x1 - $px0}]] }
  }
}

proc other_net {net} {
  return [expr {$net eq "VDD" ? "VSS" : "VDD"}]
}

# Grid shapes of both supplies on the two top layers: metal as
# {layer box kind}, kind being ring, stripe or via, and the cuts between
# the two layers as boxes
set strap_layers {TopMetal1 TopMetal2}
set metal [dict create VDD {} VSS {}]
set cuts [dict create VDD {} VSS {}]
foreach net {VDD VSS} {
  set db_net [[block] findNet $net]
  if {$db_net eq "NULL"} {
    continue
  }
  foreach swire [$db_net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        set layers [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
        foreach layer $layers {
          if {$layer in $strap_layers} {
            dict lappend metal $net [list $layer [box_um $sbox] via]
          }
        }
        if {[lsort $layers] eq $strap_layers} {
          dict lappend cuts $net [box_um $sbox]
        }
        continue
      }
      set layer [[$sbox getTechLayer] getName]
      if {$layer in $strap_layers} {
        dict lappend metal $net [list $layer [box_um $sbox] [expr {[$sbox getWireShapeType] eq "RING" ? "ring" : "stripe"}]]
      }
    }
  }
}

# Pin shapes of the pad ring, which meet the straps inside the pads
set pins [dict create VDD {} VSS {}]
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isPad]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
      continue
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {[$layer getName] in $strap_layers} {
        dict lappend pins [$net getName] [list $inst [$layer getName] \
          [list [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]]]
      }
    }
  }
}

proc cuts_in {net box} {
  lassign $box x0 y0 x1 y1
  set count 0
  foreach cut [dict get $::cuts $net] {
    lassign $cut cx0 cy0 cx1 cy1
    set cx [expr {($cx0 + $cx1) / 2.0}]
    set cy [expr {($cy0 + $cy1) / 2.0}]
    if {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1} {
      incr count
    }
  }
  return $count
}

proc intersection {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]]
}

# A layer change must lie within one step ahead of, or behind, a ring
# segment of the other net that the strap crosses on the other layer
proc change_at_crossing {before after zone segments} {
  lassign $zone z0 z1
  foreach segment $segments {
    lassign $segment layer s0 s1
    if {[lindex $after 0] ne $layer && [lindex $before 0] eq $layer \
        && [lindex $after 1] <= $s0 + $::tolerance && [lindex $after 2] >= $s1 - $::tolerance \
        && $z1 <= $s0 + $::tolerance && $s0 - $z0 <= $::plan(pad_strap_step) + $::tolerance} {
      return 1
    }
    if {[lindex $before 0] ne $layer && [lindex $after 0] eq $layer \
        && [lindex $before 1] <= $s0 + $::tolerance && [lindex $before 2] >= $s1 - $::tolerance \
        && $z0 >= $s1 - $::tolerance && $z1 - $s1 <= $::plan(pad_strap_step) + $::tolerance} {
      return 1
    }
  }
  return 0
}

set supply_pads 0
set first_layer [dict create VDD TopMetal2 VSS TopMetal1]
foreach name [lsort [dict keys $pads]] {
  set inst [dict get $pads $name]
  switch -- [[$inst getMaster] getName] {
    sg13g2_IOPadVdd { set net VDD }
    sg13g2_IOPadVss { set net VSS }
    default { continue }
  }
  incr supply_pads
  if {![dict exists $pad_side $name]} {
    verdict strap_$name 0 "pad not in the plan's pad order"
    continue
  }
  set side [dict get $pad_side $name]
  set pad [box_um [$inst getBBox]]
  set problems {}

  # Nearest ring segment of each net in front of the pad: layer, depth
  # range and box
  set segments [dict create]
  foreach shape_net {VDD VSS} {
    set nearest {}
    foreach shape [dict get $metal $shape_net] {
      lassign $shape layer box kind
      lassign [to_depth $side $pad $box] t0 t1 a0 a1
      if {$kind eq "ring" && $t0 > $::plan(pad_height) && $a0 <= $::tolerance && $a1 >= $::plan(pad_width) - $::tolerance \
          && ($nearest eq {} || $t0 < [lindex $nearest 1])} {
        set nearest [list $layer $t0 $t1 $box]
      }
    }
    if {$nearest ne {}} {
      dict set segments $shape_net $nearest
    }
  }
  if {[dict size $segments] != 2} {
    verdict strap_$name 0 "ring segment in front of the pad found for [join [dict keys $segments] { and }] only"
    continue
  }

  # Strap shapes: over the pad's run, starting ahead of their own ring
  set straps [dict create VDD {} VSS {}]
  set counts {}
  foreach shape_net {VDD VSS} {
    set ring_t0 [lindex [dict get $segments $shape_net] 1]
    set per_layer [dict create TopMetal1 0 TopMetal2 0]
    foreach shape [dict get $metal $shape_net] {
      lassign $shape layer box kind
      lassign [to_depth $side $pad $box] t0 t1 a0 a1
      if {$kind eq "stripe" && $t0 >= -$::tolerance && $t0 < $ring_t0 - $::tolerance \
          && $a1 > $::tolerance && $a0 < $::plan(pad_width) - $::tolerance \
          && [box_area $box] > 1.0} {
        dict lappend straps $shape_net [list $layer $t0 $t1 $a0 $a1 $box]
        dict incr per_layer $layer
      }
    }
    lappend counts "$shape_net TopMetal1 [dict get $per_layer TopMetal1] TopMetal2 [dict get $per_layer TopMetal2]"
  }

  set own [lsort -real -index 1 [dict get $straps $net]]
  if {[llength $own] == 0} {
    verdict strap_$name 0 "straps [join $counts {, }], no $net strap"
    continue
  }

  # Start on the pad's own pin or band
  lassign [lindex $own 0] layer t0 t1 a0 a1 box
  set on_pin 0
  foreach pin [dict get $pins $net] {
    lassign $pin pin_inst pin_layer pin_box
    if {$pin_inst ne $inst || $pin_layer ne $layer} {
      continue
    }
    lassign [to_depth $side $pad $pin_box] p0 p1 q0 q1
    if {$t0 >= $p0 - $::tolerance && $t0 <= $p1 + $::tolerance \
        && $a0 >= $q0 - $::tolerance && $a1 <= $q1 + $::tolerance} {
      set on_pin 1
    }
  }
  if {$t0 > $::plan(pad_height) || $layer ne [dict get $first_layer $net] || !$on_pin} {
    lappend problems [format "starts on %s at depth %.2f, not on the pad's %s %s pin" \
      $layer $t0 [dict get $first_layer $net] $net]
  }

  # Follow the strap to its ring segment
  set other_segments [list [dict get $segments [other_net $net]]]
  lassign [dict get $segments $net] ring_layer ring_t0 ring_t1 ring_box
  set changes {}
  set joined 1
  set current [lindex $own 0]
  foreach piece [lrange $own 1 end] {
    lassign $current layer t0 t1 a0 a1 box
    lassign $piece next_layer n0 n1 b0 b1 next_box
    set zone [intersection $box $next_box]
    if {$layer eq $next_layer} {
      set touching [expr {$n0 <= $t1 + $::tolerance && $b0 < $a1 && $b1 > $a0}]
    } else {
      set touching [expr {[box_overlap $box $next_box] > 0.0}]
    }
    if {!$touching} {
      lappend problems [format "gap between depth %.2f and %.2f" $t1 $n0]
      set joined 0
      break
    }
    if {$layer ne $next_layer} {
      set zone_cuts [cuts_in $net $zone]
      lappend changes [format "%s at %.1f um by %d vias" $next_layer $n0 $zone_cuts]
      if {$zone_cuts == 0} {
        lappend problems [format "no vias where it changes to %s at depth %.2f" $next_layer $n0]
      }
      if {![change_at_crossing [list $layer $t0 $t1] [list $next_layer $n0 $n1] \
          [list [expr {max($t0, $n0)}] [expr {min($t1, $n1)}]] $other_segments]} {
        lappend problems [format "changes to %s at depth %.2f, away from the %s ring" \
          $next_layer $n0 [other_net $net]]
      }
    }
    set current [expr {$n1 > $t1 ? $piece : [lreplace $current 2 2 [expr {max($t1, $n1)}]]}]
  }

  # Reach the ring segment, by vias where the layers differ
  lassign $current layer t0 t1 a0 a1 box
  set ring_vias 0
  if {$joined && $t1 < $ring_t0 + $::tolerance} {
    lappend problems [format "ends at depth %.2f, short of the %s ring at %.2f to %.2f" $t1 $net $ring_t0 $ring_t1]
  } elseif {$joined && $layer ne $ring_layer} {
    set ring_vias [cuts_in $net [intersection $box $ring_box]]
    if {$ring_vias == 0} {
      lappend problems "no vias onto the $net ring"
    }
  }

  # No strap shape may overlap the other net on its own layer
  foreach shape_net {VDD VSS} {
    set against [dict get $metal [other_net $shape_net]]
    foreach pin [dict get $pins [other_net $shape_net]] {
      lappend against [list [lindex $pin 1] [lindex $pin 2] pin]
    }
    foreach strap [dict get $straps $shape_net] {
      set strap_box [lindex $strap 5]
      set strap_layer [lindex $strap 0]
      foreach shape $against {
        lassign $shape layer box kind
        if {$layer eq $strap_layer && [box_overlap $strap_box $box] > 0.0} {
          lappend problems [format "%s %s strap shape at depth %.2f overlaps %s" \
            $shape_net $strap_layer [lindex $strap 1] [other_net $shape_net]]
          break
        }
      }
    }
  }

  verdict strap_$name [expr {[llength $problems] == 0}] \
    [format "straps %s, layer change %s, onto the %s ring on %s%s%s" [join $counts {, }] \
    [expr {[llength $changes] ? [join $changes {, }] : "none"}] $net $ring_layer \
    [expr {$ring_vias ? " by $ring_vias vias" : ""}] \
    [expr {[llength $problems] ? ": [join [lrange $problems 0 3] {, }]" : ""}]]
}
set planned 0
foreach side {west north east south} {
  incr planned [llength [lsearch -all -regexp $::plan(pads_$side) {^pad_v(dd|ss)_}]]
}
verdict strap_pads [expr {$supply_pads == $planned && $planned > 0}] "$supply_pads core supply pads, plan $planned"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

foreach {role kind pattern x y orient} $::plan(macros) {
  set found [dict get $macros $role]
  if {[llength $found] != 1} {
    verdict macro_$role 0 "[llength $found] instances match $pattern"
    continue
  }
  set inst [lindex $found 0]
  set box [$inst getBBox]
  set dx [expr {[um [$box xMin]] - $core_x0 - $x}]
  set dy [expr {[um [$box yMin]] - $core_y0 - $y}]
  set want [dict get {N R0 FS MX} $orient]

  # The signal pins must lie on the edge that faces the logic
  set pin_y {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pbox [$iterm getBBox]
      lappend pin_y [um [$pbox yMin]]
    }
  }
  set low_edge [expr {abs([tcl::mathfunc::min {*}$pin_y] - [um [$box yMin]]) < 1.0}]
  set high_edge [expr {abs([tcl::mathfunc::max {*}$pin_y] - [um [$box yMax]]) < 1.0}]
  set facing [expr {$orient eq "N" ? $low_edge : $high_edge}]
  set ok [expr {[$inst getOrient] eq $want && abs($dx) <= $::plan(site_width) + 0.01 \
    && abs($dy) <= $::plan(row_height) + 0.01 && $facing && [$inst isFixed]}]
  verdict macro_$role $ok [format "%s at core (%.2f, %.2f), plan (%.2f, %.2f) %s, pins %s" \
    [$inst getOrient] [expr {[um [$box xMin]] - $core_x0}] [expr {[um [$box yMin]] - $core_y0}] \
    $x $y $orient [expr {$facing ? "facing the logic" : "facing away"}]]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set lengths {}
set listed {}
set order_bad {}
set chain -1
set stream [open $chain_file]
while {[gets $stream line] >= 0} {
  if {[regexp {^chain (\d+) \S+ \S+ (\d+)} $line -> chain length]} {
    lappend lengths $length
    set phase pixel
    continue
  }
  if {[regexp {^\s+\S+\s+(pixel|lockup|core)\s+\S+\s+(\S+)} $line -> domain name]} {
    if {$domain eq "pixel" && $phase ne "pixel" || $domain eq "lockup" && $phase ne "pixel"} {
      lappend order_bad "chain $chain: $name"
    }
    set phase $domain
    dict set listed $chain [concat [expr {[dict exists $listed $chain] ? [dict get $listed $chain] : {}}] [list $name]]
  }
}
close $stream
set count [llength $lengths]
verdict scan_count [expr {$count == $::plan(scan_chains)}] "$count chains, plan $::plan(scan_chains)"
if {$count > 0} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  verdict scan_balance [expr {$shortest > 0 && $longest <= $shortest * (1.0 + $::plan(scan_balance))}] \
    [format "%d to %d registers (%.2f%% apart, limit %.0f%%)" $shortest $longest \
    [expr {$shortest > 0 ? 100.0 * ($longest - $shortest) / $shortest : 100.0}] [expr {100 * $::plan(scan_balance)}]]
}
verdict scan_domains [expr {[llength $order_bad] == 0}] \
  "pixel registers, one lockup latch, then core registers[expr {[llength $order_bad] ? ": [lrange $order_bad 0 3]" : ""}]"

# Each chain is traced in the layout from its scan-in pad through SCD pins
# of scan flops of any drive, buffers, the delay cells and inverter pairs of
# repair and the lockup latch, and must reach its scan-out pad. A register
# reached through an odd number of inverters does not count.
proc next_stage {net {inverted 0} {depth 0}} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regsub {_\d+$} $master ""] eq [regsub {_\d+$} $::plan(scan_flop) ""] && $pin eq "SCD" && !$inverted} {
      return [list flop $inst]
    }
    if {$master eq $::plan(scan_lockup) && $pin eq "D" && !$inverted} {
      return [list lockup $inst]
    }
    if {$depth < 8 && [regexp {^sg13g2_(buf|dlygate|dlyb|inv)} $master]} {
      set flip [expr {[string match sg13g2_inv* $master] ? !$inverted : $inverted}]
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set next [next_stage [$out getNet] $flip [expr {$depth + 1}]]
          if {$next ne {}} {
            return $next
          }
        }
      }
    }
  }
  return {}
}

proc reaches_pad {net pad depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {$inst eq $pad} {
      return 1
    }
    if {$depth < 12 && [regexp {^sg13g2_(buf|inv|mux2|dlygate|dlyb)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [reaches_pad [$out getNet] $pad [expr {$depth + 1}]]} {
          return 1
        }
      }
    }
  }
  return 0
}

set traced_bad {}
set end_bad {}
set chained [dict create]
for {set i 0} {$i < $::plan(scan_chains)} {incr i} {
  if {![dict exists $pads pad_vid_data_$i] || ![dict exists $pads pad_bp_data_$i]} {
    lappend traced_bad "chain $i: scan pads missing"
    continue
  }
  set net [[[dict get $pads pad_vid_data_$i] findITerm p2c] getNet]
  set flops 0
  set last {}
  set seen [dict create]
  while {1} {
    set next [next_stage $net]
    if {$next eq {}} {
      break
    }
    lassign $next kind inst
    if {[dict exists $seen $inst]} {
      break
    }
    dict set seen $inst 1
    if {$kind eq "flop"} {
      incr flops
      set last $inst
      dict set chained $inst $i
    }
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  set expected [expr {$i < $count ? [lindex $lengths $i] : -1}]
  if {$flops != $expected || ![reaches_pad $net [dict get $pads pad_bp_data_$i] 0]} {
    lappend traced_bad "chain $i: $flops registers traced, $expected listed"
  }
  if {$last ne {}} {
    set name [plain [$last getName]]
    foreach word $::plan(scan_sync_names) {
      if {[string first $word $name] >= 0} {
        lappend end_bad "chain $i ends on $name"
      }
    }
  }
}
verdict scan_traced [expr {[llength $traced_bad] == 0}] \
  "scan-in pad to scan-out pad in the layout[expr {[llength $traced_bad] ? ": [join $traced_bad {, }]" : ""}]"
verdict scan_ends [expr {[llength $end_bad] == 0}] \
  "no chain ends on a synchronizer stage[expr {[llength $end_bad] ? ": [join $end_bad {, }]" : ""}]"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# Routed layers come from the DEF's net section, as for the keep-out
proc routed_nets_above {file_name} {
  set stream [open $file_name]
  set text [read $stream]
  close $stream
  set start [string first "\nNETS " $text]
  if {$start < 0} {
    return {}
  }
  set end [string first "\nEND NETS" $text $start]
  set high {}
  foreach statement [split [string range $text $start $end] ";"] {
    if {[regexp {^\s*-\s+(\S+)} $statement whole name]
        && [regexp {(?:ROUTED|NEW)\s+Top(?:Metal|Via)} $statement]} {
      lappend high [plain $name]
    }
  }
  return $high
}

set high [routed_nets_above $def_file]
verdict signal_layers [expr {$::plan(signal_layers) eq "Metal1-Metal5" && [llength $high] == 0}] \
  "settings $::plan(signal_layers), [llength $high] signal nets above Metal5"

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

set absent {}
foreach key {spare_mix spare_rows spare_ties spare_bound spare_reach spare_edge revision_group revision_cells} {
  if {![info exists ::plan($key)]} {
    lappend absent $key
  }
}
if {[llength $absent] > 0} {
  foreach item {spare_islands spare_mix spare_bound spare_clear spare_ties spare_chains spare_clocks revision_group} {
    verdict $item 0 "settings lack [join $absent {, }]"
  }
  finish
}

proc spare_kind {cell} {
  return [lindex [split $cell _] 0]
}

proc net_drivers {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  return $drivers
}

proc output_loads {inst} {
  set loads 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach term [[$iterm getNet] getITerms] {
      incr loads [$term isInputSignal]
    }
    incr loads [llength [[$iterm getNet] getBTerms]]
  }
  return $loads
}

proc problem_text {problems} {
  if {[llength $problems] == 0} {
    return ""
  }
  set text ": [join [lrange $problems 0 4] {, }]"
  if {[llength $problems] > 5} {
    append text " and [expr {[llength $problems] - 5}] more"
  }
  return $text
}

# Wanted cells of an island, name to master
set spare_master [dict create tielo sg13g2_tielo tiehi sg13g2_tiehi]
foreach {kind cell count} $::plan(spare_mix) {
  dict set spare_master $kind $cell
}
set spare_wanted [dict create]
foreach cell [concat {*}$::plan(spare_rows)] {
  set kind [spare_kind $cell]
  dict set spare_wanted $cell [expr {[dict exists $spare_master $kind] ? [dict get $spare_master $kind] : "none"}]
}

# Islands in the layout, index to cell name to instance
set islands [dict create]
foreach inst [[block] getInsts] {
  if {[regexp {^spare_(\d+)_(.+)$} [plain [$inst getName]] whole index cell]} {
    dict set islands $index $cell $inst
  }
}

# Island centres, the middle of the box around the island's cells
set centres [dict create]
dict for {index cells} $islands {
  set boxes [lmap inst [dict values $cells] {box_um [$inst getBBox]}]
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  dict set centres $index [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

# Islands as the placement listed them: index to {x y clock how}
set island_file [env_or CHECK_ISLANDS $::layout_dir/spare_islands.txt]
set listed [dict create]
set problems {}
set lines 0
if {[file exists $island_file]} {
  set stream [open $island_file]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    incr lines
    if {[regexp {^\s*(\d+)\s+([-\d.]+)\s+([-\d.]+)\s+(core|pixel)\s+(\S+)\s*$} $line whole index x y clock how]} {
      dict set listed $index [list $x $y $clock $how]
    } else {
      lappend problems "unread line \"[string trim $line]\""
    }
  }
  close $stream
}

# Island count and list
set island_count [dict size $islands]
if {[file exists $island_file]} {
  set ways [dict create]
  dict for {index entry} $listed {
    lassign $entry x y clock how
    dict incr ways $how
    if {![dict exists $centres $index]} {
      lappend problems "island $index listed but absent"
      continue
    }
    lassign [dict get $centres $index] cx cy
    if {abs($cx - $x) > 0.01 || abs($cy - $y) > 0.01} {
      lappend problems [format "island %d at (%.2f, %.2f), listed at (%.2f, %.2f)" $index $cx $cy $x $y]
    }
  }
  foreach index [dict keys $islands] {
    if {![dict exists $listed $index]} {
      lappend problems "island $index not listed"
    }
  }
  set ways_text [join [lmap {how count} $ways {string cat $count " " $how}] {, }]
  verdict spare_islands [expr {$island_count > 0 && $island_count == $lines && [llength $problems] == 0}] \
    [format "%d islands in the layout, %d lines in %s (%s), centres as listed%s" \
    $island_count $lines [file tail $island_file] $ways_text [problem_text $problems]]
} else {
  verdict spare_islands 0 "$island_count islands in the layout, no island list at $island_file"
}

# Mix of each island
set problems {}
set kinds [dict create]
foreach {kind cell count} $::plan(spare_mix) {
  set rows_count [llength [lsearch -all [lmap name [dict keys $spare_wanted] {spare_kind $name}] $kind]]
  if {$rows_count != $count} {
    lappend problems "settings: the rows hold $rows_count $kind, the mix $count"
  }
  dict set kinds $kind 0
}
dict set kinds tielo 0
dict set kinds tiehi 0
dict for {index cells} $islands {
  dict for {cell master} $spare_wanted {
    if {![dict exists $cells $cell]} {
      lappend problems "spare_${index}_$cell missing"
    } elseif {[[[dict get $cells $cell] getMaster] getName] ne $master} {
      lappend problems "spare_${index}_$cell is [[[dict get $cells $cell] getMaster] getName], not $master"
    } else {
      dict incr kinds [spare_kind $cell]
    }
  }
  foreach cell [dict keys $cells] {
    if {![dict exists $spare_wanted $cell]} {
      lappend problems "spare_${index}_$cell not in the mix"
    }
  }
}
set kinds_text [join [lmap {kind count} $kinds {string cat $kind " " $count " " [dict get $spare_master $kind]}] {, }]
verdict spare_mix [expr {$island_count > 0 && [llength $problems] == 0}] \
  [format "%d islands of %d cells: %s%s" $island_count [dict size $spare_wanted] $kinds_text [problem_text $problems]]

# Distance from every standard cell to the nearest island
set centre_list [dict values $centres]
set centre_index [dict keys $centres]
set worst -1.0
set worst_at {}
set fewest -1
set fewest_at {}
set cell_count 0
set beyond 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {![is_standard_cell $master] || ![$inst isPlaced] || [regexp {^spare_\d+_} [plain [$inst getName]]]} {
    continue
  }
  incr cell_count
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2.0}]
  set y [expr {($y0 + $y1) / 2.0}]
  set nearest 1e9
  set nearest_index -1
  set within 0
  foreach centre $centre_list index $centre_index {
    lassign $centre cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set nearest_index $index
    }
    if {$distance <= $::plan(spare_reach)} {
      incr within
    }
  }
  if {$nearest > $::plan(spare_bound) + $::tolerance} {
    incr beyond
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_at [list [plain [$inst getName]] [expr {$x - $core_x0}] [expr {$y - $core_y0}] $nearest_index]
  }
  if {$fewest < 0 || $within < $fewest} {
    set fewest $within
    set fewest_at [list [plain [$inst getName]] [expr {$x - $core_x0}] [expr {$y - $core_y0}]]
  }
}
if {$island_count > 0 && $cell_count > 0} {
  verdict spare_bound [expr {$worst <= $::plan(spare_bound) + $::tolerance}] \
    [format "furthest of %d cells %.1f um from island %d (%s at core (%.1f, %.1f)), %d cells beyond the bound of %.1f um" \
    $cell_count $worst [lindex $worst_at 3] {*}[lrange $worst_at 0 2] $beyond $::plan(spare_bound)]
  note spare_reach [format "every cell has at least %d islands within %.0f um (fewest at %s, core (%.1f, %.1f))" \
    $fewest $::plan(spare_reach) {*}$fewest_at]
} else {
  verdict spare_bound 0 "$island_count islands and $cell_count standard cells, no distance"
}

# Forbidden regions: keep-out, column gap and each macro with its halo. The
# halo is the pin-edge width on an edge that holds signal pins.
set regions [list keep-out [list $kx0 $ky0 $kx1 $ky1] "column gap" \
  [list [expr {$core_x0 + $gx0}] [expr {$core_y0 + $gy0}] [expr {$core_x0 + $gx1}] [expr {$core_y0 + $gy1}]]]
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set pin_edges {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [box_um [$iterm getBBox]] px0 py0 px1 py1
    foreach edge {west south east north} near [list [expr {$px0 - $x0}] [expr {$py0 - $y0}] [expr {$x1 - $px1}] [expr {$y1 - $py1}]] {
      if {$near < 1.0 && $edge ni $pin_edges} {
        lappend pin_edges $edge
      }
    }
  }
  set halo [dict create]
  foreach edge {west south east north} {
    dict set halo $edge [expr {$edge in $pin_edges ? $::plan(halo_pin_edge) : $::plan(halo_other)}]
  }
  lappend regions "halo of [plain [$inst getName]]" [list [expr {$x0 - [dict get $halo west]}] \
    [expr {$y0 - [dict get $halo south]}] [expr {$x1 + [dict get $halo east]}] [expr {$y1 + [dict get $halo north]}]]
}

# Every spare cell against the regions and the core edge margin
lassign [box_um [[block] getCoreArea]] ex0 ey0 ex1 ey1
set problems {}
set closest [dict create keep-out 1e9 "column gap" 1e9 halo 1e9 edge 1e9]
set spare_cells 0
dict for {index cells} $islands {
  dict for {cell inst} $cells {
    incr spare_cells
    set box [box_um [$inst getBBox]]
    lassign $box x0 y0 x1 y1
    foreach {name region} $regions {
      lassign $region rx0 ry0 rx1 ry1
      set apart [expr {max($rx0 - $x1, $x0 - $rx1, $ry0 - $y1, $y0 - $ry1)}]
      set group [expr {[string match halo* $name] ? "halo" : $name}]
      dict set closest $group [expr {min([dict get $closest $group], $apart)}]
      if {[box_overlap $box $region] > 0.0} {
        lappend problems "spare_${index}_$cell in the $name"
      }
    }
    set margin [expr {min($x0 - $ex0, $y0 - $ey0, $ex1 - $x1, $ey1 - $y1)}]
    dict set closest edge [expr {min([dict get $closest edge], $margin)}]
    if {$margin < $::plan(spare_edge) - $::tolerance} {
      lappend problems [format "spare_%s_%s %.2f um from the core edge" $index $cell $margin]
    }
  }
}
if {$spare_cells == 0} {
  verdict spare_clear 0 "no spare cells"
} else {
  verdict spare_clear [expr {[llength $problems] == 0}] \
    [format "%d spare cells, closest %.2f um to the keep-out, %.2f um to a macro halo, %.2f um to the column gap, %.2f um from the core edge (margin %.1f um)%s" \
    $spare_cells [dict get $closest keep-out] [dict get $closest halo] [dict get $closest "column gap"] \
    [dict get $closest edge] $::plan(spare_edge) [problem_text $problems]]
}

# Ties: every input but the flip-flops' clock and scan pins on a tie of its
# own island, of the settings' polarity
set polarity [dict create]
foreach {cell pins} $::plan(spare_ties) {
  foreach {pin tie} $pins {
    dict set polarity $cell $pin [lindex [split $tie _] 0]
  }
}
set tie_fanout 8
set problems {}
set inputs 0
set by_polarity [dict create lo 0 hi 0]
set largest 0
set tie_loads [dict create]
dict for {index cells} $islands {
  dict for {cell inst} $cells {
    set kind [spare_kind $cell]
    if {$kind in {tielo tiehi}} {
      set loads [output_loads $inst]
      set largest [expr {max($largest, $loads)}]
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          dict set tie_loads [plain [[$iterm getNet] getName]] $loads
        }
      }
      if {$loads > $tie_fanout} {
        lappend problems "spare_${index}_$cell drives $loads pins"
      }
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {$kind eq "ff" && $pin in {CLK SCD SCE}} {
        continue
      }
      incr inputs
      set where "spare_${index}_$cell $pin"
      if {![dict exists $polarity $cell $pin]} {
        lappend problems "$where has no tie in the settings"
        continue
      }
      set want [dict get $polarity $cell $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend problems "$where open"
        continue
      }
      set drivers [lmap term [net_drivers $net] {plain [[$term getInst] getName]}]
      set driver [lindex $drivers 0]
      if {[llength $drivers] != 1 || [llength [$net getBTerms]] > 0 || ![regexp "^spare_${index}_tie${want}_\\d+\$" $driver]} {
        lappend problems "$where on [plain [$net getName]], driven by [expr {[llength $drivers] ? $drivers : "nothing"}], not a tie$want of island $index"
        continue
      }
      dict incr by_polarity $want
    }
  }
}

# Tie nets by their number of loads
set counts [dict create]
dict for {net loads} $tie_loads {
  dict incr counts $loads
}
set count_text [join [lmap loads [lsort -integer [dict keys $counts]] {string cat [dict get $counts $loads] "x" $loads}] " "]
note spare_tie_loads "[dict size $tie_loads] tie nets, pins per net (nets x pins): $count_text"
verdict spare_ties [expr {$inputs > 0 && [llength $problems] == 0}] \
  [format "%d inputs tied within their islands (%d low, %d high), at most %d pins on a tie net (limit %d)%s" \
  $inputs [dict get $by_polarity lo] [dict get $by_polarity hi] $largest $tie_fanout [problem_text $problems]]

# Spare flip-flops on the traced chains
set flops {}
dict for {index cells} $islands {
  dict for {cell inst} $cells {
    if {[spare_kind $cell] eq "ff"} {
      lappend flops $index $cell $inst
    }
  }
}
set problems {}
set per_chain [dict create]
foreach {index cell inst} $flops {
  if {[dict exists $chained $inst]} {
    dict incr per_chain [dict get $chained $inst]
  } else {
    lappend problems "spare_${index}_$cell"
  }
}
set chain_text {}
for {set chain 0} {$chain < $::plan(scan_chains)} {incr chain} {
  lappend chain_text [expr {[dict exists $per_chain $chain] ? [dict get $per_chain $chain] : 0}]
}
verdict spare_chains [expr {[llength $flops] > 0 && [llength $problems] == 0}] \
  [format "%d of %d spare flip-flops reached by the chain trace (per chain %s)%s" \
  [expr {[llength $flops] / 3 - [llength $problems]}] [expr {[llength $flops] / 3}] $chain_text \
  [expr {[llength $problems] ? ", not reached: [join [lrange $problems 0 4] {, }]" : ""}]]

# Clock of each spare flip-flop, traced back from its CLK pin to a pad
# through buffers, inverters and delay cells only. Returns {pad stages
# inverted}, or {{} reason} where something else is met.
proc clock_origin {net} {
  set stages 0
  set inverted 0
  while {$stages < 64} {
    if {$net eq "NULL"} {
      return [list {} "an open pin"]
    }
    set drivers [net_drivers $net]
    if {[llength $drivers] != 1} {
      return [list {} "[llength $drivers] drivers on [plain [$net getName]]"]
    }
    set inst [[lindex $drivers 0] getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isPad]} {
      return [list [pad_key [$inst getName]] $stages $inverted]
    }
    if {![regexp {^sg13g2_(buf|inv|dlygate|dlyb)} $master]} {
      return [list {} "$master [plain [$inst getName]]"]
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return [list {} "[llength $inputs] inputs on [plain [$inst getName]]"]
    }
    incr stages
    set inverted [expr {$inverted ^ [string match sg13g2_inv* $master]}]
    set net [[lindex $inputs 0] getNet]
  }
  return [list {} "more than 64 cells"]
}

set domain_pad [dict create core pad_clk_core pixel pad_vid_clk]
set problems {}
set from [dict create pad_clk_core 0 pad_vid_clk 0]
set deepest 0
set inverted_count 0
foreach {index cell inst} $flops {
  lassign [clock_origin [[$inst findITerm CLK] getNet]] pad stages inverted
  if {$pad eq {}} {
    lappend problems "spare_${index}_$cell reaches $stages"
    continue
  }
  if {![dict exists $from $pad]} {
    lappend problems "spare_${index}_$cell reaches $pad"
    continue
  }
  dict incr from $pad
  set deepest [expr {max($deepest, $stages)}]
  incr inverted_count $inverted
  if {[dict exists $listed $index] && [dict get $domain_pad [lindex [dict get $listed $index] 2]] ne $pad} {
    lappend problems "spare_${index}_$cell on $pad, listed [lindex [dict get $listed $index] 2]"
  }
}
verdict spare_clocks [expr {[llength $flops] > 0 && [llength $problems] == 0}] \
  [format "%d spare flip-flops, %d from pad_clk_core and %d from pad_vid_clk, through at most %d buffers, inverters or delay cells, %d inverted%s" \
  [expr {[llength $flops] / 3}] [dict get $from pad_clk_core] [dict get $from pad_vid_clk] $deepest \
  $inverted_count [problem_text $problems]]

# Revision-tie group: pairs of tie-high and tie-low per version bit in one
# row, each pair abutting, with the loads on exactly one cell of a pair
set expected_version [env_or CHECK_VERSION 6]
set group [dict create]
set tap_x 0.0
set tap_y 0.0
set tap_count 0
foreach inst [[block] getInsts] {
  set name [plain [$inst getName]]
  if {[string first $::plan(revision_group)/ $name] == 0} {
    set cell [string range $name [string length $::plan(revision_group)/] end]
    if {$cell in $::plan(revision_cells)} {
      dict set group $cell $inst
    }
  } elseif {[string first [file dirname $::plan(revision_group)]/ $name] == 0} {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set tap_x [expr {$tap_x + ($x0 + $x1) / 2.0}]
    set tap_y [expr {$tap_y + ($y0 + $y1) / 2.0}]
    incr tap_count
  }
}
set problems {}
foreach cell $::plan(revision_cells) {
  if {![dict exists $group $cell]} {
    lappend problems "$cell missing"
  }
}
set version 0
set wired {}
set pairs [dict create]
set place "found"
if {[llength $problems] == 0} {
  set row_y {}
  set order {}
  foreach cell $::plan(revision_cells) {
    set inst [dict get $group $cell]
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    lappend row_y $y0
    lappend order [list $x0 $cell [[$inst getMaster] getName]]
    if {![regexp {^u_bit(\d+)_(hi|lo)$} $cell whole bit side]} {
      lappend problems "$cell not named by bit"
      continue
    }
    set loads [output_loads $inst]
    if {[[$inst getMaster] getName] ne "sg13g2_tie$side"} {
      lappend problems "$cell is [[$inst getMaster] getName]"
    }
    dict set pairs $bit $side [list $x0 $x1 $loads]
  }
  if {[llength [lsort -unique $row_y]] != 1} {
    lappend problems "cells in [llength [lsort -unique $row_y]] rows"
  }
  set order [lsort -real -index 0 $order]
  set masters [lmap item $order {lindex $item 2}]
  set x0 [lindex $order 0 0]
  set y0 [tcl::mathfunc::min {*}$row_y]
  if {$tap_count > 0} {
    set place [format "at core (%.2f, %.2f), %.1f um from the TAP's centre" [expr {$x0 - $core_x0}] \
      [expr {$y0 - $core_y0}] [expr {abs($x0 - $tap_x / $tap_count) + abs($y0 - $tap_y / $tap_count)}]]
  } else {
    set place [format "at core (%.2f, %.2f), no TAP cell found" [expr {$x0 - $core_x0}] [expr {$y0 - $core_y0}]]
  }
  foreach this [lrange $masters 0 end-1] next [lrange $masters 1 end] {
    if {$this eq $next} {
      lappend problems "not alternating: [join $masters { }]"
      break
    }
  }
  foreach bit [lsort -integer -decreasing [dict keys $pairs]] {
    if {![dict exists $pairs $bit hi] || ![dict exists $pairs $bit lo]} {
      lappend problems "bit $bit without a pair"
      continue
    }
    lassign [dict get $pairs $bit hi] hx0 hx1 high_loads
    lassign [dict get $pairs $bit lo] lx0 lx1 low_loads
    if {abs($hx1 - $lx0) > $::tolerance && abs($lx1 - $hx0) > $::tolerance} {
      lappend problems "bit $bit pair apart"
    }
    if {($high_loads > 0) == ($low_loads > 0)} {
      lappend problems "bit $bit with loads on [expr {$high_loads > 0 ? "both" : "neither"}]"
      append wired ?
      continue
    }
    append wired [expr {$high_loads > 0 ? 1 : 0}]
    set version [expr {$version | (($high_loads > 0) << $bit)}]
  }
}
if {[catch {expr {int($expected_version)}} expected]} {
  lappend problems "CHECK_VERSION $expected_version is not a number"
  set expected_text $expected_version
} else {
  set expected_text [format 0x%X $expected]
  if {$version != $expected || [string length $wired] == 0 || [string first ? $wired] >= 0} {
    lappend problems "version differs"
  }
}
verdict revision_group [expr {[llength $problems] == 0}] \
  [format "%d of %d cells %s, version 0x%X (%s) wired, expected %s%s" [dict size $group] \
  [llength $::plan(revision_cells)] $place $version $wired $expected_text [problem_text $problems]]

finish
