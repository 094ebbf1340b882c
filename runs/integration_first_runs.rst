.. ===========================================================================
.. integration_first_runs.rst : first integration runs through placement
.. ===========================================================================

===============================
First Integration Runs
===============================

1 Flow
======

``make ci`` runs the sign-off front checks (lock, design, bench, mutants),
synthesis, the floorplan and placement stages, the layout gate,
equivalence of the placed netlist, the early sign-off run on the placed DEF
and the floorplan check. Every step runs even after a failure, so that one
run shows every finding, and the run fails if any step failed.

2 Step Times
============

The times below are from a run on a clean build folder, with the RTL at
W = 64, on this machine with 4 threads for each tool.

=================  =======  =========
Step               Result   Time (s)
=================  =======  =========
tools              passed   1
front              passed   165
synth              passed   6
place              passed   13
layout-gate        failed   2
equivalence        passed   11
early              failed   48
floorplan-check    passed   5
total                       251
=================  =======  =========

The whole run takes about 4 minutes, against the aim of 20. The mutant runs
of the front checks take two thirds of it.

3 Findings
==========

The layout gate lists 7,892 unconstrained endpoints under the flow
constraints: the scan-enable pins of every swapped flop, because
``scan_en`` has no input delay there, and the first stages of the SPI pad
synchronizers (``u_core/u_spi/u_sync_pads/stage1[2:0]``), which only a
``set_max_delay`` from ports without an input delay covers. ``bp_clk``
carries the forwarded clock and is left out of the count.

The early sign-off run fails its exceptions check, since two exceptions of
the crossing constraints match no path in any mode.

Placement reaches 65.6% utilization against the planned 52%, after the swap
to scan flops and repair; synthesis starts at 56.2%. The slack at placement
(-10.6 ns) comes from recovery paths of ``rst_n`` and ``test_mode`` that the
flow constraints time as synchronous, and from the ``bp_data`` output budget
(-9.9 ns), not from core logic. Between registers of ``clk_core`` the worst
slack after placement is -0.20 ns, from a dither lane's ``error_q`` to the
error-buffer scheduler (``u_core/u_dith/u_sched/tail_high_q[6]``), before any
timing repair.

4 Not Checked
=============

The stages after placement (clock tree, routing, GDS, views) were not run
in these trials.
