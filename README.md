# Monsaraz-FSC

Monsaraz-FSC is a field-sequential color formatter for LCoS microdisplays,
built in IHP SG13G2 (chip `monsaraz`, 2,160 um square, 76 wire-bonded
pads). It takes RGB video of up to 960 x 540 pixels at 60 Hz on a 24-bit
port with its own pixel clock, splits each pixel into red, green, blue and
white subfields with a per-frame white gain, dithers each subfield to six
bitplanes by Floyd-Steinberg error diffusion, and sends the bitplanes line
by line over a 16-bit port with a forwarded clock and a ready input. The
core runs at 150 MHz or at 120 MHz by speed grade, one pixel per cycle,
with ten SRAM macros, full scan in eight chains, a March C- memory BIST
and an IEEE 1149.1 TAP with a boundary-scan register of 55 cells for
board test. The design is described
in `doc/specification.rst` (Monsaraz-FSC Specification), its pins and
registers in `doc/interface.rst`, its layout in `doc/floorplan.rst`, and
its use on a board and on a tester in `doc/integration.rst` (Monsaraz-FSC
Integration Notes). The BSDL description is `doc/monsaraz.bsd`.

![Routed layout](doc/layout.png)

**Revision 2.0 is the 150 MHz speed grade of the same chip**, a full-mask
revision with revision 1.5 folded into the sources (`LIMITED`, `ID`
0x4D53_4603) and the IDCODE at 0x64D5_3001 (BSDL version 0110). One die
carries two grades, both run through the full sign-off on the same
sources, final DEF and GDS: 150 MHz (`clk_core` 6.666 ns, the output clock 75 MHz and the
BIST at speed under the TAP) against its own locked limits, and 120 MHz
(8.333 ns), which holds the requirements' own targets, against the
release limits (Monsaraz-FSC Specification, section 10). Release 1.5, the
metal-only ECO on release 1.4, builds from its own commit, 62bb7fa.

**The main branch mends the video input** (Monsaraz-FSC Ports and
Registers, sections 3.1, 6.2 and 8): a frame start sampled with the rising
edge of `vid_de` drops that run, `LINE_PERIOD` follows every `vid_hsync`
edge, and `FRAME_SIZE` and `LINE_PERIOD` keep their values across
`CTRL.PIX_RESET`, also when it falls inside a size capture. The bench has a
part for each defect that fails on the RTL before the mend and passes
after it.

**The core rings are 5 um apart**, so that their TopMetal2 sides on the
north and south keep the kit's recommended rule TM2.bR (5.0 um beside a
line wider than 5.0 um over a run of more than 50.0 um); they were 4 um
apart. The sign-off command's DRC does not show that rule, so the own
check `make check-topmetal` stands in for it: it found the rule's two
markers on the layout of commit dd13a1b and finds none now. The layout
was rebuilt at commit 103c433 (final DEF sha256 9b3e3dde), and the full
sign-off of both grades ran on that one build
(`runs/signoff_topmetal.rst`), with the verdicts:

```
SIGNOFF OPEN monsaraz150 (not signed off): 30 passed; open: electrical; not applicable: frozen, rebuilt, levels
SIGNOFF OPEN monsaraz (not signed off): 30 passed; open: electrical; not applicable: frozen, rebuilt, levels
```

The 150 MHz grade meets setup with +0.014 ns and hold with +0.044 ns, and
DRC (863 rules) and LVS (22 of 22) pass. The chip is not signed off: the
one open item in both grades is still the load of the two three-state
output pads (`spi_miso`, `tdo`), 10.35 pF against the 10 pF to which the
kit characterizes every three-state pad. `signoff/pending` lists it in the
fifteen capacitance items, one per mode and corner, in which those two pins
alone are over, and `make check-loads`, an own check of `make signoff`,
fails if any other pin goes over its limit.
The 19 own checks pass on the same build, the TopMetal2 check and the
scan, BIST and board-test runs with each corner's delays among them.

**Release 2.0 is commit 2cd2052** (`runs/signoff_release_2_0.rst`), run
through the same sign-off with the same open item. Since release 2.0 the main
branch changes the following (figures from the sign-off run above).

- The video input's RTL (`vin_unit`, `regs_unit`, `fsc_core`): the frame
  start in the sample where `vid_de` rises no longer opens a line; every
  measured `vid_hsync` period starts a size capture; the size fields and
  their per-field update flags have no reset and load only when no capture
  is under way, and the register file loads only the flagged fields.
- The bench (`tb/`, no longer locked) gains four parts in the `sizes` and
  `resets` runs and expects `LINE_PERIOD` at the period of hsync-only
  lines (Monsaraz-FSC Verification, section 8.6); it keeps its 12 runs.
- The forwarded clock's gate is placed beside the `bp_clk` pad's
  boundary-scan multiplexer, where the new layout had put it 700 um away
  and `bp_ready` at -0.189 ns (Monsaraz-FSC Floorplan, section 7.2).
- The SDF of each corner is written from that corner's scaled SPEF, and
  the scan, BIST and board-test runs with delays use it.
- The pending rows of the three-state pads' load name the fifteen failing
  capacitance items, the own load check guards every other pin, and the
  output pads' waiver gives the three-state pads their true reason.
- The core rings are 5 um apart, not 4 um (Monsaraz-FSC Floorplan,
  section 2), and the own check `make check-topmetal`, with a planted
  pair of wide lines that must fail it, holds the final GDS to TM2.bR.
- A repair round reroutes the nets that its repair left without their
  wire, and the repair stage stops on router violations; the first build
  with the new rings had left two nets open, which LVS found.
- The interface and constraint documents state the reset
  ends as bounds, the TAP's view of MBIST ready, the reset values, the
  line period before a frame and what the constraint files do.

| Figure | Release 2.0 at 150 MHz | Main at 150 MHz | Main at 120 MHz |
|---|---|---|---|
| Setup slack, func, bist, tap, extest (slow, typ, fast) | +0.187, +1.274, +1.861 ns | +0.014, +1.162, +1.789 ns | +0.848, +1.995, +2.622 ns |
| Setup slack, shift (slow, typ, fast) | +2.669, +4.757, +5.656 ns | +4.723, +5.366, +5.719 ns | +5.210, +6.314, +6.932 ns |
| Hold slack, func, bist, tap, extest (slow, typ, fast) | +0.182, +0.099, +0.052 ns | +0.193, +0.113, +0.053 ns | the same |
| Hold slack, shift (slow, typ, fast) | +0.143, +0.064, +0.038 ns | +0.172, +0.095, +0.044 ns | the same |
| `bp_ready` setup (slow), hold (fast) | +0.233 ns, +1.270 ns | +0.193 ns, +1.276 ns | +3.527 ns, +1.276 ns |
| `bp_data`, `bp_valid` output setup (slow), hold (fast) | +0.737 ns, +2.947 ns | +0.579 ns, +2.999 ns | +3.079 ns, +3.833 ns |
| clk_core insertion at slow, skew among registers | 2.440 ns, 0.445 ns | 2.406 ns, 0.437 ns | the same layout |
| Error buffer early clock at slow (fast) | 1.268 ns (0.523 ns) | 1.213 ns (0.485 ns) | the same layout |
| Hold buffers | 2.72% (1,045 cells) | 2.47% (898 cells) | the same layout |
| Cells as sign-off counts synthesis, cell area | 17,364, 503,342 um2 | 17,409, 506,321 um2 | the same layout |
| Power on the workload | 52.2 mW | 52.6 mW | 45.8 mW |
| Static IR drop, VDD and VSS | 0.29%, 0.28% | 0.27%, 0.29% | 0.22%, 0.24% |
| DRC, LVS | pass (863 rules), 22 of 22 | pass (863 rules), 22 of 22 | the same GDS |
| TopMetal2 check (TM2.bR) | not run | 0 markers (2 on dd13a1b) | the same GDS |

## Targets and results

The table gives each target of the specification against the measured
figure. "Sign-off run" is the whole sign-off of both grades and the own
checks on the layout build of 103c433
(`runs/signoff_topmetal.rst`); its sign-off figures are in
`runs/signoff.csv` under `monsaraz150` and `monsaraz`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, 150 MHz grade | 6.666 ns at slow, 1.08 V, 125 C, every mode | setup slack +0.014 ns in func, bist, tap and extest, +4.723 ns in shift | sign-off run (`monsaraz150`), 103c433 |
| Core clock, 120 MHz grade | 8.333 ns, every mode | setup slack +0.848 ns in func, bist, tap and extest, +5.210 ns in shift | sign-off run (`monsaraz`), 103c433 |
| Hold | closed at the fast corner, every mode, both grades | +0.044 ns (shift), +0.053 ns (func, bist, tap, extest) | sign-off run, 103c433 |
| Port budgets, uncertainty, derates | as the locked limits of each grade | sdc, constrained and exceptions pass in all five modes in both configurations | sign-off run, 103c433 |
| `bp_ready` | taken on the `clk_half` edge that ends the answered period, hold at fast 0.3 ns or more | setup +0.193 ns and hold +1.276 ns at 150 MHz; +3.527 ns and +1.276 ns at 120 MHz; the bench's `ready` runs pass at both periods | trial and sign-off run, 103c433 |
| Error buffer clock | about 1.1 ns early at slow against its read-data registers | 1.213 ns at slow, 0.485 ns at fast | `make check-clocks`, 103c433 |
| Clock insertion, skew | own limits: 40% of the period (2.67 ns), 0.6 ns among registers at slow | 2.406 ns, 0.437 ns; every SRAM offset and the ready branch inside their windows (46 of 46) | `make check-clocks`, 103c433 |
| Video input | frame start, `FRAME_SIZE` and `LINE_PERIOD` as Ports and Registers, sections 3.1, 6.2 and 8 state | the bench's four video input parts pass at both periods; each fails on the RTL before the mend | sign-off run (bench); simulator runs on 67fccb0 |
| `LIMITED`, gain range | as revision 1.5 | bench parts `limited` and `gain_range` pass at both periods; the 1.4 register unit and the 1.2 solver, planted, fail them | sign-off run (bench, faults), 103c433 |
| `ID`, IDCODE | 0x4D53_4603; 0x64D5_3001, version 0110 from the revision-tie group | read by the bench at both periods and by the scan, BIST and board test runs on the final netlist; the floorplan check reads version 0x6 from the wired ties | sign-off run; own checks, 103c433 |
| Throughput | 1,000 pixels per 1,000 cycles | 1,000 | bench `test=workload`, both grades, 103c433 |
| Memory BIST | one march under 20,000 core cycles, at speed under the TAP | 5,333 cycles from start request to done in the bench at 6.666 ns, 5,274 at 8.333 ns; the march takes 5,127 cycles on the final netlist at both periods, each macro's injected fault is flagged alone, and all 8 runs with delays pass | sign-off run; `make netlist-bist-sim`, `netlist-bist-sim-sdf`, 103c433 |
| Boundary scan | 55 cells, EXTEST and SAMPLE/PRELOAD | bench runs `sample` and `extest` pass; the board test from the BSDL of version 0110 passes on the final netlist, untimed and at slow and fast | sign-off run; `make board-test-sim`, `board-test-sim-sdf`, 103c433 |
| Scan chains | 8, longest at most 2% over the shortest | 8 chains of 566 to 568 (0.35%); the scan test (1,713 tester cycles) passes on the final netlist, untimed and with slow and fast delays | `make scan-sim`, `scan-sim-sdf`, 103c433 |
| Cell count | the count at the chosen width, at most 34,000 | 17,409 as sign-off counts synthesis (15,290 without buffers and ties) | sign-off run, 103c433 |
| Hold buffers | under 8% of cell area | 2.47% (898 cells) | `make check-hold`, 103c433 |
| Static IR drop | 1.6% per rail | 0.27% on VDD, 0.29% on VSS at 150 MHz | sign-off run, 103c433 |
| Power | (for the drop) | 52.6 mW at 150 MHz, 45.8 mW at 120 MHz on the workload | sign-off run, 103c433 |
| Routing, DRC, LVS | Metal1 to Metal5, no violation | routing, antenna, DRC (863 rules, density included) and LVS (22 of 22) pass; TopMetal2 beside wide lines (TM2.bR), which sign-off's DRC does not show: 0 markers | sign-off run; `make check-topmetal`, 103c433 |
| Die | at most 2,180 um square | 2,160 um square (4.67 mm2) | sign-off run, 103c433 |
| Output load | 10 pF on every output, with the bond pad's 0.101 pF | passes on the two-state pads; 10.35 pF on the three-state pads against 10 pF (open); `make check-loads` 60 of 60 with those two listed | sign-off run; own checks, 103c433; `runs/tristate_load.rst` |
| Bench | self-checking, mutants, coverage | 12 runs pass at 6.666 ns and at 8.333 ns, on RTL and netlist; mutants 28 of 30 (survivors 3 and 16, two others proved equivalent) and 20 of 20; lines 99.7%, branches 99.3% at 6.666 ns and 99.1% at 8.333 ns | sign-off run, 103c433; `doc/verification.rst` |
| Equivalence | final netlist equal to the RTL | equiv and rtl pass | sign-off run, 103c433 |
| Hand-off views | stand-alone, giving sign-off's slack at each grade | every endpoint of every mode at slow and fast within 0.0 ps of the grade's sign-off run (39 of 39) | `make check-views`, 103c433 |

## Open items and known weaknesses

- The three-state pads' load range, as above (`signoff/pending`), in both
  configurations.
- The sign-off command's DRC does not show TM2.bR, TopMetal2's space
  beside wide lines: the kit's deck holds the rule, but gave no marker on
  a test layout of two 10 um lines 4 um apart over 200 um (KLayout 0.30.8,
  flat, deep and tiling mode) nor on the layout of dd13a1b, where the own
  check finds two. `make check-topmetal`, an own check of `make signoff`,
  stands in for that one rule; no other recommended rule of the deck was
  probed in the same way. It takes lines of 5.0 um and wider as wide, as
  the kit's deck selects them.
- Two mutants survive the bench on the 2.0 sources, 3 and 16 of the three
  that survive releases 1.2 to 1.5; sign-off's own check proves the third
  (18) equivalent there. By reasoning neither can show at the pins within
  the specification. `make mutant-proofs` proves none of them at the chip
  (row `mutant_proofs` of `signoff/pending`; `doc/verification.rst`).
- No mutant of the draw fell in the new port-register logic of the output
  unit, so ten variants of it were made by hand and run in the bench
  (`doc/verification.rst`, section 8). Eight fail the bench. One, the end flag loaded while no beat is
  valid, is proved equal at the output unit (`make bpout-variant-proof`).
  The other, the ready copies reset to 1, survives: by reasoning it cannot
  show at the pins, but no proof was found (row `port_variant` of
  `signoff/pending`).
- The kit's model checks a scan flip-flop's scan data input whatever the
  scan enable, and the pixel clock's lockup latch runs freely against the
  core clock in the gate-level runs, so a run with delays can report a
  timing check there: the release 2.0 build did once (BIST at 8.333 ns,
  slow), this build in none of its runs.
- The 150 MHz grade closes with +0.014 ns of setup at slow, on the ready
  copies' path to the port registers (+0.078 ns on the layout of dd13a1b),
  and the `bp_ready` loop has +0.193 ns. The branch of delay cells is sized by the tree stage's
  estimate, which reads 0.1 to 0.15 ns more than the routed layout.
- The mend changes the RTL of the video input but not `ID` or the IDCODE
  version, so a die of this layout identifies as revision 2.0.
- `make check-loads` has no planted fault on an internal pin over its
  Liberty limit: the layout's timer ignores a load set on a net with
  parasitics, so that side rests on the count of pins matching the
  timer's.
- The error buffer's early clock stands at 1.213 ns against a window of
  1.00 to 1.30 ns, and the band buffers' offsets reach 0.413 ns against
  0.45 ns; on the release 2.0 layout routing moved them 0.05 to 0.13 ns
  above the tree stage's estimate.
- The layout's hold repair is kept off the nets from the `bp_ready` pad to
  its registers, because the timer with both corners loaded shows a hold
  miss there that neither corner alone does; their hold is left to
  sign-off's runs, one corner at a time (+1.276 ns at fast in the trial
  with the sign-off run's parasitics).
- The ready clock multiplexer's test-mode input and select arcs are cut in
  the layout's constraints. Test mode is timed in the repair pass with the
  shift mode's constraints and by sign-off.
- `runs/signoff.csv` was written by `signoff run --record` on the
  sign-off run's build, with the size, equivalence, placement, routing,
  power, IR, slack, constraint and parasitics checks only.
- The islands number 97 where the plan estimated 50 to 60, 8.0% of the
  placed standard cells by count, against the plan's 5%. The starting
  utilization stays within its tolerance.
- Either of the solver's two limits of 256 alone gives the specified
  target, because the quotient never exceeds 256. The RTL keeps both, as
  the field rule states them, and a mutant that removes one cannot be
  caught at the pins.
- The hold repair of the pins' paths into the boundary-scan capture stages
  still adds delay cells a pin, because `tck` reaches those stages about
  2 ns after its pad at slow while a tester input may change at the rising
  edge; a shallower `tck` tree to the ring was not tried.
- The BSDL is analysed as VHDL and read back by the project's own reader;
  no independent BSDL checker was run.
- The dither proofs hold the threshold offset for a whole trace and start
  the unit's unreset registers at 0; a change of offsets between frames
  rests on the first line of a frame taking no terms from the line above,
  which the RTL assertions check in the bench but no proof covers.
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
| `make ci` | the test command: the boundary-scan table and BSDL checks, the front sign-off checks (lock, design, bench, coverage, mutants, the planted faults) at 6.666 ns and at 8.333 ns, the formal proofs, synthesis, placement with spare cells and scan, layout gate, equivalence, early sign-off and the floorplan check |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final`, `gds` | the flow, stage by stage, built at 6.666 ns; each stage reruns when the content of its inputs changes, and `final` includes the repair rounds against the flow, shift and extest constraints |
| `make views` | hand-off views in `build/views`: GDS, LEF, netlist, SPEF per corner, Liberty per corner and grade, stand-alone SDC per mode and grade, scan chains and tester cycles |
| `make signoff` | a clean build to GDS and views, the full sign-off of the 150 MHz grade (`monsaraz150`), then of the 120 MHz grade (`monsaraz`), on the same build, and the own checks |
| `make own-checks` | equivalence, the floorplan check and its faults, TopMetal2 space beside wide lines (TM2.bR) with a planted pair, the clock check and its planted offset, pin loads against their limits with a planted pad over its tables, hold buffers, scan, BIST at both periods and board test runs untimed and with the layout's delays, four-state reset, and the views read back against each grade's sign-off run |
| `make timing-trial` | every endpoint's slack of a routed layout in the five modes at slow and fast, sorted by class, at `TRIAL_PERIOD` |
| `make front`, `front-120` | the front sign-off checks of each grade |
| `make bsr-check`, `bsdl-check`, `bsdl`, `board-test-sequence` | the ring's RTL and the interface table, and the BSDL, against the pad and cell table; the BSDL from the RTL; the board test sequence from the BSDL |
| `make pad-list`, `pictures`, `island-picture`, `power-sources` | the pad table, the layout pictures, the picture of the spare-cell islands and the sign-off feed points, each from the final layout |
| `make mutant-proofs` | equivalence proofs of the mutants that survive the bench |
| `make lane-proofs`, `lane-proofs-negative`, `bpout-proof`, `band-rdata-proof` | formal proofs of the dither lanes' error range and of the output and band units' surviving mutants, with the runs that must fail |

The scan, BIST and TAP sequences are in `tests/cases/`. The pad list is in
`doc/pad_list.rst`, the constraints for every mode in `constraints/`, and
the run records in `runs/`.
