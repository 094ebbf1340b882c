# Monsaraz-FSC

Monsaraz-FSC is a field-sequential color formatter for LCoS microdisplays,
built in IHP SG13G2 (chip `monsaraz`, 2,160 um square, 76 wire-bonded
pads). It takes RGB video of up to 960 x 540 pixels at 60 Hz on a 24-bit
port with its own pixel clock, splits each pixel into red, green, blue and
white subfields with a per-frame white gain, dithers each subfield to six
bitplanes by Floyd-Steinberg error diffusion, and sends the bitplanes line
by line over a 16-bit port with a forwarded clock and a ready input. The
core runs at 120 MHz, one pixel per cycle, with ten SRAM macros, full scan
in eight chains, a March C- memory BIST and an IEEE 1149.1 TAP with a
boundary-scan register of 55 cells for board test. The design is described
in `doc/specification.rst` (Monsaraz-FSC Specification), its pins and
registers in `doc/interface.rst`, its layout in `doc/floorplan.rst`, and
its use on a board and on a tester in `doc/integration.rst` (Monsaraz-FSC
Integration Notes). The BSDL description is `doc/monsaraz.bsd`.

![Routed layout](doc/layout.png)

**Release 1.2 is commit f0f0dd3.** `make signoff` on a clean checkout of
that commit ended `SIGNOFF OPEN monsaraz (not signed off): 29 passed; open: electrical`, and every own check passed. The chip is not
signed off. The one open check is again the load range of the two
three-state output pads (`spi_miso`, `tdo`), which sign-off now reads at
10.35 pF, the 10 pF board load, the bond pad's 0.101 pF and the pad's own
pin, while the kit characterizes every three-state and bidirectional pad to
10 pF. Three attempts with other pads of the kit stayed over, so the item
stays in `signoff/pending`. Under the release bars,
`signoff run signoff/monsaraz.toml --release` on the same build reports
`SIGNOFF FAIL monsaraz (not signed off): 29 passed; failed: electrical` for the same item, since no item may be open there. The runs
are recorded in `runs/signoff_release_1_2.rst`. RTL freeze is declared
again at commit e7a8872, the last of the RTL changes made after the freeze
for the boundary-scan register, which the README of release 1.1 listed as
missing.

Release 1.2 changes the following from release 1.1 (commit fc47d72, which
still builds the same layout from its own checkout).

- The TAP gains `EXTEST` (0000) and `SAMPLE/PRELOAD` (0010) over a
  boundary-scan register of 55 cells: observe-only cells on the two clock
  inputs, input cells on the other 33 inputs, output cells on the 19
  outputs and a control cell on the enable of `spi_miso`
  (Monsaraz-FSC Ports and Registers, section 7.3). The IDCODE version is
  0x2 (0x24D5_3001). One table, `rtl/boundary_scan.csv`, generates the
  register's RTL, its table in the interface document, the pad list's cell
  column and the BSDL; `make bsr-check` and `make bsdl-check` compare the
  committed files with it in CI. The cells stand at the core edge by their
  pads in ring order, or beside the macro or keep-out in front of their pad
  (`runs/boundary_scan_placement.rst`).
- A fifth mode, `extest`, times every pin against `tck` at the locked
  budgets, with its own port constraints. The repair stage ends with a pass
  against those constraints, which delays each input's path into its
  capture stage to meet hold on the `tck` tree. The pad and scan-out
  multiplexers are kit cells that synthesis keeps, so that case analysis
  cuts their other path in every mode.
- Every mode's constraints carry the bond pad's 0.101 pF beside the 10 pF
  board load, so sign-off times the ports with it. The `tool:` row on that
  load and `make check-port-load` are gone, and the repair stage holds the
  output pad pins as sign-off does and no longer spends rounds on them.
- The bench gains the runs `sample` and `extest`, which check the
  register at the pins from the specification, and the hand-off gains the
  BSDL and a board test sequence generated from it, which runs on the final
  netlist untimed and with slow and fast delays (`make board-test-sim`,
  `board-test-sim-sdf`).
- The band unit's surviving mutant, which sign-off's check no longer proves
  within its time, is proved at the band unit (`make band-rdata-proof`).

Commits after f0f0dd3 add the run records and this text, and bring the
specification, floorplan, constraint, verification and integration notes,
the pad list and the pictures to the release layout, and reword the
mutant row of `signoff/pending`. Two of them write repeated code once: the
generators' compare step, and one bench check that both EXTEST pin checks
use, with the bench's runs and sign-off's front checks passing again in CI.
None changes a file that synthesis or layout reads, so they build the same
chip.

## Targets and results

The table gives each target of the specification against the measured
figure. "Release run" is `make signoff` on a clean checkout of commit
f0f0dd3 (`runs/signoff_release_1_2.rst`), whose sign-off figures are in
`runs/signoff.csv`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 120 MHz (8.333 ns) at slow, 1.08 V, 125 C, every mode | setup slack +0.852 ns in func, bist, tap and extest, +1.072 ns in shift | release run, f0f0dd3 |
| Hold | closed at the fast corner, every mode | hold slack +0.076 ns | release run, f0f0dd3 |
| Port budgets, uncertainty, derates | as the locked limits | sdc, constrained and exceptions pass in all five modes | release run, f0f0dd3 |
| Board test (`extest`) | every pin on `tck` at 40% in, 35% out | input setup +2.124 ns, hold +0.449 ns; output setup +6.013 ns | release run (slack in `extest`); repair log, f0f0dd3 |
| Throughput | 1,000 pixels per 1,000 cycles | 1,000 | bench `test=workload`, release run |
| Memory BIST | one march under 20,000 core cycles | 5,274 cycles from start request to done (bench); march of 5,127 cycles on the final netlist, each macro's injected fault flagged alone | release run; `make netlist-bist-sim`, f0f0dd3 |
| Boundary scan | 55 cells, EXTEST and SAMPLE/PRELOAD | bench runs `sample` and `extest` pass; the board test from the BSDL passes on the final netlist, untimed and at slow and fast | release run; `make board-test-sim`, `board-test-sim-sdf`, f0f0dd3 |
| Scan chains | 8, longest at most 2% over the shortest | 8 chains of 540 to 543 (0.56%); the scan test sequence (1,638 tester cycles) passes on the final netlist, untimed and with slow and fast delays | `make scan-sim`, `scan-sim-sdf`, f0f0dd3 |
| Starting utilization | 52% (cells and macros, placed, before the tree) | 52.0% at W = 16; 53.3% at the end | `make floorplan-check`, f0f0dd3 |
| Cell count | the count at the chosen width, at most 34,000 | 17,077 standard cells after synthesis at W = 16 (17,137 as sign-off counts) | synthesis, f0f0dd3 |
| Hold buffers | under 8% of cell area | 4.11% | `check_hold_buffers.tcl`, f0f0dd3 |
| Clock skew, insertion | own limits: 1.10 ns, 40% of the period | clk_core 0.685 ns and 2.552 ns at slow; tck 0.235 ns and 2.770 ns over 127 sinks | `check_clocks.tcl`, f0f0dd3 |
| Static IR drop | 1.6% per rail, fed at the 8 core supply pads | 0.23% on VDD (2.81 mV), 0.23% on VSS (2.77 mV) | release run, f0f0dd3 |
| Power | (for the drop) | 44.0 mW on the workload | release run, f0f0dd3 |
| Routing, DRC, LVS | Metal1 to Metal5, no violation | routing, antenna, DRC (density included) and LVS pass | release run, f0f0dd3 |
| Die | 19 pads a side with bond pads, seal ring outside, at most 2,180 um square | 2,160 um square (4.67 mm2), core 1,449.6 x 1,447.7 um | release run, f0f0dd3 |
| Keep-out | 300 x 300 um, southeast core corner, empty | no cell, macro or signal wire; no boundary-scan cell | `make floorplan-check`, f0f0dd3 |
| Output load | 10 pF on every output, with the bond pad's 0.101 pF | passes on the two-state pads; 10.35 pF on the three-state pads against 10 pF (open) | release run, f0f0dd3; `runs/tristate_load.rst` |
| Bench | self-checking, mutants, coverage | 12 runs pass on RTL and netlists; mutants 28/30 (survivors 3 and 16, the first proved at its unit) and 20/20; lines 99.7%, branches 99.1% | release run, f0f0dd3; `doc/verification.rst` |
| Equivalence | final netlist equal to RTL | equiv and rtl pass; own check on the placed netlist passes | release run, f0f0dd3 |
| Hand-off views | stand-alone, giving sign-off's slack | every endpoint within 20 ps of sign-off in all five modes at slow and fast; LEF pins on the bond pads | `make check-views`, f0f0dd3 |

## Open items and known weaknesses

- The three-state pads' load range, as above (`signoff/pending`).
- Two mutants survive the bench in the release run, and a third (18, in
  the band unit) survived a development run, where the check's own proof
  ran out of time. By reasoning none can show at the pins within the
  specification. The output unit's one is proved at its unit under the band
  buffers' slot protocol taken from their RTL, and the band unit's one at
  the band unit with no assumption on its inputs, but `make mutant-proofs`
  proves none of them at the chip (row `mutant_proofs` of
  `signoff/pending`; `doc/verification.rst`).
- The repair pass against the `extest` constraints meets the inputs' hold
  on the `tck` tree with 299 delay cells, about twice the delay that the
  slow corner lacked (2.55 ns of `tck` insertion there). The hold-buffer
  share stays at 4.11%.
- The BSDL is analysed as VHDL and read back by the project's own reader;
  no independent BSDL checker was run. The board test sequence takes the
  chip's reset levels and idle pins from its generator, not from the BSDL.
- The dither proofs hold the threshold offset for a whole trace and start
  the unit's unreset registers at 0; a change of offsets between frames
  rests on the first line of a frame taking no terms from the line above,
  which the RTL assertions check in the bench but no proof covers.
- The first global route may leave one track over on at most three gcell
  edges; the detailed router then reports no violation.
- The IDCODE manufacturer field is unassigned (0x000).
- The keep-out for the process monitor is empty; the monitor is not part of
  this design.

## Building

The project needs the `signoff` command, which is its sign-off, and the
synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD, KLayout, GHDL, and Yosys with SymbiYosys and
Yices for the formal proofs, with the IHP SG13G2 kit under `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command: the boundary-scan table checks, front sign-off checks (lock, design, bench, coverage, mutants), the formal proofs, synthesis, placement with scan, layout gate, equivalence, early sign-off and the floorplan check |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final`, `gds` | the flow, stage by stage; each stage reruns when the content of its inputs changes, and `final` includes the repair rounds against the flow, shift and extest constraints |
| `make views` | hand-off views in `build/views`: GDS, LEF, Liberty per corner, netlist, SPEF per corner, stand-alone SDC per mode, scan chains and tester cycles |
| `make own-checks` | the project's own checks: equivalence, floorplan, clock skew and insertion, hold buffers, scan, BIST and board test simulations (untimed and with the layout's delays), four-state reset, and the views read back against sign-off |
| `make signoff` | a clean rebuild to GDS and views, the full sign-off run and the own checks |
| `make bsr-check`, `bsdl-check`, `board-test-sequence` | the ring's RTL and the interface table, and the BSDL, against the pad and cell table; the board test sequence from the BSDL |
| `make pad-list`, `pictures`, `power-sources` | the pad table, the layout pictures and the sign-off feed points, each from the final layout |
| `make mutant-proofs` | equivalence proofs of the mutants that survive the bench |
| `make lane-proofs`, `lane-proofs-negative`, `bpout-proof`, `band-rdata-proof` | formal proofs of the dither lanes' error range and of the output and band units' surviving mutants, with the runs that must fail |

The scan, BIST and TAP sequences are in `tests/cases/`, the pad list in
`doc/pad_list.rst`, the constraints for every mode in `constraints/`, and
the run records in `runs/`.
