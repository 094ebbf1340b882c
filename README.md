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

**Release 1.3 is commit 883164b.** It removes the one undefined register
state of release 1.2, a white gain above 256 when both `GAIN_MIN` and
`GAIN_MAX` are above 256, and marks the revision in `ID` (0x4D53_4602) and
the IDCODE (0x34D5_3001, version 0x3). It is built as an ECO on the routed
database of release 1.2 (Monsaraz-FSC Specification, section 8). The
release 1.2 sources (`rtl/`, `tb/`, `model/`, `tests/cases/`) and flow stay
as they were, so that `make final` still builds the release 1.2 database
byte for byte (`5_final.def` sha256 04de5e0d). The change is a pair of
patches in `eco/`, which make applies to a copy in the build folder, and a
scripted ECO stage (`flow/eco_function.tcl`) copies the next-state cones of
the 11 changed register bits into that database, removes the gates left
driving nothing, places the new cells in free sites with every other cell
locked, repairs only the changed nets and routes them again. The ECO has its
own sign-off configuration, `signoff/monsaraz_eco.toml`, with the locked
limits, the release's five modes, a frozen table that starts at the release
1.2 DEF and the ECO's targets.

`make signoff` on a clean checkout of 883164b rebuilt release 1.2,
applied the ECO and ended
`SIGNOFF OPEN monsaraz-eco (not signed off): 31 passed; open: electrical`,
with frozen, equiv, rtl, goals and faults passing. Every own check passed
on the ECO layout, and make exited 0. The chip is not signed off. The one
open check is still the load range of the two three-state output pads
(`spi_miso`, `tdo`), 10.35 pF against the 10 pF to which the kit
characterizes every three-state pad, listed in `signoff/pending`.
Under the release bars, `signoff run signoff/monsaraz_eco.toml --release`
on the same build reports
`SIGNOFF FAIL monsaraz-eco (not signed off): 31 passed; failed: electrical`
for the same item, since no item may be open there. The runs are recorded in
`runs/signoff_release_1_3.rst`.

Revision 1.3 changes the following from release 1.2 (commit f0f0dd3, which
still builds its own layout from its own checkout).

- The solver takes each gain field above 256 as 256 before it compares the
  two, so the gain stays within 0 to 256, and (300, 280) gives 256. The
  fields keep their 9 bits and read back as written.
- `ID` reads 0x4D53_4602, its low byte being the register set's revision,
  and the IDCODE carries version 0x3. The BSDL (`doc/monsaraz.bsd`), the
  board test sequence and the scan and BIST TAP sequences of the hand-off
  follow, and `make bsdl-check` now reads the patched TAP.
- The ECO added 184 cells, removed 107, moved and resized none, and
  rerouted 437 nets, within the specification's targets of 215, 185, 0 and
  1,008. No register was added, so the scan chains and their 1,638 tester
  cycles are those of release 1.2. Setup and hold slack are those of
  release 1.2 in every mode and corner.
- The bench's `saturation` run gains the part `gain_range`, which sets
  both fields above 256 in four pairs at `SMOOTH` 0 and 2. The ECO
  configuration plants the release 1.2 solver, which fails it, and CI runs
  the ECO configuration's front checks on the patched copy.
- The floorplan check now also judges a routed layout, which the ECO's own
  checks need.

Commits after 883164b add the run record and this text, bring the
integration and verification notes to the release, reword the mutant row
of `signoff/pending`, open the ECO's later steps with one procedure of
`flow/eco_function.tcl`, and end the ECO with the release's repair stage
run with no round, in place of a copy of its extraction and port-slack
loop. The ECO stage then writes the same final DEF (sha256 3dc20d16) and
netlist. None changes what synthesis, the release 1.2 flow or the
sign-off configuration reads.

## Targets and results

The table gives each target of the specification against the measured
figure. "Release run" is `make signoff` on a clean checkout of commit
883164b (`runs/signoff_release_1_3.rst`), which signs off the ECO layout of
revision 1.3 with `signoff/monsaraz_eco.toml`. Its sign-off figures are in
`runs/signoff.csv` under `monsaraz-eco`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 120 MHz (8.333 ns) at slow, 1.08 V, 125 C, every mode | setup slack +0.852 ns in func, bist, tap and extest, +1.072 ns in shift | release run, 883164b |
| Hold | closed at the fast corner, every mode | hold slack +0.076 ns | release run, 883164b |
| Port budgets, uncertainty, derates | as the locked limits | sdc, constrained and exceptions pass in all five modes | release run, 883164b |
| Board test (`extest`) | every pin on `tck` at 40% in, 35% out | input setup +2.125 ns, hold +0.450 ns; output setup +6.013 ns | ECO stage's port slack, 883164b |
| Gain range (revision 1.3) | g within 0 to 256 for every setting | bench part `gain_range` passes; the release 1.2 solver, planted, fails it | release run (bench, faults), 883164b |
| ECO, start cells | none moved or resized, no register added | 0 moved, 0 resized, 4,459 registers | release run (frozen, goals), 883164b |
| ECO, changes | at most 215 cells added, 185 removed, 1,008 nets rerouted | 184 added, 107 removed, 437 rerouted | release run (frozen, goals), 883164b |
| Throughput | 1,000 pixels per 1,000 cycles | 1,000 | bench `test=workload`, release run |
| Memory BIST | one march under 20,000 core cycles | 5,274 cycles from start request to done (bench); march of 5,127 cycles on the final netlist, each macro's injected fault flagged alone | release run; `make netlist-bist-sim`, 883164b |
| Boundary scan | 55 cells, EXTEST and SAMPLE/PRELOAD | bench runs `sample` and `extest` pass; the board test from the BSDL of version 0x3 passes on the final netlist, untimed and at slow and fast | release run; `make board-test-sim`, `board-test-sim-sdf`, 883164b |
| Scan chains | 8, longest at most 2% over the shortest | 8 chains of 540 to 543 (0.56%); the scan test sequence (1,638 tester cycles) passes on the final netlist, untimed and with slow and fast delays | `make scan-sim`, `scan-sim-sdf`, 883164b |
| Starting utilization | 52% (cells and macros, placed, before the tree) | 52.0% at W = 16 in release 1.2; 53.3% at the end of the ECO | `make floorplan-check`, f0f0dd3 and 883164b |
| Cell count | the count at the chosen width, at most 34,000 | 17,175 standard cells after synthesis of revision 1.3 (17,235 as sign-off counts) | synthesis, 883164b |
| Hold buffers | under 8% of cell area | 4.10% | `check_hold_buffers.tcl`, 883164b |
| Clock skew, insertion | own limits: 1.10 ns, 40% of the period | clk_core 0.685 ns and 2.552 ns at slow; tck 0.235 ns and 2.770 ns over 127 sinks | `check_clocks.tcl`, 883164b |
| Static IR drop | 1.6% per rail, fed at the 8 core supply pads | 0.23% on VDD (2.81 mV), 0.23% on VSS | release run, 883164b |
| Power | (for the drop) | 44.0 mW on the workload | release run, 883164b |
| Routing, DRC, LVS | Metal1 to Metal5, no violation | routing, antenna, DRC (density included) and LVS pass | release run, 883164b |
| Die | 19 pads a side with bond pads, seal ring outside, at most 2,180 um square | 2,160 um square (4.67 mm2), core 1,449.6 x 1,447.7 um | release run, 883164b |
| Keep-out | 300 x 300 um, southeast core corner, empty | no cell, macro or signal wire; no new cell of the ECO | `make floorplan-check` on the ECO layout, 883164b |
| Output load | 10 pF on every output, with the bond pad's 0.101 pF | passes on the two-state pads; 10.35 pF on the three-state pads against 10 pF (open) | release run, 883164b; `runs/tristate_load.rst` |
| Bench | self-checking, mutants, coverage | 12 runs pass on RTL and netlists of the patched copy; mutants 27/30 (survivors 3, 16 and 18) and 20/20; lines 99.7%, branches 99.1% | release run, 883164b; `doc/verification.rst` |
| Equivalence | final netlist equal to RTL | equiv (against the patched netlist) and rtl (against the patched RTL) pass | release run, 883164b |
| Hand-off views | stand-alone, giving sign-off's slack | every endpoint within 20 ps of sign-off in all five modes at slow and fast | `make check-views` on the ECO views, 883164b |

## Open items and known weaknesses

- The three-state pads' load range, as above (`signoff/pending`).
- Three mutants survive the bench in the draw on the patched copy, the
  same as in release 1.2's development runs. By reasoning none can show at
  the pins within the specification. The output unit's one is proved at its
  unit under the band buffers' slot protocol taken from their RTL, and the
  band unit's one at the band unit with no assumption on its inputs, but
  `make mutant-proofs` proves none of them at the chip (row `mutant_proofs`
  of `signoff/pending`; `doc/verification.rst`).
- The ECO copies each changed register's whole cone from the patched
  netlist, so gates that the old cones share with unchanged registers are
  built twice: the ECO adds 184 cells where the cones differ by about 30
  gates.
- Either of the solver's two limits of 256 alone gives the specified
  target, because the quotient never exceeds 256. The RTL keeps both, as
  the field rule states them, and a mutant that removes one cannot be
  caught at the pins.
- The extest repair pass of release 1.2 meets the inputs' hold on the `tck`
  tree with 299 delay cells, about twice the delay that the slow corner
  lacked. The hold-buffer share stays at 4.10%.
- The BSDL is analysed as VHDL and read back by the project's own reader;
  no independent BSDL checker was run. The board test sequence takes the
  chip's reset levels and idle pins from its generator, not from the BSDL.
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
| `make ci` | the test command: the boundary-scan table and BSDL checks, the ECO configuration's front sign-off checks on the patched copy (lock, design, bench, coverage, mutants, the planted fault), the formal proofs, synthesis, placement with scan, layout gate, equivalence, early sign-off and the floorplan check |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final`, `gds` | the flow, stage by stage; each stage reruns when the content of its inputs changes, and `final` includes the repair rounds against the flow, shift and extest constraints |
| `make views` | hand-off views of release 1.2 in `build/views` (those of revision 1.3, from `make eco-views`, are in `build/eco/views`): GDS, LEF, Liberty per corner, netlist, SPEF per corner, stand-alone SDC per mode, scan chains and tester cycles |
| `make own-checks` | the project's own checks: equivalence, floorplan, clock skew and insertion, hold buffers, scan, BIST and board test simulations (untimed and with the layout's delays), four-state reset, and the views read back against sign-off |
| `make signoff` | a clean rebuild of release 1.2 with its DEF checked byte for byte, the ECO of revision 1.3 to GDS and views, its full sign-off run and the own checks on the ECO layout |
| `make eco-source`, `eco-synth`, `eco-cones`, `eco-layout`, `eco-views`, `eco-own-checks` | revision 1.3: the patched copy in `build/eco/source`, its synthesis, the changed cones, the ECO stage on the release 1.2 database, its GDS and views, and the own checks on it |
| `make bsr-check`, `bsdl-check`, `board-test-sequence` | the ring's RTL and the interface table, and the BSDL, against the pad and cell table; the board test sequence from the BSDL |
| `make pad-list`, `pictures`, `power-sources` | the pad table, the layout pictures and the sign-off feed points, each from the final layout |
| `make mutant-proofs` | equivalence proofs of the mutants that survive the bench |
| `make lane-proofs`, `lane-proofs-negative`, `bpout-proof`, `band-rdata-proof` | formal proofs of the dither lanes' error range and of the output and band units' surviving mutants, with the runs that must fail |

The scan, BIST and TAP sequences of release 1.2 are in `tests/cases/`, and
those of revision 1.3 in `build/eco/source/tests/cases/` after
`make eco-source`. The pad list is in
`doc/pad_list.rst`, the constraints for every mode in `constraints/`, and
the run records in `runs/`.
