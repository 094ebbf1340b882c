# ============================================================================
# check_loads.tcl : pin loads against their limits, every mode and corner
# ============================================================================

source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] check_verdicts.tcl]

# Loads and their limits do not depend on the period, so the constraints
# are read once, at the 150 MHz period for which the layout is built
set ::env(CORE_PERIOD) 6.666

set def_file [env_or CHECK_DEF $::layout_dir/5_final.def]
set sdc_dir  [env_or CHECK_SDC_DIR $::project_dir/constraints]
set session  [env_or CHECK_SESSION ""]
set modes    {func shift bist tap extest}
set corners  {slow typical fast}

# The three-state pads drive 10.35 pF, where the kit's tables end at
# 10 pF. They are the open electrical item of the sign-off, so they may stay
# over their range and are only printed.
set open_pins {pad_spi_miso/pad pad_tdo/pad}

# ----------------------------------------------------------------------------
# Every mode and corner, each in a session of its own
# ----------------------------------------------------------------------------

# A session that crashes, hangs or ends without its tally fails its item
if {$session eq ""} {
  foreach mode $modes {
    foreach corner $corners {
      catch {exec env CHECK_SESSION=[list $mode $corner] timeout 1800 \
        [info nameofexecutable] -no_splash -exit [info script] 2>@1} output
      foreach line [split $output "\n"] {
        if {[regexp {^(PASS|FAIL|LOAD) } $line]} {
          puts $line
        }
      }
      if {![add_session_tally $output]} {
        verdict "$mode $corner" 0 "the session ended without a verdict"
      }
    }
  }
  finish
}

# ----------------------------------------------------------------------------
# One mode and corner
# ----------------------------------------------------------------------------

lassign $session mode corner
set libraries {
  slow    {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C 5_final_slow.spef}
  typical {typ_1p20V_25C   typ_1p2V_3p3V_25C    typ_1p20V_25C   5_final.spef}
  fast    {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C 5_final_fast.spef}
}
lassign [dict get $libraries $corner] cells pads srams spef_name
set pad_liberty $::pdk_root/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_$pads.lib
set spef        $::layout_dir/$spef_name
set mode_sdc    $sdc_dir/monsaraz_$mode.sdc

foreach file [list $def_file $spef $mode_sdc $pad_liberty] {
  if {![file exists $file]} {
    verdict "$mode $corner input" 0 "$file is missing"
    finish
  }
}

read_views
read_def $def_file
read_liberty $::platform_dir/lib/sg13g2_stdcell_$cells.lib
read_liberty $pad_liberty
foreach master $::macro_masters {
  read_liberty $::sram_dir/lib/${master}_$srams.lib
}
set ::clock_tree_built 1
read_sdc $mode_sdc
read_spef $spef

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# A net without parasitics would be judged by its pin loads alone. Only the
# pad nets are left out of the extraction, since the constraints give their
# bond pad's load. Unconnected outputs are listed as well and are skipped.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set bare {}
set unread {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [regexp {^Found \d+ (partially )?unannotated drivers\.$} $name]
      || [llength [get_ports -quiet $name]] == 1} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    lappend unread $name
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] > 1} {
    lappend bare [$net getName]
  }
}
set bare [lsort -unique $bare]
set detail "[llength $bare] driven nets without parasitics in [file tail $spef]"
if {[llength $bare] > 0} {
  append detail ", first [join [lrange $bare 0 2] { }]"
}
if {[llength $unread] > 0} {
  append detail ", [llength $unread] listed drivers not found, first [lindex $unread 0]"
}
verdict "$mode $corner parasitics" [expr {[llength $bare] + [llength $unread] == 0}] $detail

# ----------------------------------------------------------------------------
# Range of the board pads' tables
# ----------------------------------------------------------------------------

# Text of the Liberty group whose head matches the pattern, braces included
proc liberty_group {text pattern} {
  if {![regexp -indices $pattern $text head]} {
    error "no group matches $pattern"
  }
  set start [string first "\{" $text [lindex $head 1]]
  set depth 0
  for {set index $start} {$index < [string length $text]} {incr index} {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" {
        if {[incr depth -1] == 0} {
          return [string range $text $start $index]
        }
      }
    }
  }
  error "group $pattern is not closed"
}

# Largest load that every delay and transition table of the pin covers
proc table_range {liberty cell pin} {
  set stream [open $liberty]
  set text [read $stream]
  close $stream
  set pin_group [liberty_group [liberty_group $text "cell\\s*\\(\\s*\"?$cell\"?\\s*\\)"] \
    "pin\\s*\\(\\s*\"?$pin\"?\\s*\\)"]
  set range ""
  foreach {whole template body} [regexp -all -inline \
      {(?:cell|rise|fall)_(?:rise|fall|transition)\s*\(\s*(\w+)\s*\)\s*(\{[^{}]*\})} $pin_group] {
    set variables [liberty_group $text "lu_table_template\\s*\\(\\s*$template\\s*\\)"]
    if {![regexp {variable_(\d)\s*:\s*total_output_net_capacitance} $variables whole axis]} {
      error "template $template has no load axis"
    }
    if {![regexp "index_$axis\\s*\\(\\s*\"(\[^\"\]*)\"" $body whole values]
        && ![regexp "index_$axis\\s*\\(\\s*\"(\[^\"\]*)\"" $variables whole values]} {
      error "a table of template $template has no index_$axis"
    }
    set largest [lindex [lsort -real [split [string map {" " ""} $values] ,]] end]
    if {$range eq "" || $largest < $range} {
      set range $largest
    }
  }
  if {$range eq ""} {
    error "$cell/$pin has no delay table"
  }
  return $range
}

# Every pattern of the board-pad settings must name pins, and the range that
# the settings give for it must be the range of the pad's own tables
set board_limit {}
set ranges {}
set tables_ok 1
set tables_detail {}
foreach {pattern planned} $::plan(board_pads) {
  set pins [get_pins -quiet $pattern]
  if {[llength $pins] == 0} {
    set tables_ok 0
    lappend tables_detail "$pattern matches no pin"
    continue
  }
  foreach pin $pins {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set key $cell/[get_property $pin lib_pin_name]
    if {![dict exists $ranges $key]} {
      if {[catch {table_range $pad_liberty $cell [get_property $pin lib_pin_name]} range]} {
        verdict "$mode $corner tables" 0 "$key: $range"
        finish
      }
      dict set ranges $key $range
    }
    set range [dict get $ranges $key]
    if {$range != $planned} {
      set tables_ok 0
      lappend tables_detail "[get_full_name $pin] is given $planned pF, its tables end at $range pF"
    }
    dict set board_limit [get_full_name $pin] [list $range "tables of $cell"]
  }
}
dict for {key range} $ranges {
  lappend tables_detail "$key to $range pF"
}
verdict "$mode $corner tables" $tables_ok [join $tables_detail ", "]

# ----------------------------------------------------------------------------
# Pins over their limits
# ----------------------------------------------------------------------------

# The timer's report lists every pin over its Liberty or SDC limit. A board
# pad there is judged again against its tables.
sta::redirect_string_begin
report_check_types -max_capacitance -violators -digits 4
set report [sta::redirect_string_end]

set listed 0
set over {}
set held_load ""
set held_limit ""
set unparsed {}
foreach line [split $report "\n"] {
  if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ \(VIOLATED\)$} $line whole pin limit load]} {
    incr listed
    set source "Liberty or SDC limit"
    if {[dict exists $board_limit $pin]} {
      lassign [dict get $board_limit $pin] limit source
    }
    if {$load > $limit} {
      dict set over $pin [format "%.4f pF, limit %.4f pF (%s)" $load $limit $source]
    } elseif {[dict exists $board_limit $pin] && ($held_load eq "" || $load > $held_load)} {
      set held_load $load
      set held_limit $limit
    }
  } elseif {![regexp {^(max capacitance|Pin\s+Limit\s+Cap\s+Slack|-+|\s*)$} $line]} {
    lappend unparsed $line
  }
}
set counted [sta::max_capacitance_violation_count]
set detail "$listed pins over their Liberty or SDC limits read, $counted counted by the timer"
if {[llength $unparsed] > 0} {
  append detail ", [llength $unparsed] lines unread, first: [lindex $unparsed 0]"
}
verdict "$mode $corner report" [expr {[llength $unparsed] == 0 && $listed == $counted}] $detail

set others {}
foreach pin $open_pins {
  if {[dict exists $over $pin]} {
    puts "LOAD $mode $corner $pin [dict get $over $pin], open item"
  } else {
    puts "LOAD $mode $corner $pin within its limit"
  }
}
dict for {pin detail} $over {
  if {$pin ni $open_pins} {
    puts "LOAD $mode $corner $pin $detail"
    lappend others $pin
  }
}
if {[llength $others] > 0} {
  set detail "over their limits besides the open three-state pads: [join $others { }]"
} else {
  set detail "no pin over its limit besides the open three-state pads"
}
append detail ", [dict size $board_limit] board pads held to their tables"
if {$held_load ne ""} {
  append detail [format ", the others at most %.4f pF against %.1f pF" $held_load $held_limit]
}
verdict "$mode $corner loads" [expr {[llength $others] == 0}] $detail

finish
