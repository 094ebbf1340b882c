.. ===========================================================================
.. verification.rst : testbench, coverage and mutant analysis
.. ===========================================================================

==========================
Monsaraz-FSC Verification
==========================

1 Testbench
===========

The testbench ``tb/monsaraz_tb.sv`` drives the chip ``monsaraz`` at its pins
only. Video comes from a driver that follows Monsaraz-FSC Ports and Registers,
section 3, and every line that leaves the bitplane port is compared beat by
beat with the reference model ``model/fsc_model_pkg.sv`` through the
scoreboard ``tb/fsc_scoreboard_pkg.sv``. Pin-level checks run in every run:
``bp_data`` and ``bp_valid`` move only half a core period after ``bp_clk``
rises, a beat is held while ``bp_ready`` is low, ``spi_miso`` and ``tdo`` float
outside their transfers, and ``bp_clk`` is stopped low in reset. Each run ends
with ``BENCH PASS`` or ``BENCH FAIL`` and has a watchdog.

The error terms that enter the dither lanes cannot be seen at the pins, and
the sign-off rules keep the bench from reaching inside the design. They are
checked instead by assertions in the RTL (``rtl/dith_check.sv``, placed in
the dither unit), which run in every RTL run of the bench and fail it with
``$error``. The checker counts the place x of each pixel and the length of
the line above from the unit's input stream, apart from the scheduler's own
counters, and carries them to the window and loop stages. It asserts that
every term is at least -t, with t the lane's threshold offset for that
pixel, and that a term is 0 where Monsaraz-FSC Specification, section 4.4,
makes it 0: every term of the line above on the first line of a frame and
after a discarded line, the left and above-left terms at x = 0, and a term
of the line above whose pixel lies beyond that line. It also asserts that
the pipeline's valid and first flags keep step with the input stream. No
output depends on the checker, so synthesis keeps none of it. The gate-level
runs have no checker.

The following table gives the runs made to see the checker act, each of
``+test=ready +seed=1`` in the simulator from a copy of the RTL.

==========================================  ==========================================
RTL                                         Result
==========================================  ==========================================
as committed                                ``BENCH PASS``
release 1.0 dither lane, with the checker   ``BENCH PASS``, and in all ten runs
scheduler keeps a head word one pixel too   fails: ``dither lane 0, x 139, line above
long (``keep_low`` with ``<=``)             140: above-right term 2``
lane stores -t-1 in place of -t at t = 3    fails: ``dither lane 1, x 1: left term -4``
==========================================  ==========================================

A run is chosen with ``+test=NAME``, and ``+seed=N`` seeds the random
choices. The following table lists the runs of ``design.json``.

==========================  ====================================================================
Run                         Content
==========================  ====================================================================
``workload``                five frames of full 960-pixel lines in five picture styles, gain
                            limits and ``OFFSET_EN`` changed between frames, throughput figure
``bist``                    a march through the TAP, ``rst_n`` and ``trst_n`` in and after a
                            march and in mid-traffic, starts written during and after ``rst_n``
``resets``                  ``rst_n``, ``CTRL.PIX_RESET`` and ``trst_n`` in mid-line, with
                            accesses right after each
``ready`` (seeds 1 and 2)   ``bp_ready`` random on every beat, random line widths
``backlog``                 ``bp_ready`` low within and far beyond the FIFO bound, queued lines
                            with odd and even beat counts, short lines after a frame start
``sizes``                   widths from 1 to 1,000 pixels, 540 and 545 lines, a frame without
                            lines, ``FRAME_SIZE`` and ``LINE_PERIOD``
``saturation``              full-scale subfields that drive the errors to their upper limit
``spi``                     reset values, field masks, read-only registers, short and long
                            transactions, ``rst_n`` during a transaction
``tap``                     IDCODE, BYPASS, every unused code, Pause states, TAP resets
==========================  ====================================================================

2 Coverage
==========

The sign-off command measures line and branch coverage of the RTL over all
runs together. The following table gives the figures of its bench and
coverage checks (``signoff run signoff/monsaraz.toml --only bench,coverage``)
on the RTL at W = 16.

==========  ===============  =======  =====
Measure     Covered          Share    Bar
==========  ===============  =======  =====
Lines       1,187 of 1,191   99.7 %   90 %
Branches    542 of 548       98.9 %   90 %
==========  ===============  =======  =====

The lines left out are the setting of a collar's fail bit, which a passing
march never reaches, and the frame start marker that waits behind the last
pixel of a line ended by ``vid_vsync``. The branches left out also include
the scan-out multiplexers of test mode and the saturation of
``LINE_PERIOD``.

3 Mutant Analysis
=================

3.1 Result
----------

The sign-off mutant check draws 30 mutants over all modules and 20 more in
control logic, and a mutant counts as caught when a bench run fails or hangs.
Its run at W = 16 (``signoff run signoff/monsaraz.toml --only mutants``)
gave the following result.

=========  ==========  ======  ==================  ===========  =====
Draw       Mutants     Caught  Proved equivalent   Survivors    Bar
=========  ==========  ======  ==================  ===========  =====
All        30          27      2                   3            26
Control    20          20      0                   0            14
=========  ==========  ======  ==================  ===========  =====

3.2 Survivors
-------------

Survivors are numbered as in the sign-off run. Each of them changes nothing
that the specification lets the pins show, so no bench run can catch it. The
following table gives the reason for each and the result of its equivalence
proof (section 3.3).

.. list-table::
   :header-rows: 1
   :widths: 6 24 44 26

   * - No.
     - Mutant
     - Why the pins cannot show it
     - Proof
   * - 3
     - ``rtl/bpout_unit.sv:80``: ``start`` stuck at 1 as the condition of
       the load of ``even_beats_q``, which is then loaded in every cycle
     - ``even_beats_q`` is read only in ``READ``. There ``drain_length`` is
       the length of the slot being drained, which cannot change: the slot
       stays full until ``drain_done``, the sequencer leaves ``FINISH`` only
       on ``drain_done``, and at most two lines hold a claim on the two
       slots, so no line is written into a slot before it is released.
     - No answer within 1,200 s (exit 2), nor with a budget of 3,600 s.
       Stands.
   * - 14
     - ``rtl/crg_sync2.sv:18``: ``stage1`` of
       ``u_ififo.u_sync_core_running`` never reset
     - Its input is 1, so ``core_running`` rises at the first ``vid_clk``
       edge after the core reset ends instead of the second. At the clock
       periods of Monsaraz-FSC Specification, section 2.1, the core reset
       ends 2 ``clk_core`` edges (at most 16.7 ns) after ``rst_n`` rises,
       before the pixel reset, which takes 2 ``vid_clk`` edges (at least
       26.9 ns). Counted from the rise of ``rst_n``, both designs then free
       the write side by the fourth ``vid_clk`` edge, and the video port
       cannot write before the fifth,
       because a frame start needs two samples of ``vid_vsync`` after its
       reset. In test mode both resets come from the pad at once, with the
       same result. The read side sees the flag one pixel clock earlier
       while the FIFO is empty.
     - Difference at the input FIFO's write enable (exit 1), in a trace
       where ``clk_core`` and ``vid_clk`` tick at one rate, so that the
       pixel reset ends before the core reset. Stands.
   * - 19
     - ``rtl/dith_lane.sv:78``: ``sum_low[8]`` stuck at 0 in lane 2, in the
       adder ``z_low`` of the q = 0 branch
     - The q = 0 branch is never taken in a valid cycle. With t the lane's
       threshold offset, fixed for a frame, every error is at least -t: the
       unclamped branch leaves (u + t) mod 4 - t, the upper clamp at least
       1, and absent terms are 0. So S is at least -16t, d at least -t and
       u + t at least v, which is never negative (Monsaraz-FSC
       Specification, section 4.4).
     - Difference at the error buffer's write data (exit 1), with the
       buffer's read data free in the trace. Stands.

The q = 0 branch and its adder are kept in the RTL. Their removal was
synthesized and compared with the RTL in the same way, and the equivalence
checker again found a difference at the error buffer's write data (exit 1).
It compares the error buffer at its pins, so the buffer may return errors
below -t that no lane writes, and only then does the branch act.

3.3 Equivalence Proofs of Mutants
---------------------------------

Each survivor is written as a patch against the RTL in ``tb/mutants``. A
parameter confines a change in a shared module to the instance of the
mutant. ``make mutant-proofs`` applies each patch to a copy of the RTL,
synthesizes the copy, and proves the netlist equal to the unchanged RTL after
``rst_n`` and ``trst_n``, once with ``scan_en`` and ``test_mode`` held at 0 and
once with ``scan_en`` alone held. Macros and three-state pads are compared at
their pins. A patch is proved only when both proofs end in exit 0, and the
target fails if any patch is not proved. The tool settings are described in
``tools/README.rst``.

The following table gives the result of ``make mutant-proofs`` on the three
patches at W = 16, and on two one-line patches, not kept in ``tb/mutants``,
that check the flow itself. The test-mode proof runs only after the
functional one has passed.

===============================  ===================================  ===========  ==========
Patch                            Functional mode                      Test mode    Result
===============================  ===================================  ===========  ==========
``bpout_even_beats_load``        no answer in 1,200 s (exit 2)        not run      not proved
``ififo_core_running_stage1``    difference (exit 1)                  not run      not proved
``dith_lane2_sum_low_bit8``      difference (exit 1)                  not run      not proved
``even_beats_q`` never loaded    difference at a band buffer          not run      not proved
                                 address (exit 1)
``z_high`` operands swapped      equivalent (exit 0)                  equivalent   proved
===============================  ===================================  ===========  ==========

The target therefore ends with ``mutant-proofs: 0 proved, 3 not proved`` and
fails, and the three survivors stand for the reasons of section 3.2.
