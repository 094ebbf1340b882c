# ============================================================================
# layout_gate.tcl : constraint, macro and supply checks after placement
# ============================================================================

source [file join [file dirname [info script]] .. flow setup.tcl]

read_db $::layout_dir/2_place.odb
read_timing_views
read_constraints

# ============================================================================
# Constraints
# ============================================================================

# Unmatched names were reported by read_sdc above; endpoints are counted here
check_setup -verbose

# A forwarded clock leaves its output port without a data check
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $source is_port]} {
      puts "GATE clock port: [get_full_name $source]"
    }
  }
}

# ============================================================================
# Macros
# ============================================================================

set block  [ord::get_db_block]
set core   [$block getCoreArea]
set grid   [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set illegal 0
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {![$inst isPlaced]} {
    puts "GATE fail: macro $name not placed"
    incr illegal
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "GATE fail: macro $name outside the core"
    incr illegal
  }
  lassign [$inst getOrigin] x y
  if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
    puts "GATE fail: macro $name origin off the manufacturing grid"
    incr illegal
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] <= 0} {
      continue
    }
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
        [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      puts "GATE fail: macro $name overlaps [$other getName]"
      incr illegal
    }
  }
}
puts "GATE count: macros [llength $macros], illegal $illegal"

# ============================================================================
# Supplies
# ============================================================================

# Every supply pin of every instance must sit on a supply net
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      if {$unconnected < 20} {
        puts "GATE fail: supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
      incr unconnected
    }
  }
}
puts "GATE count: unconnected supply pins $unconnected"

check_placement -verbose
