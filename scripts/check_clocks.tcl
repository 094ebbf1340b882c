# ============================================================================
# check_clocks.tcl : clock skew and insertion delay at slow and fast
# ============================================================================

# Usage: openroad -exit scripts/check_clocks.tcl
# CHECK_DEF (default $LAYOUT_DIR/5_final.def) names the routed layout, and
# CHECK_SPEF_SLOW and CHECK_SPEF_FAST its parasitics (default sign-off's
# parasitics/CORNER.spef where present, else $LAYOUT_DIR/5_final.spef).
# Each corner is judged in a session of its own.
#
# Per clock and corner, the register clock pins must all be driven by the
# tree's buffers or inverters, their late arrivals must lie within a band of
# twice the larger of 0.3 ns and 2% of the period (0.5 ns more where SRAMs
# are clocked), and the tree's own insertion delay must stay under 40% of
# the period.

source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] check_verdicts.tcl]

set def_file       [env_or CHECK_DEF $::layout_dir/5_final.def]
set parasitics_dir [env_or PARASITICS_DIR $::project_dir/build/signoff/monsaraz/parasitics]
set corner         [env_or CHECK_CORNER all]

# ----------------------------------------------------------------------------
# Both corners, each in a session of its own
# ----------------------------------------------------------------------------

if {$corner eq "all"} {
  foreach name {slow fast} {
    catch {exec env CHECK_CORNER=$name [info nameofexecutable] -no_splash -exit [info script] 2>@1} output
    foreach line [split $output "\n"] {
      if {[regexp {^(PASS|FAIL|CLOCK) } $line]} {
        puts $line
      }
    }
    if {![add_session_tally $output]} {
      verdict $name 0 "the session ended without a verdict"
    }
  }
  finish
}

# ----------------------------------------------------------------------------
# One corner
# ----------------------------------------------------------------------------


set libraries {
  slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C fast_1p32V_m40C}
}
lassign [dict get $libraries $corner] cells pads srams spef_name
set spef [spef_for $corner $spef_name]

foreach file [list $def_file $spef] {
  if {![file exists $file]} {
    verdict input 0 "$file is missing"
    finish
  }
}

read_views
read_def $def_file
read_liberty $::platform_dir/lib/sg13g2_stdcell_$cells.lib
read_liberty $::platform_dir/lib/sg13g2_io_$pads.lib
foreach master $::macro_masters {
  read_liberty $::sram_dir/lib/${master}_$srams.lib
}
set ::clock_tree_built 1
read_sdc $::sdc_file
read_spef $spef
puts "CLOCK $corner: $def_file with $spef"

# ----------------------------------------------------------------------------
# Built tree
# ----------------------------------------------------------------------------

# A register clock pin driven straight from a port, pad, multiplexer or gate
# has no tree
set bare {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_register_clock"] {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set driver_ok 0
  if {$net ne "NULL"} {
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] \
          && [regexp {^sg13g2_(buf|inv)_} [[[$other getInst] getMaster] getName]]} {
        set driver_ok 1
      }
    }
  }
  if {!$driver_ok} {
    lappend bare [get_full_name $pin]
  }
}
verdict "$corner tree" [expr {[llength $bare] == 0}] \
  "[llength $bare] register clock pins without a tree buffer [lrange $bare 0 4]"

# ----------------------------------------------------------------------------
# Skew and insertion delay per clock
# ----------------------------------------------------------------------------

# The timer's latency report, with only this corner loaded, gives the
# source latency and the latest arrival at the register clock pins. Only the
# rising edge at the source and at the pins is taken: every flop of the kit
# takes the rising edge, and the other pairs only show the divider's
# generated clocks from their far edge.
proc rise_latency {clock} {
  sta::redirect_string_begin
  report_clock_latency -clocks [get_clocks $clock] -digits 4
  set text [sta::redirect_string_end]
  set block [lindex [regexp -inline {rise -> rise\n(.*?)skew} $text] 1]
  set number {(-?[\d.]+)}
  if {![regexp -line "^\\s*$number\\s+$number\\s+source latency" $block whole source_low source_high]} {
    return {}
  }
  if {![regexp -line "^\\s*$number\\s+$number\\s+latency\\s*$" $block whole low high]} {
    return {}
  }
  return [list $source_high $low $high]
}

# SRAM clock pins are hung on the tree up to 0.5 ns ahead of the registers,
# so a clock that reaches SRAMs gets that much more room
foreach clock [get_clocks *] {
  set name [get_name $clock]
  # A pin that several clocks reach (behind a clock multiplexer) is judged
  # once, under the first of its clocks by name
  set sinks {}
  foreach pin [get_pins -quiet -of_objects [all_registers -edge_triggered -clock $clock] -filter "is_register_clock"] {
    if {[lindex [lsort [lmap other [get_property $pin clocks] {get_name $other}]] 0] eq $name} {
      lappend sinks $pin
    }
  }
  if {[llength $sinks] == 0} {
    continue
  }
  set macros 0
  foreach pin $sinks {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      incr macros
    }
  }
  set period [get_property $clock period]
  set band [expr {2.0 * max(0.3, 0.02 * $period) + ($macros > 0 ? 0.5 : 0.0)}]
  set limit [expr {0.4 * $period}]
  set latency [rise_latency $name]
  if {[llength $latency] == 0} {
    verdict "$corner $name" 0 "no latency reported"
    continue
  }
  lassign $latency source earliest latest
  set network [expr {$latest - $source}]

  # Skew is the spread of the late arrivals over the pins. Pins behind an
  # inverter, which see the other edge half a period later, are set apart.
  set arrivals [lsort -real [lmap pin $sinks {get_property $pin arrival_max_rise}]]
  set middle [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  set main {}
  foreach arrival $arrivals {
    if {abs($arrival - $middle) < 0.25 * $period} {
      lappend main $arrival
    }
  }
  set skew [expr {[lindex $main end] - [lindex $main 0]}]
  puts [format "CLOCK %-5s %-16s %5d sinks (%d SRAM pins, %d on the other edge), insertion %.3f ns, skew %.3f ns" \
    $corner $name [llength $sinks] $macros [expr {[llength $arrivals] - [llength $main]}] $network $skew]
  verdict "$corner $name skew" [expr {$skew <= $band}] [format "%.3f ns (limit %.3f ns)" $skew $band]
  verdict "$corner $name insertion" [expr {$network <= $limit && $network > 0.0}] \
    [format "%.3f ns after the source (limit %.3f ns)" $network $limit]
}

finish
