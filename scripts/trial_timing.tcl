# ============================================================================
# trial_timing.tcl : every endpoint's slack of a routed layout in one mode
# ============================================================================

# Usage: openroad -exit scripts/trial_timing.tcl, with
#   TRIAL_DEF     the layout's DEF
#   TRIAL_SPEF    its parasitics at the corner, or "placement" for an
#                 estimate from the placement of a stage
#   TRIAL_CORNER  slow or fast
#   TRIAL_MODE    func, shift, bist, tap or extest
#   TRIAL_OUT     table to write
#   CORE_PERIOD   core period of the speed grade, read by the constraints
#
# One corner and one mode are loaded per session. The mode's constraint
# file is read as sign-off reads it, after the clock tree. For each
# endpoint the worst setup path (max) and the worst hold path (min) are
# written with their start, end, clocks and slack, so that the failing
# endpoints can be sorted by class. An endpoint with no path is left out.

source [file join [file dirname [info script]] .. flow setup.tcl]

foreach name {TRIAL_DEF TRIAL_SPEF TRIAL_CORNER TRIAL_MODE TRIAL_OUT CORE_PERIOD} {
  if {![info exists ::env($name)]} {
    puts "ERROR: $name is not set"
    exit 1
  }
}
set corner $::env(TRIAL_CORNER)
set libraries {
  slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
if {![dict exists $libraries $corner]} {
  puts "ERROR: corner $corner is neither slow nor fast"
  exit 1
}
lassign [dict get $libraries $corner] cells pads srams
set estimate [expr {$::env(TRIAL_SPEF) eq "placement"}]
foreach file [list $::env(TRIAL_DEF) {*}[expr {$estimate ? {} : [list $::env(TRIAL_SPEF)]}]] {
  if {![file exists $file]} {
    puts "ERROR: $file is missing"
    exit 1
  }
}

read_views
read_def $::env(TRIAL_DEF)
read_liberty $::platform_dir/lib/sg13g2_stdcell_$cells.lib
read_liberty $::platform_dir/lib/sg13g2_io_$pads.lib
foreach master $::macro_masters {
  read_liberty $::sram_dir/lib/${master}_$srams.lib
}
set ::clock_tree_built 1
set mode_sdc [file join $::project_dir constraints monsaraz_$::env(TRIAL_MODE).sdc]
read_sdc $mode_sdc
if {$estimate} {
  source $::platform_dir/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $::env(TRIAL_SPEF)
}

# Kind of a path's start or end: a port, a macro pin, a clock gate or a
# register
proc pin_kind {pin} {
  if {[string first / [get_full_name $pin]] < 0} {
    return port
  }
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match RM_IHPSG13_* $cell]} {
    return macro
  }
  if {[string match *lgcp* $cell]} {
    return gate
  }
  if {[string match *dl* $cell]} {
    return latch
  }
  return register
}

proc clock_name {clock} {
  if {$clock eq "NULL" || $clock eq ""} {
    return -
  }
  return [get_name $clock]
}

set out [open $::env(TRIAL_OUT) w]
puts $out [join {check slack start start_kind start_clock end end_kind end_clock} "\t"]
foreach {check delay} {setup max hold min} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 100000 \
              -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
  foreach path_end $ends {
    set start [get_property $path_end startpoint]
    set end   [get_property $path_end endpoint]
    set slack [get_property $path_end slack]
    puts $out [join [list $check [format %.4f $slack] \
      [get_full_name $start] [pin_kind $start] [clock_name [get_property $path_end startpoint_clock]] \
      [get_full_name $end] [pin_kind $end] [clock_name [get_property $path_end endpoint_clock]]] "\t"]
  }
  puts "TRIAL $::env(TRIAL_MODE) $corner $check: [llength $ends] endpoints"
}
close $out
puts "TRIAL done: $::env(TRIAL_OUT)"
