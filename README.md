# Monsaraz-FSC

Monsaraz-FSC is a field-sequential color formatter for LCoS microdisplays,
built in IHP SG13G2 (chip `monsaraz`, 2,000 um square, 76 pads). It takes
RGB video of up to 960 x 540 pixels at 60 Hz on a 24-bit port with its own
pixel clock, splits each pixel into red, green, blue and white subfields
with a per-frame white gain, dithers each subfield to six bitplanes by
Floyd-Steinberg error diffusion, and sends the bitplanes line by line over a
16-bit port with a forwarded clock and a ready input. The core runs at
120 MHz, one pixel per cycle, with ten SRAM macros, full scan, a March C-
memory BIST and an IEEE 1149.1 TAP. The design is described in
`doc/specification.rst` (Monsaraz-FSC Specification), its pins and
registers in `doc/interface.rst`, and its unit boundaries in
`doc/microarchitecture.rst`.

![Routed layout](doc/layout.png)

**Status: not signed off.** The last full sign-off run ended SIGNOFF OPEN,
with 28 checks passed and one open: the two three-state output pads
(`spi_miso`, `tdo`) see 10.25 pF, the 10 pF board load and their own pin,
while the kit characterizes its three-state pads to 10 pF only. That item
and four misses of the project's own targets (cell count, utilization,
clock skew and insertion) are listed in `signoff/pending` with their
figures and causes. The RTL is frozen at commit 98b2289.

## Targets and results

The table gives each target of the specification against the measured
figure, with the run and commit that produced it. "Sign-off run 3" is
`signoff run signoff/monsaraz.toml --record` on the layout of commit a485854
(`runs/signoff_run3.rst`); its figures are in `runs/signoff.csv`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 120 MHz (8.333 ns) at slow, 1.08 V, 125 C, every mode | setup slack +0.94 ns in func, bist and tap, +0.79 ns in shift | sign-off run 3, a485854 |
| Hold | closed at the fast corner, every mode | hold slack +0.07 ns | sign-off run 3, a485854 |
| Port budgets, uncertainty, derates | as the locked limits | sdc, constrained and exceptions pass in all four modes | sign-off run 3, a485854 |
| Throughput | 1,000 pixels per 1,000 cycles | 1,000 | bench `test=workload`, sign-off run 3 |
| Memory BIST | one march under 20,000 core cycles | 5,274 cycles, all ten macros pass, also on the final netlist | bench `test=bist`; `make netlist-bist-sim`, a485854 |
| Scan chains | 8, longest at most 2% over the shortest | 8 chains of 1,018 to 1,021 (0.29%); shift simulation passes on the final netlist | `make scan-sim`, a485854 |
| Hold buffers | under 8% of cell area | 2.63% | `check_hold_buffers.tcl`, a485854 |
| Static IR drop | 1.6% per rail | 0.32% (3.9 mV) on VDD | sign-off run 3, a485854 |
| Power | (for the drop) | 49.6 mW on the workload | sign-off run 3, a485854 |
| Routing, DRC, LVS | Metal1 to Metal5, no violation | routing, antenna, DRC (density included) and LVS pass | sign-off run 3, a485854 |
| Die | 19 pads a side, seal ring and fill | 2,000 um square, core 1,449.6 x 1,447.7 um | sign-off run 3, a485854 |
| Keep-out | 300 x 300 um, southeast core corner, empty | no cell, macro or signal wire | `make floorplan-check`, a485854 |
| Placed slack before the tree | WNS no worse than -0.42 ns in func and bist | -0.24 ns | `runs/rtl_timing_w64.rst`, 98b2289 |
| Cell count | about 31,000 (estimate) | 25,265 standard cells at W = 64, the largest width (open) | synthesis, 98b2289 |
| Utilization | 52% starting | 67.2% after placement, 69.4% at sign-off (open) | `runs/rtl_timing_w64.rst`; sign-off run 3 |
| Clock skew, insertion | own limits 1.10 ns, 40% of the period | clk_core 1.117 ns and 3.556 ns at slow (open) | `check_clocks.tcl`, a485854 |
| Bench | self-checking, mutants, coverage | 10 runs pass on RTL and netlists; mutants 27/30 and 20/20; lines 99.7%, branches 99.1% | sign-off run 3, a485854 |
| Equivalence | final netlist equal to RTL | equiv and rtl pass | sign-off run 3, a485854 |

## Building

The project needs the `signoff` command, which is its sign-off, and the
synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, with the IHP SG13G2 kit under `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command: front sign-off checks (lock, design, bench, coverage, mutants), synthesis, placement with scan, layout gate, equivalence, early sign-off and the floorplan check |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final`, `gds` | the flow, stage by stage; each stage reruns when the content of its inputs changes |
| `make eco` | repair rounds on the routed database, then a new GDS |
| `make views` | hand-off views in `build/views`: GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode, scan chain definitions |
| `make own-checks` | the project's own checks: equivalence, floorplan, clock skew, hold buffers, scan shift, four-state reset and netlist BIST simulations |
| `make signoff` | a clean rebuild to GDS and views, the full sign-off run and the own checks |

The TAP sequences for scan and BIST are in `tests/cases/`, the pad list in
`doc/integration.rst`, the constraints for every mode in `constraints/`, and
the run records in `runs/`.
