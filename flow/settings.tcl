# ============================================================================
# settings.tcl : floorplan, grid, scan and placement numbers
# ============================================================================

# ----------------------------------------------------------------------------
# Die and pad ring
# ----------------------------------------------------------------------------

# All lengths in um. The ring is 19 pads of 80 um per side between 180 um
# corners, with a 1 um I/O filler in each of the 20 gaps of a side. Each
# signal and supply pad has a 70 um bond pad against its outer edge, 5 um in
# from each side of the pad. The seal ring lies outside the bond pads: its
# Activ edge reaches 36.4 um in from the die edge, and the kit's rule of
# 25 um from pad opening to edge seal (the opening starts 2.135 um inside
# the bond pad) asks for at least 59.3 um, so the allowance is 60 um.
set ::plan(seal_ring)       60.0
set ::plan(bond_pad)        bondpad_70x70
set ::plan(bond_pad_size)   70.0
set ::plan(bond_pad_inset)   5.0
set ::plan(pad_width)       80.0
set ::plan(pad_height)     180.0
set ::plan(pad_gap)          1.0
set ::plan(pads_per_side)   19
set ::plan(core_margin)     45.0
set ::plan(io_fillers)      {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}

# Pad order, along each row: west and east from south to north, north and
# south from west to east
set ::plan(pads_west) {
  pad_vid_data_0  pad_vid_data_1  pad_iovdd_w0    pad_vid_data_2  pad_vid_data_3
  pad_vid_data_4  pad_vdd_w       pad_vid_data_5  pad_vid_data_6  pad_vid_data_7
  pad_iovss_w0    pad_vid_data_8  pad_vid_data_9  pad_vid_data_10 pad_vss_w
  pad_vid_data_11 pad_vid_data_12 pad_iovdd_w1    pad_vid_data_13
}
set ::plan(pads_north) {
  pad_vid_clk     pad_vid_de      pad_vid_hsync   pad_iovdd_n0    pad_vid_vsync
  pad_vid_data_23 pad_vid_data_22 pad_vdd_n       pad_vid_data_21 pad_vid_data_20
  pad_vid_data_19 pad_iovss_n0    pad_vid_data_18 pad_vid_data_17 pad_vss_n
  pad_vid_data_16 pad_vid_data_15 pad_iovss_n1    pad_vid_data_14
}
set ::plan(pads_east) {
  pad_bp_data_11  pad_bp_data_10  pad_bp_data_9   pad_iovss_e0    pad_bp_data_8
  pad_bp_data_7   pad_bp_data_6   pad_vss_e       pad_bp_ready    pad_bp_clk
  pad_bp_valid    pad_vdd_e       pad_bp_data_5   pad_bp_data_4   pad_bp_data_3
  pad_iovdd_e0    pad_bp_data_2   pad_bp_data_1   pad_bp_data_0
}
set ::plan(pads_south) {
  pad_spi_sck     pad_spi_cs_n    pad_spi_mosi    pad_spi_miso    pad_tck
  pad_tms         pad_tdi         pad_tdo         pad_trst_n      pad_vdd_s
  pad_clk_core    pad_vss_s       pad_rst_n       pad_test_mode   pad_scan_en
  pad_bp_data_15  pad_bp_data_14  pad_bp_data_13  pad_bp_data_12
}

# ----------------------------------------------------------------------------
# Core and macros
# ----------------------------------------------------------------------------

# Die and core follow from the ring
set ::plan(pad_ring_offset) [expr {$::plan(seal_ring) + $::plan(bond_pad_size)}]
set ::plan(die) [expr {2.0 * $::plan(pad_ring_offset) + 2.0 * $::plan(pad_height) \
    + $::plan(pads_per_side) * $::plan(pad_width) \
    + ($::plan(pads_per_side) + 1) * $::plan(pad_gap)}]
set ::plan(core_offset) [expr {$::plan(pad_ring_offset) + $::plan(pad_height) + $::plan(core_margin)}]
set ::plan(core) [expr {$::plan(die) - 2.0 * $::plan(core_offset)}]

set ::plan(site)       CoreSite
set ::plan(site_width) 0.48
set ::plan(row_height) 3.78

# Macro places in core coordinates (um from the southwest core corner): role,
# kind, instance pattern, x, y and orientation. The pins lie on the south
# edge of each macro, so FS turns them north. The pair channels (153.38 um)
# hold the W = 16 transposer and band registers at about 70%. The two
# band-buffer columns stand 105 um apart, because a 41 um gap overflowed in
# global routing with the vertical wires that pass between them; the east
# column stands 19 um higher, so that wires can pass above the keep-out.
set ::plan(macro_fifo)  RM_IHPSG13_2P_256x32_c2_bm_bist
set ::plan(macro_error) RM_IHPSG13_1P_512x64_c2_bm_bist
set ::plan(macro_band)  RM_IHPSG13_1P_256x32_c2_bm_bist
set ::plan(macros) {
  fifo     fifo   u_core/u_ififo/*          0.00  1307.88  N
  error    error  u_core/u_dith/*           0.00     0.00  FS
  red_0    band   u_core/u_band/*red_0*   504.96   340.20  FS
  red_1    band   u_core/u_band/*red_1*   504.96   612.36  N
  green_0  band   u_core/u_band/*green_0* 504.96   767.34  FS
  green_1  band   u_core/u_band/*green_1* 504.96  1039.50  N
  blue_0   band   u_core/u_band/*blue_0* 1026.72   359.10  FS
  blue_1   band   u_core/u_band/*blue_1* 1026.72   631.26  N
  white_0  band   u_core/u_band/*white_0* 1026.72  786.24  FS
  white_1  band   u_core/u_band/*white_1* 1026.72 1058.40  N
}

# Partial placement blockage in core coordinates {x0 y0 x1 y1} and the
# highest cell density in it (percent): the gap between the two band-buffer
# columns carries the vertical wires of the array, so it takes few cells.
set ::plan(array_gap)         {933.60 340.20 1014.72 1177.18}
set ::plan(array_gap_density) 20.0

# Placement halo around each macro: pin edge, then the other three edges
set ::plan(halo_pin_edge)  4.0
set ::plan(halo_other)    12.0

# Keep-out in core coordinates {x0 y0 x1 y1}: no cells, macros or signal wires
set ::plan(keepout)        {1150.0 0.0 1450.0 300.0}
set ::plan(keepout_layers) {Metal1 Metal2 Metal3 Metal4 Metal5}

# Boundary-scan cells stand this far inside the core edge by their pads, and
# keep the margin from a macro's outline (beyond its halo) or the keep-out
set ::plan(bsr_inset)   5.0
set ::plan(bsr_margin) 15.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# The rings are wide TopMetal2 lines side by side over the whole core on the
# north and south sides, so they keep the 5.0 um of the kit's rule TM2.bR
set ::plan(ring_width)        10.0
set ::plan(ring_spacing)       5.0
set ::plan(ring_core_offset)   5.0
set ::plan(rail_width)         0.44
set ::plan(stripe_width)       6.0
set ::plan(stripe_pitch)     151.2
# VDD and VSS stripes alternate every 75.6 um; this offset puts one in the
# middle of the band-buffer column gap (core x 974) rather than two at its
# edges, where their via stacks took the vertical tracks that the gap's
# wires need.
set ::plan(stripe_offset)     67.0
set ::plan(macro_stripe_width) 2.8

# Straps from each core supply pad to the core ring. Depths count from the
# pad's outer edge: the VDD pad's TopMetal2 pin starts 141.5 um in, between
# 7.5 and 72.5 um along the pad, and the VSS band on TopMetal1 160 um in.
# Where a strap passes the other net's ring segment on the other top layer,
# it changes layer 9 um ahead of the segment and keeps 3 um from it.
set ::plan(pad_strap_width)      24.0
set ::plan(pad_strap_space)       3.0
set ::plan(pad_strap_step)        9.0
set ::plan(pad_strap_via_pitch)   2.0
set ::plan(pad_vdd_pin_depth)   141.5
set ::plan(pad_vdd_pin_span)    {7.5 72.5}
set ::plan(pad_vss_band_depth)  160.0

# ----------------------------------------------------------------------------
# Routing, placement and scan
# ----------------------------------------------------------------------------

set ::plan(signal_layers)  Metal1-Metal5
set ::plan(clock_layers)   Metal2-Metal5

# Clock tree (revision 2.0, 150 MHz grade). Insertion at most 40% of the
# core period (2.67 ns at 6.666 ns) and skew among registers, macros left
# out, at most 0.6 ns, both at the slow corner.
set ::plan(clock_insertion_pct) 40.0
set ::plan(clock_skew_max)      0.6

# Early clock of each SRAM's clock pins against the mean arrival at the
# registers that take its read data, at the slow corner: role (as in
# ::plan(macros)), the clock the pins belong to, the target and the lowest
# and highest offset that the tree stage may pick, in ns. The error buffer's
# read (6.42 ns of access at slow) needs about 1.1 ns, the release offset
# and the 0.66 ns that the trial at 6.666 ns found missing with a margin;
# the FIFO's read port (5.25 ns of access, 0.22 ns missing) takes 0.6 ns;
# the band buffers (5.13 ns, no miss) keep the release window. The FIFO's
# write port on the pixel clock has no read data, and its inputs have most
# of the 26.9 ns period, so any offset up to 0.8 ns serves it.
set ::plan(macro_early) {
  error  clk_core  1.10  1.00  1.30
  fifo   clk_core  0.60  0.45  0.80
  fifo   clk_pix   0.40  0.15  0.80
  band   clk_core  0.30  0.15  0.45
}

# Registers of bp_ready, clocked by a delayed branch of clk_half so that the
# answer of the device, which arrives through two pads and an 8 ns board
# budget, meets the clk_half edge that ends the answered bp_clk period (the
# trial at 6.666 ns found it 1.74 ns short at slow). The branch is made of
# delay cells, whose delay scales with the corner as the pads' does, ahead
# of the functional input of the ready clock multiplexer. Target and window
# of the added delay at the slow corner as the tree stage estimates it
# (routing reads about 0.15 ns less), in ns, and the delay cells with the
# least remainder for which each is still added.
set ::plan(ready_registers)   {u_core/u_bpout/ready_q*}
set ::plan(ready_delay_pin)   u_core/u_crg/u_mux_ready/u_mux/A0
set ::plan(ready_delay)       {2.18 2.00 2.40}
set ::plan(ready_delay_cells) {sg13g2_dlygate4sd3_1 0.45 sg13g2_dlygate4sd2_1 0.25 sg13g2_dlygate4sd1_1 0.15 sg13g2_buf_1 0.05}

# The gate of the forwarded clock drives the boundary-scan multiplexer of
# the bp_clk pad over a wire that no tree buffers. It is placed beside that
# multiplexer, since the wire's length sets the bp_clk edge and with it the
# bp_ready loop (a gate left among the clock unit's loads, 700 um away, made
# bp_clk 0.5 ns later at slow).
set ::plan(forward_gate)      u_core/u_crg/u_gate_bp/u_gate
set ::plan(forward_load)      u_bsr/cell_14_bp_clk/u_mux

# The port registers on clk_half_q are clocked later by one delay cell at
# the root of their tree. The ready registers' path to them, half a core
# period, gains what the bitplane outputs, timed against the bp_clk pin,
# give up from their margin of about 0.9 ns.
set ::plan(port_clock_root)   u_core/u_crg/u_mux_half_q/u_mux/X
set ::plan(port_delay_cell)   sg13g2_dlygate4sd2_1

# Utilization at placement in percent of the core, and the points by which
# the placed design may differ from it
set ::plan(utilization)    52.0
set ::plan(util_tolerance)  3.0
set ::plan(place_density)  0.62

set ::plan(scan_chains)    8
set ::plan(scan_balance)   0.02
set ::plan(scan_flop)      sg13g2_sdfrbp_1
set ::plan(scan_lockup)    sg13g2_dllrq_1
set ::plan(scan_tie_high)  sg13g2_tiehi
set ::plan(scan_unscanned) {u_core/u_tap u_bsr}
set ::plan(scan_sync_names) {u_sync stage1}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Islands on a staggered grid: rows of islands every pitch, each row shifted
# by half a pitch against the one before. On that grid no point of the open
# core lies more than 112.5 um (routed, x plus y) from an island, and every
# point away from macros and the core edge has at least three islands, 42
# spare cells, within 200 um, the reach of an ECO wire at the slow corner. A grid point with no room within a
# quarter pitch is dropped. Then every standard cell, and every point along
# the rows at the sample step, that is further than the bound from every
# island, less a margin for the sample step and for cells that later stages
# move or add, gets an island near it.
set ::plan(spare_pitch)  150.0
set ::plan(spare_reach)  200.0
set ::plan(spare_bound)  150.0
set ::plan(spare_edge)    20.0
set ::plan(spare_margin)  10.0
set ::plan(spare_sample)  20.0

# The mix of each island: name, cell, count. Two rows: the flip-flops and
# a tie of each polarity in the first, the gates and the second pair of ties
# in the second.
set ::plan(spare_mix) {
  ff    sg13g2_sdfrbp_1 2
  nand2 sg13g2_nand2_1  2
  nor2  sg13g2_nor2_1   2
  inv   sg13g2_inv_1    2
  buf   sg13g2_buf_1    2
  a21oi sg13g2_a21oi_1  1
  o21ai sg13g2_o21ai_1  1
  mux2  sg13g2_mux2_1   1
  xor2  sg13g2_xor2_1   1
}
set ::plan(spare_rows) {
  {ff_0 ff_1 tielo_0 tiehi_0}
  {nand2_0 nand2_1 nor2_0 nor2_1 inv_0 inv_1 buf_0 buf_1 a21oi_0 o21ai_0 mux2_0 xor2_0 tielo_1 tiehi_1}
}

# Each input's tie cell, at most eight loads a tie as the kit's fanout limit
# asks: lo and hi for tie-low and tie-high, then the tie's number. Scan data
# and scan enable of the flip-flops are left to the scan stitch.
set ::plan(spare_ties) {
  ff_0    {D lo_0 RESET_B hi_0}
  ff_1    {D lo_0 RESET_B hi_0}
  nor2_0  {A lo_0 B lo_0}
  nor2_1  {A lo_0 B lo_0}
  inv_0   {A lo_0}
  inv_1   {A lo_0}
  nand2_0 {A hi_0 B hi_0}
  nand2_1 {A hi_0 B hi_0}
  buf_0   {A lo_1}
  buf_1   {A lo_1}
  xor2_0  {A lo_1 B lo_1}
  mux2_0  {A0 lo_1 A1 lo_1 S lo_1}
  a21oi_0 {A1 hi_1 A2 hi_1 B1 hi_1}
  o21ai_0 {A1 hi_1 A2 hi_1 B1 hi_1}
}

# The revision-tie group: its cells by name, placed in one row in this order
set ::plan(revision_group) u_core/u_tap/u_revision
set ::plan(revision_cells) {u_bit3_hi u_bit3_lo u_bit2_hi u_bit2_lo u_bit1_hi u_bit1_lo u_bit0_hi u_bit0_lo}

# ----------------------------------------------------------------------------
# Output pads in repair
# ----------------------------------------------------------------------------

# Each output pad pin drives the 10 pF board load and its bond pad. The
# pad's delay tables reach 15 pF (10 pF for the three-state pads), but its
# Liberty limits of 2.1 pF and 1.2 ns are far below the board load, so every
# repair would count these pins as misses that no buffer or sizing can
# mend. Their nets are kept out of repair, and the pins are held as
# sign-off holds them: their load to the largest load of the tables
# (pF, below), their slew not at all.
set ::plan(board_pads) {
  pad_bp_clk/pad     15.0
  pad_bp_valid/pad   15.0
  pad_bp_data_*/pad  15.0
  pad_spi_miso/pad   10.0
  pad_tdo/pad        10.0
}

proc hold_board_pads {} {
  set pins [get_pins [dict keys $::plan(board_pads)]]
  set_dont_touch [get_nets -of_objects $pins]
  puts "repair: [llength $pins] output pad nets left out"
}

proc board_pad_range {pin} {
  foreach {pattern range} $::plan(board_pads) {
    if {[string match $pattern $pin]} {
      return $range
    }
  }
  return ""
}

# Slew, capacitance and fanout misses from the timer's report, with the
# output pad pins held as above. The count "pads" gives the pad pins whose
# load exceeds the range of their tables, and "pad_pins" names them.
proc electrical_misses {} {
  set report_file $::report_dir/electrical_misses.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_file
  set stream [open $report_file]
  set lines [split [read $stream] "\n"]
  close $stream

  set misses [dict create slew 0 capacitance 0 fanout 0 pads 0 pad_pins {}]
  set check ""
  foreach line $lines {
    if {[regexp {^max (slew|capacitance|fanout)\s*$} $line whole check]} {
      continue
    }
    if {![regexp {^(\S+)\s+\S+\s+(\S+)\s+\S+\s+\(VIOLATED\)} $line whole pin value]} {
      continue
    }
    set range [board_pad_range $pin]
    if {$range eq ""} {
      dict incr misses $check
    } elseif {$check eq "capacitance" && $value > $range} {
      dict incr misses pads
      dict lappend misses pad_pins $pin
    }
  }
  return $misses
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# The extractor charges each signal bond pad with about 1.6 pF for the six
# stacked plates of its pin, where the drawn pad has 0.10 pF. The bond pads
# leave their nets while it runs, and the flow constraints add the bond pad
# to the ports instead. Each pad net then reads as open, which only warns.
# Joining a bond pad again drops any parasitics that the timer holds for its
# net, with a warning per net, so that warning is held back meanwhile.
proc extract_without_bond_pads {args} {
  set joined {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ne $::plan(bond_pad)} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        set held [$net isDoNotTouch]
        $net setDoNotTouch 0
        lappend joined $iterm $net $held
        $iterm disconnect
      }
    }
  }
  extract_parasitics {*}$args
  suppress_message STA 3192
  foreach {iterm net held} $joined {
    $iterm connect $net
    $net setDoNotTouch $held
  }
  unsuppress_message STA 3192
  puts "extraction: [expr {[llength $joined] / 3}] bond pads left out"
}

# Nominal extraction with the kit's rules, and the factor by which each
# corner's SPEF scales its capacitance, as sign-off extracts
set ::plan(rcx_rules)  $::pdk_root/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set ::plan(spef_scale) {slow 1.12 typ 1.00 fast 0.88}

proc extract_nominal {spef_file} {
  define_process_corner -ext_model_index 0 nominal
  extract_without_bond_pads -ext_model_file $::plan(rcx_rules)
  write_spef $spef_file
}

# Copies a SPEF with its capacitance unit scaled, which scales every
# capacitance in it. The first line names the generator.
proc scale_spef {source_file target_file scale generator} {
  set source [open $source_file]
  set target [open $target_file w]
  puts $target "// $generator, capacitance scaled by $scale"
  set found 0
  while {[gets $source line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line whole unit name]} {
      puts $target [format "*C_UNIT %.6g %s" [expr {$unit * $scale}] $name]
      set found 1
      break
    }
    puts $target $line
  }
  if {!$found} {
    close $source
    close $target
    error "extraction: no *C_UNIT line in $source_file"
  }
  fcopy $source $target
  close $source
  close $target
}
