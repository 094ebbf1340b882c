.. ===========================================================================
.. signoff_release.rst : release 1.0, make signoff on a clean checkout
.. ===========================================================================

==========================
Release 1.0 Sign-off Run
==========================

1 Run
=====

Commit 25ce3bf was cloned into an empty folder next to the project's own,
with an empty build folder, and ``make signoff`` was run there. It rebuilt
synthesis, the layout with its repair rounds, the GDS and the views, ran
``signoff run signoff/monsaraz.toml -j 12`` and then the project's own
checks. The layout came out identical to the one of the record run before
it (the same ``5_final.def``, sha256 1d88f1f4), which had recorded the
figures of ``runs/signoff.csv``. The sign-off run ended::

    SIGNOFF OPEN monsaraz (not signed off): 29 passed; open: electrical;
    not applicable: frozen, rebuilt, levels, faults

The one open check is the load range of the two three-state output pads,
listed in ``signoff/pending`` after the three attempts of
``runs/tristate_load.rst``. The lines behind it, the same at every mode
and corner::

    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst
    pad_spi_miso/pad 1.025e+04 fF (at most 1e+04), pad_tdo/pad 1.025e+04 fF

The flow reruns a stage only when the content of its inputs changes. On the
record layout, ``make final`` ran no stage, neither as it stood nor with a
comment line added to ``flow/settings.tcl``, whose comments and blank lines
the stamps leave out.

A first release run, on a clean checkout of commit a3ca203, ended with the
same verdict and the same figures, but its own equivalence check failed:
the checker refused the placed netlist, which held the 76 bond pads, cells
without a model. Commit 25ce3bf leaves them out of that netlist and changes
nothing else that the build reads, so the release run was made again on it.

2 Worst Paths
=============

The following table gives the worst setup and hold path of each mode at the
slow and fast corners, as ``scripts/worst_paths.py`` reads them from the
run's timing reports. Every path meets timing.

=====  ======  =====  ======  =====================================================  ==============================================
Mode   Corner  Check  Slack   Start                                                  End
=====  ======  =====  ======  =====================================================  ==============================================
bist   slow    setup  +0.871  u_core/u_bpout/sent_toggle_q$_DFFE_PN0P_               u_core/u_bpout/sent_seen_q$_DFF_PN0_
bist   slow    hold   +0.249  u_core/u_bpout/g_entry[2].stored_data_q[26]$_DFF_PN0_  u_core/u_band/u_blue_0/rdata_q[3]$_DFF_PN0_
bist   fast    setup  +2.633  u_core/u_bpout/sent_toggle_q$_DFFE_PN0P_               u_core/u_bpout/sent_seen_q$_DFF_PN0_
bist   fast    hold   +0.076  u_core/u_tap/u_sync_status/stage1[1]$_DFF_PN0_         u_core/u_tap/u_sync_status/stage2[1]$_DFF_PN0_
func   slow    setup  +0.871  u_core/u_bpout/sent_toggle_q$_DFFE_PN0P_               u_core/u_bpout/sent_seen_q$_DFF_PN0_
func   slow    hold   +0.249  u_core/u_bpout/g_entry[2].stored_data_q[26]$_DFF_PN0_  u_core/u_band/u_blue_0/rdata_q[3]$_DFF_PN0_
func   fast    setup  +2.633  u_core/u_bpout/sent_toggle_q$_DFFE_PN0P_               u_core/u_bpout/sent_seen_q$_DFF_PN0_
func   fast    hold   +0.076  u_core/u_tap/u_sync_status/stage1[1]$_DFF_PN0_         u_core/u_tap/u_sync_status/stage2[1]$_DFF_PN0_
shift  slow    setup  +1.631  u_core/u_crg/u_div_q                                   bp_data[0]
shift  slow    hold   +0.249  u_core/u_bpout/g_entry[2].stored_data_q[26]$_DFF_PN0_  u_core/u_band/u_blue_0/rdata_q[3]$_DFF_PN0_
shift  fast    setup  +6.228  u_core/u_crg/u_div_q                                   bp_data[0]
shift  fast    hold   +0.076  u_core/u_tap/u_sync_status/stage1[1]$_DFF_PN0_         u_core/u_tap/u_sync_status/stage2[1]$_DFF_PN0_
tap    slow    setup  +0.871  u_core/u_bpout/sent_toggle_q$_DFFE_PN0P_               u_core/u_bpout/sent_seen_q$_DFF_PN0_
tap    slow    hold   +0.249  u_core/u_bpout/g_entry[2].stored_data_q[26]$_DFF_PN0_  u_core/u_band/u_blue_0/rdata_q[3]$_DFF_PN0_
tap    fast    setup  +2.633  u_core/u_bpout/sent_toggle_q$_DFFE_PN0P_               u_core/u_bpout/sent_seen_q$_DFF_PN0_
tap    fast    hold   +0.076  u_core/u_tap/u_sync_status/stage1[1]$_DFF_PN0_         u_core/u_tap/u_sync_status/stage2[1]$_DFF_PN0_
=====  ======  =====  ======  =====================================================  ==============================================

The worst setup path in ``func``, ``bist`` and ``tap`` is the bounded
crossing of the sent flag from ``clk_half_q`` to ``clk_core``. In ``shift``
it is the scan output of chain 0 at the ``bp_data[0]`` pad. The worst hold
path is a TAP status synchronizer at the fast corner.

3 Figures
=========

The following table gives the figures of the run beside those of the third
run at W = 64 on the 2,000 um die.

==========================================  ===========  ===========
Figure                                      Run 3        Release
==========================================  ===========  ===========
die (um)                                    2,000        2,160
synthesized cells (sign-off count)          25,325       16,900
cell area (um2)                             813,334      467,163
starting utilization (%)                    67.2         51.8
worst setup slack, all modes (ns)           +0.79        +0.871
worst hold slack, all modes (ns)            +0.07        +0.076
static IR drop, VDD / VSS (%)               0.32 / --    0.22 / 0.24
power on the workload (mW)                  49.6         43.8
wire length (mm)                            2,762        1,363
DRC violations                              0            0
LVS items passed                            21 of 21     22 of 22
==========================================  ===========  ===========

The drop is fed at the eight core supply pads only (2.65 mV worst on
``VDD``, 2.92 mV on ``VSS``). DRC counts no marker; the 868 ``Pad.fR``
markers where the kit's bond pad meets its I/O cell are noted by sign-off
and not counted.

4 Clocks
========

The following table gives the skew and insertion delay of each clock with
the run's parasitics, as ``scripts/check_clocks.tcl`` measured them, each
corner in a session of its own.

===============  ======  ==================  ==================
Clock            Sinks   Slow skew, ins.     Fast skew, ins.
                         (ns)                (ns)
===============  ======  ==================  ==================
``clk_core``     4,146   0.591, 2.679        0.233, 1.124
``clk_pix``      226     0.456, 1.041        0.196, 0.452
``tck``          51      0.009, 1.664        0.003, 0.684
``clk_half``     3       0.016, 3.340        0.007, 1.410
``clk_half_q``   20      0.007, 3.644        0.004, 1.566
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
floorplan-check           38 of 38 items; starting utilization 51.8%, 52.6% at the end;
                          76 bond pads; a strap set at each of the 8 core supply pads
check-clocks              22 of 22 items (section 4)
check-hold                1,163 hold buffers, 3.33% of the cell area (limit 8%)
scan-sim                  scan test sequence and its tester cycles: 8 chains of 546 to 550
xprop-sim                 no unknown control output after reset, synthesized and final
netlist-bist-sim          good die 0x003; each macro's injected fault flags that macro alone;
                          march 5,127 core cycles, 42.7 us at 120 MHz, sequence 58.1 us at
                          10 MHz TCK
scan-sim-sdf              slow and fast SDF, 0 timing-check violations after reset
netlist-bist-sim-sdf      good die and the FIFO fault, slow and fast SDF
check-views               14 of 14 items: every endpoint of every mode within 20 ps of the
                          sign-off run at slow and fast
========================  ==================================================================

The SDF runs annotate every cell with a timing arc. The SRAM models are
timed at their pins only, and both corners take the nominal RC of the
flow's extraction, not sign-off's minimum and maximum.

The pictures ``signoff_release_strap_vdd_n.png`` and
``signoff_release_strap_vss_n.png`` show the north ``VDD`` and ``VSS`` pads
with their straps (``make pictures STRAP_PICTURE=runs/signoff_release_strap``
on the same layout).

6 Release Bars
==============

``signoff run signoff/monsaraz.toml --release -j 8`` was run on the build of
the first release checkout (commit a3ca203). Its final DEF and netlists are
byte for byte those that commit 25ce3bf builds, and its GDS has the same size
and differs only in the date stamps of its records. Under the release bars an open item
fails, and the kit's extra DRC rules are left out for a design of over
10,000 cells. It reported::

    note: the kit's extra rules were not run: this is a release of over
    10,000 cells
    FAIL  electrical   25 of 37 items passed, 286 s
    SIGNOFF FAIL monsaraz (not signed off): 29 passed; failed: electrical;
    not applicable: frozen, rebuilt, levels, faults

Every other check passed, with the figures of the release run. The one
failing check is the three-state pads' load range, open in the release
run.
