.. ===========================================================================
.. integration.rst : integration notes for the chip team
.. ===========================================================================

==================================
Monsaraz-FSC Integration Notes
==================================

1 Design
========

``monsaraz`` is a pad-limited die of 2,000 x 2,000 um in IHP SG13G2. A ring
of 76 pads, 19 on each side, surrounds one flat core, ``fsc_core``, with ten
SRAM macros. The core runs from a 1.2 V supply and the pads from 3.3 V. The
function, the ports and the registers are given in Monsaraz-FSC
Specification and Monsaraz-FSC Ports and Registers, and the timing in
Monsaraz-FSC Timing Constraints. These notes cover what a team needs to place
the chip on a board or in a package and to test it.

2 Deliverables
==============

The following table gives each deliverable, the make target that produces it
and where it is found. Results go to ``build/``, which is not part of the
repository.

============================  ========================  ================================================
Deliverable                   Target                    Result
============================  ========================  ================================================
GDS                           ``make views``            ``build/views/monsaraz.gds``
Final netlist                 ``make views``            ``build/views/monsaraz.v``
LEF abstract                  ``make views``            ``build/views/monsaraz.lef``
Liberty per corner            ``make views``            ``build/views/monsaraz_slow.lib``, ``_typ``, ``_fast``
SPEF per corner               ``make views``            ``build/views/monsaraz_slow.spef``, ``_typ``, ``_fast``
SDC per mode                  ``make views``            ``build/views/monsaraz_func.sdc``, ``_shift``, ``_bist``, ``_tap``
Scan chain definitions        ``make place``            ``build/layout/scan_chains.txt``
TAP sequence for scan         none                      ``tests/cases/tap_scan.seq``
TAP sequence for BIST         none                      ``tests/cases/tap_bist.seq``
Pad list                      none                      section 3 of these notes
============================  ========================  ================================================

``make views`` runs the layout through to the final database and the GDS
first. ``make signoff`` rebuilds from a clean tree through ``gds`` and
``views`` and then runs the sign-off checks and the project's own checks.
Views are build results and are not kept in the repository; a hand-off
takes them from a ``make signoff`` of the released commit.

The typical SPEF comes from the one nominal extraction rule set of the kit.
The slow and fast SPEF are those of the sign-off extraction when it is newer
than the layout, and copies of the nominal one otherwise, as the views log
states. The netlist is written without filler cells. The scan chain file
lists each chain with its scan-in and scan-out pad and length, then every
register in shift order with its domain and clock edge. The TAP sequences
give one ``tck`` cycle a line and are described in Monsaraz-FSC Test
Sequences, section 2. ``make scan-sim`` and ``make netlist-bist-sim`` run them
on the layout netlist.

3 Pad List
==========

The pads are ``sg13g2`` I/O cells of 80 um width on a pitch of 81 um, with an
I/O filler in each gap and ``sg13g2_Corner`` cells at the corners. The tables
below give the pads of each side in order, from position 1 to 19. Position 1
is the southernmost pad on the west and east sides and the westernmost pad on
the north and south sides. Each side has one core supply and one core ground
pad. The four pad supply and four pad ground pads sit on the west, north and
east sides, and the ring joins them by abutment, so the six output pads of
the south side draw their current through the neighbouring sides.

3.1 West Side
-------------

The west side carries ``vid_data[13:0]``, with the scan inputs at its south
end.

========  ====================  ==========================  ==============================
Position  Instance              Cell                        Signal
========  ====================  ==========================  ==============================
1         ``pad_vid_data_0``    ``sg13g2_IOPadIn``          ``vid_data[0]``, scan-in 0
2         ``pad_vid_data_1``    ``sg13g2_IOPadIn``          ``vid_data[1]``, scan-in 1
3         ``pad_iovdd_w0``      ``sg13g2_IOPadIOVdd``       pad supply IOVDD
4         ``pad_vid_data_2``    ``sg13g2_IOPadIn``          ``vid_data[2]``, scan-in 2
5         ``pad_vid_data_3``    ``sg13g2_IOPadIn``          ``vid_data[3]``, scan-in 3
6         ``pad_vid_data_4``    ``sg13g2_IOPadIn``          ``vid_data[4]``, scan-in 4
7         ``pad_vdd_w``         ``sg13g2_IOPadVdd``         core supply VDD
8         ``pad_vid_data_5``    ``sg13g2_IOPadIn``          ``vid_data[5]``, scan-in 5
9         ``pad_vid_data_6``    ``sg13g2_IOPadIn``          ``vid_data[6]``, scan-in 6
10        ``pad_vid_data_7``    ``sg13g2_IOPadIn``          ``vid_data[7]``, scan-in 7
11        ``pad_iovss_w0``      ``sg13g2_IOPadIOVss``       pad ground IOVSS
12        ``pad_vid_data_8``    ``sg13g2_IOPadIn``          ``vid_data[8]``
13        ``pad_vid_data_9``    ``sg13g2_IOPadIn``          ``vid_data[9]``
14        ``pad_vid_data_10``   ``sg13g2_IOPadIn``          ``vid_data[10]``
15        ``pad_vss_w``         ``sg13g2_IOPadVss``         core ground VSS
16        ``pad_vid_data_11``   ``sg13g2_IOPadIn``          ``vid_data[11]``
17        ``pad_vid_data_12``   ``sg13g2_IOPadIn``          ``vid_data[12]``
18        ``pad_iovdd_w1``      ``sg13g2_IOPadIOVdd``       pad supply IOVDD
19        ``pad_vid_data_13``   ``sg13g2_IOPadIn``          ``vid_data[13]``
========  ====================  ==========================  ==============================

3.2 North Side
--------------

The north side carries the video clock and sync inputs, with ``vid_clk``
nearest the northwest corner, and ``vid_data[23:14]``.

========  ====================  ==========================  ==============================
Position  Instance              Cell                        Signal
========  ====================  ==========================  ==============================
1         ``pad_vid_clk``       ``sg13g2_IOPadIn``          ``vid_clk``
2         ``pad_vid_de``        ``sg13g2_IOPadIn``          ``vid_de``
3         ``pad_vid_hsync``     ``sg13g2_IOPadIn``          ``vid_hsync``
4         ``pad_iovdd_n0``      ``sg13g2_IOPadIOVdd``       pad supply IOVDD
5         ``pad_vid_vsync``     ``sg13g2_IOPadIn``          ``vid_vsync``
6         ``pad_vid_data_23``   ``sg13g2_IOPadIn``          ``vid_data[23]``
7         ``pad_vid_data_22``   ``sg13g2_IOPadIn``          ``vid_data[22]``
8         ``pad_vdd_n``         ``sg13g2_IOPadVdd``         core supply VDD
9         ``pad_vid_data_21``   ``sg13g2_IOPadIn``          ``vid_data[21]``
10        ``pad_vid_data_20``   ``sg13g2_IOPadIn``          ``vid_data[20]``
11        ``pad_vid_data_19``   ``sg13g2_IOPadIn``          ``vid_data[19]``
12        ``pad_iovss_n0``      ``sg13g2_IOPadIOVss``       pad ground IOVSS
13        ``pad_vid_data_18``   ``sg13g2_IOPadIn``          ``vid_data[18]``
14        ``pad_vid_data_17``   ``sg13g2_IOPadIn``          ``vid_data[17]``
15        ``pad_vss_n``         ``sg13g2_IOPadVss``         core ground VSS
16        ``pad_vid_data_16``   ``sg13g2_IOPadIn``          ``vid_data[16]``
17        ``pad_vid_data_15``   ``sg13g2_IOPadIn``          ``vid_data[15]``
18        ``pad_iovss_n1``      ``sg13g2_IOPadIOVss``       pad ground IOVSS
19        ``pad_vid_data_14``   ``sg13g2_IOPadIn``          ``vid_data[14]``
========  ====================  ==========================  ==============================

3.3 East Side
-------------

The east side carries the bitplane port, with ``bp_clk``, ``bp_valid`` and
``bp_ready`` in the middle and the scan outputs at its north end.

========  ====================  ==========================  ==============================
Position  Instance              Cell                        Signal
========  ====================  ==========================  ==============================
1         ``pad_bp_data_11``    ``sg13g2_IOPadOut16mA``     ``bp_data[11]``
2         ``pad_bp_data_10``    ``sg13g2_IOPadOut16mA``     ``bp_data[10]``
3         ``pad_bp_data_9``     ``sg13g2_IOPadOut16mA``     ``bp_data[9]``
4         ``pad_iovss_e0``      ``sg13g2_IOPadIOVss``       pad ground IOVSS
5         ``pad_bp_data_8``     ``sg13g2_IOPadOut16mA``     ``bp_data[8]``
6         ``pad_bp_data_7``     ``sg13g2_IOPadOut16mA``     ``bp_data[7]``, scan-out 7
7         ``pad_bp_data_6``     ``sg13g2_IOPadOut16mA``     ``bp_data[6]``, scan-out 6
8         ``pad_vss_e``         ``sg13g2_IOPadVss``         core ground VSS
9         ``pad_bp_ready``      ``sg13g2_IOPadIn``          ``bp_ready``
10        ``pad_bp_clk``        ``sg13g2_IOPadOut16mA``     ``bp_clk``
11        ``pad_bp_valid``      ``sg13g2_IOPadOut16mA``     ``bp_valid``
12        ``pad_vdd_e``         ``sg13g2_IOPadVdd``         core supply VDD
13        ``pad_bp_data_5``     ``sg13g2_IOPadOut16mA``     ``bp_data[5]``, scan-out 5
14        ``pad_bp_data_4``     ``sg13g2_IOPadOut16mA``     ``bp_data[4]``, scan-out 4
15        ``pad_bp_data_3``     ``sg13g2_IOPadOut16mA``     ``bp_data[3]``, scan-out 3
16        ``pad_iovdd_e0``      ``sg13g2_IOPadIOVdd``       pad supply IOVDD
17        ``pad_bp_data_2``     ``sg13g2_IOPadOut16mA``     ``bp_data[2]``, scan-out 2
18        ``pad_bp_data_1``     ``sg13g2_IOPadOut16mA``     ``bp_data[1]``, scan-out 1
19        ``pad_bp_data_0``     ``sg13g2_IOPadOut16mA``     ``bp_data[0]``, scan-out 0
========  ====================  ==========================  ==============================

3.4 South Side
--------------

The south side carries the SPI port, the TAP, the core clock, the reset, the
test pins and ``bp_data[15:12]``.

========  ====================  ==========================  ==============================
Position  Instance              Cell                        Signal
========  ====================  ==========================  ==============================
1         ``pad_spi_sck``       ``sg13g2_IOPadIn``          ``spi_sck``
2         ``pad_spi_cs_n``      ``sg13g2_IOPadIn``          ``spi_cs_n``
3         ``pad_spi_mosi``      ``sg13g2_IOPadIn``          ``spi_mosi``
4         ``pad_spi_miso``      ``sg13g2_IOPadTriOut16mA``  ``spi_miso``
5         ``pad_tck``           ``sg13g2_IOPadIn``          ``tck``
6         ``pad_tms``           ``sg13g2_IOPadIn``          ``tms``
7         ``pad_tdi``           ``sg13g2_IOPadIn``          ``tdi``
8         ``pad_tdo``           ``sg13g2_IOPadTriOut16mA``  ``tdo``
9         ``pad_trst_n``        ``sg13g2_IOPadIn``          ``trst_n``
10        ``pad_vdd_s``         ``sg13g2_IOPadVdd``         core supply VDD
11        ``pad_clk_core``      ``sg13g2_IOPadIn``          ``clk_core``
12        ``pad_vss_s``         ``sg13g2_IOPadVss``         core ground VSS
13        ``pad_rst_n``         ``sg13g2_IOPadIn``          ``rst_n``
14        ``pad_test_mode``     ``sg13g2_IOPadIn``          ``test_mode``
15        ``pad_scan_en``       ``sg13g2_IOPadIn``          ``scan_en``
16        ``pad_bp_data_15``    ``sg13g2_IOPadOut16mA``     ``bp_data[15]``
17        ``pad_bp_data_14``    ``sg13g2_IOPadOut16mA``     ``bp_data[14]``
18        ``pad_bp_data_13``    ``sg13g2_IOPadOut16mA``     ``bp_data[13]``
19        ``pad_bp_data_12``    ``sg13g2_IOPadOut16mA``     ``bp_data[12]``
========  ====================  ==========================  ==============================

4 Board Requirements
====================

4.1 Supplies and Loads
----------------------

The core supply VDD is 1.2 V and the pad supply IOVDD 3.3 V. The chip is
timed at three corners: slow at 1.08 V, 3.0 V and 125 C, typical at 1.20 V,
3.3 V and 25 C, and fast at 1.32 V, 3.6 V and -40 C. Every output is timed
into 10 pF, and every input with the slope of a strong driver
(``sg13g2_buf_8``). A board that loads an output with more than 10 pF, or
drives an input more slowly, leaves the timed conditions.

4.2 Port Budgets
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
(4.17 ns) after each rising edge of ``bp_clk``, so the beat is centred in the
receiver's window when the three traces are matched in length. ``bp_clk`` is
a forwarded clock and stays low while the output side is in reset.

The SPI inputs have no budget against a clock. The core oversamples them,
and the board must meet the phase times of Monsaraz-FSC Ports and Registers,
section 5.2. ``rst_n`` is
asserted asynchronously and released through synchronizers. ``trst_n`` is
released while ``tms`` is high. ``test_mode`` and ``scan_en`` are static in
operation and held low.

5 Reset and Power-Up
====================

The chip has no power-on reset, so the board must hold ``rst_n`` low until the
supplies and ``clk_core`` are stable. The reset synchronizers release only on
clock edges, so ``clk_core`` must run when ``rst_n`` rises, and ``vid_clk``
must run before the video port is used. The sequence is as follows:

1. Hold ``rst_n`` and ``trst_n`` low, ``test_mode`` and ``scan_en`` low, and
   ``spi_cs_n`` high while VDD and IOVDD ramp.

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

``CTRL.PIX_RESET`` resets the video side alone, for instance while the video
source changes its timing. Lines that are complete at that time still leave
the chip.

6 Scan Test
===========

6.1 Test Pins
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

6.2 Chains
----------

There are eight chains, balanced to within 2% of each other. Every chain
starts with registers of the pixel domain, crosses into the core domain once
through a lockup latch (``sg13g2_dllrq_1``), and ends on an ordinary core
register. The TAP
registers are not scanned. The SRAM macros are not on the chains, and their
read data registers capture unknown values unless the patterns model the
macros, so pattern generation must treat the macro outputs as unknown. The
scan chain file of section 2 gives the order of every chain.

6.3 Procedure
-------------

Both clock pads are pulsed together from one tester source at 25 MHz (40 ns).
Inputs change between 4 ns and 10 ns after the rising edge, and the scan
outputs are strobed in the last 10 ns before the next rising edge
(Monsaraz-FSC Timing Constraints, section 4.2). A pattern is applied as
follows:

1. Run the TAP sequence for scan, which resets the TAP, reads the IDCODE
   and leaves the TAP in Test-Logic-Reset with ``tdo`` at high impedance.
   Hold ``test_mode`` at 1 and ``rst_n`` high.

2. With ``scan_en`` at 1, shift the longest chain's length in clock pulses,
   driving ``vid_data[7:0]`` and strobing ``bp_data[7:0]``.

3. With ``scan_en`` at 0, apply the capture pulse on both clocks.

4. Shift the response out while the next pattern is shifted in.

One load takes as many 40 ns cycles as the longest chain has registers, as
given in the scan chain file. Test patterns are not part of this delivery.
The gate-level scan run applies inputs 10 ns before the rising edge and
strobes the outputs 10 ns after it (Monsaraz-FSC Test Sequences, section 3). That cycle is not the one that the shift-mode constraints time,
so a tester program must follow the constraints.

7 Memory BIST
=============

The memory BIST runs in the functional configuration, with ``test_mode`` and
``scan_en`` at 0, ``clk_core`` at up to 120 MHz and ``tck`` at up to 10 MHz.
A march takes 5,127 core cycles, 42.7 us at 120 MHz (Monsaraz-FSC
Specification, section 7.4). The TAP sequence for BIST holds the following
steps, with every data register shifted least significant bit first:

1. Release ``rst_n`` and reset the TAP, with ``trst_n`` low or five ``tck``
   cycles with ``tms`` high. The sequence then reads the IDCODE.

2. Load instruction 1001 (``MBIST_STATUS``) and shift 12 bits. The status must
   read 0x002, ``ready`` set and ``done`` clear.

3. Load instruction 1000 (``MBIST_CTRL``), shift a 0 through Update-DR and
   then a 1. The march starts at the change from 0 to 1.

4. Wait in Run-Test/Idle, for example 500 ``tck`` cycles at 10 MHz with
   ``clk_core`` at 120 MHz, or poll ``MBIST_STATUS`` until ``done`` is 1.

5. Load instruction 1001 and shift 12 bits. A pass reads 0x003. A fail bit
   set in bits 11 to 2 names the failing macro: the input FIFO, the error
   buffer, then the band buffers red 0, red 1, green 0, green 1, blue 0,
   blue 1, white 0 and white 1.

6. Apply ``rst_n`` before returning to operation, because the video path is
   undefined while a march runs.

The sign-off checks time this configuration as mode ``bist``, with the macros
on their BIST ports.

8 Known Gaps
============

This revision has the following limits, which the chip team must allow for:

- The TAP has no boundary-scan register and implements neither SAMPLE/PRELOAD
  nor EXTEST. Every instruction code other than IDCODE, ``MBIST_CTRL`` and
  ``MBIST_STATUS`` selects BYPASS, so board interconnect cannot be tested
  through the TAP.

- The manufacturer field of the IDCODE (0x000) is a placeholder until a JEDEC
  code is assigned.

- The slow and fast SPEF are nominal unless a current sign-off extraction
  exists.
