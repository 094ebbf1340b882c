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
outside their transfers, and ``bp_clk`` is stopped low in reset. The
boundary-scan register suspends some of them where the specification lets it
(see below). Each run ends with ``BENCH PASS`` or ``BENCH FAIL`` and has a
watchdog.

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
                            accesses right after each; ``FRAME_SIZE`` and ``LINE_PERIOD``
                            across ``CTRL.PIX_RESET``, and forty writes of it swept across a
                            line end's size capture
``ready`` (seeds 1 and 2)   ``bp_ready`` random on every beat, random line widths
``backlog``                 ``bp_ready`` low within and far beyond the FIFO bound, queued lines
                            with odd and even beat counts, short lines after a frame start
``sizes``                   widths from 1 to 1,000 pixels, 540 and 545 lines, a frame without
                            lines, ``FRAME_SIZE`` and ``LINE_PERIOD``, hsync periods before
                            any line, frame starts in the sample in which ``vid_de`` rises
``saturation``              full-scale subfields that drive the errors to their upper limit
``spi``                     reset values, field masks, read-only registers, short and long
                            transactions, ``rst_n`` during a transaction
``tap``                     IDCODE, BYPASS, every code that selects BYPASS, Pause states, TAP
                            resets
``sample``                  register length, counting patterns on every input with the clocks
                            held, every output at 0 and 1 on a running chip, scans with random
                            preloads during two frames of full lines
``extest``                  PRELOAD and entry, register length, walking and complementary
                            patterns on every output, counting patterns on every input, exit by
                            instruction, ``trst_n`` and ``tms``, ``rst_n`` and
                            ``CTRL.PIX_RESET`` in ``EXTEST``, ``EXTEST`` then a TAP reset then
                            ``rst_n`` with the first beat and SPI access, ``test_mode`` high
==========================  ====================================================================

``+part=NAME`` runs one part of ``sample`` (``length``, ``pins``, ``traffic``),
of ``extest`` (``patterns``, ``exits``, ``core_resets``, ``reset_order``,
``test_mode``) or of ``saturation`` (``subfields`` and ``gain_range`` of
section 5, and ``limited`` of section 7) alone. The ``limited`` part came
with revision 1.5.

The bench follows the TAP with a model of its own: the state machine, the
instruction register and the capture, shift and update stages of the
boundary-scan register, whose 55 cells the reference model lists as in
Monsaraz-FSC Ports and Registers, section 7.3. From this model alone the
bench knows when ``EXTEST`` is in force. While it is, ``bp_clk``,
``bp_valid``, ``bp_data`` and ``spi_miso`` must show the update stages at
every rising edge of ``tck`` and 1 ns after every falling edge, and an output
that moves at any other time fails the run, except at the fall of ``trst_n``
and at a change of ``test_mode``. The bitplane checks and the check that
``spi_miso`` floats are suspended while ``EXTEST`` is in force and from its
end until the next ``rst_n``, because the specification leaves both ports
undefined there (Monsaraz-FSC Ports and Registers, section 7.4). The bitplane
checks also stop while ``test_mode`` is high, and the timing checks of
``bp_clk`` while the bench holds a clock. In ``SAMPLE/PRELOAD`` every check
stays active.

A capture is compared with the pins as the bench sees them 2 ns before the
Capture-DR edge and 1 ps after it. A pin that differs between the two is not
compared, nor is ``spi_miso`` at high impedance or an output in ``EXTEST``,
whose core value the update stage hides. Where a value must be compared, the
runs hold the pins steady. The bench holds ``clk_core`` and ``vid_clk`` while
it drives the input patterns, ``bp_ready`` low stalls the bitplane port on a
beat, ``clk_core`` is held low once with ``bp_clk`` at 1 and once at 0, and a
read of ``ID`` stops before bits 31 and 30 with ``spi_miso`` driven. The
``sample`` run fails unless every cell was compared at 0 and at 1. The pins
left out are the running clocks and ``bp_clk``, and the video and bitplane
pins while traffic moves them.

The input patterns are a counting sequence and its complement. Cell c takes
bit k of c for k = 0 to 5, so that every input is captured at both values and
no two cells see the same series. In ``extest`` the outputs take a walking
one, a walking zero and two complementary patterns over the 19 outputs and
the enable of ``spi_miso``, 42 scans in all, each checked at the pins after
its Update-DR. The length is checked by shifting a 64-bit marker behind the
captured bits, with a stop in Pause-DR while cell 0 holds a 1 of it.

To tell the functional pins from update stages that a TAP reset has cleared,
the idle chip is first given a white line of 16 pixels at full gain, which
leaves ``bp_data`` at FFFF. The update stages are then loaded with the
opposite of every idle output.

``test_mode`` is driven high in the ``extest`` run with ``scan_en`` low, so
the chip runs in scan capture. The core runs from the clock pins,
``bp_clk`` follows ``clk_core`` and ``bp_data[7:0]`` carries scan-out. With
``EXTEST`` loaded,
``bp_valid`` low, ``spi_miso`` floating, ``bp_data[15:8]`` at FF and a
running ``bp_clk`` show that the pins keep their function, and the update
stages take the pins at once when ``test_mode`` falls. ``bp_data[7:0]`` is
not compared, because its value in test mode depends on the scan chains,
which are stitched after placement.

The following table gives the runs made to see the boundary-scan checks act,
each in the simulator on a copy of the RTL, with the first error of each.

====================================  ==============================  ===============================================
RTL                                   Run                             First error
====================================  ==============================  ===============================================
as committed                          all twelve                      ``BENCH PASS``
``tdo`` taken from cell 1             ``sample``                      capture of cell 1 (``rst_n``) differs, and the
                                                                      marker comes out after 54 bits
cells 24 and 25 swapped               ``sample``, ``extest``          counting pattern 0: cell 24 (``vid_data[16]``)
(``vid_data[16]`` and ``[17]``)                                       captured 1, expected 0
cells 17 and 18 swapped               ``sample``                      stalled beat: cell 17 (``bp_data[4]``) captured
(``bp_data[4]`` and ``[3]``)                                          1, expected 0
                                      ``extest``                      output pattern 13: ``bp_data`` 0008, stages
                                                                      give 0010
update stage of the outputs on the    ``extest``                      after a falling ``tck`` edge: pins differ from
rising edge of ``tck``                                                the stages
EXTEST select set on the rising edge  ``extest``                      after the falling edge that loads ``EXTEST``:
                                                                      pins differ from the stages
EXTEST select not cleared in          ``extest``                      at the first falling edge in Test-Logic-Reset:
Test-Logic-Reset                                                      ``bp_data`` 0000, expected FFFF
                                      ``extest`` (``reset_order``)    ``spi_miso`` at high impedance in command bit 0
                                                                      after the TAP reset and ``rst_n``
select also set by SAMPLE/PRELOAD     ``sample``                      ``bp_data`` or ``bp_valid`` moved 12,812 ns
                                                                      after ``bp_clk`` rose
boundary-scan register reset by       ``extest`` (``core_resets``)    output pin moved in ``EXTEST`` away from a
``rst_n``                                                             falling ``tck`` edge
select not gated by ``test_mode``     ``extest``                      ``spi_miso`` 1 while ``spi_cs_n`` is high
cell 0 loses its value when it holds  ``sample``, ``extest``          the marker never came out whole
(mutant 29, section 3.1)
====================================  ==============================  ===============================================

2 Coverage
==========

The sign-off command measures line and branch coverage of the RTL over all
runs together. The following table gives the figures of its coverage check
in the release runs of release 1.1 and of release 1.2, which adds the
boundary-scan register and the ``sample`` and ``extest`` runs, on the RTL at
W = 16.

==========  ===========================  ===========================  =====
Measure     Release 1.1                  Release 1.2                  Bar
==========  ===========================  ===========================  =====
Lines       1,187 of 1,191 (99.7 %)      1,248 of 1,252 (99.7 %)      90 %
Branches    542 of 548 (98.9 %)          574 of 579 (99.1 %)          90 %
==========  ===========================  ===========================  =====

The lines left out are the setting of a collar's fail bit, which a passing
march never reaches, and the frame start marker that waits behind the last
pixel of a line ended by ``vid_vsync``. The branches left out also include
the saturation of ``LINE_PERIOD``, a store into the input FIFO's output
buffer in a cycle that also shifts it (``rtl/ififo_unit.sv:195``) and one arm
of the transposer's word toggle (``rtl/xpose_unit.sv:179``). The scan-out
multiplexers of test mode, left out in release 1.1, are kit cells in release
1.2 and no longer count as RTL branches. Coverage has no exclusion.

3 Mutant Analysis
=================

3.1 Result
----------

The sign-off mutant check draws 30 mutants over all modules and 20 more in
control logic, and a mutant counts as caught when a bench run fails or hangs.
The following table gives its result in the release runs of release 1.1 and
1.2 (``make signoff`` on a clean checkout, ``runs/signoff_release_1_2.rst``),
and in a development run on the RTL of release 1.2 before its scan-out and
pad multiplexers became kit cells
(``signoff run signoff/monsaraz.toml --only lock,design,bench,coverage,mutants``).

=========  ==============  =======  ======  ==================  ==========  ===========  =====
Draw       Run             Mutants  Caught  Proved equivalent   Set aside   Survivors    Bar
=========  ==============  =======  ======  ==================  ==========  ===========  =====
All        1.1 release     30       28      2                   0           2            26
All        1.2 release     30       28      1                   1           2            26
All        1.2 before      30       27      1                   0           3            26
Control    1.1 release     20       20      0                   0           0            14
Control    1.2 release     20       20      0                   0           0            14
Control    1.2 before      20       20      0                   0           0            14
=========  ==============  =======  ======  ==================  ==========  ===========  =====

The boundary-scan register moved the draw of release 1.2. In the release
run, seven mutants fall in its cells and select (12, 13, 24, 26 and 29 of
the first draw, 98 and 106 of the control draw), and one at the pad of
``clk_core`` (15). Mutant 12, in the multiplexer in front of ``spi_miso``,
is caught by ``ready``, mutant 15 by ``tap``, and the others by ``sample``
or ``extest``. The survivors are 3 and 16, which is survivor 14 of release
1.1. Mutant 18 (``rtl/band_sram.sv:55``) is the one that the check proved
equivalent in release 1.1, as number 16. The release run set it aside by
the check's rule for changes that touch only a RAM's idle pins, unused reads
or scan mode, and drew another in its place. In the development run its
proof did not end within the check's time, so it counted as a survivor
there. It is proved at the band unit (section 3.5).

In a first development run on release 1.2, mutant 29 survived as well
(``rtl/bsc_observe.sv:26``, the hold path of cell 0's capture stage stuck at
0, so that the cell clears whenever it neither captures nor shifts). Cell 0
feeds ``tdo``, and between two shifts it holds only in Exit1-DR, Pause-DR and
Exit2-DR, so the mutant shows only in a scan that stops in Pause-DR. The
length check now stops there while cell 0 holds a 1. A copy of the RTL with
the mutant on cell 0 fails ``sample`` and ``extest`` (section 1), and both
later runs of the check catch it with ``sample``.

In release 1.1 the survivor of release 1.0 in the dither lane
(``rtl/dith_lane.sv:78``, in the adder of the q = 0 branch) was no longer
drawn, because that branch and its adder were removed. The mutant drawn in
its place (``rtl/dith_lane.sv:50``, bit 2 of ``sum_high`` in lane 0 stuck at
1) is caught by the ``workload`` run. No mutant of either release falls in
the assertions of the dither unit.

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
   * - 16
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
   * - 18
     - ``rtl/band_sram.sv:55``: ``rdata_q`` of ``u_band.u_white_1`` never
       reset
     - ``rdata_q`` takes the macro's output at every ``clk_core`` edge, so
       it differs from the RTL only while ``rst_n`` holds the band unit in
       reset, up to the first edge after it. By Monsaraz-FSC Ports and
       Registers, section 8, ``rst_n`` empties the pipeline, and no beat
       leaves before a line has arrived after the reset, so the value held
       in reset cannot reach a pin. In the RTL the read select of the band
       unit and the compare flag of the collar, the only users of
       ``rdata_q``, are cleared by the same reset. A copy of the RTL with
       the patch passes all twelve runs.
     - Proved at the band unit with no assumption on its inputs (section
       3.5, ``make band-rdata-proof``, 5 s). The sign-off check proved it
       equivalent in release 1.1, and in release 1.2 its proof ran out of
       time. At the chip, ``make mutant-proofs`` gave no answer within
       914 s (exit 2).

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

On the RTL of release 1.1 the target ends with ``mutant-proofs: 0 proved, 2
not proved`` and fails. The output-buffer mutant again gave no answer
(search budget used up at 880 s, exit 2), and the synchronizer-reset mutant
a difference (exit 1). Both survivors stand at the chip for the reasons of
section 3.2, and survivor 3 is proved at its unit (section 3.4).

The patch ``band_white_rdata_reset`` of survivor 18 was added for release
1.2. Through the target, its proof in functional mode gave no answer: the
search for a relation between the registers used up its share at 914 s
(exit 2), so the target reports it ``not proved``. It is proved at the band
unit instead (section 3.5).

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

3.5 Proof of Survivor 18 at the Band Unit
-----------------------------------------

Survivor 18 is proved at ``band_unit`` alone, with no assumption on its
inputs. The band unit is the smallest scope that holds every user of the pin
register ``rdata_q`` of ``u_white_1``: the read-return multiplexer in front
of ``rd_data`` and the MBIST collar of the same macro wrapper. The wrapper
alone is too small, because ``rdata_q`` is its output and differs there. The
output unit is not needed either. ``pick_pin_q`` is reset to 0, so
``rd_data`` carries the pin register of ``u_red_0`` while the band unit is
held in reset and until the second clock edge after it, and by then both pin
registers of ``u_white_1`` have loaded the same macro output. The proof is
made with the open formal tools (Yosys and SymbiYosys) from the files in
``tb/formal/band``, and ``make band-rdata-proof`` runs it. It does not
depend on synthesis or layout.

The miter holds the RTL of ``band_unit`` and a copy with the patch
``tb/mutants/band_white_rdata_reset.patch`` applied, fed with the same
inputs. One solver step is half a ``clk_core`` period. ``rst_n`` is low in
the first step, which resets both copies alike, and free in every later
step, so the reset can be asserted and released any number of times, in
either phase of the clock or with its rising edge. Every other input can
take any value in every step. The pin register of the mutant starts at any
value, as it does at power-up.

The eight band-buffer macros are cut at their pins. The macro at one place
in both copies returns one free word of the miter, which can change in every
step. The pins of the two macros (enables, address, data, mask and the BIST
pins driven by the collar) are compared in every step, so the shared word
stands for any contents and read timing of one macro.

The following table lists what the model takes from outside the RTL. No
assumption is made on an input or an internal signal.

=====  =============================================  ==============================================
No.    Model                                          Reason
=====  =============================================  ==============================================
M1     Both copies start from one reset (``rst_n``    A design comparison needs a common start.
       low in step 0)                                 Every register of ``band_unit``, its wrappers
                                                      and collars has an asynchronous reset, but
                                                      the mutated pin register.
M2     The macros of one place in both copies         Equal pins on one macro give equal data. The
       return the same word                           pins are proved equal (C2).
M3     ``rst_n`` and the inputs change at most        ``band_unit`` has one clock, so only the order
       twice per ``clk_core`` period                  of reset edges and clock edges matters, and
                                                      every order is reachable in the model.
=====  =============================================  ==============================================

The following table lists the checks. C1 and C2 are the claim, and C3 and C4
are invariants that let the induction close. All four are proved in the same
run, and none of them is assumed.

=====  ===========================================================================================
No.    Check, in every step, in reset as well
=====  ===========================================================================================
C1     The outputs of the two copies are equal: ``slot_free``, ``drain_ready``, ``drain_length``,
       ``drain_top``, ``drain_index``, ``rd_data`` and ``bist_fail`` (bit 7 is the collar of
       ``u_white_1``)
C2     The pins of the two macros at each of the eight places are equal
C3     Every register of the two copies is equal, but for ``rdata_q`` of ``u_white_1``
C4     While the two ``rdata_q`` of ``u_white_1`` differ, ``pick_pin_q`` is 0 and ``check_pin`` of
       the collar of ``u_white_1`` is clear
=====  ===========================================================================================

C1 and C2 are proved by induction over 8 steps, and the induction step closes
at a depth of one. Without C3 and C4 the induction fails at 8 steps, because
free inputs can keep a difference in a register such as ``claimed_q`` out of
sight for any number of steps. Three control tasks run beside the proof and
must fail. Each counts only if its first failed check is the one on the
signal that it is meant to reach. Two of them change the reset of one user
of ``rdata_q`` in both copies, through a patch in ``tb/formal/band``, so that
the user reads the pin register of ``u_white_1`` in the reset window.

The following table gives the result of ``make band-rdata-proof`` on the RTL
of release 1.2. The whole target took 8 s.

================  ============================================  ==========================================  ========  ====
Task              Change                                        Result                                      Expected  Time
================  ============================================  ==========================================  ========  ====
``proof``         none                                          pass, induction over 8 steps                pass      5 s
``rdata``         ``rdata_q`` of ``u_white_1`` compared once    ``rdata_q`` differs at step 3               fail      4 s
                  a clock edge has passed out of reset
``select_reset``  ``pick_pin_q`` reset to 7 (``u_white_1``)     ``rd_data`` differs at step 0               fail      5 s
``collar_reset``  ``check_pin`` of every collar set by reset    ``bist_fail`` differs at step 3             fail      6 s
================  ============================================  ==========================================  ========  ====

In the trace of ``rdata`` the reset is released after one clock edge and
asserted again with the next rising edge. The RTL clears its pin register,
while the mutant loads the macro word, so the pin registers differ and every
output stays equal. In ``select_reset`` the read return shows the pin
register of ``u_white_1`` in the first reset, where the mutant holds its
power-up value. In ``collar_reset`` the collar of ``u_white_1`` compares, at
the first edge after the release, the word that the mutant's pin register
took in reset against an expected 0, and sets bit 7 of ``bist_fail``.

The target was seen to fail on four bad inputs, each run once from a copy
outside the repository. With a mutant whose pin register of ``u_white_1``
stays in reset for good, the proof fails at step 5 on C4. With the control
patch of ``select_reset`` rewritten to keep the reset value 0,
``select_reset`` passes where it must fail. With ``collar_reset`` expected
on ``rd_data``, its failure on ``bist_fail`` is not counted. Without ``sby``
on the path, no task leaves a result. The target ends with exit 1 in each
case.

The proof covers the RTL in every mode, because ``band_unit`` has no test
input and its outputs are its only connection to the rest of the core. It
does not cover the scan chain of the netlist, in which the pin register is
a scan cell, nor recovery and removal of the reset release, which the model
resolves to whole steps and static timing checks.

4 Dither Lane Proofs
====================

4.1 Invariant
-------------

Every error that a dither lane stores is at least -t, where t is the lane's
threshold offset (0 to 3, fixed for a frame, Monsaraz-FSC Specification,
section 4.3). With every term of S at least -t, the lane's sum
Z = 7 e(x-1) + ``sum_full`` is never negative, so ``z_full[13]`` is never
set and the q = 0 branch of release 1.0 never acts (Monsaraz-FSC
Specification, section 4.4). The revised lane is built without that branch.

The equivalence checker compares the error buffer at its pins and takes the
macro's read data as any word. It has no way to hold that data to the range
that the lanes write, so it reported a difference at the error buffer's write
data (section 3.2). The two proofs below cut the macro and hold its read data
to that range. ``make lane-proofs`` runs them with SymbiYosys, reading the
SystemVerilog with the slang front end of Yosys. The sources are in
``tb/formal`` and the target in ``scripts/proofs.mk``. Every run uses one
solver process.

4.2 Lane Proof
--------------

The lane proof (``tb/formal/dith_lane_bounds.sv``) drives one lane alone.
Its assumptions are listed below.

* ``rst_n`` is asserted in the first cycle and free afterwards.
* ``offset`` holds one value (any of 0 to 3) for the whole trace.
* ``above_left``, ``above`` and ``above_right`` are at least -t as signed
  8-bit values in every cycle.
* ``value``, ``loop_valid`` and ``loop_first`` are free.

The lane registers ``offset`` into ``offset_loop`` in the same cycle as
``sum_full``, so the loop stage works with the offset of its own pixel. The
proof holds the offset for the whole trace and does not depend on that
alignment. Before the first clock edge the window-stage registers hold no
value of the trace, so ``z_full`` is checked from the second cycle on.

Three assertions are proved in every cycle:

* ``error_q`` is at least -t,
* ``error_next`` is at least -t where ``loop_valid`` is set and ``rst_n`` is
  high,
* ``z_full[13]`` is clear from the second cycle on.

The feedback term is part of the proof because ``error_q`` is asserted, not
assumed. The proof is run on the revised lane (``rtl/dith_lane.sv``) and on
the lane of release 1.0. That lane is made at run time from the lane as it
stands and the patch ``tb/formal/dith_lane_r10.patch``, which undoes the
removal and renames the module, so the patch stops the target if the lane
changes again. The engine is k-induction with Yices 2 to a depth of 4, and
both proofs close at the induction step.

4.3 Unit Proof
--------------

The unit proof (``tb/formal/dith_unit_miter.sv``) compares two copies of
``rtl/dith_unit.sv``, which holds the scheduler, the four lanes and the
error-buffer wrapper. The reference copy has its lanes bound to the lane of
release 1.0 by a configuration. The revised copy is the unit as it stands.
Since release 1.0 the unit has changed only in the assertion module
``dith_check``, which drives no output.

Both copies take the same inputs. The error-buffer macro is replaced in both
by ``tb/formal/ebuf_macro_cut.sv``, whose read data is one free 64-bit input
of the miter, so both copies read the same word in every cycle. The
assumptions are listed below.

* ``rst_n`` is asserted in the first cycle and free afterwards.
* ``in_offset`` holds one value for the whole trace (one frame).
* Byte l and byte l + 4 of the read word are at least -t of lane l, with t
  taken from ``in_offset``, in every cycle.
* Every register that ``rst_n`` does not clear starts at 0 in both copies.
* Every other input, the BIST inputs among them, is free.

The assertions of ``dith_check`` are removed from the model, because they
describe the input stream that the bench drives and the proof leaves the
stream free. The following signals are compared in every cycle.

=============================  ==================================================
Group                          Signals
=============================  ==================================================
Unit outputs                   ``out_valid``, ``out_first``, ``out_last``,
                               ``out_top``, ``out_line_index``, ``out_abort``,
                               ``out_value``, ``bist_fail``
Error-buffer macro inputs      ``A_MEN``, ``A_WEN``, ``A_REN``, ``A_ADDR``,
                               ``A_DIN``
Error-buffer macro BIST pins   ``A_BIST_EN``, ``A_BIST_MEN``, ``A_BIST_WEN``,
                               ``A_BIST_REN``, ``A_BIST_ADDR``, ``A_BIST_DIN``
=============================  ==================================================

Helper assertions are proved with the outputs. They state that the
scheduler's counters, window, head, pair and tail registers, the lanes'
``error_q`` and the collar's fail flag are equal in both copies, that every
error byte held in those registers is at least -t of its lane, and that
``z_full[13]`` of every reference lane is clear. The engine is k-induction
with Yices 2 to a depth of 6. Property-directed reachability (ABC ``pdr``)
on the miter without the helper assertions gave no answer within 2,400 s
and is not used.

4.4 Seen-to-Fail Runs
---------------------

``make lane-proofs-negative`` runs each proof once with the read range
widened to -t-1 and passes only if both runs fail. The unit run checks every
cycle to a depth of 30 (bounded model check) without the helper assertions
and narrows the stream to offset 0, value 0, every read byte at -1 and no
BIST access. Each trace of that narrowed stream is also a trace of the
widened range. Without the narrowing, no bounded run of the widened unit
reached a counterexample within 3 minutes, and those runs were stopped. The
following table gives the counterexamples of the run.

==========================  ======  =============================================================
Run                         Step    Failing check and trace
==========================  ======  =============================================================
Lane of release 1.0,        1       ``z_full[13]`` set. With t = 0, ``above`` at -1 and
range -t-1                          ``above_right`` at 1, Z is -2 and the q = 0 branch gives an
                                    error of -1.
Unit, range -t-1            17      ``out_value`` differs. A read byte of -1 reaches
                                    ``above_right`` of lane 0, Z is -3, and the reference gives
                                    q = 0 where the revised unit gives q = 63 (``out_value``
                                    0x000000 against 0xFFFFFF).
==========================  ======  =============================================================

A revised lane whose unclamped error was lowered by one (a copy of the RTL,
not kept) failed both proofs: the lane proof at step 1 on ``error_next`` and
the unit proof at step 5 on the equality of ``error_q``.

4.5 Run Times
-------------

The following table gives the run times of ``make lane-proofs
lane-proofs-negative`` on one core, 93 s in all.

==============================  =====================================  ===========  ========
Task                            Engine                                 Result       Time
==============================  =====================================  ===========  ========
Revised lane                    k-induction, depth 4                   pass         < 1 s
Lane of release 1.0             k-induction, depth 4                   pass         < 1 s
Unit miter                      k-induction, depth 6                   pass         78 s
Lane, range -t-1                k-induction, depth 4                   fail         < 1 s
Unit miter, range -t-1          bounded model check, depth 30          fail         10 s
==============================  =====================================  ===========  ========

4.6 Limits
----------

The unit proof starts from a state in which every register that ``rst_n``
does not clear is 0. A power-up value below -t in a scheduler register that
the stream reads before writing it is not covered. The read range is assumed
in every cycle, including BIST reads, whose data reaches only the collar's
comparator, and that is the same logic in both copies. A change of offsets
between frames is not covered, because the offset is held for the whole
trace. Across a change of offsets the invariant rests on the first line of
a frame taking no terms from the line above (Monsaraz-FSC Specification,
section 4.4), which the unit does when that line is marked with ``in_top``.
That is not proved here.

5 Gain Range
============

5.1 Gain-Range Test
-------------------

The solver takes each gain limit above 256 as 256 before it compares the
two (Monsaraz-FSC Specification, section 4.2). The test of this limit came
with revision 1.3. In release 1.3 it was part of the patch of the
testbench that the ECO applied to a copy of the sources. Since revision 1.4
it is part of the testbench and the reference model in the repository. The
bench of revision 1.4 is that of the patched copy of release 1.3 apart from
the IDCODE, which it expects as 0x44D5_3001. The reference model holds
``ID`` as 0x4D53_4602 and the limit on each field, and the ``saturation``
run holds the part ``gain_range``. The sign-off configuration keeps its
twelve runs. ``+part=subfields`` runs the content of ``saturation`` that
came before the gain range alone, and ``+part=gain_range`` the gain range.

The figures of this section come from the runs of release 1.3 on its
patched copy. On the sources of revision 1.4 the front checks of CI gave
the same: lines 1,250 of 1,254 and branches 578 of 583 covered, mutants 27
of 30 caught with one proved equivalent (survivors 3, 16 and 18) and 20 of
20 in control logic, and the planted release 1.2 solver caught by the
``saturation`` run (GAIN 257 after a grey frame at limits of 257).

The part sets both fields above 256 in eight cases, each of four pairs at
``SMOOTH`` 0 and at ``SMOOTH`` 2. Every frame has two lines of 64 pixels of
either bright greys or flat colours. A grey pixel has equal minimum and
maximum, so after a grey frame the solver's quotient is 256. After a frame
of flat colours it is 81, and the target then comes from the limited
``GAIN_MIN``. A case runs a grey, a flat and a grey frame at its limits,
then two flat frames with the limits back at 0 and 256. A gain that rises
at ``SMOOTH`` 2 stops up to 3 below 256, because a quarter of the remaining
step rounds to 0. The cases at ``SMOOTH`` 2 therefore add one frame at
``SMOOTH`` 0, which brings the gain to 256, and then a grey and a flat frame
at ``SMOOTH`` 2, in which it must stay at 256. Two flat frames with the
limits at 0 and 256 open the part, so that the first case starts from a
gain of 81.

The part makes the following checks, all at the pins.

* ``GAIN_LIMITS`` reads back each pair as written, 9 bits per field.
* ``GAIN`` is read over SPI in every frame, after the frame start and
  before the first line. A value above 256 fails the run at once. The value
  is compared with the model's gain when the frame's first header leaves
  the bitplane port, ahead of the frame's data beats.
* Every beat of every line is compared with the model through the
  scoreboard, so the four subfields are checked at every gain of the part.
* After the last case, ``GAIN`` and ``FRAME_COUNT`` are compared with the
  model once the port is idle, ``ID`` is read over SPI and the IDCODE
  through the TAP.

The following table gives the cases and the ``GAIN`` values read in them,
frame by frame, in the sign-off run of the ECO's bench checks of release
1.3 (``signoff run signoff/monsaraz_eco.toml --only
lock,design,bench,coverage,mutants,faults`` in the commit of release 1.3).
Each value equals the model's.

============  ============  ========================  ========================================
``GAIN_MIN``  ``GAIN_MAX``  ``SMOOTH`` 0              ``SMOOTH`` 2
============  ============  ========================  ========================================
257           257           256 256 256 256 81        124 157 181 256 256 256 212 179
384           511           256 256 256 256 81        198 212 223 256 256 256 212 179
511           384           256 256 256 256 81        198 212 223 256 256 256 212 179
300           280           256 256 256 256 81        198 212 223 256 256 256 212 179
============  ============  ========================  ========================================

All twelve runs passed in that sign-off run, and again in the simulator
with seed 1. The ``saturation`` run ended at 1,502 us of simulated time,
where it ended at 768 us in release 1.2. The following table gives the
simulated time and the wall time of each run in the sign-off run, 16.6 s in
all against a limit of 7 s per run.

========================  ==============  =========
Run                       Simulated (us)  Wall (s)
========================  ==============  =========
``workload``              488             1.19
``bist``                  556             1.28
``resets``                507             1.41
``ready`` (seed 1)        226             0.60
``ready`` (seed 2)        254             0.59
``backlog``               533             1.29
``sizes``                 1,101           2.88
``saturation``            1,502           3.49
``spi``                   368             0.81
``tap``                   98              0.22
``sample``                438             0.85
``extest``                840             1.98
========================  ==============  =========

5.2 Seen-to-Fail Runs
---------------------

The release configuration plants the release 1.2 solver
(``tests/faults/solver_1_2.patch``) in a copy of the sources, and its
faults check passes only if the bench fails on it. In release 1.3 the ECO's
configuration planted the same change in the patched copy. The following
table gives the result of that check in release 1.3 and of the runs made by
hand in the simulator, each on a copy of the RTL, with the first error of
each failing run.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - RTL
     - Failing run
     - First error
   * - release 1.2 solver, planted by the sign-off faults check
     - ``saturation``
     - ``GAIN_MIN 257, GAIN_MAX 257, SMOOTH 0, grey frame after flat
       colours: GAIN 257 is above 256``
   * - quotient limited to 256, fields compared as written
     - ``saturation``
     - the same
   * - release 1.2 as released
     - ``saturation``
     - the same
   * -
     - ``spi``
     - ``ID reads 4d534601, expected 4d534602``
   * -
     - ``tap``
     - ``IDCODE after trst_n: read a524d53001``
   * -
     - ``resets``
     - ``IDCODE on the first edge after trst_n: read a524d53001``
   * -
     - ``sample``
     - ``ID read across SAMPLE scans: 4d534601``

The faults check names the ``saturation`` run, and in the simulator the
planted solver passes the other eleven runs. The quotient never exceeds
256, so a limit on the quotient alone leaves the solver of release 1.2 as it
was. With the RTL of release 1.2 the other seven runs pass, because they set
no field above 256 and compare neither identification value.

The release 1.2 solver was also run against each case alone, in a copy of
the testbench that runs one case after the same two opening frames (not
kept). Every case failed in its first frame. At ``SMOOTH`` 0 ``GAIN`` read
257, 384, 384 and 280, each reported above 256. At ``SMOOTH`` 2 it read
125, 156, 156 and 130, where the model gives 124.

5.3 Coverage and Mutant Draw
----------------------------

The following table gives the coverage of release 1.2 (section 2) and of
release 1.3 in the sign-off run of section 5.1.

==========  ===========================  ===========================  =====
Measure     Release 1.2                  Release 1.3                  Bar
==========  ===========================  ===========================  =====
Lines       1,248 of 1,252 (99.7 %)      1,250 of 1,254 (99.7 %)      90 %
Branches    574 of 579 (99.1 %)          578 of 583 (99.1 %)          90 %
==========  ===========================  ===========================  =====

The two lines and four branches that the limits add to the solver are
covered. The lines and branches left out are those of release 1.2 (section
2), and coverage has no exclusion.

The following table gives the mutant draw of the same run beside the release
run of release 1.2 (section 3.1).

=========  ==============  =======  ======  ==================  ==========  ===========  =====
Draw       Run             Mutants  Caught  Proved equivalent   Set aside   Survivors    Bar
=========  ==============  =======  ======  ==================  ==========  ===========  =====
All        1.2 release     30       28      1                   1           2            26
All        1.3 ECO         30       27      1                   0           3            26
Control    1.2 release     20       20      0                   0           0            14
Control    1.3 ECO         20       20      0                   0           0            14
=========  ==============  =======  ======  ==================  ==========  ===========  =====

The check drew the mutants of release 1.2 under the same numbers. It caught
90 % of the first draw and 100 % of the control draw, against bars of 85 %
and 70 %. Mutants 1, 100 and
103 fall in the solver's divider, which revision 1.3 leaves as it was, and
none falls in the limits, the IDCODE or the register ``ID``. Mutant 19
(``strobe_last`` of the register file never reset) is again proved
equivalent. The survivors are 3, 16 and 18 of section 3.2. Mutant 18 counts
as a survivor, as in the development run of release 1.2, because its proof
at the chip ended without an answer. It is proved at the band unit (section
3.5).

5.4 Mutants of the Changed Logic
--------------------------------

Since the draw has no mutant in the changed logic, mutants of that logic
were made by hand in release 1.3, each in a copy of the patched RTL, and
run in the simulator with ``+test=saturation +part=gain_range``. The
following table gives the results. Where another run was tried on a
mutant, the table names it when it fails.

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - Change
     - Result
     - First error
   * - limited ``GAIN_MIN`` 0 in place of 256
     - fails
     - (257, 257) at ``SMOOTH`` 0, grey frame after flat colours:
       ``GAIN 81, expected 256``
   * - limited ``GAIN_MAX`` 255 in place of 256
     - fails
     - the same frame: ``GAIN 255, expected 256``
   * - compare of the ``GAIN_MIN`` limit inverted, so that a field below
       256 counts as 256
     - fails
     - second opening frame: ``GAIN 256, expected 81``, and ``workload``
       fails
   * - limited ``GAIN_MIN`` 257 in place of 256
     - passes
     - none
   * - ``GAIN_MIN`` not limited
     - passes
     - none
   * - ``GAIN_MAX`` not limited
     - passes
     - none
   * - ``ID`` read as 0x4D53_4603
     - fails
     - ``ID after the gain range reads 4d534603, expected 4d534602``, and
       ``spi`` fails
   * - IDCODE bit 28 at 0
     - fails
     - ``IDCODE after the gain range: read a524d53001``, and ``tap`` fails

The three mutants that pass cannot be seen at the pins. The quotient is at
most 256, and so is the limited ``GAIN_MIN``, so the value compared with the
limited ``GAIN_MAX`` never exceeds 256. Either limit alone then gives the
target of Monsaraz-FSC Specification, section 4.2. A comparison of the
target over every quotient from 0 to 256 and every pair of 9-bit fields,
made outside the simulator, found no difference for any of the three.
Without the limit on ``GAIN_MAX`` the target differs only for quotients
above 256, which the divider cannot produce.

5.5 Limits
----------

The part runs no pair with one field above 256 and the other at 256 or
below, because both revisions give that pair the same target. ``GAIN`` is
read about 1 us after the frame start, and the read relies on the solver's
24 cycles of section 4.2 of the specification. The hand-made mutants and
bad solvers were run in the simulator only, not through the sign-off
command.

6 Revision 1.4
==============

6.1 Identification
------------------

Revision 1.4 takes the version of its IDCODE from the revision-tie group
(Monsaraz-FSC Specification, section 9.1), and every sequence that reads
the IDCODE expects 0x44D5_3001. The following table gives where it is read.

==============================  =============================================  ==============================
Sequence or check               IDCODE from                                    Run
==============================  =============================================  ==============================
bench runs                      the reference model                            ``tap``, ``resets``,
                                                                               ``saturation``, ``sample``
TAP sequence for scan           ``tests/cases/tap_scan.seq``                   ``make scan-sim``,
                                                                               ``make scan-sim-sdf``
TAP sequence for BIST           ``tests/cases/tap_bist.seq``                   ``make netlist-bist-sim``,
                                                                               ``make netlist-bist-sim-sdf``
board test sequence             the BSDL file, version 0100                    ``make board-test-sim``,
                                                                               ``make board-test-sim-sdf``
BSDL file                       the TAP's RTL and its revision-tie group       ``make bsdl-check``
==============================  =============================================  ==============================

In the final netlist the version comes from the tie cells of the group, so
the runs on that netlist check the wiring of the group after layout as
well. Their results come from the release run.

The BSDL file of release 1.4 carries version 0100. The file in the tree
carries version 0101 since revision 1.5, and ``make bsdl-check`` compares
it with the TAP and the revision-tie group of the patched copy (section
7.7).

6.2 Floorplan Check of the Spare Cells
--------------------------------------

The floorplan check judges the spare cells and the revision-tie group in
the placed layout with the items of Monsaraz-FSC Floorplan, sections 6.1
and 6.5. No bench run reaches the spare cells, because they have no RTL
and no function, so these items and the scan runs are their only checks.
The scan runs shift through every chain of the final netlist and so pass
through every spare flip-flop.

Each new item is seen to fail on a bad input. ``make
floorplan-check-faults`` runs the check on three copies of the final
layout, each with one fault, after the unchanged layout has passed the
three items. The following table gives the results on the release layout.

===========================================================  ==================  ==================
Fault                                                        Item that fails     Result
===========================================================  ==================  ==================
a spare flip-flop's clock moved to a gated clock net         ``spare_clocks``    fails
an island moved into the keep-out                            ``spare_clear``     fails
a spare input taken off its tie cell and left open           ``spare_ties``      fails
===========================================================  ==================  ==================

The results of the check on the layout of revision 1.4 and of its fault
runs come from the release run.

6.3 Limits
----------

No run of revision 1.4 used a spare cell in a change. The rule for a
metal-only revision (Monsaraz-FSC Specification, section 9.7) rested on
sign-off's equivalence checks accepting spare cells that the layout flow
adds, which a probe on the layout of release 1.3 showed (Monsaraz-FSC
Specification, section 9.6), and not on a metal change carried through to
sign-off. Revision 1.5 is the first change made of spare cells. It uses 26
of them (Monsaraz-FSC Floorplan, section 9.5), and section 7 gives its
runs.

7 Revision 1.5
==============

Release 1.5 was a metal-only ECO on the release 1.4 layout. Its changes to
the RTL, the testbench, the reference model and the TAP sequences were
patches that the ECO applied to a copy of the sources, and revision 2.0
holds them in the sources. The ECO flow of release 1.5 builds from commit
62bb7fa, and the runs of this section on revision 1.5 were made with it.

7.1 Status Test
---------------

Revision 1.5 adds the status bit ``LIMITED`` (Monsaraz-FSC Specification,
section 4.2, and Monsaraz-FSC Ports and Registers, section 6.2). In release
1.5 its test was part of the test patch that the ECO applied to a copy of
the sources, together with the reference model and the TAP sequences, as in
release 1.3. Since revision 2.0 it is part of the testbench and the
reference model in the repository. The ``saturation`` run gains a third
part, ``limited``, and ``+test=saturation +part=limited`` runs it alone.
The sign-off configuration keeps its twelve runs, and the watchdog of
``saturation`` rises from 2.5 ms to 4.0 ms.

The reference model of the copy held ``ID`` as 0x4D53_4603, the IDCODE as
0x54D5_3001 and a ``LIMITED`` flag that a solver run sets when either field
is above 256, whatever the sums. A write of 1 to the bit clears the flag in
the model between frames. Every check of the model's registers, which
compares ``GAIN`` and ``FRAME_COUNT`` with the model, now compares
``LIMITED`` as well, so a bit set or cleared out of turn fails any run that
makes such a check.

The part runs at ``SMOOTH`` 0. Its cases use frames of one flat line of
16 pixels, so each solver run after the first takes a quotient of 81. The
cases of the following table each start from ``LIMITED`` at 0 and run once
at their limits, and ``STATUS`` is read after the run. A case that sets the
bit clears it again with a write of 1 before the next case.

=============================================  ===========
Limits (``GAIN_MIN``, ``GAIN_MAX``) of a run   ``LIMITED``
=============================================  ===========
(300, 200), (257, 100), (100, 400), (50, 257)  1
(511, 511)                                     1
(100, 50), (256, 256), (256, 0), (0, 256)      0
=============================================  ===========

Around these cases the part checks how the bit holds and clears. The
following table gives its steps in order.

===============================================================  ====================================
Step                                                             ``STATUS`` read after it
===============================================================  ====================================
limits (300, 256) written, 200 core cycles with no solver run    ``LIMITED`` 0
a run at (300, 256)                                              ``LIMITED`` 1
a run at (0, 256)                                                ``LIMITED`` 1
``STATUS`` written with 0                                        ``LIMITED`` 1
``STATUS`` written with 1 in every bit but bit 3                 ``LIMITED`` 1
``STATUS`` written with 1 in bit 3 alone                         0
the cases of the table above                                     as the table gives
a frame without lines, then a run on its sums at (384, 256)      ``LIMITED`` 1, ``GAIN`` unchanged
a run at (0, 256)                                                ``LIMITED`` 1
``STATUS`` written with all ones                                 0
===============================================================  ====================================

7.2 Resets
----------

The part applies each reset in mid-line with ``LIMITED`` set and limits of
(0, 256), which set nothing more. At the pins, ``CTRL.PIX_RESET`` is the
only way to reset the pixel domain alone, and ``rst_n`` the only core reset,
so the following table covers every reset that the pins can apply.

==================  ===============================================================================
Reset               Check
==================  ===============================================================================
``trst_n``          the IDCODE is read from the first ``tck`` edge after the reset, then ``STATUS``
                    reads ``LIMITED`` 1
``CTRL.PIX_RESET``  ``LIMITED`` reads 1 while ``PIX_RESET`` is 1, and again in the first SPI access
                    after the write that clears it
``rst_n``           a read of ``STATUS`` begun three core cycles after the release reads 0, and
                    ``GAIN_LIMITS`` reads its reset value
==================  ===============================================================================

After each reset the traffic drains and the model's registers are
compared. The part ends with a read of ``ID`` over SPI and of the IDCODE
through the TAP. Section 7.7 gives the other runs that read them.

7.3 Limit-Cycle Timing
----------------------

The set of ``LIMITED`` is formed in the limit cycle, from the same field
values from which the target loads (Monsaraz-FSC Specification, section
4.2). Whatever cycle a ``GAIN_LIMITS`` write lands in, the bit must
therefore follow the limits that the run used. The bench
cannot reach inside the design, because sign-off's design check forbids
it, so it finds the limit cycle from the pins.

The bench first measures the core period over 1,000 cycles and chooses a
phase of the pixel clock to the core clock that keeps the pixel clock
edges from 2 before to 16 after the frame start as far as possible from
any core edge. Each run of this test starts its frame at a pixel clock
edge within a quarter of that distance of the chosen phase, so that the
frame start marker reaches the solver in the same core cycle of every run,
counted from the first core edge after that pixel clock edge. The write
under test is held before its last bit, and its last rising ``spi_sck``
edge is placed k and a half core cycles after that core edge. A write of
``STATUS`` takes its strobe from the same edge as one of ``GAIN_LIMITS``,
so k counts the same cycles for both.

A search on k from 0 to 96 writes (300, 256) over (0, 256) in each run.
The two settings give different targets, so ``GAIN`` after the run shows
which limits the run used. It found 28 as the last k whose write the run still
uses. A write at k = 29 then lands in the limit cycle, and one at k = 30 in
the cycle after it. Every point checks that ``GAIN`` reads the target of
one of the two settings and that ``LIMITED`` follows the limits that
``GAIN`` shows the run used. The following table gives the points around
the limit cycle.

=====================================  ==============  ================  ===============
Write                                  k               Used by the run   ``LIMITED``
=====================================  ==============  ================  ===============
(300, 256) over (0, 256)               28, 29, 30      at 28 alone       1, 0, 0
(0, 256) over (300, 256)               28, 29, 30      at 28 alone       0, 1, 1
(100, 50) over (100, 400)              29              no                1
1 to bit 3 of ``STATUS``, in runs at   28, 29, 30, 31  --                1, 1, 0, 0
(300, 256)
=====================================  ==============  ================  ===============

The last row checks the order of set and clear. A clear that lands before
the set cycle or in it leaves the bit set, because a set beats a clear in
the same cycle, and a clear after it leaves the bit at 0. The point at
(100, 400) takes ``GAIN_MAX`` alone above 256.

7.4 Results
-----------

The figures of this section come from ``make eco-front`` at commit 62bb7fa,
which ran the lock, design, bench, coverage, mutants and faults checks of
sign-off on the ECO's configuration over the patched copy. It took 8 min
27 s. The same step of CI passed on that commit in 464 s, and the release
run's bench, coverage, mutants and faults checks gave the same figures.

All twelve runs printed ``BENCH PASS`` in Verilator and in the simulator.
The bench took 17.7 s in all, where it took 14.9 s before the ``limited``
part was added. ``saturation`` took 5.9 s, within the limit of 7 s per run.

7.5 Seen-to-Fail Runs
---------------------

The ECO's configuration planted two faults in the patched copy, and its
faults check passed only if the bench failed on each. The check passed,
with 2 of 2 caught. Since revision 2.0 the release configuration plants the
same two faults in the sources. The following table gives the first error
of each.

.. list-table::
   :header-rows: 1
   :widths: 36 14 50

   * - Fault
     - Failing run
     - First error
   * - release 1.4 register unit (``tests/faults/regs_1_4.patch``)
     - ``saturation``
     - ``gain range: STATUS.LIMITED``, then the value of ``STATUS`` and
       ``LIMITED expected 1``
   * - release 1.2 solver (``tests/faults/solver_1_2.patch``)
     - ``saturation``
     - ``GAIN 257 is above 256``

The register unit of release 1.4 has no ``LIMITED``, and ``STATUS`` bit 3
reads 0 whatever the solver does. The fault keeps the port list and the
``ID`` of revision 1.5, so that the copy builds and only the checks of
``LIMITED`` can catch it. The ``gain_range`` part catches it first,
because its runs take fields above 256 and its check of the model's
registers now reads the bit.

No mutant of the draw (section 7.6) fell in the logic of ``LIMITED``, so
variants of that logic were made by hand, each in a copy of the patched
RTL, and run in the simulator. The bench failed on each of those in the
following table.

=================================================================  ======
Change                                                             Result
=================================================================  ======
a clear beats a set in the same cycle                              fails
the set one cycle late                                             fails
the set formed in ``UPDATE`` in place of the limit cycle           fails
the set formed in every state of the solver                        fails
the fields compared one cycle late                                 fails
fields at 256 or above counted as limited                          fails
no compare of ``GAIN_MAX``                                         fails
the clear taken from another bit of the write data                 fails
``LIMITED`` cleared by ``CTRL.PIX_RESET``                          fails
``LIMITED`` with no reset                                          fails
=================================================================  ======

7.6 Coverage and Mutant Draw
----------------------------

The following table gives the coverage of the sources of revision 1.4
(section 5.1) and of the patched copy of revision 1.5.

==========  ===========================  ===========================  =====
Measure     Revision 1.4                 Revision 1.5                 Bar
==========  ===========================  ===========================  =====
Lines       1,250 of 1,254 (99.7 %)      1,255 of 1,259 (99.7 %)      90 %
Branches    578 of 583 (99.1 %)          580 of 585 (99.1 %)          90 %
==========  ===========================  ===========================  =====

The five lines and two branches that revision 1.5 adds are covered. The
lines and branches left out are those of section 2, at
``rtl/ififo_unit.sv:195``, ``rtl/mbist_collar.sv:108``,
``rtl/vin_unit.sv:112``, ``rtl/vin_unit.sv:249`` and
``rtl/xpose_unit.sv:179``.

The following table gives the mutant draw of the same run beside that of
the sources of revision 1.4 (section 5.1).

=========  ==============  =======  ======  ==================  ==========  ===========  =====
Draw       Run             Mutants  Caught  Proved equivalent   Set aside   Survivors    Bar
=========  ==============  =======  ======  ==================  ==========  ===========  =====
All        1.4 sources     30       27      1                   0           3            26
All        1.5 ECO         30       28      2                   0           2            26
Control    1.4 sources     20       20      0                   0           0            14
Control    1.5 ECO         20       20      0                   0           0            14
=========  ==============  =======  ======  ==================  ==========  ===========  =====

The check caught 93.3 % of the first draw and 100 % of the control draw.
Mutant 19 (``rtl/regs_unit.sv:64``, ``strobe_last`` of the register file
never reset) is proved equivalent as in release 1.3, and mutant 18
(``rtl/band_sram.sv:55``) is proved equivalent by the check this time, as
in release 1.1. The survivors are 3 (``rtl/bpout_unit.sv:80``) and 16
(``rtl/crg_sync2.sv:18``), for the reasons of section 3.2.

7.7 Identification
------------------

In revision 1.5 every sequence that read an identification value expected
the IDCODE 0x54D5_3001 and ``ID`` 0x4D53_4603. The TAP sequences of the
tree kept 0x44D5_3001, the value of release 1.4, and the test patch moved
bit 28 in the copy. The following table gives where the IDCODE was read.

==============================  ===============================================  ==============================
Sequence or check               IDCODE from                                      Run
==============================  ===============================================  ==============================
bench runs                      the reference model of the patched copy          ``tap``, ``resets``,
                                                                                 ``saturation``, ``sample``
TAP sequence for scan           ``tests/cases/tap_scan.seq`` of the copy         ``scan-sim``, ``scan-sim-sdf``
TAP sequence for BIST           ``tests/cases/tap_bist.seq`` of the copy         ``netlist-bist-sim``,
                                                                                 ``netlist-bist-sim-sdf``
board test sequence             the BSDL file, version 0101                      ``board-test-sim``,
                                                                                 ``board-test-sim-sdf``
BSDL file                       the TAP and revision-tie group of the copy       ``make bsdl-check``
==============================  ===============================================  ==============================

``ID`` is read from the model by ``spi``, ``sample`` and ``saturation``.
In the ECO netlist, version bit 0 comes from ``u_bit0_hi`` of the
revision-tie group, so the gate-level runs check the moved connection.

7.8 Gate-Level Runs
-------------------

``make eco-own-checks`` at commit 62bb7fa ran the gate-level runs on the
ECO layout, with the sequences of the patched copy. The change uses 26
spare cells, and the flip-flop among them, ``spare_40_ff_0``, holds
``LIMITED``. It stays in its chain where release 1.4 placed it, so the
chain file and the scan tester cycles are those of release 1.4. The
following table gives the runs.

========================  ==================================================================
Run                       Content
========================  ==================================================================
``scan-sim``              scan test sequence and its tester cycles on the final netlist,
                          IDCODE read first
``scan-sim-sdf``          the same with the slow and the fast SDF
``xprop-sim``             four-state run through reset, no unknown control output after
                          it, on the patched copy's synthesized netlist and the final
                          netlist
``netlist-bist-sim``      good die, then an injected fault in each macro, IDCODE read first
``netlist-bist-sim-sdf``  good die and the FIFO fault with the slow and the fast SDF
``board-test-sim``        board test from the BSDL of version 0101, untimed
``board-test-sim-sdf``    the same with the slow and the fast SDF
========================  ==================================================================

Every run passed on the ECO netlist of the release 1.5 build (commit
62bb7fa, Release 1.5 Sign-off Run). The scan test
shifted and captured all 8 chains of 564 to 566 registers in its 1,707
tester cycles, untimed and with the slow and the fast SDF, after reading
0x54D5_3001. The BIST run read the same IDCODE, saw no fail on the good
die and each macro's injected fault flagged that macro alone, in 5,127
core cycles of march. The board test from the BSDL of version 0101
compared 2,259 pin values and 4,840 TDO values with none differing,
untimed and at slow and fast. The four-state run left no unknown control
output after reset on the patched copy's synthesized netlist and on the
ECO netlist.

7.9 Limits
----------

The limit cycle is found at the bench's own clock periods and at one phase
of the two clocks, and the result holds for the RTL alone. The hand-made
variants of section 7.5 were run in the simulator only, not through the
sign-off command. No bench run reads the ECO netlist. Its match with the
patched copy rests on sign-off's equivalence checks (Monsaraz-FSC
Specification, section 8.7).

8 Revision 2.0
==============

Revision 2.0 holds revision 1.5 in the sources, so the bench, its model
and the planted faults of section 7 apply to ``rtl/`` directly. The bench
is revision 1.5's with the video input's parts of section 8.6 and one
expectation corrected there. Each grade has its own design
description, and the bench takes the core period from it: 6.666 ns for the
150 MHz grade (``design150.json``) and 8.333 ns for the 120 MHz grade
(``design.json``).

8.1 Bench at Two Periods
------------------------

``make front`` and ``make front-120`` run sign-off's lock, design, bench,
coverage, mutants and faults checks with each grade's configuration, and
CI runs both. On the sources of commit 2cd2052 all twelve runs printed
``BENCH PASS`` at both periods, the two ``ready`` runs among them. The
bench counted 1,000 pixels per 1,000 cycles at both periods, and 5,333
core cycles for a BIST run from the start request to done at 6.666 ns,
5,274 at 8.333 ns, since the TAP's ``tck`` keeps its period. Both planted
faults fail the ``saturation`` run at both periods.

8.2 Coverage and Mutant Draw
----------------------------

The following table gives the coverage of the sources at 6.666 ns, at
release 2.0 (commit 2cd2052) and with the video input's mend (commit
a150702, Sign-Off of the Video Input Mend). At 8.333 ns the mend's sources
cover 580 of 585 branches (99.1 %).

==========  ===========================  ===========================  =====
Measure     Release 2.0                  With the mend                Bar
==========  ===========================  ===========================  =====
Lines       1,248 of 1,252 (99.7 %)      1,250 of 1,254 (99.7 %)      90 %
Branches    575 of 579 (99.3 %)          581 of 585 (99.3 %)          90 %
==========  ===========================  ===========================  =====

In both runs the mutant draw caught 28 of 30 (93.3 %) and proved two
others equivalent, and the control draw caught 20 of 20. The survivors are 3 and
16, and sign-off's own check proves 18 and 19 equivalent, as on the
patched copy of revision 1.5 (section 7.6).

8.3 Variants of the Port Registers
----------------------------------

Revision 2.0 rewrites the output unit's port registers: eight copies of
the ready register, each the select of the kit multiplexers that choose a
port register's next value between one prepared for a ready device and
one for a waiting device (Monsaraz-FSC Core Microarchitecture, section 3.8). No
mutant of the draw fell in that logic, so ten variants were made by hand,
each in a clone of the sources, and run with sign-off's bench check of the
150 MHz configuration. The following table gives the result of each.

=====  =================================================================  =========================
Name   Change                                                             Result
=====  =================================================================  =========================
v01    the waiting load taken with ``bp_valid`` high, not low             fails (``ready``)
v02    the sent toggle with the device ready ignores the end flag         fails (``workload``)
v03    the taken toggle with the device ready never moves                 fails (``workload``)
v04    ``bp_valid`` while waiting takes the next beat's valid              fails (``ready``)
v05    the end flag with the device ready loads the next beat's end,      passes, proved equal
       also with no next beat
v06    the data while waiting always load the next beat                   fails (``ready``)
v07    ready copy 5 stuck at 0 on its multiplexers                        fails (``workload``)
v08    the valid flag's multiplexer inputs swapped                        fails (``ready``)
v09    the ready copies reset to 1                                        passes, not proved
v10    the sent toggle moves while the device waits                       fails (``ready``)
=====  =================================================================  =========================

Two variants survive. v05 loads the end flag while no beat is valid, and
v09 gives the ready copies another reset value. Neither can show at the
pins: while ``bp_valid`` is low, the two next values of every port
register agree whatever the ready copies hold and the end flag is not
read, and ``bp_valid`` stays low from reset until after the first
``clk_ready`` edge has loaded the copies from the pin.

The output unit's miter of section 3.4 proves v05 equal (``make
bpout-variant-proof``, in CI) once its invariant on the end flag holds
only while ``bp_valid`` is high, and the survivor-3 proof still holds
with that invariant. The same target requires the miter not to prove
equal the variant with the wrong ``bp_valid`` while waiting, which the
bench catches (v04), and the miter leaves it undecided. The proof rests on
the band buffers' slot protocol, as in section 3.4. v09 is left to the
reasoning above: with the ready copies' invariant relaxed in the same way
the miter left it undecided, and that relaxation is not committed.

8.4 Gate-Level Runs
-------------------

The gate-level runs of section 7.8 ran on the final netlist of the build of
commit ab1efc0, the layout with the video input's mend (Sign-Off of the
Video Input Mend, section 5), with the BIST runs at 6.666 ns and at
8.333 ns and each corner's SDF written from that corner's SPEF, the
nominal extraction with the capacitance scaled by 1.12 and 0.88. The scan
test shifted and captured all 8 chains of 566 to 568 registers in its
1,713 tester cycles, untimed and with the slow and the fast SDF. The BIST
runs read 0x64D5_3001, saw no fail on the good die, and flagged each
macro's injected fault alone, in 5,127 core cycles of march at both
periods, and all eight runs with delays passed with no timing check after
reset. The board test from the BSDL of version 0110 compared 2,259 pin
values and 4,840 TDO values with none differing, untimed and at slow and
fast. The four-state run left no unknown control output after reset on
the synthesized and the final netlists.

The kit's model checks a scan flip-flop's scan data input whatever the
scan enable, and the lockup latch that closes the pixel clock's part of a
chain follows the pixel clock, which runs freely against the core clock
in these runs. Such a check can therefore show in a run with delays
wherever that latch's edge falls near a core edge: the release 2.0 build
reported one at 8.333 ns with the slow SDF, and this build none.

8.5 Limits
----------

The variants of section 8.3 were run through the sign-off command's bench
check at 6.666 ns only. The port registers' function at 8.333 ns is the
same RTL, and the bench passed there on the sources.

8.6 Video Input Parts
---------------------

Four parts of the bench check the video input's line decoding and size
capture against Monsaraz-FSC Ports and Registers, sections 3.1, 6.2 and
8, inside the ``sizes`` and ``resets`` runs, so that the bench keeps its
twelve runs. After a frame with no line in which ``vid_hsync`` runs at
150 samples, ``sizes`` expects ``LINE_PERIOD`` at 150, the period of that
blanking, where it expected the period of the frame before, which the
sources before the mend still read (0x37 at 6.666 ns, 0x40 at 8.333 ns).
The bench's
period model keeps the last period at the first ``vid_hsync`` edge after
a reset of the pixel domain, as the register does.

The following table gives each part and its result in the simulator on
the sources before the video input's mend (commit 67fccb0), at 6.666 ns
and at 8.333 ns. With the mend every part passes at both periods.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Part
     - Run
     - Result before the mend
   * - from ``rst_n``, a frame start and four ``vid_hsync`` periods of 89
       samples with no line; ``LINE_PERIOD`` 89 and ``FRAME_SIZE`` 0
     - ``sizes``
     - fails: ``LINE_PERIOD`` reads 0
   * - frame starts in the sample in which ``vid_de`` rises, with runs of
       24, 1 and 40 samples, each followed by a line of 6 or 3 pixels
     - ``sizes``
     - fails: header 0x8300 (width 24, index 0), no line expected
   * - ``CTRL.PIX_RESET`` after frames of 3 lines at a period of 61 and 2
       lines at 30: both registers keep their values, and the first line
       after the reset, of 12 pixels after one ``vid_hsync`` edge, updates
       the width alone
     - ``resets``
     - fails: ``FRAME_SIZE`` reads height 0 and ``LINE_PERIOD`` 0 after
       that line
   * - forty ``CTRL.PIX_RESET`` writes whose last ``spi_sck`` rise sweeps
       from one ``vid_clk`` cycle before the first sample with ``vid_de``
       low after a line of 12 pixels to eight after it; ``FRAME_SIZE``
       reads the sizes before or after that line end, ``LINE_PERIOD`` the
       period
     - ``resets``
     - fails: both read 0 for two writes at 6.666 ns (60.1 and 66.3 ns
       after that sample) and three at 8.333 ns (53.9, 60.1 and 66.3 ns)

