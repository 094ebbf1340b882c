.. ===========================================================================
.. interface.rst : ports, registers and transfer rules of Monsaraz-FSC
.. ===========================================================================

=====================================
Monsaraz-FSC Ports and Registers
=====================================

1 Scope
=======

This document gives everything that can be seen at the pins of the chip
``monsaraz``: its ports and their protocols, the register map behind the SPI
port, the TAP, and the behaviour of each reset. A testbench is written from it
and from the processing rules in the specification (Monsaraz-FSC
Specification, section 4). All multi-bit values are unsigned unless stated.

The document describes revision 2.0, which is offered in two speed
grades, 120 MHz and 150 MHz (Monsaraz-FSC Specification, section 10). Its
changes from revision 1.5 are the version of the IDCODE (section 7.1) and
the clock rates of the faster grade (sections 2 and 4.1). Revision 1.5
changed the status bit ``LIMITED``, the value of ``ID`` (sections 6.1 and
6.2) and the version of the IDCODE from revision 1.4. Revision 1.4 changed
only the version of the IDCODE from release 1.3. Release 1.3 changed the
limit of the gain fields (section 6.2), the value of ``ID`` and the IDCODE
from release 1.2. Each change is marked where it is given.

2 Ports
=======

The following table lists the 60 signal ports. Every input is taken through an
``sg13g2_IOPadIn`` pad and every output drives an ``sg13g2_IOPadOut16mA`` pad,
except ``spi_miso`` and ``tdo``, which use ``sg13g2_IOPadTriOut16mA``.

======================  =====  ======  ==========================================================
Port                    Dir    Width   Function
======================  =====  ======  ==========================================================
``vid_clk``             in     1       pixel clock, 37.125 MHz nominal
``vid_de``              in     1       data enable, high for each active pixel
``vid_hsync``           in     1       line sync, active high
``vid_vsync``           in     1       frame sync, active high
``vid_data``            in     24      pixel, red [23:16], green [15:8], blue [7:0]; scan-in [7:0] in test mode
``bp_clk``              out    1       forwarded bitplane clock, ``clk_core`` divided by 2
``bp_valid``            out    1       a beat is offered on ``bp_data``
``bp_data``             out    16      beat data; scan-out [7:0] in test mode
``bp_ready``            in     1       the driver accepts a beat
``spi_sck``             in     1       SPI clock, up to 10 MHz, mode 0
``spi_cs_n``            in     1       SPI chip select, active low
``spi_mosi``            in     1       SPI data in
``spi_miso``            out    1       SPI data out, three-state (section 5.2)
``tck``                 in     1       TAP clock, up to 10 MHz
``tms``                 in     1       TAP mode select
``tdi``                 in     1       TAP data in
``tdo``                 out    1       TAP data out, driven on the falling edge of ``tck`` in Shift-IR and Shift-DR only
``trst_n``              in     1       TAP reset, active low, asynchronous
``clk_core``            in     1       core clock, 120 MHz or 150 MHz by speed grade
``rst_n``               in     1       chip reset, active low, asynchronous assertion
``test_mode``           in     1       test mode, held low in operation
``scan_en``             in     1       scan shift enable, used only in test mode
======================  =====  ======  ==========================================================

3 Video Input Port
==================

3.1 Sampling
------------

All video inputs are sampled on the rising edge of ``vid_clk``. A frame starts
at a rising edge of ``vid_vsync``, that is a sample of 1 after a sample of 0.
Within a frame, each run of consecutive samples with ``vid_de`` high is one
line, and each sample in it is one pixel, from left to right. ``vid_hsync`` is
used only to measure the line period.

A frame start while ``vid_de`` is high ends the open line with the pixel
sampled before it. The sample that carries the frame start and the rest of
that run are dropped, and the first line of the new frame starts at the next
rising edge of ``vid_de``.

3.2 Frame Sizes
---------------

A line holds 1 to 960 pixels and a frame 0 to 540 lines. The chip takes its
sizes from the sync flags alone, and lines of one frame may differ in length.
The following table gives what happens outside these sizes.

=====================================  ===================================================================
Case                                   Behaviour
=====================================  ===================================================================
more than 960 pixels in a line         pixels 961 onward are dropped, pixel 960 ends the line, ``STATUS.WIDE`` is set
more than 540 lines in a frame         lines 541 onward are dropped whole, ``STATUS.TALL`` is set
a frame with no active line            no line is output, the gain solver keeps its gain (section 4.2 of the specification)
pixels before the first frame start    dropped; after any reset of the pixel domain, input waits for a frame start
=====================================  ===================================================================

3.3 Overflow
------------

The input FIFO holds 256 words. When it refuses a pixel or a marker because
it is full, the video input drops that word and every later sample until the
next frame start, and sets ``STATUS.OVERFLOW``. If the FIFO already holds
pixels of a line that has not ended, the video input writes a line abort
marker as soon as the FIFO has room, and the core discards that line. If the
refused word was the first pixel of a line or a frame start marker, nothing
is written. Lines that were complete before the overflow are output normally,
so no shortened or joined line reaches the bitplane port. The loss shows in
the headers as a frame whose last lines are missing (section 4.3).

A frame start that comes while the line abort marker still waits for room, or
in a cycle in which the FIFO refuses a word, is dropped with its whole frame,
and input resumes at the following frame start. The same holds for a frame
start whose own marker is refused.

No pixel is lost while the FIFO read side keeps up. With lines of 960 pixels
and one ``vid_clk`` cycle of blanking between them, a single stall of
``bp_ready`` of up to 8.4 us during the drain of one line loses nothing. Each
further blanking cycle adds two ``vid_clk`` cycles to that bound. A stall that
repeats on every line must stay below 1.8 us. Monsaraz-FSC Specification,
section 7.2, derives these figures.

4 Bitplane Output Port
======================

4.1 Clocking and Transfer
-------------------------

``bp_clk`` is ``clk_core`` divided by 2, 60 MHz in the 120 MHz grade and
75 MHz in the 150 MHz grade, and is held low while the output side is in
reset. A beat transfers at a rising edge of ``bp_clk`` at which
``bp_valid`` and ``bp_ready`` are both high. ``bp_data`` and ``bp_valid``
change only a quarter ``bp_clk`` period (half a ``clk_core`` period,
4.17 ns or 3.33 ns by grade) after a rising edge of ``bp_clk``, never at
another time. While ``bp_valid`` is
high and ``bp_ready`` is low, ``bp_data`` holds its value. ``bp_ready`` may
change at any time that meets its 8 ns input budget and may stay low for any
length of time; a lost or repeated beat is an error in every case.
``bp_valid`` is low while the output side is in reset.

4.2 Line Format
---------------

Each line is sent as one header beat followed by its bitplanes. The subfields
come in the order red, green, blue, white, each as bitplanes 0 to 5, where
bitplane b holds bit b of the subfield's 6-bit dithered value. A bitplane of a
line of N pixels takes ceil(N/16) beats. Bit i of beat k carries pixel
16k + i. Bits for pixels at or beyond N are 0.

Lines leave in the order in which they arrived, with no gap inside a line
other than beats that ``bp_ready`` holds back. When the next line is already
complete, ``bp_valid`` is low for 3 ``bp_clk`` cycles between the last beat
of one line and the header of the next.

4.3 Header Beat
---------------

The header beat is laid out as follows.

=========  ==========================================================
Bits       Content
=========  ==========================================================
[15]       1 for the first line that the chip outputs in a frame
[14:5]     line length N in pixels, 1 to 960
[4:0]      line index within the frame, modulo 32
=========  ==========================================================

The line index counts the lines of the frame as they arrived at the video port
from 0, including lines that were later discarded.

5 SPI Port
==========

5.1 Transactions
----------------

The SPI port is a slave in mode 0: ``spi_mosi`` is sampled on rising edges of
``spi_sck``, ``spi_miso`` changes after falling edges, and ``spi_sck`` is low
while ``spi_cs_n`` is high. A transaction is 40 bits, most significant bit
first, between a falling and the next rising edge of ``spi_cs_n``.

==========  ============================================================
Bits        Content
==========  ============================================================
[39]        1 for a read, 0 for a write
[38:32]     register address
[31:0]      write data from the master, or read data from the slave
==========  ============================================================

For a read, the register is sampled after the eighth rising edge of
``spi_sck``, and ``spi_miso`` carries bit 31 from the following falling edge.
During the first eight bits ``spi_miso`` is driven low. A read shorter than
40 bits still reads the register, which is harmless because no register has
a read side effect. A write takes effect after the fortieth rising edge. A
write with fewer than 40 bits writes nothing. Bits after the fortieth are
ignored, and a read drives ``spi_miso`` low during them.

After a reset the port takes part only in transactions whose ``spi_cs_n``
falls after the port has seen ``spi_cs_n`` high. A transaction already under
way when the reset ends is ignored, and ``spi_miso`` stays at high impedance
during it.

5.2 Timing
----------

The port is oversampled by ``clk_core``. ``spi_sck`` must stay high and low for
at least 50 ns each, ``spi_cs_n`` must fall at least 50 ns before the first
rising edge of ``spi_sck`` and rise at least 50 ns after the last one, and
stay high for at least 100 ns between transactions.

``spi_miso`` is driven at most 25 ns after ``spi_cs_n`` falls and is at high
impedance at most 25 ns after it rises, in both cases plus the delays of the
input and output pads. It changes at most 25 ns plus the pad delays after a
falling edge of ``spi_sck``, and is valid 40 ns after that edge, at most.

6 Registers
===========

6.1 Register Map
----------------

Registers are 32 bits wide. Bits not listed read 0 and ignore writes.
Addresses not listed read 0 and ignore writes. After ``rst_n`` every
read-only register but ``ID`` reads 0.

========  ==================  ======  ===============================================================
Address   Name                Access  Content
========  ==================  ======  ===============================================================
0x00      ``ID``              RO      0x4D53_4603
0x01      ``CTRL``            RW      [0] ``PIX_RESET`` (reset 0), [1] ``OFFSET_EN`` (reset 1)
0x02      ``GAIN_LIMITS``     RW      [8:0] ``GAIN_MIN`` (reset 0), [24:16] ``GAIN_MAX`` (reset 256)
0x03      ``SMOOTH``          RW      [2:0] smoothing shift k (reset 2)
0x04      ``STATUS``          RO/W1C  [0] ``OVERFLOW``, [1] ``WIDE``, [2] ``TALL``, [3] ``LIMITED``; write 1 to clear a bit
0x05      ``FRAME_SIZE``      RO      [9:0] accepted pixels of the last line, [25:16] accepted lines of the last frame
0x06      ``LINE_PERIOD``     RO      [15:0] ``vid_clk`` cycles between the last two ``vid_hsync`` rising edges
0x07      ``GAIN``            RO      [8:0] white gain in use
0x08      ``PIXEL_COUNT``     RO      pixels accepted by the decomposition unit since the last clear
0x09      ``ACTIVE_CYCLES``   RO      core cycles in which a pixel waited and could be accepted
0x0A      ``COUNT_CLEAR``     WO      any write clears ``PIXEL_COUNT`` and ``ACTIVE_CYCLES`` together, reads 0
0x0B      ``FRAME_COUNT``     RO      frame starts seen by the core since reset
========  ==================  ======  ===============================================================

6.2 Field Rules
---------------

``ID`` reads 0x4D53_4603. Bits [31:8] identify the chip, and the low byte,
bits [7:0], gives the revision of the register set, which is 0x03 since
revision 1.5, where ``STATUS`` gained ``LIMITED``. Revisions 1.3 and 1.4
read 0x4D53_4602, and releases 1.0 to 1.2 read 0x4D53_4601, with 0x01 in
the low byte. Revision 1.3 is the first to define the low byte as the
revision.

``PIX_RESET`` holds the pixel domain in reset while it is 1. ``GAIN_MIN`` and
``GAIN_MAX`` are stored and read back as written, 9 bits each. The solver
takes each field above 256 as 256 before it compares the two. When the
limited ``GAIN_MIN`` is above the limited ``GAIN_MAX``, the solver uses the
limited ``GAIN_MAX`` (Monsaraz-FSC Specification, section 4.2). With
``GAIN_MIN`` at 300 and ``GAIN_MAX`` at 280 the target is therefore 256.
Every setting gives a gain of 0 to 256, and ``GAIN`` never reads above 256.
A new ``GAIN_LIMITS`` or ``SMOOTH`` value is used by the next run of the gain
solver.

The limit of 256 is new in revision 1.3. In release 1.2 the solver compared
the fields as written. With both fields above 256 its target was the smaller
field, so the gain could exceed 256 and the decomposition was undefined, and
the pair (300, 280) gave 280. A setting with either field at 256 or below
gives the same gain in both.

``OVERFLOW``, ``WIDE`` and ``TALL`` are set by events in the pixel domain
and reach the register within 10 core cycles. ``LIMITED`` is set by a run
of the gain solver in which ``GAIN_MIN`` or ``GAIN_MAX`` was above 256 and
was taken as 256, in the run's limit cycle, one core cycle before the run
ends (Monsaraz-FSC Specification, section 4.2). When an event and a write
of 1 to its bit meet in one cycle, the bit stays set.
``LIMITED`` is cleared only by a write of 1 and by the core-domain reset,
which ``rst_n`` asserts. The pixel-domain reset and ``CTRL.PIX_RESET``
leave it.

``LIMITED`` is new in revision 1.5. Software that wrote limits for release
1.2, where a field above 256 was used as written, can read from it that
the chip limited a field.

``FRAME_SIZE`` reports accepted counts, at most 960 pixels and 540 lines. Its
width is updated at the end of each line that the video input writes whole,
and its height only at a frame start that ends a frame in progress, so a frame
cut short by an overflow leaves the height unchanged. ``LINE_PERIOD`` counts
``vid_clk`` cycles between the last two rising edges of ``vid_hsync`` and
saturates at 0xFFFF. ``vid_hsync`` is measured whether or not a frame has
started. The first rising edge after a reset of the pixel domain gives no
value. Each change reaches the core in one capture, which carries every field
that has changed since the last one and leaves the others, so a read returns
one consistent update.

``ACTIVE_CYCLES`` counts core cycles in which the head of the input FIFO is a
pixel, the gain solver is idle, and either a line is open in the
decomposition unit or the next band-buffer slot is free. A short-line hold
(Monsaraz-FSC Specification, section 4.5) is counted, so a cycle lost at a
line boundary lowers the figure. ``PIXEL_COUNT`` counts pixels that the
decomposition unit accepts. Both are 32-bit counters that wrap. The ratio,
1,000 times ``PIXEL_COUNT`` over ``ACTIVE_CYCLES``, is the throughput in
pixels per 1,000 cycles. It is 1,000 for lines of 7 pixels or more, because
the pipeline never stalls inside a line or between such lines. A
counter increment and a ``COUNT_CLEAR`` write in the same cycle leave the
counter at 0.

7 Test Access Port
==================

7.1 Instructions
----------------

The TAP follows IEEE 1149.1 for its state machine, BYPASS, IDCODE, EXTEST and
SAMPLE/PRELOAD. The instruction register is 4 bits wide and captures 0001 in
Capture-IR. A new instruction takes effect on the falling edge of ``tck`` in
Update-IR. After a TAP reset the register holds IDCODE. The following table
gives the instructions.

==========  ====================  ========  =====================================================
Code        Instruction           DR bits   Data register
==========  ====================  ========  =====================================================
0000        ``EXTEST``            55        boundary-scan register, pins from its update stages
0001        ``IDCODE``            32        0x64D5_3001
0010        ``SAMPLE/PRELOAD``    55        boundary-scan register, pins functional
1000        ``MBIST_CTRL``        1         start level of the memory BIST
1001        ``MBIST_STATUS``      12        [0] done, [1] ready, [11:2] fail per macro
1111        ``BYPASS``            1         bypass, captures 0
others      ``BYPASS``            1         bypass, captures 0
==========  ====================  ========  =====================================================

Data registers shift least significant bit first. ``tdo`` changes on the
falling edge of ``tck`` and is high impedance outside Shift-IR and Shift-DR.

The IDCODE carries version 0x6, part number 0x4D53 and manufacturer field
0x000. Version 0x6 is new in revision 2.0, and both speed grades read it.
Revision 1.5 carried version 0x5 (0x54D5_3001), revision 1.4 version 0x4
(0x44D5_3001), release 1.3 version 0x3 (0x34D5_3001), release 1.2 version
0x2 (0x24D5_3001), and releases 1.0 and 1.1 carried version 0x1 and had no
boundary-scan register. The version bits come from tie cells, so a
revision made in metal and vias alone, such as revision 1.5, sets its own
version (Monsaraz-FSC Specification, section 9.1). The manufacturer field
is not an assigned JEDEC code and is a placeholder until a code is
assigned.

``test_mode`` is the compliance enable. It must be 0 for IEEE 1149.1
operation. While it is 1, every pin keeps its function in scan test whatever
instruction the TAP holds, and the boundary-scan register still shifts.

7.2 Memory BIST
---------------

``MBIST_CTRL`` captures the current start level and loads the shifted bit at
Update-DR. A 1 is accepted only while ``MBIST_STATUS.ready`` reads 1; while
ready is 0 the start level is held at 0. This ready is the TAP's copy, which
follows the core's through a two-stage synchronizer on ``tck``. A 1 that the
TAP takes before its copy shows a core reset (for example with ``tck``
stopped through the reset) starts a march only if it reaches the core after
the core has left reset and seen the level at 0, and the TAP then clears the
level whether or not that march runs. A march starts on each change of the
accepted level from 0 to 1 while no march runs, so a tester writes 0 and then
1 to start another march. A change from 0 to 1 during a march is ignored. A
TAP reset clears the level. No reset of one side alone starts a march.

``ready`` is 1 once the core has left reset and has seen the start level at 0,
which the TAP forces on ``tck`` while ready is 0. After a core reset, a
Capture-DR of ``MBIST_STATUS`` on the sixth rising edge of ``tck`` after the
core has left reset, or on a later one, reads ready at 1, and an earlier one
may read 0 or the value from before the reset. With the level at 1 and
``tck`` stopped through the reset, a capture on the third rising edge reads
0x000.
``done`` is set when a march ends and is cleared when the next one starts and
by ``rst_n``. The fail bits are valid while ``done`` is 1 and read 0
otherwise. The fail bits, bit 2 upward, are for the input FIFO, the error
buffer, and the band buffers red 0, red 1, green 0, green 1, blue 0, blue 1,
white 0 and white 1. A march takes less than 5,300 core cycles from Update-DR
of the start to ``done`` (Monsaraz-FSC Specification, section 7.4). While it
runs, the macros are on their BIST ports, so the video path keeps running
without its memories and its output is undefined. ``rst_n`` after a march
restores normal operation.

7.3 Boundary-Scan Register
--------------------------

The boundary-scan register has one cell for each of the 54 system pins and
one more for the enable of ``spi_miso``, 55 in all. The TAP pins and
``test_mode`` have none. Cell 0 is next to ``tdo``, and the cells follow the
pad ring counterclockwise, seen from above, round the chip to ``tdi``, which
enters cell 54. A shift therefore moves each bit from cell n+1 to cell n, and
cell 0 comes out on ``tdo`` first. Pad numbers are those of the pad list in
Monsaraz-FSC Integration Notes, section 3.

Each cell has a capture and shift stage. Output and control cells also have
an update stage and a multiplexer in front of the pad. The following table
gives what each kind of cell does.

================  =======================================  ===================================================
Kind              Capture-DR (rising edge of ``tck``)      Update-DR (falling edge of ``tck``)
================  =======================================  ===================================================
observe-only      the pad's input                          no update stage
input             the pad's input                          no update stage, and the core always sees the pin
output            the value that the core presents to the  the update stage loads the capture stage, and
                  pin                                      drives the pin in ``EXTEST``
control           the core's enable of ``spi_miso``        the update stage loads the capture stage, and
                                                           drives the pad's enable in ``EXTEST``
================  =======================================  ===================================================

Both boundary-scan instructions capture, shift and update in the same way. In
``SAMPLE/PRELOAD`` every pin keeps its function, so the register samples the
running chip and can be preloaded. In ``EXTEST`` the outputs ``bp_clk``,
``bp_valid``, ``bp_data[15:0]`` and ``spi_miso`` take the values of their update
stages, and ``spi_miso`` is driven while cell 54 holds 1 and is high impedance
while it holds 0. ``tdo`` stays the TAP's own output. The core keeps running
in both instructions and reads the pins that the board drives.

The following table gives every cell.

.. boundary-scan cell table: begin
.. Generated by scripts/bsr_gen.py from rtl/boundary_scan.csv. Do not edit.

====  ===================  ===  ============  ========================  ==========================  ===============
Cell  Pin                  Pad  Kind          Captures                  Drives in EXTEST            After TAP reset
====  ===================  ===  ============  ========================  ==========================  ===============
0     ``clk_core``         11   observe-only  the pad's input           --                          0
1     ``rst_n``            13   input         the pad's input           --                          0
2     ``scan_en``          15   input         the pad's input           --                          0
3     ``bp_data[15]``      16   output        the core's output value   the pin                     0, update 0
4     ``bp_data[14]``      17   output        the core's output value   the pin                     0, update 0
5     ``bp_data[13]``      18   output        the core's output value   the pin                     0, update 0
6     ``bp_data[12]``      19   output        the core's output value   the pin                     0, update 0
7     ``bp_data[11]``      20   output        the core's output value   the pin                     0, update 0
8     ``bp_data[10]``      21   output        the core's output value   the pin                     0, update 0
9     ``bp_data[9]``       22   output        the core's output value   the pin                     0, update 0
10    ``bp_data[8]``       24   output        the core's output value   the pin                     0, update 0
11    ``bp_data[7]``       25   output        the core's output value   the pin                     0, update 0
12    ``bp_data[6]``       26   output        the core's output value   the pin                     0, update 0
13    ``bp_ready``         28   input         the pad's input           --                          0
14    ``bp_clk``           29   output        the core's output value   the pin                     0, update 0
15    ``bp_valid``         30   output        the core's output value   the pin                     0, update 0
16    ``bp_data[5]``       32   output        the core's output value   the pin                     0, update 0
17    ``bp_data[4]``       33   output        the core's output value   the pin                     0, update 0
18    ``bp_data[3]``       34   output        the core's output value   the pin                     0, update 0
19    ``bp_data[2]``       36   output        the core's output value   the pin                     0, update 0
20    ``bp_data[1]``       37   output        the core's output value   the pin                     0, update 0
21    ``bp_data[0]``       38   output        the core's output value   the pin                     0, update 0
22    ``vid_data[14]``     39   input         the pad's input           --                          0
23    ``vid_data[15]``     41   input         the pad's input           --                          0
24    ``vid_data[16]``     42   input         the pad's input           --                          0
25    ``vid_data[17]``     44   input         the pad's input           --                          0
26    ``vid_data[18]``     45   input         the pad's input           --                          0
27    ``vid_data[19]``     47   input         the pad's input           --                          0
28    ``vid_data[20]``     48   input         the pad's input           --                          0
29    ``vid_data[21]``     49   input         the pad's input           --                          0
30    ``vid_data[22]``     51   input         the pad's input           --                          0
31    ``vid_data[23]``     52   input         the pad's input           --                          0
32    ``vid_vsync``        53   input         the pad's input           --                          0
33    ``vid_hsync``        55   input         the pad's input           --                          0
34    ``vid_de``           56   input         the pad's input           --                          0
35    ``vid_clk``          57   observe-only  the pad's input           --                          0
36    ``vid_data[13]``     58   input         the pad's input           --                          0
37    ``vid_data[12]``     60   input         the pad's input           --                          0
38    ``vid_data[11]``     61   input         the pad's input           --                          0
39    ``vid_data[10]``     63   input         the pad's input           --                          0
40    ``vid_data[9]``      64   input         the pad's input           --                          0
41    ``vid_data[8]``      65   input         the pad's input           --                          0
42    ``vid_data[7]``      67   input         the pad's input           --                          0
43    ``vid_data[6]``      68   input         the pad's input           --                          0
44    ``vid_data[5]``      69   input         the pad's input           --                          0
45    ``vid_data[4]``      71   input         the pad's input           --                          0
46    ``vid_data[3]``      72   input         the pad's input           --                          0
47    ``vid_data[2]``      73   input         the pad's input           --                          0
48    ``vid_data[1]``      75   input         the pad's input           --                          0
49    ``vid_data[0]``      76   input         the pad's input           --                          0
50    ``spi_sck``          1    input         the pad's input           --                          0
51    ``spi_cs_n``         2    input         the pad's input           --                          0
52    ``spi_mosi``         3    input         the pad's input           --                          0
53    ``spi_miso``         4    output        the core's output value   the pin                     0, update 0
54    ``spi_miso`` enable  4    control       the core's output enable  the pin's enable, 1 drives  0, update 0
====  ===================  ===  ============  ========================  ==========================  ===============

.. boundary-scan cell table: end

The capture of an input, observe-only or output cell is asynchronous to
``tck`` while the chip runs. A pin or core output that changes within a
setup time of the Capture-DR edge can be captured at either value, and the
capture stage settles within that ``tck`` cycle. A board test that compares
samples holds the pins steady around Capture-DR.

7.4 Entering and Leaving EXTEST
-------------------------------

The pins change at the following ``tck`` edges.

====================================  ===================================================================
Event                                 Pins
====================================  ===================================================================
``EXTEST`` loaded in Update-IR        from the update stages at the falling edge of ``tck`` in Update-IR
Update-DR in ``EXTEST``               new update values at the falling edge of ``tck`` in Update-DR
another instruction loaded            functional at the falling edge of ``tck`` in Update-IR
``tms`` high for five ``tck`` cycles  functional at the first falling edge of ``tck`` in Test-Logic-Reset
``trst_n`` low                        functional at once, asynchronously
====================================  ===================================================================

A TAP reset clears every capture and update stage to 0 and the EXTEST select
to 0. ``rst_n``, ``CTRL.PIX_RESET`` and SPI traffic never touch the TAP or the
boundary-scan register. In ``EXTEST`` the pins therefore stay driven by the
update stages through a core reset, and the core's registers reset as usual
behind them. In ``SAMPLE/PRELOAD`` a core reset acts on the pins as in normal
operation.

Because the core keeps running in ``EXTEST`` and reads the pins that the board
drives, the bitplane and SPI ports are in an undefined state when ``EXTEST``
ends, and a TAP reset can cut a ``bp_clk`` pulse short. ``rst_n`` must
therefore be asserted after ``EXTEST`` ends and before either port is used. The
first access after that reset ends works as after any ``rst_n``.

8 Resets
========

The following table gives what each reset does. In every case no port accepts
a transfer while the logic behind it is in reset, and the first cycle after the
reset ends may carry an access.

===============================  ==============================================================================
Reset                            Effect
===============================  ==============================================================================
``rst_n``                        resets all but the TAP; registers return to their reset values, the pipeline
                                 and both FIFO sides empty, ``bp_valid`` is low and ``bp_clk`` stops low, and a
                                 SPI transaction under way is ignored in full; the video port waits for a frame
                                 start
``CTRL.PIX_RESET``               resets the pixel domain alone: the video port drops input until the next frame
                                 start after release, both FIFO pointers are held at zero, the core discards its
                                 open line and clears the dither and transposer line state; lines already
                                 complete drain normally, and registers keep their values
``trst_n``, or ``tms`` high      resets the TAP alone: IR holds IDCODE, the MBIST start level is 0, every
for five ``tck`` cycles          boundary-scan stage is 0 and the pins are functional; the video path,
                                 registers and a finished march's status are unchanged
===============================  ==============================================================================

A reset ends, and its port may carry an access in the next cycle, as given in
the following table. Times count from the rising edge of ``rst_n`` or
``trst_n``, or from the 40th rising edge of ``spi_sck`` of the write that
clears ``PIX_RESET``.

==========================  ==========================================================================
Reset                       End
==========================  ==========================================================================
``rst_n``                   3 ``clk_core`` cycles for the SPI port and registers, 3 ``vid_clk`` cycles
                            for the video port, 3 ``bp_clk`` cycles for the bitplane port
``CTRL.PIX_RESET`` cleared  4 ``clk_core`` cycles, then 3 ``vid_clk`` cycles, for the video port
``trst_n``                  at once: the next rising edge of ``tck`` is taken
==========================  ==========================================================================

A transaction on the SPI port whose ``spi_cs_n`` falls before the port's
reset ends is ignored in full. One whose ``spi_cs_n`` falls in the third
``clk_core`` cycle after ``rst_n`` rises may also be taken. A frame start
that comes before the video port's reset ends is ignored, and input starts
at the next one. The ``vid_vsync`` sample in the last ``vid_clk`` cycle of
the reset counts as the sample before the first one after it. A frame start
up to one ``clk_core`` cycle before the end of ``CTRL.PIX_RESET`` may also
be taken.

A core reset during a march stops it; ``done`` stays 0 and ``ready`` returns to
1 once the core has seen the start level at 0, which the TAP forces while ready
is 0.
