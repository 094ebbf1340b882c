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
     - W was first chosen by cell count, with the utilization reported
       against 52%. Revised by R10: W is now chosen by the starting
       utilization.
     - runs/ record of the first synthesis and placement for each W, and the
       width record of R10.
   * - R9
     - The locked cell ceiling is twice the estimate.
     - medium
     - No change: the ceiling allows for synthesis settings. Since R10 the
       count at the chosen width replaces the 31,000 estimate.
     - README cell count from the synthesis of the released commit.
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

2 Findings after the First Full Pass
====================================

The first full pass reached a routed, filled chip at W = 64 on a 2,000 um
die. Its records showed three points on which the plan itself was wrong, and
the amended plan was reviewed again (R13 to R15). The following table keeps
these findings in the same form.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R10
     - W = 64, chosen as the width nearest 31,000 cells, fills 67.2% of the
       core after placement and 69.4% at sign-off against the 52% start, and
       no width reaches 31,000 cells.
     - high
     - W is set so that the starting utilization comes nearest 52%, the
       wider width taken on a tie within half a point. The cell count of the
       chosen width replaces the estimate, and the RTL freeze is declared
       again at the width change.
     - width record (``runs/xpose_width_utilization.rst``) with the figure of
       each placed width; the floorplan check, which judges 52% within
       3 points and fails on the W = 64 database.
   * - R11
     - The pad cells have no bond opening, and the seal ring fills the
       50 um between pads and die edge, so the die cannot be wire-bonded.
     - high
     - The kit's ``bondpad_70x70`` is placed against the outer edge of every
       signal and supply pad, with the seal ring outside. The kit's 25 um
       from pad opening to edge seal sets a 60 um allowance and a 2,160 um
       die. The core keeps its size and its place in the ring.
     - DRC and LVS of the full sign-off run with the bond pads in the GDS;
       the floorplan check counts one bond pad per pad.
   * - R12
     - The core ring reached the pad ring's supply bands only on the east and
       west sides, and the drop analysis was fed at strap ends, so the drop
       figure left out up to 1 mm of pad-ring band.
     - high
     - Each of the eight core supply pads is joined to the core ring by its
       own strap, and the drop analysis is fed at those eight pads only.
     - the sign-off IR figure with sources generated from the routed
       database; picture of a north pad strap with the run record; the
       floorplan check counts the straps at each core supply pad.
   * - R13
     - The width rule was first defined on the synthesized netlist and the
       check on the placed design, which select different widths.
     - high
     - The starting utilization is defined once, on the placed design after
       the scan swap and placement repair and before the clock tree, where
       the floorplan check measures it.
     - width record with the check's figure for W = 16 and W = 32.
   * - R14
     - At W = 32 the corner-turn banks would fill about 86% of each pair
       channel before collars, gates and buffers.
     - medium
     - The channels hold the transposer only at W = 16. A wider width would
       move the banks out of the channels.
     - placed density of each channel in the width record; global-routing
       overflow of the chosen width.
   * - R15
     - A TopMetal1 strap from a VDD pad towards the core crosses the VSS
       band, which lies nearest the core in every pad cell, and shorts the
       two supplies.
     - high
     - VDD straps leave on TopMetal2 from the VDD pad's pin, VSS straps on
       TopMetal1 from their band, and each changes layer only where it
       crosses the other net's ring segment.
     - LVS of the full sign-off run; the floorplan check counts the straps
       per net and layer at each core supply pad.
   * - R16
     - The dither lanes of release 1.0 built a lower limit of q (the
       ``z_full[13]`` branch, the ``z_low`` adder and the ``sum_low``
       registers) that never acts, because every stored error is at least
       -t, so those cells served no function.
     - medium
     - The limit is removed, and Monsaraz-FSC Specification, section 4.4,
       states the invariant. The equivalence checker takes the error buffer
       as a black box, so the removal is proved in two parts with the
       buffer's read data held to the invariant's range.
     - ``make lane-proofs`` (the invariant at the lane, and the unit of
       release 1.0 equal to the revised one), and ``make
       lane-proofs-negative``, which must fail with the range widened by
       one; the RTL assertions on every error term in every bench run.
   * - R17
     - The flow's extraction charged every pad net with 1.64 pF of bond-pad
       metal that sign-off leaves out, so the repair stage reported -1.16 ns
       at ``bp_ready`` that sign-off never saw and looped without effect.
     - medium
     - The bond pad's own 0.101 pF is derived from its drawn Metal2 plate.
       The flow extracts without the bond pads and adds the figure to every
       output, and the repair stage extracts as sign-off does and logs each
       mode's port slack.
     - run record of the pad load (repair log against sign-off's port slack
       within 50 ps); in release 1.1 ``make check-port-load`` on every
       output with the bond pad added, as an open ``tool:`` row beside
       sign-off, replaced in release 1.2 by the load in every mode (R23).
   * - R18
     - The chip's LEF put each pin on the strip of the pad cell's pin, not
       on the bond pad where the package connects.
     - medium
     - The view writer gives every signal port the opening of its bond pad
       on TopMetal2, and every supply port one such pin per bond pad.
     - ``make check-views``, which fails a LEF pin off its own bond pad.
   * - R19
     - The Liberty views did not say which exceptions they cannot carry.
     - low
     - Each model opens with a comment naming the exceptions that it leaves
       out and how those paths are timed; the integration notes repeat it.
     - ``make check-views``, which fails a model without that comment.
   * - R20
     - In ``extest`` every input is referenced to ``tck`` at 40 ns, so the
       functional bounds on the asynchronous pins fail by about 30 ns
       (``spi_sck`` at 41.2 ns against 4 ns, ``rst_n`` and ``trst_n`` by 33
       and 31 ns), ``spi_miso`` misses its 10 ns bound by 31 ns from its
       update stage, and the functional port file calls on ``clk_bp``,
       which does not exist in that mode, so the mode's constraints would
       not be read.
     - medium
     - ``extest`` has a port file of its own: every pin on ``tck`` at the
       locked budgets, each asynchronous bound counted from the ``tck``
       budget with its reason, bounds of their own from the video pins and
       ``bp_ready`` into the core, none to ``spi_miso``, and no ``clk_bp``.
     - sign-off's sdc, constrained, exceptions and slack checks in
       ``extest`` at slow and fast, in the release run of release 1.2.
   * - R21
     - The error buffer stands flush with the west and south core edges,
       the input FIFO with the north edge, and the keep-out fills the
       southeast corner, so 22 boundary-scan cells placed literally beside
       their pads would land under macros, 7 of them in the keep-out.
     - low
     - Each cell goes to the core edge opposite its pad, or, where a macro
       or the keep-out covers that spot, to the nearest free point just
       outside it, by query in the placement script. No cell is placed in
       the keep-out.
     - the floorplan check's keep-out item on the release 1.2 layout, and
       the placement record of the 55 cells in the runs folder.
   * - R22
     - The core keeps running in ``EXTEST`` and reads the pins the tester
       drives, so with ``bp_ready`` high the output unit counts beats that
       never reached a driver, and a TAP reset switches ``bp_clk``,
       ``bp_valid`` and ``bp_data`` at an arbitrary instant and can cut a
       clock pulse short.
     - low
     - Monsaraz-FSC Ports and Registers, section 7.4, requires ``rst_n``
       after ``EXTEST`` before the bitplane or SPI port is used, and the
       integration notes and the BSDL give that order. The bench's codes
       that select BYPASS lose 0000 and 0010.
     - bench run ``extest`` (part ``reset_order``): ``EXTEST``, TAP reset,
       ``rst_n``, then a first correct beat and SPI access; run ``tap``
       with the shortened list of BYPASS codes.
   * - R23
     - The ``tool:`` row on the bond pad's load blamed the sign-off command
       for a load that the project's own mode constraints left out, since
       only the flow's constraints added the bond pad's 0.101 pF.
     - medium
     - The environment file that every mode reads adds the 0.101 pF to the
       10 pF board load (Monsaraz-FSC Floorplan, section 1.1). The row and
       ``make check-port-load`` are gone, and the flow's repair holds the
       output pad pins as sign-off does.
     - sign-off's electrical and slack checks with the load in every mode,
       in the release run of release 1.2 (10.35 pF on the three-state
       pads, on the pending list).

3 Findings on the Gain-Range ECO
================================

Revision 1.3 (Monsaraz-FSC Specification, section 8) was reviewed against
the requirements, the release 1.2 RTL, test inputs and sign-off
configuration before the ECO was built. The following table keeps its
findings in the same form.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R24
     - Release 1.2 goes wrong only with both gain fields above 256. A test
       that keeps one field at or below 256 gives the same target in both
       revisions in every case, so the unpatched RTL passes it, and so does
       a wrong patch that limits only the quotient (``GAIN_MIN`` 384 and
       ``GAIN_MAX`` 511 still give g = 384 at ``SMOOTH`` 0). A thirteenth
       run would break sign-off's limit of twelve bench runs.
     - high
     - The test sets both fields above 256, (257, 257), (384, 511),
       (511, 384) and (300, 280), each at ``SMOOTH`` 0 and 2, as a part of
       the existing ``saturation`` run. The ECO's configuration plants the
       release 1.2 solver as a fault that must fail the bench.
     - bench run ``saturation`` (part ``gain_range``); sign-off's faults
       check, in which the planted 1.2 solver fails the bench; the mutant
       draw on the patched copy.
   * - R25
     - The scan and BIST TAP sequences read IDCODE bit 28 as 0. Version 0x3
       sets it, so the scan and BIST simulations of the ECO netlist fail at
       the IDCODE read, a tester rejects every good die of revision 1.3,
       and the BSDL check, which reads the TAP's RTL of release 1.2, fails
       on a BSDL of version 0x3.
     - high
     - The test patch of the ECO carries both sequences with bit 28 read as
       1. The BSDL generator and its check, the board-test sequence, the
       netlist simulations and the views read the patched copy of the TAP
       and the sequences.
     - the scan, BIST and board-test simulations of the ECO's final
       netlist, untimed and at the slow and fast corners, in the release
       run of revision 1.3; ``make bsdl-check`` on the patched TAP.
   * - R26
     - With ``GAIN_MIN`` at 300 and ``GAIN_MAX`` at 280, the rule that a
       ``GAIN_MIN`` above ``GAIN_MAX`` gives ``GAIN_MAX`` gives 280, while
       the limit gives 256, so a bench written from the register rules
       would expect 280.
     - low
     - Each field above 256 is taken as 256 before the two are compared
       (Monsaraz-FSC Ports and Registers, section 6.2).
     - the (300, 280) case of the gain-range test.
   * - R27
     - A bound on added cells set as a goal in the ECO's configuration could
       be raised there after an antenna repair adds diodes, and the lock
       would not notice.
     - medium
     - No change. The targets of a late change are the specification's
       own, derived there from the patch (Monsaraz-FSC Specification,
       section 8.3), and the locked limits, which the ECO's configuration
       includes unchanged, hold only the requirements' targets. A bound
       that moves is a specification change with its reason, recorded in
       the ECO's run record and the README.
     - the ECO's run record, which lists each target with its derivation
       and the figure reached.

4 Findings on Revision 1.4
==========================

Revision 1.4 (Monsaraz-FSC Specification, sections 8.4 and 9) folds the
function of release 1.3 into the sources and adds the spare-cell islands
and the revision-tie group. The following table keeps the findings on its
plan in the same form.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R28
     - The lock held the RTL of release 1.2, so sources with the function
       of release 1.3 folded in would fail it, and sign-off of revision 1.4
       could not pass.
     - high
     - During revision 1.4 the lock holds only the limits. It takes the
       sources of revision 1.4 at the release.
     - the lock check in CI and in sign-off.
   * - R29
     - A spare flip-flop on ``tck`` cannot join a scan chain, because the
       TAP's registers are not scanned and no chain runs on ``tck``.
     - high
     - Spare flip-flops are clocked by the core or the pixel clock
       (Monsaraz-FSC Specification, section 9.4).
     - the floorplan check's chain item; the scan shift simulation through
       every chain of the final netlist.
   * - R30
     - Islands left out of the pair channels between the band buffers
       leave the cells there beyond the reach of an ECO wire.
     - high
     - Islands cover every part of the core that holds standard cells, the
       pair channels included. With the boundary-scan cells at their pads,
       every placed cell and every point along the rows that lies beyond
       the bound less a 10 um margin gets an island near it, so that cells
       moved or added by later stages stay within the bound.
     - the floorplan check's largest-distance item.
   * - R31
     - A spare flip-flop on a gated clock is clocked only while its gate is
       open, so a change that uses it works only part of the time.
     - medium
     - Spare clocks come from the ungated net of the core or the pixel
       clock as it leaves its pad.
     - the floorplan check's clock trace, seen to fail on a spare
       flip-flop hung on a gated clock.
   * - R32
     - The pitch, the island count and the capacity of the plan disagreed
       with each other.
     - medium
     - The pitch is derived from the capacity needed within the reach of an
       ECO wire, on a staggered grid, at 150 um. The count and the share
       are stated from the placement (Monsaraz-FSC Specification, sections
       9.3 and 9.5).
     - the floorplan check's island count and largest distance; the
       derivation of Monsaraz-FSC Specification, section 9.3.

5 Findings on Revision 1.5
==========================

Revision 1.5 (Monsaraz-FSC Specification, sections 8.5 to 8.7) adds the
status bit ``LIMITED`` as a change of metal and vias alone on the layout
of release 1.4. The following table keeps the findings on its plan in the
same form.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R33
     - The comparison of register cones stops on the added register. The
       release 1.4 synthesized netlist has no partner for ``LIMITED``, and
       against the release 1.4 final netlist the comparison stops on the
       194 spare flip-flops.
     - high
     - The spare flip-flop for ``LIMITED`` is chosen first. The comparison
       runs before mapping, with the new register paired by declaration
       with that spare's name and the unused spare and tie cells left out
       of the 1.4 side, and it must give four changed data ends: the
       spare's ``D``, bits 3 and 0 of ``reg_rdata`` and IDCODE bit 28 of
       the TAP's data register. The spare's ``RESET_B``, which moves from
       its tie to the core-domain reset, is the fifth end it lists.
     - the comparison log of the ECO stage in the run record of revision
       1.5.
   * - R34
     - A clause on order, which would also set ``LIMITED`` when the limited
       ``GAIN_MAX`` was used because the limited ``GAIN_MIN`` was above
       it, sets the bit for (100, 50), where nothing was limited. It also
       needs a 9-bit compare of 17 to 27 cells of XOR2, MUX2 or OAI21, of
       which an island holds one of each.
     - high
     - ``LIMITED`` is set only by a run in which a field above 256 was
       taken as 256 (Monsaraz-FSC Specification, section 4.2). The cells
       are counted by kind against the free spares in reach before
       mapping, about 22 cells, about 17 of them NAND2 or NOR2, of which an
       island holds 4.
     - bench case (100, 50), which must leave ``LIMITED`` at 0; the list
       of used spares by kind and island.
   * - R35
     - A tapped net that already drives 8 loads cannot be repaired in a
       change of metal alone. The first ECO layout of release 1.3 failed
       five fanout items and needed 8 added buffers.
     - high
     - The load count of each tap is read first. Only nets with 7 loads or
       fewer are tapped. Otherwise the signal is taken from a sibling leaf
       of the same buffer tree or a free inverted output, or existing loads
       move behind a spare buffer.
     - sign-off's electrical check on the ECO layout in every mode and
       corner.
   * - R36
     - A set formed from ``done`` and the live fields could take values
       that the run did not use. An SPI write of (300, 400) that lands on
       that edge would set ``LIMITED``, though the run used (0, 256).
     - medium
     - The set is formed in the limit cycle from the field values that
       load the target.
     - bench case that writes ``GAIN_LIMITS`` in the cycle after the limit
       cycle.
   * - R37
     - Mapping to the nearest free spare could put ``LIMITED`` on a
       pixel-clock flip-flop.
     - medium
     - Only core-clock spare flip-flops are candidates, and the reset pin
       goes to the core-domain reset alone.
     - the floorplan check's item on the used flip-flop's clock and reset.
   * - R38
     - An AOI21 or OAI21 used as a two-input gate needs an unused input
       tied to the other level, and the tie-low cells of an island already
       drive 7 or 8 inputs, so the new tie can exceed a tie cell's fanout.
     - low
     - The mapping counts tie loads and prefers uses that keep each
       input's tie level.
     - the floorplan check's tie item on the ECO layout; sign-off's
       electrical check.

6 Findings on Revision 2.0
==========================

Revision 2.0 (Monsaraz-FSC Specification, sections 8.8 and 10) is the
150 MHz speed grade of the chip, a full-mask revision with the function of
release 1.5. Its plan was reviewed against the requirements, the locked
limits of the new grade, the release 1.5 constraints, documents, run
records and testbench, and the kit's SRAM Liberty tables, with no build at
hand. The following table keeps the findings on its plan in the same form.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R39
     - The plan captured ``bp_ready`` on a falling ``clk_core`` edge 2.5
       core periods after the launch. The testbench changes ``bp_ready``
       2.0 ns after each ``bp_clk`` rise, so that edge, 3.33 ns after the
       next ``bp_clk`` rise at 6.666 ns and 4.17 ns at 8.333 ns, samples
       the ready of the following beat, and the ``ready`` runs lose beats
       at both periods. At the fast corner the later capture also turns
       about 2.2 ns of hold into -0.7 to -1.1 ns (-1.9 ns at 8.333 ns),
       which padding the input cannot repair, since a delay cell is 2.3
       times slower at the slow corner than at the fast one.
     - high
     - ``bp_ready`` stays registered on the ``clk_half`` edge that ends the
       ``bp_clk`` period it answers. Its registers run on ``clk_ready``,
       from a ready clock multiplexer whose functional input the layout
       delays by delay cells, about 2.1 ns at the slow corner and 0.9 to
       1.0 ns at the fast one, with their number chosen by the flow. Test
       mode takes the undelayed input, so that scan capture keeps its hold
       at the tester's budget. The registers are eight equal copies, each
       on the select of at most three kit multiplexers ahead of the port
       registers, whose clock comes one delay cell later. The forwarded
       clock's path is not shortened, because that would take from the
       setup of the bitplane outputs, which are timed against the
       ``bp_clk`` pin.
     - bench runs ``ready`` at 6.666 ns and at 8.333 ns; sign-off's timing
       of ``bp_ready`` in ``monsaraz150`` and ``monsaraz``, setup at the
       slow corner and hold at the fast one, and hold in ``shift``; the
       ready item of ``make check-clocks``.
   * - R40
     - The locked testbench was taken to hold the IDCODE 0x54D5_3001, so
       that 0x64D5_3001 would fail every IDCODE check at both periods.
     - none
     - Not a fault. The testbench takes ``ID_VALUE`` and ``IDCODE_VALUE``
       from the reference model's package, which is not locked and moves
       with the revision, and the locked files hold neither value. The
       package reads 0x4D53_4603 and 0x64D5_3001.
     - bench runs ``tap`` and ``resets`` reading 0x64D5_3001; ``make
       bsdl-check`` at version 0110.
   * - R41
     - Release 1.5 meets the error buffer's read with +1.010 ns at
       8.333 ns, so the path needs 7.32 ns and misses by 0.66 ns at
       6.666 ns. The release already clocks the SRAMs 0.15 to 0.45 ns
       ahead of the mean register arrival, which that slack includes, so
       the plan's early clock of at least 0.6 ns gains only 0.15 to
       0.45 ns and leaves the path at -0.2 to -0.5 ns. The plan's budget
       of 7.1 ns left out the 5% derates of the two clock branches, about
       0.2 ns, and the offset that the release already had.
     - high
     - The error buffer's clock pins are hung 1.10 ns (1.00 to 1.30 ns)
       ahead of the mean arrival at the registers that take its read
       data, at the slow corner, and the FIFO's read port 0.60 ns (0.45 to
       0.80 ns). The band buffers keep 0.30 ns (0.15 to 0.45 ns), and the
       FIFO's write port, which has no read data, takes 0.40 ns (0.15 to
       0.80 ns). Read-data hold at the fast corner rests on the
       error buffer's minimum access of 2.35 ns. The error buffer's inputs
       pay the offset: the scheduler's address and enable paths, which the
       plan took to have over 3 ns of room, keep about 0.24 ns at the slow
       corner, and the band buffers' inputs about 0.77 ns.
     - ``make check-clocks``, with one item for each SRAM and clock
       against its window, and ``make check-clocks-faults``, which plants
       an offset below its target and must fail that item alone;
       sign-off's setup at the slow corner and hold at the fast one in
       ``func`` and ``bist``.
   * - R42
     - Sign-off allows a bench twelve runs and gives every run the first
       clock's ``+period_ns`` from the design description. The bench
       already has twelve runs, so running them at both periods would
       need 24 and fail the design check, or drop tests at one period.
       The locked limits of the 150 MHz grade fix ``clk_core`` at
       6.666 ns, so a mode at 8.333 ns would break them, and the 120 MHz
       grade, which holds the requirements' own targets, would be judged
       only by the project's own scripts.
     - high
     - A second configuration for the 120 MHz grade,
       ``signoff/monsaraz.toml`` with the release limits and
       ``design.json``, beside ``signoff/monsaraz150.toml`` with its own
       limits and ``design150.json``, on the same sources and final
       database. Each mode takes its core period from ``CORE_PERIOD``,
       which each configuration sets.
     - ``make signoff`` on a clean checkout, which runs both
       configurations in full, one after the other.

The outcomes on the release 2.0 build (commit 2cd2052, Release 2.0
Sign-off Run) are as follows. For R39 the ``ready`` runs pass at both
periods, ``bp_ready`` has +0.233 ns of setup at slow and +1.270 ns of hold
at fast in the 150 MHz grade (+3.567 ns and +1.270 ns at 120 MHz), shift
holds it with +2.497 ns at slow, and the ready item of the clock check
reads 2.28 ns at slow. For R40 the ``tap`` and ``resets`` runs read
0x64D5_3001 at both periods and the BSDL check passes at version 0110. For
R41 the error buffer's clock stands 1.268 ns early at slow, its read keeps
+0.312 ns and its read-data hold at fast +1.70 ns, and every SRAM item of
the clock check passes while the planted offset fails its own. For R42
``make signoff`` ran both configurations in full, one after the other,
and each ended ``SIGNOFF OPEN`` with only the three-state pads' load open.
