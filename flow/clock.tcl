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
set root_distance    240.0
set tree_skew        0.20


# Hold margin into the SRAMs is 0.07 ns over the flow's own, set as clock
# uncertainty on their clock pins over the SDC's 0.05 ns
set hold_margin        0.03
set macro_hold_extra   0.07
set sdc_hold_uncertainty 0.05
set setup_margin       0.25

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

# Each group of pins is hung ahead of the registers that take the macro's
# read data, by the offset that ::plan(macro_early) gives its role and
# clock. Candidates are the tree nets of the right polarity whose driver
# switches near the window, with room under the fanout limit. Arrivals are
# those at the slow corner, where the read path binds.
proc macro_role {inst_name} {
  set plain [string map {\\ ""} $inst_name]
  foreach {role kind pattern x y orient} $::plan(macros) {
    if {[string match $pattern $plain]} {
      return $kind
    }
  }
  error "clock: $inst_name matches no macro of the plan"
}

proc early_window {kind clock} {
  foreach {role clock_name target low high} $::plan(macro_early) {
    if {$role eq $kind && $clock_name eq $clock} {
      return [list $target $low $high]
    }
  }
  error "clock: no early window for $kind on $clock"
}

# Clock pins of the registers whose data input the macro drives, straight
# or through buffers and inverters
proc read_registers {inst} {
  set found {}
  set queue {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [list [$iterm getNet] 0]
    }
  }
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net depth
    foreach load [signal_loads $net] {
      set load_inst [$load getInst]
      if {[is_buffer $load_inst] && $depth < 3} {
        foreach output [$load_inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [expr {$depth + 1}]]
          }
        }
        continue
      }
      foreach clock_pin [get_pins -quiet [$load_inst getName]/*] {
        if {[get_property $clock_pin is_register_clock]} {
          lappend found $clock_pin
        }
      }
    }
  }
  return [lsort -unique $found]
}

proc mean_arrival {pins} {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

set tap_report [open $::report_dir/3_cts_macro_taps.rpt w]
puts $tap_report [format "%-40s %-26s %-9s %-32s %7s %7s %7s %7s %s" \
  macro pins clock net mean tap early target reference]
foreach tap $macro_taps {
  lassign $tap inst_name net_name root iterms
  set inst [[block] findInst $inst_name]
  set candidates {}
  set tree_sinks {}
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
        lappend tree_sinks $pin
      }
    }
    lappend candidates [list $net [get_property [pin_of $driver] arrival_max_rise] [llength $loads]]
  }
  if {[llength $tree_sinks] == 0} {
    error "clock: no register tree below $net_name for $inst_name"
  }
  set clock [get_name [lindex [get_property [lindex $tree_sinks 0] clocks] 0]]
  lassign [early_window [macro_role $inst_name] $clock] target low high

  # Reference: the read-data registers on this clock, else the whole tree
  set reference {}
  foreach pin [read_registers $inst] {
    if {$clock in [lmap other [get_property $pin clocks] {get_name $other}]} {
      lappend reference $pin
    }
  }
  if {[llength $reference] > 0} {
    set mean [mean_arrival $reference]
    set reference_name "[llength $reference] read-data registers"
  } else {
    set mean [mean_arrival $tree_sinks]
    set reference_name "[llength $tree_sinks] registers of the tree"
  }

  lassign [iterm_xy [lindex $iterms 0]] x y
  set ordered {}
  foreach candidate $candidates {
    lassign $candidate net arrival fanout
    set early [expr {$mean - $arrival}]
    if {$early < $low || $early > $high + 0.3 || $fanout + [llength $iterms] > $cluster_size} {
      continue
    }
    lappend ordered [list $net [nearest_distance $net $x $y]]
  }
  # The nearest nets are each tried on the pins, and the one whose offset
  # comes closest to the target is kept. Routing and extraction move the
  # offset by 0.05 to 0.1 ns from this estimate, so the target sits well
  # inside the window.
  set ordered [lsort -real -index 1 $ordered]
  set kept NULL
  set tried {}
  set best_miss 1e9
  foreach candidate [lrange $ordered 0 7] {
    set net [lindex $candidate 0]
    foreach iterm $iterms {
      $iterm connect $net
    }
    estimate_parasitics -placement
    set early [expr {$mean - [get_property [pin_of [lindex $iterms 0]] arrival_max_rise]}]
    lappend tried [format %.3f $early]
    if {$early >= $low && $early <= $high && abs($early - $target) < $best_miss} {
      set kept $net
      set pin_early $early
      set best_miss [expr {abs($early - $target)}]
    }
    foreach iterm $iterms {
      $iterm disconnect
    }
  }
  if {$kept ne "NULL"} {
    foreach iterm $iterms {
      $iterm connect $kept
    }
    estimate_parasitics -placement
  }
  if {$kept eq "NULL"} {
    error "clock: no tree net of $net_name puts $inst_name inside $low to $high ns early\
      ([llength $tried] nets tried, offsets [lsort -real -unique $tried])"
  }
  set pins [join [lmap iterm $iterms {[$iterm getMTerm] getName}] ","]
  puts $tap_report [format "%-40s %-26s %-9s %-32s %7.3f %7.3f %7.3f %7.3f %s" $inst_name $pins $clock \
    [$kept getName] $mean [expr {$mean - $pin_early}] $pin_early $target $reference_name]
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
# Delayed branch of the bp_ready registers
# ----------------------------------------------------------------------------

# Delay cells go in one at a time ahead of the first input of the ready
# clock multiplexer, long ones first, until the added delay at slow nears
# the target. The delay cells slow down with the corner as the pads on the
# bp_clk to bp_ready loop do, so the fast corner gains about half as much.
# The multiplexer's other input, taken in test mode, stays on the tree.
set ready_pins [get_pins -of_objects [get_cells $::plan(ready_registers)] -filter "is_register_clock"]
if {[llength $ready_pins] == 0} {
  error "clock: no register matches $::plan(ready_registers)"
}
set ready_input [get_pins $::plan(ready_delay_pin)]
lassign $::plan(ready_delay) ready_target ready_low ready_high
estimate_parasitics -placement
set ready_base [mean_arrival $ready_pins]
set ready_added 0.0
set ready_cells 0
foreach {cell least} $::plan(ready_delay_cells) {
  while {$ready_target - $ready_added > $least} {
    insert_buffer -buffer_cell $cell -load_pins $ready_input \
      -buffer_name ready_delay_$ready_cells -net_name ready_delay_net_$ready_cells
    incr ready_cells
    estimate_parasitics -placement
    set ready_added [expr {[mean_arrival $ready_pins] - $ready_base}]
    if {$ready_cells > 10} {
      error "clock: ten delay cells give the bp_ready registers only $ready_added ns"
    }
  }
}
detailed_placement
estimate_parasitics -placement
set ready_added [expr {[mean_arrival $ready_pins] - $ready_base}]
puts [format "clock: %d delay cells delay the bp_ready registers by %.3f ns at slow (window %.2f to %.2f)" \
  $ready_cells $ready_added $ready_low $ready_high]
if {$ready_added < $ready_low || $ready_added > $ready_high} {
  error "clock: the bp_ready branch adds $ready_added ns, outside $ready_low to $ready_high"
}

# Later clock of the port registers
set port_root [[sta::sta_to_db_pin [get_pins $::plan(port_clock_root)]] getNet]
set port_loads [lmap iterm [signal_loads $port_root] {pin_of $iterm}]
set port_before [mean_arrival [get_pins -of_objects [all_registers -clock clk_half_q -edge_triggered] -filter "is_register_clock"]]
insert_buffer -buffer_cell $::plan(port_delay_cell) -load_pins $port_loads \
  -buffer_name port_delay -net_name port_delay_net
detailed_placement
estimate_parasitics -placement
set port_after [mean_arrival [get_pins -of_objects [all_registers -clock clk_half_q -edge_triggered] -filter "is_register_clock"]]
puts [format "clock: the port registers on clk_half_q are clocked %.3f ns later at slow" [expr {$port_after - $port_before}]]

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
repair_hold -hold_margin $hold_margin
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
