# ============================================================================
# setup.tcl : environment, libraries and design read for layout
# ============================================================================

# ----------------------------------------------------------------------------
# Environment
# ----------------------------------------------------------------------------

# Variable      Default                          Meaning
# NETLIST       build/synth/monsaraz.v           synthesized netlist
# SDC           constraints/monsaraz_flow.sdc    constraints for every stage
# LAYOUT_DIR    build/layout                     databases, DEF and scan chains
# REPORT_DIR    $LAYOUT_DIR/reports              stage reports and pictures
# PLATFORM_DIR  $FLOW_HOME/platforms/ihp-sg13g2  technology, cell and pad views
# PDK_ROOT      (environment)                    kit, for the SRAM views
# HOOK_DIR      tools                            optional stage hooks
proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set ::flow_dir     [file dirname [file normalize [info script]]]
set ::project_dir  [file dirname $::flow_dir]
set ::netlist      [env_or NETLIST      $::project_dir/build/synth/monsaraz.v]
set ::sdc_file     [env_or SDC          $::project_dir/constraints/monsaraz_flow.sdc]
set ::layout_dir   [env_or LAYOUT_DIR   $::project_dir/build/layout]
set ::report_dir   [env_or REPORT_DIR   $::layout_dir/reports]
set ::platform_dir [env_or PLATFORM_DIR [env_or FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2]
set ::pdk_root     [env_or PDK_ROOT     /opt/pdk]
set ::hook_dir     [env_or HOOK_DIR     $::project_dir/tools]
set ::sram_dir     $::pdk_root/ihp-sg13g2/libs.ref/sg13g2_sram

file mkdir $::layout_dir $::report_dir
source $::flow_dir/settings.tcl

# Runs repeat exactly only with a fixed thread count
set_thread_count 4

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

set ::macro_masters [list $::plan(macro_fifo) $::plan(macro_error) $::plan(macro_band)]

proc read_views {} {
  read_lef $::platform_dir/lef/sg13g2_tech.lef
  read_lef $::platform_dir/lef/sg13g2_stdcell.lef
  read_lef $::platform_dir/lef/sg13g2_io.lef
  read_lef $::platform_dir/lef/$::plan(bond_pad).lef
  foreach master $::macro_masters {
    read_lef $::sram_dir/lef/$master.lef
  }
}

proc read_timing_views {} {
  define_corners slow fast
  read_liberty -corner slow $::platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty -corner slow $::pdk_root/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
  read_liberty -corner fast $::platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  read_liberty -corner fast $::pdk_root/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
  foreach master $::macro_masters {
    read_liberty -corner slow $::sram_dir/lib/${master}_slow_1p08V_125C.lib
    read_liberty -corner fast $::sram_dir/lib/${master}_fast_1p32V_m55C.lib
  }
}

proc read_constraints {} {
  read_sdc $::sdc_file
  source $::platform_dir/setRC.tcl
}

proc set_layers {} {
  set_routing_layers -signal $::plan(signal_layers) -clock $::plan(clock_layers)
}

# Pads and the clock-gate and lockup cells are placed by hand only
proc set_flow_dont_use {} {
  set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
}

# ----------------------------------------------------------------------------
# Helpers shared by the stages
# ----------------------------------------------------------------------------

proc block {} {
  return [ord::get_db_block]
}

proc um {dbu} {
  return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

# A pad is known by its plan name (pad_vid_data_3), whether synthesis wrote
# it as pad_vid_data_3, pad_vid_data[3] or gen_vid[3].pad_vid_data.
proc pad_key {name} {
  set plain [string map {\\ ""} $name]
  set indexes [regexp -all -inline {\[(\d+)\]} $plain]
  set bits {}
  foreach {whole bit} $indexes {
    lappend bits $bit
  }
  regsub -all {\[\d+\]} $plain "" plain
  set base $plain
  foreach part [split $plain "./"] {
    if {[string match pad_* $part]} {
      set base $part
    }
  }
  if {[llength $bits] > 0} {
    append base _[join $bits _]
  }
  return $base
}

proc find_pads {} {
  set pads [dict create]
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isPad] || [[$inst getMaster] getType] eq "PAD_SPACER"} {
      continue
    }
    set key [pad_key [$inst getName]]
    if {[dict exists $pads $key]} {
      error "pads: [$inst getName] and [[dict get $pads $key] getName] both map to $key"
    }
    dict set pads $key $inst
  }
  return $pads
}

# Hooks of the router's own commands, where present
proc source_hook {stage} {
  set hook $::hook_dir/pnr_${stage}.tcl
  if {[file exists $hook]} {
    puts "hook: $hook"
    source $hook
  }
}

# Hold repair, held off the nets from the bp_ready pad to its registers.
# The registers hang on a delayed branch of clk_half, which the timer, with
# both corners loaded, gives the slow latency up to the divider at the fast
# corner too, so it sees a hold miss there that neither corner alone shows.
# The pin's boundary-scan capture shares the first of these nets, and its
# own hold padding must go on its own branch.
proc repair_hold {args} {
  set nets {}
  foreach pin [get_pins [join $::plan(ready_registers)]/D] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL" && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
        break
      }
      set net NULL
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set net [$iterm getNet]
        }
      }
    }
  }
  set held [get_nets [lmap net $nets {$net getName}]]
  set_dont_touch $held
  repair_timing -hold {*}$args
  unset_dont_touch $held
}

proc save_stage {name} {
  write_db  $::layout_dir/$name.odb
  write_def $::layout_dir/$name.def
}
