#!/usr/bin/env python3
# ============================================================================
# scan_shift_sim.py : scan shift simulation of every chain
# ============================================================================

import argparse
import random
import re
import shlex
import subprocess
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^sg13g2_sdfrbp")
LOCKUP_LATCH = re.compile(r"^sg13g2_dllrq")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
PROBLEM = re.compile(r"\b(error|fatal)\b", re.IGNORECASE)
TAP_NOTE = re.compile(r"^tap (step \d+ tdo \S+ expected \S+|poll (passed|failed) after \d+ reads)$")
LOAD_NOTE = re.compile(r"^chain \d+ position \d+ \S+ holds \S+, expected \S+$")

CLOCK_PERIOD_NS = 40
TCK_PERIOD_NS = 100


class CheckError(Exception):
    pass


# ============================================================================
# Netlist
# ============================================================================

def plain_name(name):
    return name.replace("\\", "").replace(".", "/")


def verilog_name(name):
    return name + " " if name.startswith("\\") else name


def read_instances(netlist):
    if not Path(netlist).is_file():
        raise CheckError(f"missing netlist {netlist}")
    instances = {}
    with open(netlist, encoding="utf-8") as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            key = plain_name(match.group(2))
            if key in instances:
                raise CheckError(f"two instances read as {key} in {netlist}")
            instances[key] = (match.group(1), match.group(2))
    if not instances:
        raise CheckError(f"no instance found in {netlist}")
    return instances


# ============================================================================
# Simulator runs
# ============================================================================

def check_files(paths):
    for path in paths:
        if not Path(path).is_file():
            raise CheckError(f"missing file {path}")


def simulate(simulator, sources, top, work, timeout_s, log_name):
    """Runs the simulator on a file list and returns its output lines."""
    check_files(sources)
    file_list = work / f"{top}.f"
    file_list.write_text("".join(f"{Path(source).resolve()}\n" for source in sources))
    words = [word.format(files=file_list, top=top) for word in shlex.split(simulator)]
    log = work / log_name
    try:
        result = subprocess.run(words, cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout_s, check=False)
    except subprocess.TimeoutExpired as timeout:
        output = timeout.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        log.write_text(output)
        raise CheckError(f"simulation of {top} timed out after {timeout_s} s, see {log}") from None
    except OSError as failure:
        raise CheckError(f"simulator did not start: {failure}") from None
    log.write_text(result.stdout)
    if result.returncode != 0:
        tail = "\n".join(result.stdout.splitlines()[-20:])
        raise CheckError(f"simulator exit code {result.returncode}, see {log}\n{tail}")
    return result.stdout.splitlines()


def bench_lines(lines, prefix):
    """Splits the run's output into the bench's own lines and problem lines."""
    own = []
    problems = []
    for line in lines:
        if line.startswith(prefix):
            own.append(line[len(prefix):].strip())
        elif PROBLEM.search(line):
            problems.append(line)
    return own, problems


# ============================================================================
# TAP sequences
# ============================================================================

# Program words: kind [31:28], poll limit [27:8], TMS [4], TDI [3], TDO [1:0]
TAP_STEP = 0
TAP_POLL = 1
TAP_END_POLL = 2
TAP_DONE = 3
TDO_CODES = {"0": 0, "1": 1, "x": 2, "z": 3}


def read_tap_sequence(path):
    if not Path(path).is_file():
        raise CheckError(f"missing TAP sequence {path}")
    words = []
    in_poll = False
    with open(path, encoding="utf-8") as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#", 1)[0].split()
            where = f"{path}:{number}"
            if not line:
                continue
            if line[0] == "poll" and len(line) == 2 and line[1].isdigit() and not in_poll:
                words.append(TAP_POLL << 28 | int(line[1]) << 8)
                in_poll = True
            elif line == ["end"] and in_poll:
                words.append(TAP_END_POLL << 28)
                in_poll = False
            elif (len(line) == 3 and line[0] in ("0", "1") and line[1] in ("0", "1")
                  and line[2] in TDO_CODES):
                words.append(TAP_STEP << 28 | int(line[0]) << 4 | int(line[1]) << 3
                             | TDO_CODES[line[2]])
            else:
                raise CheckError(f"{where}: cannot read '{raw.strip()}'")
    if in_poll:
        raise CheckError(f"{path}: poll without end")
    words.append(TAP_DONE << 28)
    return words


def write_words(path, words):
    path.write_text("".join(f"{word:08x}\n" for word in words))


# Drives a TAP program word by word: TDO is compared just before each rising
# edge of TCK, and TMS and TDI change half a period before it
def tap_player(prefix, program_path, length):
    return f"""
  logic [31:0] tap_program [{length}];
  logic [63:0] tdo_history = '0;
  int          tap_errors  = 0;
  int          tap_steps   = 0;

  initial $readmemh("{program_path}", tap_program);

  task automatic run_tap_program();
    int  pc = 0;
    int  poll_start = 0;
    int  poll_limit = 0;
    int  poll_tries = 0;
    bit  in_poll = 1'b0;
    bit  poll_ok = 1'b1;
    logic [31:0] word;
    logic expected;
    forever begin
      word = tap_program[pc];
      case (word[31:28])
        4'd{TAP_STEP}: begin
          #(TCK_HALF / 2.0);
          if (tdo !== 1'bz) begin
            tdo_history = {{tdo_history[62:0], tdo}};
          end
          if (word[1:0] != 2'd2) begin
            expected = (word[1:0] == 2'd3) ? 1'bz : word[0];
            if (tdo !== expected) begin
              if (in_poll) begin
                poll_ok = 1'b0;
              end else begin
                tap_errors++;
                if (tap_errors <= 10) begin
                  $display("{prefix} tap step %0d tdo %b expected %b", tap_steps, tdo, expected);
                end
              end
            end
          end
          tms = word[4];
          tdi = word[3];
          #(TCK_HALF / 2.0);
          tck = 1'b1;
          #(TCK_HALF);
          tck = 1'b0;
          tap_steps++;
          pc++;
        end
        4'd{TAP_POLL}: begin
          in_poll = 1'b1;
          poll_ok = 1'b1;
          poll_tries = 0;
          poll_limit = word[27:8];
          pc++;
          poll_start = pc;
        end
        4'd{TAP_END_POLL}: begin
          poll_tries++;
          if (poll_ok) begin
            $display("{prefix} tap poll passed after %0d reads", poll_tries);
            in_poll = 1'b0;
            pc++;
          end else if (poll_tries >= poll_limit) begin
            $display("{prefix} tap poll failed after %0d reads", poll_tries);
            tap_errors++;
            in_poll = 1'b0;
            pc++;
          end else begin
            poll_ok = 1'b1;
            pc = poll_start;
          end
        end
        default: begin
          return;
        end
      endcase
    end
  endtask
"""


def model_list(models):
    sources = []
    for item in models:
        sources.extend(item.split())
    return sources


# ============================================================================
# Chain file
# ============================================================================

class Chain:
    def __init__(self, index, scan_in, scan_out, length):
        self.index = index
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.length = length
        self.elements = []


def read_chains(path):
    if not Path(path).is_file():
        raise CheckError(f"missing chain file {path}")
    header = re.compile(r"^chain\s+(\d+)\s+(\S+)\s+(\S+)\s+(\d+)$")
    flop = re.compile(r"^(\d+)\s+(pixel|core)\s+(rise|fall)\s+(\S+)$")
    lockup = re.compile(r"^-\s+lockup\s+-\s+(\S+)$")
    chains = []
    with open(path, encoding="utf-8") as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            match = header.match(line)
            if match:
                chains.append(Chain(int(match.group(1)), match.group(2), match.group(3),
                                    int(match.group(4))))
                continue
            if not chains:
                raise CheckError(f"{path}:{number}: entry before the first chain line")
            match = flop.match(line)
            if match:
                position = int(match.group(1))
                count = sum(1 for element in chains[-1].elements if element[0] != "lockup")
                if position != count + 1:
                    raise CheckError(f"{path}:{number}: position {position} after {count}")
                chains[-1].elements.append((match.group(2), match.group(3), match.group(4)))
                continue
            match = lockup.match(line)
            if match:
                chains[-1].elements.append(("lockup", None, match.group(1)))
                continue
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
    for chain in chains:
        count = sum(1 for element in chain.elements if element[0] != "lockup")
        if count != chain.length:
            raise CheckError(f"chain {chain.index}: {count} registers listed, length {chain.length}")
    return chains


# ============================================================================
# Shift model
# ============================================================================

# Each element captures on one clock edge: a register on its own, and the
# lockup latch, open while its clock is low, on the edge opposite to the
# register ahead of it. Cycles run: scan-in set, rising edge, strobe of
# scan-out, falling edge.
def element_edges(chain):
    edges = []
    previous = "rise"
    for kind, edge, _ in chain.elements:
        if kind == "lockup":
            edge = "fall" if previous == "rise" else "rise"
        edges.append(edge)
        previous = edge
    return edges


def shift_model(edges, scan_in, load_cycle):
    values = [None] * len(edges)
    scan_out = []
    load_state = None
    for cycle, bit in enumerate(scan_in):
        for edge in ("rise", "fall"):
            before = [bit] + values[:-1]
            values = [before[k] if edges[k] == edge else values[k] for k in range(len(edges))]
            if edge == "rise":
                scan_out.append(values[-1])
                if cycle == load_cycle:
                    load_state = list(values)
    return scan_out, load_state


def shift_cycles(edges):
    """Clock pulses from the capture of a scan-in bit to its strobe at scan-out."""
    start = 2
    scan_in = [0] * (2 * len(edges) + 8)
    scan_in[start] = 1
    scan_out, _ = shift_model(edges, scan_in, -1)
    for cycle, bit in enumerate(scan_out):
        if bit == 1:
            return cycle - start + 1
    raise CheckError("shift model lost the marker bit")


# Phases per chain: 0011 repeated, a walking one, a walking zero, a random
# load that is checked register by register, and its unload. Each walking
# bit enters a flushed chain, and each chain has its own offsets, so that a
# chain that reaches another's scan-out shows.
def scan_in_pattern(chain_index, longest, seed):
    span = longest + 24
    bits = [((cycle + chain_index) >> 1) & 1 for cycle in range(span)]
    walk_one = len(bits) + span + 3 * chain_index
    bits.extend([0] * (2 * span + 24))
    bits[walk_one] = 1
    walk_zero = len(bits) + span + 3 * chain_index
    bits.extend([1] * (2 * span + 24))
    bits[walk_zero] = 0
    generator = random.Random(seed * 101 + chain_index)
    bits.extend(generator.randint(0, 1) for _ in range(longest + 8))
    load_cycle = len(bits) - 1
    bits.extend(1 - (((cycle + chain_index) >> 1) & 1) for cycle in range(span))
    return bits, walk_one, walk_zero, load_cycle


# ============================================================================
# Testbench
# ============================================================================

def bit_text(value):
    return "x" if value is None else str(value)


def write_bench(work, chains, instances, patterns, tap_words):
    cycles = len(patterns[0]["scan_in"])
    chain_count = len(chains)
    scan_in_rows = []
    scan_out_rows = []
    for cycle in range(cycles):
        scan_in_rows.append("".join(str(patterns[i]["scan_in"][cycle])
                                    for i in reversed(range(chain_count))))
        scan_out_rows.append("".join(bit_text(patterns[i]["scan_out"][cycle])
                                     for i in reversed(range(chain_count))))
    (work / "scan_in.mem").write_text("\n".join(scan_in_rows) + "\n")
    (work / "scan_out.mem").write_text("\n".join(scan_out_rows) + "\n")
    write_words(work / "tap_scan.mem", tap_words)

    load_checks = []
    for chain, pattern in zip(chains, patterns):
        position = 0
        for (kind, _, name), expected in zip(chain.elements, pattern["load_state"]):
            if kind != "lockup":
                position += 1
            if expected is None:
                continue
            raw = instances[name][1]
            load_checks.append(
                f'    check_load({chain.index}, {position}, "{name}", '
                f"dut.{verilog_name(raw)}.Q, 1'b{expected});")
    load_cycle = patterns[0]["load_cycle"]
    window = max(len(chain.elements) for chain in chains) + 24
    walks = "\n".join(
        f"    walk_one_at[{i}] = {p['walk_one']}; walk_zero_at[{i}] = {p['walk_zero']};"
        for i, p in enumerate(patterns))

    bench = f"""`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS     = {chain_count};
  localparam int  CYCLES     = {cycles};
  localparam int  LOAD_CYCLE = {load_cycle};
  localparam int  WINDOW     = {window};
  localparam real PERIOD     = {CLOCK_PERIOD_NS}.0;
  localparam real TCK_HALF   = {TCK_PERIOD_NS / 2:.1f};

  logic        clk       = 1'b0;
  logic        tck       = 1'b0;
  logic        tms       = 1'b1;
  logic        tdi       = 1'b0;
  logic        trst_n    = 1'b0;
  logic [7:0]  scan_in   = '0;
  wire  [15:0] bp_data;
  wire         bp_clk;
  wire         bp_valid;
  wire         spi_miso;
  wire         tdo;

  wire         clk_w       = clk;
  wire         tck_w       = tck;
  wire         tms_w       = tms;
  wire         tdi_w       = tdi;
  wire         trst_n_w    = trst_n;
  wire  [23:0] vid_data_w  = {{16'd0, scan_in}};
  wire         low_w       = 1'b0;
  wire         high_w      = 1'b1;

  monsaraz dut (
    .vid_clk   (clk_w),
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
    .clk_core  (clk_w),
    .rst_n     (high_w),
    .test_mode (high_w),
    .scan_en   (high_w)
  );

  logic [CHAINS-1:0] scan_in_rows  [CYCLES];
  logic [CHAINS-1:0] scan_out_rows [CYCLES];

  initial $readmemb("{work / 'scan_in.mem'}", scan_in_rows);
  initial $readmemb("{work / 'scan_out.mem'}", scan_out_rows);

  // ==========================================================================
  // TAP
  // ==========================================================================
{tap_player("scan-sim:", work / "tap_scan.mem", len(tap_words))}
  // ==========================================================================
  // Register checks after the load
  // ==========================================================================

  int load_errors [CHAINS];

  task automatic check_load(int chain, int position, string name, logic value, logic expected);
    if (value !== expected) begin
      load_errors[chain]++;
      if (load_errors[chain] <= 5) begin
        $display("scan-sim: chain %0d position %0d %s holds %b, expected %b",
                 chain, position, name, value, expected);
      end
    end
  endtask

  task automatic check_all_loads();
{chr(10).join(load_checks)}
  endtask

  // ==========================================================================
  // Shift
  // ==========================================================================

  int mismatches     [CHAINS];
  int first_mismatch [CHAINS];
  int walk_one_at    [CHAINS];
  int walk_zero_at   [CHAINS];
  int walk_one_seen  [CHAINS];
  int walk_zero_seen [CHAINS];
  int tdo_driven = 0;

  initial begin
{walks}
    for (int i = 0; i < CHAINS; i++) begin
      mismatches[i] = 0;
      first_mismatch[i] = -1;
      walk_one_seen[i] = -1;
      walk_zero_seen[i] = -1;
      load_errors[i] = 0;
    end

    #(PERIOD);
    trst_n = 1'b1;
    #(PERIOD);
    run_tap_program();
    #(PERIOD);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = scan_in_rows[cycle];
      #(PERIOD / 4.0);
      clk = 1'b1;
      #(PERIOD / 4.0);
      for (int i = 0; i < CHAINS; i++) begin
        if (scan_out_rows[cycle][i] !== 1'bx && bp_data[i] !== scan_out_rows[cycle][i]) begin
          mismatches[i]++;
          if (first_mismatch[i] < 0) begin
            first_mismatch[i] = cycle;
          end
        end
        if (cycle >= walk_one_at[i] && cycle < walk_one_at[i] + WINDOW && bp_data[i] === 1'b1
            && walk_one_seen[i] < 0) begin
          walk_one_seen[i] = cycle - walk_one_at[i] + 1;
        end
        if (cycle >= walk_zero_at[i] && cycle < walk_zero_at[i] + WINDOW && bp_data[i] === 1'b0
            && walk_zero_seen[i] < 0) begin
          walk_zero_seen[i] = cycle - walk_zero_at[i] + 1;
        end
      end
      if (tdo !== 1'bz) begin
        tdo_driven++;
      end
      if (cycle == LOAD_CYCLE) begin
        check_all_loads();
      end
      #(PERIOD / 4.0);
      clk = 1'b0;
      #(PERIOD / 4.0);
    end

    $display("scan-sim: tap steps %0d errors %0d tdo_driven %0d", tap_steps, tap_errors, tdo_driven);
    for (int i = 0; i < CHAINS; i++) begin
      $display("scan-sim: chain %0d shift %0d %0d mismatches %0d first %0d load_errors %0d",
               i, walk_one_seen[i], walk_zero_seen[i], mismatches[i], first_mismatch[i],
               load_errors[i]);
    end
    $display("scan-sim: end");
    $finish;
  end

  initial begin
    #({(cycles + 2000) * CLOCK_PERIOD_NS});
    $display("scan-sim: watchdog");
    $finish;
  end

endmodule
"""
    path = work / "scan_shift_tb.sv"
    path.write_text(bench)
    return path


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Shifts patterns through every scan chain "
                                     "of a stitched netlist and checks them at scan-out.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain file of the scan stitch")
    parser.add_argument("--tap", required=True, help="TAP sequence run before the shift")
    parser.add_argument("--models", nargs="+", required=True, help="cell, pad and SRAM models")
    parser.add_argument("--simulator", required=True,
                        help="command with {files} and {top} in place of the file list and top")
    parser.add_argument("--work", required=True)
    parser.add_argument("--chain-count", type=int, default=8)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    try:
        chains = read_chains(args.chains)
        if sorted(chain.index for chain in chains) != list(range(args.chain_count)):
            raise CheckError(f"chain file lists chains {[c.index for c in chains]}, "
                             f"expected 0 to {args.chain_count - 1}")
        chains.sort(key=lambda chain: chain.index)
        instances = read_instances(args.netlist)
        for chain in chains:
            if chain.scan_in != f"pad_vid_data_{chain.index}" or \
               chain.scan_out != f"pad_bp_data_{chain.index}":
                raise CheckError(f"chain {chain.index} runs from {chain.scan_in} to {chain.scan_out}")
            for kind, _, name in chain.elements:
                if name not in instances:
                    raise CheckError(f"chain {chain.index}: {name} is not in the netlist")
                cell = instances[name][0]
                pattern = LOCKUP_LATCH if kind == "lockup" else SCAN_FLOP
                if not pattern.match(cell):
                    raise CheckError(f"chain {chain.index}: {name} is a {cell}")
        scanned = sum(1 for cell, _ in instances.values() if SCAN_FLOP.match(cell))
        listed = sum(chain.length for chain in chains)

        edges = [element_edges(chain) for chain in chains]
        expected_shift = [shift_cycles(chain_edges) for chain_edges in edges]
        longest = max(expected_shift)
        patterns = []
        for chain, chain_edges in zip(chains, edges):
            scan_in, walk_one, walk_zero, load_cycle = scan_in_pattern(chain.index, longest, args.seed)
            scan_out, load_state = shift_model(chain_edges, scan_in, load_cycle)
            patterns.append({"scan_in": scan_in, "scan_out": scan_out, "load_state": load_state,
                             "walk_one": walk_one, "walk_zero": walk_zero,
                             "load_cycle": load_cycle})

        tap_words = read_tap_sequence(args.tap)
        bench = write_bench(work, chains, instances, patterns, tap_words)
        sources = model_list(args.models) + [args.netlist, str(bench)]
        output = simulate(args.simulator, sources, "scan_shift_tb", work, args.timeout, "scan_sim.log")
        own, problems = bench_lines(output, "scan-sim:")
    except CheckError as failure:
        print(f"scan-sim: FAIL: {failure}")
        return 1

    # Results
    results = {}
    tap_ok = False
    ended = False
    notes = []
    unparsed = []
    chain_line = re.compile(r"^chain (\d+) shift (-?\d+) (-?\d+) mismatches (\d+) first (-?\d+) "
                            r"load_errors (\d+)$")
    tap_line = re.compile(r"^tap steps (\d+) errors (\d+) tdo_driven (\d+)$")
    for line in own:
        match = chain_line.match(line)
        if match:
            results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
            continue
        match = tap_line.match(line)
        if match:
            tap_ok = int(match.group(1)) > 0 and match.group(2) == "0" and match.group(3) == "0"
            if not tap_ok:
                notes.append(f"TAP: {line}")
            continue
        if line == "end":
            ended = True
            continue
        if not TAP_NOTE.match(line) and not LOAD_NOTE.match(line):
            unparsed.append(line)
        notes.append(line)

    print(f"scan-sim: netlist {args.netlist}")
    print(f"scan-sim: {listed} registers on chains, {scanned} scan flops in the netlist")
    print(f"{'chain':>5}  {'length':>6}  {'shift':>5}  {'seen 1':>6}  {'seen 0':>6}  "
          f"{'mismatches':>10}  {'load errors':>11}  result")
    failed = 0
    for chain, shift in zip(chains, expected_shift):
        result = results.get(chain.index)
        if result is None:
            print(f"{chain.index:>5}  {chain.length:>6}  {shift:>5}  {'-':>6}  {'-':>6}  "
                  f"{'-':>10}  {'-':>11}  FAIL (no result)")
            failed += 1
            continue
        seen_one, seen_zero, mismatches, first, load_errors = result
        passed = (seen_one == shift and seen_zero == shift and mismatches == 0
                  and load_errors == 0 and shift == chain.length)
        failed += 0 if passed else 1
        verdict = "pass" if passed else "FAIL"
        if mismatches:
            verdict += f" (first mismatch in cycle {first})"
        print(f"{chain.index:>5}  {chain.length:>6}  {shift:>5}  {seen_one:>6}  {seen_zero:>6}  "
              f"{mismatches:>10}  {load_errors:>11}  {verdict}")
    for note in notes:
        print(f"scan-sim: {note}")
    for line in problems[:10]:
        print(f"scan-sim: simulator reported: {line}")
    reasons = []
    if failed:
        reasons.append(f"{failed} of {len(chains)} chains failed")
    if listed != scanned:
        reasons.append(f"{scanned - listed} scan flops are on no chain")
    if not tap_ok:
        reasons.append("the TAP sequence failed or TDO was driven during the shift")
    if problems:
        reasons.append("the simulator reported problems")
    if not ended:
        reasons.append("the bench did not reach its end")
    if unparsed:
        reasons.append(f"{len(unparsed)} bench lines not understood")
    if reasons:
        print(f"scan-sim: FAIL: {', '.join(reasons)}")
        return 1
    print(f"scan-sim: PASS, {len(chains)} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
