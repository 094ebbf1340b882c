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
BIST controller for all ten SRAM macros, and an IEEE 1149.1 TAP.

The chip is one sign-off level, ``monsaraz``, built in IHP SG13G2. The top
module ``monsaraz`` holds the 76-pad ring and one instance of the flat core
``fsc_core``. Ports and registers are specified in Monsaraz-FSC Ports and
Registers.

2 Clocks, Resets and Modes
==========================

2.1 Clocks
----------

The chip has three primary clocks, which are mutually asynchronous, and three
derived from the core clock.

==============  ==========================================  ===========  ==========================================
Clock           Source                                      Period       Use
==============  ==========================================  ===========  ==========================================
``clk_core``    port ``clk_core``                           8.333 ns     core, SPI oversampling, MBIST, SRAMs
``clk_pix``     port ``vid_clk``                            26.936 ns    video capture, FIFO write port
``tck``         port ``tck``                                100 ns       TAP controller and data registers
``clk_half``    divide-by-2 register on ``clk_core`` rise   16.666 ns    ``bp_ready`` register, forwarded clock
``clk_half_q``  ``clk_half`` resampled on ``clk_core`` fall 16.666 ns    ``bp_data`` and ``bp_valid`` registers
``clk_bp``      port ``bp_clk``, generated from ``clk_half`` 16.666 ns    reference of the bitplane port budgets
==============  ==========================================  ===========  ==========================================

``clk_half_q`` is taken from ``clk_half`` by a register on the falling edge of
``clk_core``, so it always lags ``clk_half`` by a quarter of its period after
any reset. In test mode both divided clocks are replaced by ``clk_core``
through a static multiplexer, so that their registers shift on core chains.

2.2 Resets
----------

``rst_n`` is asserted asynchronously and released through a two-stage reset
synchronizer in each of the core, pixel and divided domains. The pixel-domain
synchronizer also takes ``CTRL.PIX_RESET``. ``trst_n`` resets the TAP alone.
In test mode the synchronizers are bypassed and ``rst_n`` drives the resets
directly.

2.3 Modes
---------

Four modes are timed. Every mode creates every clock.

==========  =============  ===========  ======================================================
Mode        ``test_mode``  ``scan_en``  Clocks and purpose
==========  =============  ===========  ======================================================
``func``    0              0            all clocks at their periods; operation, TAP usable
``shift``   1              free         ``clk_core`` and ``clk_pix`` at 40 ns from one source
``bist``    0              0            MBIST enable held at 1; march under TAP control
``tap``     0              0            MBIST enable held at 0; TAP access
==========  =============  ===========  ======================================================

In ``shift`` the scan enable is left free, so that functional paths are also
timed with the test clocks and scan capture gets hold checks with both divided
clocks on ``clk_core``.

3 Core Structure
================

3.1 Units
---------

The core processes one pixel per core cycle. Its pipeline carries a valid bit
with each pixel and never stalls inside a line. Flow control works per line:
the decomposition unit does not accept the first pixel of a line until the
next band-buffer slot is free.

==============  ==================  ============  =========================================================
Unit            Module              Clock         Content
==============  ==================  ============  =========================================================
Video input     ``vin_unit``        ``clk_pix``   capture, sync decoding, frame sizing, FIFO writer
Input FIFO      ``ififo_unit``      both          2P SRAM wrapper, Gray pointers, synchronizers
Decomposition   ``dec_unit``        ``clk_core``  FIFO reader, min and max, white gain, statistics, solver
Dither lanes    ``dith_unit``       ``clk_core``  four error-diffusion lanes, error-buffer scheduler
Transposer      ``xpose_unit``      ``clk_core``  corner-turn registers of W x 6 bits per lane
Band buffers    ``band_unit``       ``clk_core``  eight SRAM wrappers, ping-pong slots
Output unit     ``bpout_unit``      core, half    drain sequencer, header, port registers
SPI             ``spi_unit``        ``clk_core``  oversampled SPI slave
Registers       ``regs_unit``       ``clk_core``  register file, counters, status synchronizers
MBIST           ``mbist_unit``      ``clk_core``  March C- controller; ``mbist_collar`` at each macro
TAP             ``tap_unit``        ``tck``       IEEE 1149.1 controller and data registers
Clocks, resets  ``crg_unit``        all           divider, reset synchronizers, test-mode multiplexers
==============  ==================  ============  =========================================================

Synchronizers, clock gates, clock multiplexers and SRAMs are instantiated
only through the wrappers ``crg_sync2``, ``crg_clock_gate``, ``crg_clock_mux``,
``crg_reset_sync`` and one SRAM wrapper per macro role.

3.2 Corner-Turn Width
---------------------

The transposer's parameter ``XPOSE_WIDTH`` (W) is a multiple of 16 from 16 to
64, set once after trial synthesis. Each bitplane of every W pixels is written
into the band buffer as W/16 half-words, merged into whole words with the bit
mask where W is a multiple of 32. Throughput does not depend on W.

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

A frame start marker is written at each frame start. A line abort marker is
written after an overflow (Monsaraz-FSC Ports and Registers, section 3.3).
When the pixel domain is reset, the FIFO read side empties and the core treats
the event as a line abort.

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

    target = floor(256 x S_min / S_max), limited to [GAIN_MIN, GAIN_MAX]

    g_new = g + ((target - g) >> k)

where >> is an arithmetic shift of the signed difference (rounding towards
minus infinity) and k is ``SMOOTH``. If S_max is 0 (no line or only black),
g is unchanged. The sums are then cleared. After ``rst_n``, g is 0 and the
sums are 0. ``GAIN`` reads g.

4.3 Threshold Offset
--------------------

A frame counter F is cleared by ``rst_n`` and incremented at each frame start
marker, so the first frame after reset has F = 1. Lane l uses the threshold
offset t = T[(F + l) mod 4] with T = (2, 0, 3, 1) while ``CTRL.OFFSET_EN`` is
1, and t = 2 otherwise. ``CTRL.OFFSET_EN`` is sampled at each frame start
marker. ``FRAME_COUNT`` reads F.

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
8-bit signed values. The left term closes in one core cycle, as the
architecture fixes.

4.5 Error Buffer
----------------

The error buffer, a 512 x 64 single-port SRAM, holds the previous line's
errors, two pixels per word: word p holds pixels 2p and 2p+1, and within a
pixel, lane l in bits [8l+7:8l], the second pixel of a word in bits [63:32].
It is accessed at most once per pixel. The first pixel of pair p reads word
p+2 and the second writes back word p-2, so a read and a write never meet on
one word in one cycle. The reads of words 0 and 1 for the next line are made in
the read slots at the end of a line, and the writes of the last two words in
the write slots at the start of the next line, so that no pixel waits for
them. A line of fewer than 8 pixels may take up to 4 extra core cycles after
its last pixel.

4.6 Band Buffers
----------------

Each subfield has a ping-pong pair of 256 x 32 band buffers, and both slots of
a pair hold one line each. All four pairs switch slot together, so a slot is
one line of all four subfields. Bitplane b of a line is held at word addresses
32b to 32b+29, bit i of word j carrying pixel 32j + i. Bits for pixels at or
beyond the line's length are written as 0. A slot is free once the output unit
has sent its last beat, and a discarded line leaves its slot free.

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
TAP registers are not scanned. Clock gates are ``sg13g2_slgcp_1``, with their
test enable driven by ``scan_en`` in test mode. Scan flops are
``sg13g2_sdfrbp_1``, swapped in after the floorplan.

6.2 Memory BIST
---------------

One controller runs March C- over all ten macros in parallel at 120 MHz:
up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0), over
addresses 0 to 511. A macro of 256 words takes part only at the addresses it
has. The controller broadcasts each operation; a collar at each macro registers
it once, drives the macro's BIST pins, expands the data bit to the word, and
compares the registered read data with the expected word, setting a sticky fail
bit on a mismatch.

The start level comes from the TAP. In the core domain it passes a
synchronizer and an edge register that both reset to 1, and a march starts only
on a rising edge of the synchronized level. The core's ready flag is set once
the synchronized level has been seen at 0 after reset.
