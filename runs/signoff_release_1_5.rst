.. ===========================================================================
.. signoff_release_1_5.rst : revision 1.5, the metal-only ECO
.. ===========================================================================

==========================
Release 1.5 Sign-off Run
==========================

1 Run
=====

Commit 62bb7fa was cloned into an empty folder next to the project's own,
with an empty build folder, and ``make signoff`` was run there. It
synthesized the release 1.4 sources, built their layout and checked its
final DEF byte for byte (sha256 cb607d39, ``build/layout/5_final.def:
OK``), made its GDS, ran the ECO stage on its database, made the ECO's GDS
and views, ran ``signoff run signoff/monsaraz_eco.toml -j 12`` and the
project's own checks of the ECO layout. The sign-off run ended::

    SIGNOFF OPEN monsaraz-eco (not signed off): 31 passed; open: electrical;
    not applicable: rebuilt, levels

The one open check is the load range of the two three-state output pads,
10.35 pF at slow and 10.34 pF at typical and fast in all five modes, as in
releases 1.2 to 1.4, which ``signoff/pending`` lists. The frozen table
passed its 11 items with ``base_layers``, the four cell goals are 0, equiv
and rtl pass with no exception, DRC (863 rules, density included) and LVS
(22 of 22) pass, the faults check catches both planted faults, and the
record check passed its 17 items. Every own check passed, so ``make
signoff`` exited 0, after 96 minutes, of which DRC took 44.

The ECO's final DEF came out identical to that of the development build
whose figures ``runs/signoff.csv`` records (sha256 0d163c75). The
sign-off excerpts below are from the release run; those of sections 2 and
9 are from the runs that led to it.

2 Probe
=======

The first version of the change was connected by hand on the release 1.4
database, with ``limited`` on ``spare_40_ff_0``, and judged by sign-off's
equiv and rtl checks, each with ``--only`` and an output folder of its own.
Both failed::

    FAIL  equiv        5 of 6 items passed, 44 s
          fail registers: 1 of 4460 registers' next states differ from the synthesised netlist: u_core.u_regs.reg_rdata[3]
          note: 1 registers of the synthesised netlist have no partner: u_core.u_regs.limited
          note: 1 registers of the final netlist have no partner: spare_40_ff_0

The spare was then renamed to the register's name on a copy of that
database. equiv paired the two by name but found ``limited``'s next state
different, and the frozen table, with ``base_layers`` passing, failed
``clock_tree``::

    fail clock_tree: 2 changes: spare_40_ff_0 (removed), u_core.u_regs.limited$_DFF_PN0_ (added)
    cells_added 1, cells_removed 2

A signature comparison of the change against the patched copy's netlist
found the cause in the change, not in the matching. ``GAIN_MAX`` resets to
256, so its bit 8 is held inverted by a flip-flop that resets to 0
(``cfg_gain_max[8]$_DFFE_PN1P_``), and the change had taken the bit from
its ``Q``. The ECO stage now takes such a register from its free ``Q_N``.
With that, and with the spare under its own name::

    PASS  equiv        6 of 6 items passed, 26 s
    PASS  rtl          7 of 7 items passed, 203 s
    PASS  frozen       11 of 11 items passed, 75 s   (cells added, removed, moved, resized: 0)

equiv and rtl pair a renamed register by its function, so the used spare
keeps its name and no configuration entry names it. The second cell removed
in the renamed copy was the revision tie left with no net; the stage now
swaps nets between the two ties of a moved bit, so each keeps one.

3 Cone Comparison
=================

``make eco-cones`` compares the patched copy's netlist with release 1.4's,
``limited`` paired with the chosen spare, which joins the release netlist
as the layout wires it in functional mode. The ends must be exactly those
that the change drives, or the stage stops::

    eco_cones_eq: u_core/u_regs/limited paired with spare_40_ff_0
    eco_cones_eq: 15454 cone ends compared, 15449 equal, 5 changed, 104 cells in their cones
    spare_40_ff_0/D                                                     22
    spare_40_ff_0/RESET_B                                                3
    u_core/u_regs/reg_rdata[0]$_DFFE_PN0P_/D                            35
    u_core/u_regs/reg_rdata[3]$_DFFE_PN0P_/D                            14
    u_core/u_tap/dr_shift[28]$_DFFE_PN0P_/D                             30

The four data ends of the plan appear, and the spare's reset as a fifth,
since it moves from its tie to the core-domain reset. Without the pairing
the checker gives no list (an unmatched register), and with the register
paired with ``spare_40_ff_1`` the stage stops on the ends
(``make eco-faults``).

4 Mapping
=========

The change of ``eco/limited.v`` was synthesized onto the spare kinds alone,
first with its named wires kept. Two of them were found on nets of the
release layout by their signatures and became inputs: the decodes of
``reg_addr`` equal to ``STATUS`` (``u_core/u_regs/_0022_``, 4 loads) and to
``ID`` (``u_core/u_regs/_0228_``, 6 loads). No net carries the comparisons
of a field with 256. The second synthesis gave 26 gates. One inverter, of
the write strobe, was taken from the free ``Q_N`` of ``u_spi/reg_wr``, so
25 gates and the flip-flop were mapped, nearest first. The following
table gives the cells by kind against the free spares within 200 um of a
pin that the change connects.

======  ======  =============
Kind    Needed  Free in reach
======  ======  =============
NAND2   8       14
NOR2    8       16
INV     3       16
AOI21   3       8
OAI21   3       8
FF      1       16
======  ======  =============

The plan's estimate was about 22 cells, 17 of them NAND2 or NOR2. The
mapping used 16 NAND2 and NOR2 and three each of INV, AOI21 and OAI21,
where the plan counted one AOI21 and one OAI21 to an island. The spares
used lie in five islands, 40, 32, 31, 30 and 39, as Monsaraz-FSC Floorplan,
section 9.5, gives by kind. The flip-flop ``spare_40_ff_0`` is on the core
clock, 70.7 um from the register unit's centre, and its reset takes
``net2564``, a leaf of the register unit's reset tree.

The following table gives the load count of every tapped net before and
after the change. No net passes 8.

==================================================  ======  =====  ======
Net                                                 1.4     Added  1.5
==================================================  ======  =====  ======
``u_core/u_dec/u_solver/state[1]``                  7       1      8
``u_core/u_dec/u_solver/state[0]``                  5       1      6
``u_core/_0311_`` to ``_0318_`` (``GAIN_MIN`` 0-7)  4 to 6  1      5 to 7
``u_core/_0319_`` (``GAIN_MIN`` bit 8)              7       1      8
``u_core/_0320_`` to ``_0327_`` (``GAIN_MAX`` 0-7)  5 to 6  1      6 to 7
``cfg_gain_max[8]`` ``Q_N`` (new net)               0       1      1
``u_core/_0425_`` (``reg_rd``)                      6       2      8
``u_spi/reg_wr`` ``Q_N`` (new net)                  0       1      1
``u_core/_0065_`` (``reg_wdata[3]``)                5       1      6
``u_core/u_regs/_0022_`` (``STATUS`` decode)        4       2      6
``u_core/u_regs/_0228_`` (``ID`` decode)            6       1      7
``spare_40_ff_0_Q`` (``LIMITED``)                   1       2      3
``net2564`` (core-domain reset leaf)                6       1      7
``u_core/u_regs/_0173_``, ``_0145_`` (old data)     1       1      1
==================================================  ======  =====  ======

``reg_addr[1]`` has 8 loads in release 1.4, so the reused decodes kept the
change off it. ``make eco-faults`` binds the write-data bit to it and the
stage stops: ``u_core/_0056_ would drive 9 loads``. Every tie cell of the
five islands drives fewer loads than before, and no input changes its tie
level.

5 Routing and Timing
====================

The stage destroyed the wires of the 69 nets whose pins changed, routed
them again on Metal1 to Metal5 and found no antenna violation, so no layer
change was needed. The router moved three neighbouring nets as well
(``net1997``, ``spare_30_ff_0_Q``, ``u_core/u_dec/_128_``); sign-off counts
71 nets rerouted against the goal of 76. The repair stage ran with no
round::

    eco: nothing to repair
    eco: 0 router violations
    eco end: setup WNS 0.611 ns TNS 0.00 ns (slow), hold WNS 0.065 ns TNS 0.00 ns (fast), slew 0, cap 0, fanout 0, pads over their tables 2
    eco: longest changed net u_core/u_regs/_0228_, 446.4 um, setup slack 5.003834 ns, hold slack 0.494967 ns
    eco: longest new net eco_limited_cfg_gain_max_8_inverted, 248.6 um, setup slack 6.246662 ns, hold slack 0.432895 ns

The longest new wire, 248.6 um, runs from ``GAIN_MAX`` bit 8's ``Q_N``
to island 30, beyond the 200 um reach that the plan assumed, with 6.2 ns
of setup slack left. The flow's constraints time the ``bp_ready`` port at
+0.611 ns, as in release 1.4; sign-off times it at +1.010 ns.

.. image:: signoff_release_1_5_eco.png

The picture, drawn by ``make eco-island-picture`` from the ECO's DEF,
shows the used spares in green in their islands, the 27 new nets in
magenta and the 42 existing nets that were tapped or rerouted in teal.

6 Figures Before and After
==========================

The following table gives the figures of release 1.4 and revision 1.5,
each from its sign-off run.

==========================================  ============  ============
Figure                                      1.4           1.5
==========================================  ============  ============
cells added, removed, moved, resized        (base)        0, 0, 0, 0
spare cells used                            0             26 in 5 islands
nets rerouted (sign-off)                    (base)        71
placed cells (sign-off)                     23,802        23,802
cells as sign-off counts them (synthesis)   17,208        17,234
registers                                   4,459         4,460
scan chains (registers)                     564 to 566    564 to 566
scan test tester cycles                     1,707         1,707
worst setup slack, all modes (ns)           +1.010        +1.010
worst hold slack, all modes (ns)            +0.065        +0.065
static IR drop, VDD (%, mV)                 0.23, 2.72    0.23, 2.71
static IR drop, VSS (%, mV)                 0.25, 3.02    0.25, 3.01
power on the workload (mW)                  45.8          45.6
wire length (mm)                            1,532         1,537
timed endpoints                             71,755        71,765
DRC violations                              0             0
LVS items passed                            22 of 22      22 of 22
==========================================  ============  ============

The count after synthesis is that of the patched copy, which sign-off's
equiv compares with the ECO layout. The following table gives the worst
setup and hold slack (ns) of each mode at the slow, typical and fast
corners. Release 1.4 gave the same figures to the picosecond.

======  ==============================  ==============================
Mode    Setup (slow, typ, fast)         Hold (slow, typ, fast)
======  ==============================  ==============================
func    +1.010, +2.304, +2.876          +0.239, +0.134, +0.065
shift   +1.185, +4.399, +6.066          +0.239, +0.134, +0.065
bist    +1.010, +2.304, +2.876          +0.239, +0.134, +0.065
tap     +1.010, +2.304, +2.876          +0.239, +0.134, +0.065
extest  +1.010, +2.304, +2.876          +0.239, +0.134, +0.065
======  ==============================  ==============================

7 Masks
=======

``make mask-compare`` compared the GDS of release 1.4 and revision 1.5
layer by layer by XOR in KLayout::

    mask_compare: 9 front-end layers, all identical
    mask_compare: masks to remake: Metal1, Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4
    PASS mask_compare: front-end layers identical, changes only on Metal1-Metal5/Via1-Via4

The active and poly fill came out identical, and TopVia1, TopMetal1,
TopVia2 and TopMetal2 show no difference. ``make mask-compare-fault`` ran
the comparison on a copy of the 1.4 GDS with one cell moved by three sites,
which failed on Activ, GatPoly, Cont, pSD and NWell, and on a copy with one
Metal2 shape added, which passed with Metal2 the only mask to remake.

8 Own Checks
============

The own checks ran on the ECO layout after the sign-off run, with its
parasitics. The following table gives their results.

===========================  ===============================================================
Check                        Result
===========================  ===============================================================
eco-faults                   a tap on a net at 8 loads, a reach of 40 um and the register
                             paired with ``spare_40_ff_1`` each stop the stage
floorplan-check-eco          49 of 49 items on the ECO DEF, the used-spare items included:
                             26 used spares in their places and kinds, 1,332 unused spares
                             tied as in release 1.4, at most 8 pins on a tie net, the used
                             flip-flop clocked from ``pad_clk_core`` and reset from the
                             core-domain reset, version 0x5 wired
floorplan-check-eco-faults   a pixel-clock spare used for ``LIMITED`` fails
                             ``spare_used_flops``, an unused input untied fails
                             ``spare_ties``
mask-compare                 front-end layers identical, Metal1 to Metal5 and Via1 to Via4
                             to remake (section 7)
mask-compare-fault           the moved cell fails, the added Metal2 shape passes
check-clocks                 22 of 22 items, the figures of release 1.4
check-hold                   1,028 hold buffers, 2.96% of the cell area (limit 8%)
scan-sim                     the scan test (1,707 tester cycles), IDCODE 0x54D5_3001 read
                             first: 8 chains of 564 to 566
xprop-sim                    no unknown control output after reset, synthesized and ECO
                             netlists
netlist-bist-sim             good die; each macro's injected fault flags that macro alone
scan-sim-sdf                 slow and fast SDF
netlist-bist-sim-sdf         good die and the FIFO fault, slow and fast SDF
board-test-sim               board test from the BSDL of version 0101: 2,259 pin values and
                             4,840 TDO values as expected
board-test-sim-sdf           the same at slow and fast
check-views                  19 of 19 items: every endpoint of every mode within 20 ps of
                             sign-off at slow and fast (0.0 ps)
===========================  ===============================================================

9 Failed on the Way
===================

- The first hand-connected version took ``GAIN_MAX`` bit 8 from the ``Q``
  of a flip-flop that holds it inverted (section 2). equiv and rtl failed,
  and a signature comparison found the cause.
- The first count of spares in reach measured 200 um from one centre of
  all the change's pins, which held three islands, too few NAND2 and NOR2
  for the 16 that the change needs. Reach is now measured from each pin
  that the change connects.
- The first layout left the tie cell of the moved IDCODE bit with no net,
  and sign-off counted it as a cell removed. The moved bit now swaps nets
  with its other tie.
- The ECO configuration first listed Metal1 to Metal5 and Via1 to Via4 in
  the frozen table's ``layers``, which holds the layers whose wires must
  not change, so every new wire failed. It now lists Cont and the top
  metals and vias, and only Metal1 to Metal5 and Via1 to Via4 can change.

10 Release Bars
===============

``signoff run signoff/monsaraz_eco.toml --release -j 12 --out
build/signoff/release`` was run on the same build after ``make signoff``,
with its own output folder. Under the release bars an open item fails, and
the kit's extra DRC rules are left out for a design of over 10,000 cells.
It took 30 minutes (DRC 27) and ended::

    FAIL  electrical   31 of 46 items passed, 164 s
    SIGNOFF FAIL monsaraz-eco (not signed off): 31 passed; failed: electrical;
    not applicable: rebuilt, levels

The 15 failed items are those of section 1, the two three-state pads'
load in every mode and corner. Every other check passed.
