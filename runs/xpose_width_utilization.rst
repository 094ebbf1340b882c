.. ===========================================================================
.. xpose_width_utilization.rst : corner-turn width by starting utilization
.. ===========================================================================

==========================================
Corner-Turn Width by Starting Utilization
==========================================

1 Rule
======

The corner-turn width W is set so that the starting utilization comes
nearest 52%, the wider width taken on a tie within half a point. The
starting utilization is every placed standard cell and the ten macros over
the core area, on the placed design after the scan swap and placement
repair and before the clock tree, as the floorplan check measures it. The
earlier choice, W = 64 by the cell count nearest 31,000, filled 67.2% of
the core after placement and 69.4% at sign-off.

2 Runs
======

Each width was synthesized (``make synth XPOSE_WIDTH=N``) and placed with
the floorplan of the 2,160 um die (``make place XPOSE_WIDTH=N
LAYOUT_DIR=...``), and ``scripts/check_floorplan.tcl`` was run on the
placed DEF. The core is 1,449.60 x 1,447.74 um at every width. The
following table gives the figures of each width.

=====  ================  ==============  ===========  ================  ============
W      Synthesis cells   Synthesis area  Placed       Starting          Check
                         (um2)           cells        utilization (%)
=====  ================  ==============  ===========  ================  ============
16     16,840            331,343         19,638       51.8              pass
32     19,667            409,083         23,319       57.0              fail
64     25,265            564,694         30,438       67.1              fail
=====  ================  ==============  ===========  ================  ============

Synthesis cells are standard cells without pads and macros; placed cells
add the scan swap's lockup latches and ties, the placement repair's buffers
and the tap cells. W = 16 and W = 32 bracket 52%, and W = 16 lies 0.2
points from it against 5.0 points for W = 32, so W = 16 is chosen. A first
placement of both widths with the W = 64 array spacings gave 51.9% and
57.0%.

The check reports the placed density of each band-buffer channel (the
cells between the two macros of a facing pair) and of the column gap. The
following table gives them for the two bracketing widths, with the
channels of the re-derived floorplan (153.38 um high, 63,904 um2 each).

===============  ===========  ===========
Region           W = 16 (%)   W = 32 (%)
===============  ===========  ===========
Red channel      60.4         62.3
Green channel    62.3         57.5
Blue channel     43.5         36.0
White channel    38.6         61.3
Column gap       0.0          0.0
===============  ===========  ===========

At W = 16 the placer keeps every channel under 63%. At W = 32 the total is
close, but only because the banks spill out of the channels into the
logic between the columns and the pads, which is the spill that the
design review (R14) predicted. The chosen width routed with no global
routing overflow (``route: global route overflow on 0 gcell edges``) and
no detailed-routing violation, in the first layout of the new outline.

3 Result
========

W = 16 is set in ``fsc_core`` and ``xpose_unit``. It is an RTL parameter
change after the first freeze, made for the utilization target, and the
freeze is declared again at its commit. The cell count of the design is now
that of W = 16, 16,840 standard cells after synthesis. The cycle counts of
the bench (1,000 pixels per thousand cycles) do not depend on W.

4 Not Checked
=============

W = 48 was not placed, since the rule only needs the two bracketing widths.
The W = 64 figure comes from a placement with the W = 16 floorplan, whose
channels are 19 um lower than those of the first pass.
