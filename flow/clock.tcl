# ============================================================================
# clock.tcl : clock trees, SRAM clock taps and timing repair
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_views
read_timing_views
read_db $::layout_dir/2_place.odb
read_constraints
set_layers
set_flow_dont_use
source_hook cts

# ----------------------------------------------------------------------------
# Clock tree settings
# ----------------------------------------------------------------------------

# Liberty's fanout limit of 8 binds the tree too, leaves included
set cluster_size     8
set root_distance    160.0
set tree_skew        0.20

# SRAM clock pins are hung on the register tree this much ahead of the mean
# register arrival at the slow corner. The window keeps the macros within
# the planned 0.5 ns, wire to the pin included.
set macro_early_min  0.15
set macro_early_max  0.45

# Hold margin into the SRAMs is 0.07 ns over the flow's own, set as clock
# uncertainty on their clock pins over the SDC's 0.05 ns
set hold_margin        0.03
set macro_hold_extra   0.07
set sdc_hold_uncertainty 0.05
set setup_margin       0.10

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

proc iterm_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  if {[$iterm getAvgXY] ne "0"} {
    lassign [$iterm getAvgXY] found x y
    return [list $x $y]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_of {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Tree nets below a root net, with their inversion parity, through the
# buffers and inverters that the tree builder placed
proc tree_nets {root} {
  set found [list [list $root 0]]
  set queue [list [list $root 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net parity
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![is_buffer $inst]} {
        continue
      }
      set next_parity [expr {$parity ^ [string match sg13g2_inv_* [[$inst getMaster] getName]]}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found [list [$output getNet] $next_parity]
          lappend queue [list [$output getNet] $next_parity]
        }
      }
    }
  }
  return $found
}

proc signal_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc nearest_distance {net x y} {
  set best 1e12
  foreach iterm [$net getITerms] {
    lassign [iterm_xy $iterm] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best} {
      set best $distance
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder would balance the SRAMs with the registers. They are taken
# off, and hung on the built tree at an earlier point below, which helps the
# error buffer's read path and the hold at the SRAM inputs alike.
set macro_taps {}
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set groups [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} {
      continue
    }
    dict lappend groups [[$iterm getNet] getName] $iterm
  }
  dict for {net_name iterms} $groups {
    lappend macro_taps [list [$inst getName] $net_name [[block] findNet $net_name] $iterms]
    foreach iterm $iterms {
      $iterm disconnect
    }
  }
}
puts "clock: [llength $macro_taps] SRAM clock pin groups taken off the tree"

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

clock_tree_synthesis -sink_clustering_size $cluster_size \
  -distance_between_buffers $root_distance -max_skew $tree_skew
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAM clock taps
# ----------------------------------------------------------------------------

# Each group of pins goes to the nearest tree net of the right polarity whose
# driver switches inside the early window, with room under the fanout limit.
# Arrivals are those at the slow corner, where the read path binds.
set tap_report [open $::report_dir/3_cts_macro_taps.rpt w]
puts $tap_report [format "%-48s %-12s %-40s %8s %8s %8s" macro pins net mean tap early]
foreach tap $macro_taps {
  lassign $tap inst_name net_name root iterms
  set candidates {}
  set sink_arrivals {}
  foreach item [tree_nets $root] {
    lassign $item net parity
    if {$parity != 0} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      continue
    }
    set loads [signal_loads $net]
    foreach load $loads {
      set pin [pin_of $load]
      if {[get_property $pin is_register_clock]} {
        lappend sink_arrivals [get_property $pin arrival_max_rise]
      }
    }
    lappend candidates [list $net [get_property [pin_of $driver] arrival_max_rise] [llength $loads]]
  }
  if {[llength $sink_arrivals] == 0} {
    error "clock: no register tree below $net_name for $inst_name"
  }
  set mean [expr {[tcl::mathop::+ {*}$sink_arrivals] / [llength $sink_arrivals]}]

  lassign [iterm_xy [lindex $iterms 0]] x y
  set best NULL
  set best_distance 1e12
  set best_arrival 0.0
  foreach candidate $candidates {
    lassign $candidate net arrival fanout
    set early [expr {$mean - $arrival}]
    if {$early < $macro_early_min || $early > $macro_early_max} {
      continue
    }
    if {$fanout + [llength $iterms] > $cluster_size} {
      continue
    }
    set distance [nearest_distance $net $x $y]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
      set best_arrival $arrival
    }
  }
  if {$best eq "NULL"} {
    error "clock: no tree net of $net_name in the early window for $inst_name"
  }
  foreach iterm $iterms {
    $iterm connect $best
  }
  set pins [join [lmap iterm $iterms {[$iterm getMTerm] getName}] ","]
  puts $tap_report [format "%-48s %-12s %-40s %8.3f %8.3f %8.3f" $inst_name $pins [$best getName] \
    $mean $best_arrival [expr {$mean - $best_arrival}]]
}
close $tap_report

# ----------------------------------------------------------------------------
# Clocks without a tree
# ----------------------------------------------------------------------------

# The tree builder may leave a clock of ten registers or fewer on its source.
# Each such net gets buffers, eight loads at most each, grouped along x.
set mended 0
set unbuffered [dict create]
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_register_clock"] {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver [net_driver $net]
  if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
    continue
  }
  dict lappend unbuffered [$net getName] [list [lindex [iterm_xy $iterm] 0] [get_full_name $pin]]
}
dict for {net_name pins} $unbuffered {
  set ordered [lmap item [lsort -integer -index 0 $pins] {lindex $item 1}]
  set part 0
  for {set first 0} {$first < [llength $ordered]} {incr first $cluster_size} {
    set group [lrange $ordered $first [expr {$first + $cluster_size - 1}]]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $group] \
      -buffer_name clkmend_${mended}_$part -net_name clkmend_net_${mended}_$part
    incr part
  }
  puts "clock: [llength $pins] register clock pins on $net_name had no tree, $part buffer(s) added"
  incr mended
}
if {$mended > 0} {
  detailed_placement
}

# ----------------------------------------------------------------------------
# Timing after the tree
# ----------------------------------------------------------------------------

# Port budgets follow the tree's mean arrival, and the test-mode copies of
# clk_core appear on the clock multiplexers only now
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

proc timing_summary {stage} {
  puts [format "%s: setup WNS %.3f ns TNS %.2f ns (slow), hold WNS %.3f ns TNS %.2f ns (fast)" $stage \
    [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
    [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]]
}

proc cell_area {pattern} {
  set area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad] || [$master isFiller] || [$master isCover]} {
      continue
    }
    if {[string match $pattern [$inst getName]]} {
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  return $area
}

timing_summary "cts before repair"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The SRAM inputs get their extra hold margin as clock uncertainty on their
# clock pins, for the repair alone
set macro_clock_pins {}
foreach tap $macro_taps {
  foreach iterm [lindex $tap 3] {
    lappend macro_clock_pins [pin_of $iterm]
  }
}
set hold_uncertainty [expr {$sdc_hold_uncertainty + $macro_hold_extra}]
set_clock_uncertainty -hold $hold_uncertainty $macro_clock_pins

set area_before [cell_area *]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

unset_clock_uncertainty -hold $macro_clock_pins
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports and results
# ----------------------------------------------------------------------------

set clock_report $::report_dir/3_cts_clocks.rpt
file delete -force $clock_report
foreach corner {slow fast} {
  report_clock_latency -corner $corner -include_internal_latency >> $clock_report
  report_clock_skew -corner $corner >> $clock_report
  report_clock_skew -corner $corner
}

set hold_area [cell_area hold*]
set all_area [cell_area *]
puts [format "cts: cell area %.0f um2 (%.0f before repair), hold buffers %.0f um2, %.2f%% of it" \
  $all_area $area_before $hold_area [expr {100.0 * $hold_area / $all_area}]]
timing_summary "cts"
report_design_area
save_stage 3_cts
