.. ===========================================================================
.. signoff_run3.rst : third full sign-off run, the current result
.. ===========================================================================

=========================
Third Full Sign-off Run
=========================

1 Run
=====

``signoff run signoff/monsaraz.toml -j 12 --record`` on the layout of commit
a485854 (RTL 98b2289): ports on the pad pins' Metal5, the pads 50 um in
from the die edge (die 2,000 um), the lockup bound naming the divided
clocks, and Metal2 fill at its least spacing, with the ECO stage against
the flow and shift constraints. It ended::

    SIGNOFF OPEN monsaraz (not signed off): 28 passed; open: electrical

The one open check is the load range of the two three-state output pads,
listed in ``signoff/pending``::

    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst
    pad_spi_miso/pad 1.025e+04 fF (at most 1e+04), pad_tdo/pad 1.025e+04 fF

2 Figures
=========

The following table gives the figures of this run beside the second.

==========================================  ===========  ===========
Figure                                      Run 2        Run 3
==========================================  ===========  ===========
worst setup slack, all modes (ns)           -0.02        +0.79
setup slack, func, slow (ns)                +0.24        +0.94
worst hold slack, all modes (ns)            -1.33        +0.07
static IR drop, VDD (%)                     0.33         0.32
power on the workload (mW)                  49.9         49.6
utilization, cells and macros (%)           69.2         69.4
clock skew (ns)                             0.62         1.01
DRC violations                              1            0
LVS items passed                            20 of 21     21 of 21
==========================================  ===========  ===========

3 Own Checks
============

On the same layout the project's own scripts gave the following results.
The scan shift simulation passed through all eight chains (1,018 to 1,021
registers), the four-state reset simulation and the netlist BIST run
passed, the floorplan check passed 27 of 27 items, and the hold buffers
take 2.63% of the cell area. The clock check failed two of its own limits
at the slow corner: ``clk_core`` skew 1.117 ns against 1.10 ns and
insertion 3.556 ns against 3.333 ns. Both are listed in ``signoff/pending``.
