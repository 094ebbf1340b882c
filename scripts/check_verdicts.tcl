# ============================================================================
# check_verdicts.tcl : verdict lines shared by the own checks
# ============================================================================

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

# A check with no verdict at all fails too
proc finish {} {
  puts "$::passed passed, $::failed failed"
  exit [expr {$::failed > 0 || $::passed == 0}]
}

# Parasitics of a corner: CHECK_SPEF_SLOW or CHECK_SPEF_FAST where given,
# else sign-off's parasitics/NAME.spef where present, else the flow's
proc spef_for {corner name} {
  set given [env_or CHECK_SPEF_[string toupper $corner] ""]
  if {$given ne ""} {
    return $given
  }
  if {[file exists $::parasitics_dir/$name.spef]} {
    return $::parasitics_dir/$name.spef
  }
  return $::layout_dir/5_final.spef
}

# Adds the closing tally of a session run in its own process to this one's,
# and returns 0 where the session left none
proc add_session_tally {output} {
  if {![regexp -line {^(\d+) passed, (\d+) failed$} $output whole passed failed]} {
    return 0
  }
  incr ::passed $passed
  incr ::failed $failed
  return 1
}
