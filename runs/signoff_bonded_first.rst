.. ===========================================================================
.. signoff_bonded_first.rst : first full sign-off of the bonded 2,160 um die
.. ===========================================================================

=========================================
First Sign-off of the Bonded 2,160 um Die
=========================================

1 Run
=====

``signoff run signoff/monsaraz.toml -j 12`` on the first layout of the
W = 16 design with bond pads, the 2,160 um die, a strap from each core
supply pad, the Activ and GatPoly fill crosses, and the feed points at the
eight core supply pads (code of commit 18041cf, layout in ``build/layout``).
It ended::

    SIGNOFF FAIL monsaraz (not signed off): 27 passed; failed: routing,
    record; open: electrical

2 Findings
==========

DRC, LVS and the static drop passed on the first try. The kit's bond pad
against its I/O cell leaves 868 ``Pad.fR`` markers, which sign-off notes and
does not count. LVS passed 22 of 22 items with the straps and bond pads in
the GDS. The drop was 0.24% on each rail (2.93 mV on ``VDD``, 2.91 mV on
``VSS``), with each rail fed at its four core supply pads only::

    PASS  drc          3 of 3 items passed, 2706 s
    PASS  lvs          22 of 22 items passed, 1338 s
    PASS  ir           2 of 2 items passed, 723 s

The routing check stopped on the bond pads::

    error rules: openroad exited with 1: [ERROR DRT-0302] Unsupported
    multiple pins on bterm bp_clk

Placing the bond pads gives each port a second pin on its bond pad, and the
detailed router takes one pin a port. Each signal port now keeps only its
pad pin's shape, and the supply ports keep one pin on each of their bond
pads (commit 271f7df). ``--only routing`` then passed 6 of 6 on the next
layout.

Setup slack fell from +0.871 ns, in the first slack-only run of the new
outline, to +0.048 ns, on a path from the core reset synchronizer into the
transposer banks. The repair rounds had been changed to an extraction that
allows the ports' open wires but finds no coupling, so their hold repair
did not see the setup cost. With the coupled extraction back (commit
4c45169), the next layout gave +0.871 ns setup and +0.076 ns hold again.

The record check failed because every main figure moved with the width and
the die. The figures were recorded again on that next layout (commit
59ece18). The only open item is the load range of the three-state pads
(``runs/tristate_load.rst``).

3 Figures
=========

The following table gives the figures of this run beside those of the third
run at W = 64.

==========================================  ===========  ===============
Figure                                      Run 3        Bonded, first
==========================================  ===========  ===============
die (um)                                    2,000        2,160
synthesized cells                           25,325       16,900
cell area (um2)                             813,334      462,070
worst setup slack, all modes (ns)           +0.79        +0.048
worst hold slack, all modes (ns)            +0.07        +0.070
static IR drop, VDD (%)                     0.32         0.24
power on the workload (mW)                  49.6         43.7
wire length (mm)                            2,762        1,358
==========================================  ===========  ===============
