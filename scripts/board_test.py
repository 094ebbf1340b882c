#!/usr/bin/env python3
# ============================================================================
# board_test.py : board test TAP sequence from the BSDL
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

# Board levels while the pins are functional. rst_n low holds the outputs
# at the reset levels below (Monsaraz-FSC Ports and Registers, section 8),
# so the SAMPLE/PRELOAD patterns leave it low, and spi_cs_n high keeps the
# SPI port idle.
BOARD_IDLE = {"rst_n": "0", "spi_cs_n": "1"}
RESET_LEVELS = {"bp_clk": "0", "bp_valid": "0", "spi_miso": "z"}
CHIP_RESET = "rst_n"

LENGTH_SIGNATURE = 0x5A3C_96E1
PAIRS_PER_LINE = 8
BYPASS_SIGNATURE = "10110010"

CELL_DESIGNS = ("BC_1", "BC_2", "BC_4", "BC_7")
FUNCTIONS = ("input", "clock", "observe_only", "output2", "output3", "control", "controlr",
             "internal", "bidir")
RESULTS = ("Z", "WEAK0", "WEAK1", "PULL0", "PULL1", "KEEPER")


class BsdlError(Exception):
    pass


# ============================================================================
# BSDL reader
# ============================================================================

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>--[^\n]*)
  | (?P<string>"[^"\n]*")
  | (?P<number>\d+(?:\.\d+)?(?:[eE][+-]?\d+)?)
  | (?P<name>[A-Za-z][A-Za-z0-9_]*)
  | (?P<symbol>:=|[()\[\];:,&*.])
""", re.VERBOSE)


def tokens(text, path):
    position = 0
    line = 1
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise BsdlError(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        kind = match.lastgroup
        value = match.group()
        if kind == "string":
            result.append(("string", value[1:-1], line))
        elif kind == "name":
            result.append(("name", value.lower(), line))
        elif kind not in ("space", "comment"):
            result.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return result


class Reader:
    def __init__(self, items, path):
        self.items = items
        self.index = 0
        self.path = path

    def peek(self, offset=0):
        index = self.index + offset
        return self.items[index] if index < len(self.items) else ("end", "", 0)

    def take(self, kind=None, value=None):
        item = self.peek()
        if (kind and item[0] != kind) or (value and item[1] != value):
            wanted = value or kind
            raise BsdlError(f"{self.path}:{item[2]}: expected {wanted}, found '{item[1]}'")
        self.index += 1
        return item

    def until_semicolon(self):
        """Tokens up to the next semicolon outside parentheses."""
        depth = 0
        start = self.index
        while True:
            kind, value, line = self.peek()
            if kind == "end":
                raise BsdlError(f"{self.path}: statement from line {self.items[start][2]} "
                                "has no end")
            if value == "(":
                depth += 1
            elif value == ")":
                depth -= 1
            elif value == ";" and depth == 0:
                break
            self.index += 1
        value = self.items[start:self.index]
        self.index += 1
        return value


def joined_string(items, path):
    """Value of a string or of strings joined by &."""
    if not items:
        raise BsdlError(f"{path}: empty value")
    text = []
    for position, (kind, value, line) in enumerate(items):
        wanted = "string" if position % 2 == 0 else "&"
        if (wanted == "string" and kind != "string") or (wanted == "&" and value != "&"):
            raise BsdlError(f"{path}:{line}: expected a string joined by &, found '{value}'")
        if kind == "string":
            text.append(value)
    if len(items) % 2 == 0:
        raise BsdlError(f"{path}:{items[-1][2]}: value ends in &")
    return "".join(text)


def split_top(text, separator=","):
    """Parts of a text split at separators outside parentheses."""
    parts = []
    depth = 0
    current = ""
    for character in text:
        if character == "(":
            depth += 1
        elif character == ")":
            depth -= 1
        if character == separator and depth == 0:
            parts.append(current.strip())
            current = ""
        else:
            current += character
    if current.strip():
        parts.append(current.strip())
    return parts


class Port:
    def __init__(self, name, direction, bits):
        self.name = name
        self.direction = direction
        self.bits = bits
        self.pins = []


class Cell:
    def __init__(self, number, design, port, function, safe, control=None, disable=None,
                 result=None):
        self.number = number
        self.design = design
        self.port = port
        self.function = function
        self.safe = safe
        self.control = control
        self.disable = disable
        self.result = result

    @property
    def pin(self):
        """Netlist name of the cell's port bit: bp_data(3) -> bp_data[3]."""
        return None if self.port == "*" else re.sub(r"\((\d+)\)$", r"[\1]", self.port)


class Bsdl:
    def __init__(self):
        self.entity = None
        self.ports = {}
        self.pin_map = {}
        self.tap = {}
        self.tck_hz = None
        self.compliance = {}
        self.instruction_length = None
        self.opcodes = {}
        self.capture = None
        self.private = []
        self.idcode = None
        self.boundary_length = None
        self.cells = []

    def port_of(self, reference):
        match = re.fullmatch(r"(\w+)(?:\((\d+)\))?", reference)
        if not match or match.group(1) not in self.ports:
            return None, None
        port = self.ports[match.group(1)]
        if match.group(2) is None:
            return (port, None) if port.bits is None else (None, None)
        bit = int(match.group(2))
        return (port, bit) if port.bits is not None and bit in port.bits else (None, None)

    def pins(self, direction):
        """Netlist pin names of every port bit of a direction."""
        result = []
        for port in self.ports.values():
            if port.direction != direction:
                continue
            if port.bits is None:
                result.append(port.name)
            else:
                result += [f"{port.name}[{bit}]" for bit in port.bits]
        return result


def read_ports(items, path, bsdl):
    """The port clause: names, mode and type, separated by semicolons."""
    declarations = []
    current = []
    depth = 0
    for item in items:
        if item[1] == "(":
            depth += 1
        elif item[1] == ")":
            depth -= 1
        if item[1] == ";" and depth == 0:
            declarations.append(current)
            current = []
        else:
            current.append(item)
    if current:
        declarations.append(current)
    for declaration in declarations:
        values = [value for _, value, _ in declaration]
        line = declaration[0][2] if declaration else 0
        if ":" not in values:
            raise BsdlError(f"{path}:{line}: port declaration without a colon")
        colon = values.index(":")
        names = [value for value in values[:colon] if value != ","]
        rest = values[colon + 1:]
        if len(rest) < 2 or rest[0] not in ("in", "out", "inout", "buffer", "linkage"):
            raise BsdlError(f"{path}:{line}: port mode in '{' '.join(values)}'")
        direction, kind = rest[0], rest[1]
        bits = None
        if kind == "bit_vector":
            match = re.fullmatch(r"\((\d+)(to|downto)(\d+)\)", "".join(rest[2:]))
            if not match:
                raise BsdlError(f"{path}:{line}: range of {names}")
            left, sense, right = int(match.group(1)), match.group(2), int(match.group(3))
            step = 1 if sense == "to" else -1
            if (right - left) * step < 0:
                raise BsdlError(f"{path}:{line}: empty range of {names}")
            bits = list(range(left, right + step, step))
        elif kind != "bit" or len(rest) != 2:
            raise BsdlError(f"{path}:{line}: type of {names}")
        for name in names:
            if name in bsdl.ports:
                raise BsdlError(f"{path}:{line}: port {name} declared twice")
            bsdl.ports[name] = Port(name, direction, bits)


def read_pin_map(text, path, bsdl):
    used = {}
    for entry in split_top(text):
        match = re.fullmatch(r"(\w+)\s*:\s*(?:\(([^()]*)\)|(\w+))", entry)
        if not match:
            raise BsdlError(f"{path}: pin map entry '{entry}'")
        name = match.group(1).lower()
        pins = [pin.strip() for pin in match.group(2).split(",")] if match.group(2) else \
            [match.group(3)]
        if name not in bsdl.ports:
            raise BsdlError(f"{path}: pin map names {name}, which is no port")
        port = bsdl.ports[name]
        if port.pins:
            raise BsdlError(f"{path}: pin map gives {name} twice")
        count = 1 if port.bits is None else len(port.bits)
        if len(pins) != count or (port.bits is None and match.group(2)):
            raise BsdlError(f"{path}: pin map gives {len(pins)} pins for {name} of {count} bits")
        for pin in pins:
            if pin in used:
                raise BsdlError(f"{path}: pin {pin} is given to {used[pin]} and {name}")
            used[pin] = name
        port.pins = pins
        bsdl.pin_map[name] = pins
    missing = [name for name, port in bsdl.ports.items() if not port.pins]
    if missing:
        raise BsdlError(f"{path}: ports without a pin: {' '.join(missing)}")


def read_boundary(text, path, bsdl):
    for entry in split_top(text):
        match = re.fullmatch(r"(\d+)\s*\((.*)\)", entry, re.DOTALL)
        if not match:
            raise BsdlError(f"{path}: boundary register entry '{entry}'")
        fields = [field.strip() for field in match.group(2).split(",")]
        if len(fields) not in (4, 7):
            raise BsdlError(f"{path}: cell {match.group(1)} has {len(fields)} fields")
        design, port, function, safe = fields[0].upper(), fields[1].lower(), fields[2].lower(), \
            fields[3].upper()
        cell = Cell(int(match.group(1)), design, port, function, safe)
        if len(fields) == 7:
            cell.control = int(fields[4])
            cell.disable = fields[5]
            cell.result = fields[6].upper()
        bsdl.cells.append(cell)


def read_bsdl(path):
    """Reads a BSDL file and checks that its parts agree with each other."""
    text = Path(path).read_text(encoding="utf-8")
    reader = Reader(tokens(text, path), path)
    bsdl = Bsdl()
    constants = {}
    attributes = {}
    pin_map_name = None

    reader.take("name", "entity")
    bsdl.entity = reader.take("name")[1]
    reader.take("name", "is")
    while True:
        kind, value, line = reader.peek()
        if value == "generic":
            reader.take()
            items = reader.until_semicolon()
            values = [item[1] for item in items]
            if "physical_pin_map" not in values or not any(item[0] == "string" for item in items):
                raise BsdlError(f"{path}:{line}: generic without PHYSICAL_PIN_MAP and its default")
            pin_map_name = next(item[1] for item in items if item[0] == "string").lower()
        elif value == "port":
            reader.take()
            items = reader.until_semicolon()
            if items[0][1] != "(" or items[-1][1] != ")":
                raise BsdlError(f"{path}:{line}: port clause without parentheses")
            read_ports(items[1:-1], path, bsdl)
        elif value == "use":
            reader.take()
            items = reader.until_semicolon()
            if [item[1] for item in items] != ["std_1149_1_2001", ".", "all"]:
                raise BsdlError(f"{path}:{line}: use clause other than STD_1149_1_2001.all")
        elif value == "attribute":
            reader.take()
            name = reader.take("name")[1]
            reader.take("name", "of")
            target = reader.take("name")[1]
            reader.take("symbol", ":")
            entity_class = reader.take("name")[1]
            reader.take("name", "is")
            items = reader.until_semicolon()
            key = (name, target)
            if key in attributes:
                raise BsdlError(f"{path}:{line}: attribute {name} of {target} given twice")
            attributes[key] = (entity_class, items, line)
        elif value == "constant":
            reader.take()
            name = reader.take("name")[1]
            reader.take("symbol", ":")
            reader.take("name")
            reader.take("symbol", ":=")
            constants[name] = reader.until_semicolon()
        elif value == "end":
            reader.take()
            if reader.peek()[1] == bsdl.entity:
                reader.take()
            reader.take("symbol", ";")
            break
        else:
            raise BsdlError(f"{path}:{line}: unexpected '{value}'")
    if reader.peek()[0] != "end":
        raise BsdlError(f"{path}:{reader.peek()[2]}: text after the end of the entity")

    def entity_attribute(name, required=True):
        entry = attributes.pop((name, bsdl.entity), None)
        if entry is None:
            if required:
                raise BsdlError(f"{path}: no attribute {name.upper()} of {bsdl.entity}")
            return None
        if entry[0] != "entity":
            raise BsdlError(f"{path}:{entry[2]}: {name.upper()} is not an entity attribute")
        return entry[1]

    def integer(items, name):
        if len(items) != 1 or items[0][0] != "number" or not items[0][1].isdigit():
            raise BsdlError(f"{path}: {name.upper()} is not an integer")
        return int(items[0][1])

    if not bsdl.ports:
        raise BsdlError(f"{path}: no port clause")

    # Package and pins
    if joined_string(entity_attribute("component_conformance"), path) != "STD_1149_1_2001":
        raise BsdlError(f"{path}: COMPONENT_CONFORMANCE is not STD_1149_1_2001")
    items = entity_attribute("pin_map")
    if [item[1] for item in items] != ["physical_pin_map"]:
        raise BsdlError(f"{path}: PIN_MAP is not PHYSICAL_PIN_MAP")
    if pin_map_name not in constants:
        raise BsdlError(f"{path}: no constant {pin_map_name} for the pin map")
    read_pin_map(joined_string(constants[pin_map_name], path), path, bsdl)

    # TAP
    for name, role in (("tap_scan_in", "tdi"), ("tap_scan_out", "tdo"), ("tap_scan_mode", "tms"),
                       ("tap_scan_clock", "tck"), ("tap_scan_reset", "trst")):
        found = [(target, entry) for (attribute, target), entry in attributes.items()
                 if attribute == name]
        if not found and name == "tap_scan_reset":
            continue
        if len(found) != 1:
            raise BsdlError(f"{path}: {len(found)} signals carry {name.upper()}")
        target, (entity_class, items, line) = found[0]
        del attributes[(name, target)]
        if entity_class != "signal" or target not in bsdl.ports:
            raise BsdlError(f"{path}:{line}: {name.upper()} is not on a port")
        wanted = "out" if role == "tdo" else "in"
        if bsdl.ports[target].direction != wanted or bsdl.ports[target].bits is not None:
            raise BsdlError(f"{path}:{line}: {name.upper()} port {target} is not a scalar {wanted}")
        values = [item[1] for item in items]
        if name == "tap_scan_clock":
            if len(values) != 5 or values[0] != "(" or values[2] != "," or values[4] != ")" \
                    or values[3] not in ("low", "both"):
                raise BsdlError(f"{path}:{line}: TAP_SCAN_CLOCK is not (frequency, LOW or BOTH)")
            bsdl.tck_hz = float(values[1])
        elif values != ["true"]:
            raise BsdlError(f"{path}:{line}: {name.upper()} is not true")
        bsdl.tap[role] = target

    # Compliance
    items = entity_attribute("compliance_patterns", required=False)
    if items:
        match = re.fullmatch(r"\(([^()]*)\)\s*\(([01]+)\)", joined_string(items, path).strip())
        if not match:
            raise BsdlError(f"{path}: COMPLIANCE_PATTERNS is not (pins) (levels)")
        names = [name.strip().lower() for name in match.group(1).split(",")]
        levels = match.group(2)
        if len(names) != len(levels):
            raise BsdlError(f"{path}: COMPLIANCE_PATTERNS has {len(names)} pins and "
                            f"{len(levels)} levels")
        for name, level in zip(names, levels):
            port, _ = bsdl.port_of(name)
            if port is None or port.direction != "in":
                raise BsdlError(f"{path}: compliance pin {name} is not an input port")
            bsdl.compliance[name] = level

    # Instructions
    bsdl.instruction_length = integer(entity_attribute("instruction_length"), "instruction_length")
    for entry in split_top(joined_string(entity_attribute("instruction_opcode"), path)):
        match = re.fullmatch(r"(\w+)\s*\(([01,\s]+)\)", entry)
        if not match:
            raise BsdlError(f"{path}: opcode entry '{entry}'")
        codes = [code.strip() for code in match.group(2).split(",")]
        name = match.group(1).upper()
        if name in bsdl.opcodes:
            raise BsdlError(f"{path}: instruction {name} given twice")
        for code in codes:
            if len(code) != bsdl.instruction_length:
                raise BsdlError(f"{path}: {name} code {code} is not "
                                f"{bsdl.instruction_length} bits")
        bsdl.opcodes[name] = codes
    owners = {}
    for name, codes in bsdl.opcodes.items():
        for code in codes:
            if code in owners and {owners[code], name} != {"SAMPLE", "PRELOAD"}:
                raise BsdlError(f"{path}: code {code} is given to {owners[code]} and {name}")
            owners[code] = name
    for name in ("BYPASS", "EXTEST", "SAMPLE", "PRELOAD"):
        if name not in bsdl.opcodes:
            raise BsdlError(f"{path}: no opcode for {name}")
    if "1" * bsdl.instruction_length not in bsdl.opcodes["BYPASS"]:
        raise BsdlError(f"{path}: BYPASS lacks the all-ones code")
    bsdl.capture = joined_string(entity_attribute("instruction_capture"), path)
    if not re.fullmatch(r"[01X]*01", bsdl.capture) or len(bsdl.capture) != bsdl.instruction_length:
        raise BsdlError(f"{path}: INSTRUCTION_CAPTURE {bsdl.capture} is not "
                        f"{bsdl.instruction_length} bits ending in 01")
    items = entity_attribute("instruction_private", required=False)
    if items:
        bsdl.private = [name.strip().upper() for name in joined_string(items, path).split(",")]
        unknown = [name for name in bsdl.private if name not in bsdl.opcodes]
        if unknown:
            raise BsdlError(f"{path}: private instructions without opcode: {' '.join(unknown)}")

    # Identification
    items = entity_attribute("idcode_register", required="IDCODE" in bsdl.opcodes)
    if items:
        bits = joined_string(items, path)
        if not re.fullmatch(r"[01]{31}1", bits):
            raise BsdlError(f"{path}: IDCODE_REGISTER is not 32 bits ending in 1")
        if bits[20:31] == "00001111111":
            raise BsdlError(f"{path}: IDCODE_REGISTER carries the reserved manufacturer 0x07F")
        bsdl.idcode = int(bits, 2)
    entity_attribute("register_access", required=False)

    # Boundary-scan register
    bsdl.boundary_length = integer(entity_attribute("boundary_length"), "boundary_length")
    read_boundary(joined_string(entity_attribute("boundary_register"), path), path, bsdl)
    check_boundary(bsdl, path)

    entity_attribute("design_warning", required=False)
    if attributes:
        left = ", ".join(f"{name.upper()} of {target}" for name, target in attributes)
        raise BsdlError(f"{path}: attributes not understood: {left}")
    return bsdl


def check_boundary(bsdl, path):
    numbers = sorted(cell.number for cell in bsdl.cells)
    if numbers != list(range(bsdl.boundary_length)):
        raise BsdlError(f"{path}: boundary register has cells {numbers[0]} to {numbers[-1]} "
                        f"({len(numbers)} entries), not 0 to {bsdl.boundary_length - 1}")
    by_number = {cell.number: cell for cell in bsdl.cells}
    bsdl.cells.sort(key=lambda cell: cell.number)
    seen = {}
    for cell in bsdl.cells:
        where = f"{path}: cell {cell.number}"
        if cell.design not in CELL_DESIGNS:
            raise BsdlError(f"{where}: cell design {cell.design}")
        if cell.function not in FUNCTIONS:
            raise BsdlError(f"{where}: function {cell.function}")
        if cell.safe not in ("0", "1", "X"):
            raise BsdlError(f"{where}: safe value {cell.safe}")
        if cell.function in ("control", "controlr", "internal"):
            if cell.port != "*":
                raise BsdlError(f"{where}: a {cell.function} cell names port {cell.port}")
            continue
        port, bit = bsdl.port_of(cell.port)
        if port is None:
            raise BsdlError(f"{where}: {cell.port} is no port bit")
        if cell.function in ("input", "clock") and port.direction not in ("in", "inout"):
            raise BsdlError(f"{where}: input cell on {port.direction} port {cell.port}")
        if cell.function in ("output2", "output3") and port.direction not in ("out", "inout", "buffer"):
            raise BsdlError(f"{where}: output cell on {port.direction} port {cell.port}")
        if port.name in bsdl.tap.values() or port.name in bsdl.compliance:
            raise BsdlError(f"{where}: {cell.port} is a TAP or compliance pin")
        key = (cell.port, cell.function in ("output2", "output3", "bidir"))
        if key in seen:
            raise BsdlError(f"{where}: {cell.port} already has cell {seen[key]}")
        seen[key] = cell.number
        if cell.function == "output3" or cell.function == "bidir":
            if cell.control is None:
                raise BsdlError(f"{where}: {cell.function} cell without a control cell")
            control = by_number.get(cell.control)
            if control is None or control.function not in ("control", "controlr"):
                raise BsdlError(f"{where}: cell {cell.control} is not a control cell")
            if cell.disable not in ("0", "1") or cell.result not in RESULTS:
                raise BsdlError(f"{where}: disable value {cell.disable}, result {cell.result}")
        elif cell.control is not None:
            raise BsdlError(f"{where}: a {cell.function} cell with a control cell")

    # Every system pin has its cells
    for port in bsdl.ports.values():
        if port.direction == "linkage" or port.name in bsdl.tap.values() \
                or port.name in bsdl.compliance:
            continue
        references = [port.name] if port.bits is None else \
            [f"{port.name}({bit})" for bit in port.bits]
        for reference in references:
            if port.direction in ("in", "inout") and (reference, False) not in seen:
                raise BsdlError(f"{path}: input {reference} has no cell")
            if port.direction in ("out", "inout", "buffer") and (reference, True) not in seen:
                raise BsdlError(f"{path}: output {reference} has no cell")


# ============================================================================
# TAP controller
# ============================================================================

NEXT_STATE = {
    "Test-Logic-Reset": ("Run-Test/Idle", "Test-Logic-Reset"),
    "Run-Test/Idle":    ("Run-Test/Idle", "Select-DR-Scan"),
    "Select-DR-Scan":   ("Capture-DR", "Select-IR-Scan"),
    "Capture-DR":       ("Shift-DR", "Exit1-DR"),
    "Shift-DR":         ("Shift-DR", "Exit1-DR"),
    "Exit1-DR":         ("Pause-DR", "Update-DR"),
    "Pause-DR":         ("Pause-DR", "Exit2-DR"),
    "Exit2-DR":         ("Shift-DR", "Update-DR"),
    "Update-DR":        ("Run-Test/Idle", "Select-DR-Scan"),
    "Select-IR-Scan":   ("Capture-IR", "Test-Logic-Reset"),
    "Capture-IR":       ("Shift-IR", "Exit1-IR"),
    "Shift-IR":         ("Shift-IR", "Exit1-IR"),
    "Exit1-IR":         ("Pause-IR", "Update-IR"),
    "Pause-IR":         ("Pause-IR", "Exit2-IR"),
    "Exit2-IR":         ("Shift-IR", "Update-IR"),
    "Update-IR":        ("Run-Test/Idle", "Select-DR-Scan"),
}


class Sequence:
    """TAP lines with the board's drives and expectations, and a model of
    the TAP controller, so that TDO is expected only in Shift-IR and
    Shift-DR."""

    def __init__(self):
        self.lines = []
        self.state = "Test-Logic-Reset"
        self.drives = {}
        self.expects = {}
        self.levels = {}

    def comment(self, text=""):
        if text:
            self.lines.append("")
            self.lines += [f"# {line}" if line else "#" for line in text.split("\n")]

    def drive(self, levels):
        """Levels from the next line on; a pin already at its level is left
        out."""
        for pin, level in levels.items():
            if self.levels.get(pin) != level:
                self.drives[pin] = level
                self.levels[pin] = level

    def expect(self, levels):
        self.expects.update(levels)

    def statements(self, keyword, levels):
        pairs = [f"{pin} {value}" for pin, value in levels.items()]
        for start in range(0, len(pairs), PAIRS_PER_LINE):
            self.lines.append(" ".join([keyword] + pairs[start:start + PAIRS_PER_LINE]))

    def step(self, tms, tdi=0, tdo="x", note=None):
        shifting = self.state in ("Shift-DR", "Shift-IR")
        expected = tdo if shifting else "z"
        if self.drives:
            self.statements("drive", self.drives)
            self.drives = {}
        if self.expects:
            self.statements("expect", self.expects)
            self.expects = {}
        self.state = NEXT_STATE[self.state][tms]
        text = note if note is not None else self.state
        self.lines.append(f"{tms} {tdi} {expected}     # {text}")

    def reset(self, after=None):
        """Five TCK cycles with TMS high, then Run-Test/Idle; after holds
        the pin levels compared once the controller is in Test-Logic-Reset."""
        for count in range(5):
            self.step(1)
            if after and count >= 2:
                self.expect(after)
        self.step(0)

    def ir_scan(self, code, capture, after=None):
        """Loads an instruction; after holds the pin levels compared just
        after the falling edge of TCK in Update-IR."""
        if self.state != "Run-Test/Idle":
            raise BsdlError(f"IR scan from {self.state}")
        self.step(1)
        self.step(1)
        self.step(0)
        self.step(0)
        bits = code[::-1]
        for index, bit in enumerate(bits):
            last = index == len(bits) - 1
            note = f"bit {index}" + (", Exit1-IR" if last else "")
            self.step(1 if last else 0, int(bit), capture[::-1][index], note)
        self.step(1)
        if after:
            self.expect(after)
        self.step(0)

    def dr_scan(self, tdi, tdo, notes=None, after=None):
        """Shifts tdi[0] first, and tdo[i] is compared before the i-th
        shift; after holds the pin levels compared just after the falling
        edge of TCK in Update-DR."""
        if self.state != "Run-Test/Idle":
            raise BsdlError(f"DR scan from {self.state}")
        self.step(1)
        self.step(0)
        self.step(0)
        for index, (bit_in, bit_out) in enumerate(zip(tdi, tdo)):
            last = index == len(tdi) - 1
            note = notes[index] if notes else f"bit {index}"
            self.step(1 if last else 0, int(bit_in), bit_out, note + (", Exit1-DR" if last else ""))
        self.step(1)
        if after:
            self.expect(after)
        self.step(0)

    def text(self):
        return "\n".join(line.rstrip() for line in self.lines) + "\n"


# ============================================================================
# Board test
# ============================================================================

def walking(count, level):
    other = "0" if level == "1" else "1"
    return [[level if index == position else other for index in range(count)]
            for position in range(count)]


def alternating(count):
    first = ["1" if index % 2 == 0 else "0" for index in range(count)]
    return [first, ["0" if value == "1" else "1" for value in first]]


def board_test(bsdl, source, name):
    length = bsdl.boundary_length
    cells = bsdl.cells
    observed = [cell for cell in cells if cell.function in ("input", "clock", "observe_only")]
    outputs = [cell for cell in cells if cell.function in ("output2", "output3")]
    controls = [cell for cell in cells if cell.function == "control"]
    driven = sorted(outputs + controls, key=lambda cell: cell.number)
    inputs = [cell.pin for cell in observed]
    for pin in list(BOARD_IDLE) + [CHIP_RESET]:
        if pin not in inputs:
            raise BsdlError(f"board pin {pin} has no input cell in the BSDL")
    opcode = {name: codes[0] for name, codes in bsdl.opcodes.items()}

    idle = {pin: BOARD_IDLE.get(pin, "0") for pin in inputs}

    def pins_of(update):
        """Output pin levels that the update stages give."""
        levels = {}
        for cell in outputs:
            if cell.function == "output3" and update[cell.control] == cell.disable:
                levels[cell.pin] = cell.result.lower() if cell.result == "Z" else "x"
            else:
                levels[cell.pin] = update[cell.number]
        return levels

    def register(values):
        """Register image from the levels of the driven cells."""
        image = ["0"] * length
        for cell, value in zip(driven, values):
            image[cell.number] = value
        return image

    def captured(levels, functional):
        """Expected capture: inputs as driven, and outputs at their reset
        levels while the pins are functional and the chip is in reset."""
        values = ["x"] * length
        for cell in observed:
            values[cell.number] = levels[cell.pin]
        if functional and levels[CHIP_RESET] == BOARD_IDLE[CHIP_RESET]:
            for cell in outputs:
                level = RESET_LEVELS.get(cell.pin)
                if level in ("0", "1"):
                    values[cell.number] = level
                elif level == "z" and cell.function == "output3":
                    values[cell.control] = cell.disable
        return values

    enabled = {}
    for cell in outputs:
        if cell.control is not None:
            enabled[cell.control] = (cell.pin, "1" if cell.disable == "0" else "0")
    cell_notes = []
    for cell in cells:
        name = cell.pin if cell.pin else f"{enabled.get(cell.number, ('internal',))[0]} enable"
        cell_notes.append(f"cell {cell.number}, {name}")
    functional = {pin: level for pin, level in RESET_LEVELS.items()
                  if pin in [cell.pin for cell in outputs]}
    sequence = Sequence()
    sequence.lines += [
        f"# Generated by scripts/board_test.py from {source}. Do not edit.",
        "# ============================================================================",
        f"# {name} : EXTEST and SAMPLE/PRELOAD board test through the TAP",
        "# ============================================================================",
    ]

    # TAP reset and IDCODE
    levels = dict(idle)
    sequence.comment("Compliance pattern, board pins at their idle levels and the chip in reset")
    sequence.drive(bsdl.compliance)
    sequence.drive(levels)
    sequence.comment("Test-Logic-Reset by TMS, then Run-Test/Idle; the pins are functional")
    sequence.reset(functional)
    if bsdl.idcode is not None:
        sequence.comment(f"IDCODE, selected by the reset, 0x{bsdl.idcode >> 16:04X}_"
                         f"{bsdl.idcode & 0xFFFF:04X} least significant bit first")
        bits = format(bsdl.idcode, "032b")[::-1]
        sequence.dr_scan("0" * 32, bits)

    # BYPASS
    sequence.comment(f"BYPASS ({opcode['BYPASS']}): a 1-bit register that captures 0")
    sequence.ir_scan(opcode["BYPASS"], bsdl.capture)
    signature = BYPASS_SIGNATURE
    sequence.dr_scan(signature + "0", "0" + signature)

    # Length check
    sequence.comment(f"SAMPLE/PRELOAD ({opcode['SAMPLE']}); the pins stay functional")
    sequence.ir_scan(opcode["SAMPLE"], bsdl.capture, functional)
    sample_patterns = alternating(len(inputs))
    for position, pattern in enumerate(sample_patterns):
        levels = {pin: value for pin, value in zip(inputs, pattern)}
        levels[CHIP_RESET] = BOARD_IDLE[CHIP_RESET]
        sample_patterns[position] = levels
    bits = format(LENGTH_SIGNATURE, "032b")[::-1]
    sequence.comment(f"SAMPLE of the board's pins, then the length check: the {len(bits)} bits "
                     f"of 0x{LENGTH_SIGNATURE:08X}\nleave TDO after exactly {length} shifts")
    sequence.drive(sample_patterns[0])
    tdi = bits + "0" * length
    tdo = captured(sample_patterns[0], True) + list(bits)
    sequence.dr_scan(tdi, tdo, cell_notes + [f"bit {index}" for index in range(length, len(tdi))],
                     functional)

    # Output patterns
    count = len(driven)
    patterns = walking(count, "1") + walking(count, "0") + alternating(count)
    names = ([f"walking 1 on cell {cell.number}" for cell in driven]
             + [f"walking 0 on cell {cell.number}" for cell in driven]
             + ["alternating, first cell 1", "alternating, first cell 0"])
    sequence.comment(f"PRELOAD of the first EXTEST pattern ({names[0]}), SAMPLE of the\n"
                     "complementary pins; the pins stay functional")
    sequence.drive(sample_patterns[1])
    image = register(patterns[0])
    sequence.dr_scan(image, captured(sample_patterns[1], True), cell_notes, functional)

    levels = dict(idle)
    sequence.comment("Board pins back to their idle levels")
    sequence.drive(levels)
    sequence.step(0)
    sequence.comment(f"EXTEST ({opcode['EXTEST']}): the pins take the preloaded pattern at "
                     "Update-IR")
    sequence.ir_scan(opcode["EXTEST"], bsdl.capture, pins_of(image))

    sequence.comment(f"EXTEST output patterns on the {len(outputs)} outputs and "
                     f"{len(controls)} enable, checked after each\nUpdate-DR: walking 1, "
                     "walking 0, then alternating and its complement")
    for values, name in zip(patterns[1:], names[1:]):
        image = register(values)
        sequence.comment(name)
        sequence.dr_scan(image, captured(levels, False), cell_notes, pins_of(image))

    # Input patterns
    count = len(inputs)
    input_patterns = walking(count, "1") + walking(count, "0") + alternating(count)
    input_names = ([f"walking 1 on {pin}" for pin in inputs] + [f"walking 0 on {pin}" for pin in inputs]
                   + ["alternating, first pin 1", "alternating, first pin 0"])
    sequence.comment(f"EXTEST captures of the {count} inputs as the board drives them, walking 1,\n"
                     "walking 0, then alternating and its complement; the outputs keep the last "
                     "pattern")
    for values, name in zip(input_patterns, input_names):
        levels = dict(zip(inputs, values))
        sequence.comment(name)
        sequence.drive(levels)
        sequence.dr_scan(image, captured(levels, False), cell_notes, pins_of(image))

    # SAMPLE after EXTEST
    levels = dict(idle)
    sequence.comment("Board pins back to their idle levels, which asserts rst_n before the "
                     "pins turn\nfunctional")
    sequence.drive(levels)
    sequence.step(0)
    sequence.comment(f"SAMPLE/PRELOAD ({opcode['SAMPLE']}): the pins are functional from "
                     "Update-IR")
    sequence.ir_scan(opcode["SAMPLE"], bsdl.capture, functional)
    active = register([enabled[cell.number][1] if cell.function == "control" else "1"
                       for cell in driven])
    for pattern in sample_patterns:
        sequence.comment("SAMPLE of the board's pins, PRELOAD of every output driven high")
        sequence.drive(pattern)
        sequence.dr_scan(active, captured(pattern, True), cell_notes, functional)

    # TAP reset out of EXTEST
    sequence.comment("Board pins back to their idle levels")
    sequence.drive(idle)
    sequence.step(0)
    sequence.comment(f"EXTEST ({opcode['EXTEST']}) again: every output high")
    high = pins_of(active)
    sequence.ir_scan(opcode["EXTEST"], bsdl.capture, high)
    sequence.comment("Test-Logic-Reset by TMS: the pins stay driven up to the first falling "
                     "edge of TCK\nin Test-Logic-Reset and are functional after it")
    sequence.step(1)
    for levels in (high, high, functional, functional):
        sequence.expect(levels)
        sequence.step(1)
    sequence.expect(functional)
    sequence.step(0)
    return sequence.text()


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Writes the board test TAP sequence of a "
                                     "BSDL file: IDCODE, BYPASS, the register's length, EXTEST "
                                     "patterns on every output and input, SAMPLE/PRELOAD and "
                                     "the return to functional pins.")
    parser.add_argument("--bsdl", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        bsdl = read_bsdl(args.bsdl)
        text = board_test(bsdl, args.bsdl, Path(args.out).name)
    except (BsdlError, OSError) as error:
        print(f"board_test: FAIL: {error}", file=sys.stderr)
        return 1
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    steps = sum(1 for line in text.splitlines() if re.match(r"^[01] [01] ", line))
    print(f"board_test: wrote {args.out}, {steps} TCK cycles for {len(bsdl.cells)} "
          f"boundary-scan cells of {bsdl.entity}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
