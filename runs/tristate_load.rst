.. ===========================================================================
.. tristate_load.rst : load range of the two three-state output pads
.. ===========================================================================

=====================================
Load Range of the Three-State Pads
=====================================

1 Finding
=========

``spi_miso`` and ``tdo`` must float while deselected, so they use the kit's
``sg13g2_IOPadTriOut16mA``. Every output is timed into the 10 pF board load.
Sign-off holds a pad pin that faces the board to its delay tables' range
(``[[timing.macro_pin]]``), and adds the pad's own pin capacitance to the
board load. The three-state and bidirectional pads of the kit are
characterized up to 10 pF, so both pins fail at every corner and mode::

    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst
    pad_spi_miso/pad 1.025e+04 fF (at most 1e+04), pad_tdo/pad 1.025e+04 fF

The board load and the three-state outputs stay as specified. Three
attempts were made to bring the pins inside the characterized range.

2 Attempts
==========

Each attempt changed the pad cell of both pins in a copy of the final DEF of
the first 2,160 um layout and ran ``signoff run ... --only electrical`` on
it with a copy of the configuration that reads that DEF (folders
``build/tristate/``). The pads share the footprint and pins of the
16 mA pad, so nothing else changed. The following table gives the load that
sign-off found at the slow corner and the limit it was held to.

============================  ===================================  ===========  ==========  ======
Attempt                       Reason                               Load (pF)    Limit (pF)  Result
============================  ===================================  ===========  ==========  ======
``sg13g2_IOPadTriOut4mA``     least pin capacitance, 0.166 pF      10.17        10.00       fail
``sg13g2_IOPadInOut4mA``      bidirectional family, input unused   10.21        10.00       fail
``sg13g2_IOPadTriOut30mA``    strongest drive                      10.35        10.00       fail
============================  ===================================  ===========  ==========  ======

The 30 mA pad's tables also stop at 10 pF (at the fast corner its limit
reads 10.08 pF, from the table's interpolation). Every three-state and
bidirectional pad of the kit indexes its load tables up to 10 pF, and every
one adds 0.17 to 0.37 pF of its own, so no pad of the kit passes with a
10 pF board load. The two-state output pads reach 15 pF (16 mA) and 30 pF
(30 mA), but they cannot float the pin.

3 Result
========

The item stays open in ``signoff/pending``, with the best figure of
10.17 pF (the 4 mA three-state pad) and the cause above. The design keeps
``sg13g2_IOPadTriOut16mA``, whose drive meets the TAP and SPI output budgets
with margin, since the 4 mA pad would trade drive for 0.08 pF and still
fail. The integration notes state that ``spi_miso`` and ``tdo`` are
characterized for 10 pF in total, pad included, so a board that keeps
either pin under 9.75 pF stays within the kit's tables.
