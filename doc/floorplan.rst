.. ===========================================================================
.. floorplan.rst : die, pad ring, macros, grid and scan of the layout
.. ===========================================================================

==========================
Monsaraz-FSC Floorplan
==========================

1 Die and Pad Ring
==================

The die is 2,000 um square. Each side carries 19 pads of 80 um between two
180 um corner cells, with a 1 um I/O filler in each of the 20 gaps, and a
50 um seal-ring allowance at the die edge. The kit's seal ring reaches
36.4 um in along the sides, but its corner steps reach 49 um in, which is
what sets the allowance:

    die = 2 x 50 + 2 x 180 + 19 x 80 + 20 x 1 = 2,000 um

Every gap holds a filler, so no two supply pads abut. Bond pads are not part
of this die: a 70 um bond pad outside each pad cell would make the die
2,140 um square.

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

2 Core
======

The core starts 45 um inside the pads, at (260.16, 260.82) um, which lies on
the 0.48 um site grid and the 3.78 um row grid. It holds 383 rows of 3,020
sites, 1,449.60 x 1,447.74 um. All positions below are in core coordinates,
in um from the southwest core corner.

The 45 um margin holds the core ring: two 10 um rings 4 um apart, starting
5 um from the core, so the ring ends 29 um out and leaves 16 um to the pads.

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
Red 0         u_core/u_band/u_red_0/u_macro       1P 256x32  (504.96, 302.40)    FS
Red 1         u_core/u_band/u_red_1/u_macro       1P 256x32  (504.96, 593.46)    N
Green 0       u_core/u_band/u_green_0/u_macro     1P 256x32  (504.96, 748.44)    FS
Green 1       u_core/u_band/u_green_1/u_macro     1P 256x32  (504.96, 1039.50)   N
Blue 0        u_core/u_band/u_blue_0/u_macro      1P 256x32  (1026.72, 321.30)   FS
Blue 1        u_core/u_band/u_blue_1/u_macro      1P 256x32  (1026.72, 612.36)   N
White 0       u_core/u_band/u_white_0/u_macro     1P 256x32  (1026.72, 767.34)   FS
White 1       u_core/u_band/u_white_1/u_macro     1P 256x32  (1026.72, 1058.40)  N
============  ==================================  =========  ==================  ============

In each band-buffer pair the pin edges face each other across a channel of
172.28 um, which holds the lane's transposer, write and read registers and
collars. The two columns stand 105.12 um apart, because a 40.8 um gap
overflowed in global routing with the vertical wires that pass between
them, and the gap takes cells up to 20% density only. The east column sits
21.3 um above the keep-out, so that wires pass between the two. The two
pairs of a column stand 36.20 um apart. The FIFO ends 2.89 um below the top of the core, on the
last row boundary that it fits under.

The other regions are kept by the placement, not by fences: the output unit
at x 703 to 1,450, y 1,160 to 1,450, and the SPI, TAP, MBIST and clock logic
in the south band at x 784 to 1,150, y 0 to 300. Each macro has a placement
halo of 4 um on its pin edge and 12 um on the other edges, and rows are cut
under macros and halos.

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

Four ``VDD`` pads and four ``VSS`` pads feed the ring. ``IOVDD`` and
``IOVSS`` run through the pad ring by abutment. Signals are routed on
Metal1 to Metal5 and clocks on Metal2 to Metal5.

5 Scan Chains
=============

Every register outside the TAP is replaced by ``sg13g2_sdfrbp_1`` after the
macros are placed and before the grid is built. The chains are stitched
after a first global placement, in eight chains of equal length to within
one register. The domain of each register is found by tracing its clock pin
back to a clock pad with ``test_mode`` at 1, so that the divided clocks
count as ``clk_core``.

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

Placement starts at the floorplan's utilization, with cells and macros
against the core area, planned at 52% and reported at each stage. The
global placement density is 0.62.

``scripts/check_floorplan.tcl`` judges the placed DEF against the floorplan
settings. It checks the die, utilization (at most 70%), the keep-out and its
blockages, the pad sides and order, each macro's place, orientation and pin
edge, the count and balance of the chains (at most 2%), each chain traced
from pad to pad in the layout, and that no signal runs above Metal5. It ends
on a line of passed and failed checks and exits with 1 on any failure. It
runs as ``openroad -exit scripts/check_floorplan.tcl``, with ``CHECK_DEF``
and ``CHECK_CHAINS`` naming other files than those of ``build/layout``.
