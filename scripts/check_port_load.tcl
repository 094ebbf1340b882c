# ============================================================================
# check_port_load.tcl : output ports timed with the bond pad load added
# ============================================================================

# Usage: openroad -exit scripts/check_port_load.tcl
# CHECK_DEF (default $LAYOUT_DIR/5_final.def) names the routed layout, and
# CHECK_SPEF_SLOW and CHECK_SPEF_FAST its parasitics (default sign-off's
# parasitics/CORNER.spef where present, else $LAYOUT_DIR/5_final.spef).
# CHECK_BOND_PAD_PF replaces the figure of constraints/monsaraz_bond_pad.sdc,
# and CHECK_LOAD_OPEN names pad pins whose load range is an open item.
# Each mode and corner is timed in a session of its own.
#
# Every output carries the mode's board load and the bond pad as outside
# wire. Each output port must keep setup and hold slack of at least 0, its
# pad pin's load must stay within the load range of the pad's delay tables,
# and the pad's core-side inputs within their Liberty transition limit.

source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] check_verdicts.tcl]

set def_file       [env_or CHECK_DEF $::layout_dir/5_final.def]
set parasitics_dir [env_or PARASITICS_DIR $::project_dir/build/signoff/monsaraz/parasitics]
set bond_pad_file  $::project_dir/constraints/monsaraz_bond_pad.sdc
set load_open      [env_or CHECK_LOAD_OPEN ""]
set session        [env_or CHECK_SESSION all]

set modes   {func shift bist tap}
set corners {slow fast}

# ----------------------------------------------------------------------------
# Every mode and corner, each in a session of its own
# ----------------------------------------------------------------------------

if {$session eq "all"} {
  set worst [dict create]
  foreach mode $modes {
    foreach corner $corners {
      catch {exec env CHECK_SESSION=$mode/$corner [info nameofexecutable] -no_splash -exit \
        [info script] 2>@1} output
      foreach line [split $output "\n"] {
        if {[regexp {^(PASS|FAIL|OPEN|LOAD|SLEW|INPUT) } $line]} {
          puts $line
        }
        if {[regexp {^PORT (\S+) (\S+) (\S+) (\S+)$} $line whole name where setup hold]} {
          foreach {side slack} [list setup $setup hold $hold] {
            if {$slack eq "INF"} {
              continue
            }
            if {![dict exists $worst $name $side] || $slack < [lindex [dict get $worst $name $side] 0]} {
              dict set worst $name $side [list $slack $where]
            }
          }
          if {![dict exists $worst $name]} {
            dict set worst $name {}
          }
        }
      }
      if {![add_session_tally $output]} {
        verdict $mode/$corner 0 "the session ended without a verdict"
      }
    }
  }

  # Worst slack of each output port over the modes and corners
  puts ""
  puts [format "%-14s %10s  %-12s %10s  %-12s" Port "Setup (ns)" Where "Hold (ns)" Where]
  foreach name [lsort -dictionary [dict keys $worst]] {
    set row [list $name]
    foreach side {setup hold} {
      if {[dict exists $worst $name $side]} {
        lassign [dict get $worst $name $side] slack where
        lappend row [format %.3f $slack] $where
      } else {
        lappend row INF -
      }
    }
    puts [format "%-14s %10s  %-12s %10s  %-12s" {*}$row]
  }
  puts ""
  finish
}

# ----------------------------------------------------------------------------
# One mode at one corner
# ----------------------------------------------------------------------------

lassign [split $session /] mode corner
set libraries {
  slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C fast_1p32V_m40C}
}
lassign [dict get $libraries $corner] cells pads srams spef_name
set spef     [spef_for $corner $spef_name]
set pad_lib  $::pdk_root/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_$pads.lib
set sdc_file $::project_dir/constraints/monsaraz_$mode.sdc
set tag      $mode/$corner

foreach file [list $def_file $spef $pad_lib $sdc_file $bond_pad_file] {
  if {![file exists $file]} {
    verdict "$tag input" 0 "$file is missing"
    finish
  }
}

# The figure is read from the constraint file, unless given
set stream [open $bond_pad_file]
set text [read $stream]
close $stream
if {![regexp -line {^set bond_pad_load\s+([0-9.eE+-]+)\s*$} $text whole bond_pad_load]} {
  verdict "$tag input" 0 "no bond_pad_load figure in $bond_pad_file"
  finish
}
set bond_pad_load [env_or CHECK_BOND_PAD_PF $bond_pad_load]

read_views
read_def $def_file
read_liberty $::platform_dir/lib/sg13g2_stdcell_$cells.lib
read_liberty $pad_lib
foreach master $::macro_masters {
  read_liberty $::sram_dir/lib/${master}_$srams.lib
}

# The port budgets ask for clock arrivals while the SDC is read, and the
# timer then keeps each net's reduced model, which a later set_load does not
# reach. The parasitics are read again after the load, as sign-off does.
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc_file
set_load -wire_load $bond_pad_load [all_outputs]
read_spef $spef
puts "INPUT $tag: $def_file with $spef, bond pad $bond_pad_load pF"

# ----------------------------------------------------------------------------
# Pad delay tables
# ----------------------------------------------------------------------------

# Largest load of the tables of a pad cell's pad pin, and the transition
# limit of each of its other input pins, from the corner's Liberty
proc pad_limits {lib_file} {
  set stream [open $lib_file]
  set text [read $stream]
  close $stream
  set load_axis [dict create]
  foreach {whole name body} [regexp -all -inline {lu_table_template \((\w+)\) \{([^\}]*)\}} $text] {
    foreach {variable index} {variable_1 index_1 variable_2 index_2 variable_3 index_3} {
      if {[regexp "$variable\\s*:\\s*total_output_net_capacitance" $body]} {
        dict set load_axis $name $index
      }
    }
  }
  set limits [dict create]
  set cells [regexp -all -inline -indices {\n\s*cell \((\w+)\)} $text]
  for {set at 0} {$at < [llength $cells]} {incr at 2} {
    set start [lindex $cells $at 1]
    set name [string range $text {*}[lindex $cells [expr {$at + 1}]]]
    set stop [expr {$at + 2 < [llength $cells] ? [lindex $cells [expr {$at + 2}] 0] : [string length $text]}]
    set cell [string range $text $start $stop]
    set pins [regexp -all -inline -indices {\n\s*pin \((\w+)\)} $cell]
    for {set pin_at 0} {$pin_at < [llength $pins]} {incr pin_at 2} {
      set pin_start [lindex $pins $pin_at 1]
      set pin [string range $cell {*}[lindex $pins [expr {$pin_at + 1}]]]
      set pin_stop [expr {$pin_at + 2 < [llength $pins] ? [lindex $pins [expr {$pin_at + 2}] 0] : [string length $cell]}]
      set body [string range $cell $pin_start $pin_stop]
      if {$pin eq "pad"} {
        set range 0.0
        foreach {whole template rest} [regexp -all -inline {cell_(?:rise|fall) \((\w+)\) \{([^\}]*)\}} $body] {
          if {![dict exists $load_axis $template]} {
            continue
          }
          set index [dict get $load_axis $template]
          if {[regexp "$index \\(\"(\[^\"\]*)\"\\)" $rest whole values]} {
            foreach value [split $values ,] {
              set range [expr {max($range, [string trim $value])}]
            }
          }
        }
        if {$range > 0.0} {
          dict set limits $name load $range
        }
      } elseif {[regexp {max_transition\s*:\s*([0-9.]+)} $body whole limit]} {
        dict set limits $name transition $pin $limit
      }
    }
  }
  return $limits
}

set limits [pad_limits $pad_lib]

# ----------------------------------------------------------------------------
# Slack, load and transition at every output
# ----------------------------------------------------------------------------

proc net_load {net} {
  sta::redirect_string_begin
  report_net -digits 4 [get_full_name $net]
  set text [sta::redirect_string_end]
  if {![regexp -line {Total capacitance:\s*([0-9.]+)(?:-([0-9.]+))?} $text whole low high]} {
    return ""
  }
  return [expr {$high eq "" ? $low : max($low, $high)}]
}

# Worst slack of the paths that end at a port, INF where none does, and
# empty where the report cannot be read
proc port_slack {port side} {
  sta::redirect_string_begin
  report_checks -to $port -path_delay $side -format end -digits 4
  set text [sta::redirect_string_end]
  if {[string match "*No paths found*" $text]} {
    return INF
  }
  set worst ""
  foreach {whole slack} [regexp -all -inline -line {\s(-?[0-9.]+) \((?:MET|VIOLATED)\)\s*$} $text] {
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc worst_slew {pin} {
  sta::redirect_string_begin
  report_slews $pin
  set text [sta::redirect_string_end]
  set worst ""
  foreach value [regexp -all -inline {\d+\.\d+} $text] {
    if {$worst eq "" || $value > $worst} {
      set worst $value
    }
  }
  return $worst
}

set outputs 0
foreach port [all_outputs] {
  incr outputs
  set name [get_full_name $port]
  set setup [port_slack $port max]
  set hold [port_slack $port min]
  if {$setup eq "" || $hold eq ""} {
    verdict "$tag $name slack" 0 "the path report gave no slack"
    continue
  }
  puts "PORT $name $tag $setup $hold"
  set ok [expr {($setup eq "INF" || $setup >= 0.0) && ($hold eq "INF" || $hold >= 0.0)}]
  verdict "$tag $name slack" $ok "setup $setup ns, hold $hold ns"

  set net [get_nets -quiet $name]
  set drivers {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[string match sg13g2_IOPad* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend drivers $pin
    }
  }
  if {[llength $drivers] != 1} {
    verdict "$tag $name pad" 0 "[llength $drivers] pad pins on the port net"
    continue
  }
  set driver [lindex $drivers 0]
  set pin_name [get_full_name $driver]
  set cell_name [get_property [get_cells -of_objects $driver] ref_name]
  if {![dict exists $limits $cell_name load]} {
    verdict "$tag $pin_name load" 0 "no load range found for $cell_name in $pad_lib"
    continue
  }
  set range [dict get $limits $cell_name load]
  set load [net_load $net]
  if {$load eq ""} {
    verdict "$tag $pin_name load" 0 "the net report gave no capacitance"
    continue
  }
  set detail [format "%.3f pF (table range %.3f pF), slew %s ns" $load $range [worst_slew $driver]]
  if {$load > $range && [lsearch -exact $load_open $pin_name] >= 0} {
    puts "OPEN $tag $pin_name load: $detail"
  } else {
    verdict "$tag $pin_name load" [expr {$load <= $range}] $detail
  }

  if {[dict exists $limits $cell_name transition]} {
    dict for {input limit} [dict get $limits $cell_name transition] {
      set pin [get_pins -quiet [get_full_name [get_cells -of_objects $driver]]/$input]
      if {[llength $pin] == 0} {
        continue
      }
      set slew [worst_slew $pin]
      if {$slew eq ""} {
        verdict "$tag [get_full_name $pin] slew" 0 "the slew report gave no figure"
        continue
      }
      verdict "$tag [get_full_name $pin] slew" [expr {$slew <= $limit}] "$slew ns (at most $limit)"
    }
  }
}
if {$outputs == 0} {
  verdict "$tag outputs" 0 "the design has no output port"
}
finish
