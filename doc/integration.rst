.. ===========================================================================
.. integration.rst : integration notes for the chip team
.. ===========================================================================

==================================
Monsaraz-FSC Integration Notes
==================================

1 Design
========

``monsaraz`` is a pad-limited die of 2,160 x 2,160 um in IHP SG13G2. A ring
of 76 pads, 19 on each side, surrounds one flat core, ``fsc_core``, with ten
SRAM macros. Each signal and supply pad carries a 70 um bond pad against its
outer edge, and the seal ring lies in a 60 um allowance between the bond pads
and the die edge. The core runs from a 1.2 V supply and the pads from 3.3 V.
The function, the ports and the registers are given in Monsaraz-FSC
Specification and Monsaraz-FSC Ports and Registers, and the timing in
Monsaraz-FSC Timing Constraints. These notes cover what a team needs to place
the chip on a board or in a package and to test it.

The notes describe revision 2.0, the 150 MHz speed grade of the chip, a
full-mask revision with the function of revision 1.5 (Monsaraz-FSC
Specification, sections 8.8 and 10). One die carries both speed grades,
120 MHz and 150 MHz (section 5.1). Section 13 gives what an integration of
an earlier release must change for it, and section 14 what a revision made
in metal alone may change.

2 Deliverables
==============

The following table gives each deliverable, the make target that produces it
and where it is found. Results go to ``build/``, which is not part of the
repository.

===========================  ============================  ==================================================================================
Deliverable                  Target                        Result
===========================  ============================  ==================================================================================
GDS                          ``make views``                ``build/views/monsaraz.gds``
Final netlist                ``make views``                ``build/views/monsaraz.v``
LEF abstract                 ``make views``                ``build/views/monsaraz.lef``
SPEF per corner              ``make views``                ``build/views/monsaraz_slow.spef``, ``_typ``, ``_fast``
Liberty per corner, 150 MHz  ``make views``                ``build/views/monsaraz150_slow.lib``, ``_typ``, ``_fast``
Liberty per corner, 120 MHz  ``make views``                ``build/views/monsaraz_slow.lib``, ``_typ``, ``_fast``
SDC per mode, 150 MHz        ``make views``                ``build/views/monsaraz150_func.sdc``, ``_shift``, ``_bist``, ``_tap``, ``_extest``
SDC per mode, 120 MHz        ``make views``                ``build/views/monsaraz_func.sdc``, ``_shift``, ``_bist``, ``_tap``, ``_extest``
Scan chain definitions       ``make views``                ``build/views/monsaraz_scan_chains.txt``
Scan test sequence           none                          ``tests/cases/scan_test.seq``
Scan tester cycles           ``make views``                ``build/views/monsaraz_scan_test.seq``
TAP sequence for scan        none                          ``tests/cases/tap_scan.seq``
TAP sequence for BIST        none                          ``tests/cases/tap_bist.seq``
BSDL                         none                          ``doc/monsaraz.bsd``
Board test sequence          ``make board-test-sequence``  ``build/tests/board_test.seq``
SDF, slow and fast           ``make sdf``                  ``build/layout/5_final_slow.sdf``, ``_fast``
Pad list                     ``make pad-list``             section 3 of these notes (``doc/pad_list.rst``)
===========================  ============================  ==================================================================================

``make views`` runs the layout through to the final database and the GDS
first. ``make signoff`` rebuilds from a clean tree through ``gds`` and
``views``, runs the full sign-off of the 150 MHz grade and then that of the
120 MHz grade on the same final database, and then the project's own
checks, ``make check-views`` among them. Views are build results and are
not kept in the repository. A hand-off takes them from a ``make signoff``
of the released commit.

The deliverables of the layout come in two sets. The GDS, the netlist,
the LEF abstract, the SPEF and the SDF are written once and serve both
speed grades. The SDC of
each mode and the Liberty model of each corner are written once for each
grade, with the prefix of its sign-off configuration: ``monsaraz150`` for
the 150 MHz grade, with ``clk_core`` at 6.666 ns, and ``monsaraz`` for the
120 MHz grade, at 8.333 ns. The sign-off runs of the two grades write
their results to ``build/signoff/monsaraz150`` and
``build/signoff/monsaraz``, and ``make check-views`` reads the SDC and
Liberty of each grade against that grade's run (section 2.4).

The scan chain file lists each chain with its scan-in and scan-out pad and
length, then every register in shift order with its domain and clock edge.
The scan test sequence and the TAP sequences, and the tester cycles written
from them, are described in Monsaraz-FSC Test Sequences. ``make scan-sim``
and ``make netlist-bist-sim`` apply them to the final netlist, and
``make scan-sim-sdf`` and ``make netlist-bist-sim-sdf`` do the same with the
final layout's delays. ``make board-test-sim`` and ``make board-test-sim-sdf``
run the board test sequence of section 9 in the same way.

The RTL, the testbench, the reference model and the test cases in the
repository are those of revision 2.0, with the changes of revision 1.5 in
them. The layout flow builds revision 2.0 from them in full.
``signoff/monsaraz150.toml`` is the sign-off configuration of the 150 MHz
grade and ``signoff/monsaraz.toml`` that of the 120 MHz grade. The TAP
sequences read the IDCODE 0x64D5_3001. Earlier releases are rebuilt from
their own commits, release 1.5 with its ECO stage from commit 62bb7fa.

2.1 View Generation
-------------------

``flow/views.tcl`` writes every view from the final DEF, each step in a
session of its own, and keeps the session logs in ``build/views/sessions``.
Each text view carries a first line that names its generator. The following
table gives how each view is produced.

===========  ==============================================================================================
View         Production
===========  ==============================================================================================
GDS          copy of the merged GDS of ``make gds``, with bond pads, seal ring and fill
Netlist      written by OpenROAD from the DEF without the cells that have no signal pin (standard-cell
             and pad fillers, corner cells and supply pads). Bond pads stay, with no timing view.
LEF          OpenROAD abstract with every layer in use obstructed over the die, each port's pin moved to
             the opening of its bond pad (section 2.2)
SPEF         OpenROAD extraction with the kit's OpenRCX rules and the cut resistances of the technology
             LEF. Typical is the nominal extraction. Slow and fast are the same file with every
             capacitance scaled by 1.12 and 0.88 through the ``*C_UNIT`` line, resistance unchanged.
SDC          the mode's constraint file read on the final layout with the slow Liberty and SPEF and the
             tree taken as built, with ``CORE_PERIOD`` of the grade, every real clock propagated, then
             written back by the timer, for each grade
Liberty      timing model of the router, one session for each grade and corner with only that corner's
             Liberty and SPEF loaded, against the grade's ``func`` SDC without its ``set_driving_cell``
             lines, with a comment on the grade, its core period and the exceptions that it cannot carry
             (section 2.3)
===========  ==============================================================================================

The extraction and the capacitance scale are those of the sign-off run, so
the three SPEF files carry the parasitics that sign-off times. The router's
own extractor gives other figures and is not used for the views.

Because the timer writes the SDC, the shared constraint files, their Tcl
and the sign-off helper for port budgets appear as plain SDC commands, and
the files source nothing. Times are in ns and loads in pF. The board driver
(``sg13g2_buf_8``) is named without a library, so that each corner takes its
own view of it.

The views are timed as at sign-off, with on-chip variation analysis
(``set_operating_conditions -analysis_type on_chip_variation``) and with
recovery, removal and clock-gating checks enabled. The SDC files do not set
these.

2.2 LEF Abstract
----------------

The LEF abstract places every port where the package connects to it, on
the bond pad ``IO_BOND_<pad>`` of its pad. The following table gives the pin
geometry.

==============  ==========================================================================
Item            Value
==============  ==========================================================================
Layer           ``TopMetal2``, the top metal of ``bondpad_70x70``
Shape           the passivation opening of the bond pad, 65.725 um square, 2.135 um inside
                the bond pad's edges on two sides and 2.14 um on the other two
Signal port     one pin shape, on the bond pad of its pad
Supply port     one pin shape (one ``PORT``) on each bond pad of the net, four each for
                ``VDD``, ``VSS``, ``IOVDD`` and ``IOVSS``
Obstruction     ``Metal1`` to ``TopMetal2`` from 60 um to 2,100 um on both axes, the die less
                its seal ring allowance, pin shapes included
==============  ==========================================================================

The shape is the ``Passiv`` opening of the kit's bond pad layout, since the
bond pad's LEF draws only the full 70 um square. The layout database, its
DEF and the GDS keep each signal port on the pad cell's pin strip on
``Metal5``, because the router takes one pin for each port. The pins are
moved in the view session's own copy of the database after the netlist and
the SPEF are written, so that no other view sees the change. On the release
1.0 layout, the 76 pin shapes of the abstract matched the 76 passivation
openings of the merged GDS exactly.

2.3 Liberty Models
------------------

Each Liberty model is written with one corner loaded, so that its arcs
take only that corner's cells and parasitics. The board driver is left out
of the model's constraints, since it would be counted into every arc from
an input. The models keep the clock uncertainty and the derates of
``func``, so the next level should not derate them again. The supplies
appear only as ``pg_pin`` groups.

A Liberty model cannot carry a path exception given with ``-through`` or
``-to``, and the model writer leaves such exceptions out. None of the five
mode SDCs holds a ``-through`` exception. The two in the constraint sources,
on ``rst_n`` and ``CTRL.PIX_RESET`` through the test bypass of the reset
synchronizers, belong to the layout's own constraint mode and are handed
off in no SDC. The following table gives the exceptions of ``func`` that
touch a port and how each model treats them. Every bound in it ignores
clock latency. The other exceptions of ``func`` bound paths between
internal registers, which a model does not contain.

=========================================  ===============================  ==================================================
Exception in the ``func`` SDC              Ports                            In the Liberty models
=========================================  ===============================  ==================================================
``set_max_delay 10``, to the port          ``spi_miso``                     left out
``set_false_path -hold``, to the port      ``spi_miso``                     left out
``set_max_delay 4``, from the ports        ``spi_cs_n spi_mosi spi_sck``    setup arcs to ``clk_core`` only
``set_max_delay 6.4`` (150 MHz) or ``8``   ``rst_n``                        setup arcs to ``clk_core`` and ``vid_clk`` only
(120 MHz), from the port
``set_max_delay 10``, from the port        ``trst_n``                       setup arcs to ``tck`` only
``set_false_path -hold``, from the ports   ``rst_n trst_n spi_cs_n``        carried, no hold arcs
                                           ``spi_mosi spi_sck``
=========================================  ===============================  ==================================================

On the release 1.0 layout, the slow model came out the same with the two
``spi_miso`` exceptions removed from its SDC, and with the exceptions from
the ports removed it only gained hold arcs on those ports.

``spi_miso`` keeps its clock-to-output arcs from ``clk_core``. They are
measured from the clock pin and include the insertion delay of the
``clk_core`` tree, which the 10 ns bound leaves out, so a bound applied to
them is pessimistic by that delay. Their early arcs also invite a hold check
that the SDC does not ask for. The bounds on the inputs are not in the
models at all: a setup arc against the capturing clock checks synchronous
capture, not the length of the path from the pin. These paths are timed with
the stand-alone SDC of the grade's mode, ``monsaraz150_func.sdc`` or
``monsaraz_func.sdc``, on the view netlist with the SPEF and the kit's
Liberty of the corner, as the read-back check does. Each model names its
grade, its core period and these exceptions in a comment under its
generator line.

2.4 Read-Back Check
-------------------

``make check-views`` (``scripts/check_views.py``) reads the view netlist,
the SPEF of a corner and the SDC of a mode into OpenSTA, with the kit's
Liberty of that corner, in one session for each grade and mode at the slow
and the fast corner. It compares the WNS of setup and hold with the
figures of that mode and corner in the grade's own sign-off run
(``build/signoff/monsaraz150`` or ``build/signoff/monsaraz``), and TNS and
every endpoint's slack with the run's table of endpoints. The check fails
if any of the following holds:

* a WNS or an endpoint's slack differs by more than 20 ps
* a TNS differs by more than 20 ps for each failing endpoint
* an endpoint is timed on one side only
* the timer warns while reading the views, or a file cannot be read
* the view netlist differs from the final netlist of either sign-off run
* a clock of a view SDC differs in period or waveform from the clock that
  the grade's sign-off run timed the mode with
* the LEF, the six Liberty models and the netlist differ in signal ports
  or directions
* a LEF pin shape lies off the bond pad of its own port or on a layer other
  than the bond pad's top metal, or a bond pad of a port carries other than
  exactly one shape (bond pads and their nets are taken from the sign-off
  run's final DEF)
* a Liberty model lacks the comment that names the ``-through`` exceptions
  of the modes and the exceptions of ``func`` of section 2.3
* an SDC holds a command or query outside plain SDC, a Tcl variable, or a
  library on the driving cell

A WNS alone does not show a faulty view. With the typical SPEF given as
the slow one, slow WNS moved by 15 ps while 8,481 setup endpoints moved by
more than 20 ps, and an SDC without the TAP clock and its ports left WNS
unchanged and 41 setup endpoints untimed. The check failed on both.

The following table gives the slack of the views of release 1.2 in the
release run (``runs/signoff_release_1_2.rst``), against that run's sign-off
slack on the same DEF. Every endpoint agreed to within 0.1 ps.

======  ======  ================  ================  ================
Mode    Corner  Setup WNS (ns)    Hold WNS (ns)     Endpoints timed
======  ======  ================  ================  ================
func    slow    0.852             0.198             13,247 / 13,067
func    fast    2.871             0.076             13,247 / 13,067
shift   slow    1.072             0.198             17,631 / 17,500
shift   fast    6.063             0.076             17,631 / 17,500
bist    slow    0.852             0.198             13,244 / 13,064
bist    fast    2.871             0.076             13,244 / 13,064
tap     slow    0.852             0.198             13,236 / 13,056
tap     fast    2.871             0.076             13,236 / 13,056
extest  slow    0.852             0.198             13,233 / 13,022
extest  fast    2.871             0.076             13,233 / 13,022
======  ======  ================  ================  ================

TNS was 0 in every case. The endpoints are given for setup and hold. The
timing arcs of the Liberty models and the obstructions of the LEF abstract
are not compared with the layout. The check failed on the release 1.0 LEF,
whose pins lie on the pad-pin strips on ``Metal5``, on copies of the LEF
with two signal pins swapped, a pin moved off its bond pad or one ``VDD``
shape removed, and on a model whose comment left out one exception.

3 Pad List
==========

The pads are ``sg13g2`` I/O cells of 80 x 180 um on a pitch of 81 um. Each
side holds 19 of them between two 180 um ``sg13g2_Corner`` cells, with an I/O
filler in each of its 20 gaps. Every signal and supply pad carries the kit's
bond pad ``bondpad_70x70`` (instance ``IO_BOND_<pad>``), centred on the pad
and against its outer edge, and the seal ring lies in a 60 um allowance
outside the bond pads. The die size follows from the ring:

    die = 2 x 60 + 2 x 70 + 2 x 180 + 19 x 80 + 20 x 1 = 2,160 um

The bond pads stand on the pad pitch of 81 um, 11 um apart, and the
passivation opening of each is 65.73 um square, 2.135 um inside its edge. The
seal ring reaches 36.4 um in from the die edge, so the openings keep 25.7 um
from it, against the kit's least distance of 25 um.
Coordinates are in um from the southwest corner of the die, so every pad
centre lies 220 um and every bond pad centre 95 um from its die edge.

Position 1 is the southernmost pad on the west and east sides and the
westernmost pad on the north and south sides. The pad number counts the 76
pads counterclockwise, seen from above, from the west end of the south side:
1 to 19 on the south side from west to east, 20 to 38 on the east side from
south to north, 39 to 57 on the north side from east to west and 58 to 76 on
the west side from north to south. The BSDL file names every pin by its pad
number. Each side has one core supply
and one core ground pad. The four pad supply and four pad ground pads sit on
the west, north and east sides, and the ring joins them by abutment, so the
six output pads of the south side draw their current through the neighbouring
sides.

In the tables, the domain "pad ring" stands for IOVDD and IOVSS at 3.3 V and
"core" for VDD and VSS at 1.2 V. Every signal pad also takes VDD and VSS for
its level shifter on the core side. The cells column gives the pin's cells in
the boundary-scan register, by number and kind (Monsaraz-FSC Ports and
Registers, section 7.3). The mode columns follow the modes of Monsaraz-FSC
Specification, section 2.3. "as func" means that the pin keeps its functional
use. A capture input is set by a scan pattern for its capture cycle, and a
capture output follows scanned registers and may be strobed after capture. An
input marked "any level" is ignored by the chip but must still be driven, and
an output marked "undefined" toggles without meaning. In the extest column,
"captured" marks an input whose level its cell captures, and "update stage"
an output that its cell drives. The tables are written by
``scripts/pad_list.py`` from the final layout (``make pad-list``), which
fails if the pads of the layout stand in another order than the pad and cell
table ``rtl/boundary_scan.csv`` gives.

.. include:: pad_list.rst

4 Supplies and Power-Up
=======================

4.1 Supplies
------------

The following table gives the two supply pairs of the chip.

=========  =======  ==============  ============================================  ===============================================
Net        Nominal  Timed range     Pads                                          Supplies
=========  =======  ==============  ============================================  ===============================================
``VDD``    1.2 V    1.08 to 1.32 V  ``pad_vdd_w``, ``_n``, ``_e``, ``_s``         core logic, SRAM macros, core side of every pad
``VSS``    0 V      --              ``pad_vss_w``, ``_n``, ``_e``, ``_s``         core ground
``IOVDD``  3.3 V    3.0 to 3.6 V    ``pad_iovdd_w0``, ``_w1``, ``_n0``, ``_e0``   pad drivers and receivers
``IOVSS``  0 V      --              ``pad_iovss_w0``, ``_n0``, ``_n1``, ``_e0``   pad ground
=========  =======  ==============  ============================================  ===============================================

The chip is timed at three corners: slow at 1.08 V, 3.0 V and 125 C, typical
at 1.20 V, 3.3 V and 25 C, and fast at 1.32 V, 3.6 V and -40 C. The SRAM
macros take both their periphery supply (``VDD!``) and their array supply
(``VDDARRAY!``) from ``VDD``, so there is no separate memory supply.

4.2 Core Supply Pads and Straps
-------------------------------

Each side carries one ``VDD`` pad and one ``VSS`` pad. Each of these eight
pads is joined to the core ring by a strap of its own, 24 um wide, which runs
straight from the pad to the ring segment of its net. A ``VDD`` strap leaves
the pad on its TopMetal2 pin, and a ``VSS`` strap leaves the pad's ``VSS``
band on TopMetal1. Where a strap has to pass the other net's ring segment on
its own layer, it changes to the other top metal 9 um ahead of that segment
and keeps 3 um from it. The core ring, two 10 um rings 5 um apart on
TopMetal1 and TopMetal2, feeds the stripes and rails of the core grid
(Monsaraz-FSC Floorplan, section 4). The grid is designed, and its drop
analysed at sign-off, with current entering at all eight pads, so every core
supply pad must be bonded.

``IOVDD`` and ``IOVSS`` run around the ring through the pad cells, fillers and
corners by abutment and have no connection to the core grid. Every pad supply
pad must be bonded as well, because the south side has none and takes its pad
current from the other three.

4.3 Power-Up
------------

The kit's pad documentation (the ``sg13g2_io`` library notes, Liberty and
netlists) specifies no order for ``VDD`` and ``IOVDD``, no ramp rate and no
state of the pads while one supply is within range and the other is not. This
revision therefore specifies none either. The following holds as far as the
design itself can say:

- The chip has no power-on reset and no supply monitor. Its state is unknown
  until ``rst_n`` has been held low with both supplies within range and
  ``clk_core`` running, as given in section 5.2.

- Every output, ``spi_miso`` and ``tdo`` included, must be taken as undefined
  while either supply is out of range. A board that needs a defined level on
  an output during power-up provides it outside the chip.

- Each input pad clamps to ``IOVDD`` and ``IOVSS`` through its protection
  diodes, so an input driven high while ``IOVDD`` is off feeds current into
  ``IOVDD``. The current that the pads tolerate is not specified.

- The pad cells have no pull resistors. Every input must be driven or tied at
  all times, and ``test_mode`` and ``scan_en`` are tied low on a board that
  does not run scan.

5 Clocks and Reset
==================

5.1 Clocks
----------

The chip is offered in two speed grades, which differ only in the
frequency of ``clk_core`` and of the forwarded ``bp_clk``. Both are the
same die, signed off on the same layout (Monsaraz-FSC Specification,
section 10.1). Which grade a die is tested to is decided outside the chip,
and neither the IDCODE nor ``ID`` tells the grades apart. A die runs at up
to the core clock of its grade.

The board supplies three clocks, which are asynchronous to each other, and
receives the forwarded bitplane clock. The following table gives them with
the SPI clock, which the chip oversamples.

==============  =======================  ======================  ================================================================
Pin             120 MHz grade            150 MHz grade           Use
==============  =======================  ======================  ================================================================
``clk_core``    120 MHz, 8.333 ns        150 MHz, 6.666 ns       core, SRAMs, MBIST, SPI oversampling; both edges used
``vid_clk``     37.125 MHz at most       37.125 MHz at most      video capture and the FIFO write side
``tck``         10 MHz at most           10 MHz at most          TAP; ``tdo`` changes on the falling edge
``spi_sck``     10 MHz at most           10 MHz at most          sampled by ``clk_core``, not a clock inside the chip
``bp_clk``      60 MHz, 16.666 ns,       75 MHz, 13.332 ns,      ``clk_core`` divided by 2, low while the output side is in reset
                output                   output
==============  =======================  ======================  ================================================================

Every clock is timed with a 50% duty cycle. ``clk_core`` and ``tck`` use both
edges, so a duty-cycle error of the board clock comes out of the half-cycle
paths, and the constraints allow for it only within the clock uncertainty of
0.25 ns for setup and 0.05 ns for hold, which also has to cover the jitter of
the board clock.

A slower ``vid_clk`` only adds margin. ``clk_core`` must not fall much below
120 MHz while full-size video runs, in either grade. The bitplane port
drains a line of 960 pixels in 1,444 ``bp_clk`` cycles, which is 2,888
``clk_core`` cycles, and such lines arrive as often as every 25.89 us at
37.125 MHz (Monsaraz-FSC Specification, section 7.1). Below about 111.6 MHz
the port therefore falls behind on every line, and the input FIFO overflows.

5.2 Reset Sequence
------------------

The chip has no power-on reset, so the board must hold ``rst_n`` low until the
supplies and ``clk_core`` are stable. The reset synchronizers release only on
clock edges, so ``clk_core`` must run when ``rst_n`` rises, and ``vid_clk``
must run before the video port is used. The sequence is as follows:

1. Hold ``rst_n`` and ``trst_n`` low, ``test_mode`` and ``scan_en`` low, and
   ``spi_cs_n`` high while ``VDD`` and ``IOVDD`` ramp.

2. Start ``clk_core`` and, if video is present, ``vid_clk``. Keep ``rst_n``
   low for at least 10 ``clk_core`` cycles after both supplies are stable.

3. Release ``rst_n``. The SPI port and the registers are usable after 3
   ``clk_core`` cycles, the video port after 3 ``vid_clk`` cycles, and the
   bitplane port after 3 ``bp_clk`` cycles (Monsaraz-FSC Ports and
   Registers, section 8). ``spi_cs_n`` must be seen high before the first
   transaction.

4. Release ``trst_n`` with ``tms`` high.

5. Write ``CTRL``, ``GAIN_LIMITS`` and ``SMOOTH`` over SPI if their reset
   values do not suit.

6. Start the video. The chip waits for a rising edge of ``vid_vsync`` and
   outputs lines from the first frame on. The gain is 0 after reset and the
   first frame start finds no statistics, so the first frame is decomposed
   without white and the gain follows from the second frame on.

``rst_n`` is asserted asynchronously and released through synchronizers.
``CTRL.PIX_RESET`` resets the video side alone, for instance while the video
source changes its timing. Lines that are complete at that time still leave
the chip. A board that does not use the TAP ties ``trst_n`` low, which holds
the TAP in Test-Logic-Reset with ``tdo`` at high impedance.

6 Board Timing
==============

6.1 Drive and Load
------------------

Every output is timed into a board load of 10 pF, and every input with the
slope of a strong driver (``sg13g2_buf_8``). A board that loads an output with
more than 10 pF, or drives an input more slowly, leaves the timed conditions.
The two-state outputs use ``sg13g2_IOPadOut16mA``, which the kit characterizes
up to 15 pF.

The bond pad takes no part of the 10 pF board load. The 10 pF lies beyond
the bond pad, on the package side of the bond wire, and the bond pad adds its
own 0.101 pF to substrate on the die side (Monsaraz-FSC Floorplan, section
1.1). An output pad therefore drives 10.101 pF plus its own pin
capacitance, and every mode's constraints, which sign-off and the layout
flow read alike, time every output that way. An input presents the bond pad and the pad
cell's input (0.22 pF) to the board's driver, 0.32 pF in all, which a 50 ohm
driver meets in about 16 ps. The input budgets count from the edge at the
pin.

The two three-state pins, ``spi_miso`` and ``tdo``, use
``sg13g2_IOPadTriOut16mA``, which the kit characterizes only up to 10 pF of
total load. The cell's own pad capacitance is 0.25 pF, so with the bond pad
and the 10 pF board load the pin sees 10.35 pF, beyond the characterized
range, and its delays at that load are extrapolated. A board that keeps the
load on these two pins at 9.65 pF or less stays within the range.
``spi_miso`` is driven only while
``spi_cs_n`` is low, and ``tdo`` only in Shift-IR and Shift-DR. A board that
needs a defined level on either line while it floats holds it with its own
resistor.

6.2 Port Budgets
----------------

The following table gives the budget of each synchronous interface in
operation, counted at the pins. The binding figures are those of
Monsaraz-FSC Timing Constraints, section 4.1.

==========================================  =================  =======================================================
Ports                                       Reference          Requirement on the board
==========================================  =================  =======================================================
``vid_de vid_hsync vid_vsync vid_data``     ``vid_clk`` rise   change only from 2.0 ns to 12.0 ns after the edge
``bp_ready``                                ``bp_clk`` rise    change only from 0 ns to 8.0 ns after the edge
``bp_data bp_valid``                        ``bp_clk`` rise    receiver needs 7.5 ns of setup and 0 ns of hold
``tms tdi``                                 ``tck`` rise       change only up to 40 ns (40% of ``tck``) after the edge
``tdo``                                     ``tck`` rise       receiver needs 35 ns (35% of ``tck``) of setup
==========================================  =================  =======================================================

The chip changes ``bp_data`` and ``bp_valid`` a quarter ``bp_clk`` period
(4.17 ns in the 120 MHz grade, 3.33 ns in the 150 MHz grade) after each
rising edge of ``bp_clk``, so the beat is centred in the receiver's window
when the three traces are matched in length. The budgets of the table are
the same in both grades, so in the 150 MHz grade the display driver answers
with ``bp_ready`` within the same 8.0 ns of a ``bp_clk`` period of
13.332 ns. ``bp_clk`` is a forwarded clock and stays low while the output
side is in reset. The inputs ``rst_n``, ``trst_n``, ``test_mode`` and
``scan_en`` have no budget against a clock in operation. ``trst_n`` is
released while ``tms`` is high, and ``test_mode`` and ``scan_en`` are held
low.

6.3 SPI Port
------------

The SPI port is a slave in mode 0 with transactions of 40 bits, most
significant bit first (Monsaraz-FSC Ports and Registers, section 5). It has
no budget against a clock, because ``clk_core`` oversamples it. The master
must meet the times of the following table.

===================================================  ==============================
Time                                                 Requirement
===================================================  ==============================
``spi_sck`` high, ``spi_sck`` low                    at least 50 ns each
``spi_cs_n`` fall to the first ``spi_sck`` rise      at least 50 ns
last ``spi_sck`` rise to ``spi_cs_n`` rise           at least 50 ns
``spi_cs_n`` high between transactions               at least 100 ns
``spi_sck`` fall to ``spi_miso`` valid               at most 40 ns
``spi_cs_n`` fall to ``spi_miso`` driven             at most 25 ns plus pad delays
``spi_cs_n`` rise to ``spi_miso`` at high impedance  at most 25 ns plus pad delays
===================================================  ==============================

With ``spi_sck`` at 10 MHz the master samples ``spi_miso`` 50 ns after the
falling edge, 10 ns after it is valid. The register ``ID`` at address 0x00
reads 0x4D53_4603 and identifies the chip over SPI. Its low byte is the
revision of the register set, 0x03 since revision 1.5, 0x02 in revisions
1.3 and 1.4 and 0x01 in release 1.2 (Monsaraz-FSC Ports and Registers,
section 6.2).

6.4 Test Access Port
--------------------

The TAP follows IEEE 1149.1 for its state machine, BYPASS, IDCODE, EXTEST
and SAMPLE/PRELOAD. Its instruction register is 4 bits long, captures 0001
and holds IDCODE after a TAP reset. The following table gives the
instructions.

==========  ====================  ========  =====================================================
Code        Instruction           DR bits   Use
==========  ====================  ========  =====================================================
0000        ``EXTEST``            55        board test, pins driven from the boundary-scan register
0001        ``IDCODE``            32        identification, 0x64D5_3001
0010        ``SAMPLE/PRELOAD``    55        boundary-scan register, pins functional
1000        ``MBIST_CTRL``        1         start level of the memory BIST
1001        ``MBIST_STATUS``      12        [0] done, [1] ready, [11:2] fail per macro
others      ``BYPASS``            1         bypass, captures 0
==========  ====================  ========  =====================================================

The following table gives the fields of the IDCODE.

=========  ======================  ========
Bits       Field                   Value
=========  ======================  ========
[31:28]    version                 0x6
[27:12]    part number             0x4D53
[11:1]     manufacturer            0x000
[0]        fixed by the standard   1
=========  ======================  ========

Version 0x6 is new in revision 2.0 and is the same in both speed grades. It
tells this chip from revision 1.5, which read 0x54D5_3001, from revision
1.4, which read 0x44D5_3001, from release 1.3, which read 0x34D5_3001, from
release 1.2, which read 0x24D5_3001, and from releases 1.0 and 1.1, which
read 0x14D5_3001 and had no boundary-scan register. Each revision sets its
own version, one made in metal alone by the revision-tie group (section 14).
The manufacturer field is not an assigned JEDEC code. It is a placeholder
until a code is assigned, so board software must not identify the chip by
that field. The use of the boundary-scan register on a board is given in
section 9.

7 Scan Test
===========

7.1 Test Pins
-------------

Scan uses two dedicated pins and shares sixteen functional ones, as the
following table gives.

==================  ==============================================================
Pins                Use in scan test
==================  ==============================================================
``test_mode``       1 throughout the test
``scan_en``         1 to shift, 0 to capture
``vid_data[7:0]``   scan-in of chains 0 to 7
``bp_data[7:0]``    scan-out of chains 0 to 7, through a multiplexer at the top
``clk_core``        core chains and the divided clocks
``vid_clk``         pixel chains, pulsed with ``clk_core``
``rst_n``           direct reset of every scanned register, held high to shift
==================  ==============================================================

With ``test_mode`` at 1 both divided clocks are replaced by ``clk_core``, the
reset synchronizers are bypassed so that ``rst_n`` drives the resets
directly, and ``CTRL.PIX_RESET`` no longer resets the pixel domain. The clock
gates pass the clock while ``scan_en`` is 1.

7.2 Chains
----------

There are eight chains, balanced to within 2% of each other. Every chain
starts with registers of the pixel domain, crosses into the core domain once
through a lockup latch (``sg13g2_dllrq_1``), and ends on an ordinary core
register. The TAP registers are not scanned. The chains also hold the spare
flip-flops of the spare-cell islands (Monsaraz-FSC Specification, section
9.2). They have no function in revision 2.0. Their data input is tied low
and their reset high, so they capture 0 in every capture cycle. The chains,
their order and their lengths are those of the revision 2.0 layout. The SRAM
macros are not on the chains, and their read data registers capture unknown
values unless the patterns model the macros, so pattern generation must
treat the macro outputs as unknown. The scan chain file of section 2 gives
the order of every chain.

7.3 Procedure
-------------

Both clock pads are pulsed together from one tester source at 25 MHz (40 ns).
Inputs change between 4 ns and 10 ns after the rising edge, and the scan
outputs are strobed in the last 10 ns before the next rising edge
(Monsaraz-FSC Timing Constraints, section 4.2). A pattern is applied as
follows:

1. Run the TAP sequence for scan, which resets the TAP, reads the IDCODE
   (0x64D5_3001) and leaves the TAP in Test-Logic-Reset with ``tdo`` at high
   impedance. Hold ``test_mode`` at 1 and ``rst_n`` high.

2. With ``scan_en`` at 1, shift the longest chain's length in clock pulses,
   driving ``vid_data[7:0]`` and strobing ``bp_data[7:0]``.

3. With ``scan_en`` at 0, apply the capture pulse on both clocks.

4. Shift the response out while the next pattern is shifted in.

One load takes as many 40 ns cycles as the longest chain has registers, as
given in the scan chain file. Test patterns are not part of this delivery.
The scan test sequence writes this procedure out cycle by cycle, with the
cycle timing of the shift-mode constraints (Monsaraz-FSC Test Sequences,
section 4), and the gate-level scan runs apply that sequence as it stands.

8 Memory BIST
=============

The memory BIST runs in the functional configuration, with ``test_mode`` and
``scan_en`` at 0, ``clk_core`` at up to the core clock of the die's grade
and ``tck`` at up to 10 MHz. A march takes 5,127 core cycles, 42.7 us at
120 MHz and 34.2 us at 150 MHz (Monsaraz-FSC Specification, section 7.4).
The TAP sequence for BIST holds the following steps, with every data
register shifted least significant bit first:

1. Release ``rst_n`` and reset the TAP, with ``trst_n`` low or five ``tck``
   cycles with ``tms`` high. The sequence then reads the IDCODE
   (0x64D5_3001).

2. Load instruction 1001 (``MBIST_STATUS``) and shift 12 bits. The status must
   read 0x002, ``ready`` set and ``done`` clear.

3. Load instruction 1000 (``MBIST_CTRL``), shift a 0 through Update-DR and
   then a 1. The march starts at the change from 0 to 1.

4. Wait in Run-Test/Idle, for example 500 ``tck`` cycles at 10 MHz with
   ``clk_core`` at 120 MHz or faster, or poll ``MBIST_STATUS`` until
   ``done`` is 1.

5. Load instruction 1001 and shift 12 bits. A pass reads 0x003. A fail bit
   set in bits 11 to 2 names the failing macro: the input FIFO, the error
   buffer, then the band buffers red 0, red 1, green 0, green 1, blue 0,
   blue 1, white 0 and white 1. Monsaraz-FSC Test Sequences, section 5.2,
   gives the expected status for a good die and for each failing macro.

6. Apply ``rst_n`` before returning to operation, because the video path is
   undefined while a march runs.

The sign-off checks time this configuration as mode ``bist``, with the macros
on their BIST ports, in both grades. The gate-level BIST runs of ``make
signoff`` apply the sequence to the final netlist with ``clk_core`` at
6.666 ns and at 8.333 ns, untimed and with the slow and fast delays of the
layout.

9 Boundary Scan
===============

9.1 BSDL File
-------------

The TAP and the boundary-scan register are described for board test tools in
the BSDL file ``doc/monsaraz.bsd`` (entity ``monsaraz``, package
``STD_1149_1_2001``). ``scripts/bsdl_gen.py`` writes it from the pad and cell
table ``rtl/boundary_scan.csv`` and from the instruction codes and IDCODE of
the TAP's RTL, and the file is kept in the repository. The generator reads
the version from the revision-tie group of the TAP's RTL, from which cell
of each pair drives the bit. The file of revision 2.0 gives version 0110,
where that of revision 1.5 gave 0101, that of revision 1.4 0100, that of
release 1.3 0011 and that of release 1.2 0010. ``make bsdl-check`` fails if the
committed file differs from what they give, if GHDL cannot analyse it as
VHDL, or if its contents read back differ from the table. Its pin names are
the pad numbers of section 3, and the supplies are linkage pins. The following table gives what a board test tool takes from it.

=======================  =================================================================
Item                     Value
=======================  =================================================================
Compliance pattern       ``test_mode`` at 0
``tck``                  up to 10 MHz, may stop high or low
``trst_n``               TAP reset, active low
Instruction register     4 bits, captures 0001
Boundary-scan register   55 cells, cell 0 next to ``tdo``, ``tdi`` entering cell 54
Public instructions      ``EXTEST`` 0000, ``SAMPLE`` and ``PRELOAD`` 0010, ``IDCODE`` 0001,
                         ``BYPASS`` 1111 and every unused code
Private instructions     ``MBIST_CTRL`` 1000, ``MBIST_STATUS`` 1001
IDCODE                   0x64D5_3001
=======================  =================================================================

The following table gives the cells of each kind of pin as the BSDL file
describes them.

==============================  ============  ==========================================================
Pins                            Cells         BSDL cell and function
==============================  ============  ==========================================================
``clk_core``, ``vid_clk``       0, 35         ``BC_4``, ``observe_only``
every other input               33 cells      ``BC_4``, ``input``
``bp_clk bp_valid bp_data``     18 cells      ``BC_1``, ``output2``, safe value X
``spi_miso``                    53            ``BC_1``, ``output3``, control cell 54, high impedance at 0
``spi_miso`` enable             54            ``BC_1``, ``control``, safe value 0
==============================  ============  ==========================================================

The TAP pins and ``test_mode`` have no cell, and ``tdo`` stays the TAP's
output in every instruction. Section 3 gives the cells of every pin, and
Monsaraz-FSC Ports and Registers, section 7.3, what each kind of cell does.

9.2 Board Test Procedure
------------------------

A board tester uses the register in the following order:

1. Hold ``test_mode`` at 0 and reset the TAP, with ``trst_n`` low or five
   ``tck`` cycles with ``tms`` high.

2. Load ``SAMPLE/PRELOAD`` and shift the first pattern into the register, so
   that the update stages hold defined values before the pins follow them.

3. Load ``EXTEST``. The outputs take the values of the update stages at the
   falling edge of ``tck`` in Update-IR. Each Update-DR drives the next
   pattern at the falling edge of ``tck``, and each Capture-DR captures the
   inputs at the rising edge that leaves it.

4. Leave ``EXTEST`` by a TAP reset, then assert ``rst_n``, and only then use
   the bitplane or SPI port again.

The order of step 4 is binding. The core keeps running in ``EXTEST`` and
reads the pins that the board drives, so both ports are in an undefined
state when ``EXTEST`` ends, and a TAP reset can cut a ``bp_clk`` pulse short
(Monsaraz-FSC Ports and Registers, section 7.4). The first access after
``rst_n`` ends works as after any chip reset. A core reset within
``EXTEST`` leaves the pins driven by the update stages.

``spi_miso`` is driven while cell 54 holds 1 and is at high impedance while
it holds 0, whatever ``spi_cs_n`` does. While ``test_mode`` is 1 the pins
keep their function whatever instruction the TAP holds, so a board that
holds ``test_mode`` high cannot test through the register.

``SAMPLE/PRELOAD`` leaves every pin functional. Its capture of live pins is
asynchronous to ``tck``, so a pin that changes within a setup time of the
Capture-DR edge can be captured at either value. A board test that compares
samples holds the pins steady around Capture-DR, and a sample of a running
``clk_core`` or ``vid_clk`` reads either level.

In ``EXTEST`` every signal pin is timed against ``tck`` with the budgets of
the TAP pins in section 6.2. The board changes an input up to 40 ns after a
rising edge of ``tck``, and the outputs, which change after the falling edge,
give the board's receiver 35 ns of setup before the next rising edge.

9.3 Board Test Runs
-------------------

``scripts/board_test.py`` writes a board test sequence from the BSDL file
alone, and ``scripts/board_test_sim.py`` runs it on a netlist (Monsaraz-FSC
Test Sequences, section 6). The sequence checks the IDCODE, BYPASS, the
length of the register, walking and alternating patterns on every output and
on the ``spi_miso`` enable, the same patterns captured from every input, and
the return of the pins to their function at Update-IR and at a TAP reset.
``make board-test-sim`` runs it on the final netlist untimed, and
``make board-test-sim-sdf`` with the slow and the fast SDF of the layout.
Both belong to the project's own checks of ``make signoff``.

10 Process Monitor Keep-Out
===========================

A square of 300 x 300 um at the southeast corner of the core is kept free for
a process monitor. The following table gives its place in core and in die
coordinates. The die coordinates are those of its blockages in the final DEF.

==================  ==================  ================
Coordinates         x (um)              y (um)
==================  ==================  ================
core                1,150 to 1,450      0 to 300
die                 1,505.2 to 1,805.2  355.32 to 655.32
==================  ==================  ================

The area holds no standard cell, macro or row, and routing blockages on
Metal1 to Metal5 keep every signal wire out of it. Only the TopMetal1 and
TopMetal2 stripes of the power grid cross it, and the GDS step places no fill
inside it. The monitor itself is not part of this design. Its cell, its
supply connection and its access are left to chip integration, and all 76
pads are in use, so the monitor has no pad of its own.

11 Rebuilding the Views
=======================

Every view is rebuilt from a checkout with the tools named in
``tools/README.rst`` and the kit under ``$PDK_ROOT``. The following table
gives the commands.

===============================  ============================================================================
Command                          Rebuilds
===============================  ============================================================================
``make views``                   every stage whose inputs changed, the GDS with seal ring and fill, and the
                                 views of section 2 in ``build/views``
``make signoff``                 everything from a clean tree through ``gds`` and ``views``, then the
                                 sign-off checks of both grades and the project's own checks
``make pad-list``                ``doc/pad_list.rst``, the tables of section 3, from the final DEF
``python3 scripts/bsdl_gen.py``  ``doc/monsaraz.bsd``, the BSDL file of section 9, from the pad and cell
                                 table, the TAP's RTL and its revision-tie group, which is given with
                                 ``--revision rtl/tap_revision.sv``
===============================  ============================================================================

The pad list is written from the same final DEF as the views and is kept in
the repository, so it must be rebuilt and committed whenever the pad ring
changes. Its first lines name the DEF that it was made from.
The BSDL file is kept in the repository as well and must be rewritten and
committed whenever the pad and cell table or the TAP's instructions change.
``make bsdl-check`` fails until it is. The revision-tie group is one of
its sources, so a change of a version bit also asks for a new file.

12 Known Gaps
=============

This revision has the following limits, which the chip team must allow for:

- The manufacturer field of the IDCODE (0x000) is a placeholder until a JEDEC
  code is assigned.

- ``spi_miso`` and ``tdo`` see 10.35 pF at a 10 pF board load, beyond the
  10 pF to which the kit characterizes its three-state pads (section 6.1).

- The Liberty views of the output pads limit the pad pin to about 2.1 pF at
  the slow corner, far below the 10 pF board load, while their delay tables
  reach 10 pF or 15 pF. Sign-off times these pins from the tables and waives
  that limit.

- The kit specifies no power-up order for ``VDD`` and ``IOVDD`` and no pad
  state while one of them is off (section 4.3).

- The kit gives one extraction rule set, so the slow and fast SPEF, and
  the SDF of each corner written from them, are the nominal extraction with
  every capacitance scaled by 1.12 and 0.88 and the resistance unchanged, as
  sign-off times them.

13 Changes from Earlier Releases
================================

13.1 From Release 1.5
---------------------

Revision 2.0 keeps the pins, the pad ring, the bond pads, the modes, the
port budgets, the register map and the function of release 1.5, and a die
of either grade runs at 120 MHz as release 1.5 does. Every mask is new.
The following table gives what an integration of release 1.5 must change.

=======================  =====================  =====================  ==============================================
Item                     Release 1.5            Revision 2.0           Change in the integration
=======================  =====================  =====================  ==============================================
IDCODE                   0x54D5_3001            0x64D5_3001            the test program's IDCODE compare, bits 29
                                                                       and 28
Scan and BIST sequences  version 0101           version 0110           take the sequences of the revision 2.0
                                                                       hand-off (section 2)
BSDL                     version 0101           version 0110           load the file of revision 2.0 into the board
                                                                       test tool
``clk_core``             120 MHz                120 MHz, or 150 MHz    a board that runs at 150 MHz takes dies of
                                                in the 150 MHz grade   the 150 MHz grade
``bp_clk``               60 MHz                 60 MHz, or 75 MHz      a display driver that takes ``bp_clk`` at
                                                in the 150 MHz grade   75 MHz, with the budgets of section 6.2
Scan chains              the chains of          the chains of the      take the scan chain file and the tester
                         release 1.4            revision 2.0 layout    cycles of the revision 2.0 hand-off, and
                                                                       generate the patterns again
Views                    the ECO layout of      a new layout, SDC      take every view of the revision 2.0 hand-off,
                         release 1.5            and Liberty for each   the SDC and Liberty models of the die's grade
                                                grade
=======================  =====================  =====================  ==============================================

The scan chains gain the seven added ready registers of the output unit,
and the layout is placed and stitched anew, so the chains, their order and
their lengths are those of the new layout. In release 1.5 a spare
flip-flop held ``LIMITED``. In revision 2.0 an ordinary register of the
register unit holds it, and every spare flip-flop captures 0.

13.2 From Release 1.4
---------------------

Revision 1.5 keeps the pins, the pad ring, the bond pads, the power grid,
the modes, the port budgets and the scan chains of release 1.4. The
following table gives what an integration of release 1.4 must change.

=======================  =====================  =====================  ==============================================
Item                     Release 1.4            Revision 1.5           Change in the integration
=======================  =====================  =====================  ==============================================
IDCODE                   0x44D5_3001            0x54D5_3001            the test program's IDCODE compare, bit 28
Scan and BIST sequences  version 0100           version 0101           take the sequences of the revision 1.5
                                                                       hand-off (section 2)
BSDL                     version 0100           version 0101           load the file of revision 1.5 into the board
                                                                       test tool
``ID``                   0x4D53_4602            0x4D53_4603            software that compares ``ID`` read over SPI
``STATUS`` bit 3         reads 0                ``LIMITED``            software that reads ``STATUS`` whole or
                                                                       clears it with all ones
Scan chains              the chains of          the same chains        take the netlist of the revision 1.5
                         release 1.4                                   hand-off and generate the patterns again
=======================  =====================  =====================  ==============================================

``LIMITED`` is set when the gain solver takes a gain field above 256 as
256 (Monsaraz-FSC Ports and Registers, section 6.2). Software that wrote
limits for release 1.2, where such a field was used as written, can read
from it that the chip limited the field. A driver that clears ``STATUS``
by writing all ones now clears ``LIMITED`` with the other bits, and a
driver that treats any set bit as a video fault must mask bit 3.

The spare flip-flop that holds ``LIMITED`` captures its next state in
place of 0, so the patterns are generated again, on the scan chain file
and tester cycles of release 1.4.

13.3 From Release 1.3
---------------------

Revision 1.4 keeps the pins, the pad ring, the modes, the port budgets,
the register map and the function of release 1.3. The following table
gives what an integration of release 1.3 must change.

========================  =====================  =====================  ==============================================
Item                      Release 1.3            Revision 1.4           Change in the integration
========================  =====================  =====================  ==============================================
IDCODE                    0x34D5_3001            0x44D5_3001            the test program's IDCODE compare, bits 30
                                                                        to 28
Scan and BIST sequences   version 0011           version 0100           take the sequences of the revision 1.4
                                                                        hand-off (section 2)
BSDL                      version 0011           version 0100           load the file of revision 1.4 into the board
                                                                        test tool
Scan chains               the registers of       the same registers     take the scan chain file and the tester
                          release 1.2            and the spare          cycles of the revision 1.4 hand-off, and
                                                 flip-flops             generate the patterns again
========================  =====================  =====================  ==============================================

The scan chains of revision 1.4 gain the spare flip-flops (section 7.2),
so every chain is longer and the order of its registers changes. The scan
chain file of the release run gives the new lengths. ``ID`` and the
handling of the gain fields are those of release 1.3.

13.4 From Release 1.2
---------------------

Revision 1.3 changed the following from release 1.2. Revisions 1.4, 1.5
and 2.0 keep these changes, apart from the IDCODE, the sequences, the BSDL
and ``ID``, which sections 13.1 to 13.3 give.

=======================  =====================  =====================  =================================================
Item                     Release 1.2            Revision 1.3           Change in the integration
=======================  =====================  =====================  =================================================
IDCODE                   0x24D5_3001            0x34D5_3001            the test program's IDCODE compare, bit 28
Scan and BIST sequences  bit 28 of the IDCODE   bit 28 read as 1       take the sequences of the revision 1.3 hand-off
                         read as 0
BSDL                     version 0010           version 0011           load the file of revision 1.3 into the board
                                                                       test tool
``ID``                   0x4D53_4601            0x4D53_4602            software that compares ``ID`` read over SPI
Gain fields above 256    target the smaller     target 256             none, since a setting with either field at 256
                         field, gain above                             or below gives the same gain as before
                         256, decomposition
                         undefined
=======================  =====================  =====================  =================================================

The board test sequence is written from the BSDL file, so the one of each
revision checks its own IDCODE without further change. Each gain field
above 256 is taken as 256 before the two are compared (Monsaraz-FSC Ports
and Registers, section 6.2), so a setting that left the decomposition
undefined on release 1.2 gives a gain of 256 on revisions 1.3 to 2.0.

14 Metal-Only Revisions
=======================

A revision can be made on a layout with the spare-cell base of revision
1.4 by a change of metal and vias alone (Monsaraz-FSC Specification,
section 9.7). Revision 1.5 is the first made so, on the layout of release
1.4, and the layout of revision 2.0 keeps the base. The following rules
hold for such a revision:

- Only metal and via layers change. No cell is added, removed, moved or
  resized, and the active and poly fill stay as they are, so every
  front-end layer of the GDS stays that of the layout it starts from. The
  metal fill of the changed layers is made again.

- New logic is made from spare cells, which are connected by moving wires.

- An unused spare flip-flop stays in its chain, so the scan chains keep
  their length.

- The IDCODE version changes by moving one connection of the revision-tie
  group for each bit that changes.

For an integration, the pins, the pad ring, the bond pads, the LEF
abstract's pin shapes and the power grid stay as they are. The netlist,
the SPEF, the Liberty models, the SDF and the BSDL are issued again, and
the test program's IDCODE compare takes the new version. The scan chain
file stays as it is. The patterns are generated again from the new
netlist, because a spare flip-flop put to use no longer captures 0.
