.. ===========================================================================
.. README.rst : synthesis and layout runs of Monsaraz-FSC
.. ===========================================================================

======================
Monsaraz-FSC Runs
======================

1 Run Table
===========

Each run of the flow that decided something has a short record in this
folder. The table below lists them all, newest last. Slack is that of the
slow corner with the flow constraints: the estimate of synthesis for runs
that stop there, and ideal clocks with placement parasitics after placement.
Area is the standard-cell area, or cells and macros where a layout exists.

==========================  ===============  =========  ==========  ======  ========  =====  ===============
Run                         Stage reached    WNS (ns)   TNS (ns)    Hold    Overflow  DRC    Area (um2)
==========================  ===============  =========  ==========  ======  ========  =====  ===============
synth_scan_outputs, flat    synthesis        -1.06      --          --      --        --     531,405
synth_scan_outputs, -ports  synthesis        -0.66      --          --      --        --     537,419
xpose_width_trial, W = 16   synthesis        -1.03      --          --      --        --     328,442
xpose_width_trial, W = 32   synthesis        -1.05      --          --      --        --     406,676
xpose_width_trial, W = 48   synthesis        -1.07      --          --      --        --     484,033
xpose_width_trial, W = 64   synthesis        -1.09      --          --      --        --     561,184
integration_first_runs      2_place          -10.60     -189.18     --      --        --     1,375,821
rtl_timing_w64, before      2_place          -4.59      -315.74     --      --        --     1,376,708
rtl_timing_w64, after       2_place          -0.24      --          --      --        --     1,410,286
route_array_gap, first      4_route (GR)     --         --          --      132       --     1,410,286
route_array_gap, final      4_route          -0.78      -0.80       -0.69   0         0      1,410,286
signoff_run1                sign-off         -1.65      --          -1.56   0         1      1,448,887
signoff_run2                sign-off         -0.02      --          -1.33   0         1      1,451,786
signoff_run3                sign-off         +0.79      0.00        +0.07   0         0      1,455,611
xpose_width_util., W = 16   2_place          -1.84      -28.20      --      --        --     1,087,509
xpose_width_util., W = 32   2_place          -2.23      -28.47      --      --        --     1,196,349
signoff_bonded_first        sign-off         +0.048     0.00        +0.070  0         0      1,104,347
signoff_release             sign-off         +0.871     0.00        +0.076  0         0      1,109,440
pad_load, 1.0 layout after  5_final          +0.755     0.00        +0.077  --        0      1,109,440
signoff_release_1_1         sign-off         +0.990     0.00        +0.074  0         0      1,109,100
signoff_release_1_2         sign-off         +0.852     0.00        +0.076  0         0      1,118,827
signoff_release_1_3 (ECO)   sign-off         +0.852     0.00        +0.076  0         0      1,119,406
signoff_release_1_4         sign-off         +1.010     0.00        +0.065  0         0      1,142,064
timing_trial_150, 1.5       (trial)          -1.743     -41.05      +0.065  --        --     1,142,064
signoff_release_2_0, 150    sign-off         +0.187     0.00        +0.038  0         0      1,145,619
signoff_release_2_0, 120    sign-off         +1.021     0.00        +0.038  0         0      1,145,619
signoff_video_input, 150    sign-off         +0.078     0.00        +0.043  0         0      1,144,165
signoff_video_input, 120    sign-off         +0.911     0.00        +0.043  0         0      1,144,165
signoff_topmetal, 150       sign-off         +0.014     0.00        +0.044  0         0      1,148,598
signoff_topmetal, 120       sign-off         +0.848     0.00        +0.044  0         0      1,148,598
==========================  ===============  =========  ==========  ======  ========  =====  ===============

Synthesis slack is the worst clock of the estimate: ``clk_bp`` at the
bitplane output port in every run but ``-ports``, where ``clk_core`` is
worst. Hold, global-routing overflow and DRC counts are not reported before
the clock tree and routing stages.

2 Records
=========

The records are listed below.

=================================  ===================================================
Record                             Decision
=================================  ===================================================
``xpose_width_trial.rst``          corner-turn width nearest 31,000 cells (W = 64)
``synth_scan_outputs.rst``         core built in place to keep the tied scan outputs
``integration_first_runs.rst``     step times of ``make ci`` and its first findings
``rtl_timing_w64.rst``             RTL fixes of the long paths at W = 64
``route_array_gap.rst``            band-buffer columns 105 um apart, gap density 20%
``signoff_run1.rst``               first full sign-off: budgets, lockup bound, feeds
``signoff_run2.rst``               second full sign-off: ports, seal ring, fill
``signoff_run3.rst``               third full sign-off: OPEN, only the three-state pads
``xpose_width_utilization.rst``    corner-turn width by starting utilization (W = 16)
``tristate_load.rst``              three attempts at the three-state pads' load range
``test_deliverables.rst``          scan and BIST runs on the final netlist, with delays
``signoff_bonded_first.rst``       bonded die: DRC, LVS and drop pass; one pin a port
``signoff_release.rst``            release 1.0: ``make signoff`` on a clean checkout
``pad_load.rst``                   bond pad load modelled once; repair log against sign-off
``signoff_release_1_1.rst``        release 1.1: ``make signoff`` on a clean checkout
``boundary_scan_placement.rst``    release 1.2: the 55 boundary-scan cells by their pads
``signoff_release_1_2.rst``        release 1.2: ``make signoff`` on a clean checkout
``signoff_release_1_3.rst``        revision 1.3: the gain-range ECO on the 1.2 layout
``signoff_release_1_4.rst``        release 1.4: spare-cell islands, ``make signoff``
``signoff_release_1_5.rst``        revision 1.5: the ``LIMITED`` metal-only ECO
``timing_trial_150.rst``           release 1.5 at 6.666 ns: failing endpoints by class
``signoff_release_2_0.rst``        release 2.0: both grades on one layout, ``make signoff``
``signoff_video_input.rst``        the video input's mend: a new layout, both grades
``signoff_topmetal.rst``           the core rings 5 um apart for TM2.bR, both grades
=================================  ===================================================
