# ============================================================================
# check_views.tcl : time one mode and corner from the hand-off views
# ============================================================================

proc fail {message} {
  puts "views-check: error: $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Ports of a timing model
# ----------------------------------------------------------------------------

if {[info exists ::env(CHECK_MODEL)]} {
  if {![file readable $::env(CHECK_MODEL)] || [catch {read_liberty $::env(CHECK_MODEL)} message]} {
    fail "cannot read $::env(CHECK_MODEL)"
  }
  set cells [get_lib_cells */monsaraz]
  if {[llength $cells] != 1} {
    fail "$::env(CHECK_MODEL) holds no cell monsaraz"
  }
  foreach pin [get_lib_pins -of_objects $cells] {
    puts "views-check: port [get_name $pin] [get_property $pin direction]"
  }
  exit
}

# ----------------------------------------------------------------------------
# Timing of a mode and corner
# ----------------------------------------------------------------------------

foreach name {CHECK_LIBS CHECK_NETLIST CHECK_SPEF CHECK_SDC CHECK_ENDS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [concat $::env(CHECK_LIBS) $::env(CHECK_NETLIST) $::env(CHECK_SPEF) $::env(CHECK_SDC)] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

if {[catch {
  foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(CHECK_NETLIST)
  link_design monsaraz
  read_spef $::env(CHECK_SPEF)
  read_sdc $::env(CHECK_SDC)
} message]} {
  fail $message
}

# Analysis as at sign-off
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

set ends [open $::env(CHECK_ENDS) w]
foreach side {max min} {
  set paths [find_timing_paths -path_delay $side -group_path_count 10000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path $paths {
    set pin [get_property $path endpoint]
    puts $ends [format "%s\t%.6f\t%s" $side [get_property $path slack] [get_full_name $pin]]
  }
}
close $ends

puts [format "views-check: setup %.6f %.6f hold %.6f %.6f" \
  [worst_slack -max] [total_negative_slack -max] \
  [worst_slack -min] [total_negative_slack -min]]
