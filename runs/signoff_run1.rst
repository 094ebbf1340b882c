.. ===========================================================================
.. signoff_run1.rst : first full sign-off run of the routed chip
.. ===========================================================================

=========================
First Full Sign-off Run
=========================

1 Run
=====

``signoff run signoff/monsaraz.toml -j 12`` on the routed and filled layout
of commit 4f213c8 (RTL 98b2289), in every mode (``func``, ``shift``,
``bist``, ``tap``) at the slow, typical and fast corners. It ended SIGNOFF
FAIL with 19 checks passed, among them bench, gatesim (the bench, BIST run
included, on the synthesized and final netlists), equiv, structure,
placement, macros, antenna, clocks, exceptions, constrained, power, coverage,
mutants and goals. The following table lists what failed and what followed.

==============  ==========================================================  ==========================================
Check           Report lines                                                Cause and fix
==============  ==========================================================  ==========================================
sdc             ``input_delay/func: vid_data[0] ... [3.05, 13.05] ns        budgets written against the mean clock
                against the pin edge (min at most 2, max at least 12)``     arrival, while every port sits on a pad and
                                                                            counts from its pin: plain ``-clock``
slack           ``hold/bist/slow: -1.5611 ns, scan_lockup_3/Q to            the lockup latch reaches the first core
                u_core/u_bpout/bp_data[15]/SCD``; shift hold -1.12 ns on    register's scan input in every mode; the
                pixel-to-core synchronizer inputs                           bound now applies outside shift, and the
                                                                            ECO repairs shift hold
crossings       ``stage 1 (u_sync_rd_ptr.stage1[3]) ... feeds               the chain's pixel part ended on a
                scan_lockup_5``                                             synchronizer stage; the stitcher moves one
grid, ir        ``fed/VDD: has no block pin and no power.sources``          feed points at the pads, made by
                                                                            ``scripts/power_sources.tcl``
rtl             6 of 8,211 registers differ: ``u_xpose.plane_bit_q``        array indices written in another order by
                                                                            synthesis; listed as renamed, proved by
                                                                            the equivalence job
routing         ``top_layer: 60 nets above Metal5: bp_clk on TopMetal2``    ports drawn on the bond pad's top layer;
                                                                            moved to the pad pin's Metal5 shape
drc             ``M2Fil.h: Min. Metal2 ... coverage ratio for any 800.0     denser Metal2 fill (0.5 um apart)
                x 800.0 um2 chip area: 25.00 at (800.00, 1200.00)``
electrical      ``capacitance: pad_spi_miso/pad 1.025e+04 fF (at most      open: the kit's three-state pads are
                1e+04)``                                                    characterized to 10 pF only
lvs             ``4 devices ... drawn outside the netlist's cells ... at    open: at the four die corners
                (45.50, 45.50)``
record          no row in ``runs/signoff.csv``                              next run with ``--record``
==============  ==========================================================  ==========================================

2 Figures
=========

The run gave these figures: 25,325 synthesized cells, die 3.936 mm2, core
2.099 mm2, cell area 806,610 um2, wire length 2.75 m, power 49.8 mW on the
workload, setup slack -1.65 ns and hold slack -1.56 ns (both on the lockup
path), 1,000 pixels per 1,000 cycles and a march of 5,274 cycles.
