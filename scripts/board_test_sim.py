#!/usr/bin/env python3
# ============================================================================
# board_test_sim.py : board test TAP sequence run on a netlist
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

from scan_sequence import SequenceError, read_netlist
from scan_shift_sim import (TCK_PERIOD_NS, CheckError, add_simulation_options, delay_checks,
                            report_delays, run_bench, write_words)

TAP_INPUTS = ("tck", "tms", "tdi", "trst_n")
TAP_OUTPUT = "tdo"

# Timing checks that count: the TAP and the boundary-scan register. The
# core runs from the board's pin patterns in EXTEST, clock pins included,
# so its registers see edges that no constraint covers, and rst_n discards
# their state afterwards.
TEST_LOGIC = re.compile(r"^\\?(u_core/u_tap/|u_bsr/|pad_)")

# Program words: kind [31:28], then for a step TMS [4] and TDI [3], for a
# drive the input [27:8] and level [0], for an expectation the output [27:8]
STEP = 0
DONE = 3
DRIVE = 4
EXPECT = 5


class Line:
    def __init__(self, number, tms, tdi, tdo, comment):
        self.number = number
        self.tms = tms
        self.tdi = tdi
        self.tdo = tdo
        self.comment = comment


def pin_list(ports, direction):
    """Every bit of the ports of one direction, as name or name[bit]."""
    pins = []
    for name, (port_direction, width) in ports.items():
        if port_direction != direction:
            continue
        pins += [name] if width == 0 else [f"{name}[{bit}]" for bit in range(width)]
    return pins


# ============================================================================
# Sequence
# ============================================================================

def read_sequence(path, inputs, outputs):
    """TAP lines, and the program of drives, expectations and steps."""
    if not Path(path).is_file():
        raise CheckError(f"missing sequence {path}")
    board = [pin for pin in inputs if pin not in TAP_INPUTS]
    observed = [pin for pin in outputs if pin != TAP_OUTPUT]
    initial = {}
    words = []
    lines = []
    expectations = []
    for number, raw in enumerate(Path(path).read_text(encoding="utf-8").splitlines(), 1):
        text, _, comment = raw.partition("#")
        fields = text.split()
        where = f"{path}:{number}"
        if not fields:
            continue
        if fields[0] in ("drive", "expect"):
            pairs = fields[1:]
            if not pairs or len(pairs) % 2:
                raise CheckError(f"{where}: {fields[0]} needs pairs of pin and level")
            for pin, level in zip(pairs[0::2], pairs[1::2]):
                if fields[0] == "drive":
                    if pin not in board:
                        raise CheckError(f"{where}: {pin} is not an input that the board drives")
                    if level not in ("0", "1"):
                        raise CheckError(f"{where}: drive level {level}")
                    if not lines:
                        initial[pin] = level
                    else:
                        words.append(DRIVE << 28 | board.index(pin) << 8 | int(level))
                else:
                    if pin not in observed:
                        raise CheckError(f"{where}: {pin} is not an output of the netlist")
                    if level not in ("0", "1", "z", "x"):
                        raise CheckError(f"{where}: expected level {level}")
                    if level != "x":
                        words.append(EXPECT << 28 | observed.index(pin) << 8)
                        expectations.append((number, pin, level, len(lines)))
            continue
        if fields[0] == "poll":
            raise CheckError(f"{where}: the board test runner takes no poll block")
        if len(fields) != 3 or fields[0] not in "01" or fields[1] not in "01" \
                or fields[2] not in ("0", "1", "x", "z"):
            raise CheckError(f"{where}: cannot read '{raw.strip()}'")
        words.append(STEP << 28 | int(fields[0]) << 4 | int(fields[1]) << 3)
        lines.append(Line(number, fields[0], fields[1], fields[2], comment.strip()))
    words.append(DONE << 28)
    if not lines:
        raise CheckError(f"{path}: no TAP line")
    undriven = [pin for pin in board if pin not in initial]
    if undriven:
        raise CheckError(f"{path}: inputs without a level before the first TAP line: "
                         f"{' '.join(undriven[:8])}" + (" ..." if len(undriven) > 8 else ""))
    return lines, words, expectations, initial, board, observed


# ============================================================================
# Testbench
# ============================================================================

def write_bench(work, ports, board, observed, initial, words):
    write_words(work / "board_test.mem", words)
    declarations = []
    connections = []
    for name, (direction, width) in ports.items():
        size = f"[{width - 1}:0] " if width else ""
        if name in TAP_INPUTS:
            connections.append(f".{name} ({name})")
            continue
        if direction == "input":
            bits = [name] if width == 0 else [f"{name}[{bit}]" for bit in range(width - 1, -1, -1)]
            value = ", ".join(f"board[{board.index(bit)}]" for bit in bits)
            connections.append(f".{name} ({{{value}}})")
        else:
            declarations.append(f"  wire  {size}{name};")
            connections.append(f".{name} ({name})")
    levels = "".join(initial[pin] for pin in reversed(board))
    watched = ", ".join(reversed(observed))
    total_ns = (len(words) + 100) * TCK_PERIOD_NS

    bench = f"""`timescale 1ns/1ps

module board_test_tb;

  localparam int  WORDS    = {len(words)};
  localparam int  INPUTS   = {len(board)};
  localparam int  OUTPUTS  = {len(observed)};
  localparam real TCK_HALF = {TCK_PERIOD_NS / 2:.1f};

  logic               tck    = 1'b0;
  logic               tms    = 1'b1;
  logic               tdi    = 1'b0;
  logic               trst_n = 1'b0;
  logic [INPUTS-1:0]  board  = {len(board)}'b{levels};
  logic [INPUTS-1:0]  board_next;
{chr(10).join(declarations)}
  wire  [OUTPUTS-1:0] watched = {{{watched}}};

  monsaraz dut (
    {(","+chr(10)+"    ").join(connections)}
  );

  logic [31:0] sequence_words [WORDS];
  int          pending [OUTPUTS * 4];
  int          pending_count = 0;
  int          steps = 0;
  int          checks;
  int          samples;

  initial $readmemh("{work / 'board_test.mem'}", sequence_words);

  // One TCK cycle a step: TDO and the expected pins are sampled a quarter
  // period after the falling edge, where TMS, TDI and the board's pins
  // then change, a quarter period before the rising edge
  task automatic run_program();
    int pc = 0;
    logic [31:0] word;
    board_next = board;
    forever begin
      word = sequence_words[pc];
      case (word[31:28])
        4'd{STEP}: begin
          #(TCK_HALF / 2.0);
          $fwrite(samples, "%b\\n", tdo);
          for (int index = 0; index < pending_count; index++) begin
            $fwrite(checks, "%b\\n", watched[pending[index]]);
          end
          pending_count = 0;
          board = board_next;
          tms = word[4];
          tdi = word[3];
          #(TCK_HALF / 2.0);
          tck = 1'b1;
          #(TCK_HALF);
          tck = 1'b0;
          steps++;
        end
        4'd{DRIVE}: begin
          board_next[word[27:8]] = word[0];
        end
        4'd{EXPECT}: begin
          pending[pending_count] = word[27:8];
          pending_count++;
        end
        default: begin
          return;
        end
      endcase
      pc++;
    end
  endtask

  initial begin
    samples = $fopen("{work / 'tdo.txt'}", "w");
    checks  = $fopen("{work / 'pins.txt'}", "w");
    #(4.0 * TCK_HALF);
    trst_n = 1'b1;
    $display("board-test: reset released at %0.3f ns", $realtime);
    #(2.0 * TCK_HALF);
    run_program();
    $fclose(samples);
    $fclose(checks);
    $display("board-test: steps %0d", steps);
    $display("board-test: end at %0.3f ns", $realtime);
    $finish;
  end

  initial begin
    #({total_ns:.0f});
    $display("board-test: watchdog");
    $finish;
  end

endmodule
"""
    path = work / "board_test_tb.sv"
    path.write_text(bench)
    return path


# ============================================================================
# Results
# ============================================================================

def read_values(path):
    if not path.is_file():
        raise CheckError(f"the bench wrote no {path.name}")
    values = path.read_text().split()
    if any(value not in ("0", "1", "x", "z") for value in values):
        raise CheckError(f"cannot read {path.name}")
    return values


def describe(line):
    return f"line {line.number}" + (f" ({line.comment})" if line.comment else "")


def main():
    parser = argparse.ArgumentParser(description="Runs a board test TAP sequence on a netlist "
                                     "and compares TDO and every expected pin level.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sequence", required=True, help="board test TAP sequence")
    add_simulation_options(parser)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    for stale in ("tdo.txt", "pins.txt"):
        (work / stale).unlink(missing_ok=True)
    try:
        try:
            instances, ports, _ = read_netlist(args.netlist)
        except SequenceError as failure:
            raise CheckError(str(failure)) from None
        for pin in TAP_INPUTS + (TAP_OUTPUT,):
            if pin not in ports:
                raise CheckError(f"{args.netlist} has no port {pin}")
        inputs = pin_list(ports, "input")
        outputs = pin_list(ports, "output")
        lines, words, expectations, initial, board, observed = read_sequence(
            args.sequence, inputs, outputs)
        bench = write_bench(work, ports, board, observed, initial, words)
        own, problems = run_bench(args, bench, "board_test_tb", work, "board_test.log",
                                  "board-test:")
        samples = read_values(work / "tdo.txt")
        checks = read_values(work / "pins.txt")
        synchronizer, other, annotation = delay_checks(args, work, own, instances)
    except CheckError as failure:
        print(f"board-test: FAIL: {failure}")
        return 1

    # TDO
    tdo_compared = 0
    tdo_errors = []
    for line, value in zip(lines, samples):
        if line.tdo == "x":
            continue
        tdo_compared += 1
        if value != line.tdo:
            tdo_errors.append(f"tdo {value}, expected {line.tdo} at {describe(line)}")

    # Pins
    pin_compared = 0
    pin_errors = []
    for (number, pin, level, step), value in zip(expectations, checks):
        pin_compared += 1
        if value != level:
            line = lines[step] if step < len(lines) else None
            where = f"line {number}" + (f", sampled at {describe(line)}" if line else "")
            pin_errors.append(f"{pin} {value}, expected {level} ({where})")

    test_logic = [row for row in other if TEST_LOGIC.match(row[1])]
    core = [row for row in other if not TEST_LOGIC.match(row[1])]
    ended = any(re.match(r"^end at [0-9.]+ ns$", line) for line in own)
    unparsed = [line for line in own
                if not re.match(r"^((end|reset released) at [0-9.]+ ns|steps \d+)$", line)]

    print(f"board-test: netlist {args.netlist}")
    print(f"board-test: sequence {args.sequence}, {len(lines)} TCK cycles at "
          f"{1000.0 / TCK_PERIOD_NS:g} MHz")
    report_delays("board-test:", args, annotation)
    print(f"board-test: {len(board)} inputs driven, {len(observed)} outputs and tdo watched")
    for note in (tdo_errors[:10] + pin_errors[:20]):
        print(f"board-test: {note}")
    for line in problems[:10]:
        print(f"board-test: simulator reported: {line}")
    for line in unparsed[:10]:
        print(f"board-test: bench: {line}")
    if args.sdf:
        print(f"board-test: timing-check violations after trst_n: {len(test_logic)} in the TAP, "
              f"boundary-scan register and pads, {len(core)} in the core and "
              f"{len(synchronizer)} at synchronizer first stages, which the core's pin "
              "patterns give")
        for time, instance, check, short in test_logic[:10]:
            print(f"board-test: {check} at {time:.3f} ns on {instance}, short by {short} ps")
    print(f"board-test: compared {pin_compared} pin values and {tdo_compared} TDO values, "
          f"{len(pin_errors)} and {len(tdo_errors)} differ")

    reasons = []
    if len(samples) != len(lines) or len(checks) != len(expectations):
        reasons.append(f"the bench sampled {len(samples)} of {len(lines)} TCK cycles and "
                       f"{len(checks)} of {len(expectations)} expected pins")
    if pin_compared == 0 or tdo_compared == 0:
        reasons.append("nothing was compared")
    if pin_errors:
        reasons.append(f"{len(pin_errors)} pin values differ")
    if tdo_errors:
        reasons.append(f"{len(tdo_errors)} TDO values differ")
    if problems:
        reasons.append("the simulator reported problems")
    if unparsed:
        reasons.append(f"{len(unparsed)} bench lines not understood")
    if not ended:
        reasons.append("the bench did not reach its end")
    if test_logic:
        reasons.append("timing checks in the TAP or boundary-scan register were violated")
    if reasons:
        print(f"board-test: FAIL: {', '.join(reasons)}")
        return 1
    print(f"board-test: PASS, {pin_compared} pin values and {tdo_compared} TDO values as expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
