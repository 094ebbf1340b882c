# ============================================================================
# monsaraz_chip.toml : corners, macros and crossings of the chip
# ============================================================================

# Shared by the configurations of the two speed grades, which differ only in
# their limits, design description and the core period of their modes

# ============================================================================
# Corners
# ============================================================================

# Pad cells have their own Liberty per corner, at the corner's core supply
# and a pad supply of 3.0, 3.3 or 3.6 V
[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ============================================================================
# Platform
# ============================================================================

# The kit's views with the pad cells and bond pads added, which the pad
# ring needs
[platform]
lef     = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
           "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
           "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
           "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds     = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds",
           "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
           "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl",
           "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl"]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ============================================================================
# Timing
# ============================================================================

# Each output pad drives the 10 pF board load and its bond pad, above the
# capacitance limit of its Liberty at every corner (2.1 pF at slow, 6.5 pF
# at fast). The bitplane pads' tables reach 15 pF and cover that load, while
# the tables of the three-state pads end at 10 pF, below it.
[[timing.macro_pin]]
name   = ["pad_bp_clk/pad", "pad_bp_valid/pad", "pad_bp_data_*/pad"]
reason = "the 10.1 pF load (the 10 pF board load and the bond pad's 0.101 pF) lies within the bitplane output pads' delay tables (to 15 pF) but above their capacitance limit (2.1 pF at slow)"

[[timing.macro_pin]]
name   = ["pad_spi_miso/pad", "pad_tdo/pad"]
reason = "the three-state pads' delay tables end at 10 pF, and their 10.35 pF load (the 10 pF board load, the bond pad's 0.101 pF and the pad's own 0.25 pF) lies beyond them, so sign-off holds them to 10 pF and they stay over it as the open electrical item"

# The registers of bp_ready hang on a delayed branch of clk_half behind the
# ready clock multiplexer, about 2.1 ns late at slow in the functional
# modes and on the tree itself in test mode
[[timing.offset]]
name   = ["u_core/u_bpout/ready_q*"]
reason = "the device answers bp_clk within 8 ns after the bp_clk pin, whose edge leaves the 10 pF output pad about 8.6 ns after the clk_core edge at slow; the registers take the answer on the clk_half edge that ends the answered period, so their clock is delayed by delay cells that slow down with the corner as the pads do (about 2.1 ns at slow, 0.9 ns at fast), while in test mode the ready clock multiplexer takes the undelayed clk_half for scan capture at the tester's budget"

# ============================================================================
# Boundary-scan captures
# ============================================================================

# Capture-DR takes the live pins and the core's output values on the rising
# edge of tck. These entries come first, so that the entries of the same
# pins below keep their own paths.
[[crossing]]
scheme = "other"
from   = ["clk_core", "vid_clk"]
to     = ["u_bsr/cell_*_clk_core/capture_q", "u_bsr/cell_*_vid_clk/capture_q", "u_bsr/cell_*_bp_clk/capture_q"]
reason = "observe-only cells of the clock pins, and the bp_clk output cell, whose core value is clk_core itself in shift: SAMPLE/PRELOAD takes the clock as data on tck, a snapshot with no phase to it by definition"

[[crossing]]
scheme = "other"
from   = ["spi_sck", "spi_cs_n", "spi_mosi", "rst_n"]
to     = ["u_bsr/cell_*/capture_q"]
modes  = ["func", "bist", "tap", "extest"]
reason = "SAMPLE/PRELOAD takes the live pin on tck, asynchronous to it by definition; under EXTEST the board drives the pin within the tck input budget"

# The video pins and bp_ready are clocked inputs, timed by their budgets
# into their own input registers. Naming them here makes them count as
# asynchronous, so the entry takes all their paths.
[[crossing]]
scheme = "other"
from   = ["vid_data", "vid_de", "vid_hsync", "vid_vsync", "bp_ready"]
modes  = ["func", "shift", "bist", "tap"]
reason = "clocked inputs (clk_pix, clk_bp, clk_core in shift) whose input registers are timed by the port budgets; SAMPLE/PRELOAD also takes each live pin on tck, a snapshot with no phase to tck by definition"

[[crossing]]
scheme = "other"
from   = ["u_core/*", "spare_*_ff_*"]
to     = ["u_bsr/cell_*_bp_data_*/capture_q", "u_bsr/cell_*_bp_clk/capture_q", "u_bsr/cell_*_bp_valid/capture_q", "u_bsr/cell_*_spi_miso/capture_q", "u_bsr/cell_*_spi_miso_en/capture_q"]
reason = "output and enable cells take the core's value for the pin (the bitplane beat, the gated clk_half behind bp_clk, spi_miso and its enable, or a scan output in shift, where a chain may end on a spare flip-flop) on tck, a snapshot with no phase to the core's clocks by definition"

# ============================================================================
# Asynchronous inputs
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["spi_sck", "spi_cs_n", "spi_mosi"]
modes  = ["func", "bist", "tap", "extest"]
reason = "SPI pins, oversampled by clk_core. Under EXTEST the board drives them on tck and the same synchronizers take them. In shift they are tester inputs on clk_core"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "chip reset, asserted asynchronously and released through a two-stage synchronizer in each domain"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift", "bist", "tap", "extest"]
reason = "bist, tap and extest keep the reset structure of func (test_mode 0), where the reset scheme is checked. In shift the synchronizers are bypassed and the tester drives rst_n within its budget on clk_core. In every mode its boundary-scan cell also samples it on tck"

[[crossing]]
scheme = "other"
from   = ["trst_n"]
reason = "TAP reset (IEEE 1149.1) of the controller and the boundary-scan register, asserted and released asynchronously with tms high, so the controller stays in Test-Logic-Reset"

[[crossing]]
scheme = "static"
from   = ["test_mode"]
reason = "held for a whole test or for operation, and by case analysis in every mode"

[[crossing]]
scheme = "static"
from   = ["scan_en"]
modes  = ["func", "bist", "tap", "extest"]
reason = "held low outside scan test, and timed as a tester input in shift"

[[crossing]]
scheme = "other"
from   = ["spi_sck", "spi_cs_n", "spi_mosi"]
modes  = ["shift"]
reason = "tester inputs on clk_core in shift, timed by the tester budget like rst_n; their boundary-scan cells also sample them on tck, a snapshot with no phase to clk_core by definition. scan_en, which its cell samples alike, is held at 0 by the crossing search"

[[crossing]]
scheme = "other"
from   = ["vid_data", "vid_de", "vid_hsync", "vid_vsync", "bp_ready"]
modes  = ["extest"]
reason = "under EXTEST the board drives these pins against tck, for their capture stages, while the core's own input registers still run on clk_pix and clk_half; what the core takes from them during the board test is not used"

# ============================================================================
# Pixel and core crossings
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_core/u_ififo/wr_gray", "u_core/u_ififo/rd_gray"]
reason = "input FIFO pointers, Gray coded, each into a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core/u_ififo/u_sync_core_running/stage2"]
reason = "write side running flag, a level into the core"

[[crossing]]
scheme = "reset"
from   = ["u_core/u_crg/u_reset_core/stage2", "u_core/u_crg/u_reset_pix/stage2"]
reason = "each FIFO side's reset clears the other side's running-flag synchronizer at once, and the release passes its two stages"

[[crossing]]
scheme = "reset"
from   = ["u_core/u_regs/cfg_pix_reset"]
modes  = ["func", "bist", "tap", "extest"]
reason = "CTRL.PIX_RESET asserts the pixel reset synchronizer asynchronously and is released through it"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core/u_vin/g_event*u_event/flag", "u_core/u_vin/size_strobe"]
reason = "status events and the size strobe, levels held for two pixel cycles"

[[crossing]]
scheme = "qualified"
from   = ["u_core/u_vin/size_update", "u_core/u_vin/size_width", "u_core/u_vin/size_height", "u_core/u_vin/size_period"]
reason = "frame size fields and their update flags, stable around the size strobe and captured on the rising edge of its synchronized copy"

# ============================================================================
# TAP and memory BIST crossings
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_core/u_tap/mbist_start"]
reason = "MBIST start level from the TAP"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core/u_mbist/ready", "u_core/u_mbist/done"]
reason = "MBIST ready and done levels into the TAP"

[[crossing]]
scheme = "qualified"
from   = ["u_core/*u_collar/fail"]
reason = "sticky collar fail bits, captured by the TAP only while the synchronized done is 1"

# ============================================================================
# Scan
# ============================================================================

# Compared in functional mode: with test_mode at 0 the scan-out multiplexers
# give bp_data[7:0] their functional bits, so every output is compared
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_en"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains, with scan_en to every scan enable, are stitched after placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where each scan chain passes from the pixel to the core domain"

# ============================================================================
# Power
# ============================================================================

# Feed points at the supply pads, generated from the routed DEF by
# scripts/power_sources.tcl (make power-sources): each core supply pad feeds
# its net on its own strap inside the pad, VDD on TopMetal2 and VSS on
# TopMetal1, and nothing else feeds the core grid; each I/O supply pad
# feeds on its own TopMetal1 band. Rerun the script when the pad ring or
# the grid moves.
[power]
sources.VDD = [["TopMetal2", 1869.25, 1242.00], ["TopMetal2", 918.00, 1869.25], ["TopMetal2", 1080.00, 290.75], ["TopMetal2", 290.75, 837.00]]
sources.VSS = [["TopMetal1", 1860.00, 932.00], ["TopMetal1", 1485.00, 1860.00], ["TopMetal1", 1235.50, 300.00], ["TopMetal1", 300.00, 1485.00]]
sources.IOVDD = [["TopMetal1", 1952.00, 1566.00], ["TopMetal1", 594.00, 1952.00], ["TopMetal1", 208.00, 513.00], ["TopMetal1", 208.00, 1728.00]]
sources.IOVSS = [["TopMetal1", 2010.00, 594.00], ["TopMetal1", 1242.00, 2010.00], ["TopMetal1", 1728.00, 2010.00], ["TopMetal1", 150.00, 1161.00]]

# ============================================================================
# Register names
# ============================================================================

# Synthesis writes the two-dimensional arrays of the transposer's assembly
# stage with their indices in another order, so their names do not pair
# with the RTL's; the project's equivalence job proves the placed netlist
# equal to the RTL with these registers included.
[[retimed]]
registers = ["u_core.u_xpose.plane_bit_q*", "u_core.u_xpose.data_q*"]
reason    = "array register names permuted by synthesis, proved by the equivalence job"

