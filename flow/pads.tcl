# ============================================================================
# pads.tcl : pad ring, corners, I/O fillers and pad supplies
# ============================================================================

# ----------------------------------------------------------------------------
# Rows and pads
# ----------------------------------------------------------------------------

add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

make_fake_io_site -name IOLibSite  -width 1 -height $::plan(pad_height)
make_fake_io_site -name IOLibCSite -width $::plan(pad_height) -height $::plan(pad_height)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
  -corner_site IOLibCSite -offset $::plan(pad_ring_offset)

set pad_insts [find_pads]
set placed {}
set row_start [expr {$::plan(pad_ring_offset) + $::plan(pad_height) + $::plan(pad_gap)}]
set pad_pitch [expr {$::plan(pad_width) + $::plan(pad_gap)}]
foreach {side row} {west IO_WEST north IO_NORTH east IO_EAST south IO_SOUTH} {
  set order $::plan(pads_$side)
  if {[llength $order] != $::plan(pads_per_side)} {
    error "pads: $side lists [llength $order] pads, not $::plan(pads_per_side)"
  }
  set slot 0
  foreach name $order {
    if {![dict exists $pad_insts $name]} {
      error "pads: no pad instance for $name"
    }
    set inst [dict get $pad_insts $name]
    place_pad -row $row -location [expr {$row_start + $slot * $pad_pitch}] [$inst getName]
    lappend placed $name
    incr slot
  }
}

set unplaced {}
foreach key [dict keys $pad_insts] {
  if {[lsearch -exact $placed $key] < 0} {
    lappend unplaced $key
  }
}
if {[llength $unplaced] > 0} {
  error "pads: not in the plan: $unplaced"
}

# ----------------------------------------------------------------------------
# Corners, fillers and ring supplies
# ----------------------------------------------------------------------------

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$::plan(io_fillers)
}
connect_by_abutment
place_io_terminals */pad

# Bond pads against the outer edge of every signal and supply pad
set bonded {}
foreach inst [dict values $pad_insts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend bonded [$inst getName]
  }
}
place_bondpad -bond $::plan(bond_pad) \
  -offset [list $::plan(bond_pad_inset) [expr {-$::plan(bond_pad_size)}]] $bonded

# Each port is drawn on the pad pin's and the bond pad's top layer. It keeps
# only the pad pin's shape, on Metal5 at the same place, since the detailed
# router takes one pin a port, signals stay on Metal1 to Metal5, and the pad
# cell joins its layers itself.
proc inside_pad {box} {
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isPad]} {
      continue
    }
    set pad [$inst getBBox]
    if {[$box xMin] >= [$pad xMin] && [$box xMax] <= [$pad xMax] \
        && [$box yMin] >= [$pad yMin] && [$box yMax] <= [$pad yMax]} {
      return 1
    }
  }
  return 0
}

# Supply ports keep a pin on each of their bond pads, which no router reads.
set port_layer [[ord::get_db_tech] findLayer Metal5]
foreach bterm [[block] getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {$supply || [inside_pad $box]} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $bpin
  }
  if {!$supply && [llength $boxes] != 1} {
    error "pads: port [$bterm getName] has [llength $boxes] pad pin shapes, not 1"
  }
  foreach box $boxes {
    set moved [odb::dbBPin_create $bterm]
    odb::dbBox_create $moved $port_layer {*}$box
    $moved setPlacementStatus FIRM
  }
}
global_connect
remove_io_rows
puts "pads: [llength $placed] placed"
