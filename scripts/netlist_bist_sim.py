#!/usr/bin/env python3
# ============================================================================
# netlist_bist_sim.py : memory BIST through the TAP on a netlist
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

from scan_sequence import SequenceError, read_netlist
from scan_shift_sim import (TAP_NOTE, TCK_PERIOD_NS, CheckError, add_simulation_options,
                            delay_checks, read_tap_sequence, report_delays,
                            report_timing_checks, run_bench, tap_player, verilog_name,
                            write_words)

# Core period in ns of each speed grade, and its clock rate
GRADES = {"6.666": "150 MHz", "8.333": "120 MHz"}
PIXEL_PERIOD_NS = 26.936
RESET_CYCLES = 20
SETTLE_CYCLES = 40

# March length in core cycles, the same at either grade. Ten operations on
# each of 512 addresses take 5,120 cycles, and the synchronizers add a few.
MARCH_CYCLES = (5120, 5300)

# Status bits 2 to 11 in order: name, macro instance, inner model and read port
MACROS = [
    ("input FIFO", "u_core/u_ififo/u_sram/u_macro", "i_SRAM_2P_behavioral_bm_bist", "B_DOUT"),
    ("error buffer", "u_core/u_dith/u_ebuf/u_macro", "i_SRAM_1P_behavioral_bm_bist", "A_DOUT"),
    ("red 0", "u_core/u_band/u_red_0/u_macro", "i_SRAM_1P_behavioral_bm_bist", "A_DOUT"),
    ("red 1", "u_core/u_band/u_red_1/u_macro", "i_SRAM_1P_behavioral_bm_bist", "A_DOUT"),
    ("green 0", "u_core/u_band/u_green_0/u_macro", "i_SRAM_1P_behavioral_bm_bist", "A_DOUT"),
    ("green 1", "u_core/u_band/u_green_1/u_macro", "i_SRAM_1P_behavioral_bm_bist", "A_DOUT"),
    ("blue 0", "u_core/u_band/u_blue_0/u_macro", "i_SRAM_1P_behavioral_bm_bist", "A_DOUT"),
    ("blue 1", "u_core/u_band/u_blue_1/u_macro", "i_SRAM_1P_behavioral_bm_bist", "A_DOUT"),
    ("white 0", "u_core/u_band/u_white_0/u_macro", "i_SRAM_1P_behavioral_bm_bist", "A_DOUT"),
    ("white 1", "u_core/u_band/u_white_1/u_macro", "i_SRAM_1P_behavioral_bm_bist", "A_DOUT"),
]

# Registers watched, not driven, to count the march in core cycles
PROBES = {
    "start": re.compile(r"^u_core/u_tap/mbist_start\b"),
    "bist_en": re.compile(r"^u_core/u_mbist/bist_en_q\b"),
    "done": re.compile(r"^u_core/u_mbist/done\b"),
}


def fault_key(name):
    return name.replace(" ", "_").lower()


def expected_status(fault):
    """MBIST_STATUS as bits 0 to 11: done, ready, then one fail bit a macro."""
    fails = ["1" if fault is not None and index == fault else "0" for index in range(len(MACROS))]
    return "11" + "".join(fails)


def status_word(bits):
    return int(bits[::-1], 2) if set(bits) <= set("01") else None


def find_probes(instances):
    found = {}
    for key, pattern in PROBES.items():
        names = [name for name in instances if pattern.match(name)]
        if len(names) != 1:
            raise CheckError(f"{len(names)} registers match {pattern.pattern} in the netlist")
        found[key] = f"dut.{verilog_name(instances[names[0]][1])}.Q"
    return found


def write_bench(work, tap_words, probes, fault_force, core_period):
    write_words(work / "tap_bist.mem", tap_words)
    bench = f"""`timescale 1ns/1ps

module netlist_bist_tb;

  localparam real CORE_HALF  = {core_period / 2:.4f};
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
  // Fault of the run, if any
{fault_force}

  // March length in core cycles, from the first core edge that sees the
  // TAP's start level to the edge that sets done, and the cycles with the
  // BIST enable high. Values are taken as they stand at each edge.
  int  march_cycles  = 0;
  int  enable_cycles = 0;
  bit  counting      = 1'b0;
  bit  counted       = 1'b0;

  always @(posedge clk_core) begin
    if (counting && {probes['done']} === 1'b1) begin
      counting = 1'b0;
      counted  = 1'b1;
    end else if (counting) begin
      march_cycles++;
    end else if (!counted && {probes['start']} === 1'b1) begin
      counting = 1'b1;
      march_cycles = 1;
    end
    if ({probes['bist_en']} === 1'b1) begin
      enable_cycles++;
    end
  end

  initial begin
    #({RESET_CYCLES} * 2.0 * CORE_HALF + 1.0);
    rst_n  = 1'b1;
    trst_n = 1'b1;
    $display("bist-sim: reset released at %0.3f ns", $realtime);
    #({SETTLE_CYCLES} * 2.0 * CORE_HALF);
    run_tap_program();
    $display("bist-sim: tap steps %0d errors %0d", tap_steps, tap_errors);
    $display("bist-sim: status %b", tdo_history[11:0]);
    $display("bist-sim: march %0d core cycles, enable %0d, counted %0d",
             march_cycles, enable_cycles, counted);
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
                                     "TAP and checks the result of every macro, with or without "
                                     "a fault forced into one macro's model.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--tap", required=True, help="TAP sequence of the BIST run")
    parser.add_argument("--core-period", required=True, choices=list(GRADES),
                        help="clk_core period in ns, that of a speed grade")
    add_simulation_options(parser)
    parser.add_argument("--fault", choices=[fault_key(m[0]) for m in MACROS],
                        help="macro whose read data bit is held stuck in its model")
    parser.add_argument("--fault-bit", type=int, default=5, help="read data bit held stuck")
    parser.add_argument("--fault-value", type=int, choices=[0, 1], default=0)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds")
    args = parser.parse_args()

    core_period = float(args.core_period)
    grade = f"{args.core_period} ns ({GRADES[args.core_period]})"
    fault = None
    fault_force = "  // none"
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    try:
        try:
            instances, _, _ = read_netlist(args.netlist)
        except SequenceError as failure:
            raise CheckError(str(failure)) from None
        if "pad_tdo" not in instances:
            raise CheckError(f"{args.netlist} has no pad_tdo")
        for name, instance, _, _ in MACROS:
            if instance not in instances:
                raise CheckError(f"no macro {instance} ({name}) in {args.netlist}")
        if args.fault:
            fault = [fault_key(m[0]) for m in MACROS].index(args.fault)
            name, instance, model, port = MACROS[fault]
            raw = verilog_name(instances[instance][1])
            fault_force = (f"  initial force dut.{raw}.{model}.{port}[{args.fault_bit}] = "
                           f"1'b{args.fault_value};")
        probes = find_probes(instances)
        tap_words, tap_comments = read_tap_sequence(args.tap)
        bench = write_bench(work, tap_words, probes, fault_force, core_period)
        own, problems = run_bench(args, bench, "netlist_bist_tb", work, "bist_sim.log", "bist-sim:")
        synchronizer_checks, other_checks, annotation = delay_checks(args, work, own, instances)
    except CheckError as failure:
        print(f"bist-sim: FAIL at {grade}: {failure}")
        return 1

    steps = None
    errors = None
    status = None
    polled = None
    ended = None
    march = None
    mismatch_lines = []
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
        match = re.match(r"^march (\d+) core cycles, enable (\d+), counted ([01])$", line)
        if match:
            march = tuple(int(value) for value in match.groups())
            continue
        match = re.match(r"^end at ([0-9.]+) ns$", line)
        if match:
            ended = float(match.group(1))
            continue
        if re.match(r"^reset released at [0-9.]+ ns$", line):
            continue
        match = re.match(r"^tap line (\d+) tdo", line)
        if match:
            mismatch_lines.append(int(match.group(1)))
            line = f"{line} ({tap_comments.get(int(match.group(1)), '')})"
        elif not TAP_NOTE.match(line):
            unparsed.append(line)
        notes.append(line)

    print(f"bist-sim: netlist {args.netlist}")
    print(f"bist-sim: TAP sequence {args.tap}")
    print(f"bist-sim: core period {grade}")
    report_delays("bist-sim:", args, annotation)
    if fault is None:
        print("bist-sim: no fault")
    else:
        print(f"bist-sim: fault: {MACROS[fault][0]}, read data bit {args.fault_bit} held at "
              f"{args.fault_value} in {MACROS[fault][1]}")
    for note in notes:
        print(f"bist-sim: {note}")
    for line in problems[:10]:
        print(f"bist-sim: simulator reported: {line}")

    reasons = []
    wanted = expected_status(fault)
    if ended is None:
        reasons.append("the bench did not reach its end")
    if polled is None:
        reasons.append("no MBIST_STATUS poll result")
    elif not polled[0]:
        reasons.append(f"done never read 1 in {polled[1]} reads")
    if status is None:
        reasons.append("no final MBIST_STATUS")
    else:
        word = status_word(status)
        print(f"bist-sim: MBIST_STATUS {'0x%03X' % word if word is not None else status}, "
              f"expected 0x{status_word(wanted):03X}; done {status[0]} ready {status[1]}")
        print(f"{'macro':<14} fail  expected")
        for index, (name, _, _, _) in enumerate(MACROS):
            print(f"{name:<14} {status[index + 2]:<4}  {wanted[index + 2]}")
        if status != wanted:
            reasons.append("MBIST_STATUS differs from the expected word")

    # A good die matches every TDO bit. With a fault, only the failing
    # macro's bit of the final read differs.
    final_lines = {}
    for number, comment in tap_comments.items():
        for index, (name, _, _, _) in enumerate(MACROS):
            if comment.endswith(f"fail {name}") or f"fail {name}," in comment:
                final_lines[index] = number
    allowed = [] if fault is None else [final_lines.get(fault)]
    if steps is None or errors is None:
        reasons.append("no TAP result")
    elif sorted(mismatch_lines) != sorted(allowed) or errors != len(allowed):
        reasons.append(f"{errors} TDO mismatches in {steps} TCK cycles, expected {len(allowed)}")
    if march is None or not march[2]:
        reasons.append("the march was not counted from start to done")
    elif not MARCH_CYCLES[0] <= march[0] <= MARCH_CYCLES[1]:
        reasons.append(f"a march of {march[0]} core cycles, outside {MARCH_CYCLES[0]} to {MARCH_CYCLES[1]}")
    if problems:
        reasons.append("the simulator reported problems")
    if unparsed:
        reasons.append(f"{len(unparsed)} bench lines not understood")
    report_timing_checks("bist-sim:", args, synchronizer_checks, other_checks)
    if other_checks:
        reasons.append("timing checks were violated")
    if march is not None and steps is not None:
        print(f"bist-sim: march {march[0]} core cycles, {march[0] * core_period / 1000.0:.1f} us "
              f"at {GRADES[args.core_period]}; BIST enable high for {march[1]} cycles")
        print(f"bist-sim: TAP sequence {steps} TCK cycles, {steps * TCK_PERIOD_NS / 1000.0:.1f} us "
              f"at 10 MHz, done seen at status read {polled[1] if polled else '-'}")
    if reasons:
        print(f"bist-sim: FAIL at {grade}: {', '.join(reasons)}")
        return 1
    verdict = "no macro failed" if fault is None else f"{MACROS[fault][0]} alone failed"
    print(f"bist-sim: PASS at {grade}, {verdict}, as expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
