.. ===========================================================================
.. pad_load.rst : bond pad load in the layout's extraction and repair
.. ===========================================================================

==============================
Bond Pad Load of the Ports
==============================

1 Finding
=========

The repair stage of release 1.0 started and ended about 1.16 ns short at
``bp_ready``, a miss that sign-off never showed, and used all three of its
rounds without effect (its log ``5_eco.log``)::

    eco start: setup WNS -1.161 ns TNS -1.16 ns (slow), hold WNS 0.071 ns ...
    eco round 3: the repair found no further move
    eco end: setup WNS -1.162 ns TNS -1.16 ns (slow), hold WNS 0.077 ns ...

The router's extractor put 1.640 pF of wire on every pad net (``bp_ready``
in ``5_finish.spef``: 0.729 pF on the bond pad pin, 0.605 pF on the pad
pin and 0.304 pF on the port). With the bond pad instances taken off their
nets, the same extraction gave 0.021 pF. The extractor charges the six
stacked plates of the bond pad pin (Metal2 to TopMetal2 in the kit's LEF)
as separate metal, while the drawn pad has 0.101 pF to substrate
(Monsaraz-FSC Floorplan, section 1.1). Sign-off's extraction puts no wire
on the pad nets.

2 Change
========

The layout stages now extract with the signal bond pads off their nets and
join them again afterwards (``extract_without_bond_pads`` in the flow
settings, used by the route, finish and repair stages). The flow
constraints add 0.101 pF to every output as outside wire on top of the
10 pF board load (``constraints/monsaraz_bond_pad.sdc``, sourced by the
flow file and read by the repair stage after either constraint set). Inputs
get no added load, for the reason given in the floorplan document. The
repair log gives the worst data-port slack beside each summary line. The
sign-off mode files are unchanged.

The repair stage now extracts as sign-off and the hand-off views do. Each
extraction (at the start, after each round and at the end) writes the
current layout as DEF, which OpenROAD extracts with the kit's rules
(``IHP_rcx_patterns.rules``) in a session of its own, again with the bond
pads off their nets. The nominal SPEF is copied for each corner with its
capacitance unit scaled by 1.12 (slow) or 0.88 (fast), and the timer reads
each copy for its own corner. The final database keeps the nominal
``5_final.spef`` beside ``5_final_slow.spef`` and ``5_final_fast.spef``.
The hand-off views take the same bond-pad-free extraction and the same
scaling procedure from the flow settings.

At its end the repair stage times the final layout once for each sign-off
mode, in a session per mode with that mode's SDC alone and the scaled SPEF
files. It logs one line per mode in a fixed format, setup at slow and hold
at fast, for the paths from the data inputs and to the outputs::

    eco ports shift: input setup 7.631 hold 0.274, output setup 1.223 hold 1.929

A mode session that fails or ends without its line stops the stage.

3 Results
=========

Both repair runs started from the release 1.0 ``5_finish.odb`` in a scratch
layout folder with extraction by the flow (no sign-off SPEF), which was
then still the router's extractor with the platform's nominal rules. The
following table gives the repair logs before and after the change.

===================  ===========================  ===========================
Item                 Release 1.0                  After the change
===================  ===========================  ===========================
Flow start           setup -1.161, hold 0.071     setup 0.775, hold 0.071
Flow rounds          3, the last without a move   2, the second without gain
Flow end             setup -1.162, hold 0.077     setup 0.755, hold 0.077
Flow port setup      -1.161 at ``bp_ready``       0.755 at ``bp_ready``
Shift start          setup -0.493, hold -0.529    setup 1.370, hold -0.490
Shift end            setup -0.115, hold 0.077     setup 1.352, hold 0.077
Shift port setup     not logged                   1.334 at ``bp_data[0]``
Pad misses           slew 20, cap 20              slew 20, cap 20
===================  ===========================  ===========================

All figures are WNS in ns. The 20 slew and 20 capacitance misses are the
output pad pins at 10 pF against their Liberty limit of 2.1 pF, which no
repair reaches. The shift port line comes from a second shift run with the
bond pad load read, on the repaired layout.

Sign-off's port slack was read from the release 1.0 run and from
``signoff run --only slack`` on the repaired scratch layout (84 of 84
items passed). Sign-off has no flow mode, so for ``bp_ready`` the flow
constraints were also timed on the release layout with sign-off's
parasitics. The following table sets the router's figures beside these,
slow corner.

======================================  ===========  ===========  ======
Port slack                              Router (ns)  Sign-off     Gap
======================================  ===========  ===========  ======
1.0, shift, ``bp_data[0]``              -0.115       1.631        1.746
After, shift, ``bp_data[0]``            1.334        1.222        0.112
1.0, flow, ``bp_ready``                 -1.161       1.980 (a)    3.141
1.0 layout after, flow, ``bp_ready``    0.771        1.962 (b)    1.191
======================================  ===========  ===========  ======

Sign-off's figure (a) is the func mode's, and (b) is the timer of sign-off
with the release sign-off parasitics and the flow constraints. The router's
figures are the repair log's end lines, except the last, which is the
router's timing of the release layout with the changed extraction.

With that extraction the gap is no longer the bond pad, but it stays above
50 ps. On the release
layout with the shift constraints, the flow's extraction gives 1.748 ns at
``bp_data[0]`` and the timer with sign-off's parasitics 1.631 ns: the clock
reaches ``u_div_q`` 88 ps later and the pad is 27 ps slower with sign-off's
slow parasitics, whose capacitance is the nominal extraction times 1.12,
while the flow's rules are nominal. At ``bp_ready`` with the flow
constraints, both timers capture through the clock multiplexer's
``clk_core`` input, but sign-off's timer credits 1.260 ns of clock
reconvergence pessimism on that path and the router's timer 0.013 ns. Over
all 55 timed data ports with the shift constraints, 32 agree within 50 ps
and the largest gap is 0.446 ns (``spi_cs_n``, with 30 ns of slack).

4 Port Slack Against Sign-off
=============================

The repair stage ran from the release 1.0 ``5_finish.odb`` in a scratch
layout folder, first with the flow constraints and then with the shift
constraints, as the final stage runs it. It ended on its own criterion in
both runs. The flow run stopped after round 2, whose state equalled that
of round 1, and the shift run after round 2 with one cell changed. The
shift run's log ends::

    eco end: setup WNS 1.205 ns TNS 0.00 ns (slow), hold WNS 0.076 ns TNS 0.00 ns (fast), slew 20, cap 20, fanout 0
    eco ports func: input setup 1.980 hold 0.274, output setup 3.117 hold 3.618
    eco ports shift: input setup 7.631 hold 0.274, output setup 1.223 hold 1.929

``signoff run --only slack`` then read the DEF and netlist of that run
(84 of 84 items passed). Sign-off itemizes output slack only, so the input
figures come from sign-off's own timer session (OpenSTA with the
libraries, database, SPEF and SDC of sign-off's run for the mode and
corner), timed from the data inputs. Its output figures equal sign-off's
``output_setup`` and ``output_hold`` items. For the figures before the
change, the same mode sessions timed the same final layout with the former
extraction (the router's extractor with the platform's nominal rules, one
SPEF for both corners).

The following table gives the worst port slack in ns, setup at slow and
hold at fast. The modes bist and tap gave the same figures as func in
every column.

===========  ============  ===========  ===========  ===========  ==========
Mode         Check         Before       After        Sign-off     Gap after
===========  ============  ===========  ===========  ===========  ==========
func         input setup   1.994        1.980        1.980        0.000
func         input hold    0.274        0.274        0.274        0.000
func         output setup  3.151        3.117        3.144        -0.027
func         output hold   3.603        3.618        3.627        -0.009
shift        input setup   7.675        7.631        7.633        -0.002
shift        input hold    0.274        0.274        0.274        0.000
shift        output setup  1.351        1.223        1.221        0.002
shift        output hold   1.913        1.929        1.929        0.000
===========  ============  ===========  ===========  ===========  ==========

Every gap after the change is within 27 ps, against 130 ps before (shift
output setup at ``bp_data[0]``). The worst paths are sign-off's own
(``bp_ready``, ``tms``, ``bp_data[1]``, ``bp_data[9]``, ``scan_en``,
``bp_data[0]`` and ``spi_miso``).

The router's own extractor was tried first with the kit's rules and the
scaled corners. It gave about 3% more wire capacitance than sign-off's
(median over 9,061 nets) and put wire on the pad nets, which sign-off
leaves out. The shift input setup (``scan_en`` through ten buffers to
``u_div_q``) then read 7.538 ns against 7.633 ns, a 94 ps gap. With
sign-off's own SPEF files the router's timer gave 7.631 ns, so extraction
moved to OpenROAD.

The remaining 27 ps at ``bp_data[1]`` is clock reconvergence pessimism.
Its required time takes the ``clk_bp`` path through the clock multiplexer
``u_mux_half``, where the early and late arrivals come through different
inputs. OpenSTA credits 0.187 ns there and the router's timer 0.158 ns,
while data arrival and clock latency agree within 1.3 ps. The router's
timer has the removal on with OpenSTA's defaults (``sta_crpr_enabled`` 1,
``sta_crpr_mode same_pin``), and ``same_transition`` changed no credit.
No setting was found that aligns the two. The same cause keeps the flow
constraints' ``bp_ready`` figure apart. The repair log gives 0.719 ns
there, and OpenSTA with sign-off's parasitics and the flow constraints
1.962 ns, of which 1.256 ns is credited pessimism against 0.014 ns by the
router. Sign-off has no flow mode, so the mode lines above are the figures
to compare.

5 Port Load Check
=================

``scripts/check_port_load.tcl`` times every output in the four modes at
slow and fast with the bond pad added. On the release 1.0 layout with the
release sign-off parasitics it ended ``480 passed, 0 failed``, the least
setup slack being 1.613 ns at ``bp_data[0]`` (shift, slow). The two
three-state pad pins reach 10.351 pF at slow against their 10 pF tables
and are reported as open. With a bond pad figure of 20 pF the session
for func at slow ended ``42 passed, 18 failed``, every two-state pad pin at
30 pF against its 15 pF tables, and with a missing DEF every session failed
on its input.

6 Release 1.1 Layout
====================

The full layout of release 1.1 was built from synthesis with the change.
The repair stage ended on its own criterion in both runs, and its closing
port lines agree with the output slack of the release run's sign-off
within 28 ps in every mode (``runs/signoff_release_1_1.rst``, section 6).
``make check-port-load`` on that layout with the sign-off parasitics ended
``480 passed, 0 failed``, the two three-state pad pins open at 10.351 pF,
and the least setup slack 1.192 ns at ``bp_data[0]`` (shift, slow).

7 Not Checked
=============

A session that ends without its port line was not forced. The clock
reconvergence difference between the two timers is not closed. Sign-off
itemizes no input slack, so on the release 1.1 layout only the outputs
were compared with it.
