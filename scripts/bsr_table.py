# ============================================================================
# bsr_table.py : reader of the pad and boundary-scan cell table
# ============================================================================

import csv
import difflib
import re

TABLE = "rtl/boundary_scan.csv"
SETTINGS = "flow/settings.tcl"

ROLES = ("system", "tap", "compliance", "supply")
DIRECTIONS = ("in", "out", "tristate", "power", "ground")
KINDS = ("observe", "input", "output", "control")

# Cell kinds that each pin direction allows, in the order of its cells
KINDS_OF = {
    "in":       (("input",), ("observe",)),
    "out":      (("output",),),
    "tristate": (("output", "control"),),
}


class TableError(Exception):
    pass


class Pad:
    def __init__(self, number, instance, pin, role, direction):
        self.number = number
        self.instance = instance
        self.pin = pin
        self.role = role
        self.direction = direction
        self.cells = []


class Cell:
    def __init__(self, number, kind, pad):
        self.number = number
        self.kind = kind
        self.pad = pad

    @property
    def pin(self):
        return self.pad.pin

    @property
    def name(self):
        """Instance name of the cell in the ring module."""
        base = re.sub(r"\[(\d+)\]", r"_\1", self.pad.pin)
        if self.kind == "control":
            base += "_en"
        return f"cell_{self.number:02d}_{base}"


def ring_order(settings=SETTINGS):
    """Pad instances by pad number: counterclockwise seen from above, from
    the west end of the south side."""
    with open(settings) as source:
        text = source.read()
    sides = {}
    for side in ("west", "north", "east", "south"):
        match = re.search(r"set ::plan\(pads_%s\) \{([^}]*)\}" % side, text)
        if not match:
            raise TableError(f"{settings}: no pad list for the {side} side")
        sides[side] = match.group(1).split()
    # The settings list west and east from south to north, north and south
    # from west to east
    return (sides["south"] + sides["east"]
            + list(reversed(sides["north"])) + list(reversed(sides["west"])))


def read(path=TABLE, settings=SETTINGS):
    """Pads by number and cells by number, checked against the ring."""
    pads = {}
    cells = {}
    with open(path) as source:
        lines = [line for line in source if not line.startswith("#")]
    reader = csv.DictReader(lines)
    expected = ["pad", "instance", "pin", "role", "direction", "cell", "kind"]
    if reader.fieldnames != expected:
        raise TableError(f"{path}: columns {reader.fieldnames}, not {expected}")

    for line, row in enumerate(reader, start=2):
        where = f"{path}: row {line}"
        try:
            number = int(row["pad"])
        except ValueError:
            raise TableError(f"{where}: pad number {row['pad']!r}")
        if row["role"] not in ROLES:
            raise TableError(f"{where}: role {row['role']!r}")
        if row["direction"] not in DIRECTIONS:
            raise TableError(f"{where}: direction {row['direction']!r}")
        pad = pads.get(number)
        if pad is None:
            pad = Pad(number, row["instance"], row["pin"], row["role"], row["direction"])
            pads[number] = pad
        elif (pad.instance, pad.pin, pad.role, pad.direction) != \
             (row["instance"], row["pin"], row["role"], row["direction"]):
            raise TableError(f"{where}: pad {number} differs from its first row")
        if row["cell"] == "" and row["kind"] == "":
            continue
        if row["kind"] not in KINDS:
            raise TableError(f"{where}: cell kind {row['kind']!r}")
        try:
            cell_number = int(row["cell"])
        except ValueError:
            raise TableError(f"{where}: cell number {row['cell']!r}")
        if cell_number in cells:
            raise TableError(f"{where}: cell {cell_number} given twice")
        cell = Cell(cell_number, row["kind"], pad)
        cells[cell_number] = cell
        pad.cells.append(cell)

    check(pads, cells, settings)
    return pads, cells


def check(pads, cells, settings):
    order = ring_order(settings)
    if sorted(pads) != list(range(1, len(order) + 1)):
        raise TableError(f"pads numbered {min(pads)} to {max(pads)} with gaps, "
                         f"or not the {len(order)} pads of the ring")
    for number, instance in enumerate(order, start=1):
        if pads[number].instance != instance:
            raise TableError(f"pad {number} is {pads[number].instance} in the table "
                             f"and {instance} in the ring")

    if sorted(cells) != list(range(len(cells))):
        raise TableError("cell numbers do not run from 0 without gaps")

    for pad in pads.values():
        kinds = tuple(cell.kind for cell in pad.cells)
        if pad.role == "system":
            allowed = KINDS_OF.get(pad.direction, ())
            if kinds not in allowed:
                raise TableError(f"pad {pad.number} ({pad.pin}): cells {kinds} "
                                 f"for direction {pad.direction}")
        elif kinds:
            raise TableError(f"pad {pad.number} ({pad.pin}): a {pad.role} pin has no cell")

    # Cell 0 follows tdo, and the cells run on round the ring to tdi
    tdo = [pad.number for pad in pads.values() if pad.pin == "tdo"]
    tdi = [pad.number for pad in pads.values() if pad.pin == "tdi"]
    if len(tdo) != 1 or len(tdi) != 1:
        raise TableError("the table needs one tdo and one tdi pad")
    count = len(pads)

    def distance(cell):
        return ((cell.pad.number - tdo[0]) % count, cell.pad.cells.index(cell))

    walk = sorted(cells.values(), key=distance)
    if [cell.number for cell in walk] != sorted(cells):
        wrong = next(cell for index, cell in enumerate(walk) if cell.number != index)
        raise TableError(f"cell {wrong.number} ({wrong.pin}) is out of ring order from tdo")
    if (tdi[0] - tdo[0]) % count != count - 1:
        raise TableError("tdi does not stand just before tdo in the ring")


def buses(pads):
    """Pins grouped into scalars and buses: name -> sorted bit list or None."""
    groups = {}
    for pad in sorted(pads.values(), key=lambda pad: pad.number):
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pad.pin)
        if match:
            groups.setdefault(match.group(1), []).append(int(match.group(2)))
        elif pad.role != "supply":
            groups[pad.pin] = None
    for bits in groups.values():
        if bits is not None:
            bits.sort()
    return groups


def refresh(path, text, check, program, sources):
    """Write a generated file, or with check compare it and change nothing.
    Returns False where check finds the committed file differing."""
    try:
        with open(path) as current:
            old = current.read()
    except FileNotFoundError:
        old = ""
    if old == text:
        print(f"{program}: {path} up to date")
        return True
    if check:
        diff = difflib.unified_diff(old.splitlines(), text.splitlines(), path, "generated", lineterm="")
        print("\n".join(list(diff)[:40]))
        print(f"FAIL {path} differs from the file generated from {sources}")
        return False
    with open(path, "w") as output:
        output.write(text)
    print(f"{program}: wrote {path}")
    return True
