# ============================================================================
# spare_probe.tcl : a few spare cells added to a placed database, for a first
# look at how the sign-off equivalence checks judge them
# ============================================================================

# Inputs from the environment: PROBE_DB (a placed database), PROBE_OUT (the
# folder for its DEF and netlist), PROBE_AFTER (a core register of a scan
# chain, after which one spare flip-flop is spliced into that chain)

read_db $env(PROBE_DB)
set block [ord::get_db_block]

proc master {name} {
  set m [[ord::get_db] findMaster $name]
  if {$m eq "NULL"} {
    error "spare_probe: no cell $name"
  }
  return $m
}

proc tie {name kind} {
  set cell [expr {$kind ? "sg13g2_tiehi" : "sg13g2_tielo"}]
  set pin [expr {$kind ? "L_HI" : "L_LO"}]
  set inst [odb::dbInst_create [ord::get_db_block] [master $cell] $name]
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  [$inst findITerm $pin] connect $net
  return $net
}

proc place_at {inst x y} {
  $inst setLocation [expr {int($x * 1000)}] [expr {int($y * 1000)}]
  $inst setPlacementStatus PLACED
}

# The core clock as it leaves its pad, ahead of every clock gate
set clock NULL
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isPad] && [string match *pad_clk_core* [$inst getName]]} {
    set clock [[$inst findITerm p2c] getNet]
  }
}
if {$clock eq "NULL"} {
  error "spare_probe: no core clock pad"
}
puts "spare_probe: core clock net [$clock getName]"

set low [tie spare_probe_tielo 0]
set high [tie spare_probe_tiehi 1]
place_at [$block findInst spare_probe_tielo] 700 700
place_at [$block findInst spare_probe_tiehi] 702 700

# Three spare flip-flops with data, scan data and scan enable tied low and
# reset inactive
for {set i 0} {$i < 3} {incr i} {
  set flop [odb::dbInst_create $block [master sg13g2_sdfrbp_1] spare_probe_ff_$i]
  [$flop findITerm CLK] connect $clock
  [$flop findITerm D] connect $low
  [$flop findITerm SCD] connect $low
  [$flop findITerm SCE] connect $low
  [$flop findITerm RESET_B] connect $high
  place_at $flop [expr {710 + 20 * $i}] 700
}

# A fourth one in a chain: the register after PROBE_AFTER takes its scan data
# from the spare, and the spare from PROBE_AFTER
set after [$block findInst $env(PROBE_AFTER)]
if {$after eq "NULL"} {
  error "spare_probe: no register $env(PROBE_AFTER)"
}
set chained [[$after findITerm Q] getNet]
set next NULL
foreach iterm [$chained getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    set next $iterm
  }
}
if {$next eq "NULL"} {
  error "spare_probe: $env(PROBE_AFTER) feeds no scan input"
}
set enable [[[$next getInst] findITerm SCE] getNet]
set flop [odb::dbInst_create $block [master sg13g2_sdfrbp_1] spare_probe_ff_chain]
[$flop findITerm CLK] connect $clock
[$flop findITerm D] connect $low
[$flop findITerm RESET_B] connect $high
[$flop findITerm SCE] connect $enable
[$flop findITerm SCD] connect $chained
set spare_q [odb::dbNet_create $block spare_probe_ff_chain_q]
[$flop findITerm Q] connect $spare_q
$next disconnect
$next connect $spare_q
place_at $flop 770 700
puts "spare_probe: spare_probe_ff_chain between $env(PROBE_AFTER) and [[$next getInst] getName]"

# Spare gates with inputs tied and outputs open
foreach {name cell pins} {
  spare_probe_nand2 sg13g2_nand2_1 {A B}
  spare_probe_inv   sg13g2_inv_1   {A}
  spare_probe_mux2  sg13g2_mux2_1  {A0 A1 S}
} {
  set gate [odb::dbInst_create $block [master $cell] $name]
  foreach pin $pins {
    [$gate findITerm $pin] connect $low
  }
  place_at $gate 800 700
}

file mkdir $env(PROBE_OUT)
write_def $env(PROBE_OUT)/5_final.def
write_verilog $env(PROBE_OUT)/5_final.v
puts "spare_probe: wrote $env(PROBE_OUT)/5_final.def"
