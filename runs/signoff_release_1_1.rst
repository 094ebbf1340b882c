.. ===========================================================================
.. signoff_release_1_1.rst : release 1.1, make signoff on a clean checkout
.. ===========================================================================

==========================
Release 1.1 Sign-off Run
==========================

1 Run
=====

Commit fc47d72 was cloned into an empty folder next to the project's own,
with an empty build folder, and ``make signoff`` was run there. It rebuilt
synthesis, the layout with its repair rounds, the GDS and the views, ran
``signoff run signoff/monsaraz.toml -j 12`` and then the project's own
checks. The layout came out identical to the one of the record run before
it (the same ``5_final.def``, sha256 c4d91ea7), which had recorded the
figures of ``runs/signoff.csv``. The sign-off run ended::

    SIGNOFF OPEN monsaraz (not signed off): 29 passed; open: electrical;
    not applicable: frozen, rebuilt, levels, faults

The one open check is again the load range of the two three-state output
pads, listed in ``signoff/pending`` after the three attempts of
``runs/tristate_load.rst``. Sign-off reads 10.25 pF on both pad pins at
every mode and corner. With the bond pad, which sign-off leaves out, the
load is 10.35 pF (``make check-port-load``).

Release 1.1 differs from release 1.0 in the following ways.

* The dither lanes no longer build the lower limit of q, which never acts.
  Synthesis gives 16,582 standard cells (16,642 as sign-off counts) against
  16,840 (16,900), and the scan chains lose those registers.
* The RTL holds assertions on the error terms entering the lanes, which
  synthesis drops.
* The flow times the ports with the bond pad's 0.101 pF and extracts without
  the bond pads, and the repair stage extracts and times the ports as
  sign-off does.
* The LEF pins stand on the bond pads, and each Liberty model names the
  exceptions that it leaves out.

Release 1.0, commit 25ce3bf, was built again from a clean checkout to
``make final``, and its ``5_final.def`` is byte for byte the one of release
1.0 (sha256 1d88f1f4), so it still builds from its own commit.

2 Worst Paths
=============

The following table gives the worst setup and hold path of each mode at the
slow and fast corners, as ``scripts/worst_paths.py`` reads them from the
run's timing reports. Every path meets timing.

=====  ======  =====  ======  ========================================================  ========================================================
Mode   Corner  Check  Slack   Start                                                     End
=====  ======  =====  ======  ========================================================  ========================================================
bist   slow    setup  +0.990  u_core/u_dith/u_ebuf/u_macro                              u_core/u_dith/u_ebuf/rdata_q[61]$_DFF_PN0_
bist   slow    hold   +0.241  u_core/u_xpose/g_bank[2].g_pos[12].value_q[22]$_DFF_PN0_  u_core/u_xpose/g_bank[0].g_pos[11].value_q[23]$_DFF_PN0_
bist   fast    setup  +2.840  u_core/u_bpout/sent_toggle_q$_DFFE_PN0P_                  u_core/u_bpout/sent_seen_q$_DFF_PN0_
bist   fast    hold   +0.074  u_core/u_tap/u_sync_status/stage1[0]$_DFF_PN0_            u_core/u_tap/u_sync_status/stage2[0]$_DFF_PN0_
func   slow    setup  +0.990  u_core/u_dith/u_ebuf/u_macro                              u_core/u_dith/u_ebuf/rdata_q[61]$_DFF_PN0_
func   slow    hold   +0.241  u_core/u_xpose/g_bank[2].g_pos[12].value_q[22]$_DFF_PN0_  u_core/u_xpose/g_bank[0].g_pos[11].value_q[23]$_DFF_PN0_
func   fast    setup  +2.840  u_core/u_bpout/sent_toggle_q$_DFFE_PN0P_                  u_core/u_bpout/sent_seen_q$_DFF_PN0_
func   fast    hold   +0.074  u_core/u_tap/u_sync_status/stage1[0]$_DFF_PN0_            u_core/u_tap/u_sync_status/stage2[0]$_DFF_PN0_
shift  slow    setup  +1.209  u_core/u_crg/u_div_q                                      bp_data[0]
shift  slow    hold   +0.241  u_core/u_xpose/g_bank[2].g_pos[12].value_q[22]$_DFF_PN0_  u_core/u_xpose/g_bank[0].g_pos[11].value_q[23]$_DFF_PN0_
shift  fast    setup  +6.110  u_core/u_crg/u_div_q                                      bp_data[0]
shift  fast    hold   +0.074  u_core/u_tap/u_sync_status/stage1[0]$_DFF_PN0_            u_core/u_tap/u_sync_status/stage2[0]$_DFF_PN0_
tap    slow    setup  +0.990  u_core/u_dith/u_ebuf/u_macro                              u_core/u_dith/u_ebuf/rdata_q[61]$_DFF_PN0_
tap    slow    hold   +0.241  u_core/u_xpose/g_bank[2].g_pos[12].value_q[22]$_DFF_PN0_  u_core/u_xpose/g_bank[0].g_pos[11].value_q[23]$_DFF_PN0_
tap    fast    setup  +2.840  u_core/u_bpout/sent_toggle_q$_DFFE_PN0P_                  u_core/u_bpout/sent_seen_q$_DFF_PN0_
tap    fast    hold   +0.074  u_core/u_tap/u_sync_status/stage1[0]$_DFF_PN0_            u_core/u_tap/u_sync_status/stage2[0]$_DFF_PN0_
=====  ======  =====  ======  ========================================================  ========================================================

The worst setup path in ``func``, ``bist`` and ``tap`` at the slow corner is
now the error buffer's read into its pin register, and at the fast corner
the bounded crossing of the sent flag from ``clk_half_q`` to ``clk_core``.
In ``shift`` it is the scan output of chain 0 at the ``bp_data[0]`` pad.
The worst hold path is a TAP status synchronizer at the fast corner.

3 Figures
=========

The following table gives the figures of the run beside those of release
1.0.

==========================================  ===========  ===========
Figure                                      1.0          1.1
==========================================  ===========  ===========
synthesized cells (sign-off count)          16,900       16,642
cell area (um2)                             467,163      466,823
starting utilization (%)                    51.8         51.5
worst setup slack, all modes (ns)           +0.871       +0.990
worst hold slack, all modes (ns)            +0.076       +0.074
static IR drop, VDD / VSS (%)               0.22 / 0.24  0.22 / 0.29
power on the workload (mW)                  43.8         43.9
wire length (mm)                            1,363        1,365
DRC violations                              0            0
LVS items passed                            22 of 22     22 of 22
==========================================  ===========  ===========

The drop is fed at the eight core supply pads only (2.65 mV worst on
``VDD``, 3.44 mV on ``VSS``).

4 Clocks
========

The following table gives the skew and insertion delay of each clock with
the run's parasitics, as ``scripts/check_clocks.tcl`` measured them, each
corner in a session of its own.

===============  ======  ==================  ==================
Clock            Sinks   Slow skew, ins.     Fast skew, ins.
                         (ns)                (ns)
===============  ======  ==================  ==================
``clk_core``     4,094   0.612, 2.649        0.214, 1.126
``clk_pix``      226     0.358, 1.054        0.149, 0.443
``tck``          51      0.019, 1.140        0.006, 0.455
``clk_half``     3       0.000, 3.131        0.000, 1.367
``clk_half_q``   20      0.006, 3.702        0.004, 1.599
===============  ======  ==================  ==================

The limits are 1.10 ns of skew and 3.333 ns of insertion for ``clk_core``;
every clock passes.

5 Own Checks
============

The own checks ran after the sign-off run, on the same layout and with its
parasitics. The following table gives their results.

========================  ==================================================================
Check                     Result
========================  ==================================================================
equivalence               placed netlist equal to the RTL (scan_en and test_mode at 0)
floorplan-check           38 of 38 items; starting utilization 51.5%, 52.8% at the end;
                          76 bond pads; a strap set at each of the 8 core supply pads
check-clocks              22 of 22 items (section 4)
check-hold                1,379 hold buffers, 3.74% of the cell area (limit 8%)
check-port-load           480 of 480 items, with the two three-state pad pins reported
                          open at 10.35 pF; least setup slack 1.192 ns at ``bp_data[0]``
                          (shift, slow)
scan-sim                  scan test sequence and its tester cycles (1,635 cycles of 40 ns):
                          8 chains of 540 to 542
xprop-sim                 no unknown control output after reset, synthesized and final
netlist-bist-sim          good die 0x003; each macro's injected fault flags that macro alone;
                          march 5,127 core cycles, 42.7 us at 120 MHz
scan-sim-sdf              slow and fast SDF, 0 timing-check violations after reset
netlist-bist-sim-sdf      good die and the FIFO fault, slow and fast SDF
check-views               16 of 16 items: every endpoint of every mode within 20 ps of the
                          sign-off run at slow and fast, LEF pins on the bond pads, and the
                          note of each Liberty model
========================  ==================================================================

``make signoff`` exited 0, so every own check passed. The scan chain file,
the scan test sequence's tester cycles and the views were written again
from this layout.

6 Repair Stage Against Sign-off
===============================

The repair stage ended on its own criterion in both of its runs. The run
with the flow constraints ended after its second round, which gained
nothing over the first. The misses left there are the 20 output pad pins
at 10 pF against their Liberty limit of 2.1 pF, which no repair reaches.
The run with the shift constraints repaired the shift paths' hold misses
(-0.524 ns at the start) in its first round and ended after its second.
Its closing lines give each mode's port slack, which the following table
sets beside sign-off's output slack (ns, setup at slow, hold at fast).
Sign-off itemizes no input slack, so the input figures of those lines
(1.756 ns of setup in ``func``) are not compared here. They were compared
on the release 1.0 layout in ``runs/pad_load.rst``.

=======  ============  ===========  ===========  =======
Mode     Check         Repair log   Sign-off     Gap
=======  ============  ===========  ===========  =======
func     output setup  2.579        2.607        -0.028
func     output hold   3.730        3.738        -0.008
shift    output setup  1.211        1.209        +0.002
shift    output hold   1.957        1.957        0.000
=======  ============  ===========  ===========  =======

The modes ``bist`` and ``tap`` give the figures of ``func`` in both columns.

7 Release Bars
==============

``signoff run signoff/monsaraz.toml --release -j 12`` was run on the same
build, with its own output folder, after ``make signoff``. Under the
release bars an open item fails, and the kit's extra DRC rules are left out
for a design of over 10,000 cells. It reported::

    note: the kit's extra rules were not run: this is a release of over
    10,000 cells
    FAIL  electrical   25 of 37 items passed, 139 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL monsaraz (not signed off): 29 passed; failed: electrical;
    not applicable: frozen, rebuilt, levels, faults

Every other check passed, with the figures of the release run, and the
worst path of each mode, corner and check read from its timing reports is
the one of section 2. The one failing check is the three-state pads' load
range, open in the release run.
