#!/usr/bin/env python3
# ============================================================================
# xprop_sim.py : no unknown control output after reset
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

from scan_shift_sim import CheckError, bench_lines, model_list, read_instances, simulate

CORE_PERIOD_NS = 8.333
PIXEL_PERIOD_NS = 26.936
TCK_PERIOD_NS = 100.0

RESET_CYCLES = 24

# Checks start this many core cycles into reset, once the asynchronous
# assertion has reached every register
RESET_SETTLE = 4

SIGNALS = [
    ("bp_valid", "bp_valid"),
    ("bp_clk", "bp_clk"),
    ("spi_miso_en", "dut.pad_spi_miso.c2p_en"),
    ("tdo_en", "dut.pad_tdo.c2p_en"),
]


def write_bench(work, run_cycles):
    declarations = "\n".join(f"  int x_reset_{name} = 0;\n  int x_run_{name} = 0;\n"
                             f"  real first_x_{name} = -1.0;" for name, _ in SIGNALS)
    samples = "\n".join(
        f"      if ($isunknown({path})) begin\n"
        f"        if (in_reset) x_reset_{name}++; else x_run_{name}++;\n"
        f"        if (first_x_{name} < 0.0) first_x_{name} = $realtime;\n"
        f"      end" for name, path in SIGNALS)
    reports = "\n".join(
        f'    $display("xprop-sim: signal {name} samples %0d x_reset %0d x_run %0d first %0.3f",'
        f" samples, x_reset_{name}, x_run_{name}, first_x_{name});" for name, _ in SIGNALS)

    bench = f"""`timescale 1ns/1ps

module xprop_tb;

  localparam real CORE_HALF  = {CORE_PERIOD_NS / 2:.4f};
  localparam real PIXEL_HALF = {PIXEL_PERIOD_NS / 2:.4f};
  localparam real TCK_HALF   = {TCK_PERIOD_NS / 2:.1f};

  logic        clk_core = 1'b0;
  logic        vid_clk  = 1'b0;
  logic        tck      = 1'b0;
  logic        rst_n    = 1'b0;
  logic        trst_n   = 1'b0;
  wire  [15:0] bp_data;
  wire         bp_clk;
  wire         bp_valid;
  wire         spi_miso;
  wire         tdo;

  wire         clk_core_w = clk_core;
  wire         vid_clk_w  = vid_clk;
  wire         tck_w      = tck;
  wire         rst_n_w    = rst_n;
  wire         trst_n_w   = trst_n;
  wire  [23:0] vid_data_w = 24'd0;
  wire         low_w      = 1'b0;
  wire         high_w     = 1'b1;

  always #(CORE_HALF) clk_core = ~clk_core;
  always #(PIXEL_HALF) vid_clk = ~vid_clk;
  always #(TCK_HALF) tck = ~tck;

  monsaraz dut (
    .vid_clk   (vid_clk_w),
    .vid_de    (low_w),
    .vid_hsync (low_w),
    .vid_vsync (low_w),
    .vid_data  (vid_data_w),
    .bp_clk    (bp_clk),
    .bp_valid  (bp_valid),
    .bp_data   (bp_data),
    .bp_ready  (high_w),
    .spi_sck   (low_w),
    .spi_cs_n  (high_w),
    .spi_mosi  (low_w),
    .spi_miso  (spi_miso),
    .tck       (tck_w),
    .tms       (high_w),
    .tdi       (low_w),
    .tdo       (tdo),
    .trst_n    (trst_n_w),
    .clk_core  (clk_core_w),
    .rst_n     (rst_n_w),
    .test_mode (low_w),
    .scan_en   (low_w)
  );

  // ==========================================================================
  // Samples on both core clock edges
  // ==========================================================================

  bit checking = 1'b0;
  bit in_reset = 1'b1;
  int samples = 0;
  int data_samples = 0;
  int x_data = 0;
  real first_x_data = -1.0;
{declarations}

  always @(clk_core) begin
    if (checking) begin
      #(CORE_HALF / 2.0);
      samples++;
{samples}
      if (bp_valid === 1'b1) begin
        data_samples++;
        if ($isunknown(bp_data)) begin
          x_data++;
          if (first_x_data < 0.0) first_x_data = $realtime;
        end
      end
    end
  end

  initial begin
    #({RESET_SETTLE} * 2.0 * CORE_HALF);
    checking = 1'b1;
    #({RESET_CYCLES - RESET_SETTLE} * 2.0 * CORE_HALF + 1.0);
    rst_n  = 1'b1;
    trst_n = 1'b1;
    in_reset = 1'b0;
    #({run_cycles} * 2.0 * CORE_HALF);
    checking = 1'b0;
    #(2.0 * CORE_HALF);
{reports}
    $display("xprop-sim: data samples %0d x %0d first %0.3f", data_samples, x_data, first_x_data);
    $display("xprop-sim: end");
    $finish;
  end

endmodule
"""
    path = work / "xprop_tb.sv"
    path.write_text(bench)
    return path


def main():
    parser = argparse.ArgumentParser(description="Runs a netlist from an unknown start through "
                                     "reset and checks that no control output is unknown.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell, pad and SRAM models")
    parser.add_argument("--simulator", required=True,
                        help="command with {files} and {top} in place of the file list and top")
    parser.add_argument("--work", required=True)
    parser.add_argument("--cycles", type=int, default=400, help="core cycles after reset")
    parser.add_argument("--timeout", type=int, default=900, help="seconds")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    try:
        instances = read_instances(args.netlist)
        for pad in ("pad_spi_miso", "pad_tdo"):
            if pad not in instances:
                raise CheckError(f"{args.netlist} has no {pad}")
        bench = write_bench(work, args.cycles)
        sources = model_list(args.models) + [args.netlist, str(bench)]
        output = simulate(args.simulator, sources, "xprop_tb", work, args.timeout, "xprop_sim.log")
        own, problems = bench_lines(output, "xprop-sim:")
    except CheckError as failure:
        print(f"xprop-sim: FAIL: {failure}")
        return 1

    signal_line = re.compile(r"^signal (\w+) samples (\d+) x_reset (\d+) x_run (\d+) "
                             r"first (-?[0-9.]+)$")
    data_line = re.compile(r"^data samples (\d+) x (\d+) first (-?[0-9.]+)$")
    results = {}
    data = None
    ended = False
    notes = []
    for line in own:
        match = signal_line.match(line)
        if match:
            results[match.group(1)] = (int(match.group(2)), int(match.group(3)),
                                       int(match.group(4)), float(match.group(5)))
            continue
        match = data_line.match(line)
        if match:
            data = (int(match.group(1)), int(match.group(2)), float(match.group(3)))
            continue
        if line == "end":
            ended = True
            continue
        notes.append(line)

    print(f"xprop-sim: netlist {args.netlist}")
    print(f"xprop-sim: reset for {RESET_CYCLES} core cycles, checked from cycle {RESET_SETTLE}, "
          f"then {args.cycles} cycles with idle inputs")
    print(f"{'output':<12} {'samples':>7} {'X in reset':>10} {'X after':>8}  result")
    reasons = []
    for name, _ in SIGNALS:
        result = results.get(name)
        if result is None:
            print(f"{name:<12} {'-':>7} {'-':>10} {'-':>8}  FAIL (no result)")
            reasons.append(f"no result for {name}")
            continue
        samples, x_reset, x_run, first = result
        passed = samples > 0 and x_reset == 0 and x_run == 0
        verdict = "pass" if passed else "FAIL"
        if first >= 0.0:
            verdict += f" (first X at {first:.1f} ns)"
        print(f"{name:<12} {samples:>7} {x_reset:>10} {x_run:>8}  {verdict}")
        if not passed:
            reasons.append(f"{name} unknown")
    if data is None:
        reasons.append("no result for bp_data")
    else:
        print(f"xprop-sim: bp_data sampled in {data[0]} cycles with bp_valid high, {data[1]} unknown")
        if data[1]:
            reasons.append("bp_data unknown while bp_valid is high")
    for note in notes:
        print(f"xprop-sim: {note}")
    for line in problems[:10]:
        print(f"xprop-sim: simulator reported: {line}")
    if problems:
        reasons.append("the simulator reported problems")
    if not ended:
        reasons.append("the bench did not reach its end")
    if notes:
        reasons.append(f"{len(notes)} bench lines not understood")
    if reasons:
        print(f"xprop-sim: FAIL: {', '.join(reasons)}")
        return 1
    print("xprop-sim: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
