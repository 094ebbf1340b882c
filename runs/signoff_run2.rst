.. ===========================================================================
.. signoff_run2.rst : second full sign-off run
.. ===========================================================================

==========================
Second Full Sign-off Run
==========================

1 Run
=====

``signoff run signoff/monsaraz.toml -j 12 --record`` on the layout of commit
493decc with the fixes of the first run: pad port budgets against the pin,
the lockup bound outside shift, no chain's pixel part ending on a
synchronizer stage, feed points at the pads, and the shift-mode hold repair
of the ECO stage. It ended SIGNOFF FAIL with 23 checks passed; sdc, grid,
ir, rtl and record, which had failed in the first run, passed or were
written. The following table lists what still failed.

==============  ==========================================================  ==========================================
Check           Report lines                                                Cause and fix
==============  ==========================================================  ==========================================
slack           ``hold/func/slow: -1.3255 ns, scan_lockup_3/Q to            the first register after this lockup is
                u_core/u_bpout/bp_data[15]/SCD``, 1 endpoint                on ``clk_half_q``; the bound now names the
                                                                            divided clocks too
routing         ``top_layer: 60 nets above Metal5: bp_clk on TopMetal2``    ports moved to the pad pins' Metal5
drc             ``M2Fil.h ... 25.00 at (800.00, 1200.00)``                  Metal2 fill at the 0.42 um least spacing
lvs             ``diffusion or poly over a cell at (45.50, 45.50)`` and     the seal ring's corner steps reach 49 um
                the other three corners                                     in; the pads start 50 um in
crossings       ``nothing fails under the pending row ... reset/rst_n``     stale rows removed
electrical      ``capacitance: pad_spi_miso/pad 1.025e+04 fF``              open, listed in ``signoff/pending``
==============  ==========================================================  ==========================================

2 Figures
=========

The following table compares the main figures of the two runs.

==========================================  ===========  ===========
Figure                                      Run 1        Run 2
==========================================  ===========  ===========
setup slack, func, slow (ns)                -1.65        +0.24
worst setup slack, all modes (ns)           -1.65        -0.02
worst hold slack (ns)                       -1.56        -1.33
hold slack, shift, fast (ns)                -0.52        +0.07
static IR drop, VDD (%)                     not run      0.33
power on the workload (mW)                  49.8         49.9
utilization, cells and macros (%)           --           69.2
clock skew (ns)                             --           0.62
==========================================  ===========  ===========

Both remaining slack misses are the single lockup path above.
