.. ===========================================================================
.. signoff_release_1_2.rst : release 1.2, make signoff on a clean checkout
.. ===========================================================================

==========================
Release 1.2 Sign-off Run
==========================

1 Run
=====

Commit f0f0dd3 was cloned into an empty folder next to the project's own,
with an empty build folder, and ``make signoff`` was run there. It rebuilt
synthesis, the layout with its three repair passes, the GDS and the views,
ran ``signoff run signoff/monsaraz.toml -j 12`` and then the project's own
checks. The layout came out identical to the one of the record runs before
it (the same ``5_final.def``, sha256 04de5e0d), which had written the
figures of ``runs/signoff.csv``. The sign-off run ended::

    SIGNOFF OPEN monsaraz (not signed off): 29 passed; open: electrical;
    not applicable: frozen, rebuilt, levels, faults

The one open check is again the load range of the two three-state output
pads, listed in ``signoff/pending`` after the three attempts of
``runs/tristate_load.rst``. Every mode's constraints now carry the bond
pad's 0.101 pF beside the 10 pF board load, so sign-off reads 10.35 pF on
both pad pins at slow (10.34 pF at typical and fast) in all five modes,
where release 1.1 read 10.25 pF. The record check passed its 17 items, and
``make signoff`` exited 0.

Release 1.2 differs from release 1.1 in the following ways.

* The TAP has ``EXTEST`` and ``SAMPLE/PRELOAD`` over a boundary-scan
  register of 55 cells at the core edge, and IDCODE version 0x2. Synthesis
  gives 17,077 standard cells (17,137 as sign-off counts) against 16,582
  (16,642), 75 more registers, and the starting utilization is 52.0%
  against 51.5%.
* The mode ``extest`` times every pin against ``tck``. It joins the sdc,
  constrained, exceptions, slack, electrical, clocks and crossings checks,
  which pass in it at every corner but for the open load range.
* The pad and scan-out multiplexers are kept kit cells, so that case
  analysis cuts their other path.
* The bond pad's load is in every mode's constraints, and the repair stage
  holds the output pad pins as sign-off does.
* The repair stage ends with a pass against the ``extest`` constraints.

Release 1.1, commit fc47d72, was built again from a clean checkout to
``make final``, and its ``5_final.def`` is byte for byte the one of release
1.1 (sha256 c4d91ea7), so it still builds from its own commit.

2 Worst Paths
=============

The following table gives the worst setup and hold path of each mode at the
slow and fast corners, as ``scripts/worst_paths.py`` reads them from the
run's timing reports. Every path meets timing.

======  ======  =====  ======  ======================================================  ========================================================
Mode    Corner  Check  Slack   Start                                                   End
======  ======  =====  ======  ======================================================  ========================================================
bist    slow    setup  +0.852  u_core/u_dith/u_ebuf/u_macro                            u_core/u_dith/u_ebuf/rdata_q[0]$_DFF_PN0_
bist    slow    hold   +0.198  u_core/u_xpose/g_bank[2].g_pos[2].value_q[6]$_DFF_PN0_  u_core/u_xpose/g_bank[0].g_pos[15].value_q[11]$_DFF_PN0_
bist    fast    setup  +2.871  u_core/u_bpout/sent_toggle_q$_DFFE_PN0P_                u_core/u_bpout/sent_seen_q$_DFF_PN0_
bist    fast    hold   +0.076  u_core/u_tap/u_sync_status/stage1[0]$_DFF_PN0_          u_core/u_tap/u_sync_status/stage2[0]$_DFF_PN0_
extest  slow    setup  +0.852  u_core/u_dith/u_ebuf/u_macro                            u_core/u_dith/u_ebuf/rdata_q[0]$_DFF_PN0_
extest  slow    hold   +0.198  u_core/u_xpose/g_bank[2].g_pos[2].value_q[6]$_DFF_PN0_  u_core/u_xpose/g_bank[0].g_pos[15].value_q[11]$_DFF_PN0_
extest  fast    setup  +2.871  u_core/u_bpout/sent_toggle_q$_DFFE_PN0P_                u_core/u_bpout/sent_seen_q$_DFF_PN0_
extest  fast    hold   +0.076  u_core/u_tap/u_sync_status/stage1[0]$_DFF_PN0_          u_core/u_tap/u_sync_status/stage2[0]$_DFF_PN0_
func    slow    setup  +0.852  u_core/u_dith/u_ebuf/u_macro                            u_core/u_dith/u_ebuf/rdata_q[0]$_DFF_PN0_
func    slow    hold   +0.198  u_core/u_xpose/g_bank[2].g_pos[2].value_q[6]$_DFF_PN0_  u_core/u_xpose/g_bank[0].g_pos[15].value_q[11]$_DFF_PN0_
func    fast    setup  +2.871  u_core/u_bpout/sent_toggle_q$_DFFE_PN0P_                u_core/u_bpout/sent_seen_q$_DFF_PN0_
func    fast    hold   +0.076  u_core/u_tap/u_sync_status/stage1[0]$_DFF_PN0_          u_core/u_tap/u_sync_status/stage2[0]$_DFF_PN0_
shift   slow    setup  +1.072  u_core/u_crg/u_div_q                                    bp_data[0]
shift   slow    hold   +0.198  u_core/u_xpose/g_bank[2].g_pos[2].value_q[6]$_DFF_PN0_  u_core/u_xpose/g_bank[0].g_pos[15].value_q[11]$_DFF_PN0_
shift   fast    setup  +6.063  u_core/u_crg/u_div_q                                    bp_data[0]
shift   fast    hold   +0.076  u_core/u_tap/u_sync_status/stage1[0]$_DFF_PN0_          u_core/u_tap/u_sync_status/stage2[0]$_DFF_PN0_
tap     slow    setup  +0.852  u_core/u_dith/u_ebuf/u_macro                            u_core/u_dith/u_ebuf/rdata_q[0]$_DFF_PN0_
tap     slow    hold   +0.198  u_core/u_xpose/g_bank[2].g_pos[2].value_q[6]$_DFF_PN0_  u_core/u_xpose/g_bank[0].g_pos[15].value_q[11]$_DFF_PN0_
tap     fast    setup  +2.871  u_core/u_bpout/sent_toggle_q$_DFFE_PN0P_                u_core/u_bpout/sent_seen_q$_DFF_PN0_
tap     fast    hold   +0.076  u_core/u_tap/u_sync_status/stage1[0]$_DFF_PN0_          u_core/u_tap/u_sync_status/stage2[0]$_DFF_PN0_
======  ======  =====  ======  ======================================================  ========================================================

The core's clocks run in ``extest`` as in ``func``, so its worst paths are
the core's. The paths that only ``extest`` times are those of the pins on
``tck``. The repair stage's last pass, against the ``extest`` constraints,
gave the following port slack for them, in the same timer as sign-off with
the same extraction (setup at slow, hold at fast): input setup 2.124 ns at
``spi_mosi`` into its synchronizer, input hold 0.449 ns at ``tdi``, output
setup 6.013 ns and output hold 52.227 ns. In sign-off's own reports of
``extest``, the worst path that starts or ends at a pin or a boundary-scan
stage is ``spi_mosi`` into its synchronizer at 2.124 ns of setup (slow), and
a hold of 0.142 ns from an update stage to itself (fast).

3 Figures
=========

The following table gives the figures of the run beside those of release
1.1.

==========================================  ===========  ===========
Figure                                      1.1          1.2
==========================================  ===========  ===========
synthesized cells (sign-off count)          16,642       17,137
cell area (um2)                             466,823      476,550
starting utilization (%)                    51.5         52.0
worst setup slack, all modes (ns)           +0.990       +0.852
worst hold slack, all modes (ns)            +0.074       +0.076
static IR drop, VDD / VSS (%)               0.22 / 0.29  0.23 / 0.23
power on the workload (mW)                  43.9         44.0
wire length (mm)                            1,365        1,489
timed endpoints                             56,762       70,591
exceptions                                  41           60
DRC violations                              0            0
LVS items passed                            22 of 22     22 of 22
==========================================  ===========  ===========

The drop is fed at the eight core supply pads only (2.81 mV worst on
``VDD``, 2.77 mV on ``VSS``). The fifth mode and the boundary-scan
crossings account for the added endpoints and exceptions.

4 Clocks
========

The following table gives the skew and insertion delay of each clock with
the run's parasitics, as ``scripts/check_clocks.tcl`` measured them, each
corner in a session of its own.

===============  ======  ==================  ==================
Clock            Sinks   Slow skew, ins.     Fast skew, ins.
                         (ns)                (ns)
===============  ======  ==================  ==================
``clk_core``     4,094   0.685, 2.552        0.248, 1.027
``clk_pix``      226     0.168, 1.226        0.070, 0.514
``tck``          127     0.235, 2.770        0.054, 1.147
``clk_half``     3       0.001, 2.880        0.001, 1.247
``clk_half_q``   20      0.006, 3.443        0.003, 1.484
===============  ======  ==================  ==================

``tck`` now reaches the 75 registers of the boundary-scan cells round the
core edge beside the 52 of the TAP, 27 of the 127 on its falling edge. Its
tree lies within the 4.0 ns of skew and 40 ns of insertion that the check
allows at 100 ns. The limits are 1.10 ns of skew and 3.333 ns of insertion
for ``clk_core``, and every clock passes. The cells' places are recorded in
``runs/boundary_scan_placement.rst``.

5 Own Checks
============

The own checks ran after the sign-off run, on the same layout and with its
parasitics. The following table gives their results.

========================  ==================================================================
Check                     Result
========================  ==================================================================
equivalence               placed netlist equal to the RTL (scan_en and test_mode at 0)
floorplan-check           38 of 38 items; starting utilization 52.0%, 53.3% at the end;
                          no cell, macro or signal wire in the keep-out; 76 bond pads; a
                          strap set at each of the 8 core supply pads
check-clocks              22 of 22 items (section 4)
check-hold                1,444 hold buffers, 4.11% of the cell area (limit 8%)
scan-sim                  scan test sequence and its tester cycles (1,638 cycles of 40 ns):
                          8 chains of 540 to 543
xprop-sim                 no unknown control output after reset, synthesized and final
netlist-bist-sim          good die; each macro's injected fault flags that macro alone;
                          march 5,127 core cycles, 42.7 us at 120 MHz
scan-sim-sdf              slow and fast SDF, 0 timing-check violations after reset
netlist-bist-sim-sdf      good die and the FIFO fault, slow and fast SDF, 0 timing-check
                          violations after reset
board-test-sim            board test from the BSDL (7,168 TCK cycles): 2,259 pin values and
                          4,840 TDO values as expected
board-test-sim-sdf        the same at slow and fast, 0 timing-check violations in the TAP,
                          the boundary-scan register and the pads (15 and 44 in the core,
                          which the board's pin patterns clock)
check-views               19 of 19 items: every endpoint of every mode, ``extest``
                          included, within 20 ps of the sign-off run at slow and fast, LEF
                          pins on the bond pads, and the note of each Liberty model
========================  ==================================================================

``make signoff`` exited 0, so every own check passed. The BSDL check, which
the board test runs first, passed: the BSDL equals what the pad and cell
table and the TAP's RTL give, and GHDL analysed it without a message. The
ring's RTL and the interface table are compared with the same table in CI
(``make bsr-check``).
The scan chain file, the scan test sequence's tester cycles and the views
were written again from this layout.

6 Repair Passes
===============

The repair stage ran three passes on the routed database. The pass with
the flow constraints found nothing to repair and ended at once, at 0.629 ns
of setup and 0.051 ns of hold, with 0 slew and capacitance misses, since
the output pad pins are now held as sign-off holds them and no longer count
as misses. The pass with the shift constraints inserted 285 hold buffers on
the scan paths in one round. The pass with the ``extest`` constraints
inserted 299 hold buffers on the pins' paths into the boundary-scan capture
stages, all on the branches into the cells, and ended after one round at
0.852 ns of setup and 0.076 ns of hold. The slow corner's ``tck`` insertion
(2.55 ns to those stages) set the need there, and the repair added about
twice the delay that the slow corner lacked. The following lines of its log
give each mode's port slack (ns, setup at slow, hold at fast)::

    eco ports func: input setup 1.106 hold 0.449, output setup 2.880 hold 3.796
    eco ports shift: input setup 7.570 hold 0.449, output setup 1.074 hold 2.110
    eco ports bist: input setup 1.106 hold 0.449, output setup 2.880 hold 3.796
    eco ports tap: input setup 1.106 hold 0.449, output setup 2.880 hold 3.796
    eco ports extest: input setup 2.124 hold 0.449, output setup 6.013 hold 52.227

7 Release Bars
==============

``signoff run signoff/monsaraz.toml --release -j 12`` was run on the same
build, with its own output folder, after ``make signoff``. Under the
release bars an open item fails, and the kit's extra DRC rules are left out
for a design of over 10,000 cells. It reported::

    note: the kit's extra rules were not run: this is a release of over
    10,000 cells
    FAIL  electrical   31 of 46 items passed, 428 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL monsaraz (not signed off): 29 passed; failed: electrical;
    not applicable: frozen, rebuilt, levels, faults

The 15 failed items are the capacitance items of the five modes at the
three corners, each with the two three-state pad pins at 10.34 or 10.35 pF.
Every other check passed, with the figures of the release run, and the
worst path of each mode, corner and check read from its timing reports is
that of section 2. The mutant check drew the same mutants, with the same
verdicts as in the release run: 28 of 30 caught, mutant 19 proved equivalent,
mutant 18 set aside and drawn again, survivors 3 and 16, and 20 of 20 in
control logic.
