# ============================================================================
# eco.tcl : setup, hold and slew repair on the routed database
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

# Variable        Default                                Meaning
# ECO_FROM        $LAYOUT_DIR/5_finish.odb               routed database to repair
# PARASITICS_DIR  build/signoff/monsaraz/parasitics      sign-off SPEF, one file a corner
# ECO_ROUNDS      3                                      most repair rounds
set eco_from        [env_or ECO_FROM $::layout_dir/5_finish.odb]
set parasitics_dir  [env_or PARASITICS_DIR $::project_dir/build/signoff/monsaraz/parasitics]
set eco_rounds      [env_or ECO_ROUNDS 3]

if {[file normalize $eco_from] eq [file normalize $::layout_dir/5_final.odb]} {
  file copy -force $eco_from $::layout_dir/5_final_pre_eco.odb
  set eco_from $::layout_dir/5_final_pre_eco.odb
}

read_views
read_timing_views
read_db $eco_from
set ::clock_tree_built 1
read_constraints
set_layers
set_flow_dont_use
source_hook eco

set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set rules_file $::platform_dir/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

proc timing_summary {stage} {
  puts [format "%s: setup WNS %.3f ns TNS %.2f ns (slow), hold WNS %.3f ns TNS %.2f ns (fast), slew %d, cap %d, fanout %d" \
    $stage [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
    [worst_slack -min -corner fast] [total_negative_slack -min -corner fast] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]
}

proc misses {} {
  return [expr {[worst_slack -max -corner slow] < 0 || [worst_slack -min -corner fast] < 0 \
    || [sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0 \
    || [sta::max_fanout_violation_count] > 0}]
}

# Misses that the repair could change, to see whether a round gained
proc miss_state {} {
  return [format "%.3f %.2f %.3f %.2f %d %d %d" \
    [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
    [worst_slack -min -corner fast] [total_negative_slack -min -corner fast] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]
}

proc standard_cells {} {
  set cells {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isPad] && ![$master isFiller] && ![$master isCover]} {
      lappend cells $inst
    }
  }
  return $cells
}

# Master and place of every cell, and the pins of every net
proc snapshot {} {
  set cells [dict create]
  foreach inst [standard_cells] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [[block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

# Nets whose pins changed, or whose cells moved or changed size
proc touched_nets {before} {
  lassign $before cells_before nets_before
  lassign [snapshot] cells_after nets_after
  set changed_cells {}
  dict for {name state} $cells_after {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
      lappend changed_cells $name
    }
  }
  set touched [dict create]
  dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      dict set touched $name 1
    }
  }
  foreach name $changed_cells {
    foreach iterm [[[block] findInst $name] getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
  return [list [dict keys $touched] $changed_cells]
}

proc destroy_wires {names} {
  foreach name $names {
    set net [[block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

proc detailed_route_eco {drc_file} {
  set_thread_count 8
  set failed [catch {detailed_route -output_drc $drc_file -or_seed 0 -verbose 1} message]
  set_thread_count 4
  return [list $failed $message]
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Sign-off's SPEF is used where it is newer than the database, else the
# layout is extracted here with the platform's nominal rules
set corner_files [dict create slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef]
set signoff_spef 1
dict for {corner name} $corner_files {
  set spef $parasitics_dir/$name
  if {![file exists $spef] || [file mtime $spef] < [file mtime $eco_from]} {
    set signoff_spef 0
  }
}
if {$signoff_spef} {
  dict for {corner name} $corner_files {
    read_spef -corner $corner $parasitics_dir/$name
  }
  puts "eco: parasitics from $parasitics_dir"
} else {
  extract_parasitics -ext_model_file $rules_file -for_timing
  puts "eco: no current sign-off SPEF, parasitics extracted with $rules_file"
}
timing_summary "eco start"

# ----------------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------------

# The SRAM inputs keep 0.07 ns of hold margin over the flow's own, added to
# the SDC's hold uncertainty of 0.05 ns on their clock pins
set macro_hold_uncertainty 0.12
set macro_clock_pins {}
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      lappend macro_clock_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}

# Rounds go on while misses are left and the last round changed them. Misses
# that no repair reaches, such as a pad's own load limit, end the loop then.
set round 0
set last_state {}
while {[misses] && $round < $eco_rounds && [miss_state] ne $last_state} {
  set last_state [miss_state]
  incr round
  remove_fillers
  set before [snapshot]
  global_route -start_incremental

  repair_design
  set_clock_uncertainty -hold $macro_hold_uncertainty $macro_clock_pins
  repair_timing -setup -setup_margin 0.0 -skip_cell_moves
  repair_timing -hold -hold_margin 0.03 -skip_cell_moves
  unset_clock_uncertainty -hold $macro_clock_pins

  # Only new and resized cells may move in legalization
  lassign [touched_nets $before] touched changed_cells
  set changed [dict create]
  foreach name $changed_cells {
    dict set changed $name 1
  }
  set locked {}
  foreach inst [standard_cells] {
    if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  lassign [touched_nets $before] touched changed_cells
  puts "eco round $round: [llength $changed_cells] cells new, resized or moved, [llength $touched] nets rerouted"
  if {[llength $touched] == 0} {
    global_route -end_incremental
    puts "eco round $round: the repair found no further move"
    break
  }
  destroy_wires $touched
  global_route -end_incremental
  repair_antennas sg13g2_antennanp -ratio_margin 30

  # A pin without an access point can stop the router on nets that were not
  # touched; all wires then go, and the guides stay
  set drc_file $::report_dir/5_eco_drc_$round.rpt
  lassign [detailed_route_eco $drc_file] failed message
  if {$failed} {
    puts "eco round $round: detailed route stopped ($message), routing every net again"
    foreach net [[block] getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    lassign [detailed_route_eco $drc_file] failed message
    if {$failed} {
      error "eco round $round: $message"
    }
  }
  if {[check_antennas] > 0} {
    repair_antennas sg13g2_antennanp -ratio_margin 30
    detailed_route_eco $drc_file
  }

  extract_parasitics -ext_model_file $rules_file -for_timing
  timing_summary "eco round $round"
}

if {$round == 0} {
  puts "eco: nothing to repair"
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose

set drc_file $::report_dir/5_eco_drc.rpt
detailed_route -check_only -output_drc $drc_file
set stream [open $drc_file]
puts "eco: [regexp -all -line {^\s*violation type} [read $stream]] router violations, see $drc_file"
close $stream
puts "eco: [check_antennas -report_file $::report_dir/5_eco_antennas.rpt] antenna violations"

save_stage 5_final
write_verilog -remove_cells $fill_cells $::layout_dir/5_final.v
extract_parasitics -ext_model_file $rules_file -for_timing
write_spef $::layout_dir/5_final.spef
read_spef -corner slow $::layout_dir/5_final.spef
read_spef -corner fast $::layout_dir/5_final.spef
timing_summary "eco end"
