.. ===========================================================================
.. xpose_width_trial.rst : corner-turn width trial synthesis
.. ===========================================================================

==========================
Corner-Turn Width Trial
==========================

1 Purpose
=========

The transposer's ``XPOSE_WIDTH`` (W) sets most of the register count of the
core (Monsaraz-FSC Specification, section 3.2). The complete RTL was
synthesized at every allowed width with ``make xpose-trial``, which passes W
to the transposer through a configuration in each trial's own folder and
leaves the RTL default alone.

2 Results
=========

The counts below come from the flat netlist by instance prefix
(``scripts/count_cells.py``). Cells are standard cells, and logic cells leave
out buffers and tie cells. The starting utilization is the standard-cell area
plus the 0.642 mm2 of the ten macros, over the 1,450 um square core of the
floorplan settings (2.1025 mm2), against the planned 52%.

====  ===========  ===========  ==========  ===============  ===========
W     Cells        Logic cells  Flip-flops  Cell area (um2)  Start util.
====  ===========  ===========  ==========  ===============  ===========
16    16,611       14,608       4,396       328,442          46.2%
32    19,535       17,124       5,655       406,676          49.9%
48    22,254       19,489       6,914       484,033          53.6%
64    24,940       21,787       8,168       561,184          57.2%
====  ===========  ===========  ==========  ===============  ===========

Each step of 16 pixels adds about 2,800 cells, 1,257 of them flip-flops,
almost all in ``u_core/u_xpose``. Every width meets the core clock by the
estimate of synthesis. The RTL was that of the last commit with the
transposer as edited at the time of the run, and the counts move by a few
percent as the units change.

3 Decision
==========

No width reaches the planned 31,000 cells. W = 64 comes nearest, at 24,940
cells, and is now the RTL default. It starts at 57.2% utilization, above the
52% of the plan, where W = 48 would start at 53.6%. The first placement at
W = 64 reached 65.6% after the swap to scan flops and repair, so the core or
the width may have to be revisited once routing has been tried.

4 Not Checked
=============

Only the netlist at W = 64 was placed and checked for equivalence. The
estimated slack of every width is limited by the bitplane output port
(``bp_data`` on ``clk_bp``, missed by about 1.1 ns), which is a budget of the
constraints and does not move with W.
