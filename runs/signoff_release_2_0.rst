=========================================
Sign-Off of Release 2.0 (150 MHz Grade)
=========================================

1. Runs
=======

Release 2.0 is commit 2cd2052. Its layout is built once, at the 150 MHz
grade, and both grades are signed off on the same synthesis, final DEF and
GDS: ``monsaraz150`` (``signoff/monsaraz150.toml``, the locked limits at
6.666 ns) and ``monsaraz`` (``signoff/monsaraz.toml``, the release limits
at 8.333 ns). The figures below come from the following runs.

=========================  ===================================================================
Run                        What was run
=========================  ===================================================================
Release run                ``make signoff`` on a clean checkout of 2cd2052: clean build to GDS
                           and views, the whole sign-off of ``monsaraz150``, then of
                           ``monsaraz``, and the own checks (118 min; DRC 42 and 39 min)
Release bars               ``signoff run --release`` of both configurations on the same build
Development runs           ``signoff run --record`` of both configurations on a development
                           build of the same layout, without the decks, mutants and faults,
                           which wrote ``runs/signoff.csv``
Trial                      ``make timing-trial`` on the release 1.5 layout at 6.666 ns
                           (``runs/timing_trial_150.rst``) and on the 2.0 layout at both
                           periods, with sign-off's parasitics
=========================  ===================================================================

The release run ended as follows. Both sign-off runs rebuilt the recorded
figures within 2% (record 17 of 17), and neither has an item open but the
three-state pads' load range, listed in ``signoff/pending``. Make exited 2,
because two own checks failed (section 7).

::

    SIGNOFF OPEN monsaraz150 (not signed off): 30 passed; open: electrical; not applicable: frozen, rebuilt, levels
    SIGNOFF OPEN monsaraz (not signed off): 30 passed; open: electrical; not applicable: frozen, rebuilt, levels

``signoff run --release`` of each configuration on the same build, which
allows no open item, ended as follows (26 and 27 min), failing on the same
capacitance items and nothing else.

::

    SIGNOFF FAIL monsaraz150 (not signed off): 30 passed; failed: electrical; not applicable: frozen, rebuilt, levels
    SIGNOFF FAIL monsaraz (not signed off): 30 passed; failed: electrical; not applicable: frozen, rebuilt, levels


2. Classes of the Trial and Their Changes
=========================================

The trial of the release 1.5 layout at 6.666 ns found 84 failing endpoints
at the slow corner in seven classes. The table gives each class, the change
that answers it and the slack of the class on the 2.0 layout at 6.666 ns,
slow corner, func (sign-off's parasitics).

===================  =======  ==================================================  ========
Class                1.5      Change                                              2.0
===================  =======  ==================================================  ========
Ready input          -1.743   delayed branch of the ready registers' clock,       +0.233
                              eight ready copies, later port clock
Ready to port        (+1.9)   eight ready copies selecting kit multiplexers,      +0.187
                              port registers one delay cell later
Error-buffer read    -0.657   clock pins 1.27 ns early at slow                    +0.312
Error-buffer inputs  (>3)     pays the early clock                                +0.239
Gain solver          -0.362   synthesis and layout at 6.666 ns, no RTL change     met
Statistics           -0.251   synthesis and layout at 6.666 ns, no RTL change     met
FIFO read            -0.217   read port clock 0.73 ns early                       met
Register unit        -0.148   synthesis and layout at 6.666 ns (reset tree)       met
Decomposition        -0.053   synthesis and layout at 6.666 ns                    met
===================  =======  ==================================================  ========

The four logic classes were met once synthesis and the layout's repair
aimed at 6.666 ns: after the clock tree of the first 2.0 layout only the
ready input and the error buffer's read still failed. No RTL change was
made for them.

The ready input was the hard class. The device answers within 8 ns after
the ``bp_clk`` pin, whose edge leaves the 10 pF pad about 8.6 ns after the
``clk_core`` edge at slow, so the answer needs the ready registers' clock
about 2 ns later than the tree gives it. That delay is taken from the ready
registers' own path to the port registers on ``clk_half_q``, half a core
period long, and the bitplane outputs, timed against the ``bp_clk`` pin,
hold the other end of the loop. A shorter forwarded-clock path would have
taken from the outputs as well, and the kit's 30 mA pad is no faster than
the 16 mA pad at 10 pF. The loop was closed in five steps, each judged on
the routed layout with the trial script:

==  =========================================================  ==========  ===========  ===========
#   Change                                                     bp_ready    Ready to     Bitplane
                                                                           port         outputs
==  =========================================================  ==========  ===========  ===========
1   four ready copies, delay cells on their leaf (2.1 ns)      -1.603      -0.103       +1.07
2   eight copies with selects built by synthesis; hold         +0.009      -0.120       +1.01
    repair kept off the bp_ready input
3   the selects as kit multiplexers ahead of the port          -0.259      +0.261       +0.93
    registers
4   hold repair kept off every net from the pad in every       +0.203      +0.314       +0.67
    pass; port registers one delay cell (0.28 ns) later
5   ready clock multiplexer bypassed in test mode; repair      +0.233      +0.187       +0.74
    margin 0.25 ns; branch aimed at 2.18 ns with a buffer
    as the finest step
==  =========================================================  ==========  ===========  ===========

In step 1 the layout's hold repair had padded the ``bp_ready`` input by
1.8 ns: with both corners loaded, the timer gives ``clk_half`` the slow
corner's latency up to its divider at the fast corner too, so it saw a hold
miss on the delayed registers that no single corner shows. Step 2 kept that
repair off with a layout-only exception, but in step 3 the repair pass for
extest still put a 0.27 ns delay cell on a net that the pin's boundary-scan
capture shares, so from step 4 the nets from the pad to the ready registers
are held out of every hold repair instead. Step 3 moved the late select to
the last multiplexer ahead of each port register, since synthesis had put
the ready signal three gates deep. After step 4 the first sign-off run of
the layout failed hold in shift at slow by 0.297 ns, because the tester's
4 ns input budget counts from the clock pin and the ready registers took
their clock 4.86 ns after it. Step 5 therefore clocks the ready registers
through a kit clock multiplexer whose test-mode input skips the delay
cells.

3. Early SRAM Clocks
====================

The tree stage hangs each SRAM's clock pins on the tree ahead of the
registers that take the macro's read data. The table gives each target
window and the offset that the project's clock check measures on the final
layout with sign-off's parasitics, at slow and fast.

=============  ==========  =====================  =========  =========
Macro          Clock       Window at slow (ns)    Slow (ns)  Fast (ns)
=============  ==========  =====================  =========  =========
error buffer   clk_core    1.00 to 1.30           1.268      0.523
FIFO read      clk_core    0.45 to 0.80           0.729      0.295
FIFO write     clk_pix     0.15 to 0.80           0.456      0.211
band buffers   clk_core    0.15 to 0.45           0.244 to   0.104 to
                                                  0.444      0.178
=============  ==========  =====================  =========  =========

The error buffer's read then has +0.312 ns at 6.666 ns and its inputs
+0.239 ns. Its read-data hold at fast keeps +1.70 ns. The offsets read
0.05 to 0.13 ns larger on the routed layout than the tree stage estimates,
so the stage aims at the middle of each window.

4. bp_ready and the Bitplane Window
===================================

The ready branch adds 2.28 ns at slow and 0.98 ns at fast to the ready
registers' clock behind the ready clock multiplexer. The following table
gives the loop's paths in func in both grades (sign-off's parasitics).

========================  ======  ==========  ==========  ==========  ==========
Path                      Check   150 slow    150 fast    120 slow    120 fast
========================  ======  ==========  ==========  ==========  ==========
bp_ready to ready copies  setup   +0.233      +3.089      +3.567      +6.423
bp_ready to ready copies  hold    +3.169      +1.270      +3.169      +1.270
ready copies to port      setup   +0.187      +1.861      +1.021      +2.695
bp_data, bp_valid out     setup   +0.737      +1.531      +3.238      +4.031
bp_data, bp_valid out     hold    +2.965      +2.947      +3.798      +3.781
========================  ======  ==========  ==========  ==========  ==========

In shift the ready registers take the undelayed input, and ``bp_ready``
keeps +2.497 ns of hold at slow and +3.299 ns at fast. The bench's two
``ready`` runs pass at 6.666 ns and at 8.333 ns.

5. Timing
=========

The table gives the worst setup and hold slack of each mode at the three
corners, in ns (release run).

======  =====  =================================  =================================
Mode    Check  150 MHz (slow, typ, fast)          120 MHz (slow, typ, fast)
======  =====  =================================  =================================
func    setup  +0.187, +1.274, +1.861             +1.021, +2.107, +2.695
func    hold   +0.182, +0.099, +0.052             +0.182, +0.099, +0.052
shift   setup  +2.669, +4.757, +5.656             +2.669, +4.757, +5.910
shift   hold   +0.143, +0.064, +0.038             +0.143, +0.064, +0.038
bist    setup  +0.187, +1.274, +1.861             +1.021, +2.107, +2.695
tap     setup  +0.187, +1.274, +1.861             +1.021, +2.107, +2.695
extest  setup  +0.187, +1.274, +1.861             +1.021, +2.107, +2.695
======  =====  =================================  =================================

The following lines are taken from the 150 MHz run's report.

::

    setup/func/slow_1p08V_125C: 0.187 ns (at least 0), u_core/u_bpout/ready_q[5]$_DFF_PN0_/Q to u_core/u_bpout/bp_data[10]$_DFF_PN0_/D
    hold/func/fast_1p32V_m40C: 0.051769 ns (at least 0), u_core/u_xpose/g_bank[0].g_pos[4].value_q[6]$_DFF_PN0_/Q to spare_81_ff_1/SCD
    hold/shift/fast_1p32V_m40C: 0.038102 ns (at least 0), u_core/u_bpout/ready_q[7]$_DFF_PN0_/Q to u_core/u_bpout/bp_data[15]$_DFF_PN0_/D
    clocks: pass, 55 items
    drc: pass, 3 items
    lvs: pass, 22 items

bist, tap and extest hold as func does. The worst setup path of the 150 MHz grade is the ready copies' path to the
port registers, and the worst hold path, in shift at the fast corner, runs
from a ready copy to a port register.

6. Clock Tree, Cells, Power and Layout
======================================

The following table compares release 1.5 with the 2.0 layout.

=====================================  ===================  ======================
Figure                                 Release 1.5          Release 2.0
=====================================  ===================  ======================
clk_core insertion at slow (fast)      2.781 (1.140) ns     2.440 (1.033) ns
clk_core skew among registers, slow    0.631 ns             0.445 ns
Hold buffers                           2.96% of cell area   2.72% (1,045 cells)
Standard cells in the final DEF        23,864               24,462
Cells as sign-off counts synthesis     17,234               17,364
Cell area                              499,787 um2          503,342 um2
Power on the workload                  45.6 mW              52.2 mW (150 MHz),
                                                            45.4 mW (120 MHz)
Static IR drop, VDD and VSS            0.23%, 0.25%         0.29%, 0.28% (150 MHz)
Wire length                            1.54 m               1.62 m
DRC, LVS                               pass, 22 of 22       pass, 22 of 22
=====================================  ===================  ======================

Fill, decap, antenna diodes, pads and macros are left out of the cell
counts. The clock check's 46 items pass on the final layout. Power rose
less than the plan's estimate of 57 mW.

7. Test Deliverables
====================

The own checks ran on the release build after both sign-off runs. The
following table gives each.

========================  =========  =====================================================
Check                     Result     Figures
========================  =========  =====================================================
equivalence               pass       placed netlist equal to the RTL, scan and test off
floorplan-check-final     fail, then floorplan 45 of 46: ``scan_traced`` lost chains 0, 3, 6
                          pass       and 7 between their last register and the scan-out
                                     pad; 46 of 46 and the three faults with the fixed
                                     check (below)
check-clocks              pass       46 of 46
check-clocks-faults       pass       the planted offset fails the error-buffer item alone
check-hold                pass       1,045 hold buffers, 2.72% of cell area
scan-sim                  pass       8 chains of 567 to 568, 1,713 tester cycles
scan-sim-sdf              pass       the same at slow and fast
xprop-sim                 pass       no unknown output after reset, synthesis and final
                                     netlists
netlist-bist-sim          pass       good die and each macro's fault at 6.666 and
                                     8.333 ns, march 5,127 cycles, IDCODE 0x64D5_3001
netlist-bist-sim-sdf      fail       7 of 8 runs pass; the good die at 8.333 ns and
                                     slow delays reports one timing check (below)
board-test-sim            pass       2,259 pin and 4,840 TDO values, none differing
board-test-sim-sdf        pass       the same at slow and fast
check-views               pass       39 of 39, every endpoint of both grades 0.0 ps
                                     from sign-off
========================  =========  =====================================================

The floorplan check's trace of a chain from its last register to its
scan-out pad stopped after six stages and passed no delay cell. The final
layout's repair for shift hold puts a delay cell and two buffers ahead of
the scan-out and boundary-scan multiplexers, so chain 3 now has ten stages
there. The check was fixed in commit 3e3b8b7, which changes no design file:
on the release build it passes 46 of 46 items, each of its three spare-cell
faults fails its item, and a copy of the DEF with chain 3's scan-out cut
fails ``scan_traced``.

The BIST run with slow delays at 8.333 ns reports one ``$setup`` at
27,799.7 ns on ``u_core/u_bpout/write_pointer_q[1]``, 117 ps short. A
probe of the same run shows the event on the register's scan data input
``SCD``, from the lockup latch that closes the pixel-clock part of its
chain, with the scan enable low and the data input still. The kit's model
checks ``SCD`` whatever the scan enable, and the latch follows the pixel
clock, which runs freely against the core clock in the bench, so the event
falls near a core edge at this period and not at 6.666 ns. The march and
every TDO bit were as expected. The check stays as it is and this run is
listed as a miss.

8. What Failed or Went Unchecked
================================

- The first sign-off timing of a 2.0 layout failed hold in shift at slow by
  0.297 ns on ``bp_ready`` and the clock check of the port registers in
  shift (step 5 above).
- The project's clock check first failed on the insertion (2.718 ns against
  2.67 ns) and on two SRAM offsets just outside their windows. A root buffer
  spacing of 240 um in place of 160 um and a tap choice nearest the target
  cleared both.
- The three-state pads' load stays open in both configurations, as listed
  in ``signoff/pending``.
- In the release run the floorplan check failed on its own trace of the
  scan-out path (fixed after the run, section 7), and the BIST run with
  slow delays at 8.333 ns failed on one timing check of an unselected scan
  input, which stays a listed miss.
- Two hand-made variants of the new port-register logic survive the bench.
  One is proved equal at the output unit; the other, the ready copies reset
  to 1, is unobservable by reasoning but not proved (Monsaraz-FSC
  Verification, section 8.3).
- The layout's own two-corner timing shows ``bp_ready`` at -0.885 ns, the
  generated clock's latency mixing the corners; only sign-off's timing, one
  corner at a time, is taken for it.
- One intermediate layout reached the boundary-scan cells' resets from
  ``trst_n`` through a chain of 77 repair buffers around the ring, with
  0.05 ns left against the 10 ns bound. The final layout has 7.06 ns
  there, but the repair's chains on such nets are not limited by the flow.
- The trial scripts are the project's own timing of the layout; sign-off's
  figures were read from its reports.
