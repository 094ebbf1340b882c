=====================================
Sign-Off of the Core Ring's New Space
=====================================

1. Cause
========

On the layout of the video input's mend (``signoff_video_input.rst``,
commit dd13a1b) the north and south sides of the core ring were two
10 um TopMetal2 lines 4 um apart over 1,485.6 um. TopMetal2 beside a
line wider than 5.0 um, over a parallel run of more than 50.0 um, needs
5.0 um of space (the kit's recommended rule TM2.bR). The sign-off run
passed DRC on that layout. The kit's deck holds the rule, but on a test
layout of two 10 um TopMetal2 lines 4 um apart over 200 um it gave no
marker when run with KLayout 0.30.8 in flat, deep and tiling mode, with
the recommended rules on; the same deck, tables ``topmetal2``, run flat on
the dd13a1b GDS gave none either.

``make check-topmetal`` (``scripts/check_topmetal.py``) is the project's
own check of the rule on the final GDS: it finds every space under 5.0 um
between TopMetal2 edges that face each other over more than 50.0 um, and
fails where one edge bounds a line 5.0 um or wider over more than 50.0 um.
On the GDS built from dd13a1b (final DEF sha256 375c7152, the same layout
as the video input's sign-off run) it failed:

::

    MARKER TM2.bR at (1080.00, 338.32): space 4.00 um beside a wide line over 1485.60 um
    MARKER TM2.bR at (1080.00, 1820.06): space 4.00 um beside a wide line over 1485.60 um
    FAIL TM2.bR: 2 markers, 2 spaces under 5 um facing over more than 50 um judged

On six small layouts it gave a marker for two 10 um lines 4 um apart
over 200 um and over 51 um, and for a 6 um line 4 um beside a 4 um line,
and none for two 10 um lines 5 um apart, for a run of exactly 50 um, or
for two 4.9 um lines 4 um apart.

2. Changes
==========

- The core rings are 5 um apart (Monsaraz-FSC Floorplan, section 2); the
  ring now ends 30 um out from the core and leaves 15 um to the pads.
- The first build of that layout left two nets open after the last repair
  round (``rebuffer4754/Y`` and ``rebuffer8935/Y``), which the sign-off
  run's LVS found (21 of 22). A repair that changes a net and takes the
  change back had left the net without its wire, and the round's check of
  changed pins did not reroute it. Each round now reroutes the nets that
  it left unwired, and the repair stage stops on router violations. The
  three repair runs of the rebuilt layout end with 0 router violations;
  the first of them had ended with 60 before, which a later run cleared.
- ``check-topmetal`` and its planted pair, ``check-topmetal-faults``, are
  own checks of ``make signoff``.

3. Runs
=======

=========================  ===================================================================
Run                        What was run
=========================  ===================================================================
Bad input                  ``make gds views`` in this checkout at dd13a1b from an empty build
                           folder (final DEF sha256 375c7152), then the TopMetal2 check on its
                           GDS, which failed as above
Layout build               the same checkout at 103c433: the layout from the floorplan on,
                           on that build's synthesis (whose inputs are unchanged), to GDS and
                           views (final DEF sha256 9b3e3dde)
Sign-off run               on that build, at 103c433: the whole sign-off of ``monsaraz150``,
                           then of ``monsaraz``, then ``make own-checks``, the steps of
                           ``make signoff`` after its build
Record runs                ``signoff run --record`` of both configurations on the same build,
                           on size, equivalence, placement, routing, power, IR, slack,
                           constraint and parasitics checks, which wrote ``runs/signoff.csv``
Trial                      ``make timing-trial`` at 6.666 ns and 8.333 ns on the same build,
                           with the 150 MHz sign-off run's parasitics
=========================  ===================================================================

The sign-off run ended as follows (DRC took 19 min of each).

::

    SIGNOFF OPEN monsaraz150 (not signed off): 30 passed; open: electrical; not applicable: frozen, rebuilt, levels
    SIGNOFF OPEN monsaraz (not signed off): 30 passed; open: electrical; not applicable: frozen, rebuilt, levels

Both runs passed their record checks (17 of 17) against the earlier
record, and DRC (863 rules, density included) and LVS (22 of 22). The one
open item is still the three-state pads' load, in the fifteen capacitance
items of each configuration that ``signoff/pending`` lists, 10.35 pF
against 10 pF at slow. ``make own-checks`` then passed all 19 of its
checks.

4. Timing
=========

The table gives the worst setup and hold slack of each mode at the three
corners, in ns (sign-off run). bist, tap and extest are as func.

======  =====  =================================  =================================
Mode    Check  150 MHz (slow, typ, fast)          120 MHz (slow, typ, fast)
======  =====  =================================  =================================
func    setup  +0.014, +1.162, +1.789             +0.848, +1.995, +2.622
func    hold   +0.193, +0.113, +0.053             +0.193, +0.113, +0.053
shift   setup  +4.723, +5.366, +5.719             +5.210, +6.314, +6.932
shift   hold   +0.172, +0.095, +0.044             +0.172, +0.095, +0.044
======  =====  =================================  =================================

::

    setup/func/slow_1p08V_125C: 0.014011 ns (at least 0), u_core/u_bpout/ready_q[7]$_DFF_PN0_/Q to u_core/u_bpout/bp_data[15]$_DFF_PN0_/D
    hold/func/fast_1p32V_m40C: 0.052644 ns (at least 0), u_core/u_xpose/g_bank[0].g_pos[7].value_q[20]$_DFF_PN0_/Q to u_core/u_xpose/g_bank[2].g_pos[12].value_q[18]$_DFF_PN0_/SCD
    hold/shift/fast_1p32V_m40C: 0.04372 ns (at least 0), u_core/u_bpout/ready_q[2]$_DFF_PN0_/Q to u_core/u_bpout/bp_data[4]$_DFF_PN0_/SCD
    output_setup/func/slow_1p08V_125C: 0.57854 ns (at least 0), u_core/u_bpout/bp_data[4]$_DFF_PN0_/Q to bp_data[4]

========================================  ==============  ==============  ==============
Path                                      dd13a1b         150 MHz         120 MHz
                                          (150 MHz)
========================================  ==============  ==============  ==============
``bp_ready`` setup (slow), hold (fast)    +0.166, +1.289  +0.193, +1.276  +3.527, +1.276
Ready copies to port registers (slow)     +0.078          +0.014          +0.848
``bp_data``, ``bp_valid`` setup (slow),   +0.624, +2.986  +0.579, +2.999  +3.079, +3.833
hold (fast)
========================================  ==============  ==============  ==============

``bp_ready`` setup is taken from the sign-off run's report and its hold
from the trial. The 150 MHz grade's setup margin on the ready copies'
path fell from +0.078 ns to +0.014 ns with the new placement and repair;
it is met, and nothing was changed for it.

5. Clock Tree, Cells, Power and Layout
======================================

=====================================  ======================  ======================
Figure                                 dd13a1b                 This build
=====================================  ======================  ======================
clk_core insertion at slow (fast)      2.418 (1.015) ns        2.406 (1.008) ns
clk_core skew among registers, slow    0.462 ns                0.437 ns
Error buffer early clock, slow (fast)  1.205 (0.483) ns        1.213 (0.485) ns
Hold buffers                           2.49% (902 cells)       2.47% (898 cells)
Cells as sign-off counts synthesis     17,409                  17,409
Cell area                              501,888 um2             506,321 um2
Power on the workload                  52.6 mW (150 MHz),      52.6 mW (150 MHz),
                                       45.7 mW (120 MHz)       45.8 mW (120 MHz)
Static IR drop, VDD and VSS            0.28%, 0.30% (150 MHz)  0.27%, 0.29% (150 MHz)
Wire length                            1.58 m                  1.59 m
TopMetal2 check (TM2.bR)               2 markers               0 markers
DRC, LVS                               pass (863 rules),       pass (863 rules),
                                       22 of 22                22 of 22
Scan chains                            8 of 566 to 568         8 of 566 to 568
=====================================  ======================  ======================

The cell area grew by 4,433 um2 (0.9%) with the new placement and repair;
its cause was not analysed. The repair rounds that used to end at "no
further move" now reroute their unwired nets and go on, but in this build
those later rounds added or resized no cell.

6. Own Checks
=============

========================  =========  =====================================================
Check                     Result     Figures
========================  =========  =====================================================
equivalence               pass       placed netlist equal to the RTL, scan and test off
floorplan-check-final     pass       46 of 46, and each of its three faults fails its item
check-topmetal            pass       0 markers
check-topmetal-faults     pass       the planted pair, 6 um lines 4 um apart, gives the
                                     one marker and fails the check
check-clocks              pass       46 of 46
check-clocks-faults       pass       the planted offset fails the error-buffer item alone
check-loads               pass       60 of 60, the two three-state pads listed as open
check-loads-faults        pass       ``pad_bp_valid/pad`` at 15 pF named in 15 of 15 items
check-hold                pass       898 hold buffers, 2.47% of cell area
scan-sim                  pass       8 chains of 566 to 568, 1,713 tester cycles
xprop-sim                 pass       no unknown control output after reset, synthesis and
                                     final netlists
netlist-bist-sim          pass       good die and each macro's fault at 6.666 and
                                     8.333 ns, march 5,127 cycles
scan-sim-sdf              pass       the same at slow and fast, no timing check after
                                     reset
netlist-bist-sim-sdf      pass       8 of 8 runs, no timing check after reset
board-test-sim            pass       2,259 pin and 4,840 TDO values, none differing
board-test-sim-sdf        pass       the same at slow and fast
check-views               pass       39 of 39
========================  =========  =====================================================

The board test with delays reports 32 timing checks in the core at slow
and 65 at fast after ``trst_n``, which the pin patterns of the core's
inputs give while the core runs, and none in the TAP, the boundary-scan
register or the pads.

7. What Failed or Went Unchecked
================================

- The sign-off run's DRC does not show TM2.bR, as section 1 states; the
  own check stands in for it, and only for that rule. No other
  recommended rule of the kit's deck was probed the same way.
- The own check counts lines of 5.0 um and wider as wide, as the kit's
  deck selects them, where the rule's text says wider than 5.0 um; it
  leaves out no inductor area, since the layout has none.
- The three-state pads' load stays open in both configurations, as listed
  in ``signoff/pending``.
- The layout was rebuilt from the floorplan in the working checkout, on
  the synthesis of the same session's clean build of dd13a1b, and not by
  ``make signoff``'s clean build.
