#!/usr/bin/env python3
# ============================================================================
# scan_shift_sim.py : scan test sequence run on a stitched netlist
# ============================================================================

import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

from scan_sequence import SequenceError, load, read_netlist

SCAN_FLOP = re.compile(r"^sg13g2_sdfrbp")
LOCKUP_LATCH = re.compile(r"^sg13g2_dllrq")
PROBLEM = re.compile(r"\b(error|fatal)\b", re.IGNORECASE)
TAP_NOTE = re.compile(r"^tap (line \d+ tdo \S+ expected \S+|poll (passed|failed) after \d+ reads)$")
SYNCHRONIZER_STAGE = re.compile(r"u_sync\w*/stage1")

TCK_PERIOD_NS = 100
SAMPLE_BEFORE_END_NS = 0.5


class CheckError(Exception):
    pass


def verilog_name(name):
    return name + " " if name.startswith("\\") else name


def read_instances(netlist):
    """Instances of a netlist by plain name, as (cell, name as written)."""
    try:
        return read_netlist(netlist)[0]
    except SequenceError as failure:
        raise CheckError(str(failure)) from None


def model_list(models):
    sources = []
    for item in models:
        sources.extend(item.split())
    return sources


# ============================================================================
# Simulator runs
# ============================================================================

def check_files(paths):
    for path in paths:
        if not Path(path).is_file():
            raise CheckError(f"missing file {path}")


def simulate(simulator, sources, top, work, timeout_s, log_name, sdf=None, delays="max"):
    """Runs the simulator on a file list and returns its output lines. The
    command names the file list, top, SDF, delay set and timing-check report
    as {files}, {top}, {sdf}, {delays} and {checks}."""
    check_files(sources)
    if sdf is not None:
        check_files([sdf])
    if ("{sdf}" in simulator) != (sdf is not None):
        raise CheckError("a simulator command with {sdf} and --sdf must come together")
    file_list = work / f"{top}.f"
    file_list.write_text("".join(f"{Path(source).resolve()}\n" for source in sources))
    checks = work / "timing_checks.tsv"
    checks.unlink(missing_ok=True)
    fields = {"files": file_list, "top": top, "sdf": Path(sdf).resolve() if sdf else "",
              "delays": delays, "checks": checks}
    words = [word.format(**fields) for word in shlex.split(simulator)]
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


SDF_INSTANCE = re.compile(r"\(INSTANCE\s+([^()\s]+)\s*\)")


def sdf_coverage(sdf, instances):
    """Lines on the instances that the SDF gives delays for, and the masters
    of the instances that it leaves out."""
    named = set()
    with open(sdf, encoding="utf-8") as handle:
        for line in handle:
            match = SDF_INSTANCE.search(line)
            if match:
                named.add(match.group(1).replace("\\", "").replace(".", "/"))
    missing = {}
    for name, (cell, _) in instances.items():
        if name not in named:
            missing[cell] = missing.get(cell, 0) + 1
    covered = len(instances) - sum(missing.values())
    if covered == 0:
        raise CheckError(f"{sdf} names no instance of the netlist")
    lines = [f"SDF gives delays for {covered} of {len(instances)} instances"]
    if missing:
        left = ", ".join(f"{cell} {count}" for cell, count in sorted(missing.items()))
        lines.append(f"instances without delays: {left}")
    return lines


def timing_violations(work, after_ns, columns):
    """Timing-check violations after a time, split into those at the first
    stage of a synchronizer, which asynchronous clocks are expected to give,
    and all others. The report is tab-separated with a header row, and
    columns names its columns of time (ps), instance, check and shortfall
    (ps)."""
    checks = work / "timing_checks.tsv"
    if not checks.is_file():
        raise CheckError(f"no timing-check report {checks}")
    rows = checks.read_text().splitlines()
    header = rows[0].split("\t") if rows else []
    if len(columns) != 4 or any(column not in header for column in columns):
        raise CheckError(f"timing-check report {checks} lacks the columns {' '.join(columns)}")
    time_at, instance_at, check_at, short_at = (header.index(column) for column in columns)
    expected = []
    other = []
    for line in rows[1:]:
        fields = line.split("\t")
        if len(fields) != len(header):
            raise CheckError(f"cannot read timing-check row '{line}'")
        time = float(fields[time_at]) / 1000.0
        if time < after_ns:
            continue
        row = (time, fields[instance_at].split(".dut.", 1)[-1], fields[check_at], fields[short_at])
        (expected if SYNCHRONIZER_STAGE.search(row[1]) else other).append(row)
    return expected, other


def add_simulation_options(parser):
    """Options of the models, the simulator and the delays, which every
    gate-level run takes."""
    parser.add_argument("--models", nargs="+", required=True, help="cell, pad and SRAM models")
    parser.add_argument("--simulator", required=True,
                        help="command with {files} and {top}, and {sdf}, {delays} and {checks} "
                             "for a run with delays")
    parser.add_argument("--sdf", help="delays of the netlist")
    parser.add_argument("--corner", choices=["slow", "fast"], default="slow",
                        help="the SDF's corner: slow takes its maximum, fast its minimum")
    parser.add_argument("--check-columns", default="",
                        help="columns of time, instance, check and shortfall in the "
                             "simulator's timing-check report")


def run_bench(args, bench, top, work, log_name, prefix):
    """Simulates the netlist with its bench, and returns the bench's own
    lines and the simulator's problems."""
    sources = model_list(args.models) + [args.netlist, str(bench)]
    output = simulate(args.simulator, sources, top, work, args.timeout, log_name, args.sdf,
                      "max" if args.corner == "slow" else "min")
    return bench_lines(output, prefix)


def delay_checks(args, work, own, instances):
    """Timing-check violations after the reset release that the bench
    reports, split as timing_violations does, and the SDF's coverage; all
    empty for a run without delays."""
    if not args.sdf:
        return [], [], []
    reset_ns = 0.0
    for line in own:
        match = re.match(r"^reset released at ([0-9.]+) ns$", line)
        if match:
            reset_ns = float(match.group(1))
    synchronizer, other = timing_violations(work, reset_ns, args.check_columns.split())
    return synchronizer, other, sdf_coverage(args.sdf, instances)


def report_delays(prefix, args, annotation):
    if args.sdf:
        print(f"{prefix} delays {args.sdf}, {args.corner} corner")
        for line in annotation:
            print(f"{prefix} {line}")
    else:
        print(f"{prefix} no delays, cell models untimed")


def report_timing_checks(prefix, args, synchronizer, other):
    if args.sdf:
        print(f"{prefix} timing-check violations after reset: {len(other)}, "
              f"and {len(synchronizer)} at synchronizer first stages")
        for time, instance, check, short in (other + synchronizer)[:10]:
            print(f"{prefix} {check} at {time:.3f} ns on {instance}, short by {short} ps")


# ============================================================================
# TAP sequences
# ============================================================================

# Program words: kind [31:28], poll limit or source line [27:8], TMS [4],
# TDI [3], TDO [1:0]
TAP_STEP = 0
TAP_POLL = 1
TAP_END_POLL = 2
TAP_DONE = 3
TDO_CODES = {"0": 0, "1": 1, "x": 2, "z": 3}


def tap_program(lines, where):
    """Program words and the comment of each source line of a TAP sequence."""
    words = []
    comments = {}
    in_poll = False
    for number, raw in enumerate(lines, 1):
        text, _, comment = raw.partition("#")
        line = text.split()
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
            words.append(TAP_STEP << 28 | number << 8 | int(line[0]) << 4 | int(line[1]) << 3
                         | TDO_CODES[line[2]])
            comments[number] = comment.strip()
        else:
            raise CheckError(f"{where}:{number}: cannot read '{raw.strip()}'")
    if in_poll:
        raise CheckError(f"{where}: poll without end")
    words.append(TAP_DONE << 28)
    return words, comments


def read_tap_sequence(path):
    if not Path(path).is_file():
        raise CheckError(f"missing TAP sequence {path}")
    return tap_program(Path(path).read_text(encoding="utf-8").splitlines(), path)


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
                if (tap_errors <= 20) begin
                  $display("{prefix} tap line %0d tdo %b expected %b", word[27:8], tdo, expected);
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


# ============================================================================
# Testbench
# ============================================================================

def port_declarations(ports):
    lines = []
    for name, (direction, width) in ports.items():
        kind = "logic" if direction == "input" else "wire "
        size = f"[{width - 1}:0] " if width else ""
        lines.append(f"  {kind} {size}{name};")
    return "\n".join(lines)


def write_bench(work, ports, instances, expansion, tap_words):
    rows = expansion.rows
    inputs = expansion.input_bits
    clocks = expansion.clock_pins
    (work / "drive.mem").write_text(
        "".join("".join(row["drive"][bit] for bit in inputs) + "\n" for row in rows))
    (work / "pulse.mem").write_text(
        "".join("".join("1" if pin in row["pulse"] else "0" for pin in clocks) + "\n"
                for row in rows))
    (work / "sample.mem").write_text(
        "".join(("1" if row["sample"] is not None else "0") + "\n" for row in rows))
    write_words(work / "tap.mem", tap_words)

    timing = {"input": 0.0, "fall": 0.0, "strobe": 0.0, "rise": 0.0, "period": 0.0}
    timing.update(expansion.timing)
    events = sorted([(timing["input"], "input"), (timing["fall"], "fall"),
                     (timing["strobe"], "strobe"), (timing["rise"], "rise"),
                     (timing["period"] - SAMPLE_BEFORE_END_NS, "sample")])
    steps = []
    now = 0.0
    for time, event in events:
        if time > now:
            steps.append(f"      #({time - now:.3f});")
            now = time
        if event == "input":
            steps.append("      {" + ", ".join(inputs) + "} = drive_rows[row];")
        elif event in ("fall", "rise"):
            level = "1'b0" if event == "fall" else "1'b1"
            for index, pin in enumerate(clocks):
                steps.append(f"      if (pulse_rows[row][{len(clocks) - 1 - index}]) "
                             f"{pin} = {level};")
        elif event == "strobe":
            steps.append("      $fwrite(observed, \"%0d %b\\n\", row, {"
                         + ", ".join(expansion.strobe_bits) + "});")
        else:
            steps.append("      if (sample_rows[row]) begin")
            steps.append("        $fwrite(sampled, \"%0d %b\\n\", row, chain_q);")
            steps.append("      end")
    steps.append(f"      #({timing['period'] - now:.3f});")

    registers = ",\n    ".join(f"dut.{verilog_name(instances[element.name][1])}.Q"
                               for element in expansion.elements)
    connections = ",\n    ".join(f".{name} ({name})" for name in ports)
    tap_row = -1 if expansion.tap_row is None else expansion.tap_row

    # Timing checks count from the last release of the chip reset
    release_row = -1
    for index in range(1, len(rows)):
        if rows[index - 1]["drive"].get("rst_n") == "0" and rows[index]["drive"].get("rst_n") == "1":
            release_row = index
    total_ns = len(rows) * timing["period"] + (len(tap_words) * 40 + 100) * TCK_PERIOD_NS
    initial = "".join(expansion.initial_drive[bit] for bit in inputs)

    bench = f"""`timescale 1ns/1ps

module scan_test_tb;

  localparam int  ROWS     = {len(rows)};
  localparam int  INPUTS   = {len(inputs)};
  localparam int  CLOCKS   = {len(clocks)};
  localparam int  ELEMENTS = {len(expansion.elements)};
  localparam int  TAP_ROW  = {tap_row};
  localparam int  RELEASE_ROW = {release_row};
  localparam real TCK_HALF = {TCK_PERIOD_NS / 2:.1f};

{port_declarations(ports)}

  monsaraz dut (
    {connections}
  );

  logic [INPUTS-1:0] drive_rows  [ROWS];
  logic [CLOCKS-1:0] pulse_rows  [ROWS];
  logic              sample_rows [ROWS];

  initial $readmemb("{work / 'drive.mem'}", drive_rows);
  initial $readmemb("{work / 'pulse.mem'}", pulse_rows);
  initial $readmemb("{work / 'sample.mem'}", sample_rows);

  // Chain elements in chain order, first chain first
  wire [ELEMENTS-1:0] chain_q = {{
    {registers}
  }};
{tap_player("scan-sim:", work / "tap.mem", len(tap_words))}
  int observed;
  int sampled;

  initial begin
    observed = $fopen("{work / 'observed.txt'}", "w");
    sampled  = $fopen("{work / 'sampled.txt'}", "w");
    {{{", ".join(inputs)}}} = {len(inputs)}'b{initial};
    #(2.0 * TCK_HALF);

    for (int row = 0; row < ROWS; row++) begin
      if (row == TAP_ROW) begin
        trst_n = 1'b1;
        #(2.0 * TCK_HALF);
        run_tap_program();
        #(2.0 * TCK_HALF);
        $display("scan-sim: tap steps %0d errors %0d", tap_steps, tap_errors);
      end
      if (row == RELEASE_ROW) begin
        $display("scan-sim: reset released at %0.3f ns", $realtime);
      end
{chr(10).join(steps)}
    end

    $fclose(observed);
    $fclose(sampled);
    $display("scan-sim: end at %0.3f ns", $realtime);
    $finish;
  end

  initial begin
    #({total_ns:.0f});
    $display("scan-sim: watchdog");
    $finish;
  end

endmodule
"""
    path = work / "scan_test_tb.sv"
    path.write_text(bench)
    return path


# ============================================================================
# Results
# ============================================================================

def read_rows(path, width):
    """Lines of a row number and a bit string, by row."""
    if not path.is_file():
        raise CheckError(f"the bench wrote no {path.name}")
    table = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 2 or not fields[0].isdigit() or len(fields[1]) != width:
            raise CheckError(f"cannot read '{line[:80]}' in {path.name}")
        table[int(fields[0])] = fields[1].lower()
    return table


class ChainResult:
    def __init__(self):
        self.shift_compared = 0
        self.shift_errors = 0
        self.loaded = 0
        self.load_errors = 0
        self.response_compared = 0
        self.response_unknown = 0
        self.response_errors = 0
        self.notes = []


def compare(expansion, chains, pad_ports, observed, sampled):
    """Compares every strobe and every register sample with the model."""
    results = [ChainResult() for _ in chains]
    out_chain = {pad_ports[chain.scan_out]: position for position, chain in enumerate(chains)}
    element_chain = {}
    for position, (chain, elements) in enumerate(zip(chains, expansion.chain_elements)):
        registers = 0
        for (kind, _, _), element in zip(chain.elements, elements):
            registers += 0 if kind == "lockup" else 1
            label = "lockup" if kind == "lockup" else f"position {registers}"
            element_chain[element.index] = (position, label, element.name)
    pin_errors = {}
    missing_rows = 0

    # Strobes
    for index, row in enumerate(expansion.rows):
        values = observed.get(index)
        if values is None:
            missing_rows += 1
            continue
        for bit, seen in zip(expansion.strobe_bits, values):
            expected = row["expect"].get(bit, "x")
            chain = out_chain.get(bit)
            if isinstance(expected, tuple):
                result = results[chain]
                state = sampled.get(expansion.samples[expected[1]]["row"])
                if state is None:
                    missing_rows += 1
                    continue
                captured = state[expected[2]]
                if captured not in "01":
                    result.response_unknown += 1
                    continue
                result.response_compared += 1
                if seen != captured:
                    result.response_errors += 1
                    if result.response_errors <= 3:
                        result.notes.append(f"{row['call']}, cycle {index}: {bit} {seen}, "
                                            f"captured {captured}")
                continue
            if expected == "x":
                continue
            if chain is not None:
                result = results[chain]
                result.shift_compared += 1
                if seen != expected:
                    result.shift_errors += 1
                    if result.shift_errors <= 3:
                        result.notes.append(f"{row['call']}, cycle {index}: {bit} {seen}, "
                                            f"expected {expected}")
            elif seen != expected:
                pin_errors.setdefault(bit, []).append(index)

    # Register states after each load
    for sample in expansion.samples:
        if sample["kind"] != "load":
            continue
        values = sampled.get(sample["row"])
        if values is None:
            missing_rows += 1
            continue
        for index, expected in enumerate(sample["state"]):
            if not isinstance(expected, str) or expected == "x":
                continue
            chain, position, name = element_chain[index]
            result = results[chain]
            result.loaded += 1
            if values[index] != expected:
                result.load_errors += 1
                if result.load_errors <= 3:
                    result.notes.append(f"{sample['call']}: {position} {name} holds "
                                        f"{values[index]}, expected {expected}")
    return results, pin_errors, missing_rows


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Runs the scan test sequence on a stitched "
                                     "netlist and checks every chain at its scan-out and every "
                                     "register after each load.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain file of the scan stitch")
    parser.add_argument("--sequence", required=True, help="scan test sequence")
    add_simulation_options(parser)
    parser.add_argument("--work", required=True)
    parser.add_argument("--chain-count", type=int, default=8)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    for stale in ("observed.txt", "sampled.txt"):
        (work / stale).unlink(missing_ok=True)
    try:
        try:
            sequence, chains, instances, ports, pad_ports, expansion = load(
                args.sequence, args.chains, args.netlist, args.seed)
        except SequenceError as failure:
            raise CheckError(str(failure)) from None

        # Chain file against the netlist
        if [chain.index for chain in chains] != list(range(args.chain_count)):
            raise CheckError(f"chain file lists chains {[c.index for c in chains]}, "
                             f"expected 0 to {args.chain_count - 1}")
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

        tap_words, tap_comments = tap_program(expansion.tap_lines, f"{args.sequence} (TAP)")
        bench = write_bench(work, ports, instances, expansion, tap_words)
        own, problems = run_bench(args, bench, "scan_test_tb", work, "scan_sim.log", "scan-sim:")
        observed = read_rows(work / "observed.txt", len(expansion.strobe_bits))
        sampled = read_rows(work / "sampled.txt", len(expansion.elements))
        results, pin_errors, missing_rows = compare(expansion, chains, pad_ports, observed, sampled)
        synchronizer_checks, other_checks, annotation = delay_checks(args, work, own, instances)
    except CheckError as failure:
        print(f"scan-sim: FAIL: {failure}")
        return 1

    # TAP and bench lines
    tap_ok = False
    ended = False
    notes = []
    unparsed = []
    for line in own:
        match = re.match(r"^tap steps (\d+) errors (\d+)$", line)
        if match:
            tap_ok = int(match.group(1)) > 0 and match.group(2) == "0"
            continue
        if re.match(r"^(end|reset released) at [0-9.]+ ns$", line):
            ended = ended or line.startswith("end")
            continue
        match = re.match(r"^tap line (\d+) tdo", line)
        if match:
            line = f"{line} ({tap_comments.get(int(match.group(1)), '')})"
        elif not TAP_NOTE.match(line):
            unparsed.append(line)
        notes.append(line)

    # Report
    print(f"scan-sim: netlist {args.netlist}")
    print(f"scan-sim: chains {args.chains}")
    print(f"scan-sim: sequence {args.sequence}, {len(expansion.rows)} cycles of "
          f"{sequence.timing['period']:g} ns")
    report_delays("scan-sim:", args, annotation)
    print(f"scan-sim: {listed} registers on chains, {scanned} scan flops in the netlist")
    print(f"{'chain':>5}  {'length':>6}  {'shifted':>7}  {'errors':>6}  {'loaded':>6}  "
          f"{'errors':>6}  {'response':>8}  {'unknown':>7}  {'errors':>6}  result")
    failed = 0
    for chain, result in zip(chains, results):
        passed = (result.shift_compared > 0 and result.shift_errors == 0 and result.loaded > 0
                  and result.load_errors == 0 and result.response_errors == 0)
        failed += 0 if passed else 1
        print(f"{chain.index:>5}  {chain.length:>6}  {result.shift_compared:>7}  "
              f"{result.shift_errors:>6}  {result.loaded:>6}  {result.load_errors:>6}  "
              f"{result.response_compared:>8}  {result.response_unknown:>7}  "
              f"{result.response_errors:>6}  {'pass' if passed else 'FAIL'}")
    for chain, result in zip(chains, results):
        for note in result.notes:
            print(f"scan-sim: chain {chain.index}: {note}")
    for bit, rows in pin_errors.items():
        print(f"scan-sim: {bit} differs in {len(rows)} cycles, first {rows[0]}")
    for note in notes:
        print(f"scan-sim: {note}")
    for line in problems[:10]:
        print(f"scan-sim: simulator reported: {line}")
    report_timing_checks("scan-sim:", args, synchronizer_checks, other_checks)

    reasons = []
    if failed:
        reasons.append(f"{failed} of {len(chains)} chains failed")
    if listed != scanned:
        reasons.append(f"{scanned - listed} scan flops are on no chain")
    if not tap_ok:
        reasons.append("the TAP sequence failed")
    if pin_errors:
        reasons.append(f"{len(pin_errors)} other compared pins differ")
    if missing_rows:
        reasons.append(f"{missing_rows} cycles or samples were not written by the bench")
    if problems:
        reasons.append("the simulator reported problems")
    if not ended:
        reasons.append("the bench did not reach its end")
    if unparsed:
        reasons.append(f"{len(unparsed)} bench lines not understood")
    if other_checks or synchronizer_checks:
        reasons.append("timing checks were violated")
    if reasons:
        print(f"scan-sim: FAIL: {', '.join(reasons)}")
        return 1
    print(f"scan-sim: PASS, {len(chains)} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
