# ============================================================================
# synth.tcl : synthesis of the chip top to one flat netlist
# ============================================================================

set top      $env(SYNTH_TOP)
set out_dir  $env(SYNTH_OUT)
set threads  $env(SYNTH_THREADS)

file mkdir $out_dir
set_thread_count $threads

# ============================================================================
# Libraries
# ============================================================================

# Standard cells first, since the first file sets the units, and macros last
read_liberty {*}$env(SYNTH_LIBS)

# Technology and cell LEF give real wires in place of the wire-load model
read_lef {*}$env(SYNTH_LEFS)

# Pad cells, clock gates, latches, scan flops and physical cells are
# instantiated or inserted by hand, never chosen for logic
set_dont_use $env(SYNTH_DONT_USE)

# Each constant output has a tie cell of its own, as the stock flow does,
# so that layout finds the tied scan outputs right at their tie cells
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# ============================================================================
# Design rules
# ============================================================================

# Instance names keep their path below the top (u_core/u_crg/...). Logic is
# optimised across module borders and then grouped back into the modules,
# so that gates are named by their unit too
set_flatten_separator /
set_keep_hierarchy -all -across

# The core keeps its ports, built where it stands, so that its tied scan
# outputs reach the pad multiplexers as nets of their own instead of folding
# into them. Layout hands each such net to the last register of a scan
# chain. Built once apart (-ports), the core missed its clock by 0.7 ns, as
# every module then got guessed times at its ports.
set_keep_hierarchy -in_place fsc_core

# The revision-tie group is built where it stands, so that no constant of
# its tie cells reaches the TAP's logic
set_keep_hierarchy -in_place tap_revision

# Registers keep their names and polarity, so that the RTL and equivalence
# checks can pair them, and constant and equal registers stay as well
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ============================================================================
# Sources
# ============================================================================

set sources {}
set list_file [open $env(SYNTH_FILES) r]
foreach line [split [read $list_file] "\n"] {
  set line [string trim $line]
  if {$line ne ""} {
    lappend sources $line
  }
}
close $list_file

# A trial corner-turn width goes in through a configuration, so that the
# RTL default stays untouched
if {[info exists env(SYNTH_XPOSE_WIDTH)] && $env(SYNTH_XPOSE_WIDTH) ne ""} {
  set config_file [file join $out_dir xpose_trial.sv]
  set config [open $config_file w]
  puts $config "config xpose_trial;"
  puts $config "  design work.$top;"
  puts $config "  default liblist work;"
  puts $config "  instance $top.u_core.u_xpose use #(.XPOSE_WIDTH($env(SYNTH_XPOSE_WIDTH)));"
  puts $config "endconfig"
  close $config
  lappend sources $config_file
  read_rtl -top $top -config xpose_trial -ignore_assertions {*}$sources
} else {
  read_rtl -top $top -ignore_assertions {*}$sources
}

# The constraints may source the sign-off helper from its own folder
read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

# Clock gates and clock multiplexers stay as instantiated, also where an
# enable is constant, because constraints and the tree builder name them
set clock_cells [get_cells -hierarchical * -filter "ref_name == sg13g2_slgcp_1 || ref_name == sg13g2_mux2_2"]
if {[llength $clock_cells] > 0} {
  set_dont_touch $clock_cells
}

# The tied scan outputs keep their name at the pad multiplexers
set_dont_touch [get_nets scan_out_core*]

# The revision-tie group's tie cells all stay, wired or not, so that a
# metal change can move one connection. They are the only tie cells that
# the RTL instantiates.
set revision_ties [get_cells -hierarchical * -filter "ref_name == sg13g2_tiehi || ref_name == sg13g2_tielo"]
if {[llength $revision_ties] != 8} {
  error "synth: [llength $revision_ties] tie cells in the revision-tie group, not 8"
}
set_dont_touch $revision_ties

# ============================================================================
# Synthesis
# ============================================================================

synthesize -effort medium -stages [file join $out_dir stages]

# ============================================================================
# Reports and netlist
# ============================================================================

report_results                > [file join $out_dir results.txt]
report_estimate -path_count 4 > [file join $out_dir estimate.txt]
report_checks -path_count 20  > [file join $out_dir paths.txt]
report_worst_slack -digits 3  > [file join $out_dir slack.txt]
report_tns -digits 3         >> [file join $out_dir slack.txt]
report_cell_usage -flat       > [file join $out_dir cell_usage.txt]
report_self_check             > [file join $out_dir self_check.txt]
write_register_record -flat [file join $out_dir registers.tsv]
write_netlist -flat -paths [file join $out_dir $top.v]
