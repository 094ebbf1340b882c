# ============================================================================
# check_clocks.tcl : clock tree skew, insertion and early clocks
# ============================================================================

source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] check_verdicts.tcl]

# The layout is built for the 150 MHz grade, so the constraints are read at
# its period unless CORE_PERIOD names the other grade. It is set in the
# environment, so that both corner sessions inherit it.
if {[env_or CORE_PERIOD ""] eq ""} {
  set ::env(CORE_PERIOD) 6.666
}

set def_file       [env_or CHECK_DEF $::layout_dir/5_final.def]
set parasitics_dir [env_or PARASITICS_DIR $::project_dir/build/signoff/monsaraz150/parasitics]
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

set core_clock clk_core
set half_clock clk_half
set core_period [get_property [get_clocks $core_clock] period]
puts [format "CLOCK %s: %s with %s, %s period %.3f ns (CORE_PERIOD %s)" \
  $corner $def_file $spef $core_clock $core_period $::env(CORE_PERIOD)]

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
# Sinks and their latencies
# ----------------------------------------------------------------------------

proc ready_register {name} {
  foreach pattern $::plan(ready_registers) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set edges {}
foreach clock [get_clocks *] {
  dict set edges [get_name $clock] [sta::time_sta_ui [lindex [$clock waveform] 0]]
}

# Each register clock pin is judged under one clock, the first of its clocks
# by name, so that a pin behind a clock multiplexer counts once. Its latency
# is its late rising arrival less the rising edge of that clock (clk_half_q
# rises at the falling edge of clk_core).
set sinks  {}
set macros {}
set ready  {}
set latency_of {}
set unclocked 0
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_register_clock"] {
  set clocks [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
  if {[llength $clocks] == 0} {
    incr unclocked
    continue
  }
  set clock [lindex $clocks 0]
  set latency [expr {[get_property $pin arrival_max_rise] - [dict get $edges $clock]}]
  set instance [get_full_name [$pin instance]]
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    dict lappend macros $instance [list $pin $clock $latency]
  } elseif {[ready_register $instance]} {
    lappend ready [list $instance $clock $latency]
  } else {
    dict lappend sinks $clock $latency
    dict set latency_of $instance $latency
  }
}
puts "CLOCK $corner: $unclocked register clock pins reached by no clock"

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ----------------------------------------------------------------------------
# Skew and insertion delay per clock
# ----------------------------------------------------------------------------

# SRAM clock pins and the delayed ready registers are left out here and
# judged by their own items below. The skew limit of clk_core is
# clock_skew_max at slow. At fast it is the stricter of that and the band of the other
# clocks (twice the larger of 0.3 ns and 2% of the period), which at either
# grade is 0.6 ns.
set clock_main {}
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set macro_count [llength [lsearch -all -index 1 [concat {*}[dict values $macros]] $name]]
  set ready_count [llength [lsearch -all -index 1 $ready $name]]
  if {![dict exists $sinks $name]} {
    if {$macro_count + $ready_count > 0} {
      verdict "$corner $name skew" 0 "no register sinks besides $macro_count SRAM pins and $ready_count ready registers"
    }
    continue
  }
  set period [get_property $clock period]
  set band [expr {2.0 * max(0.3, 0.02 * $period)}]
  if {$name eq $core_clock && $corner eq "slow"} {
    set skew_limit $::plan(clock_skew_max)
  } elseif {$name eq $core_clock} {
    set skew_limit [expr {min($band, $::plan(clock_skew_max))}]
  } else {
    set skew_limit $band
  }
  set insertion_limit [expr {$::plan(clock_insertion_pct) / 100.0 * $period}]

  # Pins behind an inverter see the other edge half a period later and are
  # set apart
  set latencies [lsort -real [dict get $sinks $name]]
  set middle [lindex $latencies [expr {[llength $latencies] / 2}]]
  set main {}
  foreach latency $latencies {
    if {abs($latency - $middle) < 0.25 * $period} {
      lappend main $latency
    }
  }
  dict set clock_main $name $main
  set skew [expr {[lindex $main end] - [lindex $main 0]}]
  set insertion [lindex $main end]

  puts [format "CLOCK %-5s %-16s %5d registers (%d on the other edge), %d SRAM pins, %d ready registers apart, insertion %.3f ns, skew %.3f ns" \
    $corner $name [llength $latencies] [expr {[llength $latencies] - [llength $main]}] \
    $macro_count $ready_count $insertion $skew]
  verdict "$corner $name skew" [expr {$skew <= $skew_limit}] \
    [format "%.3f ns among %d registers (limit %.3f ns)" $skew [llength $main] $skew_limit]
  verdict "$corner $name insertion" [expr {$insertion <= $insertion_limit && $insertion > 0.0}] \
    [format "%.3f ns (limit %.0f%% of %.3f ns, %.3f ns)" $insertion $::plan(clock_insertion_pct) $period $insertion_limit]
}

# ----------------------------------------------------------------------------
# Delayed ready registers
# ----------------------------------------------------------------------------

# Delay of each ready register behind the mean of the other clk_half
# registers. Only the slow corner is held to the window. The delay cells
# scale with the corner, so at fast it must only be positive.
lassign $::plan(ready_delay) target low high
set window [format "target %.2f ns, window %.2f to %.2f ns at slow" $target $low $high]
if {[llength $ready] == 0} {
  verdict "$corner ready" 0 "no register matches $::plan(ready_registers) ($window)"
} elseif {![dict exists $clock_main $half_clock]} {
  verdict "$corner ready" 0 "no other $half_clock register to measure against ($window)"
} else {
  set reference [mean [dict get $clock_main $half_clock]]
  set delays {}
  set ready_ok 1
  foreach entry $ready {
    lassign $entry instance clock latency
    set delay [expr {$latency - $reference}]
    lappend delays [format "%s %.3f ns" [file tail $instance] $delay]
    if {$clock ne $half_clock} {
      set ready_ok 0
      lappend delays "on $clock"
    }
    if {$corner eq "slow" && ($delay < $low || $delay > $high)} {
      set ready_ok 0
    }
    if {$delay <= 0.0} {
      set ready_ok 0
    }
  }
  verdict "$corner ready" $ready_ok \
    [format "%s behind the mean of %d %s registers at %.3f ns (%s)" \
      [join $delays ", "] [llength [dict get $clock_main $half_clock]] $half_clock $reference $window]
}

# ----------------------------------------------------------------------------
# Early clocks of the SRAMs
# ----------------------------------------------------------------------------

# Role of each SRAM
set macro_names [lmap inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  string map {\\ {}} [$inst getName]
}]
set role_of {}
foreach {role kind pattern x y orientation} $::plan(macros) {
  set matched [lsearch -all -inline -glob $macro_names $pattern]
  if {[llength $matched] != 1} {
    verdict "$corner macro $role" 0 "[llength $matched] SRAMs match $pattern, where one must"
  }
  foreach name $matched {
    if {![dict exists $role_of $name]} {
      dict set role_of $name [list $role $kind]
    }
  }
}
foreach name $macro_names {
  if {![dict exists $role_of $name]} {
    verdict "$corner macro $name" 0 "the SRAM matches no pattern of ::plan(macros)"
  }
  if {![dict exists $macros $name]} {
    verdict "$corner macro $name" 0 "no clock reaches a clock pin of the SRAM"
  }
}

# Windows by role (or kind) and clock. CHECK_MACRO_EARLY can replace or add
# entries, in the same form, to plant a fault without editing the settings.
set early {}
foreach {role clock target low high} [concat $::plan(macro_early) [env_or CHECK_MACRO_EARLY ""]] {
  dict set early "$role $clock" [list $target $low $high]
}
set early_used {}

# Registers whose D input takes a net, directly or through buffers and
# inverters only
proc data_registers {net registers visited} {
  upvar $visited seen
  set found {}
  if {[dict exists $seen [get_full_name $net]]} {
    return {}
  }
  dict set seen [get_full_name $net] 1
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set instance [$load instance]
    set cell [$instance liberty_cell]
    if {$cell ne "NULL" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      foreach output [get_pins -of_objects $instance -filter "direction == output"] {
        set next [$output net]
        if {$next ne "NULL"} {
          lappend found {*}[data_registers $next $registers seen]
        }
      }
    } elseif {[$load port_name] eq "D" && [dict exists $registers [get_full_name $instance]]} {
      lappend found [get_full_name $instance]
    }
  }
  return [lsort -unique $found]
}

# One item per SRAM and clock: the mean latency of the registers that take
# the read data of its port, less the latency of the port's clock pin. A
# port without read data (the FIFO's write port) is measured against every
# register of its clock. The window holds at slow. At fast the SRAM must
# only be earlier.
foreach name [lsort [dict keys $macros]] {
  if {![dict exists $role_of $name]} {
    continue
  }
  lassign [dict get $role_of $name] role kind
  set groups {}
  foreach entry [dict get $macros $name] {
    dict lappend groups [lindex $entry 1] $entry
  }
  dict for {clock entries} $groups {
    set item "$corner macro $role $clock"
    if {[dict exists $early "$role $clock"]} {
      set key "$role $clock"
    } else {
      set key "$kind $clock"
    }
    if {![dict exists $early $key]} {
      verdict $item 0 "no early-clock entry for [lsort -unique [list $role $kind]] on $clock"
      continue
    }
    dict set early_used $key 1
    lassign [dict get $early $key] target low high
    set window [format "target %.2f ns, window %.2f to %.2f ns at slow" $target $low $high]

    set pin_names {}
    set macro_latency {}
    set readers {}
    foreach entry $entries {
      set pin [lindex $entry 0]
      set latency [lindex $entry 2]
      set port [$pin port_name]
      lappend pin_names $port
      lappend macro_latency $latency
      regsub {CLK$} $port DOUT prefix
      set seen {}
      foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
        if {[string match $prefix* [$output port_name]] && [$output net] ne "NULL"} {
          lappend readers {*}[data_registers [$output net] $latency_of seen]
        }
      }
    }
    set readers [lsort -unique $readers]
    set macro_latency [tcl::mathfunc::max {*}$macro_latency]

    if {[llength $readers] > 0} {
      set reference [mean [lmap reader $readers {dict get $latency_of $reader}]]
      set against [format "%d read-data registers at %.3f ns" [llength $readers] $reference]
    } elseif {[dict exists $clock_main $clock]} {
      set reference [mean [dict get $clock_main $clock]]
      set against [format "no read-data register, so all %d %s registers at %.3f ns" \
        [llength [dict get $clock_main $clock]] $clock $reference]
    } else {
      verdict $item 0 "no read-data register and no other $clock register to measure against ($window)"
      continue
    }
    set offset [expr {$reference - $macro_latency}]
    if {$corner eq "slow"} {
      set ok [expr {$offset >= $low && $offset <= $high}]
    } else {
      set ok [expr {$offset > 0.0}]
    }
    verdict $item $ok [format "offset %.3f ns, %s against %s at %.3f ns (%s)" \
      $offset $against [join $pin_names " "] $macro_latency $window]
  }
}

foreach key [dict keys $early] {
  if {![dict exists $early_used $key]} {
    verdict "$corner macro [lindex $key 0] [lindex $key 1]" 0 "no SRAM clock pin of this role on [lindex $key 1]"
  }
}

finish
