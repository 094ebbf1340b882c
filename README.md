# Monsaraz-FSC

Monsaraz-FSC is a field-sequential color formatter for LCoS microdisplays,
built in IHP SG13G2 (chip `monsaraz`, 2,160 um square, 76 wire-bonded
pads). It takes RGB video of up to 960 x 540 pixels at 60 Hz on a 24-bit
port with its own pixel clock, splits each pixel into red, green, blue and
white subfields with a per-frame white gain, dithers each subfield to six
bitplanes by Floyd-Steinberg error diffusion, and sends the bitplanes line
by line over a 16-bit port with a forwarded clock and a ready input. The
core runs at 120 MHz, one pixel per cycle, with ten SRAM macros, full scan
in eight chains, a March C- memory BIST and an IEEE 1149.1 TAP. The design
is described in `doc/specification.rst` (Monsaraz-FSC Specification), its
pins and registers in `doc/interface.rst`, its layout in
`doc/floorplan.rst`, and its use on a board and on a tester in
`doc/integration.rst` (Monsaraz-FSC Integration Notes).

![Routed layout](doc/layout.png)

**Release 1.1 is commit fc47d72.** `make signoff` on a clean checkout of
that commit ended `SIGNOFF OPEN monsaraz (not signed off): 29 passed; open: electrical`, and every own check passed. The chip is not
signed off. The one open check is again the load range of the two
three-state output pads (`spi_miso`, `tdo`), which sign-off reads at
10.25 pF, the 10 pF board load and their own pin, while the kit
characterizes every three-state and bidirectional pad to 10 pF (10.35 pF
with the bond pad). Three attempts with other pads of the kit stayed over,
so the item stays in `signoff/pending`. Under the release bars,
`signoff run signoff/monsaraz.toml --release` on the same build reports
`SIGNOFF FAIL monsaraz (not signed off): 29 passed; failed: electrical` for the same item, since no item may be open there. The run
is recorded in `runs/signoff_release_1_1.rst`. RTL freeze is declared again
at commit 05b9d45, which ends the two RTL changes made after the freeze for
this release: the dither lanes at 2652a47 and their assertions at 05b9d45.

Release 1.1 changes the following from release 1.0 (commit 25ce3bf, which
still builds the same layout from its own checkout).

- The dither lanes no longer build the lower limit of q (the `z_full[13]`
  branch, the `z_low` adder and the `sum_low` registers). Every stored error
  is at least minus the threshold offset, so that limit never acted and its
  cells served no function (Monsaraz-FSC Specification, section 4.4). Its
  removal is proved in two parts with the open formal tools, since the
  equivalence checker takes the error buffer's read data as any word
  (`make lane-proofs`, and `make lane-proofs-negative`, which must fail with
  the range widened by one). The scan chains lost those registers and were
  balanced again. This was an RTL change after freeze.
- Assertions in the RTL check in every bench run that each error term
  entering a lane is at least -t and 0 where the specification makes it 0.
  The sign-off rules keep the bench itself from reaching inside the design.
  Synthesis keeps no cell of them.
- The bond pad's own 0.101 pF, derived from its drawn Metal2 plate, is the
  one model of the pads' load in the flow. The flow's extraction had put
  1.64 pF of bond-pad metal on every pad net, so the repair stage showed a
  -1.16 ns miss that sign-off never saw. The repair stage now extracts as
  sign-off does, ends on its own criterion, and its port slack agrees with
  sign-off's within 28 ps (`runs/pad_load.rst`). Sign-off leaves the bond
  pad out, so `make check-port-load` times every output with it, and a
  `tool:` row in `signoff/pending` says so.
- The chip's LEF puts every pin on its bond pad, and each Liberty model names
  the exceptions it cannot carry and how those paths are timed.
- The output unit's surviving mutant is proved at its unit under the band
  buffers' slot protocol (`make bpout-proof`).

Commits after fc47d72 add the run records and this text, and write repeated
code of the proofs, the own checks and the extraction settings once. They
build the same chip: the final DEF (sha256 c4d91ea7) and the views were
rebuilt unchanged, the clock, port-load and floorplan checks print the same
results, and the dither proofs pass as before.

## Targets and results

The table gives each target of the specification against the measured
figure. "Release run" is `make signoff` on a clean checkout of commit
fc47d72 (`runs/signoff_release_1_1.rst`), whose sign-off figures are in
`runs/signoff.csv`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 120 MHz (8.333 ns) at slow, 1.08 V, 125 C, every mode | setup slack +0.990 ns in func, bist and tap, +1.209 ns in shift | release run, fc47d72 |
| Hold | closed at the fast corner, every mode | hold slack +0.074 ns | release run, fc47d72 |
| Port budgets, uncertainty, derates | as the locked limits | sdc, constrained and exceptions pass in all four modes | release run, fc47d72 |
| Throughput | 1,000 pixels per 1,000 cycles | 1,000 | bench `test=workload`, release run |
| Memory BIST | one march under 20,000 core cycles | 5,274 cycles from start request to done (bench); march of 5,127 cycles on the final netlist, each macro's injected fault flagged alone | release run; `make netlist-bist-sim`, fc47d72 |
| Scan chains | 8, longest at most 2% over the shortest | 8 chains of 540 to 542 (0.37%); the scan test sequence (1,635 tester cycles) passes on the final netlist, untimed and with slow and fast delays | `make scan-sim`, `scan-sim-sdf`, fc47d72 |
| Starting utilization | 52% (cells and macros, placed, before the tree) | 51.5% at W = 16; 52.8% at the end | `make floorplan-check`, fc47d72 |
| Cell count | the count at the chosen width, at most 34,000 | 16,582 standard cells after synthesis at W = 16 (16,642 as sign-off counts) | synthesis, fc47d72 |
| Hold buffers | under 8% of cell area | 3.74% | `check_hold_buffers.tcl`, fc47d72 |
| Clock skew, insertion | own limits: 1.10 ns, 40% of the period | clk_core 0.612 ns and 2.649 ns at slow | `check_clocks.tcl`, fc47d72 |
| Static IR drop | 1.6% per rail, fed at the 8 core supply pads | 0.22% on VDD (2.65 mV), 0.29% on VSS (3.44 mV) | release run, fc47d72 |
| Power | (for the drop) | 43.9 mW on the workload | release run, fc47d72 |
| Routing, DRC, LVS | Metal1 to Metal5, no violation | routing, antenna, DRC (density included) and LVS pass | release run, fc47d72 |
| Die | 19 pads a side with bond pads, seal ring outside, at most 2,180 um square | 2,160 um square (4.67 mm2), core 1,449.6 x 1,447.7 um | release run, fc47d72 |
| Keep-out | 300 x 300 um, southeast core corner, empty | no cell, macro or signal wire | `make floorplan-check`, fc47d72 |
| Output load | 10 pF on every output | passes on the two-state pads, also with the bond pad's 0.101 pF; 10.25 pF on the three-state pads against 10 pF (open; 10.35 pF with the bond pad) | release run; `make check-port-load`, fc47d72; `runs/tristate_load.rst` |
| Bench | self-checking, mutants, coverage | 10 runs pass on RTL and netlists, with the dither-term assertions; mutants 28/30 (2 survivors, one proved at its unit) and 20/20; lines 99.7%, branches 98.9% | release run, fc47d72; `doc/verification.rst` |
| Equivalence | final netlist equal to RTL | equiv and rtl pass; own check on the placed netlist passes | release run, fc47d72 |
| Hand-off views | stand-alone, giving sign-off's slack | every endpoint within 20 ps of sign-off in all modes at slow and fast; LEF pins on the bond pads | `make check-views`, fc47d72 |

## Open items and known weaknesses

- The three-state pads' load range, as above (`signoff/pending`).
- Sign-off's extraction leaves the bond pads out, so its port timing lacks
  their 0.101 pF. `make check-port-load` stands in for it (row
  `bond_pad_load` of `signoff/pending`, a `tool:` row).
- Two mutants survive the bench. By reasoning neither can show at the pins
  within the specification. The output unit's one is proved at its unit,
  under the band buffers' slot protocol taken from their RTL, but
  `make mutant-proofs` proves neither at the chip (row `mutant_proofs` of
  `signoff/pending`; `doc/verification.rst`).
- The dither proofs hold the threshold offset for a whole trace and start
  the unit's unreset registers at 0; a change of offsets between frames
  rests on the first line of a frame taking no terms from the line above,
  which the RTL assertions check in the bench but no proof covers.
- The router's timer removes less clock reconvergence pessimism than
  sign-off's at the bitplane clock multiplexer (27 ps at `bp_data[1]`).
- The first global route may leave one track over on at most three gcell
  edges, as on the error buffer's pin edge in this layout; the detailed
  router then reports no violation.
- There is no boundary-scan register; the TAP serves memory test and
  identification. The IDCODE manufacturer field is unassigned (0x000).
- The keep-out for the process monitor is empty; the monitor is not part of
  this design.

## Building

The project needs the `signoff` command, which is its sign-off, and the
synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD, KLayout, and Yosys with SymbiYosys and Yices
for the formal proofs, with the IHP SG13G2 kit under `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command: front sign-off checks (lock, design, bench, coverage, mutants), the formal proofs, synthesis, placement with scan, layout gate, equivalence, early sign-off and the floorplan check |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final`, `gds` | the flow, stage by stage; each stage reruns when the content of its inputs changes, and `final` includes the repair rounds against the flow and shift constraints |
| `make views` | hand-off views in `build/views`: GDS, LEF, Liberty per corner, netlist, SPEF per corner, stand-alone SDC per mode, scan chains and tester cycles |
| `make own-checks` | the project's own checks: equivalence, floorplan, clock skew and insertion, hold buffers, port load with the bond pads, scan and BIST simulations (untimed and with the layout's delays), four-state reset, and the views read back against sign-off |
| `make signoff` | a clean rebuild to GDS and views, the full sign-off run and the own checks |
| `make pad-list`, `pictures`, `power-sources` | the pad table, the layout pictures and the sign-off feed points, each from the final layout |
| `make mutant-proofs` | equivalence proofs of the mutants that survive the bench |
| `make lane-proofs`, `lane-proofs-negative`, `bpout-proof` | formal proofs of the dither lanes' error range and of the output unit's surviving mutant, with the runs that must fail |
| `make check-port-load` | every output timed with the bond pad's load added (also part of `own-checks`) |

The scan and BIST sequences are in `tests/cases/`, the pad list in
`doc/pad_list.rst`, the constraints for every mode in `constraints/`, and
the run records in `runs/`.
