.. ===========================================================================
.. rtl_timing_w64.rst : placed timing of the W = 64 design and RTL fixes
.. ===========================================================================

=====================================
Placed Timing at W = 64 and RTL Fixes
=====================================

1 Cause
=======

With the corner-turn width set to 64, the first placement of the full chip
was timed at the slow corner (1.08 V, 125 C) in the ``func`` mode, with
scan flops and clock gates in place, 5% derates, 0.25 ns uncertainty, ideal
clocks and placement parasitics, before any timing repair. Three groups of
paths missed the core clock.

====================================================  =========  ==================================
Path                                                  Slack      Cause
====================================================  =========  ==================================
``u_xpose/write_bank_q`` to ``u_xpose/data_q``        -4.59 ns   bank x plane x rotation multiplexer,
                                                                 selects driving thousands of pins
``u_dec/u_solver/remainder`` to ``remainder``         estimate   28-bit restoring step and select in
                                                      -0.46 ns   one cycle, built as a ripple adder
``u_dith/loop_first`` to ``u_dith/u_sched/head_q``    -0.55 ns   the loop's combinational error fed
                                                                 the scheduler's registers
====================================================  =========  ==================================

2 Fixes
=======

Each fix is in the RTL, with the function at the unit's ports unchanged.

* The transposer picks bank and plane into a registered vector, then
  rotates and masks it in a second stage; each 16-pixel unit has its own
  one-hot select copy. Writes and ``line_done`` move one cycle later.
* The gain solver takes two cycles per quotient bit, with the subtraction
  in a cycle of its own.
* The dither scheduler captures the registered lane errors one cycle after
  the loop. Short lines hold the next line one cycle longer.

3 Results
=========

The same timing after the fixes, on ``build/layout/2_place.odb`` of commit
98b2289 (the router's timer, functional constraint files, placement parasitics),
is given in the following table.

===========================================  ===========  ===========
Figure                                       Before       After
===========================================  ===========  ===========
worst register-to-register slack, ``func``   -4.59 ns     -0.24 ns
worst register-to-register slack, ``bist``   -4.59 ns     -0.24 ns
worst path after the fixes                   --           ``u_ififo/buffer_tail``
standard cells (synthesis)                   24,613       25,265
utilization after placement                  65.6%        67.2%
===========================================  ===========  ===========

The -0.24 ns is within the 5% of the period (-0.42 ns) that placement is
held to before the clock tree. After the clock tree and repair of the same
netlist generation, setup slack was +0.67 ns at the slow corner and hold
+0.03 ns at the fast corner (``build/layout/logs/3_cts.log``).

4 Not Checked
=============

Two kinds of endpoint still show negative slack at placement and are not
logic faults. The bitplane outputs (``bp_data``, ``bp_valid``) miss by up to
1.68 ns with ideal clocks, because the forwarded clock's latency through the
output pad is not yet counted; after the tree they meet. The scan inputs
(``SCD``) of the first core register of each chain miss by up to 2.36 ns in
``func``, where the timer still checks the lockup latch to core path
between the unrelated pixel and core clocks although ``scan_en`` is 0; the
full sign-off run decides whether that check stands there.
