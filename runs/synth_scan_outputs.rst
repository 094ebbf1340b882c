.. ===========================================================================
.. synth_scan_outputs.rst : core border kept for the scan outputs
.. ===========================================================================

======================================
Scan Outputs and the Core Border
======================================

1 Cause
=======

The chip top drives ``bp_data[7:0]`` through ``test_mode ? scan_out :
bp_data``, and the core ties ``scan_out`` to 0 until layout stitches the
chains. In a flat synthesis the constant folds into the multiplexer, which
becomes a NOR2B of ``test_mode`` and the functional data. The scan stitch
then finds no tied net to hand to the last register of each chain and stops
after the first global placement::

    Error: place.tcl, 20 scan_stitch: no tied net scan_out[0] in the core

2 Fix
=====

The core ``fsc_core`` keeps its ports in synthesis and is built where it
stands, with the times of the whole design, so that no constant crosses its
border. Each constant output gets its own tie cell, and the net
``scan_out_core[i]`` keeps its name, so each pad multiplexer keeps one input
driven straight by a ``sg13g2_tielo``. The units inside the core are still
optimised across their borders, and every cell keeps its path prefix.

The following table compares the builds of the complete RTL at W = 64, all
with a tie cell per constant output.

=======================  ===========  ==========  ====================  =================
Build of the core        Logic cells  Tied nets   Estimated clk_core    Equivalence
=======================  ===========  ==========  ====================  =================
flat                     21,294       lost        met                   proved at W = 32
in place (chosen)        21,571       kept        met                   proved, 1 min
once, apart (-ports)     21,334       kept        missed by 0.66 ns     proved at W = 32
=======================  ===========  ==========  ====================  =================

Built once apart, every module got guessed times at its ports, and the
gain solver's 28-bit subtraction was built as a slow carry chain. The
in-place build costs 1.3% more logic cells than the flat one. With the
RTL of an hour earlier (W = 32), the in-place build left the equivalence
check without an answer after 7 and 15 minutes, undecided at the divider
register ``u_core/u_crg/u_div``; with the present RTL it is proved.

A simpler fix lies in the RTL: with the eight scan multiplexers written as
instances of ``sg13g2_mux2_1``, a flat build kept each multiplexer with its
tied input (checked on a copy of the top), and synthesis would need no kept
border.

3 Checked
=========

The placed netlist, with its scan flops swapped and its eight chains
stitched, is proved equal to the RTL with ``scan_en`` and ``test_mode`` held
at 0. A copy with one NAND2 changed to a NOR2 fails the same check
(NOT-EQUIVALENT, exit 1). The shift mode itself is not covered by this check.
