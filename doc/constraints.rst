.. ===========================================================================
.. constraints.rst : timing constraints of Monsaraz-FSC
.. ===========================================================================

==================================
Monsaraz-FSC Timing Constraints
==================================

1 Design
========

The chip is timed in five modes, ``func``, ``shift``, ``bist``, ``tap`` and
``extest`` (Monsaraz-FSC Specification, section 2.3), each with its own
constraint file, at the corners slow_1p08V_125C, typ_1p20V_25C and
fast_1p32V_m40C. The files share one description of the clocks, the board
environment and the clock-domain crossings. ``func``, ``bist``, ``tap`` and
``shift`` share the port budgets of ``monsaraz_interfaces.sdc``, while the
board test of ``extest`` has its own in ``monsaraz_extest_ports.sdc``. The
modes differ further in case analysis and in the tester clocks of ``shift``.
A further file, ``monsaraz_flow.sdc``, serves synthesis and every layout
stage with ``test_mode`` and ``scan_en`` left free.

Every mode creates every clock but ``clk_bp`` in ``extest``, so that no
register is unclocked and every port budget has its reference. The three
primary clocks are asynchronous to each other in every mode but ``shift``,
where ``clk_core`` and ``clk_pix`` come from one tester source and are timed
together.

The same files serve both speed grades of the chip, 120 MHz and 150 MHz
(Monsaraz-FSC Specification, section 10.1). The grades differ only in the
core period, which every mode takes as a variable (section 2.1).

2 Clocks
========

2.1 Functional Modes
--------------------

The following table gives the clocks of ``func``, ``bist``, ``tap``,
``extest`` and the flow in both grades.

==============  =====================================  =========  =========  ========================================
Clock           Defined on                             120 MHz    150 MHz    Waveform
==============  =====================================  =========  =========  ========================================
``clk_core``    port ``clk_core``                      8.333 ns   6.666 ns   rise 0, fall at half the period
``clk_pix``     port ``vid_clk``                       26.936 ns  26.936 ns  rise 0, fall 13.468
``tck``         port ``tck``                           100 ns     100 ns     rise 0, fall 50
``clk_half``    ``u_core/u_crg/u_mux_half/u_mux/X``    16.666 ns  13.332 ns  ``clk_core`` divided by 2
``clk_half_q``  ``u_core/u_crg/u_mux_half_q/u_mux/X``  16.666 ns  13.332 ns  ``clk_core`` edges 2, 4, 6: rise at half
                                                                             a core period
``clk_bp``      port ``bp_clk``, not in ``extest``     16.666 ns  13.332 ns  ``clk_half``, divided by 1
``clk_tester``  virtual, flow only                     40 ns      40 ns      rise 0, fall 20
==============  =====================================  =========  =========  ========================================

The core period is a variable of the mode, ``CORE_PERIOD``, which
``monsaraz_clocks.sdc`` takes from a Tcl variable or else from the
environment. Without either it is 8.333 ns, and a value other than 8.333
or 6.666 stops the file with an error. Each grade's sign-off configuration
sets it for each of its modes (``vars`` of every ``[[mode]]``), 6.666 in
``monsaraz150`` and 8.333 in ``monsaraz``. The divided clocks, ``clk_bp``
and the crossing bounds of section 6 follow it. The flow file sets 6.666
when no value is given, because the layout is built for the 150 MHz grade,
and the layout stages, the views and the project's clock check are given
the same value.

The divided clocks are defined on the outputs of the test multiplexers, not
on the divider registers, because the tree builder fails on a generated
clock at a register output. ``clk_bp`` follows ``clk_half`` through the clock
gate ``u_core/u_crg/u_gate_bp`` and the output pad, so its latency is seen
only once ``clk_half`` is propagated. With ideal clocks, before the tree, the
bitplane outputs therefore showed up to 1.8 ns of negative setup slack at
the slow corner after placement at 8.333 ns, which is not real.

The ``bp_ready`` registers are clocked by ``clk_ready``, which is
``clk_half`` through the ready clock multiplexer
``u_core/u_crg/u_mux_ready/u_mux``. No clock is defined there, so the
registers belong to ``clk_half`` and see the delay branch ahead of the
multiplexer's input A0 as clock latency (section 5.2).

In ``extest`` the ``bp_clk`` pad is driven by its boundary-scan update
stage, so no path from ``clk_half`` reaches the port and ``clk_bp`` cannot be
created there. The specification's limits make the clock optional in that
mode. The functional clocks are still created, because the core keeps
running during the board test.

``clk_tester`` is the tester cycle that drives ``test_mode`` and ``scan_en``
in the flow (section 7). It has no fixed phase to the functional clocks and
is never propagated.

2.2 Shift Mode
--------------

With ``test_mode`` at 1 both divided-clock multiplexers pass
``clk_core``. The divided clocks keep their names and registers but take
the core waveform, as combinational copies of ``clk_core``. A divide-by-2
clock of 80 ns, which the limits allow, would not describe the real
waveform at the multiplexer outputs, and would time capture between the
divided-clock registers and the core registers with a false phase. The following table gives the clocks of
``shift``.

==============  =====================================  ======  ===================================
Clock           Defined on                             Period  Waveform
==============  =====================================  ======  ===================================
``clk_core``    port ``clk_core``                      40 ns   rise 0, fall 20
``clk_pix``     port ``vid_clk``                       40 ns   rise 0, fall 20, same tester source
``tck``         port ``tck``                           100 ns  rise 0, fall 50
``clk_half``    ``u_core/u_crg/u_mux_half/u_mux/X``    40 ns   ``clk_core``, combinational
``clk_half_q``  ``u_core/u_crg/u_mux_half_q/u_mux/X``  40 ns   ``clk_core``, combinational
``clk_bp``      port ``bp_clk``                        40 ns   ``clk_half``, divided by 1
==============  =====================================  ======  ===================================

The ready clock multiplexer takes its input A1 in this mode, which the
layout leaves undelayed, so the scan capture of ``bp_ready`` keeps its hold
against the tester's budget. The first layout without this bypass failed
that hold in ``shift`` by 0.297 ns at the slow corner in sign-off, where
the delay cells are slowest.

2.3 Uncertainty, Derates and Board
----------------------------------

Every clock has an uncertainty of 0.25 ns for setup and 0.05 ns for hold.
Cell and net delays are derated by 5% early and late. Every input is driven
by ``sg13g2_buf_8``. Every output carries the 10 pF board load as pin load
and the 0.101 pF of its bond pad as outside wire (Monsaraz-FSC Floorplan,
section 1.1), in every mode and in the flow. The bond pad is added in the
constraints because the extraction of the layout leaves the bond pads out.
With the pad's own pin capacitance, each three-state output pin
(``pad_spi_miso/pad`` and ``pad_tdo/pad``) then sees 10.35 pF (section 8.2),
above the 10 pF to which the kit characterizes that pad.

3 Modes
=======

The modes differ in the following case analysis. Each line in the
constraint files carries its reason.

==========  =============  ===========  =================  =====================  ======================================
Mode        ``test_mode``  ``scan_en``  ``bist_en_q`` (1)  ``extest_select`` (2)  Purpose
==========  =============  ===========  =================  =====================  ======================================
``func``    0              0            free               0                      operation
``shift``   1              free         free               free                   scan shift and capture at 40 ns
``bist``    0              0            1                  0                      march, macros on their BIST ports
``tap``     0              0            0                  0                      TAP access, macros on functional ports
``extest``  0              0            0                  1                      board test through the boundary scan
flow        free           free         free               0                      synthesis and layout
==========  =============  ===========  =================  =====================  ======================================

(1) Output of ``u_core/u_mbist/bist_en_q``. (2) Output of
``u_core/u_tap/extest_select``.

The multiplexer before each output and enable pad passes its boundary-scan
update stage when ``extest_select`` is 1 and ``test_mode`` is 0, and the
core's value otherwise. With ``extest_select`` at 0 in ``func``, ``bist``,
``tap`` and the flow, and with ``test_mode`` at 1 in ``shift``, no path from
an update stage reaches a pin. In ``extest`` every pin is driven from its
update stage and the core's output paths end at the multiplexers. Case
analysis on the select cuts one of the two paths only if each multiplexer is
a single cell whose select decides which input reaches the output, as the
kit's ``sg13g2_mux2`` does. A multiplexer that synthesis builds from gates
with the consensus term of core value and update stage keeps both paths
open whatever the select.

``scan_en`` is free in ``shift`` so that both shift and capture are timed.
Capture runs with ``test_mode`` at 1 and ``scan_en`` at 0, and only this mode
checks hold between the ``clk_half`` and ``clk_half_q`` registers and the core
registers while all three run on ``clk_core``.

4 Port Budgets
==============

4.1 Functional Modes
--------------------

Budgets count from the clock's edge at its own pin, so the clock tree's
latency to the capturing or launching registers comes out of the budget.
Only the bitplane port's budgets count from the ``bp_clk`` pin. Input
delays give the earliest and latest time at which the input changes, output
delays the time before and after the clock edge that the receiver needs. The
following table gives the budgets of ``func``, ``bist``, ``tap`` and the flow.

=======================================  ===========  =======  =======  ============
Ports                                    Clock        Minimum  Maximum  Kind
=======================================  ===========  =======  =======  ============
``vid_de vid_hsync vid_vsync vid_data``  ``clk_pix``  2.0 ns   12.0 ns  input
``bp_ready``                             ``clk_bp``   0.0 ns   8.0 ns   input
``bp_data bp_valid``                     ``clk_bp``   0.0 ns   7.5 ns   output
``tms tdi``                              ``tck``      0.0 ns   40.0 ns  input (40%)
``tdo``                                  ``tck``      0.0 ns   35.0 ns  output (35%)
=======================================  ===========  =======  =======  ============

``spi_sck``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``rst_n`` and
``trst_n`` have no budget against a clock. They are bounded as given in
section 6.1. The three SPI inputs carry an input delay of 0 on ``clk_core``
without a reference pin, only so that the timer counts their synchronizer
inputs as constrained endpoints. The bound alone times them.

4.2 Shift Mode
--------------

The tester drives and strobes every port against its 40 ns clock, with inputs
changing between 10% and 25% of the period and outputs strobed at 25%. The
TAP ports keep their functional budgets, which are tighter.

================================================================  ============  =======  =======
Ports                                                             Clock         Minimum  Maximum
================================================================  ============  =======  =======
``vid_de vid_hsync vid_vsync vid_data`` (scan-in on bits 7 to 0)  ``clk_pix``   4.0 ns   10.0 ns
``bp_ready spi_sck spi_cs_n spi_mosi rst_n scan_en``              ``clk_core``  4.0 ns   10.0 ns
``bp_data bp_valid spi_miso`` (scan-out on bits 7 to 0), output   ``clk_core``  0.0 ns   10.0 ns
================================================================  ============  =======  =======

4.3 Extest Mode
---------------

Under ``EXTEST`` the board tester drives and strobes every signal pin
against ``tck``, at the TAP's own budgets. Inputs change up to 40% of the
period after a rising edge, and the capture stages take them at the next
one. Outputs leave their update stages on the falling edge and are strobed
35% of the period before the next rising edge. ``scan_en`` carries a budget
although it is held at 0. ``test_mode`` has none, since it is the compliance
enable and held at 0. The following table gives the budgets of ``extest``.

==========================================================================  =======  =======  =======  ============
Ports                                                                       Clock    Minimum  Maximum  Kind
==========================================================================  =======  =======  =======  ============
``vid_de vid_hsync vid_vsync vid_data bp_ready spi_sck spi_cs_n spi_mosi``  ``tck``  0.0 ns   40.0 ns  input (40%)
``rst_n scan_en tms tdi trst_n``                                            ``tck``  0.0 ns   40.0 ns  input (40%)
``bp_data bp_valid bp_clk spi_miso tdo``                                    ``tck``  0.0 ns   35.0 ns  output (35%)
==========================================================================  =======  =======  =======  ============

5 Port Margins
==============

5.1 Video Capture
-----------------

The video registers capture on ``clk_pix`` with the budget counted from the
edge at the ``vid_clk`` pin, so the clock tree's latency to the register
adds to the setup margin and comes off the hold margin. At the slow corner
the input pad takes about 0.8 ns, the scan register's setup about 0.45 ns
and the tree about 0.9 ns, so the setup margin is

    26.936 - 12.0 - 0.8 - 0.45 - 0.25 + 0.9 = 14.3 ns

less any buffer on the way. The hold margin is the 2.0 ns minimum delay
plus the pad delay at the fast corner (about 0.1 ns), less the tree's
latency there (about 0.45 ns), 0.05 ns of uncertainty and the register's
hold time (about 0.1 ns), so about 1.5 ns.

5.2 Bitplane Port
-----------------

The ``bp_clk`` edge at the pin follows a ``clk_half`` edge at the multiplexer
output by the clock gate (t_g, about 0.3 ns) and the output pad at 10 pF
(t_o, 4.1 to 4.6 ns at the slow corner and 1.8 to 2.0 ns at the fast one,
with an output slew of about 3.5 ns at the slow corner). The registers below
the multiplexer are reached through a tree of delay t_t.

``bp_ready`` is registered on ``clk_half`` one ``bp_clk`` period T after the
edge that it answers, 16.666 ns in the 120 MHz grade and 13.332 ns in the
150 MHz grade. Since revision 2.0 its registers take ``clk_half`` through a
branch of delay cells ahead of the ready clock multiplexer, of delay t_d
(Monsaraz-FSC Floorplan, section 7.2). The input arrives
t_g + t_o + 8.0 + t_i after the multiplexer edge, with t_i the input pad
(0.7 ns at the slow corner, 0.04 to 0.3 ns at the fast one) and t_s the
register's setup time (about 0.2 ns). The setup margin at the slow corner
is

    T - 0.25 - t_s - (t_g + t_o + 8.0 + t_i) + t_t + t_d = T - 13.9 + t_t + t_d ns

which is 2.8 + t_t + t_d ns in the 120 MHz grade and -0.6 + t_t + t_d ns
in the 150 MHz grade. The hold margin at the fast corner is

    t_g + t_o + t_i - t_t - t_d - 0.05 = 2.2 - t_t - t_d ns

in both grades. These sums leave out the derates. Timed with sign-off's
extraction at 6.666 ns, the layout of release 1.5, which had no branch,
missed setup on this path by 1.743 ns at the slow corner (Monsaraz-FSC
Specification, section 10.2). The tree stage adds delay cells toward a
target of 2.18 ns at the slow corner, by its own estimate, and the routed
layout reads about 0.1 to 0.15 ns less, which covers that miss with about
0.3 ns to spare. Delay cells slow down with the corner as the pads do, so
t_d is only about 0.9 to 1.0 ns at the fast corner, where hold binds. A
delay that did not slow down with the corner would take its full value
from hold.
Registered on ``clk_half_q`` instead, the input would be sampled a quarter
period after the multiplexer edge, before it is valid, and a later edge
would sample the answer to the next beat.

The ready registers select the next values of the port registers, which
clock on ``clk_half_q`` half a core period after ``clk_half``, 4.167 ns in
the 120 MHz grade and 3.333 ns in the 150 MHz grade. The branch delays the
launch by t_d, and one delay cell at the root of the ``clk_half_q`` tree
delays the capture by t_p (about 0.28 ns at the slow corner). At the slow
corner the path keeps

    T/4 + t_p - t_d - t_cq - t_m - t_s - 0.25

with t_cq (about 0.4 ns) the register's clock-to-output delay and t_m
(about 0.25 ns) a kit multiplexer from its select. That is about 1.25 ns in
the 120 MHz grade and 0.4 ns in the 150 MHz grade, for the wires alone.
The ready register is therefore built as eight copies, each on the select
of at most three multiplexers at the port registers' inputs (Monsaraz-FSC
Core Microarchitecture, section 3.8).

``bp_data`` and ``bp_valid`` are launched on ``clk_half_q``, a quarter
``bp_clk`` period (T/4) after the ``clk_half`` edge, through output pads
like that of ``bp_clk``. The pad delays cancel but for their mismatch, so
the beat changes at the pins about T/4 after the ``bp_clk`` edge, and the
margins are

    setup: T - 7.5 - 0.25 - T/4 - t_cq - t_t - t_p + t_g

    hold: T/4 + t_cq + t_t + t_p - t_g - 0.05

The setup margin is 4.5 - t_t - t_p ns in the 120 MHz grade and
2.0 - t_t - t_p ns in the 150 MHz grade, and the hold margin
4.2 + t_t + t_p ns and 3.4 + t_t + t_p ns. The quarter period centres
each beat in the receiver's window. Because ``clk_half_q`` is resampled
from ``clk_half`` on the falling edge of ``clk_core``, this phase holds
after every reset.

In the 150 MHz grade these outputs keep well under 1 ns of setup at the
slow corner (0.3 ns on the release 1.5 layout at 6.666 ns), and the later
clock of the port registers gives t_p of it to the ready path. The path of
the forwarded clock was not shortened to help ``bp_ready``, because what
it gave ``bp_ready`` would come off the setup of these outputs as well.
The 30 mA output pad is no faster than the 16 mA pad at 10 pF, about
4.1 ns at the slow corner.

5.3 SPI Output
--------------

``spi_miso`` changes after a falling edge of ``spi_sck`` and must be valid
40 ns after it (Monsaraz-FSC Ports and Registers, section 5.2). The edge
passes the input pad within its 4 ns bound, two synchronizer stages and the
edge register, so the output register takes it up to three ``clk_core``
cycles (25.0 ns in the 120 MHz grade) after it reaches the pad. Of the
remaining 11 ns, 10 ns are given to the path from the output register's
clock pin to the pin, clock latency not counted, and 1 ns is left for that
latency beyond the synchronizer's own. In the 150 MHz grade the three
cycles take 20.0 ns, so the bound of the 120 MHz grade serves both.

5.4 TAP
-------

``tdo`` is launched on the falling edge of ``tck``, 50 ns before the rising
edge at which the next device samples it, which leaves 15 ns for the clock
tree, the register and the tri-state output pad (4.7 ns at 10 pF at the slow
corner) within the 35% output budget.

The TAP's own paths, those of the boundary-scan register included, are
timed on ``tck`` in every mode. The instruction register and
``extest_select`` change on the falling edge in Update-IR, and the update
stages on the falling edge in Update-DR, so half of these paths have half a
period. The following table gives them.

==================================================  ==============================================  ============  ======
From                                                To                                              Edges         Time
==================================================  ==============================================  ============  ======
capture stage                                       next capture stage (Shift-DR)                   rise to rise  100 ns
controller state                                    capture and shift enables of the cells          rise to rise  100 ns
instruction register                                capture and shift enables, ``tdo`` select       fall to rise  50 ns
capture stage                                       its update stage (Update-DR)                    rise to fall  50 ns
controller state, instruction shift register        update enables, instruction, ``extest_select``  rise to fall  50 ns
==================================================  ==============================================  ============  ======

5.5 Boundary Scan in Extest
---------------------------

An output is launched by its update stage on the falling edge of ``tck``
and strobed 35 ns before the next rising edge. Like ``tdo`` it has 15 ns for
the clock tree, the update stage, the pad multiplexer and the output pad
(4.6 ns for ``sg13g2_IOPadOut16mA`` and 4.7 ns for the three-state pad, at
10 pF at the slow corner). An input changes up to 40 ns after a rising edge
and is taken at the next one, which leaves 60 ns less the input pad (about
0.7 ns at the slow corner), the wire to its capture stage and the setup
time. Hold is checked on both with the minimum delays of 0.

6 Exceptions
============

6.1 Asynchronous Ports
----------------------

Every asynchronous port keeps a maximum delay with clock latency ignored, and
its hold check is removed. The following table gives each bound of the modes
``func``, ``shift``, ``bist`` and ``tap``. The bound of ``rst_n`` is the
crossing bound of section 6.2, which depends on the grade.

=============================  ============  ====================  ================================================================================================
Ports                          Bound         Modes                 Reason
=============================  ============  ====================  ================================================================================================
``spi_sck spi_cs_n spi_mosi``  4.0 ns        func bist tap         to the core's two-stage synchronizers, with skew far below the 50 ns SPI phases
``spi_miso``                   10.0 ns       func bist tap         launched on ``clk_core``, sampled on the master's ``spi_sck`` at least 50 ns later (section 5.3)
``rst_n``                      8.0, 6.4 ns   func bist tap         asserted asynchronously, released through the reset synchronizers within one ``clk_core`` period
``trst_n``                     10.0 ns       func shift bist tap   released with ``tms`` high, so the TAP stays in Test-Logic-Reset whichever ``tck`` edge sees it
=============================  ============  ====================  ================================================================================================

The test bypass of each reset synchronizer is a kit multiplexer, so with
``test_mode`` at 0 ``rst_n`` reaches only the synchronizer stages, and the
bound covers just these. The paths of the flow, where the bypass is
open, are given in section 6.4.

In ``extest`` every input is referenced to ``tck`` with its latest change at
40 ns, so the bounds above would fail by more than 30 ns. Each of them counts
from that budget instead, with the same reason. The bounds into the core end
at the core's clocks (``clk_core``, ``clk_half``, ``clk_half_q``,
``clk_pix``), so that the same pins keep their ``tck`` budget and hold check
into the capture stages. The video pins and ``bp_ready`` also reach the core's
own input registers, which run on ``clk_pix`` and ``clk_half`` with no phase
to ``tck``, and are bounded as well. ``spi_miso`` keeps no bound of its own,
because only its update stage drives it. The bounds of ``extest`` are the
same in both grades. The following table gives them.

========================================================  =======  ===========================  ============================================================================
Ports                                                     Bound    To                           Reason
========================================================  =======  ===========================  ============================================================================
``spi_sck spi_cs_n spi_mosi``                             44.0 ns  ``clk_core`` registers       40 ns budget and the 4 ns of the synchronizers above
``rst_n``                                                 48.0 ns  the core's clocks            40 ns budget and 8 ns for the reset synchronizers
``trst_n``                                                50.0 ns  every register it resets     40 ns budget and the 10 ns above
``vid_de vid_hsync vid_vsync vid_data bp_ready``          48.0 ns  the core's clocks            40 ns budget and 8 ns, for values the core does not use
========================================================  =======  ===========================  ============================================================================

6.2 Clock-Domain Crossings
--------------------------

Every crossing is bounded from the launching clock edge by
``crossing_max``, clock latency ignored, with hold removed.
``monsaraz_clocks.sdc`` sets ``crossing_max`` beside the core period, at
0.96 times that period rounded to 0.1 ns, which gives 8.0 ns in the
120 MHz grade and 6.4 ns in the 150 MHz grade. The bound is shorter than
the fastest launching period, so successive values of a source cannot
overtake each other, and the bits of a Gray-coded pointer stay within one
code step. The crossings between ``clk_pix`` and ``clk_core`` are bounded in
``func``, ``bist``, ``tap`` and ``extest``. In ``shift`` the two clocks are
related, and these paths are timed like any other. The crossings with
``tck`` are bounded in every mode. The lockup latch of the last row keeps
8.0 ns in both grades, because it launches on ``clk_pix``.

===========================  ===============================================  ====================================================================
From                         To                                               Reason
===========================  ===============================================  ====================================================================
``clk_pix``                  ``u_core/u_ififo/u_sync_wr_ptr`` stage 1         FIFO write pointer, Gray coded
``clk_pix``                  ``u_core/u_ififo/u_sync_write_running`` stage 1  write-side running flag, a level
``clk_pix``                  ``u_core/u_ififo/u_sync_write_running`` resets   pixel reset asserts the flag at once
``clk_pix``                  ``u_core/u_regs/u_sync_pix`` stage 1             status events and size strobe, two-cycle levels
``clk_pix``                  ``u_core/u_regs`` frame size registers           quasi-static fields and their update flags, captured on the synchronized strobe
``clk_core``                 ``u_core/u_ififo/u_sync_rd_ptr`` stage 1         FIFO read pointer, Gray coded
``clk_core``                 ``u_core/u_ififo/u_sync_core_running`` resets    core reset asserts the flag at once
``CTRL.PIX_RESET`` register  every ``clk_pix`` register                       ``CTRL.PIX_RESET`` asserts the pixel reset
``tck``                      ``u_core/u_mbist/u_sync_start`` stage 1          MBIST start level
``clk_core``                 ``u_core/u_tap/u_sync_status`` stage 1           MBIST ready and done levels
``clk_core``                 ``u_core/u_tap`` data register                   MBIST fail bits, sticky, taken only while the synchronized done is 1
``clk_pix`` (lockup latch)   ``clk_core`` and divided clocks                  scan chain entering the core domain, after stitching
===========================  ===============================================  ====================================================================

The ``CTRL.PIX_RESET`` bound is written to ``clk_pix``. With ``test_mode``
at 0 it reaches only the pixel reset synchronizer. In the flow the timer
also sees the soft reset pass the open test bypass to every pixel register.
The bypass passes it only with ``test_mode`` at 1, which forces the soft
reset off ahead of the synchronizer, so that path is declared false in the
flow.

The lockup latch reaches the first core register of its chain through the
register's scan input. The kit's scan flip-flop checks its scan input
whatever the scan enable, so the path is bounded at 8.0 ns, with its hold to
``clk_core`` and the divided clocks removed, in ``func``, ``bist``, ``tap``
and ``extest`` as well as in the flow. ``shift`` times the path with the
clocks related.

6.3 Boundary-Scan Captures
--------------------------

In Capture-DR every cell of the boundary-scan register takes a value on the
rising edge of ``tck``: an input or observe cell its pin, an output or
enable cell the core's value for its pad. Under ``SAMPLE/PRELOAD`` these
values move on their own clocks, with no phase to ``tck``, so each capture
is a snapshot by definition. The paths are declared as crossings and keep a
bound from every clock but ``tck``, clock latency ignored, with hold
removed. No false path covers them. In ``extest`` the pins are timed against
``tck`` (section 4.3), so only the clock pins and the core's values still
cross. The following table gives the bounds, which hold in every mode and
in the flow, in both grades.

==========================================================  =======  ==============================================================================
Capture stages of the cells of                              Bound    Reason
==========================================================  =======  ==============================================================================
``rst_n scan_en bp_ready vid_* spi_sck spi_cs_n spi_mosi``  25.0 ns  pin within 8 ns of the latest change its budget allows (below)
``clk_core vid_clk`` (observe) and ``bp_clk``               25.0 ns  a clock taken as data after its whole clock network, bounded like the pins
``bp_data bp_valid spi_miso``, ``spi_miso`` enable          8.0 ns   core value, bounded like the crossings of the 120 MHz grade
==========================================================  =======  ==============================================================================

The latest change that a pin budget allows is that of ``bp_ready``, 8 ns
after the ``bp_clk`` edge at the pin. That edge leaves the pad about 8 ns
after the ``clk_core`` edge at the slow corner (``bp_ready`` reached its
register 16.4 ns after it on the release 1.1 layout), through the divider,
the clock gate and the output pad of section 5.2. This delay belongs to the
forwarded clock's path and stays in the bound, so the latest change comes
about 17 ns after the edge, and the 25 ns bound leaves 8 ns from there to
the capture stage. Where a pin
has a bound of its own to every register (``rst_n`` in ``func``, ``bist``,
``tap`` and the flow), that tighter bound takes precedence, since it names
the port itself. The SPI pins' bound ends at the core's synchronizers, so
their capture stages keep the 25 ns, which leaves room for the hold delay
that these paths need on ``tck`` in ``extest``. The capture of ``bp_clk`` takes the gated ``clk_half`` that
the core sends to the pad. The core values keep 8.0 ns in the 150 MHz
grade as well, since each capture is a snapshot.

6.4 Test Paths in the Flow
--------------------------

The flow leaves ``test_mode`` and ``scan_en`` free, so it also sees paths
that exist only in test mode, where the tester runs every clock at 40 ns.
Timed at the functional periods, these paths showed up to 7.8 ns of negative
setup slack after the tree, which the layout would have spent buffers on.
They are given the tester's bounds instead, counted from the launching edge
with clock latency ignored and with the port's own delay included, and
their hold checks are left to ``shift``. Two kinds of path in the flow are
false. The following table gives the bounds and the false paths.

=================================  =================================  ================  =============================================================================
From                               To                                 Bound             Reason
=================================  =================================  ================  =============================================================================
``test_mode scan_en``              every register                     40 ns             tester inputs, 4 to 10 ns after the ``clk_tester`` edge, ``test_mode`` static
``rst_n`` through the bypasses     every register's reset             30 ns             reset driven by the tester, 40 ns less its 10 ns input budget
``clk_core``                       ``bp_data`` bits 7 to 0            40 ns             scan outputs, strobed at the tester period
``clk_half_test clk_half_q_test``  ``bp_data bp_valid``               40 ns             bitplane port in test mode, after the tree
``bp_ready``                       ``clk_half_test clk_half_q_test``  40 ns             bitplane port in test mode, after the tree
``CTRL.PIX_RESET`` register        pixel reset bypass                 false             needs ``test_mode`` at 1, which forces the soft reset off
``clk_half clk_half_q``            ``clk_half_test clk_half_q_test``  false, both ways  a register runs on its divided clock or its test copy, never one of each
=================================  =================================  ================  =============================================================================

6.5 Other Exceptions
--------------------

The mode files need no multicycle path, no false path inside one clock and
no disabled timing arc. The flow file alone disables two arcs of the ready
clock multiplexer (section 7). No clock groups are declared.

7 Flow Constraints
==================

The flow file holds the functional clocks and budgets with ``test_mode`` and
``scan_en`` free, so that the layout repairs scan shift and capture paths
together with the functional ones. It takes the periods of the 150 MHz
grade (section 2.1). Both inputs have the tester's budget
against ``clk_tester``, so their trees are built and repaired, and the paths
of section 6.4 are bounded at the tester period. ``extest_select`` is held at
0, as in ``func``, so no update stage reaches a pin. Those paths are timed
only in ``extest``, against 15 ns from the falling edge of ``tck`` (section
5.5). The file is read again after the clock
tree with ``::clock_tree_built`` set to 1. Every clock is then propagated,
the port budgets keep counting from the clock pins (section 4.1), and each
test multiplexer output gets a second, combinational copy of ``clk_core``
(``clk_half_test`` and ``clk_half_q_test``). These copies time the test-mode
paths through the multiplexers, above all the capture hold between the
divided-clock registers and the core registers. They are added only after
the tree, because two clocks on one pin stop the tree builder.

With ``test_mode`` free, the ready clock multiplexer
(``u_core/u_crg/u_mux_ready/u_mux``) would pass both its inputs, and the
undelayed input A1, which only test mode takes, would set the setup of
``bp_ready`` in the functional modes. The flow file therefore disables the
arcs from A1 to X and from S to X. The select is static in every mode, and
its path from the tester's ``test_mode`` would hide the clock's own
arrival at the ready registers from the tree stage. The repair pass on the
routed layout with the constraints of ``shift``, where the multiplexer
takes A1, times test mode.

The 20 output pad pins drive the board load and the bond pad. Their
Liberty limits of 2.1 pF and 1.2 ns lie far below that load, while their
delay tables reach 15 pF (10 pF for the three-state pads). No buffer or
sizing can change the load, so the layout leaves these nets out of repair
and counts their misses as sign-off does: the load against the range of the
tables, the slew not at all. Only the two three-state pins are then over
their range, and no repair round is started for them. The pins and ranges
are kept in the layout settings. On the final layout, ``make check-loads``
holds every pin to its limit in each mode at the slow, typical and fast
corners, the output pad pins to the largest load of their own tables, and
fails on any pin over other than the two three-state pins.

8 Verification
==============

8.1 Release 1.2 Netlist
-----------------------

The constraints of all five modes and of the flow were read with OpenSTA on
the synthesized netlist that holds the boundary-scan register (sha256
a2b80c13), at the slow corner without parasitics. ``check_setup`` finds no
unclocked register, no generated clock without a path from its master and
no loop. In ``extest`` every signal port has its budget and no endpoint is
unconstrained, the clock pins' observe cells included. In ``func``, ``bist``,
``tap`` and the flow, the inputs without a port delay are ``rst_n`` and
``trst_n``, the outputs ``spi_miso`` and ``bp_clk``, and the only
unconstrained endpoint is ``bp_clk``, as before. In ``shift`` they are
``trst_n`` and ``bp_clk``.

The early sign-off run on the same netlist judges every mode at all three
corners. The following table gives its result.

===========  ======  =====================
Check        Result  Items
===========  ======  =====================
lock         pass    1 of 1
sdc          pass    49 of 49
constrained  pass    40 of 40
exceptions   pass    3 of 3, 58 exceptions
===========  ======  =====================

The early run does not judge whether an exception matches a path on a
netlist without scan chains. With OpenSTA, the bounds of sections 6.1 and
6.3 each end at the expected registers in ``func`` and ``extest``: the SPI
pins at their synchronizers, ``rst_n`` at the reset synchronizers, the video
pins and ``bp_ready`` at their input registers, ``trst_n`` at the resets of
the TAP and the boundary-scan register, and every clock but ``tck`` at the
capture stages.

That reading also showed that the case analysis of section 3 did not hold
on that netlist. Synthesis had built ten of the pad multiplexers
(``bp_data[15:8]``, ``bp_valid`` and the output and enable of ``spi_miso``)
from gates with a consensus term, so paths from the update stages still
reached those pins in ``func``, ``bist``, ``tap`` and the flow, and paths from
the core reached them in ``extest``, where ``spi_miso`` missed its ``tck``
budget by 52.1 ns without parasitics. A first layout showed the same fault
at the scan-out multiplexers: the chain ends reached ``bp_data[7:0]`` in
``func`` and missed the bitplane budget by 4.55 ns. Each of these
multiplexers is now one kit cell that synthesis keeps, and the case analysis
cuts the other path.

On the release layout (``runs/signoff_release_1_2.rst``), sign-off's sdc,
constrained, exceptions, slack, clocks and crossings checks pass in all five
modes at the three corners, and the electrical check passes but for the load
range of the two three-state pads. The worst setup slack of ``extest`` at
the slow corner is that of the core's own paths, +0.852 ns, and its pins on
``tck`` have 2.124 ns of input setup and 0.449 ns of input hold.

8.2 Release 1.1 Layout
----------------------

The bond pad load and the flow settings were checked on the routed layout
of release 1.1, which has no boundary-scan register. The constraint files
were read there with the lines that name its cells and ``extest_select`` left
out, in the four modes of that release. The following table gives the
result of that sign-off run (slack, sdc, constrained, exceptions and
electrical at all three corners).

===========  ======  ===========  =========================================================================
Check        Result  Items        Note
===========  ======  ===========  =========================================================================
slack        pass    84 of 84     setup +0.990 ns, hold +0.074 ns, as in release 1.1
constrained  pass    33 of 33
exceptions   pass    3 of 3
sdc          fail    39 of 40     only the ``extest`` port budget, which matches no mode of that layout
electrical   fail    25 of 37     10.35 pF on ``pad_spi_miso/pad`` and ``pad_tdo/pad``, against 10 pF
===========  ======  ===========  =========================================================================

Sign-off now reads the bond pad on every output, 10.35 pF on both
three-state pins at the slow corner (10.34 pF at the typical and fast ones)
where it read 10.25 pF before. The bond pad moves the output port slack by
at most 0.02 ns. The following table gives the worst output slack of
``func`` at the slow corner, timed with OpenROAD on the same layout and the
sign-off parasitics, without and with the bond pad.

=============================  ===========  ===========
Output, check                  Without      With
=============================  ===========  ===========
``bp_data[6]``, setup          +2.61 ns     +2.61 ns
``bp_data[10]``, hold          +3.68 ns     +3.68 ns
``spi_miso``, 10 ns bound      +4.04 ns     +4.02 ns
``tdo``, setup                 +7.93 ns     +7.92 ns
=============================  ===========  ===========

The repair settings were read by the router on the same routed database
with the flow constraints. The timer counts 20 slew and 20 capacitance
misses, all on the output pad pins. Held as sign-off holds them, no slew
or capacitance miss is left, and two pins (the three-state pads) are over
the range of their tables. With the tables' range set to 5 pF and a slew
limit of 0.3 ns on the design, the same count gave 20 pins over their range
and 11,181 slew misses off the pad pins, so the count does see misses where
there are some.

8.3 Flow File
-------------

The flow file of release 1.1 was compared with its earlier form on one
placement of that release's netlist, at the slow corner for setup and the
fast one for hold. The following table gives the worst and total negative
slack.

=============================  ==================  ==================
Point                          Earlier flow file   This flow file
=============================  ==================  ==================
placed, setup                  -9.74 / -64.65 ns   -1.81 / -27.83 ns
after the tree, setup          -7.85 / -44.13 ns   -0.49 / -6.78 ns
after the tree, hold           -1.25 / -71.31 ns   -0.39 / -52.19 ns
=============================  ==================  ==================

The earlier worst paths were the test-mode paths of section 6.4. What is
left after placement is the forwarded-clock latency of section 2.1 and
``clk_core`` paths in the dithering scheduler. After the tree only
``clk_core`` paths into the dithering scheduler miss setup, and the hold
misses lie in the ``clk_core``, ``clk_pix`` and ``clk_half`` domains, mostly
at SRAM inputs. All of these the layout must repair.

The test bypass of each reset synchronizer is a kit multiplexer for the same
reason as the pad multiplexers. A bypass built from gates once failed
sign-off's check of the reset scheme.

8.4 Revision 2.0
----------------

``make signoff`` reads the five mode files at 6.666 ns in the run of
``monsaraz150`` and at 8.333 ns in the run of ``monsaraz``, on the same
final layout, and runs the sdc, constrained, exceptions, slack, clocks and
crossings checks in each. The early run of CI reads them at 6.666 ns on the
placed layout. Their results are given in the run record of release 2.0.
