# ============================================================================
# check_floorplan.tcl : placed layout against the floorplan settings
# ============================================================================

# Usage: openroad -exit scripts/check_floorplan.tcl
# CHECK_DEF (default $LAYOUT_DIR/2_place.def) and CHECK_CHAINS (default
# $LAYOUT_DIR/scan_chains.txt) name the files judged.

source [file join [file dirname [info script]] .. flow setup.tcl]

set def_file   [env_or CHECK_DEF    $::layout_dir/2_place.def]
set chain_file [env_or CHECK_CHAINS $::layout_dir/scan_chains.txt]
set ::passed 0
set ::failed 0

proc verdict {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
    incr ::passed
  } else {
    puts "FAIL $name: $detail"
    incr ::failed
  }
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[um [$box xMin]] < $x1 && [um [$box xMax]] > $x0 \
    && [um [$box yMin]] < $y1 && [um [$box yMax]] > $y0}]
}

proc plain {name} {
  return [string map {. /} [string map {\\ ""} $name]]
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

# ----------------------------------------------------------------------------
# Core and utilization
# ----------------------------------------------------------------------------

set core_x0 [expr {ceil($::plan(core_offset) / $::plan(site_width)) * $::plan(site_width)}]
set core_y0 [expr {ceil($::plan(core_offset) / $::plan(row_height)) * $::plan(row_height)}]
set die [[block] getDieArea]
verdict die [expr {abs([um [$die dx]] - $::plan(die)) < 0.01 && abs([um [$die dy]] - $::plan(die)) < 0.01}] \
  [format "%.2f x %.2f um, plan %.2f" [um [$die dx]] [um [$die dy]] $::plan(die)]

set core [[block] getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set unplaced 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master isPad] || [$master isFiller] || [$master isCover]} {
    continue
  }
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
verdict utilization [expr {$utilization <= $::plan(util_limit)}] \
  [format "%.1f%% of the core (plan %.1f%%, limit %.1f%%)" $utilization $::plan(utilization) $::plan(util_limit)]
verdict placed [expr {$unplaced == 0}] "$unplaced instances unplaced"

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

set wires 0
foreach net [[block] getNets] {
  if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach box [$wire getGeometry] {
      if {[overlaps $box $kx0 $ky0 $kx1 $ky1]} {
        incr wires
      }
    }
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

set pads [find_pads]
set die_size [um [$die dx]]
foreach side {west north east south} {
  set bad {}
  set previous -1
  foreach name $::plan(pads_$side) {
    if {![dict exists $pads $name]} {
      lappend bad "$name missing"
      continue
    }
    set box [[dict get $pads $name] getBBox]
    set cx [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
    set cy [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
    set edge [expr {$::plan(seal_ring) + $::plan(pad_height)}]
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
# Macros
# ----------------------------------------------------------------------------

foreach {role kind pattern x y orient} $::plan(macros) {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $::plan(macro_$kind) && [string match $pattern [plain [$inst getName]]]} {
      lappend found $inst
    }
  }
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

# Each chain is traced in the layout from its scan-in pad through SCD pins,
# buffers and the lockup latch, and must reach its scan-out pad
proc next_stage {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$master eq $::plan(scan_flop) && $pin eq "SCD"} {
      return [list flop $inst]
    }
    if {$master eq $::plan(scan_lockup) && $pin eq "D"} {
      return [list lockup $inst]
    }
    if {[regexp {^sg13g2_buf} $master]} {
      set next [next_stage [[$inst findITerm X] getNet]]
      if {$next ne {}} {
        return $next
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
    if {$depth < 6 && [regexp {^sg13g2_(buf|inv|mux2)} [[$inst getMaster] getName]]} {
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

set high {}
foreach net [[block] getNets] {
  if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach box [$wire getGeometry] {
    set layer [[$box getTechLayer] getName]
    if {[string match TopMetal* $layer] || [string match TopVia* $layer]} {
      lappend high [plain [$net getName]]
      break
    }
  }
}
verdict signal_layers [expr {$::plan(signal_layers) eq "Metal1-Metal5" && [llength $high] == 0}] \
  "settings $::plan(signal_layers), [llength $high] signal nets above Metal5"

puts "$::passed passed, $::failed failed"
if {$::failed > 0 || $::passed == 0} {
  exit 1
}
