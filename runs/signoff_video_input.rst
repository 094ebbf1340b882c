==================================
Sign-Off of the Video Input Mend
==================================

1. Runs
=======

The video input's mend (four defects of its line decoding and size
capture, against Monsaraz-FSC Ports and Registers, sections 3.1, 6.2 and
8) changes the RTL of ``vin_unit``, ``regs_unit`` and ``fsc_core``, so
the layout was built anew at 6.666 ns and the full sign-off of both grades
ran on that one build. The figures below come from the following runs.

=========================  ===================================================================
Run                        What was run
=========================  ===================================================================
Layout build               ``make gds views`` in a clean clone of ab1efc0 with an empty build
                           folder: synthesis, the layout to GDS and the hand-off views
                           (final DEF sha256 375c7152, 12 min)
Record runs                ``signoff run --record`` of both configurations on that build, on
                           size, equivalence, placement, routing, power, IR, slack,
                           constraint and parasitics checks, which wrote ``runs/signoff.csv``
                           (commit a150702)
Sign-off run               on the same build, in the clone moved to a150702, whose layout
                           inputs equal those of ab1efc0 (the commits between change the
                           bench, ``runs/signoff.csv``, the pad list and the layout picture):
                           the whole sign-off of ``monsaraz150``, then of ``monsaraz``, then
                           ``make own-checks``, the steps of ``make signoff`` after its build
Early gate-level runs      ``make scan-sim-sdf netlist-bist-sim-sdf board-test-sim-sdf
                           check-loads equivalence`` on the same build before the sign-off
                           run
Trial                      ``make timing-trial`` at 6.666 ns and 8.333 ns on the same build,
                           with the 150 MHz sign-off run's parasitics
Bench runs                 the ``sizes`` and ``resets`` runs in the simulator on the RTL
                           before and after the mend, at both periods
=========================  ===================================================================

The sign-off run ended as follows (22 min for ``monsaraz150``, DRC 20;
22 min for ``monsaraz``, DRC 21).

::

    SIGNOFF OPEN monsaraz150 (not signed off): 30 passed; open: electrical; not applicable: frozen, rebuilt, levels
    SIGNOFF OPEN monsaraz (not signed off): 30 passed; open: electrical; not applicable: frozen, rebuilt, levels

Both runs rebuilt the recorded figures (record 17 of 17). The one open item
is the three-state pads' load, in the fifteen capacitance items of each
configuration that ``signoff/pending`` lists, one for each mode and corner:

::

    capacitance/func/slow_1p08V_125C: 2 pins over; worst pad_spi_miso/pad 1.035e+04 fF (at most 1e+04), pad_tdo/pad 1.035e+04 fF (at most 1e+04)
    capacitance/func/fast_1p32V_m40C: 2 pins over; worst pad_spi_miso/pad 1.034e+04 fF (at most 1e+04), pad_tdo/pad 1.034e+04 fF (at most 1e+04)

The other 31 electrical items pass. ``make own-checks`` then passed all 17
of its checks (12 min); the sequence took 56 min in all.

2. Video Input Parts of the Bench
=================================

Each defect has a part in the bench that fails on the RTL before the mend
(commit 67fccb0) and passes after it. The parts are in the ``sizes`` and
``resets`` runs, so that the bench keeps its twelve runs (Monsaraz-FSC
Verification, section 8.6). Each was run in the simulator with the
bench's file list at 6.666 ns and 8.333 ns.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Part
     - Before the mend (first errors)
   * - four hsync periods of 89 from rst_n
     - ``LINE_PERIOD after hsync periods from rst_n reads 00000000, expected 00000059``
   * - hsync-only lines at 150 (corrected expectation)
     - ``LINE_PERIOD after hsync without lines reads 00000037, expected 00000096``
       (0x40 at 8.333 ns)
   * - frame start with the rise of vid_de
     - ``header 8300 (width 24, index 0): no line expected``
   * - sizes across ``CTRL.PIX_RESET``
     - ``FRAME_SIZE after the first line after PIX_RESET reads 0000000c, expected 0003000c``,
       and ``LINE_PERIOD after the first line after PIX_RESET reads 00000000, expected 0000003d``
   * - ``CTRL.PIX_RESET`` swept across a line end's capture
     - both registers read 0 for writes 60.1 and 66.3 ns after the first sample with
       vid_de low at 6.666 ns, and 53.9, 60.1 and 66.3 ns at 8.333 ns (2 and 3 of 40)

With the mend both runs print ``BENCH PASS`` at both periods in the
simulator, and sign-off's bench check passes 17 of 17 in both
configurations of the sign-off run. The ``resets`` run now ends at
1.93 ms of simulated time at 6.666 ns, within its 2.5 ms watchdog.

3. Timing
=========

The table gives the worst setup and hold slack of each mode at the three
corners, in ns (sign-off run).

======  =====  =================================  =================================
Mode    Check  150 MHz (slow, typ, fast)          120 MHz (slow, typ, fast)
======  =====  =================================  =================================
func    setup  +0.078, +1.205, +1.815             +0.911, +2.038, +2.648
func    hold   +0.185, +0.114, +0.058             +0.185, +0.114, +0.058
shift   setup  +4.727, +5.368, +5.720             +5.200, +6.306, +6.926
shift   hold   +0.158, +0.092, +0.043             +0.158, +0.092, +0.043
======  =====  =================================  =================================

bist, tap and extest are as func, but for extest's fast setup (+1.815 ns
at 150 MHz, from the same ready path). The following lines are taken from
the 150 MHz run's report.

::

    setup/func/slow_1p08V_125C: 0.077562 ns (at least 0), u_core/u_bpout/ready_q[7]$_DFF_PN0_/Q to u_core/u_bpout/bp_data[15]$_DFF_PN0_/D
    hold/func/fast_1p32V_m40C: 0.058098 ns (at least 0), u_core/u_xpose/g_bank[1].g_pos[7].value_q[10]$_DFF_PN0_/Q to u_core/u_xpose/g_bank[2].g_pos[12].value_q[1]$_DFF_PN0_/SCD
    hold/shift/fast_1p32V_m40C: 0.042912 ns (at least 0), u_core/u_bpout/ready_q[2]$_DFF_PN0_/Q to u_core/u_bpout/bp_data[4]$_DFF_PN0_/SCD
    output_setup/func/slow_1p08V_125C: 0.62397 ns (at least 0), u_core/u_bpout/bp_data[7]$_DFF_PN0_/Q to bp_data[7]

The bitplane loop, from the trial at each period with the sign-off run's
parasitics:

========================================  ==============  ==============  ==============
Path                                      Release 2.0     150 MHz         120 MHz
                                          (150 MHz)
========================================  ==============  ==============  ==============
``bp_ready`` setup (slow), hold (fast)    +0.233, +1.270  +0.166, +1.289  +3.500, +1.289
Ready copies to port registers (slow)     +0.187          +0.078          +0.911
``bp_data``, ``bp_valid`` setup (slow),   +0.737, +2.947  +0.624, +2.986  +3.125, +3.819
hold (fast)
========================================  ==============  ==============  ==============

The first layout of the mend placed the forwarded clock's gate
(``u_core/u_crg/u_gate_bp/u_gate``) 700 um from the ``bp_clk`` pad's
boundary-scan multiplexer, which gave ``clk_bp`` a latency of 8.90 ns at
slow against 8.35 ns in release 2.0 and ``bp_ready`` -0.189 ns. The gate
is now placed beside that multiplexer after the ring is placed
(Monsaraz-FSC Floorplan, section 7.2). The 150 MHz grade then closes with
+0.078 ns on the ready copies' path to the port registers, 0.109 ns less
than in release 2.0, from synthesis and placement of the new RTL; no
further change was made for it.

4. Clock Tree, Cells, Power and Layout
======================================

=====================================  ======================  ======================
Figure                                 Release 2.0             This build
=====================================  ======================  ======================
clk_core insertion at slow (fast)      2.440 (1.033) ns        2.418 (1.015) ns
clk_core skew among registers, slow    0.445 ns                0.462 ns
Error buffer early clock, slow (fast)  1.268 (0.523) ns        1.205 (0.483) ns
Ready copies after clk_half, slow      not in its record       2.217 to 2.258 ns
Hold buffers                           2.72% (1,045 cells)     2.49% (902 cells)
Cells as sign-off counts synthesis     17,364                  17,409
Cell area                              503,342 um2             501,888 um2
Power on the workload                  52.2 mW (150 MHz),      52.6 mW (150 MHz),
                                       45.4 mW (120 MHz)       45.7 mW (120 MHz)
Static IR drop, VDD and VSS            0.29%, 0.28% (150 MHz)  0.28%, 0.30% (150 MHz)
Wire length                            1.62 m                  1.58 m
DRC, LVS                               pass (863 rules),       pass (863 rules),
                                       22 of 22                22 of 22
Scan chains                            8 of 567 to 568         8 of 566 to 568
=====================================  ======================  ======================

5. Test Deliverables
====================

The own checks ran on the same build after both sign-off runs. The
following table gives each.

========================  =========  =====================================================
Check                     Result     Figures
========================  =========  =====================================================
equivalence               pass       placed netlist equal to the RTL, scan and test off
floorplan-check-final     pass       46 of 46, and each of its three faults fails its item
check-clocks              pass       46 of 46
check-clocks-faults       pass       the planted offset fails the error-buffer item alone
check-loads               pass       60 of 60, the two three-state pads listed as open
check-loads-faults        pass       ``pad_bp_valid/pad`` at 15 pF named in 15 of 15 items
check-hold                pass       902 hold buffers, 2.49% of cell area
scan-sim                  pass       8 chains of 566 to 568, 1,713 tester cycles
xprop-sim                 pass       no unknown control output after reset, synthesis and
                                     final netlists
netlist-bist-sim          pass       good die and each macro's fault at 6.666 and
                                     8.333 ns, march 5,127 cycles, IDCODE 0x64D5_3001
scan-sim-sdf              pass       the same at slow and fast, no timing check after
                                     reset
netlist-bist-sim-sdf      pass       8 of 8 runs, no timing check after reset
board-test-sim            pass       2,259 pin and 4,840 TDO values, none differing
board-test-sim-sdf        pass       the same at slow and fast
check-views               pass       39 of 39, every endpoint of both grades 0.0 ps
                                     from sign-off
========================  =========  =====================================================

The board test with delays reports 42 timing checks in the core at slow
and 40 at fast after ``trst_n``, which the pin patterns of the core's
inputs give while the core runs, and none in the TAP, the boundary-scan
register or the pads.

The SDF of each corner is now written from that corner's SPEF, the nominal
extraction with the capacitance scaled by 1.12 (slow) and 0.88 (fast),
where before both were written from the nominal SPEF. On this build the
scan test, the eight BIST runs and the board test pass with both. The
BIST run at 8.333 ns with slow delays, which on the release 2.0 build
reported one timing check on an unselected scan data input from the pixel
clock's lockup latch, reports none here, so its pending row is removed;
the cause, a free-running pixel clock against the kit's check of that
input whatever the scan enable, remains (Monsaraz-FSC Verification,
section 8.4).

6. Load Check
=============

``make check-loads`` reads the final layout with each corner's SPEF in the
five modes and lists every pin over its Liberty capacitance limit, or over
the end of its delay tables where the chip configuration holds a pad pin to
its tables. On this build it reports 60 passed, 0 failed; the only pins over
are the two three-state pads, 10.3515 pF at slow, 10.3440 pF at typical and
10.3379 pF at fast against 10 pF, the open item. ``make check-loads-faults``
plants a 15 pF load on ``pad_bp_valid/pad`` in a copy and passes only if the
check then fails naming that pin; it did, in 15 of 15 mode and corner
items.

7. What Failed or Went Unchecked
================================

- The three-state pads' load stays open in both configurations, as listed
  in ``signoff/pending``.
- The 150 MHz grade's setup margin fell from +0.187 ns to +0.078 ns on the
  same path class; it is met, and no attempt was made to regain it.
- The load check has no planted fault on an internal pin over its Liberty
  limit: the layout's timer ignores a load set on a net that has
  parasitics, so only the count of pins matching the timer's stands for
  that side.
- The layout's own two-corner timing still mixes the corners' latencies of
  the generated clocks; only sign-off's timing, one corner at a time, is
  taken for ``bp_ready``.
- The new bench parts were run before the mend in the simulator only, not
  through the sign-off command's bench check.
