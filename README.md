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

**Release 1.0 is commit 25ce3bf.** `make signoff` on a clean checkout of
that commit ended `SIGNOFF OPEN monsaraz (not signed off): 29 passed; open:
electrical`, and every own check passed. The chip is not signed off. The one
open check is the load range of the two three-state output pads
(`spi_miso`, `tdo`), which see 10.25 pF, the 10 pF board load and their own
pin, while the kit characterizes every three-state and bidirectional pad to
10 pF. Three attempts with other pads of the kit stayed over (best
10.17 pF), so the item stays in `signoff/pending`, and the integration notes
state the load that those pins are characterized for. Under the release
bars, `signoff run signoff/monsaraz.toml --release` reports
`SIGNOFF FAIL monsaraz (not signed off): 29 passed; failed: electrical` for
the same item, since no item may be open there. The RTL was frozen again at
commit 5995167, when the corner-turn width went from 64 to 16 for the
utilization target; later commits change layout, test and documents only.
Commits after 25ce3bf add run records, documents and the project's own
pending rows, and merge repeated code of the gate-level test scripts (the
scan and BIST runs pass as before on the release layout); they build the
same chip.

## Targets and results

The table gives each target of the specification against the measured
figure. "Release run" is `make signoff` on a clean checkout of commit
25ce3bf (`runs/signoff_release.rst`), whose sign-off figures are in
`runs/signoff.csv`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 120 MHz (8.333 ns) at slow, 1.08 V, 125 C, every mode | setup slack +0.871 ns in func, bist and tap, +1.631 ns in shift | release run, 25ce3bf |
| Hold | closed at the fast corner, every mode | hold slack +0.076 ns | release run, 25ce3bf |
| Port budgets, uncertainty, derates | as the locked limits | sdc, constrained and exceptions pass in all four modes | release run, 25ce3bf |
| Throughput | 1,000 pixels per 1,000 cycles | 1,000 | bench `test=workload`, release run |
| Memory BIST | one march under 20,000 core cycles | 5,274 cycles from start request to done (bench); march of 5,127 cycles on the final netlist, each macro's injected fault flagged alone | release run; `make netlist-bist-sim`, 25ce3bf |
| Scan chains | 8, longest at most 2% over the shortest | 8 chains of 546 to 550 (0.73%); the scan test sequence passes on the final netlist, untimed and with slow and fast delays | `make scan-sim`, `scan-sim-sdf`, 25ce3bf |
| Starting utilization | 52% (cells and macros, placed, before the tree) | 51.8% at W = 16 (57.0% at W = 32); 52.6% at the end | `make floorplan-check`, 25ce3bf; `runs/xpose_width_utilization.rst` |
| Cell count | the count at the chosen width (estimate of 31,000 replaced) | 16,840 standard cells after synthesis at W = 16 (16,900 as sign-off counts) | synthesis, 25ce3bf |
| Hold buffers | under 8% of cell area | 3.33% | `check_hold_buffers.tcl`, 25ce3bf |
| Clock skew, insertion | own limits: 1.10 ns, 40% of the period | clk_core 0.591 ns and 2.679 ns at slow | `check_clocks.tcl`, 25ce3bf |
| Static IR drop | 1.6% per rail, fed at the 8 core supply pads | 0.22% on VDD (2.65 mV), 0.24% on VSS (2.92 mV) | release run, 25ce3bf |
| Power | (for the drop) | 43.8 mW on the workload | release run, 25ce3bf |
| Routing, DRC, LVS | Metal1 to Metal5, no violation | routing, antenna, DRC (density included) and LVS pass | release run, 25ce3bf |
| Die | 19 pads a side with bond pads, seal ring outside, at most 2,180 um square | 2,160 um square (4.67 mm2), core 1,449.6 x 1,447.7 um | release run, 25ce3bf |
| Keep-out | 300 x 300 um, southeast core corner, empty | no cell, macro or signal wire | `make floorplan-check`, 25ce3bf |
| Output load | 10 pF on every output | passes on the two-state pads; 10.25 pF on the three-state pads against 10 pF (open) | release run, 25ce3bf; `runs/tristate_load.rst` |
| Bench | self-checking, mutants, coverage | 10 runs pass on RTL and netlists; mutants 27/30 (3 survivors, none proved equal) and 20/20; lines 99.7%, branches 98.9% | release run, 25ce3bf; `doc/verification.rst` |
| Equivalence | final netlist equal to RTL | equiv and rtl pass; own check on the placed netlist passes | release run, 25ce3bf |
| Hand-off views | stand-alone, giving sign-off's slack | every endpoint within 20 ps of sign-off in all modes at slow and fast | `make check-views`, 25ce3bf |

## Open items and known weaknesses

- The three-state pads' load range, as above (`signoff/pending`).
- Three mutants survive the bench. By reasoning none of them can show at
  the pins within the specification, but the equivalence checker proves
  none of them, so `make mutant-proofs` fails (`doc/verification.rst`;
  row `mutant_proofs` of `signoff/pending`).
- The dither lane's q = 0 branch and its adder have no function in
  operation. Their removal could not be proved equal at the pins, since the
  checker takes the error buffer as a black box, so they stay in the RTL
  (row `dead_logic` of `signoff/pending`).
- There is no boundary-scan register; the TAP serves memory test and
  identification. The IDCODE manufacturer field is unassigned (0x000).
- The keep-out for the process monitor is empty; the monitor is not part of
  this design.

## Building

The project needs the `signoff` command, which is its sign-off, and the
synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, with the IHP SG13G2 kit under `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command: front sign-off checks (lock, design, bench, coverage, mutants), synthesis, placement with scan, layout gate, equivalence, early sign-off and the floorplan check |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final`, `gds` | the flow, stage by stage; each stage reruns when the content of its inputs changes, and `final` includes the repair rounds against the flow and shift constraints |
| `make views` | hand-off views in `build/views`: GDS, LEF, Liberty per corner, netlist, SPEF per corner, stand-alone SDC per mode, scan chains and tester cycles |
| `make own-checks` | the project's own checks: equivalence, floorplan, clock skew and insertion, hold buffers, scan and BIST simulations (untimed and with the layout's delays), four-state reset, and the views read back against sign-off |
| `make signoff` | a clean rebuild to GDS and views, the full sign-off run and the own checks |
| `make pad-list`, `pictures`, `power-sources` | the pad table, the layout pictures and the sign-off feed points, each from the final layout |
| `make mutant-proofs` | equivalence proofs of the mutants that survive the bench |

The scan and BIST sequences are in `tests/cases/`, the pad list in
`doc/pad_list.rst`, the constraints for every mode in `constraints/`, and
the run records in `runs/`.
