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
carries two grades, both signed off in full on the same sources, final
DEF and GDS: 150 MHz (`clk_core` 6.666 ns, the output clock 75 MHz and the
BIST at speed under the TAP) against its own locked limits, and 120 MHz
(8.333 ns), which holds the requirements' own targets, against the
release limits (Monsaraz-FSC Specification, section 10). Release 1.5, the
metal-only ECO on release 1.4, builds from its own commit, 62bb7fa.

**Release 2.0 is commit 2cd2052.** `make signoff` on a clean checkout
of it built the layout at 6.666 ns, its GDS and views, and ran the full
sign-off of both grades on that one build, then the own checks (118 min):

```
SIGNOFF OPEN monsaraz150 (not signed off): 30 passed; open: electrical; not applicable: frozen, rebuilt, levels
SIGNOFF OPEN monsaraz (not signed off): 30 passed; open: electrical; not applicable: frozen, rebuilt, levels
```

The 150 MHz grade meets setup with +0.187 ns and hold with +0.038 ns, and
DRC (863 rules) and LVS pass. The chip is not signed off: the one open
item in both is still the load range of the two three-state output pads
(`spi_miso`, `tdo`), 10.35 pF against the 10 pF to which the kit
characterizes every three-state pad, listed in `signoff/pending`.
Under the release bars, `signoff run --release` of each configuration on
the same build reports
`SIGNOFF FAIL monsaraz150 (not signed off): 30 passed; failed: electrical`
and `SIGNOFF FAIL monsaraz (not signed off): 30 passed; failed: electrical`
for the same item, since no item may be open there.
Two own checks failed in that run, so make exited 2. The floorplan check's
scan-out trace stopped short of delay cells that the shift hold repair had
added; it was fixed in commit 3e3b8b7, which changes no design file, and
passes 46 of 46 on the release build. The BIST run with slow delays at
8.333 ns reports one timing check on a scan flip-flop's scan data input,
from the pixel clock's lockup latch, while scan is off; it stays listed as
a miss. The runs are recorded in `runs/signoff_release_2_0.rst` and the
trial in `runs/timing_trial_150.rst`. The commits after 2cd2052 change
records, documents, the README, the tools README, the floorplan check, the
output unit's formal harness and, in d4ec7e3, the layout scripts' hold
repair, which was folded into one procedure with the same commands; a
clean layout build of d4ec7e3 gives the release's final DEF byte for byte
(sha256 a0e45185). The design and its constraints are those of 2cd2052.

Revision 2.0 changes the following from release 1.5 (figures from the
release run of 2cd2052).

- The sources hold revision 1.5, and `tb/` equals the locked bench. The
  constraints take the core period as the mode variable `CORE_PERIOD`,
  with the crossing bounds at 0.96 of it. `signoff/monsaraz150.toml` and
  `signoff/monsaraz.toml`, each with its own design description
  (`design150.json`, `design.json`), sign off the two grades, and `make
  signoff` runs both in full, one after the other, with the own checks.
- A trial timed the release 1.5 layout at 6.666 ns in all five modes
  before any change (`runs/timing_trial_150.rst`): 84 failing endpoints
  at slow setup in seven classes, worst `bp_ready` at -1.743 ns and the
  error buffer's read at -0.657 ns. The four logic classes closed with
  synthesis and layout aimed at 6.666 ns, with no RTL change.
- The error buffer's clock pins hang on the tree 1.27 ns ahead of its
  read-data registers at slow, the FIFO's read port 0.73 ns, the band
  buffers 0.24 to 0.44 ns.
- `bp_ready` stays registered on the `clk_half` edge that ends the
  answered `bp_clk` period. Its eight register copies take a branch of
  delay cells (2.28 ns at slow, 0.98 ns at fast) behind a ready clock
  multiplexer that test mode bypasses, each copy selects a kit
  multiplexer ahead of at most three port registers, and the port
  registers are clocked one delay cell (0.28 ns) later.
- The clock tree's own limits are insertion at most 40% of the period
  and skew among registers at most 0.6 ns, and the clock check has an
  item per SRAM offset and for the ready branch, seen to fail on a
  planted offset below its target. The BIST gate-level runs run at both
  periods, and the hand-off SDC and Liberty are written per grade.

The following table compares release 1.5 and release 2.0 (release run of 62bb7fa for 1.5; release run of 2cd2052 for 2.0, both grades on one layout).

| Figure | 1.5 (120 MHz) | 2.0 at 150 MHz | 2.0 at 120 MHz |
|---|---|---|---|
| Core period | 8.333 ns | 6.666 ns | 8.333 ns |
| Setup slack, func, bist, tap, extest (slow, typ, fast) | +1.010, +2.304, +2.876 ns | +0.187, +1.274, +1.861 ns | +1.021, +2.107, +2.695 ns |
| Setup slack, shift (slow, typ, fast) | +1.185, +4.399, +6.066 ns | +2.669, +4.757, +5.656 ns | +2.669, +4.757, +5.910 ns |
| Hold slack, func, bist, tap, extest (slow, typ, fast) | +0.239, +0.134, +0.065 ns | +0.182, +0.099, +0.052 ns | the same |
| Hold slack, shift (slow, typ, fast) | +0.239, +0.134, +0.065 ns | +0.143, +0.064, +0.038 ns | the same |
| `bp_ready` setup (slow), hold (fast) | +1.591 ns, +2.244 ns | +0.233 ns, +1.270 ns | +3.567 ns, +1.270 ns |
| `bp_data`, `bp_valid` output setup (slow), hold (fast) | | +0.737 ns, +2.947 ns | +3.238 ns, +3.781 ns |
| Error buffer early clock at slow (fast) | 0.21 ns (0.08 ns) | 1.268 ns (0.523 ns) | the same layout |
| clk_core insertion at slow, skew among registers | 2.781 ns, 0.631 ns | 2.440 ns, 0.445 ns | the same layout |
| Hold buffers | 2.96% of cell area | 2.72% (1,045 cells) | the same layout |
| Standard cells in the final DEF, cell area | 23,864, 499,787 um2 | 24,462, 503,342 um2 | the same layout |
| Power on the workload | 45.6 mW | 52.2 mW | 45.4 mW |
| Static IR drop, VDD and VSS | 0.23%, 0.25% | 0.29%, 0.28% | 0.24%, 0.23% |
| DRC, LVS | pass, 22 of 22 | pass (863 rules), 22 of 22 | the same GDS |
| IDCODE | 0x54D5_3001 | 0x64D5_3001 | 0x64D5_3001 |

## Targets and results

The table gives each target of the specification against the measured
figure. "Release run" is `make signoff` on a clean checkout of commit
2cd2052 (`runs/signoff_release_2_0.rst`), whose sign-off figures are in
`runs/signoff.csv` under `monsaraz150` and `monsaraz`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, 150 MHz grade | 6.666 ns at slow, 1.08 V, 125 C, every mode | setup slack +0.187 ns in func, bist, tap and extest, +2.669 ns in shift | release run (`monsaraz150`), 2cd2052 |
| Core clock, 120 MHz grade | 8.333 ns, every mode | setup slack +1.021 ns in func, bist, tap and extest, +2.669 ns in shift | release run (`monsaraz`), 2cd2052 |
| Hold | closed at the fast corner, every mode, both grades | +0.038 ns (shift), +0.052 ns (func, bist, tap, extest) | release run, 2cd2052 |
| Port budgets, uncertainty, derates | as the locked limits of each grade | sdc, constrained and exceptions pass in all five modes in both configurations | release run, 2cd2052 |
| `bp_ready` | taken on the `clk_half` edge that ends the answered period, hold at fast 0.3 ns or more | setup +0.233 ns and hold +1.270 ns at 150 MHz; +3.567 ns and +1.270 ns at 120 MHz; the bench's `ready` runs pass at both periods | release run, 2cd2052 |
| Error buffer clock | about 1.1 ns early at slow against its read-data registers | 1.268 ns, read +0.312 ns, inputs +0.239 ns, read-data hold at fast +1.70 ns | `make check-clocks`, trial, 2cd2052 |
| Clock insertion, skew | own limits: 40% of the period (2.67 ns), 0.6 ns among registers at slow | 2.440 ns, 0.445 ns; every SRAM offset and the ready branch inside their windows (46 of 46) | `make check-clocks`, 2cd2052 |
| `LIMITED`, gain range | as revision 1.5 | bench parts `limited` and `gain_range` pass at both periods; the 1.4 register unit and the 1.2 solver, planted, fail them | release run (bench, faults), 2cd2052 |
| `ID`, IDCODE | 0x4D53_4603; 0x64D5_3001, version 0110 from the revision-tie group | read by the bench at both periods and by the scan, BIST and board test runs on the final netlist; the floorplan check reads version 0x6 from the wired ties | release run; own checks, 2cd2052 |
| Throughput | 1,000 pixels per 1,000 cycles | 1,000 | bench `test=workload`, both grades |
| Memory BIST | one march under 20,000 core cycles, at speed under the TAP | 5,333 cycles from start request to done in the bench at 6.666 ns, 5,274 at 8.333 ns; the march takes 5,127 cycles on the final netlist at both periods, and each macro's injected fault is flagged alone; with delays, 7 of 8 runs pass and the good die at 8.333 ns and slow reports one timing check on a scan input while scan is off (listed miss) | release run; `make netlist-bist-sim`, `netlist-bist-sim-sdf`, 2cd2052 |
| Boundary scan | 55 cells, EXTEST and SAMPLE/PRELOAD | bench runs `sample` and `extest` pass; the board test from the BSDL of version 0110 passes on the final netlist, untimed and at slow and fast | release run; `make board-test-sim`, `board-test-sim-sdf`, 2cd2052 |
| Scan chains | 8, longest at most 2% over the shortest | 8 chains of 567 to 568 (0.18%); the scan test (1,713 tester cycles) passes on the final netlist, untimed and with slow and fast delays | `make scan-sim`, `scan-sim-sdf`, 2cd2052 |
| Cell count | the count at the chosen width, at most 34,000 | 17,364 as sign-off counts synthesis; 24,462 standard cells in the final DEF | release run, 2cd2052 |
| Hold buffers | under 8% of cell area | 2.72% (1,045 cells) | `make check-hold`, 2cd2052 |
| Static IR drop | 1.6% per rail | 0.29% on VDD, 0.28% on VSS at 150 MHz | release run, 2cd2052 |
| Power | (for the drop) | 52.2 mW at 150 MHz, 45.4 mW at 120 MHz on the workload | release run, 2cd2052 |
| Routing, DRC, LVS | Metal1 to Metal5, no violation | routing, antenna, DRC (863 rules, density included) and LVS (22 of 22) pass | release run, 2cd2052 |
| Die | at most 2,180 um square | 2,160 um square (4.67 mm2) | release run, 2cd2052 |
| Output load | 10 pF on every output, with the bond pad's 0.101 pF | passes on the two-state pads; 10.35 pF on the three-state pads against 10 pF (open) | release run, 2cd2052; `runs/tristate_load.rst` |
| Bench | self-checking, mutants, coverage | 12 runs pass at 6.666 ns and at 8.333 ns, on RTL and netlist; mutants 28 of 30 (survivors 3 and 16, 18 and 19 proved equivalent) and 20 of 20; lines 99.7%, branches 99.3% | release run, 2cd2052; `doc/verification.rst` |
| Equivalence | final netlist equal to the RTL | equiv and rtl pass | release run, 2cd2052 |
| Hand-off views | stand-alone, giving sign-off's slack at each grade | every endpoint of every mode at slow and fast within 0.0 ps of the grade's sign-off run (39 of 39) | `make check-views`, 2cd2052 |

## Open items and known weaknesses

- The three-state pads' load range, as above (`signoff/pending`), in both
  configurations.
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
- The BIST run with slow delays at 8.333 ns fails on one timing check of
  an unselected scan input, from the pixel clock's lockup latch (row
  `bist_sim_sdf` of `signoff/pending`).
- The 150 MHz grade closes with +0.187 ns of setup at slow, on the ready
  copies' path to the port registers, and the `bp_ready` loop has
  +0.233 ns. The branch of delay cells is sized by the tree stage's
  estimate, which reads 0.1 to 0.15 ns more than the routed layout.
- The error buffer's early clock stands at 1.268 ns against a window of
  1.00 to 1.30 ns, and the band buffers' offsets reach 0.444 ns against
  0.45 ns: routing moves them 0.05 to 0.13 ns above the tree stage's
  estimate.
- The layout's hold repair is kept off the nets from the `bp_ready` pad to
  its registers, because the timer with both corners loaded shows a hold
  miss there that neither corner alone does; their hold is left to
  sign-off's runs, one corner at a time (+1.270 ns at fast).
- The ready clock multiplexer's test-mode input and select arcs are cut in
  the layout's constraints. Test mode is timed in the repair pass with the
  shift mode's constraints and by sign-off.
- `runs/signoff.csv` was written by `signoff run --record` on a
  development build of the same layout, without the decks, mutants and
  faults.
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
| `make own-checks` | equivalence, the floorplan check and its faults, the clock check and its planted offset, pin loads against their limits with a planted pad over its tables, hold buffers, scan, BIST at both periods and board test runs untimed and with the layout's delays, four-state reset, and the views read back against each grade's sign-off run |
| `make timing-trial` | every endpoint's slack of a routed layout in the five modes at slow and fast, sorted by class, at `TRIAL_PERIOD` |
| `make front`, `front-120` | the front sign-off checks of each grade |
| `make bsr-check`, `bsdl-check`, `bsdl`, `board-test-sequence` | the ring's RTL and the interface table, and the BSDL, against the pad and cell table; the BSDL from the RTL; the board test sequence from the BSDL |
| `make pad-list`, `pictures`, `island-picture`, `power-sources` | the pad table, the layout pictures, the picture of the spare-cell islands and the sign-off feed points, each from the final layout |
| `make mutant-proofs` | equivalence proofs of the mutants that survive the bench |
| `make lane-proofs`, `lane-proofs-negative`, `bpout-proof`, `band-rdata-proof` | formal proofs of the dither lanes' error range and of the output and band units' surviving mutants, with the runs that must fail |

The scan, BIST and TAP sequences are in `tests/cases/`. The pad list is in
`doc/pad_list.rst`, the constraints for every mode in `constraints/`, and
the run records in `runs/`.
