# ============================================================================
# eco_metal.tcl : metal-only change on spare cells
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

# Variable     Meaning
# ECO_STEP     connect or route
# ECO_START    routed database of the base layout (connect)
# ECO_EDITS    connections to make and break, from the spare mapping (connect)
# ECO_NETS     nets whose pins change (route)
# LAYOUT_DIR   databases of the steps, each read by the next
set eco_step [env_or ECO_STEP ""]

read_views
read_timing_views

proc read_list {file_name} {
  set stream [open $file_name]
  set lines {}
  foreach line [split [read $stream] \n] {
    if {[string trim $line] ne "" && ![string match #* $line]} {
      lappend lines [string trim $line]
    }
  }
  close $stream
  return $lines
}

proc find_inst {name} {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc find_iterm {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $pin on $inst_name"
  }
  return $iterm
}

# Spare cells and their tie nets carry the repair mark, which also bars
# edits. It is lifted for one edit and set again.
proc with_marks_lifted {objects script} {
  set marked {}
  foreach object $objects {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend marked $object
    }
  }
  uplevel 1 $script
  foreach object $marked {
    $object setDoNotTouch 1
  }
}

# ============================================================================
# Connections
# ============================================================================

# Only connections change: no cell is added, removed, moved or resized
if {$eco_step eq "connect"} {
  read_db [env_or ECO_START ""]
  set cells_before [llength [[block] getInsts]]
  set created 0
  set connected 0
  set disconnected 0
  foreach line [read_list [env_or ECO_EDITS ""]] {
    set words [split $line]
    switch [lindex $words 0] {
      create {
        if {[[block] findNet [lindex $words 1]] ne "NULL"} {
          error "eco: net [lindex $words 1] exists already"
        }
        odb::dbNet_create [block] [lindex $words 1]
        incr created
      }
      disconnect {
        set iterm [find_iterm [lindex $words 1] [lindex $words 2]]
        if {[$iterm getNet] eq "NULL"} {
          error "eco: [lindex $words 1]/[lindex $words 2] is not connected"
        }
        with_marks_lifted [list [$iterm getInst] [$iterm getNet]] {
          $iterm disconnect
        }
        incr disconnected
      }
      connect {
        set iterm [find_iterm [lindex $words 1] [lindex $words 2]]
        set net [[block] findNet [lindex $words 3]]
        if {$net eq "NULL"} {
          error "eco: no net [lindex $words 3]"
        }
        with_marks_lifted [list [$iterm getInst] [$iterm getNet] $net] {
          if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
          }
          $iterm connect $net
        }
        incr connected
      }
      default {
        error "eco: edit not understood: $line"
      }
    }
  }
  if {[llength [[block] getInsts]] != $cells_before} {
    error "eco: the cell count changed"
  }
  puts "eco: $created nets made, $connected pins connected, $disconnected disconnected"
  save_stage eco_1_connect
  exit
}

# ============================================================================
# Routing
# ============================================================================

# Only the wires of nets whose pins changed are taken up; the router then
# routes those nets and leaves the others as they are. Antenna faults may
# be mended only by the router's layer changes, since a diode is a cell.
if {$eco_step eq "route"} {
  read_db $::layout_dir/eco_1_connect.odb
  set ::clock_tree_built 1
  read_constraints
  set_layers

  set names [read_list [env_or ECO_NETS ""]]
  global_route -start_incremental
  foreach name $names {
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
      error "eco: changed net $name is gone"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  puts "eco: [llength $names] nets to route again"

  set_thread_count 8
  detailed_route -output_drc $::report_dir/eco_2_route_drc.rpt -or_seed 0 -verbose 1
  set_thread_count 4
  set antennas [check_antennas -report_file $::report_dir/eco_2_route_antennas.rpt]
  puts "eco: $antennas antenna violations"
  save_stage eco_2_route
  exit
}

# ============================================================================
# Report of the changed nets
# ============================================================================

# Routed length, loads and the worst slack through each changed net, setup
# at the slow corner and hold at the fast one, on the final extraction
if {$eco_step eq "report"} {
  read_db $::layout_dir/5_final.odb
  set ::clock_tree_built 1
  read_constraints
  read_spef -corner slow $::layout_dir/5_final_slow.spef
  read_spef -corner fast $::layout_dir/5_final_fast.spef

  proc worst_slack {name side corner} {
    set paths [find_timing_paths -through [get_nets $name] -path_delay $side -corner $corner]
    set worst INF
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq "INF" || $slack < $worst} {
        set worst $slack
      }
    }
    return $worst
  }

  set stream [open $::report_dir/eco_nets.txt w]
  puts $stream "# generated by flow/eco_metal.tcl: NET LENGTH_UM LOADS SETUP_SLOW_NS HOLD_FAST_NS"
  set longest {}
  set longest_length -1
  set longest_new {}
  set longest_new_length -1
  foreach name [read_list [env_or ECO_NETS ""]] {
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
      error "eco: changed net $name is gone"
    }
    set length 0.0
    if {[$net getWire] ne "NULL"} {
      set length [expr {[[$net getWire] getLength] / double([[block] getDbUnitsPerMicron])}]
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set setup [worst_slack $name max slow]
    set hold [worst_slack $name min fast]
    puts $stream [format "%-44s %8.1f %3d %8s %8s" $name $length $loads $setup $hold]
    if {$length > $longest_length} {
      set longest_length $length
      set longest [list $name $setup $hold]
    }
    if {[string match eco_* $name] && $length > $longest_new_length} {
      set longest_new_length $length
      set longest_new [list $name $setup $hold]
    }
  }
  close $stream
  puts [format "eco: longest changed net %s, %.1f um, setup slack %s ns, hold slack %s ns" \
    [lindex $longest 0] $longest_length [lindex $longest 1] [lindex $longest 2]]
  puts [format "eco: longest new net %s, %.1f um, setup slack %s ns, hold slack %s ns" \
    [lindex $longest_new 0] $longest_new_length [lindex $longest_new 1] [lindex $longest_new 2]]
  exit
}

error "eco: ECO_STEP must be connect, route or report, not '$eco_step'"
