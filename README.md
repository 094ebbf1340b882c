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

**Revision 1.5 is a metal-only ECO on release 1.4** (commit cd1cc5a). It
adds the status bit `LIMITED`, set by a gain-solver run that took a limit
field above 256 as 256, moves `ID` to 0x4D53_4603 and the IDCODE to
0x54D5_3001, and is made of release 1.4's spare cells and of new wires and
vias on Metal1 to Metal5 alone, so that its front-end masks are reused
(Monsaraz-FSC Specification, sections 8.5 to 8.7).

**Release 1.5 is commit 62bb7fa.** `make signoff` on a clean checkout of
it rebuilt release 1.4's final DEF byte for byte, made the ECO to GDS and
views, and ran the ECO's full sign-off and the own checks. It ended
`SIGNOFF OPEN monsaraz-eco (not signed off): 31 passed; open: electrical`,
with the frozen table and its four cell goals of 0 passing, equiv and rtl
passing with no exception on a functional register, DRC and LVS clean, the
mask comparison finding no front-end change, and every own check passing,
so make exited 0. The chip is not signed off. The one open check is still
the load range of the two three-state output pads (`spi_miso`, `tdo`),
10.35 pF against the 10 pF to which the kit characterizes every
three-state pad, listed in `signoff/pending`.
Under the release bars, `signoff run signoff/monsaraz_eco.toml --release`
on the same build reports
`SIGNOFF FAIL monsaraz-eco (not signed off): 31 passed; failed: electrical`
for the same item, since no item may be open there. The runs are recorded
in `runs/signoff_release_1_5.rst`,
with a picture of the change over the islands.

Revision 1.5 changes the following from release 1.4.

- `rtl/`, `tb/`, `model/` and `tests/cases/` stay those of release 1.4,
  whose RTL the lock holds. The change is `eco/rtl.patch` and
  `eco/tests.patch`, which make applies to a copy in `build/eco/source`.
  The bench's `saturation` run gains the part `limited`, and the 1.4
  register unit with no `LIMITED`, planted, fails it.
- `make signoff` rebuilds the release 1.4 layout from the sources and
  checks its final DEF byte for byte (sha256 cb607d39), then runs the ECO
  stage on it (`scripts/eco.mk`, `flow/eco_metal.tcl`,
  `scripts/eco_spares.py`). The stage picks a core-clock spare flip-flop
  beside the register unit and a reset leaf with room, compares the
  patched netlist with the release's with the new register paired with
  that spare, synthesizes the change of `eco/limited.v` onto the spare
  kinds alone, reusing two address decodes of the release netlist and two
  free `Q_N` outputs, maps 25 gates and the flip-flop onto the nearest
  free spares of five islands with no net past 8 loads, moves IDCODE bit
  28 to its tie-high cell, routes only the changed nets again and times
  all five modes with no repair round.
- The ECO's sign-off configuration, `signoff/monsaraz_eco.toml`, keeps
  the release 1.4 cells in their places, fill included, with its clock
  tree, ports, pins and outline, holds the cells added, removed, moved
  and resized to 0, and lets only Metal1 to Metal5 and Via1 to Via4
  change. equiv and rtl pair the used spare, under its own name, with the
  RTL's `limited`, with no entry.
- The own checks gain a mask comparison of the 1.4 and 1.5 GDS, layer by
  layer, and the floorplan check's items on the list of used spares, each
  seen to fail on a bad copy. The BSDL is at version 0101.

The following table compares release 1.4 and revision 1.5 (release run of 62bb7fa for 1.5, of cd1cc5a for 1.4).

| Figure | 1.4 | 1.5 |
|---|---|---|
| Cells added, removed, moved, resized | (base) | 0, 0, 0, 0 |
| Spare cells used | 0 of 1,746 | 26 in islands 30, 31, 32, 39 and 40: 8 NAND2, 8 NOR2, 3 INV, 3 AOI21, 3 OAI21, 1 flip-flop |
| Nets rerouted | (base) | 71 as sign-off counts them, against the goal of 76; the mapping changes the pins of 69 nets, and the router moved 3 neighbours |
| Longest ECO wire | | new net 248.6 um, setup +6.247 ns, hold +0.433 ns; a tapped net 446.4 um, +5.004 ns, +0.495 ns |
| Setup slack, func, bist, tap, extest (slow, typ, fast) | +1.010, +2.304, +2.876 ns | the same |
| Setup slack, shift | +1.185, +4.399, +6.066 ns | the same |
| Hold slack, every mode (slow, typ, fast) | +0.239, +0.134, +0.065 ns | the same |
| Static IR drop, VDD and VSS | 0.23% (2.72 mV), 0.25% (3.02 mV) | 0.23% (2.71 mV), 0.25% (3.01 mV) |
| Power on the workload | 45.8 mW | 45.6 mW |
| DRC, LVS | pass, 22 of 22 | pass, 22 of 22 |
| Masks | all | Metal1 to Metal5 and Via1 to Via4 remade; every front-end layer, its fill and TopMetal1, TopMetal2 with their vias reused |

## Targets and results

The table gives each target of the specification against the measured
figure. "Release run" is `make signoff` on a clean checkout of commit
62bb7fa (`runs/signoff_release_1_5.rst`), whose sign-off figures are in
`runs/signoff.csv` under `monsaraz-eco`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Metal-only change | no cell added, removed, moved or resized; front-end masks reused | frozen passes with base_layers, clock tree, ports, pins, pin order and outline; the four cell goals are 0; the mask comparison finds every front-end layer identical and remakes Metal1 to Metal5 and Via1 to Via4 | release run; `make mask-compare`, 62bb7fa |
| Core clock | 120 MHz (8.333 ns) at slow, 1.08 V, 125 C, every mode | setup slack +1.010 ns in func, bist, tap and extest, +1.185 ns in shift | release run, 62bb7fa |
| Hold | closed at the fast corner, every mode | hold slack +0.065 ns | release run, 62bb7fa |
| Port budgets, uncertainty, derates | as the locked limits | sdc, constrained and exceptions pass in all five modes | release run, 62bb7fa |
| Board test (`extest`) | every pin on `tck` at 40% in, 35% out | input setup +2.118 ns, hold +0.098 ns; output setup +5.811 ns | repair stage's port slack, 62bb7fa |
| `LIMITED` | set by a run that took a field above 256 as 256, never by fields at or below 256, write 1 to clear, core reset only | bench part `limited` passes; the 1.4 register unit, planted, fails it | release run (bench, faults), 62bb7fa |
| Gain range | g within 0 to 256 for every setting | bench part `gain_range` passes; the release 1.2 solver, planted, fails it | release run (bench, faults), 62bb7fa |
| `ID`, IDCODE | 0x4D53_4603; 0x54D5_3001, version from the revision-tie group | read by the bench, the scan, BIST and board test runs on the ECO netlist; the floorplan check reads version 0x5 from the wired ties | release run; own checks, 62bb7fa |
| Spare cells | free spares of the plan's mix within reach of the change | 26 used in 5 islands, every tapped net at 8 loads or fewer, every unused input still tied; 97 islands, 1,746 cells in all | `make floorplan-check-eco`, 62bb7fa |
| Throughput | 1,000 pixels per 1,000 cycles | 1,000 | bench `test=workload`, release run |
| Memory BIST | one march under 20,000 core cycles | 5,274 cycles from start request to done (bench); each macro's injected fault flagged alone on the ECO netlist | release run; `make netlist-bist-sim`, 62bb7fa |
| Boundary scan | 55 cells, EXTEST and SAMPLE/PRELOAD | bench runs `sample` and `extest` pass; the board test from the BSDL of version 0101 passes on the ECO netlist, untimed and at slow and fast | release run; `make board-test-sim`, `board-test-sim-sdf`, 62bb7fa |
| Scan chains | 8, longest at most 2% over the shortest | those of release 1.4: 8 chains of 564 to 566 (0.35%); the scan test (1,707 tester cycles) passes on the ECO netlist, untimed and with slow and fast delays | `make scan-sim`, `scan-sim-sdf`, 62bb7fa |
| Cell count | the count at the chosen width, at most 34,000 | 17,234 as sign-off counts the patched copy's synthesis; 23,802 placed cells, as in release 1.4 | release run, 62bb7fa |
| Hold buffers | under 8% of cell area | 2.96% (1,028 cells) | `check_hold_buffers.tcl`, 62bb7fa |
| Clock skew, insertion | own limits: 1.10 ns, 40% of the period | clk_core 0.899 ns and 2.781 ns at slow; tck 0.238 ns and 2.945 ns | `check_clocks.tcl`, 62bb7fa |
| Static IR drop | 1.6% per rail, fed at the 8 core supply pads | 0.23% on VDD (2.71 mV), 0.25% on VSS (3.01 mV) | release run, 62bb7fa |
| Power | (for the drop) | 45.6 mW on the workload | release run, 62bb7fa |
| Routing, DRC, LVS | Metal1 to Metal5, no violation | routing, antenna, DRC (density included) and LVS pass | release run, 62bb7fa |
| Die | 19 pads a side with bond pads, seal ring outside, at most 2,180 um square | 2,160 um square (4.67 mm2), core 1,449.6 x 1,447.7 um | release run, 62bb7fa |
| Keep-out | 300 x 300 um, southeast core corner, empty | no cell, macro or signal wire, no island | `make floorplan-check-eco`, 62bb7fa |
| Output load | 10 pF on every output, with the bond pad's 0.101 pF | passes on the two-state pads; 10.35 pF on the three-state pads against 10 pF (open) | release run, 62bb7fa; `runs/tristate_load.rst` |
| Bench | self-checking, mutants, coverage | 12 runs pass on RTL and netlists; mutants 28/30 (survivors 3 and 16) and 20/20; lines 99.7%, branches 99.1% | release run, 62bb7fa; `doc/verification.rst` |
| Equivalence | ECO netlist equal to the patched RTL, no exception on a functional register | equiv and rtl pass, the used spare paired with `limited` under its own name, no entry | release run, 62bb7fa |
| Hand-off views | stand-alone, giving sign-off's slack | every endpoint of every mode within 20 ps of sign-off in all five modes at slow and fast | `make check-views` on the ECO views, 62bb7fa |

## Open items and known weaknesses

- The three-state pads' load range, as above (`signoff/pending`).
- Two mutants survive the bench on the patched copy, 3 and 16 of the
  three that survive releases 1.2 to 1.4; sign-off's own check proves the
  third (18) equivalent there. By reasoning neither can show at the pins
  within the specification. The output unit's one is proved at its unit
  under the band buffers' slot protocol taken from their RTL, but `make
  mutant-proofs` proves none of them at the chip (row `mutant_proofs` of
  `signoff/pending`; `doc/verification.rst`).
- The change of `eco/limited.v`, written over the release netlist's
  signals, is the ECO's own statement of the patch. Sign-off's equiv and
  rtl prove the ECO netlist equal to the patched copy and its RTL; the
  cone comparison before mapping only lists the ends that differ.
- The longest new ECO wire is 248.6 um, beyond the 200 um reach that the
  plan assumed for an ECO wire, with 6.2 ns of setup slack left.
- The router moved three nets that the change does not touch. The goal of
  76 rerouted nets allows a tenth more than the 69 whose pins change; a
  flow that holds every other wire was not tried.
- The bench cannot reach inside the design, so the cycle after the limit
  cycle is found from the pins, by a search on the write time against
  `GAIN`.
- `runs/signoff.csv` was written by `signoff run --record` on a
  development build whose ECO DEF is identical to the release build's.
- The islands number 97 where the plan estimated 50 to 60: the pair
  channels, the strips beside the column gap and the core edges need
  islands of their own to keep every row point within the bound. They are
  8.0% of the placed standard cells by count and 5.5% by area, against
  the plan's 5% and 3%. The starting utilization stays within its
  tolerance.
- Away from macros and the core edge, a point of the core has at least
  three islands within 200 um; beside a macro or the edge some standard
  cells have only one.
- Either of the solver's two limits of 256 alone gives the specified
  target, because the quotient never exceeds 256. The RTL keeps both, as
  the field rule states them, and a mutant that removes one cannot be
  caught at the pins.
- The hold repair of the pins' paths into the boundary-scan capture stages
  still adds 5 delay cells a pin, because `tck` reaches those stages about
  2.8 ns after its pad at slow while a tester input may change at the
  rising edge; a shallower `tck` tree to the ring was not tried.
- The cone comparison stops where only one of a clock gate's enable and
  test pins differs, since the equivalence checker's report names both
  alike.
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
| `make ci` | the test command: the boundary-scan table and BSDL checks, the front sign-off checks (lock, design, bench, coverage, mutants, the planted faults) of release 1.4's sources and of the revision 1.5 patched copy, the formal proofs, synthesis, placement with spare cells and scan, layout gate, equivalence, early sign-off and the floorplan check |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final`, `gds` | the flow, stage by stage; each stage reruns when the content of its inputs changes, and `final` includes the repair rounds against the flow, shift and extest constraints |
| `make views` | hand-off views in `build/views`: GDS, LEF, Liberty per corner, netlist, SPEF per corner, stand-alone SDC per mode, scan chains and tester cycles |
| `make signoff` | a clean rebuild of release 1.4 checked byte for byte, the revision 1.5 ECO on it to GDS and views, its full sign-off run and the own checks of the ECO layout |
| `make eco-source`, `eco-synth`, `eco-cones`, `eco-map`, `eco-layout`, `eco-views`, `eco-own-checks`, `eco-front` | the metal-only ECO: the patched copy in `build/eco/source`, its synthesis, the changed cones with the paired spare, the spare mapping, the ECO layout, its GDS and views, its front sign-off checks, and the project's own checks on it (the stage's fault runs, the floorplan check of the used spares and its fault runs, the mask comparison and its fault runs, clock skew and insertion, hold buffers, scan, BIST and board test simulations untimed and with the layout's delays, four-state reset, and the views read back against sign-off) |
| `make eco-faults`, `mask-compare`, `mask-compare-fault`, `floorplan-check-eco`, `floorplan-check-eco-faults`, `eco-island-picture` | the ECO stage's checks on bad inputs, the mask comparison with release 1.4 and its fault runs, the floorplan check of the used spares and its fault runs, and the picture of the change |
| `make bsr-check`, `bsdl-check`, `board-test-sequence` | the ring's RTL and the interface table, and the BSDL, against the pad and cell table; the board test sequence from the BSDL |
| `make pad-list`, `pictures`, `island-picture`, `power-sources` | the pad table, the layout pictures, the picture of the spare-cell islands and the sign-off feed points, each from the final layout |
| `make mutant-proofs` | equivalence proofs of the mutants that survive the bench |
| `make lane-proofs`, `lane-proofs-negative`, `bpout-proof`, `band-rdata-proof` | formal proofs of the dither lanes' error range and of the output and band units' surviving mutants, with the runs that must fail |

The scan, BIST and TAP sequences are in `tests/cases/`. The pad list is in
`doc/pad_list.rst`, the constraints for every mode in `constraints/`, and
the run records in `runs/`.
