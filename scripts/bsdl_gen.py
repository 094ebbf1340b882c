#!/usr/bin/env python3
# ============================================================================
# bsdl_gen.py : BSDL of monsaraz from the pad and cell table
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import board_test
import bsr_table

BSDL = "doc/monsaraz.bsd"
TAP = "rtl/tap_unit.sv"
REVISION = "rtl/tap_revision.sv"
ENTITY = "monsaraz"
PIN_MAP_NAME = "BOND_PADS_76"

TAP_ATTRIBUTES = {
    "tdi":    "TAP_SCAN_IN",
    "tdo":    "TAP_SCAN_OUT",
    "tms":    "TAP_SCAN_MODE",
    "trst_n": "TAP_SCAN_RESET",
    "tck":    "TAP_SCAN_CLOCK",
}
TCK_MAX_HZ = 10.0e6

# test_mode low enables IEEE 1149.1 operation
COMPLIANCE_LEVEL = "0"

STANDARD_INSTRUCTIONS = ("EXTEST", "SAMPLE", "IDCODE")

# Cell kind of the table to BSDL cell design and function
CELLS = {
    "observe": ("BC_4", "observe_only"),
    "input":   ("BC_4", "input"),
    "output":  ("BC_1", "output2"),
    "control": ("BC_1", "control"),
}

# A control cell at 0 turns its pad off
DISABLE_VALUE = "0"


class BsdlError(Exception):
    pass


# ----------------------------------------------------------------------------
# TAP facts from the RTL
# ----------------------------------------------------------------------------

def source_text(path):
    """The file's text without its comments."""
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def revision_version(path, width):
    """Version bits of the revision-tie group, from which of each bit's tie
    cells drives it."""
    text = source_text(path)
    module = re.search(r"\bmodule\s+tap_revision\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise BsdlError(f"{path}: no module tap_revision")
    body = module.group(1)
    port = re.search(r"\boutput\s+(?:logic\s+|wire\s+)?\[(\d+):0\]\s*version\b", body)
    if not port:
        raise BsdlError(f"{path}: tap_revision has no output version[N:0]")
    if int(port.group(1)) + 1 != width:
        raise BsdlError(f"{path}: version is {int(port.group(1)) + 1} bits, the IDCODE takes {width}")
    if re.search(r"\bassign\b", body):
        raise BsdlError(f"{path}: tap_revision has an assign, the version must come from tie cells only")

    # Tie cells and their connections
    pins = {"sg13g2_tiehi": ("L_HI", "1"), "sg13g2_tielo": ("L_LO", "0")}
    instances = re.findall(r"\b(sg13g2_tie(?:hi|lo))\s+(\w+)\s*\(\s*\.(\w+)\s*\(([^()]*)\)\s*\)\s*;", body)
    if len(instances) != len(re.findall(r"\bsg13g2_tie(?:hi|lo)\b", body)):
        raise BsdlError(f"{path}: a tie cell is not of the form cell name (.pin (net));")
    drivers = {bit: [] for bit in range(width)}
    counts = {cell: 0 for cell in pins}
    for cell, name, pin, net in instances:
        counts[cell] += 1
        if pin != pins[cell][0]:
            raise BsdlError(f"{path}: {name} ({cell}) has pin {pin}, not {pins[cell][0]}")
        net = net.strip()
        if not net:
            continue
        match = re.fullmatch(r"version\s*\[\s*(\d+)\s*\]", net)
        if not match or int(match.group(1)) >= width:
            raise BsdlError(f"{path}: {name} drives {net}, which is not a version bit")
        drivers[int(match.group(1))].append((name, pins[cell][1]))

    # One tie cell of each pair wired
    for cell, count in counts.items():
        if count != width:
            raise BsdlError(f"{path}: {count} {cell} cells, one per version bit expected")
    bits = ""
    for bit in range(width - 1, -1, -1):
        if not drivers[bit]:
            raise BsdlError(f"{path}: version[{bit}] is wired to neither tie cell")
        if len(drivers[bit]) > 1:
            names = " and ".join(name for name, _ in drivers[bit])
            raise BsdlError(f"{path}: version[{bit}] is wired to both {names}")
        bits += drivers[bit][0][1]
    return int(bits, 2)


def tap_facts(path, revision):
    """Instruction codes, capture value and IDCODE of the TAP module."""
    text = source_text(path)
    codes = {}
    for name, width, value in re.findall(
            r"localparam\s+logic\s+\[(?:\d+):0\]\s+IR_(\w+)\s*=\s*(\d+)'b([01_]+)\s*;", text):
        value = value.replace("_", "")
        if int(width) != len(value):
            raise BsdlError(f"{path}: IR_{name} is {value}, not {width} bits")
        codes[name] = value
    if not codes:
        raise BsdlError(f"{path}: no instruction codes IR_<name>")
    lengths = {len(value) for value in codes.values()}
    if len(lengths) != 1:
        raise BsdlError(f"{path}: instruction codes of lengths {sorted(lengths)}")
    length = lengths.pop()
    for name in STANDARD_INSTRUCTIONS:
        if name not in codes:
            raise BsdlError(f"{path}: no code IR_{name}")
    if len(set(codes.values())) != len(codes):
        raise BsdlError(f"{path}: two instructions share a code")

    # IDCODE
    if re.search(r"localparam\s+logic\s+\[31:0\]\s+IDCODE\s*=", text):
        raise BsdlError(f"{path}: IDCODE is one 32-bit localparam, the TAP of revision 1.3 or "
                        "earlier. From revision 1.4 the version comes from tap_revision "
                        "and the rest from IDCODE_PART.")
    match = re.search(r"localparam\s+logic\s+\[27:0\]\s+IDCODE_PART\s*=\s*28'h([0-9A-Fa-f_]+)\s*;", text)
    if not match:
        raise BsdlError(f"{path}: no 28-bit IDCODE_PART localparam")
    part = int(match.group(1).replace("_", ""), 16)
    match = re.search(r"\btap_revision\s+\w+\s*\(\s*\.version\s*\(\s*(\w+)\s*\)\s*\)\s*;", text)
    if not match:
        raise BsdlError(f"{path}: no tap_revision instance driving the version")
    version_net = match.group(1)
    if not re.search(rf"dr_shift\s*<=\s*\{{\s*{version_net}\s*,\s*IDCODE_PART\s*\}}\s*;", text):
        raise BsdlError(f"{path}: no {{{version_net}, IDCODE_PART}} loaded in Capture-DR")
    if revision is None:
        raise BsdlError(f"{path} takes its version from tap_revision, whose file must be given "
                        "with --revision")
    idcode = revision_version(revision, 4) << 28 | part
    if idcode & 1 != 1:
        raise BsdlError(f"{path}: IDCODE 0x{idcode:08X} does not end in 1")

    match = re.search(r"state\s*==\s*CAPTURE_IR\s*\)\s*begin\s*ir_shift\s*<=\s*(\d+)'b([01]+)\s*;", text)
    if not match or int(match.group(1)) != length:
        raise BsdlError(f"{path}: no {length}-bit value loaded in Capture-IR")
    capture = match.group(2)
    if not capture.endswith("01"):
        raise BsdlError(f"{path}: Capture-IR loads {capture}, which must end in 01")
    return codes, length, capture, idcode


# ----------------------------------------------------------------------------
# BSDL text
# ----------------------------------------------------------------------------

def string_lines(items, indent="    "):
    """VHDL string literal over several lines, joined by &."""
    lines = []
    for index, item in enumerate(items):
        last = index == len(items) - 1
        lines.append(f'{indent}"{item}{"" if last else ", "}"{";" if last else " &"}')
    return lines


def ports_of(pads):
    """Signal ports in pad order, then the supplies, each with its BSDL
    direction and its pad numbers by bit (by count for a supply)."""
    ports = {}
    for pad in sorted(pads.values(), key=lambda pad: (pad.role == "supply", pad.number)):
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pad.pin)
        if pad.role == "supply":
            name, bit = pad.pin, None
        elif match:
            name, bit = match.group(1), int(match.group(2))
        else:
            name, bit = pad.pin, None
        direction = {"in": "in", "out": "out", "tristate": "out",
                     "power": "linkage", "ground": "linkage"}[pad.direction]
        entry = ports.setdefault(name, {"direction": direction, "pads": {}, "vector": False,
                                        "supply": pad.role == "supply"})
        if entry["direction"] != direction:
            raise BsdlError(f"port {name} has pads of two directions")
        if pad.role == "supply":
            entry["vector"] = True
            entry["pads"][len(entry["pads"]) + 1] = pad.number
        elif bit is not None:
            entry["vector"] = True
            if bit in entry["pads"]:
                raise BsdlError(f"{pad.pin} has two pads")
            entry["pads"][bit] = pad.number
        else:
            if entry["pads"]:
                raise BsdlError(f"{name} has two pads")
            entry["pads"][None] = pad.number
    for name, entry in ports.items():
        if entry["vector"] and not entry["supply"]:
            bits = sorted(entry["pads"])
            if bits != list(range(len(bits))):
                raise BsdlError(f"{name} has bits {bits}, not 0 upward without gaps")
    return ports


def port_range(entry):
    count = len(entry["pads"])
    if entry["supply"]:
        return f"(1 to {count})", [entry["pads"][index] for index in range(1, count + 1)]
    return f"({count - 1} downto 0)", [entry["pads"][bit] for bit in range(count - 1, -1, -1)]


def bsdl_port(pin):
    """Port reference of a table pin: bp_data[3] -> bp_data(3)."""
    return re.sub(r"\[(\d+)\]$", r"(\1)", pin)


def bsdl_text(pads, cells, codes, length, capture, idcode, tap_name=TAP, revision_name=REVISION):
    ports = ports_of(pads)
    tap = {pad.pin: pad for pad in pads.values() if pad.role == "tap"}
    if set(tap) != set(TAP_ATTRIBUTES):
        raise BsdlError(f"TAP pins {sorted(tap)}, expected {sorted(TAP_ATTRIBUTES)}")
    compliance = [pad.pin for pad in sorted(pads.values(), key=lambda pad: pad.number)
                  if pad.role == "compliance"]

    lines = [
        f"-- Generated by scripts/bsdl_gen.py from {bsr_table.TABLE}, {tap_name} and {revision_name}. "
        "Do not edit.",
        "-- ============================================================================",
        f"-- {os.path.basename(BSDL)} : BSDL of the Monsaraz-FSC die",
        "-- ============================================================================",
        "",
        f"entity {ENTITY} is",
        "",
        f'  generic (PHYSICAL_PIN_MAP : string := "{PIN_MAP_NAME}");',
        "",
    ]

    # Ports
    width = max(len(name) for name in ports)
    declarations = []
    for name, entry in ports.items():
        if entry["vector"]:
            kind = f"bit_vector {port_range(entry)[0]}"
        else:
            kind = "bit"
        declarations.append(f"    {name:<{width}} : {entry['direction']:<7} {kind}")
    lines.append("  port (")
    lines.append(";\n".join(declarations))
    lines += ["  );", ""]

    lines += [
        "  use STD_1149_1_2001.all;",
        "",
        f'  attribute COMPONENT_CONFORMANCE of {ENTITY} : entity is "STD_1149_1_2001";',
        "",
        f"  attribute PIN_MAP of {ENTITY} : entity is PHYSICAL_PIN_MAP;",
        "",
    ]

    # Pin map
    lines += [
        "  -- Pin names are pad numbers, counterclockwise from the west end of the",
        "  -- south side seen from above",
        f"  constant {PIN_MAP_NAME} : PIN_MAP_STRING :=",
    ]
    entries = []
    for name, entry in ports.items():
        if entry["vector"]:
            numbers = ", ".join(str(number) for number in port_range(entry)[1])
            entries.append(f"{name:<{width}} : ({numbers})")
        else:
            entries.append(f"{name:<{width}} : {entry['pads'][None]}")
    lines += string_lines(entries)
    lines.append("")

    # TAP
    tap_width = max(len(name) for name in TAP_ATTRIBUTES.values())
    pin_width = max(len(name) for name in TAP_ATTRIBUTES)
    for pin, attribute in TAP_ATTRIBUTES.items():
        value = f"({TCK_MAX_HZ / 1e6:.1f}e6, BOTH)" if attribute == "TAP_SCAN_CLOCK" else "true"
        lines.append(f"  attribute {attribute:<{tap_width}} of {pin:<{pin_width}} : signal is {value};")
    lines.append("")

    if compliance:
        names = ", ".join(compliance)
        levels = "".join(COMPLIANCE_LEVEL for _ in compliance)
        lines += [f"  attribute COMPLIANCE_PATTERNS of {ENTITY} : entity is",
                  f'    "({names}) ({levels})";', ""]

    # Instructions
    by_name = {}
    for name, code in codes.items():
        if name == "SAMPLE":
            by_name["SAMPLE"] = [code]
            by_name["PRELOAD"] = [code]
        else:
            by_name[name] = [code]
    private = [name for name in codes if name not in STANDARD_INSTRUCTIONS and name != "BYPASS"]
    used = set(codes.values())
    ones = "1" * length
    bypass = by_name.get("BYPASS", [])
    if ones not in used:
        bypass.append(ones)
    bypass += [format(value, f"0{length}b") for value in range(2 ** length)
               if format(value, f"0{length}b") not in used and format(value, f"0{length}b") != ones]
    by_name["BYPASS"] = bypass
    order = ["EXTEST", "SAMPLE", "PRELOAD", "IDCODE", "BYPASS"] + private
    name_width = max(len(name) for name in order)

    lines += [f"  attribute INSTRUCTION_LENGTH of {ENTITY} : entity is {length};", ""]
    lines.append(f"  attribute INSTRUCTION_OPCODE of {ENTITY} : entity is")
    lines += string_lines([f"{name:<{name_width}} ({', '.join(by_name[name])})" for name in order])
    lines += ["", f'  attribute INSTRUCTION_CAPTURE of {ENTITY} : entity is "{capture}";', ""]
    if private:
        lines += ["  -- Memory BIST control and status (Monsaraz-FSC Ports and Registers, 7.2)",
                  f"  attribute INSTRUCTION_PRIVATE of {ENTITY} : entity is",
                  f'    "{", ".join(private)}";', ""]

    # Identification
    bits = format(idcode, "032b")
    lines += [
        f"  -- 0x{idcode >> 16:04X}_{idcode & 0xFFFF:04X}. The manufacturer field is a placeholder, not an",
        "  -- assigned JEDEC code.",
        f"  attribute IDCODE_REGISTER of {ENTITY} : entity is",
        f'    "{bits[0:4]}" &{"":<14}-- version',
        f'    "{bits[4:20]}" &{"":<2}-- part number',
        f'    "{bits[20:31]}" &{"":<7}-- manufacturer',
        f'    "{bits[31]}";{"":<18}-- always 1',
        "",
        f"  attribute REGISTER_ACCESS of {ENTITY} : entity is",
    ]
    lines += string_lines(["BOUNDARY  (EXTEST, SAMPLE, PRELOAD)",
                           "DEVICE_ID (IDCODE)",
                           "BYPASS    (BYPASS)"])
    lines.append("")

    # Boundary-scan register
    count = len(cells)
    lines += [f"  attribute BOUNDARY_LENGTH of {ENTITY} : entity is {count};", ""]
    control_of = {}
    for cell in cells.values():
        if cell.kind == "control":
            control_of[cell.pad.number] = cell.number
    rows = []
    for number in sorted(cells):
        cell = cells[number]
        design, function = CELLS[cell.kind]
        port = "*" if cell.kind == "control" else bsdl_port(cell.pad.pin)
        fields = [design, port, function, "0" if cell.kind == "control" else "X"]
        if cell.kind == "output" and cell.pad.direction == "tristate":
            if cell.pad.number not in control_of:
                raise BsdlError(f"three-state pin {cell.pad.pin} has no control cell")
            fields[2] = "output3"
            fields += [str(control_of[cell.pad.number]), DISABLE_VALUE, "Z"]
        rows.append((str(number), fields))
    widths = [max(len(fields[column]) + 1 for _, fields in rows if len(fields) > column)
              for column in range(7)]
    items = []
    for number, fields in rows:
        parts = [(field + ",").ljust(widths[column] + 1) if column < len(fields) - 1 else field
                 for column, field in enumerate(fields)]
        items.append(f"{number:>{len(str(count - 1))}} ({''.join(parts)})")
    lines.append(f"  attribute BOUNDARY_REGISTER of {ENTITY} : entity is")
    lines += string_lines(items)
    lines.append("")

    lines += [
        f"  attribute DESIGN_WARNING of {ENTITY} : entity is",
        '    "The core keeps running in EXTEST and reads the pins that the board " &',
        '    "drives. After EXTEST, reset the TAP and then assert rst_n before the " &',
        '    "bitplane or SPI port is used again. SAMPLE captures live pins " &',
        '    "asynchronously to tck, so the board holds them steady around Capture-DR.";',
        "",
        f"end {ENTITY};",
    ]
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Checks of the written file
# ----------------------------------------------------------------------------

# Attribute declarations that let a VHDL analyser read a BSDL file. The types
# follow the attributes' values in IEEE 1149.1, section B.8; the strings'
# contents are not analysed here.
ATTRIBUTE_PACKAGE = """\
package STD_1149_1_2001 is
  subtype PIN_MAP_STRING is string;
  type CLOCK_LEVEL is (LOW, BOTH);
  type CLOCK_INFO is record
    FREQ  : real;
    LEVEL : CLOCK_LEVEL;
  end record;
  attribute COMPONENT_CONFORMANCE : string;
  attribute PIN_MAP               : string;
  attribute TAP_SCAN_IN           : boolean;
  attribute TAP_SCAN_OUT          : boolean;
  attribute TAP_SCAN_MODE         : boolean;
  attribute TAP_SCAN_RESET        : boolean;
  attribute TAP_SCAN_CLOCK        : CLOCK_INFO;
  attribute COMPLIANCE_PATTERNS   : string;
  attribute INSTRUCTION_LENGTH    : integer;
  attribute INSTRUCTION_OPCODE    : string;
  attribute INSTRUCTION_CAPTURE   : string;
  attribute INSTRUCTION_PRIVATE   : string;
  attribute IDCODE_REGISTER       : string;
  attribute REGISTER_ACCESS       : string;
  attribute BOUNDARY_LENGTH       : integer;
  attribute BOUNDARY_REGISTER     : string;
  attribute DESIGN_WARNING        : string;
end STD_1149_1_2001;
"""


def vhdl_check(path, work):
    """Analyses the file as VHDL with GHDL. A BSDL file uses its package
    without a library name, which VHDL does not allow, so the copy names the
    work library; every other line is analysed as it stands. The pin map's
    generic in an entity attribute is allowed only with -frelaxed."""
    if shutil.which("ghdl") is None:
        raise BsdlError("ghdl is not on the PATH")
    os.makedirs(work, exist_ok=True)
    package = os.path.join(work, "std_1149_1_2001.vhd")
    copy = os.path.join(work, os.path.basename(path) + ".vhd")
    with open(package, "w") as output:
        output.write(ATTRIBUTE_PACKAGE)
    with open(path) as source:
        text = source.read()
    use = "use STD_1149_1_2001.all;"
    if text.count(use) != 1:
        raise BsdlError(f"{path}: needs exactly one '{use}'")
    with open(copy, "w") as output:
        output.write(text.replace(use, "use work.STD_1149_1_2001.all;"))
    for source in (package, copy):
        result = subprocess.run(["ghdl", "-a", "--std=93c", "-frelaxed", "-Wno-attribute",
                                 f"--workdir={work}", source], stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, check=False)
        if result.returncode != 0 or result.stdout.strip():
            lines = result.stdout.replace(copy, path).strip().splitlines()
            raise BsdlError("GHDL analysis failed:\n" + "\n".join(lines[:12]))


def read_back(path, pads, cells):
    """Reads the file as the board test does and compares it with the table."""
    try:
        bsdl = board_test.read_bsdl(path)
    except board_test.BsdlError as error:
        raise BsdlError(str(error)) from None
    kinds = {"observe_only": "observe", "clock": "observe", "input": "input",
             "output2": "output", "output3": "output", "control": "control"}
    if len(bsdl.cells) != len(cells):
        raise BsdlError(f"{path}: {len(bsdl.cells)} cells, the table has {len(cells)}")
    for read in bsdl.cells:
        cell = cells[read.number]
        if kinds.get(read.function) != cell.kind:
            raise BsdlError(f"{path}: cell {read.number} is {read.function}, "
                            f"the table makes it {cell.kind}")
        if cell.kind != "control" and read.pin != cell.pad.pin:
            raise BsdlError(f"{path}: cell {read.number} is on {read.pin}, "
                            f"the table puts it on {cell.pad.pin}")
    for pad in pads.values():
        match = re.fullmatch(r"(\w+?)(?:\[(\d+)\])?", pad.pin)
        port = bsdl.ports.get(match.group(1).lower())
        if port is None:
            raise BsdlError(f"{path}: pad {pad.number} ({pad.pin}) has no port")
        if pad.role == "supply" or match.group(2) is None:
            placed = str(pad.number) in port.pins
        else:
            bit = int(match.group(2))
            placed = bit in port.bits and port.pins[port.bits.index(bit)] == str(pad.number)
        if not placed:
            raise BsdlError(f"{path}: {pad.pin} is not on pin {pad.number} of the pin map")
    return bsdl


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Writes the BSDL of monsaraz from the pad and "
                                     "cell table and the TAP's RTL with its revision-tie group.")
    parser.add_argument("--table", default=bsr_table.TABLE)
    parser.add_argument("--settings", default=bsr_table.SETTINGS)
    parser.add_argument("--tap", default=TAP)
    parser.add_argument("--tap-name", help="how the file's first line names the TAP's RTL (default: --tap)")
    parser.add_argument("--revision", help=f"revision-tie group of the TAP ({REVISION})")
    parser.add_argument("--revision-name",
                        help="how the file's first line names the revision-tie group (default: --revision)")
    parser.add_argument("--out", default=BSDL)
    parser.add_argument("--check", action="store_true",
                        help="compare with the committed file and change nothing")
    parser.add_argument("--vhdl-work", help="folder in which GHDL analyses the file")
    args = parser.parse_args()

    try:
        pads, cells = bsr_table.read(args.table, args.settings)
        text = bsdl_text(pads, cells, *tap_facts(args.tap, args.revision),
                         tap_name=args.tap_name or args.tap,
                         revision_name=args.revision_name or args.revision)
    except (bsr_table.TableError, BsdlError, OSError) as error:
        print(f"bsdl_gen: FAIL: {error}", file=sys.stderr)
        return 1

    sources = f"{args.table}, {args.tap} and {args.revision}"
    if not bsr_table.refresh(args.out, text, args.check, "bsdl_gen", sources):
        return 1

    try:
        if args.vhdl_work:
            vhdl_check(args.out, args.vhdl_work)
            print(f"bsdl_gen: {args.out} analysed by GHDL without a message")
        bsdl = read_back(args.out, pads, cells)
    except (BsdlError, OSError) as error:
        print(f"FAIL {error}")
        return 1
    if args.check:
        print(f"PASS {args.out}: {len(bsdl.cells)} boundary-scan cells on {len(pads)} pads, as "
              f"{sources} give them")
    return 0


if __name__ == "__main__":
    sys.exit(main())
