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

===============================================  ==============================================
RTL                                              Result
===============================================  ==============================================
as committed                                     ``BENCH PASS``
release 1.0 dither lane, with the checker        ``BENCH PASS``, and in all ten runs
scheduler keeps a head word one pixel too long   fails: above-right term 2 at x 139 of lane 0,
(``keep_low`` with ``<=``)                       line above 140 pixels
lane stores -t-1 in place of -t at t = 3         fails: left term -4 at x 1 of lane 1
===============================================  ==============================================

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
Its run on the RTL of release 1.1 at W = 16
(``signoff run signoff/monsaraz.toml --only lock,design,bench,coverage,mutants``)
gave the following result.

=========  ==========  ======  ==================  ===========  =====
Draw       Mutants     Caught  Proved equivalent   Survivors    Bar
=========  ==========  ======  ==================  ===========  =====
All        30          28      2                   2            26
Control    20          20      0                   0            14
=========  ==========  ======  ==================  ===========  =====

The survivor of release 1.0 in the dither lane (``rtl/dith_lane.sv:78``, in
the adder of the q = 0 branch) is no longer drawn, because that branch and
its adder were removed. The mutant drawn in its place
(``rtl/dith_lane.sv:50``, bit 2 of ``sum_high`` in lane 0 stuck at 1) is
caught by the ``workload`` run. Every other mutant of both draws is the same
as in release 1.0 and has the same outcome, and no mutant falls in the
assertions of the dither unit.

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
     - Proved at the output unit under the slot protocol of the band
       buffers (section 3.4, ``make bpout-proof``, 6 s). At the chip, no
       answer within 1,200 s (exit 2), nor with a budget of 3,600 s.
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

The following table gives the result of ``make mutant-proofs`` on the
patches at W = 16 in release 1.0, and on two one-line patches, not kept in ``tb/mutants``,
that check the flow itself. The test-mode proof runs only after the
functional one has passed.

===============================  ===================================  ===========  ==========
Patch                            Functional mode                      Test mode    Result
===============================  ===================================  ===========  ==========
``bpout_even_beats_load``        no answer in 1,200 s (exit 2)        not run      not proved
``ififo_core_running_stage1``    difference (exit 1)                  not run      not proved
``even_beats_q`` never loaded    difference at a band buffer          not run      not proved
                                 address (exit 1)
``z_high`` operands swapped      equivalent (exit 0)                  equivalent   proved
===============================  ===================================  ===========  ==========

The target therefore ends with ``mutant-proofs: 0 proved, 3 not proved`` and
fails, and the three survivors stand for the reasons of section 3.2.

3.4 Proof of Survivor 3 at the Output Unit
------------------------------------------

Survivor 3 is proved at ``bpout_unit`` alone, with the behaviour of the band
buffers written as assumptions on its inputs. The equivalence checker cannot
serve here: its job takes inputs held at a constant and a reset, but no rule
on how an input may change from cycle to cycle, and the mutant differs from
the RTL as soon as ``drain_length`` may change in mid-line. The proof is
therefore made with the open formal tools (Yosys and SymbiYosys) from the
files in ``tb/formal/bpout``, and ``make bpout-proof`` runs it. It does not
depend on synthesis or layout.

The miter holds the RTL of ``bpout_unit`` and a copy with the patch
``tb/mutants/bpout_even_beats_load.patch`` applied, fed with the same inputs.
Its clocks and resets come from the RTL of ``crg_unit`` in functional mode
(``test_mode`` and ``scan_en`` at 0), so ``clk_half`` and ``clk_half_q`` keep
the phases of Monsaraz-FSC Specification, section 2.1. One solver step is
half a ``clk_core`` period, and ``rst_n`` is low for the first seven steps.
``bp_ready`` may change in every step, and ``rd_data``, ``drain_top`` and
``drain_index`` may take any value. The kit cells of the clock unit and of
the clock gates are replaced by models that follow their Liberty functions.

The following table lists the assumptions on the inputs and where they come
from. Nothing else is assumed.

=====  =============================================  ==============================================
No.    Assumption                                     Source
=====  =============================================  ==============================================
A1     ``drain_ready``, ``drain_length``,             ``band_unit`` drives them from registers on
       ``drain_top``, ``drain_index`` and             ``clk_core``: slot state, line descriptors,
       ``rd_data`` change only at a rising edge       the read-return select and the macro pin
       of ``clk_core``                                registers (Monsaraz-FSC Specification,
                                                      section 5)
A2     Once ``drain_ready`` is high, it stays high    A slot stays full until the last beat of its
       until the cycle after ``drain_done``           line has left the port (Monsaraz-FSC
                                                      Specification, section 4.6). ``band_unit``
                                                      clears ``full_q`` only on ``drain_done``.
A3     While ``drain_ready`` is high, and until the   A slot holds one line (Monsaraz-FSC
       cycle after ``drain_done``, ``drain_length``   Specification, section 4.6). ``band_unit``
       holds its value                                writes a descriptor only on ``line_done``,
                                                      into the fill slot, and at most two lines
                                                      hold a claim (``slot_free`` is
                                                      ``~claimed_q[1]``), so a full slot is never
                                                      the fill slot.
=====  =============================================  ==============================================

The claim is that after the reset the six outputs of the two copies
(``drain_done``, ``rd_en``, ``rd_lane``, ``rd_addr``, ``bp_valid`` and
``bp_data``) are equal in every step. It is proved by induction over 12 steps
together with invariants that are proved in the same run and assumed
nowhere. Those of the RTL copy state that ``drain_done`` is high only in
``FINISH``, that the line-end marker is at exactly one place of the read
pipeline, the beat buffer or the port in ``FINISH`` and nowhere otherwise,
that the buffer reservations match the entries and reads in flight, and how
the two toggle handshakes stand in each phase of ``clk_half``. The others
state that every register of the two copies is equal, except
``even_beats_q`` outside ``READ`` and the pair bits of pipeline stages that
hold no read, and that in ``READ`` the buffered length still gives the
``even_beats_q`` loaded at start. Two control tasks run beside the proof and
must fail, so that the assumptions are seen to matter and to leave the unit
room to work.

The following table gives the result of ``make bpout-proof`` on the RTL.

=================  ==================================================  ========  ========
Task               Result                                              Expected  Time
=================  ==================================================  ========  ========
``proof``          pass, induction over 12 steps                       pass      6 s
``unheld_length``  A3 left out: outputs differ at step 31 (``rd_en``,  fail      7 s
                   ``rd_lane``, ``rd_addr``)
``line_drain``     a whole line reaches ``drain_done`` at step 119     fail      10 s
=================  ==================================================  ========  ========

In the trace of ``unheld_length`` a line of 4 pixels starts, and
``drain_length`` then changes while the unit is in ``READ``. The mutant
reloads ``even_beats_q`` from it, takes a single-beat word as a pair and holds
its buffer entry for one more beat, so the RTL issues the first read of lane
1 in a cycle in which the mutant does not. Assumption A3 rules this trace
out.

The proof covers functional mode after one reset. It does not cover test
mode, a second assertion of ``rst_n``, or metastability at the two toggle
crossings, which the model samples exactly at the clock edges. A2 and A3 are
taken from the RTL of ``band_unit`` and the specification, and are not
proved on ``band_unit`` itself.
