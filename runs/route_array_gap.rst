.. ===========================================================================
.. route_array_gap.rst : global-route overflow between the band buffers
.. ===========================================================================

======================================
Global-Route Overflow in the Array Gap
======================================

1 Cause
=======

The first routes of the W = 64 design stopped at global routing. The
congestion report placed every overflowing gcell edge in the 41 um gap
between the two columns of band buffers (core x 954 to 995 um), with
vertical capacity 6 to 13 tracks and usage up to two tracks over, and a few
at the east core edge and just above the keep-out, where the east column
stood 2.4 um over it. The macros block Metal1 to Metal4, so every wire that
runs north and south through the array must use Metal2 or Metal4 in that
gap, and the placer had also filled the gap with transposer and output
cells::

    route: global route overflow on 132 gcell edges
    violation type: Vertical congestion ... capacity:12 usage:14
    bbox = (1238.4000, 648.0000) - (1245.6000, 655.2000)

2 Fixes
=======

Each step was judged at global route, on the same netlist (commit 98b2289).

=====================================================  ================
Change                                                 Overflow (edges)
=====================================================  ================
first route, columns 41 um apart                       132
columns 105 um apart, east column 19 um over keep-out  27
partial blockage in the gap, 30% density               1
partial blockage at 20%, before repair                 0
after timing repair, incremental and full reroute      1 (one track)
=====================================================  ================

The last gcell edge, one track over beside a band buffer's halo after the
repair buffers went in, is left to the detailed router, which the route
stage allows for at most three such edges.

3 Result
========

The detailed route ended with 0 router violations and 0 antenna
violations. Timing of the routed database with the flow constraints and the
flow's own extraction: setup WNS -0.78 ns at the slow corner and hold WNS
-0.69 ns at the fast corner, each on a single endpoint; these go to the
ECO stage and the sign-off run.
