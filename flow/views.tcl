# ============================================================================
# views.tcl : hand-off LEF, Liberty, netlist, SPEF and SDC
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

# Variable        Default                                Meaning
# VIEWS_DIR       build/views                            hand-off views
# VIEWS_TASK      (all)                                  sdc:MODE or liberty:CORNER, one session each
# PARASITICS_DIR  build/signoff/monsaraz/parasitics      sign-off SPEF, one file a corner
set views_dir      [env_or VIEWS_DIR $::project_dir/build/views]
set views_task     [env_or VIEWS_TASK all]
set parasitics_dir [env_or PARASITICS_DIR $::project_dir/build/signoff/monsaraz/parasitics]
set final_db       $::layout_dir/5_final.odb
file mkdir $views_dir

set modes {func shift bist tap}

# Corner, library file suffixes (cells, pads, SRAMs) and sign-off SPEF
set corners {
  slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ  {typ_1p20V_25C   typ_1p2V_3p3V_25C    typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}

proc read_corner_liberty {corner} {
  lassign [dict get $::corners $corner] cells pads srams
  read_liberty $::platform_dir/lib/sg13g2_stdcell_$cells.lib
  read_liberty $::platform_dir/lib/sg13g2_io_$pads.lib
  foreach master $::macro_masters {
    read_liberty $::sram_dir/lib/${master}_$srams.lib
  }
}

proc spef_file {corner} {
  return $::views_dir/monsaraz_$corner.spef
}

# Runs one task of this script in a session of its own
proc run_session {task} {
  set log $::views_dir/views_[string map {: _} $task].log
  puts "views: $task"
  if {[catch {exec env VIEWS_TASK=$task [info nameofexecutable] -no_splash -threads 4 -exit \
      [info script] > $log 2>@1} message]} {
    error "views: $task failed, see $log"
  }
}

# ----------------------------------------------------------------------------
# SDC of one mode
# ----------------------------------------------------------------------------

# The mode's own SDC is read on the final layout with its parasitics, so
# that the port budgets take the built tree's mean arrival
if {[string match sdc:* $views_task]} {
  set mode [lindex [split $views_task :] 1]
  read_db $final_db
  read_corner_liberty slow
  read_spef [spef_file slow]
  set ::clock_tree_built 1
  read_sdc $::project_dir/constraints/monsaraz_$mode.sdc
  write_sdc -no_timestamp $views_dir/monsaraz_$mode.sdc

  # Liberty is written without the board's driver, which would be counted
  # into every arc from an input
  if {$mode eq "func"} {
    set source [open $views_dir/monsaraz_$mode.sdc]
    set target [open $views_dir/liberty_func.sdc w]
    foreach line [split [read $source] "\n"] {
      if {![string match set_driving_cell* $line]} {
        puts $target $line
      }
    }
    close $source
    close $target
  }
  exit
}

# ----------------------------------------------------------------------------
# Liberty of one corner
# ----------------------------------------------------------------------------

if {[string match liberty:* $views_task]} {
  set corner [lindex [split $views_task :] 1]
  read_db $final_db
  read_corner_liberty $corner
  read_spef [spef_file $corner]
  read_sdc $views_dir/liberty_func.sdc
  write_timing_model -library_name monsaraz_$corner $views_dir/monsaraz_$corner.lib
  exit
}

# ----------------------------------------------------------------------------
# LEF, netlist and SPEF
# ----------------------------------------------------------------------------

read_views
read_db $final_db
write_abstract_lef -bloat_occupied_layers $views_dir/monsaraz.lef
write_verilog -remove_cells {sg13g2_fill_*} $views_dir/monsaraz.v

# The platform gives one nominal rule set, which serves the typical corner.
# Slow and fast take sign-off's SPEF (maximum and minimum RC) where it is
# newer than the layout, and the nominal one otherwise, as the log says.
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules -allow_connection_faults
write_spef [spef_file typ]
foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
  set spef $parasitics_dir/$name.spef
  if {[file exists $spef] && [file mtime $spef] >= [file mtime $final_db]} {
    file copy -force $spef [spef_file $corner]
    puts "views: $corner SPEF from $spef"
  } else {
    file copy -force [spef_file typ] [spef_file $corner]
    puts "views: no current sign-off SPEF for $corner, nominal RC written"
  }
}

# ----------------------------------------------------------------------------
# SDC per mode and Liberty per corner
# ----------------------------------------------------------------------------

foreach mode $modes {
  run_session sdc:$mode
}
foreach corner [dict keys $corners] {
  run_session liberty:$corner
}
puts "views: written to $views_dir"
