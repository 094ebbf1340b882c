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

**Release 1.4 is commit cd1cc5a.** It is the next full-mask revision:
the function of release 1.3 built from the sources, with spare-cell islands
spread over the core, so that the revision after it can be made in metal
alone, and an IDCODE version set by a revision-tie group (Monsaraz-FSC
Specification, sections 8.4 and 9).

`make signoff` on a clean checkout of cd1cc5a built the chip to GDS and
views, and ran the full sign-off and the own checks. It ended
`SIGNOFF OPEN monsaraz (not signed off): 30 passed; open: electrical`,
with equiv and rtl passing with no exception on a functional register, DRC
and LVS clean, and every own check passing, so make exited 0. The chip is
not signed off. The one open check is still the load range of the two
three-state output pads (`spi_miso`, `tdo`), 10.35 pF against the 10 pF to
which the kit characterizes every three-state pad, listed in
`signoff/pending`.
Under the release bars, `signoff run signoff/monsaraz.toml --release`
on the same build reports
`SIGNOFF FAIL monsaraz (not signed off): 30 passed; failed: electrical`
for the same item, since no item may be open there. The runs are recorded in
`runs/signoff_release_1_4.rst`, with a picture of the islands.

Revision 1.4 changes the following from release 1.3 (commit 883164b, whose
own checkout still builds its ECO layout byte for byte, sha256 3dc20d16).

- `rtl/`, `tb/`, `model/` and `tests/cases/` hold revision 1.3's function:
  the gain target limited to 256, `ID` 0x4D53_4602. The 1.3 patches, its
  ECO configuration and the 1.2 rebuild check have left the default build.
  The ECO stage and its cone comparison (`scripts/eco.mk`, `make eco-*`
  with `ECO_PATCHES` and `ECO_CONFIG`) stay as the tools for a later
  revision; the cone comparison now runs in the equivalence checker
  (`tools/README.rst`).
- The IDCODE is 0x44D5_3001, version 0x4. Its four version bits come from
  `rtl/tap_revision.sv`: a tie-high and a tie-low cell per bit, side by
  side beside the TAP, of which only one is wired, so that a metal change
  moves one connection to change a bit. The BSDL (version 0100), the board
  test and the scan and BIST TAP sequences read it.
- 97 islands of spare cells (two NAND2, NOR2, inverters, buffers and scan
  flip-flops, an AOI21, OAI21, multiplexer and XOR2, and four tie cells
  each), 1,746 cells, on a staggered 150 um grid and wherever a standard
  cell or a row point would otherwise lie more than 150 um from one, the
  pair channels included. The flow places them by query after the first
  global placement (`flow/spares.tcl`), fixes them and keeps them out of
  repair. Their flip-flops run on the ungated core or pixel clock and sit
  in the scan chains. A probe on release 1.3's database showed that
  sign-off's equiv and rtl checks accept such cells with no entry, so the
  flow adds them and no RTL wrapper holds them.
- The floorplan check judges the islands: their count and mix, the largest
  distance from any standard cell (142.1 um against 150 um), none in the
  keep-out, halos, column gap or edge margin, every input tied within its
  island, every spare flip-flop in a chain, each spare clock traced to its
  pad through buffers and inverters only, and the version that the
  revision-tie group wires. `make floorplan-check-faults` shows each new
  item failing on a bad copy of the layout.
- The repair stage's hold repair pads only the ends that miss their
  margin. Release 1.2's extest pass had kept padding ends that already
  passed, about twice the delay that the pins' paths into the
  boundary-scan cells lacked; it now adds 160 cells, 5 a pin, and the hold
  buffers fall from 4.10% to 2.96% of the cell area.

## Targets and results

The table gives each target of the specification against the measured
figure. "Release run" is `make signoff` on a clean checkout of commit
cd1cc5a (`runs/signoff_release_1_4.rst`), whose sign-off figures are in
`runs/signoff.csv` under `monsaraz`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 120 MHz (8.333 ns) at slow, 1.08 V, 125 C, every mode | setup slack +1.010 ns in func, bist, tap and extest, +1.185 ns in shift | release run, cd1cc5a |
| Hold | closed at the fast corner, every mode | hold slack +0.065 ns | release run, cd1cc5a |
| Port budgets, uncertainty, derates | as the locked limits | sdc, constrained and exceptions pass in all five modes | release run, cd1cc5a |
| Board test (`extest`) | every pin on `tck` at 40% in, 35% out | input setup +2.123 ns, hold +0.098 ns; output setup +5.811 ns | repair stage's port slack, cd1cc5a |
| Gain range | g within 0 to 256 for every setting | bench part `gain_range` passes; the release 1.2 solver, planted, fails it | release run (bench, faults), cd1cc5a |
| IDCODE | 0x44D5_3001, version from the revision-tie group | read by the bench, the scan, BIST and board test runs on the final netlist; the floorplan check reads version 0x4 from the wired ties | release run; own checks, cd1cc5a |
| Spare cells | islands of the plan's mix, no standard cell more than 150 um from one | 97 islands, 1,746 cells (26,400 um2); furthest cell 142.1 um; 194 flip-flops, all in chains, 188 on the core and 6 on the pixel clock | `make floorplan-check-final`, cd1cc5a |
| Throughput | 1,000 pixels per 1,000 cycles | 1,000 | bench `test=workload`, release run |
| Memory BIST | one march under 20,000 core cycles | 5,274 cycles from start request to done (bench); each macro's injected fault flagged alone on the final netlist | release run; `make netlist-bist-sim`, cd1cc5a |
| Boundary scan | 55 cells, EXTEST and SAMPLE/PRELOAD | bench runs `sample` and `extest` pass; the board test from the BSDL of version 0100 passes on the final netlist, untimed and at slow and fast | release run; `make board-test-sim`, `board-test-sim-sdf`, cd1cc5a |
| Scan chains | 8, longest at most 2% over the shortest | 8 chains of 564 to 566 (0.35%); the scan test sequence (1,707 tester cycles) passes on the final netlist, untimed and with slow and fast delays | `make scan-sim`, `scan-sim-sdf`, cd1cc5a |
| Starting utilization | 52% within 3 points, spare cells included | 53.3% (54.4% at the end) | `make floorplan-check`, cd1cc5a |
| Cell count | the count at the chosen width, at most 34,000 | 17,148 standard cells after synthesis (17,208 as sign-off counts) | synthesis, cd1cc5a |
| Hold buffers | under 8% of cell area | 2.96% (1,028 cells) | `check_hold_buffers.tcl`, cd1cc5a |
| Clock skew, insertion | own limits: 1.10 ns, 40% of the period | clk_core 0.899 ns and 2.781 ns at slow over 4,282 sinks; tck 0.238 ns and 2.945 ns over 127 sinks | `check_clocks.tcl`, cd1cc5a |
| Static IR drop | 1.6% per rail, fed at the 8 core supply pads | 0.23% on VDD (2.72 mV), 0.25% on VSS (3.02 mV) | release run, cd1cc5a |
| Power | (for the drop) | 45.8 mW on the workload | release run, cd1cc5a |
| Routing, DRC, LVS | Metal1 to Metal5, no violation | routing, antenna, DRC (density included) and LVS pass | release run, cd1cc5a |
| Die | 19 pads a side with bond pads, seal ring outside, at most 2,180 um square | 2,160 um square (4.67 mm2), core 1,449.6 x 1,447.7 um | release run, cd1cc5a |
| Keep-out | 300 x 300 um, southeast core corner, empty | no cell, macro or signal wire, no island | `make floorplan-check-final`, cd1cc5a |
| Output load | 10 pF on every output, with the bond pad's 0.101 pF | passes on the two-state pads; 10.35 pF on the three-state pads against 10 pF (open) | release run, cd1cc5a; `runs/tristate_load.rst` |
| Bench | self-checking, mutants, coverage | 12 runs pass on RTL and netlists; mutants 27/30 (survivors 3, 16 and 18) and 20/20; lines 99.7%, branches 99.1% | release run, cd1cc5a; `doc/verification.rst` |
| Equivalence | final netlist equal to RTL, no exception on a functional register | equiv and rtl pass with the spare cells and no entry for them | release run, cd1cc5a |
| Hand-off views | stand-alone, giving sign-off's slack | every endpoint of every mode within 20 ps of sign-off in all five modes at slow and fast | `make check-views`, cd1cc5a |

## Open items and known weaknesses

- The three-state pads' load range, as above (`signoff/pending`).
- Three mutants survive the bench, the same as in releases 1.2 and 1.3. By
  reasoning none can show at the pins within the specification. The output
  unit's one is proved at its unit under the band buffers' slot protocol
  taken from their RTL, and the band unit's one at the band unit with no
  assumption on its inputs, but `make mutant-proofs` proves none of them at
  the chip (row `mutant_proofs` of `signoff/pending`; `doc/verification.rst`).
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
- The ECO stage, kept for a later revision, copies whole cones, and its
  cone comparison stops where only one of a clock gate's enable and test
  pins differs, since the equivalence checker's report names both alike.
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
| `make ci` | the test command: the boundary-scan table and BSDL checks, the front sign-off checks (lock, design, bench, coverage, mutants, the planted fault), the formal proofs, synthesis, placement with spare cells and scan, layout gate, equivalence, early sign-off and the floorplan check |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final`, `gds` | the flow, stage by stage; each stage reruns when the content of its inputs changes, and `final` includes the repair rounds against the flow, shift and extest constraints |
| `make views` | hand-off views in `build/views`: GDS, LEF, Liberty per corner, netlist, SPEF per corner, stand-alone SDC per mode, scan chains and tester cycles |
| `make own-checks` | the project's own checks: equivalence, floorplan with the spare cells and their fault runs, clock skew and insertion, hold buffers, scan, BIST and board test simulations (untimed and with the layout's delays), four-state reset, and the views read back against sign-off |
| `make signoff` | a clean build to GDS and views, the full sign-off run and the own checks |
| `make eco-source`, `eco-synth`, `eco-cones`, `eco-layout`, `eco-views`, `eco-own-checks` with `ECO_PATCHES` and `ECO_CONFIG` | a functional ECO on the final database: the patched copy in `build/eco/source`, its synthesis, the changed cones, the ECO stage, its GDS and views, and the own checks on it |
| `make bsr-check`, `bsdl-check`, `board-test-sequence` | the ring's RTL and the interface table, and the BSDL, against the pad and cell table; the board test sequence from the BSDL |
| `make pad-list`, `pictures`, `island-picture`, `power-sources` | the pad table, the layout pictures, the picture of the spare-cell islands and the sign-off feed points, each from the final layout |
| `make mutant-proofs` | equivalence proofs of the mutants that survive the bench |
| `make lane-proofs`, `lane-proofs-negative`, `bpout-proof`, `band-rdata-proof` | formal proofs of the dither lanes' error range and of the output and band units' surviving mutants, with the runs that must fail |

The scan, BIST and TAP sequences are in `tests/cases/`. The pad list is in
`doc/pad_list.rst`, the constraints for every mode in `constraints/`, and
the run records in `runs/`.
