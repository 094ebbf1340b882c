.. ===========================================================================
.. signoff_release_1_3.rst : revision 1.3, the gain-range ECO
.. ===========================================================================

==========================
Release 1.3 Sign-off Run
==========================

1 Run
=====

Commit 883164b was cloned into an empty folder next to the project's own,
with an empty build folder, and ``make signoff`` was run there. It rebuilt
release 1.2 to its final database, whose ``5_final.def`` came out byte for
byte that of release 1.2 (sha256 04de5e0d, checked by
``make release-def-check``). It then applied the ECO of revision 1.3
(Monsaraz-FSC Specification, section 8), wrote the GDS and views of the
ECO layout, ran ``signoff run signoff/monsaraz_eco.toml -j 12`` and the
project's own checks on the ECO layout. The ECO layout came out identical
to that of the development run which wrote the figures of
``runs/signoff.csv`` (``5_final.def`` sha256 3dc20d16). The sign-off run
ended::

    SIGNOFF OPEN monsaraz-eco (not signed off): 31 passed; open: electrical;
    not applicable: rebuilt, levels

The one open check is the load range of the two three-state output pads,
as in release 1.2 (10.35 pF at slow, 10.34 pF at typical and fast, in all
five modes), which ``signoff/pending`` lists. Frozen, equiv, rtl, goals and
faults pass. The record check passed its 17 items against the figures of the
development run, and every own check passed, so ``make signoff`` exited 0.
The whole run took 68 minutes.

Release 1.2, commit f0f0dd3, was built again from a clean checkout of its
own to ``make final``, and its ``5_final.def`` is byte for byte that of
the release (sha256 04de5e0d).

2 The ECO
=========

Synthesis of the patched copy with the release's script gives 17,175
standard cells (17,235 as sign-off counts) against 17,077 (17,137) for
release 1.2. ``scripts/eco_cones.py`` cuts both netlists at every register,
pad and macro and compares the 15,451 cone ends: 12,427 are built alike,
and Yosys proves the other 3,024 combinationally (``equiv_simple``), which
leaves 11 ends that differ, bits 7 to 0 of the solver's target, bits 1 and
0 of the register file's read data and bit 28 of the TAP's data shift
register. Their cones in the patched netlist hold 195 cells.

The ECO stage (``flow/eco_function.tcl``) then ran its four steps on the
release 1.2 final database, each saving a database. Its log gives::

    eco: 195 cells added
    eco: u_core/u_dec/u_solver/target[0]$_DFFE_PP_/D moved from
         u_core\/u_dec\/u_solver\/_0309_ to eco13_u_core\/u_dec\/u_solver\/_0325_
    eco: 107 cells removed
    eco: 297 nets changed
    eco: 10 cells added by repair on the changed nets
    eco: 184 new cells placed, none in the keep-out
    eco: 286 nets to route again
    eco: 0 antenna violations
    eco: 59784 fillers back in place, 187 left out for new cells
    eco: 0 router violations

The repair on the changed nets, with every other net and cell held, added
ten cells, eight of them buffers for five fan-out misses on register
outputs that the new cones had loaded, removed 19 buffers of the copied
cones and sized 14 of their cells down. The 107 removed cells are the old cones' gates that drove
nothing once the new cones were in, two of them repair inverters of release
1.2. Cells shared with unchanged registers stayed.

The frozen check compared the ECO layout with the release 1.2 DEF::

    PASS  frozen       7 of 7 items passed
          note: placement: frozen.except allows 107 changes

The configuration's list of removed cells is written by
``scripts/eco_except.py`` from the ECO's own list, and ``make signoff``
checks the two against each other before sign-off (``eco-except-check``).

3 Targets
=========

The following table gives each target of the ECO (Monsaraz-FSC
Specification, section 8.3) against the figure of the sign-off run.

=====================  ==============  =======
Figure                 Target          Reached
=====================  ==============  =======
Registers              4,459           4,459
Start cells moved      0               0
Start cells resized    0               0
Cells added            at most 215     184
Cells removed          at most 185     107
Nets rerouted          at most 1,008   437
Setup slack, worst     0 or more       +0.852
Hold slack, worst      0 or more       +0.076
=====================  ==============  =======

The frozen check counts 437 rerouted nets where the ECO destroyed the
wires of 286, because the router moved neighbouring wires as well. The
changed registers meet setup by 2.24 ns (``target[4]``) and hold by
0.17 ns (``dr_shift[28]``, on ``tck``), read from the run's parasitics in
``func``.

4 Figures Before and After
==========================

The following table gives the figures of release 1.2 and of revision 1.3,
both from sign-off runs.

==========================================  ===========  ===========
Figure                                      1.2          1.3
==========================================  ===========  ===========
synthesized cells (sign-off count)          17,137       17,235
placed cells                                22,390       22,467
cell area (um2)                             476,550      477,129
utilization at the end (%)                  53.3         53.3
hold buffers (share of cell area, %)        4.11         4.10
worst setup slack, all modes (ns)           +0.852       +0.852
worst hold slack, all modes (ns)            +0.076       +0.076
static IR drop, VDD (%, mV)                 0.23, 2.81   0.23, 2.81
power on the workload (mW)                  44.0         44.0
wire length (mm)                            1,489        1,492
timed endpoints                             70,591       70,591
DRC violations                              0            0
LVS items passed                            22 of 22     22 of 22
==========================================  ===========  ===========

The following table gives the worst setup and hold slack (ns) of each mode
at the slow, typical and fast corners, which are the same as those of
release 1.2 to the picosecond.

======  ==============================  ==============================
Mode    Setup (slow, typ, fast)         Hold (slow, typ, fast)
======  ==============================  ==============================
func    +0.852, +2.312, +2.871          +0.198, +0.127, +0.076
shift   +1.072, +4.354, +6.063          +0.198, +0.127, +0.076
bist    +0.852, +2.312, +2.871          +0.198, +0.127, +0.076
tap     +0.852, +2.312, +2.871          +0.198, +0.127, +0.076
extest  +0.852, +2.312, +2.871          +0.198, +0.127, +0.076
======  ==============================  ==============================

The port slack of each mode, from the ECO's own extraction (setup at slow,
hold at fast), is that of release 1.2. After the release commit the ECO
ends with the release's repair stage run with no round, which prints the
same lines and writes the same DEF and netlist::

    eco ports func: input setup 1.106 hold 0.450, output setup 2.880 hold 3.796
    eco ports shift: input setup 7.570 hold 0.450, output setup 1.074 hold 2.111
    eco ports bist: input setup 1.106 hold 0.450, output setup 2.880 hold 3.796
    eco ports tap: input setup 1.106 hold 0.450, output setup 2.880 hold 3.796
    eco ports extest: input setup 2.125 hold 0.450, output setup 6.013 hold 52.227

5 Worst Paths
=============

The following table gives the worst setup and hold path of each mode at the
slow and fast corners, as ``scripts/worst_paths.py`` reads them from the
run's timing reports. None passes through the ECO's cells.

======  ======  =====  ======  ======================================================  ========================================================
Mode    Corner  Check  Slack   Start                                                   End
======  ======  =====  ======  ======================================================  ========================================================
bist    slow    setup  +0.852  u_core/u_dith/u_ebuf/u_macro                            u_core/u_dith/u_ebuf/rdata_q[0]$_DFF_PN0_
bist    slow    hold   +0.198  u_core/u_xpose/g_bank[2].g_pos[2].value_q[6]$_DFF_PN0_  u_core/u_xpose/g_bank[0].g_pos[15].value_q[11]$_DFF_PN0_
bist    fast    setup  +2.871  u_core/u_bpout/sent_toggle_q$_DFFE_PN0P_                u_core/u_bpout/sent_seen_q$_DFF_PN0_
bist    fast    hold   +0.076  u_core/u_tap/u_sync_status/stage1[0]$_DFF_PN0_          u_core/u_tap/u_sync_status/stage2[0]$_DFF_PN0_
extest  slow    setup  +0.852  u_core/u_dith/u_ebuf/u_macro                            u_core/u_dith/u_ebuf/rdata_q[0]$_DFF_PN0_
extest  slow    hold   +0.198  u_core/u_xpose/g_bank[2].g_pos[2].value_q[6]$_DFF_PN0_  u_core/u_xpose/g_bank[0].g_pos[15].value_q[11]$_DFF_PN0_
extest  fast    setup  +2.871  u_core/u_bpout/sent_toggle_q$_DFFE_PN0P_                u_core/u_bpout/sent_seen_q$_DFF_PN0_
extest  fast    hold   +0.076  u_core/u_tap/u_sync_status/stage1[0]$_DFF_PN0_          u_core/u_tap/u_sync_status/stage2[0]$_DFF_PN0_
func    slow    setup  +0.852  u_core/u_dith/u_ebuf/u_macro                            u_core/u_dith/u_ebuf/rdata_q[0]$_DFF_PN0_
func    slow    hold   +0.198  u_core/u_xpose/g_bank[2].g_pos[2].value_q[6]$_DFF_PN0_  u_core/u_xpose/g_bank[0].g_pos[15].value_q[11]$_DFF_PN0_
func    fast    setup  +2.871  u_core/u_bpout/sent_toggle_q$_DFFE_PN0P_                u_core/u_bpout/sent_seen_q$_DFF_PN0_
func    fast    hold   +0.076  u_core/u_tap/u_sync_status/stage1[0]$_DFF_PN0_          u_core/u_tap/u_sync_status/stage2[0]$_DFF_PN0_
shift   slow    setup  +1.072  u_core/u_crg/u_div_q                                    bp_data[0]
shift   slow    hold   +0.198  u_core/u_xpose/g_bank[2].g_pos[2].value_q[6]$_DFF_PN0_  u_core/u_xpose/g_bank[0].g_pos[15].value_q[11]$_DFF_PN0_
shift   fast    setup  +6.063  u_core/u_crg/u_div_q                                    bp_data[0]
shift   fast    hold   +0.076  u_core/u_tap/u_sync_status/stage1[0]$_DFF_PN0_          u_core/u_tap/u_sync_status/stage2[0]$_DFF_PN0_
tap     slow    setup  +0.852  u_core/u_dith/u_ebuf/u_macro                            u_core/u_dith/u_ebuf/rdata_q[0]$_DFF_PN0_
tap     slow    hold   +0.198  u_core/u_xpose/g_bank[2].g_pos[2].value_q[6]$_DFF_PN0_  u_core/u_xpose/g_bank[0].g_pos[15].value_q[11]$_DFF_PN0_
tap     fast    setup  +2.871  u_core/u_bpout/sent_toggle_q$_DFFE_PN0P_                u_core/u_bpout/sent_seen_q$_DFF_PN0_
tap     fast    hold   +0.076  u_core/u_tap/u_sync_status/stage1[0]$_DFF_PN0_          u_core/u_tap/u_sync_status/stage2[0]$_DFF_PN0_
======  ======  =====  ======  ======================================================  ========================================================

6 Own Checks
============

The own checks ran on the ECO layout after the sign-off run, with its
parasitics. The following table gives their results.

========================  ==================================================================
Check                     Result
========================  ==================================================================
floorplan-check           38 of 38 items on the final DEF: 53.3% utilization; no cell,
                          macro or signal wire in the keep-out; every chain traced from its
                          scan-in pad to its scan-out pad through the routed layout
check-clocks              22 of 22 items, the figures of release 1.2 (``clk_core`` 0.685 ns
                          of skew and 2.552 ns of insertion at slow, ``tck`` 0.235 and
                          2.770 ns over 127 sinks)
check-hold                1,444 hold buffers, 4.10% of the cell area (limit 8%)
scan-sim                  the scan test sequence and its tester cycles (1,638 cycles of
                          40 ns), with the TAP sequence of revision 1.3: 8 chains of 540 to
                          543
xprop-sim                 no unknown control output after reset, patched and final
                          netlists
netlist-bist-sim          good die (``MBIST_STATUS`` 0x003); each macro's injected fault
                          flags that macro alone; IDCODE 0x34D5_3001 read first
scan-sim-sdf              slow and fast SDF, 0 timing-check violations after reset
netlist-bist-sim-sdf      good die and the FIFO fault, slow and fast SDF
board-test-sim            board test from the BSDL of version 0x3: 2,259 pin values and
                          4,840 TDO values as expected
board-test-sim-sdf        the same at slow and fast
check-views               19 of 19 items: every endpoint of every mode within 20 ps of the
                          sign-off run at slow and fast
========================  ==================================================================

7 Failed on the Way
===================

The first comparison of the two netlists, with Yosys's ``equiv_simple
-undef`` over all 15,451 cone ends, ran 22 minutes and left 200 ends
unproven, among them the dither lanes', which the patch cannot reach. With
undefined values modelled, an end whose cone reads an undriven net could
not be proved. The script now proves only the ends whose cones are built
differently, without ``-undef``, in under three minutes, and a copy of the
netlist with one gate changed in the video input unit gave 64 changed ends,
as it must.

The first ECO layout passed slack, equiv, rtl, routing and clocks, but the
electrical check failed five fan-out items: the new cones joined register
outputs that already drove eight loads (``u_spi/header[1]`` with 14,
``u_solver/state[1]`` with 10). The placement step now repairs the changed
nets alone, with every other net and cell held, before routing. The frozen
check failed its placement item on the 107 removed cells, which the
configuration now lists with their reason.

The first run of the own checks on the ECO layout called each check in a
further make, which does not pass make's ``-o``, so that make set out to
build release 1.2's floorplan in the ECO's folder and overwrote its chain
file; the scan simulation then failed on every chain. ``eco-own-checks``
now calls each check itself. The floorplan check, run for the first time on
a routed DEF, stopped at a database call that has no shapes of routed
wires, and traced the chains only through buffers and through scan flops of
the first drive. It now reads routed wires from the DEF and follows delay
cells, inverter pairs and resized scan flops. An injected wire in the
keep-out and one on TopMetal1 each fail it, and so does a chain with one of
its buffers turned into an inverter (chain 3 traced to 243 of 541).

8 Release Bars
==============

``signoff run signoff/monsaraz_eco.toml --release -j 12`` was run on the
same build, with its own output folder, after ``make signoff``. Under the
release bars an open item fails, and the kit's extra DRC rules are left out
for a design of over 10,000 cells. It took 29 minutes and reported::

    note: the kit's extra rules were not run: this is a release of over
    10,000 cells
    FAIL  electrical   31 of 46 items passed, 393 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL monsaraz-eco (not signed off): 31 passed; failed:
    electrical; not applicable: rebuilt, levels

The 15 failed items are the capacitance items of the five modes at the
three corners, each with the two three-state pad pins at 10.34 or 10.35 pF.
Every other check passed, frozen, goals and faults among them, and the
mutant check drew the same mutants with the same verdicts as the release
run: 27 of 30 caught, one more proved equivalent, survivors 3, 16 and 18,
and 20 of 20 in control logic.

9 Continuous Integration
========================

CI ran on a clean clone of 13e6956 with an empty ``HOME``. The
following lines give its step times::

    tools            passed      1 s
    bsr-check        passed      1 s
    bsdl-check       passed      1 s
    eco-front        passed    379 s
    bpout-proof      passed      8 s
    band-rdata-proof passed      7 s
    lane-proofs      passed     62 s
    lane-proofs-negative passed     11 s
    synth            passed      9 s
    place            passed      9 s
    layout-gate      passed      3 s
    equivalence      passed     10 s
    early            passed     61 s
    floorplan-check  passed     12 s
    total                      574 s

The ECO configuration's front checks (``eco-front``: lock, design, bench,
coverage, mutants and the planted 1.2 solver) take most of it. An earlier
run of the same steps, at commit eebbf14, took 529 s, 327 s of them in
``eco-front``. Both runs shared the machine with a sign-off run, and both
stay within the 20 minutes that CI aims at.
