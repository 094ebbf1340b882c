.. ===========================================================================
.. specification.rst : Monsaraz-FSC design specification
.. ===========================================================================

============================
Monsaraz-FSC Specification
============================

1 Design
========

Monsaraz-FSC converts RGB video into bitplanes for a field-sequential LCoS
microdisplay. Video of up to 960 x 540 pixels at 60 Hz arrives on a 24-bit port
with its own pixel clock. Each pixel is split into red, green, blue and white
subfields, each subfield is dithered from 8 bits to six bitplanes by
Floyd-Steinberg error diffusion, and the bitplanes are written line by line to
the display driver over a 16-bit port with a forwarded clock and a ready input.
Registers are reached over SPI. Production test uses full scan, one memory
BIST controller for all ten SRAM macros, and an IEEE 1149.1 TAP with a
boundary-scan register for board test.

The chip is one sign-off level, ``monsaraz``, built in IHP SG13G2. The top
module ``monsaraz`` holds the 76-pad ring, the boundary-scan register
``bsr_ring`` and one instance of the flat core ``fsc_core``. Ports and registers are specified in Monsaraz-FSC Ports and
Registers.

This specification describes revision 2.0, the 150 MHz speed grade of the
chip. It is a full-mask revision whose sources hold the function, the
register set and the ``ID`` of revision 1.5, the change of metal and vias
on the layout of release 1.4 that added the status bit ``LIMITED`` (section
4.2). Revision 2.0 raises the IDCODE version (section 8.8) and keeps the
spare cells and the revision-tie group of revision 1.4, so that a later
revision can still be made in metal alone (section 9). One die carries two
speed grades, 150 MHz and 120 MHz, which are signed off on the same layout
(section 10). Section 8 gives what each revision changed.

2 Clocks, Resets and Modes
==========================

2.1 Clocks
----------

The chip has three primary clocks, which are mutually asynchronous, and three
derived from the core clock. The core clock's period depends on the speed
grade (section 10.1), and the derived clocks follow it. The following table
gives the periods of both grades.

==============  ==============================================  =========  =========  ==========================================
Clock           Source                                          120 MHz    150 MHz    Use
==============  ==============================================  =========  =========  ==========================================
``clk_core``    port ``clk_core``                               8.333 ns   6.666 ns   core, SPI oversampling, MBIST, SRAMs
``clk_pix``     port ``vid_clk``                                26.936 ns  26.936 ns  video capture, FIFO write port
``tck``         port ``tck``                                    100 ns     100 ns     TAP controller, data and boundary-scan registers
``clk_half``    divide-by-2 register on ``clk_core`` rise       16.666 ns  13.332 ns  ``bp_ready`` registers, forwarded clock
``clk_half_q``  ``clk_half`` resampled on ``clk_core`` fall     16.666 ns  13.332 ns  ``bp_data`` and ``bp_valid`` registers
``clk_bp``      port ``bp_clk``, ``clk_half`` through a gate    16.666 ns  13.332 ns  reference of the bitplane port budgets
==============  ==============================================  =========  =========  ==========================================

``clk_half_q`` is taken from ``clk_half`` by a register on the falling edge of
``clk_core``, so it always lags ``clk_half`` by a quarter of its period after
any reset. In test mode both divided clocks are replaced by ``clk_core``
through a static multiplexer, so that their registers shift on core chains.
``bp_clk`` passes a clock gate that is enabled by the divided-domain reset,
so it stays low while that domain is in reset. The ``bp_ready`` registers
run on ``clk_ready``, which is ``clk_half`` through a separate clock
multiplexer. The layout delays the input that operation takes, and test mode
takes the undelayed one. A delay cell at the root of the ``clk_half_q``
tree clocks the port registers somewhat later (section 10.5).

2.2 Resets
----------

``rst_n`` is asserted asynchronously and released through a two-stage reset
synchronizer in each of the core, pixel and divided domains. The pixel-domain
synchronizer also takes ``CTRL.PIX_RESET``. ``trst_n`` resets the TAP and the
boundary-scan register alone, and ``rst_n`` never reaches them.
In test mode the synchronizers are bypassed and ``rst_n`` drives the resets
directly.

2.3 Modes
---------

Five modes are timed. Every mode creates every clock, except ``clk_bp`` in
``extest``, where the forwarded clock's path ends at a boundary-scan update
stage.

==========  =============  ===========  ======================================================
Mode        ``test_mode``  ``scan_en``  Clocks and purpose
==========  =============  ===========  ======================================================
``func``    0              0            all clocks at their periods; operation, TAP usable
``shift``   1              free         ``clk_core`` and ``clk_pix`` at 40 ns from one source
``bist``    0              0            MBIST enable held at 1; march under TAP control
``tap``     0              0            MBIST enable held at 0; TAP access
``extest``  0              0            EXTEST select held at 1; board test, every pin on ``tck``
==========  =============  ===========  ======================================================

The EXTEST select is held at 0 in ``func``, ``bist`` and ``tap``, and
``test_mode`` at 1 removes it in ``shift``. Each speed grade times the five
modes at its own core period. ``shift`` runs at the tester period in both.

In ``shift`` the scan enable is left free, so that functional paths are also
timed with the test clocks and scan capture gets hold checks with both divided
clocks on ``clk_core``.

3 Core Structure
================

3.1 Units
---------

The core processes one pixel per core cycle. Its pipeline carries a valid bit
with each pixel and never stalls inside a line. Flow control works per line.
The decomposition unit does not accept the first pixel of a line until the
next band-buffer slot is free and, after a line of fewer than 7 pixels, until
the hold of section 4.5 has passed.

==============  ==================  ============  =========================================================
Unit            Module              Clock         Content
==============  ==================  ============  =========================================================
Video input     ``vin_unit``        ``clk_pix``   capture, sync decoding, frame sizing, FIFO writer
Input FIFO      ``ififo_unit``      both          2P SRAM wrapper, Gray pointers, synchronizers
Decomposition   ``dec_unit``        ``clk_core``  FIFO reader, min and max, white gain, statistics, solver
Dither lanes    ``dith_unit``       ``clk_core``  four error-diffusion lanes, error-buffer scheduler
Transposer      ``xpose_unit``      ``clk_core``  three banks of W x 6 bits per lane
Band buffers    ``band_unit``       ``clk_core``  eight SRAM wrappers, ping-pong slots
Output unit     ``bpout_unit``      core, half    drain sequencer, header, port registers
SPI             ``spi_unit``        ``clk_core``  oversampled SPI slave
Registers       ``regs_unit``       ``clk_core``  register file, counters, status synchronizers
MBIST           ``mbist_unit``      ``clk_core``  March C- controller; ``mbist_collar`` at each macro
TAP             ``tap_unit``        ``tck``       IEEE 1149.1 controller, data registers, revision ties
Boundary scan   ``bsr_ring``        ``tck``       55 cells in pad ring order, at the top level
Clocks, resets  ``crg_unit``        all           divider, reset synchronizers, test-mode multiplexers
==============  ==================  ============  =========================================================

Synchronizers, clock gates, clock multiplexers and SRAMs are instantiated
only through the wrappers ``crg_sync2``, ``crg_clock_gate``, ``crg_clock_mux``,
``crg_reset_sync`` and one SRAM wrapper per macro role. The tie cells of the
IDCODE version are instantiated only in ``tap_revision`` (section 9.1). The
output unit instantiates the kit multiplexers ahead of its port registers
itself (section 10.5).

3.2 Corner-Turn Width
---------------------

The transposer's parameter ``XPOSE_WIDTH`` (W) is a multiple of 16 from 16 to
64 and is set to 16. The transposer collects W pixels into a group and writes
every bitplane of the group into the band buffer as ceil(W/32) whole words,
with the bit mask selecting the half-words that belong to the group. Every
group writes all 6 x ceil(W/32) words, padded with zeros beyond the line, so
a group takes 6 writes at W = 16. Throughput does not depend on W.

The pads fix the die, so W is what absorbs area. It is set so that the
starting utilization (every placed standard cell and the ten macros over the
core area, after the scan swap and placement repair and before the clock
tree) comes nearest 52%, the wider width taken on a tie within half a point.
The following table gives the trial of each width with the floorplan of the
2,160 um die. The W = 16 row is the design of release 1.2, with the
boundary-scan register (about 500 cells, 0.5 points). The other rows are the
trial of release 1.1, before that register, and would gain the same.

=====  ===============  ========================
W      Cells            Starting utilization (%)
=====  ===============  ========================
16     17,077           52.0
32     19,667           57.0
64     25,265           67.1
=====  ===============  ========================

The cells are the standard cells of the synthesized netlist. The rows of
W = 32 and 64 were measured on the RTL of release 1.0, which also built the
lower limit of q in the dither lanes (section 4.4) and synthesized to 258
cells more at W = 16. The spare cells of revision 1.4 (section 9.2) are
placed standard cells as well. The release layout of revision 1.4 starts at
53.3%, 1.3 points above the plan (section 9.5) and within the floorplan
check's 3 points.
The earlier estimate of 31,000 cells is replaced by the count at W = 16. At W = 16 the
corner-turn registers fit in the channels of the band-buffer array.

3.3 FIFO Word
-------------

The input FIFO carries 32-bit words from the video input to the core.

========  ======================================================================
Bits      Content
========  ======================================================================
[31:30]   kind: 0 pixel, 1 last pixel of a line, 2 frame start, 3 line abort
[29:24]   0
[23:0]    pixel, red [23:16], green [15:8], blue [7:0]; 0 for markers
========  ======================================================================

The video input writes the markers as given in Monsaraz-FSC Ports and
Registers, sections 3.1 and 3.3. When the pixel domain is reset, the FIFO read
side empties and signals a flush for one cycle. The decomposition unit handles
the FIFO head as given in the following table.

==============  ==================================================================
Head            Action
==============  ==================================================================
pixel           accepted under the flow control of section 3.1
frame start     an open line is discarded, then the gain solver runs (section 4.2)
line abort      an open line is discarded
flush           an open line is discarded, and no word is popped in that cycle
==============  ==================================================================

After a frame start, a line abort or a flush, the next line is marked as the
first of its frame, whether or not a line was open. A discarded line leaves
its band-buffer slot free and clears the line state of the dither lanes and
the transposer.

4 Processing
============

4.1 Decomposition
-----------------

For a pixel (R, G, B) and the frame's white gain g (0 to 256, in units of
1/256), with m = min(R, G, B):

    W' = floor((g x m + 128) / 256)

    R' = R - W',  G' = G - W',  B' = B - W'

All four results are 8-bit values. The subfields are numbered as lanes 0 to 3
for red, green, blue and white.

4.2 Gain Solver
---------------

For each frame the core sums m and M = max(R, G, B) over the pixels of every
line that ended normally, giving S_min and S_max; pixels of a discarded line
are not counted. At the next frame start marker the solver computes, before
any pixel of the new frame is decomposed:

    target = min(max(floor(256 x S_min / S_max), GAIN_MIN), GAIN_MAX, 256)

    g_new = g + ((target - g) >> k)

where >> is an arithmetic shift of the signed difference (rounding towards
minus infinity) and k is ``SMOOTH``. If S_max is 0 (no line or only black),
g is unchanged. The sums are then cleared. After ``rst_n``, g is 0 and the
sums are 0. ``GAIN`` reads g.

``GAIN_MIN`` and ``GAIN_MAX`` are 9-bit fields. Each field above 256 is
taken as 256 before the two are compared. When the limited ``GAIN_MIN`` is
above the limited ``GAIN_MAX``, the target is the limited ``GAIN_MAX``, as
before. ``GAIN_MIN`` at 300 and ``GAIN_MAX`` at 280 therefore give a target
of 256. The quotient is at most 256, because S_min is at most S_max, so the
target and g always lie within 0 to 256.

The limit of 256 is new in revision 1.3. Release 1.2 compared the fields as
written, without the third term of the minimum. With both fields above 256
its target was the smaller field, so g could exceed 256 and the
decomposition was undefined, and the pair (300, 280) gave 280. A setting
with either field at 256 or below gives the same target in both.

A run in which ``GAIN_MIN`` or ``GAIN_MAX`` is above 256, and is therefore
taken as 256, sets ``STATUS.LIMITED``. The set is formed in the cycle in
which the target loads, cycle a+22 in the count below, from the same field
values. A ``GAIN_LIMITS`` write that lands in a later cycle of the run
therefore cannot set the bit for values that the run did not use. A run
with S_max at 0 sets it on the same condition, although g stays unchanged.
A setting with both fields at 256 or below never sets it, whatever their
order. The pair (100, 50) gives a target of 50, as in every release, and
leaves ``LIMITED`` at 0, and so does (256, 256). ``LIMITED`` is new in
revision 1.5. Software that wrote limits for release 1.2, where a field
above 256 was used as written, can read from it that revision 1.3 or later
limited the field.

The frame start marker is popped from the FIFO in cycle a. The solver loads
the sums in cycle a+3 and computes one quotient bit every two cycles, because
its 28-bit subtraction has a cycle of its own. The new g and the threshold
offsets of section 4.3 take effect at the end of cycle a+23. No pixel is
accepted until then, so the first pixel of the frame is popped in cycle a+24
at the earliest, and every pixel of a frame is decomposed with the gain of
that frame.

4.3 Threshold Offset
--------------------

A frame counter F is cleared by ``rst_n`` and incremented at each frame start
marker, so the first frame after reset has F = 1. Lane l uses the threshold
offset t = T[(F + l) mod 4] with T = (2, 0, 3, 1) while ``CTRL.OFFSET_EN`` is
1, and t = 2 otherwise. ``CTRL.OFFSET_EN`` is sampled at each frame start
marker, and the offsets change when the gain solver finishes. After ``rst_n``
the offsets are those of F = 0 with ``OFFSET_EN`` at 1. ``FRAME_COUNT`` reads
F.

4.4 Error Diffusion
-------------------

Each lane reduces its 8-bit value v to a 6-bit value q. At pixel x of line y,
with e(x, y) the error left by that pixel, the diffused error is

    S = 7 e(x-1, y) + 5 e(x, y-1) + 3 e(x+1, y-1) + e(x-1, y-1)

    d = S >> 4  (arithmetic shift)

    u = v + d

    q = min(max((u + t) >> 2, 0), 63)

    e(x, y) = min(max(u - 4q, -128), 127)

A term is 0 where its pixel lies outside its line (x-1 < 0, or x+1 at or
beyond the length of line y-1), and every term of line y-1 is 0 for the first
line of a frame and for the first line after a discarded line. Errors are
8-bit signed values. The left term is fed back within one core cycle, so that
each lane takes one pixel per cycle.

The lower limit of e never acts. Every stored error is at least -128, so
S is at least -2048 and d at least -128, and with v at least 0 this gives u
of at least -128. The design does not build that limit.

The lower limit of q never acts either, and the design does not build it.
The terms of a line come from the same lane and the same frame, so they
share one offset t. Every error that a lane stores is at least -t. Below the
upper limit of q, e = ((u + t) mod 4) - t, and at q = 63, u + t is at least
252, so e is at least -t. A term that is absent is 0. With every term at
least -t, S is at least -16t, d at least -t and u + t at least v, which is
never negative.

4.5 Error Buffer
----------------

The error buffer, a 512 x 64 single-port SRAM, holds the errors of the line
above, two pixels per word: word p holds pixels 2p and 2p+1, and within a
pixel, lane l in bits [8l+7:8l], the second pixel of a word in bits [63:32].
A line of N pixels has P = ceil(N/2) words.

Only words 2 to P-3 of a line pass through the SRAM. Words 0 and 1 are kept
in a head register of four elements and the last two words in a tail
register. The next line takes its words 0 and 1 from the head register and
the last two words from the tail register, and reads as 0 every word beyond
the length of the line above.

The scheduler takes every error from the error register of its lane, in the
capture stage one cycle after the loop stage, so the loop logic drives
nothing outside its own lane. The head register is written as pixels 0 to 3
are captured, and word P-1 of the tail as the last pixel is captured. Word
P-2 is frozen one cycle earlier, as the last pixel leaves the loop stage,
because after a line of 7 or 8 pixels the next line reads it in its first
pixel slot.

The SRAM is accessed at most once per pixel. The first pixel of pair p reads
word p+2 of the line above, from the SRAM or the tail register, and the
second pixel of pair p writes word p-2 of its own line, so a read and a write
never share a cycle. On a line of odd length the last pixel is the first of
its pair. Its read would never be used, so its slot writes word P-3 instead.
The error buffer therefore never costs a pixel cycle. Keeping the first and
last two words in registers is what makes one slot per pixel enough. Reading
words 0 and 1 for the next line in the slots at the end of a line would need
one read slot more than an even line has when it follows a longer line.

The next line loads its head words when its first pixel reaches the
scheduler, so after a short line the first pixel must wait until the errors
it needs have been captured. Counted from the cycle in which a pixel is in
the scheduler stage, a head word can be loaded 4 cycles later. Word P-1 of
the tail can be used 4 cycles after the last pixel, and word P-2 3 cycles
after it. The next line uses a tail word 2 cycles after its pixel 2p-4 is in
the scheduler stage, for word p. A line with no gaps has its pixels in
consecutive cycles, and the following table gives the hold that these
bounds require.

=============  ==========================  ==================
Line length    Limiting word               Hold (core cycles)
=============  ==========================  ==================
1 to 4         head, pixel N-1             3
5              head, pixel 3               2
6              head, pixel 3, and word 2   1
7 or more      none                        0
=============  ==========================  ==================

After it takes the last pixel of a short line, the decomposition unit holds
the first pixel of the next line for the number of cycles in this table.
Gaps in the stream only add margin.

4.6 Band Buffers
----------------

Each subfield has a ping-pong pair of 256 x 32 band buffers, and both slots of
a pair hold one line each. All four pairs switch slot together, so a slot is
one line of all four subfields. Bitplane b of a line is held at word addresses
32b to 32b+29, bit i of word j carrying pixel 32j + i. Bits for pixels at or
beyond the line's length are written as 0. A slot is free once the last beat
of its line has been transferred at the port, and a discarded line leaves its
slot free.

4.7 Output Order
----------------

The output unit sends each complete slot as one line in the format of
Monsaraz-FSC Ports and Registers, section 4.2, in the order the lines were
completed.

5 Memories
==========

All ten macros are kit SRAMs with BIST ports. Read data of every macro is
registered at its pins, with no logic between ``*_DOUT`` and the first
register, for function and BIST alike. ``A_DLY`` and ``B_DLY`` are tied high.

==============  ==================================  =====  ====================  ============================
Role            Kit cell                            Count  Size (um)             Clocks
==============  ==================================  =====  ====================  ============================
Input FIFO      RM_IHPSG13_2P_256x32_c2_bm_bist     1      702.83 x 136.97       A ``clk_pix``, B ``clk_core``
Error buffer    RM_IHPSG13_1P_512x64_c2_bm_bist     1      784.48 x 191.34       ``clk_core``
Band buffers    RM_IHPSG13_1P_256x32_c2_bm_bist     8      416.64 x 118.78       ``clk_core``
==============  ==================================  =====  ====================  ============================

In a march, every BIST clock pin is ``clk_core``. The input FIFO is written
through port A and read through port B.

6 Test Logic
============

6.1 Scan
--------

Full scan uses eight chains stitched by placement, the longest no more than 2%
over the shortest. In test mode ``vid_data[7:0]`` carry scan-in and
``bp_data[7:0]`` scan-out. Each chain starts with its pixel-domain registers,
crosses into the core domain once through a lockup latch (``sg13g2_dllrq_1``),
and ends on an ordinary core register, never on a synchronizer's first stage.
TAP and boundary-scan registers are not scanned. The spare flip-flops of
section 9.2 join the chains like every other scanned register. Clock gates
are ``sg13g2_slgcp_1``, with their test enable driven by ``scan_en`` in
test mode. Scan flops are ``sg13g2_sdfrbp_1``, swapped in after the
floorplan.

6.2 Memory BIST
---------------

One controller runs March C- over all ten macros in parallel at the core
clock of the grade, 120 or 150 MHz:
up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0), over
addresses 0 to 511. A macro of 256 words takes part only at the addresses it
has. The controller broadcasts each operation from registers. A collar at each
macro registers it once, drives the macro's BIST pins, expands the data bit to
the word, and compares the registered read data with the expected word. A
mismatch sets the collar's sticky fail bit. After the last operation the
controller holds the BIST enable for 3 more cycles, until the collars have
compared the last read.

The start level comes from the TAP. In the core domain it passes a
synchronizer and an edge register that both reset to 1, and a march starts only
on a rising edge of the synchronized level. A rising edge while a march runs
is ignored, so the fail bits always belong to one whole march. The core's
ready flag is set once the synchronized level has been seen at 0 after reset.

6.3 Boundary Scan
-----------------

The TAP offers ``EXTEST`` and ``SAMPLE/PRELOAD`` over a boundary-scan register
of 55 cells, one for each of the 54 system pins and one for the enable of
``spi_miso`` (Monsaraz-FSC Ports and Registers, section 7.3). The TAP pins have no cell, and ``test_mode`` has none because it
is the compliance enable, which must be 0 for IEEE 1149.1 operation. The cells
follow the pad ring from ``tdo`` round the chip to ``tdi`` and stand at the
core edge beside their pads. There are four kinds, each one wrapper module:
``bsc_observe`` for the two clock inputs, ``bsc_input`` for the other 33
inputs, ``bsc_output`` for the 19 outputs and ``bsc_control`` for the enable
of ``spi_miso``. Input cells have no update stage, because INTEST is not
offered and the core always sees its pins.

The EXTEST select is a register in the TAP, set on the falling edge of
``tck`` in Update-IR when ``EXTEST`` is loaded and cleared by the TAP reset.
Each output multiplexer sits between the scan-out multiplexer and the pad,
and its select is the EXTEST select gated by ``test_mode`` at 0, so scan test
never depends on the TAP's state. The table of pads and cells,
``rtl/boundary_scan.csv``, generates the register's RTL, its table in Ports and
Registers, the pad list's cell column and the BSDL description.

The core keeps running in ``EXTEST`` and reads the pins that the board
drives, so the bitplane and SPI ports are undefined when ``EXTEST`` ends.
``rst_n`` must be asserted after ``EXTEST`` and before either port is used.

7 Sizes and Margins
===================

7.1 Line Drain
--------------

A line of 960 pixels leaves the chip as 1 header beat and 4 x 6 bitplanes of
960 / 16 = 60 beats, which is 1,441 beats, or 24.02 us at one beat per
``bp_clk`` cycle of 16.666 ns in the 120 MHz grade and 19.21 us at
13.332 ns in the 150 MHz grade. The slot is released only when the last
beat has been transferred, which leaves 3 idle ``bp_clk`` cycles before the
next header, so back-to-back lines take 1,444 cycles, 24.07 us or 19.25 us
each. Lines arrive no faster than one per 961 ``vid_clk`` cycles, because
each line needs at least one sample with ``vid_de`` low, so the line period
is at least 961 x 26.936 ns = 25.89 us. The output port therefore has
1.82 us per line to spare in the 120 MHz grade and 6.64 us in the 150 MHz
grade.

The input FIFO holds 256 words, and its read side takes up to 2 more words
ahead of the decomposition unit. At one word per ``vid_clk`` cycle the 256
words hold 256 x 26.936 ns = 6.90 us of video, and the 258 words 6.95 us.

7.2 Output Stall
----------------

A stall of ``bp_ready`` for a time T during the drain of line j delays the
release of its band-buffer slot. Line j+1 still fills the other slot, but
line j+2 waits in the FIFO until the slot of line j is free. The pixels of
line j+2 start to arrive 963 ``vid_clk`` cycles after the last pixel of line
j at the shortest blanking, because the 960 pixels of line j+1 and two
blanking cycles lie between them. No pixel is lost if the slot is free, and the video side has seen the room,
before the FIFO is full. The following table gives the terms at 960 pixels
and one blanking cycle in the 120 MHz grade.

=========================================================  ==============
Term                                                       Time
=========================================================  ==============
last pixel of line j to first pixel of line j+2            +25.94 us
FIFO room, 258 words                                       +6.95 us
first to last beat of line j, 1,440 ``bp_clk`` cycles      -24.00 us
FIFO to complete slot, about 28 ``clk_core`` cycles        -0.23 us
complete slot to first beat                                -0.06 us
last beat to free slot                                     -0.05 us
free slot to room seen by the video side                   -0.10 us
=========================================================  ==============

The sum, 8.45 us, is the longest single stall that loses nothing. The
latencies are estimates from the RTL, so 8.4 us is given as the bound.
Each ``vid_clk`` cycle of blanking beyond the first adds two ``vid_clk``
cycles to it, because two blanking intervals lie between the two lines. After
such a stall the backlog shrinks by 1.82 us per line (section 7.1), so a
stall that repeats on every line must stay below 1.8 us.

In the 150 MHz grade the drain of line j takes 19.20 us and the core-side
latencies shrink with the period, so both bounds are larger there. The
figures of the 120 MHz grade, 8.4 us and 1.8 us, are given as the bounds
of both grades.

7.3 Memory Fill
---------------

A band-buffer macro holds one subfield of one line. Each bitplane of 960
pixels takes 30 words at a stride of 32 words, so the 6 bitplanes occupy
addresses 0 to 191, 192 of the 256 words, of which 180 hold pixels. The error
buffer needs 480 words for a line of 960 pixels, of which words 2 to 477 pass
through the SRAM, 476 of its 512 words.

7.4 March Length
----------------

March C- as given in section 6.2 has 10 operations per address, which over
512 addresses makes 5,120 operations, one per core cycle. Two synchronizer
stages and the start cycle come before them, and the 3-cycle tail and the
cycle that sets done after them. A march therefore takes 5,127 core cycles
from the start level at the core to done, 42.7 us at 120 MHz and 34.2 us at
150 MHz, and the BIST enable is high for 5,124 of them. This is about a
quarter of the limit of 20,000 core cycles for one march.

7.5 Cell Budget
---------------

The following table gives the planned standard-cell count of each unit.
The figures are estimates made before synthesis, with the transposer at
W = 32, and add up to about 30,600 with the boundary scan of release 1.2.
The design uses W = 16, and its synthesized netlist holds 17,077 standard
cells in release 1.2 and 17,148 in revision 1.4, which replace the estimate
(section 3.2). The synthesis report gives the count of each unit. The table
leaves out the spare cells, which the layout flow adds (section 9).

==============================  ==============
Unit                            Cells
==============================  ==============
Video input                     1,200
Input FIFO                      500
Decomposition                   5,000
Dither lanes                    6,000
Transposer (W = 32)             8,000
Band buffers                    1,500
Output unit                     1,200
SPI and registers               2,000
MBIST                           3,500
TAP                             600
Boundary scan (release 1.2)     500
Clocks and resets               400
Pads and top                    200
Total                           30,600
==============================  ==============

8 Revisions
===========

8.1 Revision History
--------------------

The following table gives each revision of the design, the values that it
reads at the IDCODE and at the register ``ID``, and its changes from the
revision before.

========  ============  ============  ==================================================================
Revision  IDCODE        ``ID``        Changes
========  ============  ============  ==================================================================
1.0       0x14D5_3001   0x4D53_4601   first release
1.1       0x14D5_3001   0x4D53_4601   the dither lanes no longer build the lower limit of q, which
                                      never acts (section 4.4)
1.2       0x24D5_3001   0x4D53_4601   boundary-scan register of 55 cells with ``EXTEST`` and
                                      ``SAMPLE/PRELOAD`` (section 6.3), the ``extest`` mode
                                      (section 2.3), IDCODE version 0x2
1.3       0x34D5_3001   0x4D53_4602   gain target limited to 256 (section 4.2), IDCODE version 0x3,
                                      revision byte of ``ID`` at 0x02, built as an ECO on the
                                      release 1.2 layout (section 8.2)
1.4       0x44D5_3001   0x4D53_4602   full-mask revision with the function of 1.3 in its sources,
                                      IDCODE version 0x4 from a revision-tie group, spare-cell
                                      islands for metal-only changes (sections 8.4 and 9)
1.5       0x54D5_3001   0x4D53_4603   status bit ``LIMITED`` (section 4.2), IDCODE version 0x5,
                                      revision byte of ``ID`` at 0x03, built as a metal-only ECO on
                                      the release 1.4 layout (sections 8.5 to 8.7)
2.0       0x64D5_3001   0x4D53_4603   150 MHz speed grade beside the 120 MHz one, full-mask revision
                                      with the function of 1.5 in its sources, IDCODE version 0x6
                                      (sections 8.8 and 10)
========  ============  ============  ==================================================================

8.2 Revision 1.3
----------------

Revision 1.3 removed the one undefined register state of release 1.2, a
white gain above 256. The following table gives its changes, which were the
only ones.

=============  ===============================================================  ======================
Unit           Change                                                           Seen at
=============  ===============================================================  ======================
Gain solver    each gain limit above 256 taken as 256 before the compare,       ``GAIN``, the
               so g stays within 0 to 256 (section 4.2)                         subfield values
TAP            IDCODE version 0x3, 0x34D5_3001                                  IDCODE, the BSDL
Registers      ``ID`` reads 0x4D53_4602, its low byte the register set's        ``ID``
               revision
=============  ===============================================================  ======================

No register, port, clock, reset or mode was added. Only three registers
had a new next state: the solver's target register, bit 28 of the TAP's
data shift register, which captures the IDCODE, and bits 1 and 0 of the
register file's read data register, behind the read multiplexer of ``ID``.
No flip-flop was added, so the scan chains, their order and balance, and
the scan tester cycles of release 1.2 stayed as they were.

Release 1.3 was built as an ECO on the routed database of release 1.2. The
sources of release 1.2 stayed unchanged, so that the layout flow still
rebuilt that database exactly, and the changes were kept as patches that
the build applied to a copy. The patched copy was synthesized with the
release's synthesis script. The next-state logic of the three changed
registers was copied into the final database of release 1.2, gates left
without a load were removed, and the new cells were placed in free sites
with every other cell fixed. The changed nets were then routed
incrementally, and timing was repaired on those nets alone. The ECO had a
sign-off configuration of its own, with the limits and modes of the
release. Releases 1.2 and 1.3 are each rebuilt from their own commit.

8.3 ECO Targets
---------------

The ECO of release 1.3 had targets of its own, derived from the patch.
Synthesis of the patched copy, compared register by register with the
release 1.2 netlist, changed the next state of eleven register bits: bits 7
to 0 of the target register, bits 1 and 0 of the read data register and bit
28 of the TAP's data shift register. Bit 8 of the target kept its logic,
because it is 1 in both revisions exactly when the first limited value and
``GAIN_MAX`` are both at least 256. The cones of the eleven bits held 195
cells in the patched netlist (110 for the target, 60 for the read data and
25 for the IDCODE bit), joined by 269 nets. In the release 1.2 netlist the
same cones held 165 cells and 235 nets. The following table gives the
targets and their derivation.

=====================  ==============  ================================================================
Figure                 Target          Derivation
=====================  ==============  ================================================================
Registers              4,459           no flip-flop added, the count of release 1.2
Start cells moved      0               every cell of release 1.2 that stays keeps its place
Start cells resized    0               every cell of release 1.2 that stays keeps its size
Cells added            at most 215     the 195 cells of the new cones, and 10% more for the buffers
                                       of repair on the changed nets and for antenna diodes
Cells removed          at most 185     the 165 cells of the old cones, and 10% more for the repair
                                       buffers that the release 1.2 layout added to them. Cells that
                                       also feed an unchanged register stay.
Nets rerouted          at most 1,008   the 504 nets of both cones, twice over, because the router
                                       also moves the wires of neighbouring nets to make room
Setup and hold slack   0 or more       in every mode at the slow and the fast corner
=====================  ==============  ================================================================

A later ECO derives its own targets in the same way. A target that moves
is a change of this specification, recorded with its reason in the ECO's
run record.

8.4 Revision 1.4
----------------

Revision 1.4 is the next full-mask revision. Its sources hold the function
of release 1.3, and its layout is prepared for later revisions that change
metal and vias alone (section 9). The following table gives its changes
from release 1.3.

=============  ===============================================================  ======================
Unit           Change                                                           Seen at
=============  ===============================================================  ======================
Sources        the changes of revision 1.3 (section 8.2) are part of the RTL,   nothing, the function
               the testbench, the model and the test cases                      is that of release 1.3
TAP            IDCODE version 0x4, 0x44D5_3001, taken from the revision-tie     IDCODE, the BSDL
               group (section 9.1)
Layout         spare-cell islands over the core (section 9.2)                   nothing at the pins
Scan chains    the spare flip-flops join the eight chains (section 9.4)         scan chain file, scan
                                                                                tester cycles
=============  ===============================================================  ======================

The register set does not change, so ``ID`` keeps 0x4D53_4602. No
functional register, port, clock, reset or mode is added. Of the TAP's data
shift register only bits 30 to 28 capture a new IDCODE value, because
version 0x3 (0011) becomes 0x4 (0100). The spare flip-flops hold no
function, and they capture 0 in scan test.

8.5 Revision 1.5
----------------

Revision 1.5 lets software see whether the gain solver has limited a
field, and it is the first revision made in metal alone on the layout of
release 1.4. The following table gives its changes from release 1.4.

=============  ===============================================================  ======================
Unit           Change                                                           Seen at
=============  ===============================================================  ======================
Gain solver    a set pulse in the limit cycle of a run that takes a field       ``STATUS.LIMITED``
               above 256 as 256 (section 4.2)
Registers      ``STATUS`` bit 3, ``LIMITED``, RO/W1C (Monsaraz-FSC Ports and    ``STATUS``
               Registers, section 6.2)
Registers      ``ID`` reads 0x4D53_4603, register set 0x03                      ``ID``
TAP            IDCODE version 0x5, 0x54D5_3001, by moving version bit 0 to      IDCODE, the BSDL
               its tie-high cell (section 9.1)
Layout         the change is made of spare cells and of wires and vias on       nothing at the pins
               Metal1 to Metal5 (section 8.6)
=============  ===============================================================  ======================

One register is added, ``LIMITED``, and a spare flip-flop holds it, so the
scan chains, their order and balance, and the scan tester cycles of release
1.4 stay as they were. No port, clock, reset or mode is added. Four
register inputs have a new next state: the data input of that spare
flip-flop, bits 3 and 0 of the register file's read data register
(``reg_rdata``), behind the read multiplexer of ``STATUS`` and ``ID``, and
bit 28 of the TAP's data shift register, which captures the IDCODE. The
reset input of the spare flip-flop changes as well, from its tie cell to
the core-domain reset.
Version 0x4 (0100) becomes 0x5 (0101), so bit 28 is the only IDCODE bit
that changes.

In release 1.5 the sources of release 1.4 stayed unchanged, so that the
layout flow still rebuilt its database exactly. The changes were kept as an
RTL patch and a test patch, which the build applied to a copy of the
sources, as in release 1.3. Release 1.5 is rebuilt from its own commit,
62bb7fa, with the ECO stage of sections 8.6 and 8.7, and revision 2.0 holds
its changes in the sources (section 8.8).

8.6 Metal-Only ECO
------------------

The ECO stage of this section and section 8.7 builds from the commit of
release 1.5. Revision 1.5 reuses the front-end masks of release 1.4 and
remakes only the lower metal and via masks. The following table gives the
mask layers.

==============================================================  ===============
Layers                                                          Revision 1.5
==============================================================  ===============
wells, active, poly, implants, contacts, active and poly fill   reused from 1.4
Metal1 to Metal5 and Via1 to Via4, with their fill              remade
TopVia1, TopMetal1, TopVia2 and TopMetal2, with their fill      reused from 1.4
==============================================================  ===============

Filler and decap cells stay where they are. The GDS step redoes the metal
fill, and every reused layer, the active and poly fill included, must come
out identical to release 1.4.

The ECO is a scripted stage on the routed database of release 1.4, which
the build first rebuilds byte for byte (final DEF sha256 cb607d39). It
takes the following steps:

1. The spare flip-flop for ``LIMITED`` is chosen first, a core-clock spare
   in an island near the register unit. The equivalence checker then
   compares the netlist of the patched copy with the release 1.4 netlist,
   with the new register paired by declaration with that spare's name and
   the unused spare and tie cells left out of the 1.4 side. The 1.4 side
   is the release's synthesized netlist, which holds no spare cell, with
   the chosen spare added as the layout wires it in functional mode (data
   low, reset inactive, on the core clock). It must give exactly the four
   changed ends of section 8.5 and the spare's reset, or the stage stops.

2. Only the changed logic is synthesized again, onto the spare mix. Nets
   of the 1.4 netlist that already carry a needed signal are taken as
   inputs, and the cells are counted by kind against the free spares in
   reach before mapping.

3. Each new gate is mapped to the nearest free spare of its kind. Its used
   inputs are taken off their tie cells. The flip-flop's ``D`` and
   ``RESET_B`` are connected, and its clock, scan input and scan enable
   stay as release 1.4 wired them.

4. Bit 28 of the IDCODE is moved to ``u_bit0_hi``.

5. The changed nets are routed incrementally on Metal1 to Metal5.

6. The layout is extracted and timed in ``func``, ``shift``, ``bist``,
   ``tap`` and ``extest`` at the slow and the fast corner, with no repair
   round that can add, remove, move or resize a cell.

Monsaraz-FSC Floorplan, section 9, gives the rules of these steps on the
layout, among them the load limits of tapped nets and tie cells.

8.7 ECO Targets and Sign-Off
----------------------------

The targets of revision 1.5 are derived from the patch, as section 8.3
derived those of release 1.3. The following table gives them.

=====================  ======================================  =======================================================
Figure                 Target                                  Derivation
=====================  ======================================  =======================================================
Changed ends           5                                       the four ends of section 8.5 and the spare's reset
Registers              the count of release 1.4                ``LIMITED`` is held by a spare flip-flop
Cells added            0                                       a change of metal and vias alone
Cells removed          0                                       the same
Cells moved            0                                       the same
Cells resized          0                                       the same
Spare cells used       about 22, an estimate                   the changed logic mapped without reuse of existing
                                                               nets, about 17 of them NAND2 or NOR2
Nets rerouted          at most 76                              the 69 nets whose pins the mapping changes, and a tenth
                                                               more for neighbours that the router moves
Loads of a tapped net  at most 8                               sign-off's fanout limit, since no buffer can be added
Loads of a tie cell    at most 8                               the kit's default maximum fanout
Setup and hold slack   0 or more                               in every mode at the slow and the fast corner
=====================  ======================================  =======================================================

Most of the changed logic compares each 9-bit field with 256. A field is
above 256 when bit 8 is set and any of bits 7 to 0 is set. An island holds
four NAND2 and NOR2 cells, so these gates alone take at least five islands,
more than the three that a cell away from macros has within 200 um
(section 9.3). The count
by kind is therefore made against the free spares in reach before mapping,
and a net of the 1.4 netlist that already carries a compare or a decode is
used in place of new gates.

Revision 1.5 has a sign-off configuration of its own with the same locked
limits. Its frozen table starts from the final database of release 1.4 and
keeps the base layers (the same cells in the same places, fill included),
the clock tree, the ports, the pins, the pin order and the outline. The
layers that may change are Metal1 to Metal5 and Via1 to Via4. The goals
hold cells added, removed, moved and resized at 0 and the nets rerouted at
the bound of the table. The check equiv compares the ECO netlist with the
patched copy synthesized again, and the check rtl compares it with the
patched RTL. The configuration plants the release 1.4 register unit, which
has no ``LIMITED``, as a fault that must fail the bench.

The spare flip-flop that holds ``LIMITED`` keeps its spare name in the ECO
netlist, where the patched copy names the register ``limited`` in the
register unit. How equiv and rtl match the two is found by a probe on a
first version connected by hand, with the following result.

- The first version failed equiv and rtl. Neither check found a partner
  for the spare or for ``limited``, and read data bit 3 differed. The
  cause was in the change, not in the matching: it took ``GAIN_MAX``
  bit 8 from ``Q`` of a flip-flop that holds the bit inverted, because
  the field resets to 256 and the flip-flop resets to 0.

- On that version the spare was also renamed to the register's name.
  equiv then paired the two by name, and ``base_layers`` passed, since it
  compares cells and places, not names. But ``clock_tree`` failed on a
  sink removed and a sink added, and the cell goals counted one cell
  added and two removed.

- With the bit taken from the flip-flop's free ``Q_N``, equiv (6 of 6
  items) and rtl (7 of 7) pass with the spare under its own name, and the
  frozen table passes with all four cell figures at 0. Both checks pair a
  renamed register by its function, so the spare keeps its name and no
  entry of the configuration names it.

No exception covers a functional register.

8.8 Revision 2.0
----------------

Revision 2.0 is the 150 MHz speed grade of the chip and a full-mask
revision, so every mask is made anew. Its sources hold the changes of
revision 1.5, as those of revision 1.4 held revision 1.3, and its function,
register set and ``ID`` are those of release 1.5. The following table gives
its changes from release 1.5.

=============  ===============================================================  ======================
Unit           Change                                                           Seen at
=============  ===============================================================  ======================
Sources        the changes of revision 1.5 (section 8.5) are part of the RTL,   nothing, the function
               the testbench, the model and the test cases                      is that of release 1.5
TAP            IDCODE version 0x6, 0x64D5_3001, from the revision-tie group     IDCODE, the BSDL
               (section 9.1)
Output unit    ``bp_ready`` taken into eight equal registers, each on the       nothing at the pins
               select of at most three kit multiplexers ahead of the port
               registers (section 10.5)
Clocks         a ready clock multiplexer for the ``bp_ready`` registers,        nothing at the pins
               undelayed in test mode (section 10.5)
Clock tree     SRAM clock pins early by a target for each role (section         nothing at the pins
               10.4), delay cells ahead of the ready clock multiplexer and
               one at the root of the ``clk_half_q`` tree (section 10.5),
               own limits at 6.666 ns (section 10.6)
Constraints    the core period a variable of the mode, with the crossing        the SDC views
               bounds derived from it
Sign-off       one configuration for each speed grade, both on the same         the run records
               final database (section 10.7)
Layout         placed and routed anew at 6.666 ns, with the spare-cell          every mask
               islands placed again
=============  ===============================================================  ======================

No port, reset or mode and no register of the register map is added. The
output unit gains seven registers, the copies of its ready register, and
twenty kit multiplexers. The copies are scanned like every other register,
and the chains are stitched anew, so the scan chain file and the scan
tester cycles are those of the revision 2.0 layout. ``LIMITED`` is held by an ordinary register of the register
unit, and every spare flip-flop of the new islands is unused. Version 0x5
(0101) becomes 0x6 (0110), so IDCODE bits 29 and 28 change.

The ECO stage of release 1.5, its sign-off configuration and its own checks
are not part of the sources of revision 2.0. Release 1.5 is rebuilt from its
own commit (section 8.5).

9 Spare Cells and Revision Ties
===============================

Revision 1.4 adds two provisions for a later revision that changes metal
and vias alone: a group of tie cells that sets the version of the IDCODE,
and islands of unused cells spread over the core. Both are new in revision
1.4, and revision 2.0 keeps both. Neither takes part in operation, and
neither is seen at the pins except through the IDCODE and the scan chains.

9.1 Revision-Tie Group
----------------------

The four version bits of the IDCODE come from the revision-tie group
``tap_revision`` (instance ``u_core/u_tap/u_revision``). Each bit has a
tie-high cell (``sg13g2_tiehi``) and a tie-low cell (``sg13g2_tielo``) side
by side, and only one of the two drives the bit. The output of the other is
left open. The following table gives the group of revision 2.0, version
0x6.

==========  ===========  ==============================  ==========  =====
IDCODE bit  Version bit  Cells                           Wired       Value
==========  ===========  ==============================  ==========  =====
31          3            ``u_bit3_hi``, ``u_bit3_lo``    tie-low     0
30          2            ``u_bit2_hi``, ``u_bit2_lo``    tie-high    1
29          1            ``u_bit1_hi``, ``u_bit1_lo``    tie-high    1
28          0            ``u_bit0_hi``, ``u_bit0_lo``    tie-low     0
==========  ===========  ==============================  ==========  =====

Revision 1.5 moved version bit 0 to its tie-high cell in metal. Revision
2.0 makes every mask anew, so its RTL wires the version directly.

Synthesis keeps the wrapper in place and all eight cells, wired or not, so
the constant cannot spread into the TAP's logic and every bit keeps a cell
of each value. The layout flow places the eight cells in one row, in the
order bit 3 tie-high, bit 3 tie-low, bit 2 tie-high and so on, at the free
place nearest the centre of the TAP's cells. The cells are fixed there, and
they and their nets are kept out of repair. A later revision changes a
version bit by moving its one connection from one cell of the pair to the
other. The BSDL description is generated from the same wiring.

9.2 Spare-Cell Islands
----------------------

An island is a fixed group of 18 cells in two rows: 14 spare cells and the
four tie cells that hold their inputs. The first row holds the two
flip-flops and one tie cell of each polarity, and the second row the gates
and the second pair of tie cells. An island measures 40.32 x 7.56 um. The
following table gives its content.

======================  ===================  =====  ==========  ==========================================
Cell                    Kit cell             Count  Area (um2)  Inputs
======================  ===================  =====  ==========  ==========================================
Scan flip-flop          ``sg13g2_sdfrbp_1``  2      68.95       ``D`` low, ``RESET_B`` high, ``SCD`` and
                                                                ``SCE`` from the chain
Two-input NAND          ``sg13g2_nand2_1``   2      7.26        both high
Two-input NOR           ``sg13g2_nor2_1``    2      7.26        both low
Inverter                ``sg13g2_inv_1``     2      5.44        low
Buffer                  ``sg13g2_buf_1``     2      7.26        low
AND-OR-invert           ``sg13g2_a21oi_1``   1      9.07        all three high
OR-AND-invert           ``sg13g2_o21ai_1``   1      9.07        all three high
Two-input multiplexer   ``sg13g2_mux2_1``    1      18.14       both data inputs and the select low
Two-input XOR           ``sg13g2_xor2_1``    1      14.52       both low
Tie high                ``sg13g2_tiehi``     2      7.26        none
Tie low                 ``sg13g2_tielo``     2      7.26        none
Island                                       18     272.16
======================  ===================  =====  ==========  ==========================================

The reset of each spare flip-flop is tied inactive, and its data input low,
so that it captures 0. Its clock is given in section 9.4. The outputs of
every spare cell are left open in revision 1.4. Revision 1.5 connects the
spares of its change (section 8.6) and leaves the others as they were. In
revision 2.0, whose islands are placed anew, every spare is unused.

An island has 27 tied inputs, 12 high and 15 low. The kit's Liberty sets a
default maximum fanout of 8, so a single tie cell of each polarity would
drive up to 15 inputs, and each island has two of each. The following table
gives the load of each tie cell.

============  ========  =====  ==================================================================
Tie cell      Level     Loads  Inputs
============  ========  =====  ==================================================================
``tielo_0``   low       8      ``D`` of both flip-flops, both NOR2 gates, both inverters
``tiehi_0``   high      6      ``RESET_B`` of both flip-flops, both NAND2 gates
``tielo_1``   low       7      both buffers, the XOR2, the multiplexer
``tiehi_1``   high      6      the AND-OR-invert and the OR-AND-invert gates
============  ========  =====  ==================================================================

The cells of island n are named ``spare_n_`` followed by the cell's role
(``spare_12_nand2_0``, ``spare_12_tielo_1``). Each tie net is named
``spare_n_tied_`` followed by the level and number of the tie cell that
drives it (``spare_12_tied_lo_1`` is driven by ``spare_12_tielo_1``). The
spare gates, their tie cells and the tie nets carry the don't-touch mark,
so that repair, resizing and buffering leave them alone. The spare
flip-flops do not carry it, because the clock tree builder must connect
their clock pins, and they stay fixed in place.

9.3 Island Pitch
----------------

The pitch of the islands is derived from the size of a late change and the
reach of a wire that it adds. The following table gives the derivation.
Distances are routed lengths, x plus y.

======================  ==========  ===========================================================
Figure                  Value       Derivation
======================  ==========  ===========================================================
Reach of an ECO wire    200 um      at the slow corner
Cells for one change    about 40    a change of the size of revision 1.3: about 30 gates, more
                                    once mapped to two-input cells, and the 8 buffers that its
                                    repair added
Spare cells per island  14          12 gates and 2 flip-flops
Islands within reach    3           42 spare cells within 200 um of any point away from macros
                                    and the core edge
Grid                    staggered   rows of islands one pitch apart, each row shifted by half a
                                    pitch
Pitch                   150 um      at most 160 um for three islands within 200 um
Furthest point          112.5 um    0.75 pitch from its nearest island, on an unobstructed grid
Bound                   150 um      from any standard cell to its nearest island
======================  ==========  ===========================================================

On a square grid of pitch p the worst point lies midway between two
islands. Those two are p/2 away and the next ones 1.5p, so above a pitch of
133 um that point has only two islands within 200 um. On the staggered grid
the third nearest island of any point lies at most 1.25p away, which is
200 um at a pitch of 160 um and 187.5 um at 150 um.

The macros, their halos, the keep-out and the column gap take grid points
away, so the layout is held to a bound rather than to the ideal 112.5 um.
No standard cell may lie more than 150 um from the centre of its nearest
island, measured from the cell's centre. The layout flow and the floorplan
check both hold this bound. Near macros and the core edge fewer than three
islands can lie within 200 um of a cell (section 9.5).

9.4 Placement, Clocks and Chains
--------------------------------

The layout flow adds the islands after the first global placement and
before the scan chains are stitched, places them by query and fixes them.
Islands stand in every part of the core that holds standard cells, the pair
channels between the band buffers included. They never stand in the
keep-out, a macro halo or the column gap, nor within 20 um of the core
edge, where the boundary-scan cells stand. The pad straps end at the core
ring, outside the rows, so no island lies under one. Before the islands
are placed, the boundary-scan cells are moved to their pads, as the flow
places them again after the timing-driven placement, so that the cells
along the core edge are measured where they end. A grid point with no room
for an island within a quarter pitch is dropped. The bound is then
measured at every placed standard cell and at points 20 um apart along
every row, so that cells that the clock tree, repair and legalization move
or add later are covered as well. Every point that lies further than
140 um from every island, the bound less a margin of 10 um, gets an island
near it, the furthest point first. Monsaraz-FSC Floorplan, section 8,
gives the procedure.

Each spare flip-flop is clocked by the core or the pixel clock as it leaves
its pad. For the core clock that is the net that feeds the 55 clock gates
of the domain, and the pixel clock has no clock gate. A spare flip-flop is
never on a gated or divided clock and never on ``tck``. An
island takes the pixel clock where most of the 16 scan registers nearest
to it have that clock, and the core clock otherwise. The TAP's registers
are not scanned, so the islands beside the TAP and the MBIST controller
carry core-clock flip-flops.

Every spare flip-flop joins the chains in the order that the scan stitch
gives it, with a lockup latch where its chain crosses from the pixel to the
core domain, as for any other scanned register. The chains stay within 2%
of each other.

The boundary-scan step, the margin and the row points were added while
revision 1.4 was laid out. Its first placement measured only the cells as
placed, and its placed layout left 87 cells beyond 150 um, the furthest a
boundary-scan cell at 202.3 um. The second, with the boundary-scan cells at
their pads and the margin, held the bound in its final layout (149.0 um),
but two cells of its placed layout lay beyond it, the further at 156.7 um.
With the row points as well, the release layout holds the bound in both
(section 9.5).

9.5 Count and Share
-------------------

The number of islands follows from the placement. The plan's estimate of
50 to 60 islands took the open core as one area. The grid points without
room for an island, the pair channels between the band buffers, 153 um
tall, the cells on either side of the column gap and the core edges needed
islands beyond those of the grid. The following table gives the figures of
the release layout, from the placement of the release run, which the
release run record lists.

=============================================  ==========================================
Figure                                         Release layout of revision 1.4
=============================================  ==========================================
Islands from the grid                          57, 48 at their grid point and 9 moved
                                               within a quarter pitch
Grid points without room                       38
Islands added for points beyond 140 um         40
Islands                                        97, 94 on the core clock and 3 on the
                                               pixel clock
Spare cells with their ties                    1,746 (97 x 18)
Spare flip-flops                               194
Spare-cell area                                26,399.5 um2 (97 x 272.16 um2)
Furthest point from an island, spare stage     139.1 um, over the cells and the row points
Furthest standard cell from an island          142.1 um in the placed layout and in the
                                               final layout
Fewest islands within 200 um of a cell         1
Revision-tie group, lower-left corner          die (983.52, 1383.48)
Revision-tie group from the TAP's centre       32.7 um at the spare stage, 58.2 um in the
                                               placed layout, 57.2 um in the final layout
Standard cells of the placed layout            21,891
Standard-cell area of the placed layout        476,421.5 um2
Starting utilization                           53.3%
Final utilization                              54.4%
Spare cells by count                           8.0% of the placed standard cells
Spare cells by area                            5.5% of the placed standard-cell area
Chains                                         8 of 564 to 566 registers, 0.35% apart
=============================================  ==========================================

The island counts, the spare stage's distances and the chains come from the
placement's log and its record of the islands. The distances in the placed
and the final layout, the fewest islands within reach, the final
utilization and the check's distances of the revision-tie group come from
the floorplan check of each layout (Monsaraz-FSC Floorplan, section 6). The
check measures from the group's lower-left corner to the centre of the
TAP's cells in the layout that it reads, so its distance differs from that
of the spare stage. The cell with a single island within 200 um stands on
the east core edge, at the end of the pair channel of the white band
buffers.

Revision 1.5 adds, removes and moves no cell, so these figures hold for
its layout as well. Revision 2.0 is placed anew, with the islands placed by
the same procedure, and its figures are in the run record of release
2.0.

The standard cells are counted in the placed layout, after the scan swap,
placement repair and legalization, with the spare cells, the repair
buffers and the boundary-scan cells and without fillers. Their area, with
the macros' 642,277 um2 over the core's 2,098,644 um2, gives the starting
utilization that the placement report states. Against the synthesized
netlist of section 7.5, 17,148 standard cells of 334,983.5 um2, the spare
cells would be 10.2% by count and 7.9% by area.

9.6 Spare Cells Added by the Layout Flow
----------------------------------------

The spare cells are added by the layout flow and not by an RTL wrapper per
island, because their number and places follow from the placement. The
islands added for places beyond the bound (section 9.4) are known only once
the cells are placed. The flow adds them with the same kind of database
edit that swaps in the scan flip-flops, after synthesis, so the equivalence
checks of sign-off must accept cells that the RTL does not hold.

A probe on the routed database of release 1.3 showed that they do. Four
spare scan flip-flops were added after synthesis, all clocked from the
core clock's pad net: three with data, scan data and scan enable tied low
and reset tied high, and one spliced into a scan chain after
``u_core/u_band/u_blue_0/rdata_q[20]``. A NAND2, an inverter and a
multiplexer with tied inputs were added as well. The following table gives
sign-off's two equivalence checks on that database.

=======  ======  ===========================================================  ======
Check    Result  Items                                                        Time
=======  ======  ===========================================================  ======
equiv    pass    6 of 6, and 4,460 of 4,460 registers' next states proved     20 s
rtl      pass    7 of 7                                                       179 s
=======  ======  ===========================================================  ======

Neither check needed an exception or an entry for the added cells. No
exception covers a functional register.

9.7 Metal-Only Changes
----------------------

A later revision made on the layout of revision 1.4 keeps to the following
rules:

- Only metal and via layers change. No cell is added, removed, moved or
  resized, and the active and poly fill stay as they are.

- New logic is made from spare cells, which are connected by moving wires.
  An input that a change uses is taken off its tie cell.

- An unused spare flip-flop stays in its chain, so the chains and the scan
  tester cycles keep their length.

- An IDCODE version bit changes by moving the one connection of its pair in
  the revision-tie group.

Revision 1.5 is the first revision made under these rules (section 8.6).
It keeps the comparison of register cones from the ECO stage of release
1.3 and derives its targets as section 8.3 did, but it maps its logic onto
spare cells where release 1.3 placed new cells. The layout of revision 2.0
keeps the base, so a later revision can be made on it under the same
rules.

10 Speed Grades
===============

10.1 Grades
-----------

One die carries two speed grades. The 150 MHz grade runs the core clock at
6.666 ns, and the 120 MHz grade at 8.333 ns, the target of the
requirements. Both grades are signed off in full on the same sources, the
same synthesized netlist and the same final database, and the layout is
built for the 150 MHz grade. Which grade a die is tested to is decided
outside the chip, and nothing on the die tells the two apart. The
following table gives what differs between the grades.

============================================  ==========================================  ==========================================
Item                                          150 MHz grade                               120 MHz grade
============================================  ==========================================  ==========================================
``clk_core``                                  6.666 ns                                    8.333 ns
``clk_half``, ``clk_half_q``, ``clk_bp``      13.332 ns                                   16.666 ns
``bp_clk``                                    75 MHz                                      60 MHz
Memory BIST under the TAP                     150 MHz                                     120 MHz
Crossing bound                                6.4 ns                                      8.0 ns
Sign-off configuration                        ``signoff/monsaraz150.toml``, name          ``signoff/monsaraz.toml``, name
                                              ``monsaraz150``                             ``monsaraz``
Locked limits                                 ``signoff/monsaraz150.limits.toml``         ``signoff/monsaraz.limits.toml``, those
                                                                                          of the release
Design description                            ``design150.json``                          ``design.json``
Sign-off results                              ``build/signoff/monsaraz150``               ``build/signoff/monsaraz``
SDC and Liberty views                         ``monsaraz150_MODE.sdc``,                   ``monsaraz_MODE.sdc``,
                                              ``monsaraz150_CORNER.lib``                  ``monsaraz_CORNER.lib``
============================================  ==========================================  ==========================================

Everything else is the same in both grades and the same as in release 1.5:
scan shift at the 40 ns tester period, ``clk_pix`` at 26.936 ns, ``tck`` at
100 ns, every port budget in nanoseconds or in percent of its clock, the
clock uncertainty of 0.25 ns for setup and 0.05 ns for hold, the 10 pF
load, the pads, the outline, the utilization, the keep-out, the chains, the
march length, the share of hold buffers and the static-drop limit of 1.6%.
The limits of the 150 MHz grade differ from those of the release in the
periods alone. Sign-off gives the bench the core period of the design
description's first clock (``+period_ns``), so each grade has a design
description of its own, and the bench's twelve runs are made at 6.666 ns
under one configuration and at 8.333 ns under the other.

10.2 Trial at 6.666 ns
----------------------

Before any change, the routed layout of release 1.5 was timed again at
6.666 ns in all five modes at the slow and the fast corner, with the
extraction of sign-off. The same script at 8.333 ns gives +1.010 ns of
setup, the figure of sign-off for release 1.5. In ``func`` at the slow
corner 84 of 13,543 endpoints failed setup, with a total of -41.05 ns.
``bist`` and ``tap`` showed the same endpoints, and ``extest`` the same but
``bp_ready``, 83 in all. ``shift`` met its timing, and hold was met in every
mode, the worst by +0.065 ns at the fast corner. The following table gives
the failing endpoints of ``func`` at the slow corner by class.

==================================================  =========  ================
Class                                               Endpoints  Worst slack (ns)
==================================================  =========  ================
``bp_ready`` into the ready register                1          -1.743
error-buffer read data, macro to ``rdata_q``        64         -0.657
gain solver, difference register                    3          -0.362
statistics, ``sum_max`` accumulators                5          -0.251
FIFO read data                                      9          -0.217
register unit, reset recovery of ``active_cycles``  1          -0.148
decomposition, white register                       1          -0.053
==================================================  =========  ================

The following table gives the setup slack of all endpoints of ``func`` at
the slow corner.

=====================  =========
Slack (ns)             Endpoints
=====================  =========
below -1.5             1
-1.5 to -0.75          0
-0.75 to -0.5          64
-0.5 to -0.25          3
-0.25 to 0             16
0 to 0.25              24
0.25 to 0.5            51
0.5 to 1               436
1 to 2                 806
2 or more              12,142
=====================  =========

Above zero, 75 endpoints keep less than 0.5 ns, and 12,142 keep 2 ns or
more.

10.3 Budgets at 6.666 ns
------------------------

The following table gives the budget of each path class at the slow corner
in the 150 MHz grade. A budget counts the 5% late derate, the 0.25 ns of
setup uncertainty and the capturing register's setup. The figures are
estimates, and sign-off's timing of the layout is binding.

=====================  ===========================================================  ==================================
Path                   Budget                                                       Against 6.666 ns
=====================  ===========================================================  ==================================
Error-buffer read      access 6.42 ns, 6.74 ns derated, about 7.1 ns in all         short without an early clock
Band-buffer read       access 5.13 ns, about 5.9 ns in all                          fits
FIFO read, port B      access 5.25 ns, about 5.9 ns in all                          fits, 0.22 ns short in the trial
``bp_ready``           clock gate, output pad at 10 pF, 8.0 ns budget, input pad    1.74 ns short in the trial
``bp_data``,           launched 3.333 ns after the forwarded clock's edge, so       about 0.3 to 0.6 ns of setup
``bp_valid``           13.332 - 3.333 - 7.5 = 2.5 ns for the clock and data paths
Logic                  6.666 ns less the uncertainty and about 0.2 ns of setup,     the logic classes of section 10.2
                       about 6.2 ns
=====================  ===========================================================  ==================================

The error-buffer read needs more than the bare budget shows. On the release
1.5 layout it needs 7.32 ns (8.333 ns less +1.010 ns), although its macro
is already clocked 0.15 to 0.45 ns ahead of the registers, because the 5%
derates of the two clock branches add about 0.2 ns. At 6.666 ns it misses
by 0.66 ns. Monsaraz-FSC Timing Constraints, section 5.2, derives the two
bitplane paths.

Power rises roughly in proportion to the clock. The 45.6 mW of release 1.5
on the workload at 120 MHz gives an estimate of about 57 mW at 150 MHz,
which the figure of the release run replaces. The static drop at that power
is expected to stay far under the limit of 1.6%.

The logic classes (the solver, the statistics, the recovery of
``active_cycles`` and the white register) need no change of the RTL.
Synthesis and layout at the 6.666 ns target close them, and after the clock
tree none of them fails. The other classes are answered by the clock tree
and the output unit, as sections 10.4 to 10.6 give.

10.4 Early SRAM Clocks
----------------------

The clock pins of each SRAM are hung on the ``clk_core`` tree early by
design, by a target offset against the mean arrival at the registers that
take its read data, at the slow corner. The error buffer's target,
1.10 ns, is the offset that release 1.5 already had (0.15 to 0.45 ns), the
0.66 ns that the trial found missing and a margin. The FIFO's read port,
0.22 ns short in the trial, takes 0.60 ns. The band buffers keep the
window of release 1.5. The FIFO's write port on ``clk_pix`` has no read
data, and its inputs have most of the 26.9 ns period, so it takes a wider
window. The tree stage tries the eight nearest tree nets of the right
polarity on each group of pins and keeps the one whose estimated offset
comes closest to the target inside the window. Monsaraz-FSC Floorplan,
section 7.1, gives each target with its window.

At the fast corner the same branches give a smaller offset. The read
data's hold there rests on the error buffer's minimum access of 2.35 ns,
which is far larger. The SRAM inputs gain the offset in hold, where the kit
asks 0.85 ns at the slow corner and 0.41 ns at the fast one, and pay it in
setup. At 6.666 ns and the slow corner the inputs keep about 2.1 ns at the
FIFO, 0.77 ns at the band buffers and 0.24 ns at the error buffer, whose
address and enable come from the scheduler's logic.

10.5 Ready Registers
--------------------

``bp_ready`` stays registered on the ``clk_half`` edge that ends the
``bp_clk`` period it answers. The answer of the display driver arrives
through the clock gate, the ``bp_clk`` output pad at 10 pF, the board's 8 ns
and the input pad. On the release 1.5 layout at 6.666 ns it reaches the
register 1.74 ns too late at the slow corner (section 10.2). The ready
registers therefore run on ``clk_ready``, which the ready clock multiplexer
``u_core/u_crg/u_mux_ready`` takes from ``clk_half`` on both inputs, with
``test_mode`` on its select. The layout puts delay cells ahead of the first
input (A0), which operation takes, about 2.1 ns at the slow corner, and
the flow chooses their number (Monsaraz-FSC Floorplan, section 7.2). Delay
cells slow down with the corner as the pads do, so the branch adds only
about 0.9 to 1.0 ns at the fast corner, where the hold of the same path
binds (Monsaraz-FSC Timing Constraints, section 5.2).

Test mode takes the undelayed input (A1), so that scan capture of
``bp_ready`` keeps its hold at the tester's budget in ``shift``. The first
layout without this bypass failed that hold by 0.297 ns at the slow
corner in sign-off.

The delayed clock leaves the path from the ready registers to the port
registers on ``clk_half_q``, half a core period long (3.33 ns at 150 MHz),
short of time. The output unit therefore takes ``bp_ready`` into eight
equal registers, ``ready_q[7:0]``. Each copy drives the select of at most
three kit multiplexers (``sg13g2_mux2_2``, instances
``u_core/u_bpout/g_port[*].u_ready_mux``), which choose each port
register's next value between one prepared for a ready device and one for
a waiting device. Copy k selects data bits 2k and 2k+1, and copies 0 to 3
also select ``bp_valid``, the end flag ``port_end_q``, the taken toggle and
the sent toggle in that order. With the late select at the last
multiplexer, the path is the register's clock-to-output delay and one
multiplexer (Monsaraz-FSC Core Microarchitecture, section 3.8). The
function and its cycle timing are those of revision 1.5: a new beat is
taken when ``bp_valid`` is low or the registered ``bp_ready`` is high.

The port registers (``bp_data``, ``bp_valid``, ``port_end_q`` and the two
toggles) are clocked later by one ``sg13g2_dlygate4sd2_1`` at the root of
their tree, after ``u_core/u_crg/u_mux_half_q/u_mux/X``, about 0.28 ns at
the slow corner. The ready registers' path to them gains that delay, and
the bitplane outputs, timed against the ``bp_clk`` pin, give it up from
their margin.

A shorter path of the forwarded clock was not taken, because it would take
from the setup of the bitplane outputs as well, which are timed against the
``bp_clk`` pin. The 30 mA output pad is no faster than the 16 mA pad at
10 pF (Monsaraz-FSC Timing Constraints, section 5.2).

10.6 Clock Tree
---------------

The tree of release 1.5 had 2.78 ns of insertion delay at the slow corner,
more than 40% of 6.666 ns, and 0.90 ns of skew among its registers. For
revision 2.0 the project's own limits are an insertion delay of at most 40%
of the period, 2.67 ns for ``clk_core``, and a skew among registers of at
most 0.6 ns at the slow corner. The SRAM clock pins and the delayed ready
registers are left out of the skew, and the project's clock check judges
each SRAM offset and the ready branch against its window (Monsaraz-FSC
Floorplan, section 7.3). The sign-off configuration lists the ready
registers under ``[[timing.offset]]``, among the registers that are clocked
apart for pin timing, with the reason for their delay.

10.7 Sign-Off
-------------

``make signoff`` on a clean checkout builds the layout to its GDS and
views, runs the full sign-off of the 150 MHz grade and then that of the
120 MHz grade on the same final database, and then the project's own
checks. The following table gives what the revision must show.

===========================================  ============================================================
Item                                         Requirement
===========================================  ============================================================
Sign-off, ``monsaraz150`` and ``monsaraz``   SIGNOFF PASS, or OPEN with only the three-state pads' load
                                             open
Setup and hold slack                         0 or more in every mode at the slow and the fast corner, in
                                             both grades
Bench                                        the twelve runs at 6.666 ns and at 8.333 ns
SRAM offsets and ready branch                inside their windows at the slow corner (Monsaraz-FSC
                                             Floorplan, section 7.3)
Insertion delay and skew                     within the limits of section 10.6
Gate-level runs                              scan shift, BIST at 150 MHz and at 120 MHz, and board test on
                                             the final netlist, untimed and with slow and fast delays
Hand-off views                               each grade's SDC and Liberty timed as in that grade's sign-off
                                             run (Monsaraz-FSC Integration Notes, section 2.4)
Hold buffers                                 under 8% of the cell area
Static drop                                  under 1.6%
===========================================  ============================================================

The figures of the layout are given in the run record of release 2.0.
