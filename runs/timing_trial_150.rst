=====================================================
Timing Trial of the Release 1.5 Layout at 150 MHz
=====================================================

1. Run
======

The routed layout of release 1.5 (the ECO layout of commit 62bb7fa, final
DEF sha256 0d163c75) was timed with the core clock at 6.666 ns and the
divided clocks at 13.332 ns, before any change for revision 2.0. Each of
the five modes was read from its own constraint file with
``CORE_PERIOD=6.666``, one session per mode and corner, on the parasitics
that the release 1.5 sign-off run extracted (``slow_1p08V_125C.spef`` and
``fast_1p32V_m40C.spef``). The command was::

    make timing-trial TRIAL_LAYOUT_DEF=<release 1.5 build>/eco/layout/5_final.def \
      TRIAL_SPEF_SLOW=<release 1.5 sign-off>/parasitics/slow_1p08V_125C.spef \
      TRIAL_SPEF_FAST=<release 1.5 sign-off>/parasitics/fast_1p32V_m40C.spef \
      TRIAL_DIR=build/trial/release_1_5

``scripts/trial_timing.tcl`` writes the worst setup and hold path of every
endpoint, and ``scripts/trial_classes.py`` groups the failing ones by the
unit of the endpoint, the kinds and clocks of start and end, and the unit
of the start. The same script at ``CORE_PERIOD=8.333`` gives +1.010 ns in
func at the slow corner, the figure that sign-off recorded for release 1.5,
so the trial reads the layout as sign-off does. The sorting script stops
with an error on a missing table and on a line that does not parse; both
were tried on a copy of the tables (``bist_fast.tsv:5: 7 fields``,
``tap_slow.tsv is missing``).

2. Results
==========

The following table gives the endpoints of each mode and corner at
6.666 ns. Every miss is a setup miss at the slow corner.

=======  ======  =====  ======  =======  ======  ========
Mode     Corner  Check    Ends  Failing   Worst     Total
=======  ======  =====  ======  =======  ======  ========
func     slow    setup  13,543       84  -1.743    -41.05
func     slow    hold   13,263        0  +0.239      0.00
func     fast    setup  13,543        0  +1.423      0.00
func     fast    hold   13,263        0  +0.065      0.00
shift    slow    setup  18,086        0  +1.185      0.00
shift    fast    hold   17,890        0  +0.065      0.00
bist     slow    setup  13,540       84  -1.743    -41.05
tap      slow    setup  13,532       84  -1.743    -41.05
extest   slow    setup  13,497       83  -0.657    -39.31
=======  ======  =====  ======  =======  ======  ========

Hold is met in every mode at both corners, and shift and the fast corner
meet setup. bist and tap fail as func does, and extest fails the same
classes without ``bp_ready``, whose extest budget counts from ``tck``.

The failing endpoints of func at the slow corner fall into seven classes.

==============  =====================================  =====  ========
Class           Path                                   Count  Worst
==============  =====================================  =====  ========
Ready input     ``bp_ready`` pin to ``ready_q``            1  -1.743
Error buffer    macro read data to ``rdata_q``            64  -0.657
Gain solver     ``remainder`` to ``difference_q``          3  -0.362
Statistics      line maximum to ``sum_max``                5  -0.251
FIFO read       macro read data to ``read_data``           9  -0.217
Register unit   core reset to ``active_cycles``            1  -0.148
Decomposition   solver to ``white``                        1  -0.053
==============  =====================================  =====  ========

The slack of every func endpoint at the slow corner is distributed as
follows.

================  =========
Slack (ns)        Endpoints
================  =========
-2.00 to -1.50            1
-0.75 to -0.50           64
-0.50 to -0.25            3
-0.25 to 0.00            16
0.00 to 0.25             24
0.25 to 0.50             51
0.50 to 1.00            436
1.00 to 2.00            806
2.00 and more        12,142
================  =========

3. Findings
===========

The ready input misses by more than the rest together. The device answers
within the 8 ns budget after the ``bp_clk`` pin, whose edge leaves the
output pad 8.33 ns after the ``clk_core`` edge at the slow corner (4.1 ns
of it in the pad at 10 pF), and the ready register takes the answer on the
``clk_half`` edge 13.332 ns later, only 2.9 ns after its own clock edge.
The ready register's path to the port registers on ``clk_half_q`` (half a
core period) had 1.9 ns of slack, and the bitplane outputs, timed against
the ``bp_clk`` pin, 0.3 ns.

The error buffer's read needs 7.32 ns with the release's 0.2 ns of early
clock, and the FIFO's read port 6.88 ns. The four logic classes are paths
that synthesis and layout never had to shorten at 8.333 ns: a 40-gate
subtract chain in the solver, a compare-and-add in the statistics, and the
reset tree of the register unit with sixteen buffers of drive 1.

The changes of revision 2.0 and the figures after each are in the run
record of release 2.0.
