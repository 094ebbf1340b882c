.. ===========================================================================
.. design_review.rst : review findings on the plan and their cover
.. ===========================================================================

================================
Monsaraz-FSC Design Review Table
================================

1 Findings
==========

The plan was reviewed against the requirements and the locked limits before
design work, in two rounds of concrete cases. The following table keeps each
finding with its failing case, its severity, the fix or the reason for none,
and the test or run that covers it. The bench runs are named as in the
testbench's run list.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - ``bp_ready`` sampled on ``clk_half_q`` misses setup by 6 to 8 ns at the
       slow corner, and one edge later misses hold at the fast corner by
       2.5 ns and lags the beat it governs.
     - high
     - ``bp_ready`` is registered on ``clk_half``, about 12 ns after the
       ``bp_clk`` pin edge; the beat launched on ``clk_half_q`` follows it.
     - sign-off timing of ``bp_ready`` in ``func`` at both corners; bench run
       with ``bp_ready`` random on every beat, on RTL and final netlist.
   * - R2
     - Two dividers released by one reset can start the data clock a quarter
       period ahead of the forwarded clock, 3.3 ns short of setup, unseen by
       timing and zero-delay simulation.
     - high
     - ``clk_half_q`` is ``clk_half`` resampled on the falling edge of
       ``clk_core``, so its phase is fixed after every reset.
     - pin-level assertion in every bench run that ``bp_data`` and
       ``bp_valid`` change only 4.17 ns after a ``bp_clk`` rising edge.
   * - R3
     - After a finished march, ``rst_n`` or ``trst_n`` alone makes the two
       sides of the start toggle differ and starts a march in mid-traffic.
     - high
     - The start is a level cleared by a TAP reset; the core synchronizer and
       edge register reset to 1 and a march starts only on a rising edge.
     - bench BIST run: ``rst_n`` alone and ``trst_n`` alone after a march,
       in mid-traffic, with an access in the first cycle after each.
   * - R4
     - Modes ``bist``, ``tap`` and ``shift`` left clocks undefined, so
       registers were unclocked and port budgets had no reference.
     - high
     - Every mode creates every clock it needs; modes differ in case
       analysis only.
     - early sign-off in CI in all four modes; full sign-off timing.
   * - R5
     - The band-buffer array did not fit beside the FIFO and the error buffer:
       142 um were left for the other logic at W = 32.
     - high
     - Error buffer at the southwest edge, array above it, FIFO at the
       northwest, output unit northeast, south band beside the keep-out.
     - CI floorplan check; global route without overflow (runs/).
   * - R6
     - The throughput figure used signals inside the design, and line-boundary
       error-buffer accesses cost 4 cycles in 964 in a backlog.
     - medium
     - Both counts are status registers read over SPI; the line-boundary
       accesses use the free slots at the line ends.
     - bench workload run (``FIGURE pixels_per_kcycle``) and backlog run,
       both 1,000.
   * - R7
     - The word count per W pixels was wrong for W = 16 and 48.
     - medium
     - Each bitplane of W pixels is written as W/16 half-words, merged into
       words with the bit mask.
     - bench at the chosen W; elaboration and short simulation at W = 16, 32
       and 64 (runs/).
   * - R8
     - With the die fixed by the pads, W chosen by cell count can move the
       starting utilization off 52%.
     - medium
     - W is still chosen by cell count; the utilization that follows is
       reported against 52%, and the die does not move.
     - runs/ record of the first synthesis and placement for each W.
   * - R9
     - The locked cell ceiling is twice the estimate.
     - medium
     - No change: the ceiling allows for synthesis settings; the count is held
       to 31,000 by the project's own report at each synthesis.
     - README cell count against 31,000 from each synthesis run.
   * - C1
     - A 10 us ``bp_ready`` stall overflows the 256-word FIFO while the video
       port cannot stop, and a short or joined line would reach the port.
     - high
     - On overflow the video input drops input until the next frame start,
       writes a line abort marker, and sets ``STATUS.OVERFLOW``; the core
       discards the open line. No pixel is lost for a single stall of up to
       8.4 us at the shortest blanking.
     - bench backlog run, with a stall long enough to overflow.
   * - C2
     - Scan capture (``test_mode`` 1, ``scan_en`` 0) was timed in no mode, so
       a capture hold miss between the divided clocks, both on ``clk_core``
       in test mode, could pass sign-off.
     - high
     - ``shift`` leaves ``scan_en`` free, so functional paths are timed with
       the test clocks, pixel and core clocks together, at both corners.
     - sign-off timing in ``shift``, hold at the fast corner.
   * - C3
     - A pixel-domain reset in mid-line leaves the core with an open line that
       either overruns the bitplane stride or never frees its slot.
     - high
     - The FIFO read side signals the reset; the core discards the open line,
       clears the dither and transposer line state and frees the slot.
       Complete lines drain.
     - bench reset run: ``CTRL.PIX_RESET`` in mid-line.
   * - C4
     - An MBIST start written while the core is in reset is lost, and done
       never comes, with no way for the tester to tell.
     - high
     - The core raises ``ready`` once it has seen the start level at 0; the
       TAP refuses and clears the start while ready is 0; ``ready`` is
       readable in ``MBIST_STATUS``.
     - bench BIST run: start written during and right after ``rst_n``.
