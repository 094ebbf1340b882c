.. ===========================================================================
.. signoff_release_1_4.rst : release 1.4, the spare-cell base
.. ===========================================================================

==========================
Release 1.4 Sign-off Run
==========================

1 Run
=====

Commit cd1cc5a was cloned into an empty folder next to the project's own,
with an empty build folder, and ``make signoff`` was run there. It
synthesized the sources, built the layout to GDS and views, ran
``signoff run signoff/monsaraz.toml -j 12`` and the project's own checks.
The sign-off run ended::

    SIGNOFF OPEN monsaraz (not signed off): 30 passed; open: electrical;
    not applicable: frozen, rebuilt, levels

The one open check is the load range of the two three-state output pads,
as in releases 1.2 and 1.3 (10.35 pF at slow, 10.34 pF at typical and fast,
in all five modes), which ``signoff/pending`` lists. equiv and rtl pass
with no exception that covers a functional register, DRC (863 rules of the
kit's deck, density included) and LVS (22 of 22) pass, the faults check
catches the planted release 1.2 solver, and the record check passed its 17
items. Every own check passed, so ``make signoff`` exited 0. The whole run
took 61 minutes, of which DRC took 35.

The layout came out identical to that of the development build whose
figures ``runs/signoff.csv`` records (``5_final.def`` sha256 cb607d39).
The build of that first run was lost with its machine before the release
bars were run, so ``make signoff`` was run a second time on a fresh clean
checkout of cd1cc5a, on another machine. It took 69 minutes (DRC 42) and
gave the same result line, every own check passing, make's exit 0 and the
same ``5_final.def`` (sha256 cb607d39); the release bars of section 11 were
run on that build.

Release 1.3, commit 883164b, was built once from a clean checkout of its
own with ``make release-def-check eco-layout``, in 7 minutes 50 seconds.
Its release 1.2 DEF came out byte for byte (sha256 04de5e0d, checked by the
target), and so did its ECO DEF (sha256 3dc20d16).

2 Revision 1.3 in the Sources
=============================

The patches of revision 1.3 were applied to ``rtl/``, ``tb/``, ``model/``
and ``tests/cases/``. The IDCODE then moved to version 0x4 through the
revision-tie group, and the bench's 12 runs passed on the sources. The
patches, the ECO configuration and the 1.2 rebuild check left the default
build, and the planted release 1.2 solver moved to
``tests/faults/solver_1_2.patch`` in the release configuration, where the
faults check passes: the bench's ``gain_range`` part fails on it.

3 Probe
=======

Before the islands were laid out, ``flow/spare_probe.tcl`` added spare
cells after synthesis to release 1.3's routed database: four scan
flip-flops clocked from the core clock's pad net, three with data, scan data
and scan enable tied low and reset tied high, one spliced into chain 0
after ``u_core/u_band/u_blue_0/rdata_q[20]``, and a NAND2, an inverter and
a multiplexer with tied inputs. Sign-off's equiv and rtl checks, each with
``--only`` and an output folder of their own, judged the netlist against
the 1.3 netlist and RTL with no entry for the added cells::

    PASS  equiv        6 of 6 items passed, 20 s
          "4460 of 4460 registers' next states proved equal to the synthesised netlist"
    PASS  rtl          7 of 7 items passed, 179 s

So the flow adds the spare cells, and no RTL wrapper holds them
(Monsaraz-FSC Specification, section 9.6). The release run's equiv and rtl
checks pass with the 97 islands and no exception.

4 Spare Cells
=============

``flow/spares.tcl`` runs after the first global placement. It places the
boundary-scan cells at their pads, puts islands on a staggered 150 um grid
where rows leave room within a quarter pitch, then adds islands, the
furthest first, until every placed cell and every row point at a 20 um step
lies within 140 um of one (the 150 um bound less a margin). Its log gives::

    spares: core clock _023_ feeds 55 clock gates, pixel clock _027_
    spares: revision-tie group at (983.52, 1383.48), 32.7 um from the TAP's centre
    spares: 57 islands on the grid, 9 of them moved, 38 grid points without room
    spares: 18174 cells and 16636 row points measured
    spares: 40 islands added for places beyond 140 um; the furthest now lies 139.1 um from an island
    spares: 97 islands, 1746 cells (3 on the pixel clock), revision-tie group of 8 cells
    scan_stitch: 8 chains of 564 to 566 registers (0.35% apart)

The floorplan check's spare-cell items on the final DEF::

    PASS spare_islands: 97 islands in the layout, 97 lines in spare_islands.txt (48 grid, 9 moved, 40 added)
    PASS spare_mix: 97 islands of 18 cells
    PASS spare_bound: furthest of 22056 cells 142.1 um from island 56, 0 cells beyond the bound of 150.0 um
    INFO spare_reach: every cell has at least 1 islands within 200 um
    PASS spare_clear: 1746 spare cells, 5.20 um to the keep-out, 0.48 um to a macro halo, 0.00 um to the column gap, 20.64 um from the core edge
    PASS spare_ties: 2619 inputs tied within their islands (1455 low, 1164 high), at most 8 pins on a tie net
    PASS spare_chains: 194 of 194 spare flip-flops reached by the chain trace
    PASS spare_clocks: 194 spare flip-flops, 188 from pad_clk_core and 6 from pad_vid_clk, 0 inverted
    PASS revision_group: 8 of 8 cells, version 0x4 (0100) wired, expected 0x4

The islands are 8.0% of the placed standard cells by count and 5.5% by
area, where the plan estimated 5% and 3% with 50 to 60 islands. The pair
channels, the strips beside the column gap and the core edges need islands
of their own within the bound. The starting utilization is 53.3%, within
the floorplan's 3 points of 52%.

.. image:: signoff_release_1_4_islands.png

The picture, drawn by ``make island-picture`` from the final DEF, shows the
islands in red, each with a marker and its 150 um bound as a faint diamond,
the revision-tie group in blue beside the TAP, the macros, the keep-out and
the column gap.

``make floorplan-check-faults`` ran on three copies of the final DEF, after
the unchanged DEF passed the three items::

    clock_gated: FAIL spare_clocks: ... spare_0_ff_0 reaches sg13g2_slgcp_1 u_core/u_xpose/g_bank[0]/g_pos[2]/u_gate/u_gate
    island_keepout: FAIL spare_clear: ... closest -150.16 um to the keep-out ... spare_0_a21oi_0 in the keep-out
    input_untied: FAIL spare_ties: ... spare_0_nand2_0 A open
    floorplan-check-faults: each fault fails its item, as it must

5 Figures Before and After
==========================

The following table gives the figures of releases 1.2, 1.3 and 1.4, each
from its sign-off run and own checks.

==========================================  ============  ============  ============
Figure                                      1.2           1.3           1.4
==========================================  ============  ============  ============
standard cells after synthesis              17,077        17,175        17,148
cells as sign-off counts them               17,137        17,235        17,208
spare cells, islands                        0, 0          0, 0          1,746, 97
placed cells (sign-off)                     22,390        22,467        23,802
cell area (um2)                             476,550       477,129       499,787
starting utilization (%)                    52.0          52.0          53.3
utilization at the end (%)                  53.3          53.3          54.4
scan chains (registers)                     540 to 543    540 to 543    564 to 566
scan test tester cycles                     1,638         1,638         1,707
worst setup slack, all modes (ns)           +0.852        +0.852        +1.010
worst hold slack, all modes (ns)            +0.076        +0.076        +0.065
hold buffers (share of cell area, %)        4.11          4.10          2.96
static IR drop, VDD (%, mV)                 0.23, 2.81    0.23, 2.81    0.23, 2.72
static IR drop, VSS (%)                     0.23          0.23          0.25
power on the workload (mW)                  44.0          44.0          45.8
wire length (mm)                            1,489         1,492         1,532
timed endpoints                             70,591        70,591        71,755
DRC violations                              0             0             0
LVS items passed                            22 of 22      22 of 22      22 of 22
==========================================  ============  ============  ============

Release 1.3 is release 1.2's layout with the ECO, so its placement
figures are those of 1.2. The 1.4 cell area holds the spare cells' 26,400
um2 and 1,028 hold buffers of 14,791 um2.

The following table gives the worst setup and hold slack (ns) of each mode
at the slow, typical and fast corners in release 1.4, outputs included. Releases 1.2 and 1.3
had +0.852, +2.312, +2.871 of setup and +0.198, +0.127, +0.076 of hold in
every mode but shift, whose setup was +1.072, +4.354, +6.063.

======  ==============================  ==============================
Mode    Setup (slow, typ, fast)         Hold (slow, typ, fast)
======  ==============================  ==============================
func    +1.010, +2.304, +2.876          +0.239, +0.134, +0.065
shift   +1.185, +4.399, +6.066          +0.239, +0.134, +0.065
bist    +1.010, +2.304, +2.876          +0.239, +0.134, +0.065
tap     +1.010, +2.304, +2.876          +0.239, +0.134, +0.065
extest  +1.010, +2.304, +2.876          +0.239, +0.134, +0.065
======  ==============================  ==============================

The repair stage's port slack of each mode (setup at slow, hold at fast)::

    eco ports func: input setup 1.593 hold 0.441, output setup 2.763 hold 3.781
    eco ports shift: input setup 5.887 hold 0.441, output setup 1.188 hold 2.119
    eco ports bist: input setup 1.593 hold 0.441, output setup 2.763 hold 3.781
    eco ports tap: input setup 1.593 hold 0.441, output setup 2.763 hold 3.781
    eco ports extest: input setup 2.123 hold 0.098, output setup 5.811 hold 52.283

6 Clocks
========

The following table gives the skew and insertion delay of each clock with
the run's parasitics, as ``scripts/check_clocks.tcl`` measured them, each
corner in a session of its own, beside release 1.2's (1.3 kept its tree).

===============  ============  ==================  ==================  ==================
Clock            Sinks         1.2 slow skew, ins. 1.4 slow skew, ins. 1.4 fast skew, ins.
                 (1.2, 1.4)    (ns)                (ns)                (ns)
===============  ============  ==================  ==================  ==================
``clk_core``     4,094, 4,282  0.685, 2.552        0.899, 2.781        0.298, 1.140
``clk_pix``      226, 232      0.168, 1.226        0.332, 0.935        0.150, 0.412
``tck``          127, 127      0.235, 2.770        0.238, 2.945        0.064, 1.222
``clk_half``     3, 3          0.001, 2.880        0.000, 2.914        0.000, 1.276
``clk_half_q``   20, 20        0.006, 3.443        0.008, 3.480        0.004, 1.520
===============  ============  ==================  ==================  ==================

The 194 spare flip-flops are sinks of the ``clk_core`` and ``clk_pix``
trees. ``clk_core``'s skew at slow rose from 0.685 to 0.899 ns, within the
limit of 1.10 ns, and its insertion from 2.552 to 2.781 ns, within 3.333
ns. Every clock passes the check's 22 items.

7 The Extest Hold Repair
========================

Release 1.2's repair pass with the extest constraints inserted 299 delay
cells on the pins' paths into the boundary-scan capture stages, about twice
the delay that they lacked. The first 1.4 layout repeated it with 302. The
pass was run again on a copy of its start database with the repair's
output pass by pass. Its first pass met the 0.03 ns margin at all 32 pins,
with 6 cells each; its passes 2 to 6 went on padding ends that already met
the margin and added 110 cells. The need, 68.5 ns at slow and 30.6 ns at
fast over the 32 ends, was met with 138.9 and 59.4 ns. One cell also went
on the ``bp_ready`` stem, shared with the core, and took 0.75 ns from its
functional setup. The corners, the margin, the parasitics and the branches
were ruled out: the delay cell is 2.33 times slower at slow, close to the
needs' ratio of 2.30, and each pin has one capture stage.

The router's hold repair has an option that pads only the ends under the
margin (``tools/pnr_eco.tcl``). With it the extest pass adds 160 cells, 5 a
pin, on the pins' own branches, and the shift pass 111 where it added 475.
Five cells are the least that meets the need with the delay cell, since
four give 2.18 ns at slow against about 2.26 ns. The need itself comes from
``tck`` reaching the capture stages about 2.8 ns after its pad at slow
through 25 stages of its tree, while a tester input may change at the
rising edge. A shallower ``tck`` tree to the ring was not tried, because it
would move the shift and update timing on ``tck``.

8 Cone Comparison
=================

The ECO's cone comparison was run once with the equivalence checker on the
release 1.2 and revision 1.3 netlists, registers paired by name. It
compared the same 15,451 cone ends as the Yosys proof and found the same 11
changed ends, in 1.8 s against 177 s. On a netlist with planted changes
the Yosys proof also reported eight SRAM address bits as changed, which the
checker and a proof of that cone alone found equal. The comparison now
runs in the checker, and the Yosys proof was removed. With the checker's
list, the ECO script writes Tcl lists identical to those that release 1.3's
ECO used.

9 Own Checks
============

The own checks ran on the final layout after the sign-off run, with its
parasitics. The following table gives their results.

========================  ==================================================================
Check                     Result
========================  ==================================================================
equivalence               placed netlist against the RTL in the equivalence checker,
                          functional mode: equivalent
floorplan-check-final     46 of 46 items on the final DEF, the spare-cell items of section 4
                          included, 54.4% utilization; then the three fault runs, each
                          failing its item
check-clocks              22 of 22 items (section 6)
check-hold                1,028 hold buffers, 2.96% of the cell area (limit 8%)
scan-sim                  the scan test sequence and its tester cycles (1,707 cycles of
                          40 ns), IDCODE 0x44D5_3001 read first: 8 chains of 564 to 566
xprop-sim                 no unknown control output after reset, synthesized and final
                          netlists
netlist-bist-sim          good die; each macro's injected fault flags that macro alone;
                          IDCODE 0x44D5_3001 read first
scan-sim-sdf              slow and fast SDF, 0 timing-check violations after reset
netlist-bist-sim-sdf      good die and the FIFO fault, slow and fast SDF
board-test-sim            board test from the BSDL of version 0100: 2,259 pin values and
                          4,840 TDO values as expected
board-test-sim-sdf        the same at slow and fast
check-views               19 of 19 items: every endpoint of every mode within 20 ps of the
                          sign-off run at slow and fast (0.0 ps)
========================  ==================================================================

The worst path of each mode at the slow and fast corners, as
``scripts/worst_paths.py`` reads them from the run's timing reports,
follows. No spare cell is on any of them.

======  ======  =====  ======  ==============================================  ==============================================
Mode    Corner  Check  Slack   Start                                           End
======  ======  =====  ======  ==============================================  ==============================================
bist    slow    setup  +1.010  u_core/u_dith/u_ebuf/u_macro                    u_core/u_dith/u_ebuf/rdata_q[58]$_DFF_PN0_
bist    slow    hold   +0.239  u_core/u_tap/u_sync_status/stage1[1]$_DFF_PN0_  u_core/u_tap/u_sync_status/stage2[1]$_DFF_PN0_
bist    fast    setup  +2.876  u_core/u_bpout/sent_toggle_q$_DFFE_PN0P_        u_core/u_bpout/sent_seen_q$_DFF_PN0_
bist    fast    hold   +0.065  u_core/u_xpose/plane_bit_q[2][5]$_DFF_PN0_      u_core/u_xpose/data_q[66]$_DFF_PN0_
extest  slow    setup  +1.010  u_core/u_dith/u_ebuf/u_macro                    u_core/u_dith/u_ebuf/rdata_q[58]$_DFF_PN0_
extest  slow    hold   +0.239  u_core/u_tap/u_sync_status/stage1[1]$_DFF_PN0_  u_core/u_tap/u_sync_status/stage2[1]$_DFF_PN0_
extest  fast    setup  +2.876  u_core/u_bpout/sent_toggle_q$_DFFE_PN0P_        u_core/u_bpout/sent_seen_q$_DFF_PN0_
extest  fast    hold   +0.065  u_core/u_xpose/plane_bit_q[2][5]$_DFF_PN0_      u_core/u_xpose/data_q[66]$_DFF_PN0_
func    slow    setup  +1.010  u_core/u_dith/u_ebuf/u_macro                    u_core/u_dith/u_ebuf/rdata_q[58]$_DFF_PN0_
func    slow    hold   +0.239  u_core/u_tap/u_sync_status/stage1[1]$_DFF_PN0_  u_core/u_tap/u_sync_status/stage2[1]$_DFF_PN0_
func    fast    setup  +2.876  u_core/u_bpout/sent_toggle_q$_DFFE_PN0P_        u_core/u_bpout/sent_seen_q$_DFF_PN0_
func    fast    hold   +0.065  u_core/u_xpose/plane_bit_q[2][5]$_DFF_PN0_      u_core/u_xpose/data_q[66]$_DFF_PN0_
shift   slow    setup  +1.185  u_core/u_crg/u_div_q                            bp_data[0]
shift   slow    hold   +0.239  u_core/u_tap/u_sync_status/stage1[1]$_DFF_PN0_  u_core/u_tap/u_sync_status/stage2[1]$_DFF_PN0_
shift   fast    setup  +6.066  u_core/u_crg/u_div_q                            bp_data[0]
shift   fast    hold   +0.065  u_core/u_xpose/plane_bit_q[2][5]$_DFF_PN0_      u_core/u_xpose/data_q[66]$_DFF_PN0_
tap     slow    setup  +1.010  u_core/u_dith/u_ebuf/u_macro                    u_core/u_dith/u_ebuf/rdata_q[58]$_DFF_PN0_
tap     slow    hold   +0.239  u_core/u_tap/u_sync_status/stage1[1]$_DFF_PN0_  u_core/u_tap/u_sync_status/stage2[1]$_DFF_PN0_
tap     fast    setup  +2.876  u_core/u_bpout/sent_toggle_q$_DFFE_PN0P_        u_core/u_bpout/sent_seen_q$_DFF_PN0_
tap     fast    hold   +0.065  u_core/u_xpose/plane_bit_q[2][5]$_DFF_PN0_      u_core/u_xpose/data_q[66]$_DFF_PN0_
======  ======  =====  ======  ==============================================  ==============================================

10 Failed on the Way
====================

The first placement measured the bound at the placed cells only. It gave
82 islands, and the floorplan check then failed ``spare_bound`` on the
placed layout: 87 cells, boundary-scan cells placed at their pads after the
islands and repair buffers, lay up to 202 um from an island. The stage now
places the boundary-scan cells first and adds islands against the bound
less 10 um. The second layout met the bound in its final DEF (149.0 um) but
left two repair buffers of its placed layout at up to 156.7 um. The stage
now measures every row point as well.

The first sign-off run on a layout with islands stopped in its netlist
reader: a tie net and its tie cell had one name (``spare_0_tiehi_0``).
The tie nets are now named ``spare_<k>_tied_<polarity>_<n>``. The second
failed ``crossings`` in shift: a chain now ends on a spare flip-flop, whose
scan output a bitplane pad's boundary-scan cell samples on ``tck``. The
crossing entry for the core's values at those cells now names the spare
flip-flops as well.

11 Release Bars
===============

``signoff run signoff/monsaraz.toml --release -j 12 --out
build/signoff/release`` was run on the same build, with its own output
folder, after ``make signoff``. Under the release bars an open item fails,
and the kit's extra DRC rules are left out for a design of over 10,000
cells. It took 22 minutes and reported::

    note: the kit's extra rules were not run: this is a release of over
    10,000 cells
    FAIL  electrical   31 of 46 items passed, 220 s
    PASS  faults       1 of 1 items passed, 80 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL monsaraz (not signed off): 30 passed; failed: electrical;
    not applicable: frozen, rebuilt, levels

The 15 failed items are the capacitance items of the five modes at the
three corners, each with the two three-state pad pins at 10.34 or 10.35 pF.
Every other check passed, and the mutant check reported the same survivors
as the release run: 3, 16 and 18.

12 Not Checked
==============

No metal-only change was made on this base; the rule for one is written
(Monsaraz-FSC Specification, section 9.7) and the floorplan check counts
what it would need, but no change has used a spare cell. The extest
pass's 5 cells a pin stand, as above. The islands' share is over the plan's
estimate, as in section 4.
