# ============================================================================
# scan_swap.tcl : replace every register with the scan flop
# ============================================================================

# Plain flops are rebuilt as the scan flop with the same name and nets. SCD
# and SCE stay open until the chains are stitched after placement. TAP
# registers are left as they are.
proc scan_unscanned {name} {
  set path [string map {. /} [string map {\\ ""} $name]]
  foreach hierarchy $::plan(scan_unscanned) {
    if {[string first "$hierarchy/" $path] == 0} {
      return 1
    }
  }
  return 0
}

set scan_master [[ord::get_db] findMaster $::plan(scan_flop)]
set swapped 0
set kept 0
set others {}
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_dfrbpq?_\d+$} $master]} {
    if {[regexp {^sg13g2_s?df} $master] && $master ne $::plan(scan_flop)} {
      lappend others "[$inst getName] ($master)"
    }
    continue
  }
  set name [$inst getName]
  if {[scan_unscanned $name]} {
    incr kept
    continue
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create [block] $scan_master $name]
  dict for {pin net} $nets {
    set iterm [$flop findITerm $pin]
    if {$iterm eq "NULL"} {
      error "scan_swap: $name has pin $pin that $::plan(scan_flop) lacks"
    }
    $iterm connect $net
  }
  incr swapped
}

if {[llength $others] > 0} {
  error "scan_swap: registers of no known kind: [lrange $others 0 9]"
}
puts "scan_swap: $swapped flops swapped to $::plan(scan_flop), $kept left plain"
