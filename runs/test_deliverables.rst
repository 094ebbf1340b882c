.. ===========================================================================
.. test_deliverables.rst : scan and memory BIST runs on the final netlist
.. ===========================================================================

==============================
Production Test Deliverables
==============================

1 Runs
======

The scan test and the memory BIST sequence were run on the final netlist of
the W = 16 layout with the bond pads and the 2,160 um die (commit 7b6d6d1).
The inputs were copies of ``build/layout/5_final.v``, ``5_final.odb``,
``5_final.spef`` and ``scan_chains.txt`` (sha256 a6a3a21c, f30e566c,
e1eae273 and 2ac96f33), taken after the ECO stage. The recipes of
``scripts/tests.mk`` ran with the layout folder pointing at the copies, so
that no layout stage was rebuilt. The same runs on the placed W = 16 netlist
during development gave the same results and march length.

The following table gives the runs and their results.

===============================================  ==============================  =======
Run                                              Netlist and delays              Result
===============================================  ==============================  =======
``scan-sim``, sequence with procedures           final, untimed                  pass
``scan-sim``, plain tester cycles                final, untimed                  pass
``netlist-bist-sim``, good die and ten faults    final, untimed                  pass
``xprop-sim``                                    final, untimed                  pass
``sdf``                                          final database, both corners    written
``scan-sim-sdf``                                 final, slow and fast SDF        pass
``netlist-bist-sim-sdf``, good die and FIFO      final, slow and fast SDF        pass
===============================================  ==============================  =======

2 Scan
======

The chain file lists 4,384 registers, which are all the scan flops of the
netlist: 225 pixel registers, 4,158 core registers on the rising edge and
one on the falling edge (``u_core/u_crg/u_div_q``, last on chain 0). Every
chain has one lockup latch. The following table gives the chains and the
result of the untimed run of ``scan_test.seq``, with the strobes compared in
the chain test, the register values checked after the three loads, and the
response bits compared and left unknown after the capture.

=====  ============  =============  ======  =======  ======  ========  =======  ======
Chain  Scan-in       Scan-out       Length  Shifted  Loaded  Response  Unknown  Errors
=====  ============  =============  ======  =======  ======  ========  =======  ======
0      vid_data[0]   bp_data[0]     550     553      1,653   422       128      0
1      vid_data[1]   bp_data[1]     548     555      1,647   480       69       0
2      vid_data[2]   bp_data[2]     548     555      1,647   549       0        0
3      vid_data[3]   bp_data[3]     548     555      1,647   549       0        0
4      vid_data[4]   bp_data[4]     548     555      1,647   549       0        0
5      vid_data[5]   bp_data[5]     548     555      1,647   522       27       0
6      vid_data[6]   bp_data[6]     546     559      1,641   515       32       0
7      vid_data[7]   bp_data[7]     548     555      1,647   549       0        0
=====  ============  =============  ======  =======  ======  ========  =======  ======

The unknown response bits are registers that capture the read data of the
SRAM macros, which hold no data in this test. The test takes 1,659 cycles of
40 ns, 66.4 us, after the 48 TCK cycles (4.8 us) of ``tap_scan.seq``. One
load-capture-unload pattern takes 553 cycles, 22.1 us. The runs with the
slow and fast SDF gave the same table and no timing-check violation after
the reset release::

    scan-sim: timing-check violations after reset: 0, and 0 at synchronizer first stages
    scan-sim: PASS, 8 chains

3 Memory BIST
=============

Every run drove the chip through the TAP pins, with the clocks and
``rst_n``, and measured the same march. The bench counts core cycles from the
first core edge that sees the TAP's start level to the edge that sets
``done``, by watching those two registers and the BIST enable register of
the netlist::

    bist-sim: march 5127 core cycles, 42.7 us at 120 MHz; BIST enable high for 5124 cycles
    bist-sim: TAP sequence 581 TCK cycles, 58.1 us at 10 MHz, done seen at status read 14

Both figures agree with Monsaraz-FSC Specification, section 7.4. The whole
BIST sequence takes 58.1 us at 10 MHz TCK, of which the march is 42.7 us at
120 MHz. The good die read 0x003. Each fault run held read data bit 5 of one
macro's model at 0, and each read the word of its macro in Monsaraz-FSC Test
Sequences, section 5.2, with exactly one TDO bit differing from the
sequence, that of its own macro (0x007 for the input FIFO up to 0x803 for
white 1). The runs with the slow and fast SDF, of the good die and of the
FIFO fault, gave the same words and no timing-check violation after reset.

4 Delays
========

``flow/sdf.tcl`` wrote one SDF a corner, each in its own session, from the
final database, the final stage's extraction and the Liberty of that corner.
The extraction is the nominal one, so both corners take nominal RC with
their own cell libraries. The following table gives what the runs with
delays annotated.

==========================================  =====================================================
Part                                        Annotation
==========================================  =====================================================
standard cells and signal pads              every cell arc and timing check, and the wires
                                            between them
SRAM macros                                 at their pins only, since their functional models
                                            hold no delay: clock to read data and the checks
three-state pads ``tdo`` and ``spi_miso``   data to pad, but not enable to pad, for which the
                                            kit's model has no path
bond pads                                   none, since their model has no function, and the
                                            60 wires from the ports to them are left out
supply and corner pads, fillers, tie cells  none, since they have no timing arcs (969
and antenna diodes                          instances)
==========================================  =====================================================

The SDF gives delays for 20,983 of the 21,952 instances. The simulator
applied every timing check and all but 62 entries: the two enable arcs and
the 60 wires to the bond pads. Its count of wires applied also leaves out
20 more, which by their number are the zero-delay wires from the 20 output
pads to their ports.

5 Checks Seen to Fail
=====================

Each check was run once on a bad input, with the following results.

==========================================================  ===========================================
Bad input                                                   Result
==========================================================  ===========================================
chain file with registers 100 and 101 of chain 3 swapped    fail: 4 register values wrong after the
                                                            loads, 2 response bits wrong
plain cycles with one expected scan-out bit inverted        fail: chain 5, one strobe in cycle 754
``tap_bist.seq`` expecting red 0 to fail on a good die      fail: one TDO mismatch, bit 4
scan test at a 10 ns period, untimed                        pass
scan test at a 10 ns period, slow SDF                       fail: all chains
inputs changed 0.3 ns after the rising edge, slow SDF       fail: 836 timing-check violations
==========================================================  ===========================================

The pair of 10 ns runs shows that the delays reach the simulation, and the
last run that a violated timing check fails a run.

6 Not Checked
=============

The capture response was compared with the register states that the run
itself sampled, not with patterns from pattern generation, which do not
exist yet, so the plain tester cycles leave the response uncompared. The
typical corner, sign-off's minimum and maximum RC, and the BIST fault runs
of the other nine macros with delays were not run. The ``sdf`` target and
the test targets were run through their recipes against the copied
database, not through ``make`` on the build folder.
