#!/usr/bin/env python3
# ============================================================================
# scan_sequence.py : scan test sequence reader, shift model and vector writer
# ============================================================================

import argparse
import random
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
PORT_DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_]\w*)\s*;")
PIN_NAME = re.compile(r"^([A-Za-z_]\w*)(?:\[(\d+)(?::(\d+))?\])?$")

INPUT_VALUES = set("01PS")
OUTPUT_VALUES = set("LHXZS")
EXPECTED_CODE = {"L": "0", "H": "1", "X": "x", "Z": "z"}
EXPECTED_LETTER = {"0": "L", "1": "H", "x": "X", "z": "Z"}


class SequenceError(Exception):
    pass


# ============================================================================
# Netlist
# ============================================================================

def plain_name(name):
    return name.replace("\\", "").replace(".", "/")


def read_netlist(path):
    """Returns the instances by plain name and the top ports of a flat netlist."""
    if not Path(path).is_file():
        raise SequenceError(f"missing netlist {path}")
    instances = {}
    ports = {}
    text = Path(path).read_text(encoding="utf-8")
    for line in text.splitlines():
        match = PORT_DECLARATION.match(line)
        if match and not instances:
            direction, msb, lsb, name = match.groups()
            width = int(msb) - int(lsb) + 1 if msb is not None else 0
            if msb is not None and lsb != "0":
                raise SequenceError(f"port {name} does not end at bit 0")
            ports[name] = (direction, width)
            continue
        match = INSTANCE.match(line)
        if not match or match.group(1) in KEYWORDS:
            continue
        key = plain_name(match.group(2))
        if key in instances:
            raise SequenceError(f"two instances read as {key} in {path}")
        instances[key] = (match.group(1), match.group(2))
    if not instances or not ports:
        raise SequenceError(f"no instance or no port found in {path}")

    # Pad instance to the top port bit on its pad pin
    pad_ports = {}
    for key, (cell, raw) in instances.items():
        if not cell.startswith("sg13g2_IOPad"):
            continue
        start = text.find(f" {raw} (")
        end = text.find(");", start)
        match = re.search(r"\.pad\(\s*([^)\s]+)\s*\)", text[start:end])
        if match:
            pad_ports[key] = match.group(1)
    return instances, ports, pad_ports


def port_bits(ports):
    """Every bit of every port, in declaration order, with its direction."""
    bits = {}
    for name, (direction, width) in ports.items():
        if width == 0:
            bits[name] = direction
        else:
            for index in reversed(range(width)):
                bits[f"{name}[{index}]"] = direction
    return bits


def pin_bits(text, ports):
    """Bits of a pin or bus slice such as vid_data[7:0], most significant first."""
    match = PIN_NAME.match(text)
    if not match or match.group(1) not in ports:
        raise SequenceError(f"no port {text}")
    name, high, low = match.groups()
    width = ports[name][1]
    if width == 0:
        if high is not None:
            raise SequenceError(f"port {name} has no bits")
        return [name]
    if high is None:
        high, low = width - 1, 0
    elif low is None:
        low = high
    high, low = int(high), int(low)
    if not width > high >= low >= 0:
        raise SequenceError(f"{text} lies outside {name}[{width - 1}:0]")
    return [f"{name}[{index}]" for index in range(high, low - 1, -1)]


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

    def registers(self):
        return [element for element in self.elements if element[0] != "lockup"]


def read_chains(path):
    if not Path(path).is_file():
        raise SequenceError(f"missing chain file {path}")
    header = re.compile(r"^chain\s+(\d+)\s+(\S+)\s+(\S+)\s+(\d+)$")
    register = re.compile(r"^(\d+)\s+(pixel|core)\s+(rise|fall)\s+(\S+)$")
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
                raise SequenceError(f"{path}:{number}: entry before the first chain line")
            match = register.match(line)
            if match:
                position = int(match.group(1))
                count = len(chains[-1].registers())
                if position != count + 1:
                    raise SequenceError(f"{path}:{number}: position {position} after {count}")
                chains[-1].elements.append((match.group(2), match.group(3), match.group(4)))
                continue
            match = lockup.match(line)
            if match:
                chains[-1].elements.append(("lockup", None, match.group(1)))
                continue
            raise SequenceError(f"{path}:{number}: cannot read '{line}'")
    if not chains:
        raise SequenceError(f"no chain in {path}")
    for chain in chains:
        count = len(chain.registers())
        if count != chain.length:
            raise SequenceError(f"chain {chain.index}: {count} registers listed, "
                                f"length {chain.length}")
    chains.sort(key=lambda chain: chain.index)
    return chains


# ============================================================================
# Sequence file
# ============================================================================

class Sequence:
    def __init__(self, path):
        self.path = Path(path)
        self.timing = {}
        self.scan_enable = None
        self.clocks = {}
        self.holds = []
        self.expects = []
        self.columns = []
        self.procedures = {}
        self.order = []
        self.header = []


def strip_comment(raw):
    """A '#' at the start of a line or after blanks begins a comment."""
    match = re.search(r"(^|\s)#", raw)
    if match:
        return raw[:match.start()].split(), raw[match.end():].strip()
    return raw.split(), ""


def read_sequence(path):
    if not Path(path).is_file():
        raise SequenceError(f"missing sequence {path}")
    sequence = Sequence(path)
    stack = [("top", sequence.order)]
    tap_lines = None
    for number, raw in enumerate(Path(path).read_text(encoding="utf-8").splitlines(), 1):
        where = f"{path}:{number}"
        if tap_lines is not None:
            if raw.split("#", 1)[0].split() == ["end"] and tap_lines[1] == 0:
                stack[-1][1].append(("tap", tap_lines[0], where))
                tap_lines = None
            else:
                words = raw.split("#", 1)[0].split()
                if words[:1] == ["poll"]:
                    tap_lines[1] += 1
                elif words == ["end"]:
                    tap_lines[1] -= 1
                tap_lines[0].append(raw)
            continue
        words, comment = strip_comment(raw)
        if not words:
            continue
        keyword = words[0]
        in_top = len(stack) == 1
        try:
            if keyword in ("period", "input", "strobe") and len(words) == 2 and in_top:
                sequence.timing[keyword] = float(words[1])
                sequence.header.append(raw.rstrip())
            elif keyword == "pulse" and len(words) == 3 and in_top:
                sequence.timing["fall"] = float(words[1])
                sequence.timing["rise"] = float(words[2])
                sequence.header.append(raw.rstrip())
            elif keyword == "scan_enable" and len(words) == 2 and in_top:
                sequence.scan_enable = words[1]
                sequence.header.append(raw.rstrip())
            elif keyword == "clock" and len(words) == 3 and in_top:
                sequence.clocks[words[1]] = words[2]
                sequence.header.append(raw.rstrip())
            elif keyword == "hold" and len(words) == 3 and in_top:
                sequence.holds.append((words[1], words[2], where))
                sequence.header.append(raw.rstrip())
            elif keyword == "expect" and len(words) == 3 and in_top:
                sequence.expects.append((words[1], words[2], where))
                sequence.header.append(raw.rstrip())
            elif keyword == "pins" and len(words) > 1 and in_top:
                sequence.columns = words[1:]
                sequence.header.append(raw.rstrip())
            elif keyword == "procedure" and len(words) == 2 and in_top:
                if words[1] in sequence.procedures:
                    raise SequenceError(f"{where}: procedure {words[1]} given twice")
                sequence.procedures[words[1]] = []
                stack.append(("procedure", sequence.procedures[words[1]]))
            elif keyword == "repeat" and len(words) == 2:
                if not (words[1].isdigit() or words[1] == "shift"):
                    raise SequenceError(f"{where}: repeat takes a count or 'shift'")
                body = []
                stack[-1][1].append(("repeat", words[1], body, where))
                stack.append(("repeat", body))
            elif keyword == "end" and len(words) == 1 and not in_top:
                stack.pop()
            elif keyword == "call" and len(words) == 2:
                stack[-1][1].append(("call", words[1], where))
            elif keyword == "tap" and len(words) == 2:
                tap_path = Path(path).parent / words[1]
                if not tap_path.is_file():
                    raise SequenceError(f"{where}: missing TAP sequence {tap_path}")
                stack[-1][1].append(("tap", tap_path.read_text(encoding="utf-8").splitlines(),
                                     where))
            elif keyword == "tap" and len(words) == 1:
                tap_lines = [[], 0]
            elif sequence.columns and len(words) == len(sequence.columns):
                stack[-1][1].append(("row", words, where, comment))
            else:
                raise SequenceError(f"{where}: cannot read '{raw.strip()}'")
        except ValueError:
            raise SequenceError(f"{where}: cannot read '{raw.strip()}'") from None
    if len(stack) != 1 or tap_lines is not None:
        raise SequenceError(f"{path}: a block has no end")
    for key in ("period", "input", "strobe", "fall", "rise"):
        if key not in sequence.timing:
            raise SequenceError(f"{path}: no {key} time")
    timing = sequence.timing
    if not 0 <= timing["input"] < timing["period"] or \
       not all(0 < timing[key] < timing["period"] for key in ("strobe", "fall", "rise")):
        raise SequenceError(f"{path}: every time must lie within the period")
    if sequence.scan_enable is None or not sequence.clocks or not sequence.columns:
        raise SequenceError(f"{path}: scan_enable, clock and pins are all needed")
    return sequence


# ============================================================================
# Scan data
# ============================================================================

class ScanData:
    """Bits shifted in: 0011 on the first load, seeded random bits after it.
    Neighbouring chains start the 0011 at different phases, and every chain
    has its own random bits, so a chain that reaches another's scan-out
    shows."""

    def __init__(self, seed):
        self.seed = seed
        self.streams = {}

    def bit(self, chain, load, position):
        if load == 0:
            return ((position + chain) >> 1) & 1
        key = (chain, load)
        if key not in self.streams:
            self.streams[key] = (random.Random(self.seed * 7919 + load * 101 + chain), [])
        generator, bits = self.streams[key]
        while len(bits) <= position:
            bits.append(generator.randint(0, 1))
        return bits[position]


# ============================================================================
# Expansion and shift model
# ============================================================================

class Element:
    def __init__(self, name, clock, edge, latch, index):
        self.name = name
        self.clock = clock
        self.edge = edge
        self.latch = latch
        self.index = index


class Expansion:
    def __init__(self):
        self.rows = []
        self.tap_row = None
        self.tap_lines = []
        self.samples = []
        self.elements = []
        self.chain_elements = []
        self.input_bits = []
        self.clock_pins = []
        self.strobe_bits = []
        self.columns = []
        self.calls = []
        self.timing = {}
        self.initial_drive = {}


def expand(sequence, ports, pad_ports, chains, data):
    """Unrolls the sequence into cycles and works out, for every strobe of a
    scan output, what the chain holds. Values are '0', '1', 'x' (unknown) or
    ('c', sample, element): the value that element took in a capture, which
    the bench writes with every register state as that sample."""
    bits = port_bits(ports)
    expansion = Expansion()
    expansion.timing = dict(sequence.timing)
    expansion.input_bits = [bit for bit, direction in bits.items() if direction == "input"]

    def checked_pin(text, where):
        try:
            return pin_bits(text, ports)
        except SequenceError as failure:
            raise SequenceError(f"{where}: {failure}") from None

    # Scan enable and clocks
    enable_bits = checked_pin(sequence.scan_enable, sequence.path)
    if len(enable_bits) != 1 or bits[enable_bits[0]] != "input":
        raise SequenceError(f"{sequence.path}: scan_enable must be one input")
    enable = enable_bits[0]
    domain_clock = {}
    for domain, pin in sequence.clocks.items():
        clock_bits = checked_pin(pin, sequence.path)
        if len(clock_bits) != 1 or bits[clock_bits[0]] != "input":
            raise SequenceError(f"{sequence.path}: clock {pin} must be one input")
        domain_clock[domain] = clock_bits[0]
    expansion.clock_pins = sorted(set(domain_clock.values()))

    # Chains with their scan ports and the clock and edge of every element
    scan_in = {}
    scan_out = {}
    for chain in chains:
        for pad, table in ((chain.scan_in, scan_in), (chain.scan_out, scan_out)):
            if pad not in pad_ports:
                raise SequenceError(f"chain {chain.index}: no pad {pad} in the netlist")
            table[pad_ports[pad]] = chain.index
        elements = []
        previous_clock = None
        for kind, edge, name in chain.elements:
            if kind == "lockup":
                if previous_clock is None:
                    raise SequenceError(f"chain {chain.index}: lockup latch at the scan input")
                clock, edge, latch = previous_clock, "fall", True
            else:
                if kind not in domain_clock:
                    raise SequenceError(f"{sequence.path}: no clock for domain {kind}")
                clock, latch = domain_clock[kind], False
            element = Element(name, clock, edge, latch, len(expansion.elements))
            expansion.elements.append(element)
            elements.append(element)
            previous_clock = clock
        expansion.chain_elements.append(elements)
    longest = max(chain.length for chain in chains)

    # Held pins and compared outputs
    def pin_values(statement, pin, value, where, direction, letters):
        pin_list = checked_pin(pin, where)
        if any(bits[bit] != direction for bit in pin_list):
            raise SequenceError(f"{where}: {statement} names a pin that is not an {direction}")
        values = value * len(pin_list) if len(value) == 1 else value
        if len(values) != len(pin_list) or not set(values) <= set(letters):
            raise SequenceError(f"{where}: {statement} value {value} does not fit {pin}")
        return zip(pin_list, values)

    holds = {}
    for pin, value, where in sequence.holds:
        holds.update(pin_values("hold", pin, value, where, "input", "01"))
    expects = {}
    for pin, value, where in sequence.expects:
        expects.update((bit, EXPECTED_CODE[letter])
                       for bit, letter in pin_values("expect", pin, value, where, "output", "LHXZ"))
    columns = [checked_pin(pin, sequence.path) for pin in sequence.columns]
    expansion.columns = columns
    column_bits = [bit for pin_list in columns for bit in pin_list]
    if len(set(column_bits)) != len(column_bits) or set(column_bits) & (set(holds) | set(expects)):
        raise SequenceError(f"{sequence.path}: a pin is given twice")
    missing = [bit for bit in expansion.input_bits if bit not in holds and bit not in column_bits]
    if missing:
        raise SequenceError(f"{sequence.path}: inputs {', '.join(missing)} have no value")
    expansion.strobe_bits = [bit for bit in column_bits if bits[bit] == "output"] + \
                            [bit for bit in expects]

    # Model state
    state = ["x"] * len(expansion.elements)
    drive = {bit: holds.get(bit, "0") for bit in expansion.input_bits}
    expansion.initial_drive = dict(drive)
    load = [0]
    loaded = [False]
    positions = {}

    def edge_update(edge, pulsed, scan_enable, scan_inputs, capture_id):
        new_state = list(state)
        for chain, elements in enumerate(expansion.chain_elements):
            previous = scan_inputs[chain]
            for element in elements:
                if element.clock in pulsed and element.edge == edge:
                    if element.latch or scan_enable == "1":
                        new_state[element.index] = previous
                    elif scan_enable == "0":
                        new_state[element.index] = ("c", capture_id, element.index)
                    else:
                        new_state[element.index] = "x"
                previous = state[element.index]
        state[:] = new_state

    events = sorted([(sequence.timing["input"], 0, "input"), (sequence.timing["fall"], 1, "fall"),
                     (sequence.timing["strobe"], 2, "strobe"), (sequence.timing["rise"], 3, "rise")])

    def close_shift():
        """Marks the last cycle of a run of shift cycles, after which the
        bench writes every register state for the load check."""
        if expansion.rows and expansion.rows[-1]["shift"] and expansion.rows[-1]["sample"] is None:
            expansion.rows[-1]["sample"] = len(expansion.samples)
            expansion.samples.append({"row": len(expansion.rows) - 1, "kind": "load",
                                      "call": expansion.rows[-1]["call"], "state": list(state)})

    def add_row(tokens, where, comment, call):
        pulsed = set()
        row_expect = dict(expects)
        before = dict(drive)
        for pin_list, token in zip(columns, tokens):
            if len(token) != len(pin_list):
                raise SequenceError(f"{where}: '{token}' does not fit {len(pin_list)} bits")
            for bit, value in zip(pin_list, token):
                direction = bits[bit]
                if direction == "input" and value in INPUT_VALUES:
                    if value == "P":
                        if bit not in expansion.clock_pins:
                            raise SequenceError(f"{where}: P on {bit}, which is no clock")
                        if drive[bit] != "1":
                            raise SequenceError(f"{where}: {bit} is pulsed from low")
                        pulsed.add(bit)
                    elif value == "S":
                        if bit not in scan_in:
                            raise SequenceError(f"{where}: S on {bit}, which is no scan input")
                        chain = scan_in[bit]
                        position = positions.get(chain, 0)
                        positions[chain] = position + 1
                        drive[bit] = str(data.bit(chain, load[0], position))
                        loaded[0] = True
                    else:
                        if bit in expansion.clock_pins and drive[bit] != value and \
                           expansion.rows:
                            for element in expansion.elements:
                                if element.clock == bit:
                                    state[element.index] = "x"
                        drive[bit] = value
                elif direction == "output" and value in OUTPUT_VALUES:
                    if value == "S":
                        if bit not in scan_out:
                            raise SequenceError(f"{where}: S on {bit}, which is no scan output")
                        row_expect[bit] = None
                    else:
                        row_expect[bit] = EXPECTED_CODE[value]
                else:
                    raise SequenceError(f"{where}: '{value}' cannot stand on the {direction} {bit}")

        # Scan enable and scan inputs as each clock edge sees them, which is
        # the line before's where the edge comes ahead of the input change
        applied = before
        seen = {}
        for _, _, event in events:
            if event == "input":
                applied = drive
            elif event in ("fall", "rise"):
                seen[event] = (applied[enable], [applied[pad_ports[c.scan_in]] for c in chains])
        enables = [seen[edge][0] for edge in ("fall", "rise")] if pulsed else []
        shift = bool(pulsed) and all(value == "1" for value in enables)
        if not shift:
            close_shift()
        capture_id = len(expansion.samples) if pulsed and not shift else None
        for _, _, event in events:
            if event in ("fall", "rise") and pulsed:
                edge_update(event, pulsed, seen[event][0], seen[event][1], capture_id)
            elif event == "strobe":
                for bit, value in row_expect.items():
                    if value is None:
                        row_expect[bit] = state[expansion.chain_elements[scan_out[bit]][-1].index]
        row = {"drive": dict(drive), "pulse": set(pulsed), "expect": row_expect, "shift": shift,
               "where": where, "comment": comment, "call": call, "sample": None}
        expansion.rows.append(row)
        if capture_id is not None:
            row["sample"] = len(expansion.samples)
            expansion.samples.append({"row": len(expansion.rows) - 1, "kind": "capture",
                                      "call": call, "state": list(state)})

    def run(items, call, depth=0):
        if depth > 20:
            raise SequenceError(f"{sequence.path}: calls nest too deep")
        for item in items:
            if item[0] == "row":
                add_row(item[1], item[2], item[3], call)
            elif item[0] == "repeat":
                count = longest if item[1] == "shift" else int(item[1])
                for _ in range(count):
                    run(item[2], call, depth + 1)
            elif item[0] == "call":
                if item[1] not in sequence.procedures:
                    raise SequenceError(f"{item[2]}: no procedure {item[1]}")
                label = f"{item[1]} {sum(1 for c in expansion.calls if c[0] == item[1]) + 1}"
                expansion.calls.append((item[1], label))
                loaded[0] = False
                positions.clear()
                run(sequence.procedures[item[1]], label, depth + 1)
                if loaded[0]:
                    load[0] += 1
            elif item[0] == "tap":
                if expansion.tap_row is not None:
                    raise SequenceError(f"{item[2]}: one TAP sequence only")
                expansion.tap_row = len(expansion.rows)
                expansion.tap_lines = item[1]

    run(sequence.order, "top")
    close_shift()
    if not expansion.rows:
        raise SequenceError(f"{sequence.path}: no cycle in the test order")
    return expansion


# ============================================================================
# Flat vectors
# ============================================================================

def write_flat(sequence, expansion, path, notes):
    """Writes the expansion as plain cycles, with the scan data in place and
    the responses to captures left uncompared."""
    lines = [f"# {Path(path).name}: generated by scripts/scan_sequence.py from {notes[0]}"]
    lines.extend(f"# {note}".rstrip() for note in notes[1:])
    lines.append("")
    lines.extend(sequence.header)
    lines.append("")
    rows = expansion.rows
    for index, row in enumerate(rows):
        if index == expansion.tap_row:
            tap_lines = list(expansion.tap_lines)
            while tap_lines and (not tap_lines[0].strip() or tap_lines[0].lstrip().startswith("#")):
                tap_lines.pop(0)
            lines.append("tap")
            lines.extend(tap_lines)
            lines.append("end")
            lines.append("")
        tokens = []
        for pin_list in expansion.columns:
            token = []
            for bit in pin_list:
                if bit in row["drive"]:
                    token.append("P" if bit in row["pulse"] else row["drive"][bit])
                else:
                    value = row["expect"].get(bit, "x")
                    token.append(EXPECTED_LETTER[value] if isinstance(value, str) else "X")
            tokens.append("".join(token))
        if index == 0 or rows[index - 1]["call"] != row["call"]:
            lines.append(f"# {row['call']}")
        lines.append(" ".join(tokens))
    Path(path).write_text("\n".join(lines) + "\n", encoding="utf-8")


def chain_summary(chains, pad_ports, sequence):
    lines = ["chain  scan-in       scan-out      length  clocks"]
    for chain in chains:
        domains = []
        for kind, _, _ in chain.elements:
            if kind != "lockup" and kind not in domains:
                domains.append(kind)
        clocks = ", ".join(sequence.clocks.get(domain, domain) for domain in domains)
        lines.append(f"{chain.index:>5}  {pad_ports[chain.scan_in]:<12}  "
                     f"{pad_ports[chain.scan_out]:<12}  {chain.length:>6}  {clocks}")
    return lines


# ============================================================================
# Main
# ============================================================================

def load(sequence_path, chains_path, netlist_path, seed):
    sequence = read_sequence(sequence_path)
    chains = read_chains(chains_path)
    instances, ports, pad_ports = read_netlist(netlist_path)
    expansion = expand(sequence, ports, pad_ports, chains, ScanData(seed))
    return sequence, chains, instances, ports, pad_ports, expansion


def main():
    parser = argparse.ArgumentParser(description="Writes the scan test as plain tester cycles, "
                                     "from the scan sequence, the chain file and the netlist.")
    parser.add_argument("--sequence", required=True, help="scan test sequence")
    parser.add_argument("--chains", required=True, help="chain file of the scan stitch")
    parser.add_argument("--netlist", required=True, help="netlist, for its ports and pads")
    parser.add_argument("--out", required=True, help="sequence of plain cycles")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    try:
        sequence, chains, _, _, pad_ports, expansion = load(args.sequence, args.chains,
                                                            args.netlist, args.seed)
    except SequenceError as failure:
        print(f"scan-sequence: FAIL: {failure}")
        return 1
    notes = [f"{args.sequence} and {args.chains}, seed {args.seed}",
             "One line per tester cycle, every value given. Responses to a capture",
             "read X until patterns with their responses take the place of the data.", ""]
    notes.extend(chain_summary(chains, pad_ports, sequence))
    write_flat(sequence, expansion, args.out, notes)
    print(f"scan-sequence: {len(expansion.rows)} cycles of {sequence.timing['period']:g} ns, "
          f"{len(chains)} chains, longest {max(c.length for c in chains)}, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
