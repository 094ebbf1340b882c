.. ===========================================================================
.. floorplan.rst : die, pad ring, macros, grid and scan of the layout
.. ===========================================================================

==========================
Monsaraz-FSC Floorplan
==========================

1 Die and Pad Ring
==================

The die is 2,160 um square. Each side carries 19 pads of 80 um between two
180 um corner cells, with a 1 um I/O filler in each of the 20 gaps. Every
signal and supply pad has the kit's 70 um bond pad (``bondpad_70x70``)
against its outer edge, 5 um in from each side of the pad, as the kit's own
pad frame places it. The seal ring lies outside the bond pads. Its Activ
edge reaches 36.4 um in from the die edge, and the kit's rule of 25 um from
pad opening to edge seal (the opening starts 2.135 um inside the bond pad)
asks for at least 59.3 um, so the allowance is 60 um:

    die = 2 x (60 + 70 + 180) + 19 x 80 + 20 x 1 = 2,160 um

A 50 um allowance, for a 2,140 um die, would leave 15.7 um from opening to
edge seal. Every gap holds a filler, so no two supply pads abut.

The pads are placed by name in the following order. West and east run from
south to north, north and south from west to east.

=====  ===================================================================================
Side   Pads in order
=====  ===================================================================================
West   vid_data[0], vid_data[1], iovdd_w0, vid_data[2] to [4], vdd_w, vid_data[5] to [7],
       iovss_w0, vid_data[8] to [10], vss_w, vid_data[11], vid_data[12], iovdd_w1,
       vid_data[13]
North  vid_clk, vid_de, vid_hsync, iovdd_n0, vid_vsync, vid_data[23], vid_data[22],
       vdd_n, vid_data[21] to [19], iovss_n0, vid_data[18], vid_data[17], vss_n,
       vid_data[16], vid_data[15], iovss_n1, vid_data[14]
East   bp_data[11] to [9], iovss_e0, bp_data[8] to [6], vss_e, bp_ready, bp_clk,
       bp_valid, vdd_e, bp_data[5] to [3], iovdd_e0, bp_data[2] to [0]
South  spi_sck, spi_cs_n, spi_mosi, spi_miso, tck, tms, tdi, tdo, trst_n, vdd_s,
       clk_core, vss_s, rst_n, test_mode, scan_en, bp_data[15] to [12]
=====  ===================================================================================

The scan inputs ``vid_data[7:0]`` lie on the west side and the scan outputs
``bp_data[7:0]`` on the east side. ``bp_data`` continues around the
southeast corner from bit 15 to bit 0.

1.1 Bond Pad Capacitance
------------------------

The bond pad is drawn as six plates of 70 x 70 um, one on each layer from
Metal2 to TopMetal2, joined by via arrays on every level from Via2 to
TopVia2, under a passivation opening of 65.73 um square. It has no Metal1,
no active area and no device. The plates form one node, so each plate above
Metal2 faces only its own net, and only the Metal2 plate faces the
substrate. Its capacitance is the area term of that plate and the fringe
along its edge, with the Metal2 figures of the kit's technology LEF
(``CAPACITANCE CPERSQDIST`` and ``EDGECAPACITANCE``). The following table
gives the derivation.

=======  ======  ===============  ========  ===========  ======
Term     Layer   Size             Per unit  Unit         C (fF)
=======  ======  ===============  ========  ===========  ======
Area     Metal2  4,900 um2        18.1      aF/um2       88.7
Fringe   Metal2  280 um           44.7      aF/um        12.5
Total                                                    101.2
=======  ======  ===============  ========  ===========  ======

The bond pad adds 0.101 pF to its net. A parallel-plate estimate from the
kit's typical layer stack, with 2.40 um of dielectric between the bottom of
Metal2 and the substrate, gives 16.6 aF/um2, within 10% of the LEF
figure. The sides of the upper plates add some fringe that the Metal2
figure leaves out, but the Metal2 plate lies below them with the same
outline and screens most of it. Sign-off scales extracted capacitance by
1.12 at the slow corner and 0.88 at the fast one, which would move the
figure by 0.012 pF, so one figure serves every corner.

The figure does not include the pad cell's own pin capacitance, which the
pad Liberty holds (0.22 pF for ``sg13g2_IOPadIn`` and 0.25 pF for
``sg13g2_IOPadTriOut16mA``).

The flow constraints add the figure to every output as outside wire, on top
of the 10 pF board load, and the layout's extraction leaves the bond pads
out, since the router's extractor would charge each with about 1.6 pF.
Inputs get no added load. The edge at an input pin is set by the board's
driver, which drives the board, the package and the bond pad together, and
the input budgets are given at the pin. A 50 ohm board driver is slowed by
about 5 ps by 0.1 pF, while the timing model's stand-in driver
(``sg13g2_buf_8``) would turn the same load into up to 105 ps of slack at
``bp_ready``.

2 Core
======

The core starts 45 um inside the pads, at (355.20, 355.32) um, which lies on
the 0.48 um site grid and the 3.78 um row grid. It holds 383 rows of 3,020
sites, 1,449.60 x 1,447.74 um, as on the first 2,000 um die: the core kept
its size and moved out with the pad ring by 80 um, to within the grids
(0.16 um in x and 0.62 um less in y). All positions below are in core
coordinates, in um from the southwest core corner.

The 45 um margin holds the core ring: two 10 um rings 5 um apart, starting
5 um from the core, so the ring ends 30 um out and leaves 15 um to the pads.
The 5 um space is the least that TopMetal2 allows beside a line wider than
5 um over a run of more than 50 um (the kit's recommended rule TM2.bR), and
the rings run side by side on TopMetal2 along the north and south sides.

3 Macros
========

Every macro has its pins on the south edge of its master, so the macros
below the logic they serve are flipped (FS) and those above are unrotated
(N). The following table gives the places after snapping to the site and row
grids.

============  ==================================  =========  ==================  ============
Role          Instance                            Master     Lower-left (um)     Orientation
============  ==================================  =========  ==================  ============
Input FIFO    u_core/u_ififo/u_sram/u_macro       2P 256x32  (0.00, 1307.88)     N
Error buffer  u_core/u_dith/u_ebuf/u_macro        1P 512x64  (0.00, 0.00)        FS
Red 0         u_core/u_band/u_red_0/u_macro       1P 256x32  (504.96, 340.20)    FS
Red 1         u_core/u_band/u_red_1/u_macro       1P 256x32  (504.96, 612.36)    N
Green 0       u_core/u_band/u_green_0/u_macro     1P 256x32  (504.96, 767.34)    FS
Green 1       u_core/u_band/u_green_1/u_macro     1P 256x32  (504.96, 1039.50)   N
Blue 0        u_core/u_band/u_blue_0/u_macro      1P 256x32  (1026.72, 359.10)   FS
Blue 1        u_core/u_band/u_blue_1/u_macro      1P 256x32  (1026.72, 631.26)   N
White 0       u_core/u_band/u_white_0/u_macro     1P 256x32  (1026.72, 786.24)   FS
White 1       u_core/u_band/u_white_1/u_macro     1P 256x32  (1026.72, 1058.40)  N
============  ==================================  =========  ==================  ============

The array is sized from the placed areas at W = 16. The transposer and the
band-buffer write and read registers with their collars take 166,600 um2
after the scan swap and placement repair (placed design, trial layout of
the W = 16 netlist). Spread over the four pair channels at the planned 70%
density, with the 4 um pin-edge halos, that gives channels of

    166,600 / 4 / 0.70 / 416.64 + 2 x 4 = 150.8 um

which the row grid sets at 153.38 um, against 172.28 um at W = 64. The two
pairs of a column stand 36.20 um apart, enough for two 12 um halos and a
TopMetal2 stripe pair between them. The two columns stand 105.12 um apart.
That gap carries the north-south wires of the array (the MBIST broadcast,
the read streams towards the output unit, and the clock and reset trunks),
whose number does not depend on W. A 40.8 um gap overflowed in global
routing with these wires at W = 64, so the gap keeps its width, and it takes
cells up to 20% density only. The 38 um that the two channels of each column
give back go to the error buffer's pin channel below the array, which grows
from 111 to 149 um, so that the dither lanes sit closer to the error
buffer's read pins. The east column stands 18.9 um higher than the west one,
58.8 um above the keep-out, so that wires pass between the two. The FIFO
ends 2.89 um below the top of the core, on the last row boundary that it
fits under.

The other units are kept by the placement, not by fences, and have no
region of their own. The following table gives where the placement of the
release layout puts the output unit and the SPI, TAP, MBIST and clock
logic: the mean of their cells' centres and the extent of those centres.

===========  ==============  =====  ============  ============  ==============
Unit         Instance        Cells  Centre (um)   x (um)        y (um)
===========  ==============  =====  ============  ============  ==============
Output unit  u_core/u_bpout  710    (1,074, 994)  867 to 1,306  902 to 1,193
TAP          u_core/u_tap    244    (652, 1,062)  545 to 773    992 to 1,208
MBIST        u_core/u_mbist  173    (469, 985)    407 to 781    943 to 1,030
SPI          u_core/u_spi    225    (275, 1,068)  111 to 410    1,023 to 1,128
Clock logic  u_core/u_crg    23     (920, 1,070)  376 to 1,305  985 to 1,178
===========  ==============  =====  ============  ============  ==============

The TAP's count leaves out its revision-tie group. Of the TAP's cells, 172
stand in the top rows of the pair channel of the green band buffers and
the other 72 above the green 1 buffer, below the input FIFO. The MBIST
controller lies west of the TAP, around the west end of the same channel,
and the SPI slave west of the array.

Each macro has a placement halo of 4 um on its pin edge and 12 um on the
other edges, and rows are cut under macros and halos.

The keep-out at x 1,150 to 1,450, y 0 to 300 has a hard placement blockage,
routing blockages on Metal1 to Metal5 and no rows. Only the TopMetal1 and
TopMetal2 grid crosses it.

4 Power Grid
============

The following table gives the grid of the ``VDD`` and ``VSS`` nets.

=====================  ===========  ==========  ==========  ==========================
Element                Layer        Width (um)  Pitch (um)  Joined to
=====================  ===========  ==========  ==========  ==========================
Core ring              TopMetal1/2  10          --          supply pads, stripes
Stripes, upright       TopMetal1    6           151.2       rails, TopMetal2
Stripes, across        TopMetal2    6           75.6        TopMetal1, macro stripes
Rails                  Metal1       0.44        3.78        TopMetal1 by via stacks
Macro stripes          TopMetal1    2.8         --          macro Metal4 pins
=====================  ===========  ==========  ==========  ==========================

The macros' ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins are upright Metal4
columns spread over each macro. Each macro has two ``VDD`` stripes, one on a
full-height ``VDD!`` column and one on a ``VDDARRAY!`` column, and two
``VSS`` stripes on ``VSS!`` columns, all near its middle. The stripes lie
exactly over the columns and reach them through via stacks, so Metal5 over a
macro carries only via landings and stays free for signals. Every macro lies
under at least one TopMetal2 stripe pair.

Each of the four ``VDD`` and four ``VSS`` pads, one of each on every side,
is joined to the core ring by a strap of its own, 24 um wide. In every pad
cell the ``VSS`` band on TopMetal1 (160 to 178 um in from the pad's outer
edge) lies nearest the core and the ``VDD`` band (140 to 158 um) outside it.
A ``VDD`` strap therefore starts on the pad's TopMetal2 pin, 141.5 um in,
and crosses the ``VSS`` band on TopMetal2. A ``VSS`` strap starts on its
band on TopMetal1. The outer ring is ``VDD``. On the north and south sides
the ring runs on TopMetal2, so a ``VDD`` strap joins it directly and a
``VSS`` strap passes under it on TopMetal1 and joins the inner ring by
vias. On the east and west sides the ring runs on TopMetal1, so a ``VDD``
strap passes over the ``VSS`` ring on TopMetal2 and joins the outer ring by
vias, and a ``VSS`` strap changes to TopMetal2 9 um ahead of the ``VDD``
ring, passes over it, and joins the inner ring by vias. A strap moves along
its pad, by half a micron at a time, until it keeps 3 um from every stripe
of the other net on its layers. The strap script stops if it strands a pad.
The sign-off drop analysis feeds each net at these eight straps, inside
their pads, and nowhere else. ``IOVDD`` and
``IOVSS`` run through the pad ring by abutment. Signals are routed on
Metal1 to Metal5 and clocks on Metal2 to Metal5.

5 Scan Chains
=============

Every register outside the TAP is replaced by ``sg13g2_sdfrbp_1`` after the
macros are placed and before the grid is built. The chains are stitched
after a first global placement and after the spare-cell islands of section
8 are added, in eight chains whose lengths differ by at most 2%. The spare
flip-flops are ``sg13g2_sdfrbp_1`` from the start and are chained like the
other registers of their domain. The domain of each register is found by
tracing its clock pin back to a clock pad with ``test_mode`` at 1, so that
the divided clocks count as ``clk_core``.

Each chain starts at ``vid_data[N]``, runs through its share of the
``clk_pix`` registers, passes one lockup latch (``sg13g2_dllrq_1``, enable on
the pixel clock, ``RESET_B`` tied high) and runs through ``clk_core``
registers. Registers on the falling edge of ``clk_core`` come last. A chain
never ends on a register whose name holds ``u_sync`` or ``stage1``. The last
register drives the tied input of the ``bp_data[N]`` test multiplexer, and
the tie is removed. Each segment is ordered as a serpentine in 40 um bands.
The pixel segment starts near its scan-in pad and the core segment ends near
its scan-out pad. ``SCE`` of every register is driven by ``scan_en``,
buffered by the placement repair.

The chains are written to ``build/layout/scan_chains.txt``. A chain starts
with a header line, followed by one line per element:

    chain INDEX SCAN_IN_PAD SCAN_OUT_PAD LENGTH

    POSITION DOMAIN EDGE INSTANCE

``DOMAIN`` is ``pixel``, ``lockup`` or ``core``, and ``EDGE`` is ``rise`` or
``fall``. The lockup latch line has ``-`` as its position and edge. Position 1
is next to the scan input.

6 Placement and Checks
======================

Placement starts at the floorplan's utilization, which counts every placed
standard cell and the ten macros against the core area. Pads, corner cells,
I/O fillers, bond pads and filler cells are not counted. The spare cells
of section 8 are counted. The utilization is planned at 52% and reported
at each stage. The global placement density is 0.62.

``scripts/check_floorplan.tcl`` judges the placed layout against the
floorplan settings. The placed layout is taken after the scan swap,
placement repair and legalization and before the clock tree, so its
utilization is the starting utilization. The check runs as ``make
floorplan-check`` or as ``openroad -exit scripts/check_floorplan.tcl``, and
its inputs are named by the following variables.

===================  ================================  ==========================
Variable             Default                           Content
===================  ================================  ==========================
``CHECK_DEF``        ``$LAYOUT_DIR/2_place.def``       placed layout, judged
``CHECK_CHAINS``     ``$LAYOUT_DIR/scan_chains.txt``   chains of that layout
``CHECK_FINAL_DEF``  ``$LAYOUT_DIR/5_final.def``       final layout, reported
===================  ================================  ==========================

Each result is printed on one line that starts with ``PASS``, ``FAIL`` or
``INFO`` and the name of the item. The last line counts the passed and
failed items. The script exits with 1 on any failure, and a missing placed
layout or chain file counts as a failure.

6.1 Judged Items
----------------

The following table gives the condition under which each item passes.

==================  ===========================================================
Item                Pass condition
==================  ===========================================================
die                 The die is the square of section 1.
utilization         The starting utilization lies within 3 points of the
                    plan.
placed              Every instance is placed.
keepout_cells       No cell or macro overlaps the keep-out.
keepout_wires       No signal or clock wire overlaps the keep-out.
keepout_blockages   A hard placement blockage and routing blockages on Metal1
                    to Metal5 cover the keep-out.
pads_<side>         The side holds its pads in the order of section 1.
pad_count           The ring holds every pad of section 1 and four corner
                    cells.
bond_pads           Exactly one bond pad stands against the outer edge of
                    each pad, inset along it as in section 1, and no other
                    bond pad is placed.
seal_ring           No instance lies inside the seal-ring allowance of
                    section 1.
strap_<pad>         The straps of the core supply pad meet section 6.2.
strap_pads          The ring holds the eight core supply pads of the plan.
macro_<role>        The macro is fixed within one site and one row of its
                    place in section 3, with its orientation and its pins
                    on the edge that faces the logic.
scan_count          The layout has the chains of section 5.
scan_balance        The longest chain is at most 2% longer than the shortest.
scan_domains        Each chain runs pixel registers, one lockup latch, then
                    core registers.
scan_traced         Each chain is traced in the layout from its scan-in pad
                    to its scan-out pad through the listed registers.
scan_ends           No chain ends on a synchronizer stage.
signal_layers       No signal or clock wire runs above Metal5.
spare_islands       The layout has as many islands as the flow's island list,
                    each at its listed centre.
spare_mix           Every island holds exactly the cells of its mix. The line
                    gives the islands and the cells by kind.
spare_bound         No standard cell lies more than 150 um from the centre of
                    its nearest island. The line gives the largest distance.
spare_reach         Not judged: the fewest islands that any standard cell has
                    within 200 um.
spare_clear         No spare cell lies in the keep-out, a macro halo or the
                    column gap, or within 20 um of the core edge.
spare_ties          Every tied spare input is tied through a tie cell of its
                    own island, and no tie cell drives more than 8 inputs.
spare_chains        Every spare flip-flop is in a chain.
spare_clocks        The clock of every spare flip-flop traces back to the
                    ``clk_core`` or ``vid_clk`` pad through buffers and
                    inverters only.
revision_group      Each version bit has a tie-high and a tie-low cell of the
                    revision-tie group, exactly one of the two is wired, and
                    the wired cells set the version of ``CHECK_VERSION`` (6
                    by default).
==================  ===========================================================

6.2 Supply Pad Straps
---------------------

At each core supply pad the check takes, for each net, the ring segment
nearest in front of the pad. The strap shapes are the ``VDD`` and ``VSS``
shapes on TopMetal1 and TopMetal2 that lie over the pad's run and start
between the pad's outer edge and the ring segment of their net. The
pad's line gives their count per net and layer. A pad fails when it has no
strap of its own net or when that strap breaks one of the rules in the
following table.

============  =================================================================
Rule          Condition
============  =================================================================
Start         A ``VDD`` strap starts on TopMetal2 within the pad's TopMetal2
              pin, and a ``VSS`` strap on TopMetal1 within the pad's ``VSS``
              band.
Continuity    Each piece overlaps the next. Pieces on different layers are
              joined by TopVia2 cuts inside their overlap.
Layer change  A layer change lies at most 9 um ahead of or behind the other
              net's ring segment, and the piece beyond the change crosses
              that segment on the other layer.
End           The strap reaches into the ring segment of its own net, through
              TopVia2 cuts where the two lie on different layers.
Clearance     No strap shape at the pad overlaps grid metal, a via landing or
              a pad pin of the other net on the same layer.
============  =================================================================

6.3 Information Lines
---------------------

The following lines carry figures for the run records and are not judged.

======================  =============================================================
Item                    Content
======================  =============================================================
utilization_final       Utilization of the final layout over the core, or a note
                        that no final layout exists.
density_<lane>          Placed cell area in the channel of the red, green, blue or
                        white band-buffer pair, as a percentage of the channel. The
                        channel spans the width shared by the two macros, from the
                        top of the FS macro to the bottom of the N macro.
density_column_gap      Placed cell area in the column gap of section 3, as a
                        percentage of the gap, beside the gap's placement limit.
======================  =============================================================

6.4 Boundary-Scan Cells
-----------------------

The 55 cells of the boundary-scan register stand at the core edge beside
their pads, in pad ring order. ``flow/bsr_place.tcl`` finds each cell's
instances by name (``u_bsr/cell_NN_PIN``) and its pad (``pad_PIN``) after
the timing-driven global placement. The target is the point on the core edge
opposite the pad's centre, 5 um inside the core. Where a macro or the
keep-out covers that point, widened by a margin of 15 um, the target moves
to the point just outside the covering box, beside or beyond it, that is
free, inside the core and nearest to the pad's centre. The instances are set
there, and detailed placement gives them sites with the rest of the design.

Three places take the cells whose pads face a macro or the keep-out. The
west and south pads in front of the error buffer (``vid_data[1:0]`` and the
SPI pins) put their cells above it. The north pads in front of the input FIFO
put theirs below it, and ``vid_data[22:20]``, nearer its east end, beside
it on the north edge. The pads of ``bp_data[15:9]`` in front of the keep-out
put theirs west of it on the south edge or above it on the east edge. The
script reports each cell's place, its distance from its pad and whether any
of its instances lies in the keep-out (``2_place_bsr.rpt``), and the
floorplan check's keep-out item judges every cell.

6.5 Spare-Cell Items
--------------------

The spare-cell items of section 6.1 are new in revision 1.4. Distances are
routed lengths, x plus y, from a cell's centre to the centre of an island.
The tied inputs are those of Monsaraz-FSC Specification, section 9.2, every
spare input but the flip-flops' scan data, scan enable and clock. The clock
trace of ``spare_clocks`` passes buffers and inverters and fails on any
other cell, so a spare flip-flop behind a clock gate or the clock divider
fails it. A spare flip-flop on ``tck`` fails it as well, because its trace
ends at the wrong pad.

``make floorplan-check-faults`` runs the check on copies of the placed
layout with one fault each, a spare flip-flop on a gated clock, an island
in the keep-out and an open spare input, and each copy must fail its item
(Monsaraz-FSC Verification, section 6.2). The results of the check and of
its fault runs come from the release run.

On the ECO layout of revision 1.5 the check also read the ECO's list of
used spares. The tie item then left out the inputs that the list named as
used, and section 9.6 gives the further conditions on the used spares.
Those items build from the commit of release 1.5. The revision 2.0 layout
uses no spare.

7 Clock Trees
=============

``clk_core`` enters at ``pad_clk_core``, position 11 of the south side,
which lies below the south band of the core. The tree's root inverter stands
at the core's south edge right above the pad (die x 1,160 um, y 359 um), so
the clock crosses no part of the core before the tree starts. From there the
tree builder lays a balanced tree of inverter pairs: the first eight levels
are single ``sg13g2_inv_16`` and ``inv_8`` stages that branch in two at
each level towards the quarters of the core, and the lower levels fan out
through smaller inverters and buffers, eight loads at most each, to about
800 leaf drivers. About 24 cell stages separate the pad from a register, and
the 56 clock gates of the design sit in the lowest levels, one to five
stages above their registers. The tree is built with a skew target of
0.2 ns, clusters of eight and buffers at most 240 um apart. The spare
flip-flops of section 8 are leaves of the ``clk_core`` and ``clk_pix``
trees like any register, with no clock gate or divider between them and
their pad.

``clk_pix`` enters at ``pad_vid_clk`` in the northwest corner and drives
the 225 capture registers there and the spare flip-flops of the islands
that take the pixel clock, and ``tck`` drives the 52 registers of the TAP
and the 75 of the boundary-scan cells round the core edge, 27 of them on
its falling edge. The divided clocks ``clk_half`` and ``clk_half_q`` branch
from ``clk_core`` after their divider registers and drive only the
bitplane port registers, among them the ``bp_ready`` registers, which
``clk_half`` reaches through the ready clock multiplexer (section 7.2).
The trees are built at the periods of the 150 MHz grade, with
``clk_core`` at 6.666 ns.

7.1 Early SRAM Clocks
---------------------

The SRAM clock pins are taken off the tree before it is built and hung
afterwards ahead of the registers that take the macro's read data, by an
offset set for each role and clock in the layout settings
(``::plan(macro_early)``). The offset is the mean late arrival at those
registers less the arrival at the macro's clock pin, at the slow corner. A
port with no read data, the FIFO's write port, is measured against every
register of its clock. For each group of pins the tree stage takes the
tree nets of the right polarity whose driver switches inside the window,
or up to 0.3 ns earlier to allow for the wire to the pin, and that have
room under the fanout limit of eight. It connects the pins to each of the
eight nearest of these in turn, estimates the offset at the pin, and keeps
the net whose offset comes closest to the target inside the window. It
stops if none lands inside. Routing and extraction move the offset by
0.05 to 0.1 ns from the estimate, so each target lies well inside its
window. The following table gives the offsets.

=====================  ============  ===========  ============  ====================================
SRAM                   Clock         Target (ns)  Window (ns)   Measured against
=====================  ============  ===========  ============  ====================================
Error buffer           ``clk_core``  1.10         1.00 to 1.30  its read-data registers
Input FIFO, port B     ``clk_core``  0.60         0.45 to 0.80  its read-data registers
Band buffers           ``clk_core``  0.30         0.15 to 0.45  their read-data registers
Input FIFO, port A     ``clk_pix``   0.40         0.15 to 0.80  every ``clk_pix`` register
=====================  ============  ===========  ============  ====================================

The FIFO's write port has no read data, and its inputs have most of the
26.9 ns pixel period, so a wide window serves it.

Monsaraz-FSC Specification, section 10.4, derives the targets. Release 1.5
hung every SRAM 0.15 to 0.45 ns ahead of the mean arrival at all registers
of its tree. The tree stage writes each group's net, the mean arrival of
its reference, the pin's arrival, the offset and the target to
``3_cts_macro_taps.rpt``.

7.2 Ready Branch and Port Clock
-------------------------------

The registers of ``bp_ready`` (``u_core/u_bpout/ready_q*``) are clocked
through the ready clock multiplexer ``u_core/u_crg/u_mux_ready/u_mux``,
which has ``clk_half`` on both inputs. Once the tree is built, the tree
stage inserts delay cells one at a time ahead of the multiplexer's first
input (A0), which the functional modes take, and estimates the added delay
at the slow corner after each. The long cells go in first, as the following
table gives, so the number of cells is chosen by the flow for each layout.

========================  =====================================
Cell                      Added while the remainder exceeds
========================  =====================================
``sg13g2_dlygate4sd3_1``  0.45 ns
``sg13g2_dlygate4sd2_1``  0.25 ns
``sg13g2_dlygate4sd1_1``  0.12 ns
========================  =====================================

The target is 2.18 ns at the slow corner, as the tree stage estimates it,
and the stage stops if the branch lands outside 2.00 to 2.40 ns or needs
more than ten cells. The routed layout reads about 0.1 to 0.15 ns less.
Delay cells slow down with the corner as the pads on the loop from
``bp_clk`` to ``bp_ready`` do, so the branch is about 0.9 to 1.0 ns at the
fast corner and adds setup at the slow corner without taking as much hold
at the fast one (Monsaraz-FSC Timing Constraints, section 5.2). The
multiplexer's second input (A1), which test mode takes, stays on the tree,
so that scan capture of ``bp_ready`` keeps its hold at the tester's budget
(Monsaraz-FSC Timing Constraints, section 2.2).

The port registers on ``clk_half_q`` (``bp_data``, ``bp_valid``,
``port_end_q`` and the taken and sent toggles) are clocked later by one
``sg13g2_dlygate4sd2_1`` at the root of their tree, after
``u_core/u_crg/u_mux_half_q/u_mux/X``, about 0.28 ns at the slow corner.
The path from the ready registers to the port registers gains that delay,
and the bitplane outputs, timed against the ``bp_clk`` pin, give it up
from their margin. The tree stage logs the number of delay cells, the
delay that the branch adds and the later clock of the port registers.

The clock gate of ``clk_bp`` (``u_core/u_crg/u_gate_bp/u_gate``) drives
the boundary-scan multiplexer of the ``bp_clk`` pad over a wire that no
tree buffers, and that wire sets the ``bp_clk`` edge that starts the loop.
The placement stage therefore puts the gate beside that multiplexer after
the boundary-scan cells are placed, and the clock tree of ``clk_half``
reaches it from there. Left among the clock unit's loads, 700 um from the
multiplexer, the gate made ``bp_clk`` about 0.5 ns later at the slow
corner.

7.3 Own Limits and Check
------------------------

``scripts/check_clocks.tcl`` judges the built tree at the slow and the fast
corner, each in a session of its own, with the parasitics of the
``monsaraz150`` sign-off run. It reads the constraints at 6.666 ns unless
``CORE_PERIOD`` names the other grade. Each register clock pin counts once,
under the first of its clocks by name, and pins behind an inverter, which
see the other edge, are set apart. The SRAM clock pins and the ready
registers are left out of skew and insertion and judged by items of their
own. The following table gives the items.

=========================  ========================================================================
Item                       Pass condition
=========================  ========================================================================
tree                       Every register clock pin is driven by a buffer or inverter of the tree.
``<clock>`` skew           The late arrivals at the registers of the clock spread by no more than
                           its skew limit.
``<clock>`` insertion      The latest arrival at the registers of the clock lies within 40% of its
                           period.
ready                      Each ready register is on ``clk_half`` and lies behind the mean of the
                           other ``clk_half`` registers by 2.00 to 2.40 ns at the slow corner and
                           by more than 0 at the fast one.
macro ``<role> <clock>``   The offset of the SRAM's pins on that clock lies within its window of
                           section 7.1 at the slow corner and is positive at the fast one.
=========================  ========================================================================

The skew limit of ``clk_core`` is 0.6 ns. The other clocks keep a band of
twice the larger of 0.3 ns and 2% of the period, and at the fast corner
``clk_core`` takes the smaller of that band and 0.6 ns, which is 0.6 ns in
either grade. The following table gives the limits at 6.666 ns.

===============  ===============  ===================
Clock            Skew (ns)        Insertion (ns)
===============  ===============  ===================
``clk_core``     0.600            2.666
``clk_pix``      1.077            10.774
``tck``          4.000            40.000
``clk_half``     0.600            5.333
``clk_half_q``   0.600            5.333
===============  ===============  ===================

Release 1.5 was judged against 3.333 ns of insertion for ``clk_core`` and a
skew band of 1.100 ns, which took the SRAM pins in with an allowance of
0.5 ns.
Its tree had 2.78 ns of insertion and 0.90 ns of skew among registers at
the slow corner, and would fail both limits of revision 2.0.

``make check-clocks-faults`` runs the check on the final layout as it
stands and again with the error buffer's window moved 0.2 ns above its
measured offset, so that the offset lies below the planted target. It
passes only when the error buffer's item fails and every other item keeps
its verdict. The figures of both runs are given in the run record of
release 2.0.

7.4 Repair after the Tree
-------------------------

The tree stage reads the constraints again with the tree as built and
repairs setup with a margin of 0.25 ns and then hold with a margin of
0.03 ns. The router's repair after global routing keeps the same margins.
Earlier releases repaired setup with 0.10 ns after the tree and 0.05 ns
at routing. The SRAM inputs get 0.07 ns of hold margin more, set as clock
uncertainty on their clock pins for the repair alone. The repair rounds on
the routed database repair setup to 0 and hold to 0.03 ns, first against
the flow constraints, then against those of ``shift`` and last against
those of ``extest``.

Every hold repair keeps off the nets from the ``bp_ready`` pad to the
ready registers. The timer, with both corners loaded, gives ``clk_half``
the slow latency up to the divider at the fast corner as well, so it sees
a hold miss there that neither corner alone shows, and a first run padded
the input by 1.8 ns. The pin's boundary-scan capture shares the first of
these nets and gets its hold padding on a separate branch.

8 Spare Cells and Revision Ties
===============================

``flow/spares.tcl`` adds the spare-cell islands and places the
revision-tie group after the first global placement and before the scan
stitch. Its settings stand in the spare-cell block of ``flow/settings.tcl``.
It first runs the boundary-scan placement of section 6.4, so that the
boundary-scan cells stand at their pads while the islands are placed, as
they will after the timing-driven placement. Monsaraz-FSC Specification,
section 9, gives the content of an island, the derivation of the pitch and
the bound, and the figures of the release layout. Both provisions are new
in revision 1.4.

8.1 Free Places
---------------

A place for an island is free when rows stand under both of its rows over
its whole width, when no placement blockage and no fixed cell lies under
it, and when it keeps 20 um from the core edge. The blockages are those of
the keep-out and the column gap. Rows are cut under macros and their
halos, so a free place never lies in a halo. The pad straps end at the core
ring, outside the rows. A search for the place nearest to a wanted centre
tries places in order of routed distance, along each row in steps of five
sites, within a given radius, and takes the first that is free.

8.2 Grid
--------

The grid rows lie half a pitch above the south core edge and one pitch
apart. The points of a row lie half a pitch from the west core edge and
one pitch apart, shifted by another half pitch in every second row. Each
point takes the free place nearest to it within a quarter pitch (37.5 um),
and a point without one is dropped. The record marks an island that lies
more than five sites from its point as moved.

8.3 Bound
---------

After the grid the script measures the distance to the nearest island,
centre to centre, at two sets of points: the centre of every placed
standard cell, and points along the middle of every row at a step of 20 um
(``spare_sample``), the first half a step from the row's west end. The row
points stand for the cells that the clock tree, repair and legalization
move or add after the islands are fixed. While the furthest point lies
more than 140 um from its nearest island, the bound of 150 um less a
margin of 10 um (``spare_margin``), the script adds an island at the free
place nearest to that point, within 140 um, and measures again. The margin
covers the step between row points and the moves of the later stages. The
script stops with an error when no such place exists or after 80 added
islands.

8.4 Cells and Clocks
--------------------

The cells of an island are created, wired to their tie cells as the
settings list them, and set in two rows from the lower-left corner of the
island's place, each cell in the orientation of its row. Every cell is
fixed. Gates, tie cells and tie nets get the don't-touch mark, and the
flip-flops do not.

The clock of the spare flip-flops is the output net of the ``clk_core`` or
the ``vid_clk`` pad. The script stops if the core clock's net feeds no
clock gate, which would show that it is not the net of the core domain.
The domain of an island is that of the majority of the 16 scan registers
nearest to its centre, the pixel clock only when more than 8 of them have
it.

8.5 Revision-Tie Group
----------------------

The eight cells of the group are found by name under
``u_core/u_tap/u_revision``. The centre of the TAP's other cells is the
mean of their places, and the group is set in one row, in the order of the
settings, at the free place nearest to that centre within 300 um. The
cells are fixed, and they and the nets of their outputs get the
don't-touch mark. The group's place is taken before the islands are
placed, so no island can claim it.

8.6 Record
----------

The script writes ``spare_islands.txt`` into the layout folder. Its header
gives the pitch, the number of islands and of cells per island, the bound
and the largest distance that the script left, over the cells and the row
points. Each following line gives one island:

    INDEX X Y CLOCK PLACE

``X`` and ``Y`` are the island's centre in die coordinates, in um.
``CLOCK`` is ``core`` or ``pixel``, and ``PLACE`` is ``grid``, ``moved``
or ``added``.

9 Metal-Only ECO of Revision 1.5
================================

Revision 1.5 is built on the routed database of release 1.4 by a change of
metal and vias alone (Monsaraz-FSC Specification, sections 8.6 and 8.7).
The stage, its checks and the mask comparison of section 9.6 build from
the commit of release 1.5, 62bb7fa. Revision 2.0 holds the change in its
sources and is laid out in full, so none of them runs on its layout.
Every cell, filler and decap cell keeps its place, size and orientation,
and the clock tree, the ports and the pins stay as they are. The ECO stage
starts from the final database of release 1.4, which the build first
rebuilds byte for byte (final DEF sha256 cb607d39).

9.1 Spare Flip-Flop and Changed Ends
------------------------------------

The spare flip-flop for ``LIMITED`` is chosen before anything else,
because the comparison of changed ends pairs the new register with it by
name. The candidates are the spare flip-flops of core-clock islands, never
those of a pixel-clock island, and the stage takes the one nearest to the
cells of the register unit. Its ``RESET_B`` is taken off its tie cell and
connected to the core-domain reset of the register unit and to no other
reset.

The equivalence checker then compares the netlist of the patched copy
with the release 1.4 netlist. The new register is paired by declaration
with the spare's name, and the unused spare and tie cells are left out of
the 1.4 side. The comparison must give the changed ends of the following
table and no other.

=====================================  ==========================================
Changed end                            New next state
=====================================  ==========================================
``D`` of the chosen spare flip-flop    ``LIMITED``
``reg_rdata[3]``                       ``STATUS`` bit 3 in the read multiplexer
``reg_rdata[0]``                       ``ID`` bit 0 at 1
bit 28 of the TAP's data register      IDCODE version bit 0 at 1
=====================================  ==========================================

9.2 Mapping onto Spares
-----------------------

Only the changed logic is synthesized again, onto the kinds of the spare
mix: NAND2, NOR2, INV, BUF, AOI21, OAI21, MUX2, XOR2 and the scan
flip-flop with reset. Where a net of the 1.4 netlist already carries a
needed signal, that net is taken as an input. Before mapping, the cells are
counted by kind against the free spares in reach, and the stage stops when
a kind runs short. Each new gate then takes the free spare of its kind
nearest to the nets that it connects.

The inputs that a gate uses are taken off their tie cells. An unused input
keeps its tie when its level suits the function. Where it must change
level, as when an AOI21 or OAI21 serves as a two-input gate, it moves to a
tie cell of the other level in the same island, which must then drive no
more than 8 inputs. The tie-low cells of an island already drive 7 and 8
inputs (Monsaraz-FSC Specification, section 9.2), so the mapping counts tie
loads and prefers uses that keep each input's level.

The flip-flop's ``D`` and ``RESET_B`` are connected. Its clock, scan input
and scan enable stay as release 1.4 wired them, so it keeps its place in
its chain, and the chains and the scan tester cycles keep their lengths.
In scan capture it takes its functional next state in place of 0.

Bit 28 of the IDCODE moves from ``u_bit0_lo`` to ``u_bit0_hi`` of the
revision-tie group, whose cells stay in place (section 8.5).

9.3 Tapped Nets
---------------

Each net that the change taps is read for its load count before it is
used, and no net is taken past 8 loads, sign-off's fanout limit. A net
that already has 8 loads is not tapped, because no buffer can be added.
The signal is then taken in one of the following ways:

- from a sibling leaf of the same buffer tree

- from a free inverted output, such as ``Q_N`` of a scan flip-flop
  (``sg13g2_sdfrbp_1``)

- from the net itself, once some of its existing loads have moved behind a
  spare buffer

The core-domain reset that ``RESET_B`` of the chosen flip-flop takes is a
tapped net as well.

9.4 Routing and Timing
----------------------

The changed nets are routed incrementally on Metal1 to Metal5 alone. An
antenna violation is fixed by a change of layer only, because a diode is a
cell. A wire too long for its driver is buffered only with a spare buffer.
The GDS step redoes the metal fill, and the active and poly fill must come
out identical to release 1.4.

The layout is extracted and timed in ``func``, ``shift``, ``bist``,
``tap`` and ``extest`` at the slow and the fast corner. The repair stage
runs with no round that can add, remove, move or resize a cell.

9.5 Used Spares
---------------

The ECO stage lists the spares that it uses, one line for each cell, with
the instance, its kind, its island and its function in the change. The
following table gives the spares used, by kind and island, as the ECO
stage of release 1.5 (commit 62bb7fa) mapped them.

======  =====  =====  =====  =====  =====  ==  =====
Island  NAND2  NOR2   INV    AOI21  OAI21  FF  Total
======  =====  =====  =====  =====  =====  ==  =====
30      1      2      0      0      1      0   4
31      2      2      0      1      1      0   6
32      2      2      1      1      0      0   6
39      1      0      0      0      0      0   1
40      2      2      2      1      1      1   9
Total   8      8      3      3      3      1   26
======  =====  =====  =====  =====  =====  ==  =====

The flip-flop is ``spare_40_ff_0``, on the core clock, 70.7 um from the
centre of the register unit. Its ``RESET_B`` takes a leaf of the register
unit's own reset tree, which had 6 loads. Two signals are taken from free
``Q_N`` outputs: ``GAIN_MAX`` bit 8, which its flip-flop holds inverted
because the field resets to 256, and the write strobe, in place of an
inverter. Two decodes of the 1.4 netlist are reused, ``reg_addr`` equal to
``STATUS`` and to ``ID``. Every tapped net ends at 8 loads or fewer, and
every tie cell of the islands used drives fewer loads than before. The
run record of release 1.5 lists each tapped net's loads before and
after.

9.6 Checks of the ECO Layout
----------------------------

The floorplan check judges the final layout of the ECO with the items of
section 6.1 and with the following conditions on the list of used spares.

=================  ==============================================================
Condition          Pass
=================  ==============================================================
Unused inputs      Every spare input that the list does not name as used is
                   still tied through a tie cell of its own island, and no tie
                   cell drives more than 8 inputs.
Place and kind     Each used spare stands at its island's place and is of the
                   kind that the list gives.
Used flip-flop     The flip-flop that holds ``LIMITED`` is clocked from the
                   ``clk_core`` pad through buffers and inverters only, and its
                   ``RESET_B`` traces to the core-domain reset.
=================  ==============================================================

The scan chain file and the scan tester cycles of the ECO must equal those
of release 1.4.

A mask comparison reads the GDS of release 1.4 and that of revision 1.5
into KLayout and takes the XOR of the two on every layer. Every front-end
layer must show no difference. The layers that differ are listed as the
masks to be remade, and they must lie within Metal1 to Metal5 and Via1 to
Via4.

Both checks must be seen to fail on a bad input: the mask comparison on a
GDS with one cell moved, and the floorplan check on an ECO layout whose
``LIMITED`` flip-flop is a pixel-clock spare. Their results come from the
run record of revision 1.5.
