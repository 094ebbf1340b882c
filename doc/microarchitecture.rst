.. ===========================================================================
.. microarchitecture.rst : unit boundaries inside fsc_core
.. ===========================================================================

=====================================
Monsaraz-FSC Core Microarchitecture
=====================================

1 Conventions
=============

The core is built from the units of Monsaraz-FSC Specification, section 3.1.
This document fixes the signals between them. Every unit has one clock and
one active-low reset named ``clk`` and ``rst_n`` unless a table says otherwise.
A pulse is high for one cycle. Lane l of a packed lane bus sits at bits
[8l+7:8l] for 8-bit values, [6l+5:6l] for 6-bit values and [2l+1:2l] for
offsets. ``gate_test`` is ``test_mode`` AND ``scan_en`` and drives the test
enable of every clock gate.

The document describes revision 2.0, the 150 MHz speed grade, whose
sources hold the changes of revision 1.5 (Monsaraz-FSC Specification,
section 8.8). Its changes from release 1.5 are the ready clock multiplexer
of the clock and reset unit (section 3.1), the eight ready registers and
the port multiplexers of the output unit (section 3.8) and version bits 1
and 0 of the revision-tie group (section 3.11). Revision 1.5 added the solver's output ``limited``
(section 3.4), the register ``limited`` and the value of ``ID`` in the
register file (section 3.10) and moved version bit 0 of the revision-tie
group, as a patch on the release 1.4 sources. Revision 1.4 changed only
the revision-tie group of the TAP from release 1.3. Release 1.3 changed the
gain solver, the register file and the TAP's IDCODE from release 1.2. The
spare-cell islands of revision 1.4 are added by the layout flow, have no
RTL and are not described here (Monsaraz-FSC Specification, section 9.2).

2 Pixel Stream
==============

The stream from the decomposition unit to the transposer carries one pixel
per valid cycle with the following sideband, which the dither lanes pass on
unchanged and in order.

==================  ======  ============================================================
Signal              Width   Meaning
==================  ======  ============================================================
``valid``           1       a pixel is present
``first``           1       first pixel of a line
``last``            1       last pixel of a line
``top``             1       the line is the first of its frame
``line_index``      5       line index within the frame, modulo 32
``abort``           1       pulse without a pixel: discard the open line
==================  ======  ============================================================

``abort`` is sent only while a line is open, and never in the same cycle as a
pixel. A frame start marker that arrives with a line open sends ``abort``
first. After a frame start, a line abort marker or a FIFO flush, the next line
has ``top`` set, even when no line was open.

The stream has a fixed latency. The following table counts core cycles from
the cycle a in which a word is popped from the input FIFO.

==================  ============  ================================================
Point               Cycle         Content
==================  ============  ================================================
FIFO pop            a             ``fifo_ready`` and ``fifo_valid`` high
``dec_unit``        a+4           ``out_*`` registers
``dith_unit``       a+8           ``out_*`` registers
==================  ============  ================================================

3 Unit Ports
============

3.1 Clocks and Resets (``crg_unit``)
------------------------------------

==================  =====  =====  ===============================================================
Signal              Dir    Width  Meaning
==================  =====  =====  ===============================================================
``clk_core``        in     1      core clock
``clk_pix``         in     1      pixel clock
``rst_n``           in     1      chip reset pad
``test_mode``       in     1      test mode pad
``scan_en``         in     1      scan enable pad
``pix_soft_reset``  in     1      ``CTRL.PIX_RESET``, core domain
``rst_core_n``      out    1      core reset, synchronized, bypassed in test mode
``rst_pix_n``       out    1      pixel reset, synchronized, bypassed in test mode
``rst_half_n``      out    1      divided-domain reset, synchronized to ``clk_half``
``clk_half``        out    1      divided clock, ``clk_core`` in test mode
``clk_half_q``      out    1      quarter-period delayed divided clock, ``clk_core`` in test mode
``clk_ready``       out    1      ``clk_half`` through ``u_mux_ready``, ``bp_ready`` registers
``clk_bp``          out    1      forwarded clock to the ``bp_clk`` pad
``gate_test``       out    1      test enable of the clock gates
==================  =====  =====  ===============================================================

The divider registers ``u_div`` and ``u_div_q`` are kit flip-flops
(``sg13g2_dfrbp_1``), and ``u_div_q`` is clocked through an ``sg13g2_inv_1``,
so that the generated clocks of the constraints have fixed pin names. Both
reset with ``rst_core_n``. ``clk_bp`` is ``clk_half`` through the clock gate
``u_gate_bp``, enabled by ``rst_half_n``, so it is low while the divided
domain is in reset.

``clk_ready`` comes from the ready clock multiplexer ``u_mux_ready``, a
``crg_clock_mux`` with ``clk_half`` on both inputs and ``test_mode`` on its
select. In the RTL both inputs are the same clock. The layout puts delay
cells ahead of the first input (A0), which operation takes, and leaves the
second input (A1) on the tree, so that test mode takes ``clk_half``
undelayed (Monsaraz-FSC Floorplan, section 7.2).

3.2 Video Input (``vin_unit``, clock ``clk_pix``)
-------------------------------------------------

==================  =====  =====  ===============================================================
Signal              Dir    Width  Meaning
==================  =====  =====  ===============================================================
``vid_de``          in     1      pad inputs
``vid_hsync``       in     1
``vid_vsync``       in     1
``vid_data``        in     24
``wr_valid``        out    1      write a FIFO word
``wr_word``         out    32     FIFO word (specification, section 3.3)
``wr_full``         in     1      the FIFO cannot take a word this cycle
``wr_blocked``      in     1      the FIFO read side is in reset
``event_flag``      out    3      overflow, wide, tall: high for exactly 2 cycles per event
``size_strobe``     out    1      high for 2 cycles when the size fields change
``size_update``     out    3      fields changed since the last strobe: width, height, period
``size_width``      out    10     pixels of the last line
``size_height``     out    10     lines of the last frame
``size_period``     out    16     ``vid_clk`` cycles between the last two hsync rising edges
==================  =====  =====  ===============================================================

``event_flag`` bits and ``size_strobe`` stay low for at least 2 cycles between
two high phases; events that come closer are merged. A line end, a frame
start that ends a frame and every ``vid_hsync`` rising edge after the first
one since reset each set their field's flag, and the fields and flags load
together once no strobe is under way. They are stable from the cycle before
``size_strobe`` rises until 4 cycles after it. They have no reset, so that a
pixel reset in mid-capture cannot clear them, and the reset stops any new
load. The register file captures the flagged fields on the rising edge of
the synchronized strobe and keeps the others.

3.3 Input FIFO (``ififo_unit``)
-------------------------------

==================  =====  =====  ===============================================================
Signal              Dir    Width  Meaning
==================  =====  =====  ===============================================================
``clk_pix``         in     1      write clock
``rst_pix_n``       in     1      write-side reset
``wr_valid``        in     1      from ``vin_unit``
``wr_word``         in     32
``wr_full``         out    1
``wr_blocked``      out    1      the read side is in reset: drop input until a frame start
``clk_core``        in     1      read clock
``rst_core_n``      in     1      read-side reset
``rd_valid``        out    1      ``rd_word`` holds the head of the FIFO
``rd_word``         out    32
``rd_ready``        in     1      pop the head when ``rd_valid`` is high
``rd_flush``        out    1      pulse: the write side was reset, discard the open line
``bist_*``          in     --     MBIST broadcast (section 3.13)
``bist_fail``       out    1      sticky fail of the collar
==================  =====  =====  ===============================================================

The read side can deliver one word per cycle while words are waiting. It holds
at most 2 words read from the macro and not yet popped, which already count
as free on the write side. While the write side is in reset, ``rd_valid`` is
low and both pointers are zero. The core-side copy of the write side's running
flag is registered once more before the read side uses it, so that the read
side stops before the synchronized write pointer can change after a pixel
reset.

3.4 Decomposition (``dec_unit``)
--------------------------------

==================  =====  =====  ===============================================================
Signal              Dir    Width  Meaning
==================  =====  =====  ===============================================================
``fifo_valid``      in     1      from ``ififo_unit``
``fifo_word``       in     32
``fifo_ready``      out    1
``fifo_flush``      in     1
``slot_free``       in     1      a band-buffer slot can be claimed
``slot_claim``      out    1      pulse: a line is opened, one slot claimed
``cfg_gain_min``    in     9      register fields
``cfg_gain_max``    in     9
``cfg_smooth``      in     3
``cfg_offset_en``   in     1
``gain``            out    9      gain in use
``frame_count``     out    32     F
``pixel_accept``    out    1      pulse per pixel accepted
``active_cycle``    out    1      pulse per cycle counted by ``ACTIVE_CYCLES``
``gain_limited``    out    1      pulse: the solver took a gain field above 256 as 256
``out_*``           out    --     pixel stream, values 32 bits, offsets 8 bits
``gate_test``       in     1
==================  =====  =====  ===============================================================

``fifo_ready`` is never high in a cycle with ``fifo_flush``. The unit holds the
first pixel of a line after a short line (Monsaraz-FSC Specification, section
4.5). ``slot_claim`` is registered, so it reaches the band unit with the
pixel's capture stage, one cycle after the ``slot_free`` value that the first
pixel was checked against, and ``slot_free`` reflects the claim one cycle
later. No later first pixel can be checked against the old value, because
even after a line of one pixel the next first pixel is held for 3 cycles.
``active_cycle`` is registered from its own condition, independent of the
accept logic, so that a pixel that waits and is not taken shows in the ratio
(Monsaraz-FSC Ports and Registers, section 6.2). The only clock gates of the unit are those of the
frame sums and of the solver's working registers.

The gain solver ``dec_solver`` (instance ``u_dec/u_solver``) runs once for
each frame start marker and steps through the states of the following
table. Cycles count from the pop of the marker in cycle a, as in
Monsaraz-FSC Specification, section 4.2.

==========  ==============  ==================================================================
State       Cycles          Action
==========  ==============  ==================================================================
``IDLE``    up to a+3       waits for the start, then loads the sums into ``remainder`` and
                            ``divisor``
``DIVIDE``  a+4 to a+21     restoring division, one quotient bit in each pair of cycles, the
                            subtraction registered in the first cycle of the pair
``LIMIT``   a+22            ``target`` loads the quotient limited by the two gain fields
``UPDATE``  a+23            ``gain`` moves towards ``target`` by the smoothing shift, unless
                            the sum of maxima was 0
==========  ==============  ==================================================================

The solver's inputs ``gain_min`` and ``gain_max`` come from
``cfg_gain_min`` and ``cfg_gain_max``. In ``LIMIT`` each of them is first
taken as 256 if it is above 256 (``gain_min_limited``,
``gain_max_limited``). The quotient is then raised to the limited
``gain_min`` and lowered to the limited ``gain_max``, in that order, and the
result is loaded into ``target``. The two limits are combinational logic
ahead of the same register ``target``, so the solver keeps its states and
cycle counts and gains no register. They are new in revision 1.3. Release
1.2 compared the fields as written, so ``target`` could exceed 256.

The solver's output ``limited``, which ``dec_unit`` passes on as
``gain_limited``, is high in ``LIMIT`` while ``gain_min`` or ``gain_max``
is above 256. It is combinational and is formed in the cycle in which
``target`` loads, from the same field values, so a field written in a later
cycle of the run cannot reach it. It does not depend on ``black``, so a
run whose sum of maxima was 0 sets it on the same condition. The output is
new in revision 1.5.

3.5 Dither Lanes (``dith_unit``)
--------------------------------

==================  =====  =====  ===============================================================
Signal              Dir    Width  Meaning
==================  =====  =====  ===============================================================
``in_*``            in     --     pixel stream, values 32 bits, offsets 8 bits
``out_*``           out    --     pixel stream, dithered values 24 bits
``bist_*``          in     --     MBIST broadcast for the error buffer
``bist_fail``       out    1
``gate_test``       in     1
==================  =====  =====  ===============================================================

3.6 Transposer (``xpose_unit``)
-------------------------------

==================  =====  =====  ===============================================================
Signal              Dir    Width  Meaning
==================  =====  =====  ===============================================================
``in_*``            in     --     pixel stream, dithered values 24 bits
``wr_en``           out    4      band-buffer write, one per lane
``wr_addr``         out    32     word address within the slot, 8 bits per lane
``wr_data``         out    128    32 bits per lane
``wr_mask``         out    128    bit mask, 32 bits per lane
``line_done``       out    1      pulse after the last write of a line
``line_length``     out    10     valid with ``line_done``
``line_top``        out    1
``line_index``      out    5
``line_abort``      out    1      pulse: the open line is discarded
``gate_test``       in     1
==================  =====  =====  ===============================================================

The transposer holds three group banks of W x 24 bits. A group of one pixel
can close one cycle after a full group, and the next line can start in the
following cycle, so two closed groups can wait to be written at once. A third
line cannot start before a slot drains, which takes at least 50 cycles, so
three banks never overflow. Each bank register of one position loads through
its own clock gate, shared by the four lanes.

A word is built in two register stages, because the banks are spread over a
large area and a single multiplexer of bank, plane and rotation does not reach
the write port registers within one cycle. The first stage selects the bank
and plane for every lane and position and registers these 4 x W bits with the
fill mask, which is high for the positions below the length of the group. The
second stage rotates the bits onto the word in half-words, clears the
positions outside the mask and loads the write port registers. Every 16
positions have their own one-hot copy of the bank and plane select, and every
lane has its own copy of the rotation select, so no select net drives more
than 64 multiplexer inputs. The fill mask is decoded from a register that
holds the count of the group being written.

Every group writes its 6 x ceil(W/32) words back to back, and a group that
waits behind another starts right after its last word. The following table
counts core cycles from the cycle c in which the last pixel of a group
arrives, for a group that does not wait.

==================  ======================  ====================================================
Event               Cycle                   Note
==================  ======================  ====================================================
first write         c+3                     ``wr_en`` high, plane 0 of word 0
last write          c+2+6 x ceil(W/32)      c+8 at W = 16
==================  ======================  ====================================================

``line_done`` comes one cycle after the last write of the line and
``line_abort`` one cycle after ``abort`` arrives. An abort drops only the open
group. Groups of the aborted line that have already closed are still written,
into the fill slot that no line has claimed, which is harmless.

3.7 Band Buffers (``band_unit``)
--------------------------------

==================  =====  =====  ===============================================================
Signal              Dir    Width  Meaning
==================  =====  =====  ===============================================================
``wr_*``            in     --     from ``xpose_unit``
``line_done``       in     1      with ``line_length``, ``line_top``, ``line_index``
``line_abort``      in     1
``slot_claim``      in     1      from ``dec_unit``
``slot_free``       out    1      fewer than two slots are claimed or full
``drain_ready``     out    1      the oldest complete slot waits for the output unit
``drain_length``    out    10     its line length, header flag and index
``drain_top``       out    1
``drain_index``     out    5
``rd_en``           in     1      read one word of the draining slot
``rd_lane``         in     2
``rd_addr``         in     8
``rd_data``         out    32     two cycles after ``rd_en``
``drain_done``      in     1      pulse: the draining slot is free
``bist_*``          in     --     MBIST broadcast
``bist_fail``       out    8      one per macro: red 0, red 1, green 0, green 1, blue 0, ...
==================  =====  =====  ===============================================================

Macro i is lane i/2, slot i mod 2 (``u_red_0``, ``u_red_1``, ``u_green_0`` up
to ``u_white_1``), and ``bist_fail`` follows the same order. ``rd_data`` comes
from the macro, its pin register and an 8:1 multiplexer. A write in the cycle
of ``line_done`` already belongs to the next line and goes to the slot that
the fill pointer moves to at the end of that cycle. ``drain_ready`` rises one
cycle after ``line_done``, and ``slot_free`` comes straight from the slot
count register. ``line_abort`` may arrive before the ``line_done`` of the
previous line, and the unit accepts either order.

3.8 Output Unit (``bpout_unit``)
--------------------------------

==================  =====  =====  ===============================================================
Signal              Dir    Width  Meaning
==================  =====  =====  ===============================================================
``clk``, ``rst_n``  in     1      core clock and reset
``clk_ready``       in     1      clock of the ``bp_ready`` registers
``clk_half_q``      in     1      port register clock
``rst_half_n``      in     1
``drain_*``         --     --     to and from ``band_unit``
``rd_*``            --     --
``bp_valid``        out    1      port registers, on ``clk_half_q``
``bp_data``         out    16
``bp_ready``        in     1      registered on ``clk_ready`` into ``ready_q[7:0]``
``gate_test``       in     1
==================  =====  =====  ===============================================================

The core side reads the draining slot into a beat buffer of four 32-bit
entries, each with a two-beat flag and an end-of-line flag, under a credit
counter, and holds the next beat in a register. The port registers on
``clk_half_q`` take the next beat when ``bp_valid`` is low or the
registered ``bp_ready`` is high. A flag toggles for each beat taken and for
the last beat of a line transferred, and core registers sample these
toggles directly.

``bp_ready`` is registered on ``clk_ready`` into eight equal registers,
``ready_q[7:0]``. The next value of each port register is prepared twice,
once for a ready device and once for a waiting one, from the port registers
and the next beat alone. A kit multiplexer (``sg13g2_mux2_2``, instances
``g_port[*].u_ready_mux``) then chooses between the two, with a copy of
the registered ``bp_ready`` on its select. The following table gives the
next values.

==================  ===================================  ===================================
Port register       Device ready (A1)                    Device waiting (A0)
==================  ===================================  ===================================
``bp_valid``        ``next_valid_q``                     ``bp_valid`` or ``next_valid_q``
``bp_data``         next beat if ``next_valid_q``        next beat if ``bp_valid`` is low and
                                                         ``next_valid_q`` high
``port_end_q``      next end flag if ``next_valid_q``    next end flag on the same condition
``taken_toggle_q``  toggled if ``next_valid_q``          toggled on the same condition
``sent_toggle_q``   toggled if ``bp_valid`` and          unchanged
                    ``port_end_q``
==================  ===================================  ===================================

A register that is not loaded keeps its value. Each copy drives the select
of at most three multiplexers, as the following table gives.

==============  ======================================================
Copy            Port registers
==============  ======================================================
``ready_q[0]``  ``bp_data[1:0]``, ``bp_valid``
``ready_q[1]``  ``bp_data[3:2]``, the end-of-line flag ``port_end_q``
``ready_q[2]``  ``bp_data[5:4]``, the taken toggle ``taken_toggle_q``
``ready_q[3]``  ``bp_data[7:6]``, the sent toggle ``sent_toggle_q``
``ready_q[4]``  ``bp_data[9:8]``
``ready_q[5]``  ``bp_data[11:10]``
``ready_q[6]``  ``bp_data[13:12]``
``ready_q[7]``  ``bp_data[15:14]``
==============  ======================================================

The copies take the same input on the same edge and reset together, so
they always hold the same value, and the function and its cycle timing are
those of revision 1.5. They and the multiplexers are new in revision 2.0.
``clk_ready`` is ``clk_half`` delayed by about 2.1 ns at the slow corner,
so the path from the copies to the port registers, half a core period
long, is short of time at 150 MHz, although the port registers' own clock
comes about 0.28 ns later (Monsaraz-FSC Timing Constraints, section 5.2).
With the select at the last multiplexer, that path is the register's
clock-to-output delay and one multiplexer. The multiplexers are kit cells in the RTL, so
that synthesis cannot move the late select deeper into the logic.

The only path out of the ``clk_half`` domain is the registered ``bp_ready``
into the port logic, so every path between the core and the divided clocks
runs from register to register with at most a multiplexer between.
``drain_done`` fires when the last beat of the line is transferred, not after
its last read. Bit 15 of the header is the stream's ``top`` flag.

The port registers reset with ``rst_half_n`` alone. During a core reset
``bp_valid`` stays low because the core reset holds the next beat invalid.

3.9 SPI (``spi_unit``)
----------------------

==================  =====  =====  ===============================================================
Signal              Dir    Width  Meaning
==================  =====  =====  ===============================================================
``spi_sck``         in     1      pads, synchronized inside
``spi_cs_n``        in     1
``spi_mosi``        in     1
``spi_miso``        out    1
``spi_miso_en``     out    1      output enable of the three-state pad
``reg_wr``          out    1      pulse
``reg_rd``          out    1      pulse; ``reg_rdata`` is valid in the next cycle
``reg_addr``        out    7
``reg_wdata``       out    32
``reg_rdata``       in     32
==================  =====  =====  ===============================================================

The synchronizer of ``spi_cs_n`` resets to the selected level, so a
transaction under way at the end of reset is never taken for a new one. The
port arms once it has seen ``spi_cs_n`` high after reset. ``spi_miso_en`` is
the AND of the armed flag and the synchronized ``spi_cs_n`` low, and the bit
counter stops at 40.

3.10 Registers (``regs_unit``)
------------------------------

==================  =====  =====  ===============================================================
Signal              Dir    Width  Meaning
==================  =====  =====  ===============================================================
``reg_*``           --     --     from and to ``spi_unit``
``cfg_*``           out    --     ``cfg_pix_reset``, ``cfg_offset_en``, ``cfg_gain_min``,
                                  ``cfg_gain_max``, ``cfg_smooth``
``event_flag``      in     3      from ``vin_unit``, synchronized inside
``size_*``          in     --     from ``vin_unit``, flagged fields captured on the synchronized strobe
``gain``            in     9      from ``dec_unit``
``frame_count``     in     32
``pixel_accept``    in     1
``active_cycle``    in     1
``gain_limited``    in     1      from ``dec_unit``, sets ``limited``
==================  =====  =====  ===============================================================

A read loads ``reg_rdata`` from the read multiplexer. For ``ID`` the
multiplexer selects the constant ``CHIP_ID``, 0x4D53_4603 since revision
1.5, whose low byte is the revision of the register set. Revisions 1.3 and
1.4 held 0x4D53_4602, so the change of revision 1.5 reaches bit 0 of
``reg_rdata`` alone. Release 1.2 held 0x4D53_4601.

The register ``limited`` is new in revision 1.5. It holds ``STATUS``
bit 3 and takes the following next state:

    limited = (limited AND NOT (write of ``STATUS`` AND ``reg_wdata[3]``)) OR ``gain_limited``

A set therefore beats a clear in the same cycle, as for the other
``STATUS`` bits. The register is on the ungated core clock and is reset by
the unit's ``rst_n``, the core-domain reset, alone. For ``STATUS`` the read
multiplexer selects ``limited`` above the three event bits, so the change
reaches bit 3 of ``reg_rdata``.

3.11 TAP (``tap_unit``, clock ``tck``, reset ``trst_n``)
--------------------------------------------------------

==================  =====  =====  ===============================================================
Signal              Dir    Width  Meaning
==================  =====  =====  ===============================================================
``tck``             in     1
``trst_n``          in     1
``tms``, ``tdi``    in     1
``tdo``             out    1      from a falling-edge register
``tdo_en``          out    1
``mbist_start``     out    1      start level, ``tck`` domain
``mbist_ready``     in     1      core domain, synchronized inside
``mbist_done``      in     1      core domain, synchronized inside
``mbist_fail``      in     10     core domain, read only after the synchronized done
``bsr_capture``     out    1      Capture-DR with ``EXTEST`` or ``SAMPLE/PRELOAD`` loaded
``bsr_shift``       out    1      Shift-DR with either instruction loaded
``bsr_update``      out    1      Update-DR with either instruction loaded, taken on the falling edge
``bsr_reset``       out    1      Test-Logic-Reset
``bsr_select``      out    1      EXTEST select, a falling-edge register
``bsr_tdo``         in     1      serial output of boundary-scan cell 0
==================  =====  =====  ===============================================================

The unit has no other clock or reset. Its synchronizers of ``mbist_ready`` and
``mbist_done`` are clocked by ``tck`` and reset by ``trst_n``. The instruction
register and the EXTEST select change on the falling edge of ``tck`` in
Update-IR and return to IDCODE and 0 in Test-Logic-Reset. ``tdo`` takes
``bsr_tdo`` in Shift-DR while either boundary-scan instruction is loaded.
In Capture-DR with ``IDCODE`` loaded, the data shift register loads the
four bits ``version`` of the revision-tie group above the constant
``IDCODE_PART`` (0x4D5_3001), which gives 0x64D5_3001 in revision 2.0.
Revision 1.5 gave 0x54D5_3001, so the change of version reaches bits 29
and 28 of that register. Revision 1.4 gave 0x44D5_3001. Revision 1.3 held
the whole IDCODE as one constant, 0x34D5_3001, and release 1.2 held
0x24D5_3001.

The revision-tie group ``tap_revision`` (instance ``u_revision``) is new in
revision 1.4. It has one output port, ``version`` (4 bits), and no input.
For each bit it holds a tie-high cell ``u_bitN_hi`` (``sg13g2_tiehi``) and
a tie-low cell ``u_bitN_lo`` (``sg13g2_tielo``), of which only one drives
the bit and the other's output is left open. Monsaraz-FSC Specification,
section 9.1, gives which cell drives each bit in revision 2.0, in which
``u_bit2_hi`` and ``u_bit1_hi`` drive bits 2 and 1, and ``u_bit3_lo`` and
``u_bit0_lo`` bits 3 and 0. Synthesis
builds the module in place and keeps all eight cells, so that the constant
does not reach into the TAP's logic and a change of metal can move a bit's
connection to the other cell of its pair.

3.12 Boundary-Scan Register (``bsr_ring``, clock ``tck``, reset ``trst_n``)
---------------------------------------------------------------------------

``bsr_ring`` is generated by ``scripts/bsr_gen.py`` from the table of pads and
cells. It instantiates the 55 cells in pad ring order as ``cell_NN_PIN`` and
chains them from ``tdi`` at cell 54 to cell 0, whose output is ``bsr_tdo``.
It gates ``bsr_select`` with ``test_mode`` at 0 for the output
multiplexers. The following table gives the ports of one cell.

======================  =======  ===============================================================================
Signal                  Dir      Meaning
======================  =======  ===============================================================================
``tck``, ``trst_n``     in       clock and asynchronous clear of both stages
``reset``               in       synchronous clear of both stages in Test-Logic-Reset
``capture``             in       load the capture stage from the pin, the core's output or its enable
``shift``               in       load the capture stage from ``scan_in``
``update``              in       load the update stage on the falling edge (output and control cells)
``select``              in       drive the pad from the update stage (output and control cells)
``scan_in``             in       capture stage of the next cell toward ``tdi``
``scan_out``            out      the capture stage
``pin``                 in       the pad's input (observe-only and input cells)
``core``                in       the core's output or enable (output and control cells)
``pad``                 out      to the pad (output and control cells)
======================  =======  ===============================================================================

3.13 MBIST (``mbist_unit`` and ``mbist_collar``)
------------------------------------------------

The controller drives a broadcast bus from registers. ``bist_en`` goes
unregistered to every macro's ``*_BIST_EN`` pin, so that one case analysis on
its register selects the BIST or the functional ports. The other signals are
registered once more in each collar.

==================  =====  =====  ===============================================================
Signal              Dir    Width  Meaning
==================  =====  =====  ===============================================================
``start_level``     in     1      ``tck`` domain, synchronized inside
``ready``           out    1
``done``            out    1
``fail``            out    10     collars' fail bits
``collar_fail``     in     10
``bist_en``         out    1      level, high during a march
``bist_clear``      out    1      pulse at march start, clears the collars
``bist_we``         out    1      write all-``bist_wdata`` at ``bist_addr``
``bist_re``         out    1      read ``bist_addr`` and expect all-``bist_expect``
``bist_wdata``      out    1
``bist_expect``     out    1
``bist_addr``       out    9
``gate_test``       in     1
==================  =====  =====  ===============================================================

A rising edge of the synchronized start level starts a march only while
``bist_en`` is low. After the last operation ``bist_en`` stays high for a tail
of 3 cycles, in which the collars register, read and compare the last word.

``mbist_collar`` has parameters ``WIDTH`` and ``ADDR_BITS``. It registers
``bist_clear``, ``bist_we``, ``bist_re``, ``bist_wdata``, ``bist_expect`` and
``bist_addr``, and drives ``macro_men``, ``macro_wen``, ``macro_ren``,
``macro_addr``, ``macro_din`` and ``macro_bm`` (all ones). The address check
(``bist_addr`` below 2^ADDR_BITS) gates all three enables, because the
two-port FIFO wrapper uses ``macro_wen`` and ``macro_ren`` as its port enables
and leaves ``macro_men`` open. ``bist_en`` gates ``macro_men`` as well. The
collar delays the read's expected value by the two cycles of the
macro and its pin register, and compares it with ``rdata_q``, the wrapper's
pin register.

4 Clock Gates
=============

Every clock gate is a ``crg_clock_gate`` with ``gate_test`` on its test
enable. The following table lists them all. At W = 16 there are 56.

==================================================  =========  ==========================================================
Instance                                            Count      Gated registers and enable
==================================================  =========  ==========================================================
``u_crg/u_gate_bp``                                 1          forwarded clock ``clk_bp``, enabled by ``rst_half_n``
``u_dec/u_stats/u_frame_gate``                      1          frame sums, at each line end and frame clear
``u_dec/u_solver/u_working_gate``                   1          solver working registers, while the solver runs
``u_mbist/u_gate_march``                            1          march sequencer, from the start until the end of the tail
``u_xpose/g_bank[b].g_pos[p].u_gate``               3 x W      one pixel register of a transposer bank, when loaded
``u_bpout/g_entry[e].u_gate``                       4          one entry of the beat buffer, when written
==================================================  =========  ==========================================================
