#!/usr/bin/env python3
# ============================================================================
# netlist_bist_sim.py : memory BIST through the TAP on a netlist
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

from scan_shift_sim import (TAP_NOTE, TCK_PERIOD_NS, CheckError, bench_lines, model_list,
                            read_instances, read_tap_sequence, simulate, tap_player, write_words)

CORE_PERIOD_NS = 8.333
PIXEL_PERIOD_NS = 26.936
RESET_CYCLES = 20
SETTLE_CYCLES = 40

MACROS = ["input FIFO", "error buffer", "red 0", "red 1", "green 0", "green 1",
          "blue 0", "blue 1", "white 0", "white 1"]


def write_bench(work, tap_words):
    write_words(work / "tap_bist.mem", tap_words)
    bench = f"""`timescale 1ns/1ps

module netlist_bist_tb;

  localparam real CORE_HALF  = {CORE_PERIOD_NS / 2:.4f};
  localparam real PIXEL_HALF = {PIXEL_PERIOD_NS / 2:.4f};
  localparam real TCK_HALF   = {TCK_PERIOD_NS / 2:.1f};

  logic        clk_core = 1'b0;
  logic        vid_clk  = 1'b0;
  logic        tck      = 1'b0;
  logic        tms      = 1'b1;
  logic        tdi      = 1'b0;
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
  wire         tms_w      = tms;
  wire         tdi_w      = tdi;
  wire         rst_n_w    = rst_n;
  wire         trst_n_w   = trst_n;
  wire  [23:0] vid_data_w = 24'd0;
  wire         low_w      = 1'b0;
  wire         high_w     = 1'b1;

  always #(CORE_HALF) clk_core = ~clk_core;
  always #(PIXEL_HALF) vid_clk = ~vid_clk;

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
    .tms       (tms_w),
    .tdi       (tdi_w),
    .tdo       (tdo),
    .trst_n    (trst_n_w),
    .clk_core  (clk_core_w),
    .rst_n     (rst_n_w),
    .test_mode (low_w),
    .scan_en   (low_w)
  );
{tap_player("bist-sim:", work / "tap_bist.mem", len(tap_words))}
  initial begin
    #({RESET_CYCLES} * 2.0 * CORE_HALF + 1.0);
    rst_n  = 1'b1;
    trst_n = 1'b1;
    #({SETTLE_CYCLES} * 2.0 * CORE_HALF);
    run_tap_program();
    $display("bist-sim: tap steps %0d errors %0d", tap_steps, tap_errors);
    $display("bist-sim: status %b", tdo_history[11:0]);
    $display("bist-sim: end at %0.1f ns", $realtime);
    $finish;
  end

  initial begin
    #2000000;
    $display("bist-sim: watchdog");
    $finish;
  end

endmodule
"""
    path = work / "netlist_bist_tb.sv"
    path.write_text(bench)
    return path


def main():
    parser = argparse.ArgumentParser(description="Runs the memory BIST of a netlist through the "
                                     "TAP and checks that every macro passes.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--tap", required=True, help="TAP sequence of the BIST run")
    parser.add_argument("--models", nargs="+", required=True, help="cell, pad and SRAM models")
    parser.add_argument("--simulator", required=True,
                        help="command with {files} and {top} in place of the file list and top")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    try:
        instances = read_instances(args.netlist)
        if "pad_tdo" not in instances:
            raise CheckError(f"{args.netlist} has no pad_tdo")
        tap_words = read_tap_sequence(args.tap)
        bench = write_bench(work, tap_words)
        sources = model_list(args.models) + [args.netlist, str(bench)]
        output = simulate(args.simulator, sources, "netlist_bist_tb", work, args.timeout,
                          "bist_sim.log")
        own, problems = bench_lines(output, "bist-sim:")
    except CheckError as failure:
        print(f"bist-sim: FAIL: {failure}")
        return 1

    steps = None
    errors = None
    status = None
    polled = None
    ended = None
    notes = []
    unparsed = []
    for line in own:
        match = re.match(r"^tap steps (\d+) errors (\d+)$", line)
        if match:
            steps, errors = int(match.group(1)), int(match.group(2))
            continue
        match = re.match(r"^status ([01xz]{12})$", line)
        if match:
            status = match.group(1)
            continue
        match = re.match(r"^tap poll (passed|failed) after (\d+) reads$", line)
        if match:
            polled = (match.group(1) == "passed", int(match.group(2)))
            continue
        match = re.match(r"^end at ([0-9.]+) ns$", line)
        if match:
            ended = float(match.group(1))
            continue
        if not TAP_NOTE.match(line):
            unparsed.append(line)
        notes.append(line)

    print(f"bist-sim: netlist {args.netlist}")
    print(f"bist-sim: TAP sequence {args.tap}")
    for note in notes:
        print(f"bist-sim: {note}")
    for line in problems[:10]:
        print(f"bist-sim: simulator reported: {line}")
    reasons = []
    if ended is None:
        reasons.append("the bench did not reach its end")
    if steps is None or errors is None:
        reasons.append("no TAP result")
    elif errors:
        reasons.append(f"{errors} TDO mismatches in {steps} TCK cycles")
    if polled is None:
        reasons.append("no MBIST_STATUS poll result")
    elif not polled[0]:
        reasons.append(f"done never read 1 in {polled[1]} reads")
    if status is None:
        reasons.append("no final MBIST_STATUS")
    else:
        print(f"bist-sim: MBIST_STATUS done {status[0]} ready {status[1]}")
        print(f"{'macro':<14} fail")
        for name, bit in zip(MACROS, status[2:]):
            print(f"{name:<14} {bit}")
        if status[0] != "1":
            reasons.append("done is not 1")
        if status[1] != "1":
            reasons.append("ready is not 1")
        if status[2:] != "0" * 10:
            reasons.append("a fail bit is not 0")
    if problems:
        reasons.append("the simulator reported problems")
    if unparsed:
        reasons.append(f"{len(unparsed)} bench lines not understood")
    if reasons:
        print(f"bist-sim: FAIL: {', '.join(reasons)}")
        return 1
    print(f"bist-sim: march done after {polled[1]} status reads, {ended / 1000.0:.1f} us "
          f"into the run; PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
