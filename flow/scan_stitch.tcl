# ============================================================================
# scan_stitch.tcl : eight scan chains stitched by placement
# ============================================================================

# ----------------------------------------------------------------------------
# Netlist helpers
# ----------------------------------------------------------------------------

proc plain_name {name} {
  return [string map {. /} [string map {\\ ""} $name]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

proc pad_of {inst} {
  return [pad_key [$inst getName]]
}

proc inverting {master} {
  return [regexp {^sg13g2_(inv|nand|nor|xnor|a\d+oi|o\d+ai|einvn)} $master]
}

# Constant value of a net in scan shift, from ties and the test_mode pad
proc shift_value {net} {
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    error "scan_stitch: [$net getName] has no driver"
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isPad]} {
    if {[pad_of $inst] eq "pad_test_mode"} {
      return 1
    }
    error "scan_stitch: select [$net getName] comes from [$inst getName]"
  }
  switch -regexp -- $master {
    {^sg13g2_tiehi} { return 1 }
    {^sg13g2_tielo} { return 0 }
    {^sg13g2_(buf|dlygate)} { return [shift_value [input_net $inst A]] }
    {^sg13g2_inv} { return [expr {1 - [shift_value [input_net $inst A]]}] }
  }
  error "scan_stitch: select [$net getName] is driven by [$inst getName] ($master)"
}

# Clock source pad and edge at a register's clock pin in test mode. Returns
# {pad inverted}, or {} where no clock pad is reached.
proc clock_source {net {depth 0}} {
  if {[dict exists $::clock_memo $net]} {
    return [dict get $::clock_memo $net]
  }
  if {$depth > 40} {
    return {}
  }
  set result {}
  set driver [net_driver $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isPad]} {
      set result [list [pad_of $inst] 0]
    } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
      set result [clock_source [input_net $inst A] [expr {$depth + 1}]]
    } elseif {[regexp {^sg13g2_s?lgcp} $master]} {
      set result [clock_source [input_net $inst CLK] [expr {$depth + 1}]]
    } elseif {[regexp {^sg13g2_mux2} $master]} {
      set pin [expr {[shift_value [input_net $inst S]] ? "A1" : "A0"}]
      set result [clock_source [input_net $inst $pin] [expr {$depth + 1}]]
    } elseif {![regexp {^sg13g2_(s?df|dl[hl])} $master]} {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set result [clock_source [$iterm getNet] [expr {$depth + 1}]]
        if {$result ne {}} {
          break
        }
      }
    }
    if {$result ne {} && [inverting $master]} {
      set result [list [lindex $result 0] [expr {1 - [lindex $result 1]}]]
    }
  }
  dict set ::clock_memo $net $result
  return $result
}

proc new_net {name} {
  set net [odb::dbNet_create [block] $name]
  if {$net eq "NULL"} {
    error "scan_stitch: net $name exists already"
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net [plain_name [$inst getName]]_$pin]
    $iterm connect $net
  }
  return $net
}

proc new_tie {name master pin} {
  set tie [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
  set net [new_net ${name}_net]
  [$tie findITerm $pin] connect $net
  return $net
}

proc place_near {inst other} {
  lassign [$other getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Scan flops by domain
# ----------------------------------------------------------------------------

set ::clock_memo [dict create]
set domains [dict create pad_vid_clk pixel pad_clk_core core]
set pixel {}
set pixel_fall {}
set core {}
set core_fall {}
set unchained {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] ne $::plan(scan_flop)} {
    continue
  }
  set source [clock_source [input_net $inst CLK]]
  set domain {}
  if {$source ne {} && [dict exists $domains [lindex $source 0]]} {
    set domain [dict get $domains [lindex $source 0]]
  }
  if {$domain eq {}} {
    lappend unchained $inst
  } elseif {[lindex $source 1]} {
    lappend ${domain}_fall $inst
  } else {
    lappend $domain $inst
  }
}
puts [format "scan_stitch: pixel %d (+%d falling), core %d (+%d falling), unchained %d" \
  [llength $pixel] [llength $pixel_fall] [llength $core] [llength $core_fall] [llength $unchained]]
foreach inst [lrange $unchained 0 9] {
  puts "scan_stitch: unchained [$inst getName]"
}

# ----------------------------------------------------------------------------
# Partition and order by place
# ----------------------------------------------------------------------------

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Recursive bisection into groups of the sizes given, across the wider side
proc bisect {insts sizes} {
  if {[llength $sizes] == 1} {
    return [list $insts]
  }
  set points {}
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [centre $inst] x y
    lappend points [list $inst $x $y]
    lappend xs $x
    lappend ys $y
  }
  set spread_x [expr {[tcl::mathfunc::max {*}$xs 0] - [tcl::mathfunc::min {*}$xs 0]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys 0] - [tcl::mathfunc::min {*}$ys 0]}]
  set axis [expr {$spread_x >= $spread_y ? 1 : 2}]
  set sorted {}
  foreach point [lsort -integer -index $axis $points] {
    lappend sorted [lindex $point 0]
  }
  set half [expr {[llength $sizes] / 2}]
  set low_sizes [lrange $sizes 0 [expr {$half - 1}]]
  set high_sizes [lrange $sizes $half end]
  set count [tcl::mathop::+ {*}$low_sizes]
  return [concat [bisect [lrange $sorted 0 [expr {$count - 1}]] $low_sizes] \
    [bisect [lrange $sorted $count end] $high_sizes]]
}

# Serpentine order in bands of 40 um, turned so that it starts near one point
# or, where that is empty, ends near another
proc serpentine {insts from to} {
  set band [dbu 40.0]
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $inst $row $along]
  }
  set ordered {}
  foreach item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
    lappend ordered [lindex $item 0]
  }
  if {[llength $ordered] < 2} {
    return $ordered
  }
  lassign [centre [lindex $ordered 0]] x0 y0
  lassign [centre [lindex $ordered end]] x1 y1
  if {$from ne {}} {
    lassign $from fx fy
    set reverse [expr {abs($x1 - $fx) + abs($y1 - $fy) < abs($x0 - $fx) + abs($y0 - $fy)}]
  } else {
    lassign $to tx ty
    set reverse [expr {abs($x0 - $tx) + abs($y0 - $ty) < abs($x1 - $tx) + abs($y1 - $ty)}]
  }
  return [expr {$reverse ? [lreverse $ordered] : $ordered}]
}

# Hands each chain the free group whose middle lies nearest to its pad
proc nearest_groups {groups points} {
  set middles {}
  foreach group $groups {
    set sx 0
    set sy 0
    foreach inst $group {
      lassign [centre $inst] x y
      incr sx $x
      incr sy $y
    }
    set n [expr {max(1, [llength $group])}]
    lappend middles [list [expr {$sx / $n}] [expr {$sy / $n}]]
  }
  set free {}
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lappend free $index
  }
  set chosen {}
  foreach point $points {
    lassign $point px py
    set best -1
    set best_distance 0
    foreach index $free {
      lassign [lindex $middles $index] mx my
      set distance [expr {abs($mx - $px) + abs($my - $py)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    lappend chosen [lindex $groups $best]
    set free [lsearch -all -inline -not -exact $free $best]
  }
  return $chosen
}

proc synchronizer_stage {inst} {
  set name [plain_name [$inst getName]]
  foreach word $::plan(scan_sync_names) {
    if {[string first $word $name] >= 0} {
      return 1
    }
  }
  return 0
}

proc split_sizes {total parts} {
  set sizes {}
  for {set i 0} {$i < $parts} {incr i} {
    lappend sizes [expr {$total / $parts + ($i < $total % $parts ? 1 : 0)}]
  }
  return $sizes
}

set chains $::plan(scan_chains)
set pixel_all [concat $pixel $pixel_fall]
set total [expr {[llength $pixel_all] + [llength $core] + [llength $core_fall]}]
set lengths [split_sizes $total $chains]
set pixel_sizes [split_sizes [llength $pixel] $chains]
set pixel_fall_sizes [split_sizes [llength $pixel_fall] $chains]
set core_fall_sizes [split_sizes [llength $core_fall] $chains]
set core_sizes {}
for {set i 0} {$i < $chains} {incr i} {
  set size [expr {[lindex $lengths $i] - [lindex $pixel_sizes $i] \
    - [lindex $pixel_fall_sizes $i] - [lindex $core_fall_sizes $i]}]
  if {$size < 1} {
    error "scan_stitch: chain $i has no core register"
  }
  lappend core_sizes $size
}
set ::pads [find_pads]
set in_points {}
set out_points {}
for {set i 0} {$i < $chains} {incr i} {
  lappend in_points [centre [dict get $::pads pad_vid_data_$i]]
  lappend out_points [centre [dict get $::pads pad_bp_data_$i]]
}
set pixel_groups [nearest_groups [bisect $pixel $pixel_sizes] $in_points]
set core_groups [nearest_groups [bisect $core $core_sizes] $out_points]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

set scan_enable [[[dict get $::pads pad_scan_en] findITerm p2c] getNet]

proc scan_in_net {bit} {
  set pad [dict get $::pads pad_vid_data_$bit]
  return [[$pad findITerm p2c] getNet]
}

# The core drives its scan outputs from tie cells, maybe through buffers.
# The tied pins are found by the net name scan_out[N] where synthesis kept
# it, or else by walking back from the bp_data pad to the test multiplexer.
proc tied {net} {
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return 0
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_tie(lo|hi)} $master]} {
    return 1
  }
  if {[regexp {^sg13g2_buf} $master]} {
    return [tied [input_net $inst A]]
  }
  return 0
}

# Removes the tie cells and buffers that drive nothing any more
proc remove_dead {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver [net_driver $net]
  set upstream NULL
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[regexp {^sg13g2_buf} [[$inst getMaster] getName]]} {
      set upstream [input_net $inst A]
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  if {$upstream ne "NULL"} {
    remove_dead $upstream
  }
}

proc scan_out_pins {bit} {
  set pattern "scan_out(_core)?(\\\[|_)$bit\\\]?\$"
  foreach net [[block] getNets] {
    if {[regexp $pattern [plain_name [$net getName]]] && [tied $net]} {
      set pins {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend pins $iterm
        }
      }
      return $pins
    }
  }
  set net [[[dict get $::pads pad_bp_data_$bit] findITerm c2p] getNet]
  for {set depth 0} {$depth < 10} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[regexp {^sg13g2_(buf|inv)} [[$inst getMaster] getName]]} {
      set net [input_net $inst A]
      continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [tied [$iterm getNet]]} {
        lappend pins $iterm
      }
    }
    if {[llength $pins] == 1} {
      return $pins
    }
    break
  }
  error "scan_stitch: no tied scan output for bp_data\[$bit\] (net scan_out\[$bit\] or a test multiplexer)"
}

proc take_scan_out {bit last} {
  foreach iterm [scan_out_pins $bit] {
    set net [$iterm getNet]
    $iterm disconnect
    $iterm connect $last
    remove_dead $net
  }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# Whether a net reaches a clock pin, through the buffers, gates and
# multiplexers that derive clocks
proc drives_clock {net {depth 0}} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[$iterm getSigType] eq "CLOCK"} {
      return 1
    }
    set inst [$iterm getInst]
    if {$depth < 4 && [regexp {^sg13g2_(buf|inv|dlygate|mux2|and2|or2|nand2|nor2)_} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [drives_clock [$output getNet] [expr {$depth + 1}]]} {
          return 1
        }
      }
    }
  }
  return 0
}

# A register whose output is a clock, such as a divider, passes its scan
# data on through a buffer of its own, so that the next register's scan
# input sits on a data net that hold repair can delay
set ::clock_taps 0
proc link_flop {flop previous enable} {
  [$flop findITerm SCD] connect $previous
  [$flop findITerm SCE] connect $enable
  set output [output_net $flop Q]
  if {![drives_clock $output]} {
    return $output
  }
  set name scan_clock_tap_$::clock_taps
  incr ::clock_taps
  set tap [odb::dbInst_create [block] [[ord::get_db] findMaster sg13g2_buf_1] $name]
  [$tap findITerm A] connect $output
  set tapped [new_net ${name}_net]
  [$tap findITerm X] connect $tapped
  place_near $tap $flop
  puts "scan_stitch: [plain_name [$flop getName]] drives a clock; its scan data leaves through $name"
  return $tapped
}

set lockup_master [[ord::get_db] findMaster $::plan(scan_lockup)]
set chain_file [open $::layout_dir/scan_chains.txt w]
puts $chain_file "# chain INDEX SCAN_IN SCAN_OUT LENGTH, then POSITION DOMAIN EDGE INSTANCE"
set fall_start 0
set pixel_fall_start 0
set found_lengths {}
for {set i 0} {$i < $chains} {incr i} {
  set scan_in [scan_in_net $i]
  set in_pad [dict get $::pads pad_vid_data_$i]
  set pixel_order [serpentine [lindex $pixel_groups $i] [centre $in_pad] {}]
  set count [lindex $pixel_fall_sizes $i]
  set pixel_order [concat $pixel_order [lrange $pixel_fall $pixel_fall_start [expr {$pixel_fall_start + $count - 1}]]]
  incr pixel_fall_start $count
  set core_order [serpentine [lindex $core_groups $i] {} \
    [centre [dict get $::pads pad_bp_data_$i]]]
  set count [lindex $core_fall_sizes $i]
  set falling [lrange $core_fall $fall_start [expr {$fall_start + $count - 1}]]
  incr fall_start $count

  # A chain never ends on a synchronizer's first stage
  if {[llength $falling] == 0 && [synchronizer_stage [lindex $core_order end]]} {
    for {set j [expr {[llength $core_order] - 1}]} {$j >= 0} {incr j -1} {
      if {![synchronizer_stage [lindex $core_order $j]]} {
        break
      }
    }
    if {$j < 0} {
      error "scan_stitch: chain $i holds only synchronizer stages"
    }
    set last [lindex $core_order $j]
    set core_order [concat [lreplace $core_order $j $j] [list $last]]
  }
  set core_order [concat $core_order $falling]

  # Nor does its pixel part end on one, since the last pixel register feeds
  # the lockup latch, which is not gated by the scan enable
  if {[llength $pixel_order] > 0 && [synchronizer_stage [lindex $pixel_order end]]} {
    for {set j [expr {[llength $pixel_order] - 1}]} {$j >= 0} {incr j -1} {
      if {![synchronizer_stage [lindex $pixel_order $j]]} {
        break
      }
    }
    if {$j < 0} {
      error "scan_stitch: the pixel part of chain $i holds only synchronizer stages"
    }
    set last [lindex $pixel_order $j]
    set pixel_order [concat [lreplace $pixel_order $j $j] [list $last]]
  }

  set lines {}
  set position 0
  set previous $scan_in
  foreach flop $pixel_order {
    set previous [link_flop $flop $previous $scan_enable]
    set edge [expr {[lsearch -exact $pixel_fall $flop] >= 0 ? "fall" : "rise"}]
    lappend lines [format "  %5d  pixel  %s  %s" [incr position] $edge [plain_name [$flop getName]]]
  }

  # Lockup latch: transparent while the pixel clock is low, so the first core
  # register sees the last pixel register's value for a whole cycle
  if {[llength $pixel_order] > 0} {
    set last_pixel [lindex $pixel_order end]
    set lockup [odb::dbInst_create [block] $lockup_master scan_lockup_$i]
    [$lockup findITerm D] connect $previous
    [$lockup findITerm GATE_N] connect [input_net $last_pixel CLK]
    [$lockup findITerm RESET_B] connect [new_tie scan_lockup_tie_$i $::plan(scan_tie_high) L_HI]
    set previous [new_net scan_lockup_q_$i]
    [$lockup findITerm Q] connect $previous
    place_near $lockup $last_pixel
    place_near [[block] findInst scan_lockup_tie_$i] $last_pixel
    lappend lines [format "  %5s  lockup -     %s" - scan_lockup_$i]
  }

  foreach flop $core_order {
    set previous [link_flop $flop $previous $scan_enable]
    set edge [expr {[lsearch -exact $core_fall $flop] >= 0 ? "fall" : "rise"}]
    lappend lines [format "  %5d  core   %s  %s" [incr position] $edge [plain_name [$flop getName]]]
  }
  take_scan_out $i $previous
  lappend found_lengths $position

  puts $chain_file [format "chain %d pad_vid_data_%d pad_bp_data_%d %d" $i $i $i $position]
  puts $chain_file [join $lines "\n"]
}
close $chain_file

# Registers off the chains hold their scan inputs low
set count 0
foreach flop $unchained {
  set tie [new_tie scan_off_tie_$count sg13g2_tielo L_LO]
  [$flop findITerm SCD] connect $tie
  [$flop findITerm SCE] connect $tie
  incr count
}

set shortest [tcl::mathfunc::min {*}$found_lengths]
set longest [tcl::mathfunc::max {*}$found_lengths]
puts [format "scan_stitch: %d chains of %d to %d registers (%.2f%% apart), lengths %s" \
  $chains $shortest $longest [expr {100.0 * ($longest - $shortest) / $shortest}] $found_lengths]
if {$longest > $shortest * (1.0 + $::plan(scan_balance))} {
  error "scan_stitch: chains differ by more than [expr {100 * $::plan(scan_balance)}]%"
}
