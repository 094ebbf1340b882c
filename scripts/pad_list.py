#!/usr/bin/env python3
# ============================================================================
# pad_list.py : pad list of the integration notes from a DEF
# ============================================================================

import argparse
import hashlib
import os
import re
import sys
import textwrap

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import bsr_table

SIDES = ("west", "north", "east", "south")

BOND_PREFIX = "IO_BOND_"

class PadListError(Exception):
    pass


# ----------------------------------------------------------------------------
# Pad functions
# ----------------------------------------------------------------------------

# Function of each pin in the modes func, shift, bist and tap. "as func"
# means the pin keeps its functional role in that mode. The extest column
# follows from the pin's boundary-scan cells.
SAME = "as func"
MODES = ("func", "shift", "bist", "tap", "extest")

FUNCTIONS = {
    "vid_clk":   ("pixel clock, 37.125 MHz", "scan clock of pixel chains, 40 ns", "may run or stop", SAME),
    "vid_de":    ("data enable", "capture input", "any level", SAME),
    "vid_hsync": ("line sync", "capture input", "any level", SAME),
    "vid_vsync": ("frame sync", "capture input", "any level", SAME),
    "bp_clk":    ("bitplane clock, 60 MHz", "follows clk_core", SAME, SAME),
    "bp_valid":  ("beat valid", "capture output", "undefined", SAME),
    "bp_ready":  ("beat accepted", "capture input", "any level", SAME),
    "spi_sck":   ("SPI clock, up to 10 MHz", "capture input", SAME, SAME),
    "spi_cs_n":  ("SPI select", "capture input", SAME, SAME),
    "spi_mosi":  ("SPI data in", "capture input", SAME, SAME),
    "spi_miso":  ("SPI data out", "capture output", SAME, SAME),
    "tck":       ("TAP clock, up to 10 MHz", "TAP sequence only", SAME, SAME),
    "tms":       ("TAP mode select", "TAP sequence only", SAME, SAME),
    "tdi":       ("TAP data in", "TAP sequence only", SAME, SAME),
    "tdo":       ("TAP data out", "high impedance", SAME, SAME),
    "trst_n":    ("TAP reset", "TAP sequence only", SAME, SAME),
    "clk_core":  ("core clock, 120 MHz", "scan clock of core chains, 40 ns", "march clock, 120 MHz", SAME),
    "rst_n":     ("chip reset", "direct reset, high to shift", "high, pulsed after march", SAME),
    "test_mode": ("0", "1", "0", "0"),
    "scan_en":   ("0", "1 to shift, 0 to capture", "0", "0"),
    "VDD":       ("core supply, 1.2 V", SAME, SAME, SAME),
    "VSS":       ("core ground", SAME, SAME, SAME),
    "IOVDD":     ("pad supply, 3.3 V", SAME, SAME, SAME),
    "IOVSS":     ("pad ground", SAME, SAME, SAME),
}

SCAN_CHAINS = 8

COLOURS = ("blue", "green", "red")


def pin_functions(pin):
    if pin in FUNCTIONS:
        return FUNCTIONS[pin]

    match = re.fullmatch(r"vid_data\[(\d+)\]", pin)
    if match:
        bit = int(match.group(1))
        func = f"video {COLOURS[bit // 8]} bit {bit % 8}"
        shift = f"scan-in, chain {bit}" if bit < SCAN_CHAINS else "capture input"
        return (func, shift, "any level", SAME)

    match = re.fullmatch(r"bp_data\[(\d+)\]", pin)
    if match:
        bit = int(match.group(1))
        shift = f"scan-out, chain {bit}" if bit < SCAN_CHAINS else "capture output"
        return (f"beat bit {bit}", shift, "undefined", SAME)

    raise PadListError(f"no function is known for pin {pin}")


# Supply domain by net; signal pads belong to the pad ring
SUPPLY_DOMAINS = {
    "VDD":   "core",
    "VSS":   "core",
    "IOVDD": "pad ring",
    "IOVSS": "pad ring",
}


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name = words[1]
                    macros[name] = {"class": "", "size": None}
                elif name and words[0] == "CLASS":
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE" and len(words) >= 4:
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return macros


def statements(lines):
    """Yield each '- ...' statement of a DEF section as one line."""
    text = []
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("- "):
            if text:
                yield " ".join(text)
            text = [stripped]
        elif text:
            text.append(stripped)
    if text:
        yield " ".join(text)


def read_def(path):
    design = {"units": None, "die": None, "components": {}, "pins": {}, "nets": {}}
    section = None
    sections = {"COMPONENTS": [], "PINS": [], "NETS": [], "SPECIALNETS": []}

    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if section:
                if key == "END" and len(words) > 1 and words[1] == section:
                    section = None
                elif section in ("NETS", "SPECIALNETS"):
                    # Routing geometry follows the connections and is not needed
                    if key == "-" or (sections[section] and "+" not in sections[section][-1]
                                      and ";" not in sections[section][-1]):
                        sections[section].append(line)
                else:
                    sections[section].append(line)
                continue
            if key in sections:
                section = key
            elif key == "UNITS":
                design["units"] = int(words[3])
            elif key == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                xs, ys = numbers[0::2], numbers[1::2]
                design["die"] = (min(xs), min(ys), max(xs), max(ys))

    if design["units"] is None or design["die"] is None:
        raise PadListError(f"{path}: no UNITS or DIEAREA")
    if not sections["COMPONENTS"]:
        raise PadListError(f"{path}: no COMPONENTS section")

    placement = re.compile(r"^- (\S+) (\S+) .*\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
    for text in statements(sections["COMPONENTS"]):
        match = placement.search(text)
        if match:
            name, master, x, y, orient = match.groups()
            design["components"][name] = (master, int(x), int(y), orient)

    for text in statements(sections["PINS"]):
        name = text.split()[1]
        direction = re.search(r"\+ DIRECTION (\w+)", text)
        use = re.search(r"\+ USE (\w+)", text)
        design["pins"][name] = (direction.group(1) if direction else "",
                                use.group(1) if use else "SIGNAL")

    for section in ("SPECIALNETS", "NETS"):
        for text in statements(sections[section]):
            head = text.split("+", 1)[0].split(";", 1)[0]
            name = head.split()[1]
            terms = re.findall(r"\( (\S+) (\S+) \)", head)
            design["nets"].setdefault(name, set()).update(terms)

    return design


def read_liberty_pads(path, cells):
    """Pad pin capacitance and the largest characterized load of each cell."""
    with open(path) as lib:
        text = lib.read()
    result = {}
    for cell in cells:
        start = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)" % re.escape(cell), text)
        if not start:
            raise PadListError(f"{path}: no cell {cell}")
        following = re.search(r"\bcell\s*\(", text[start.end():])
        body = text[start.end():start.end() + following.start()] if following else text[start.end():]
        pin = re.search(r"\bpin\s*\(\s*\"?pad\"?\s*\)", body)
        if not pin:
            raise PadListError(f"{path}: cell {cell} has no pin pad")
        after = body[pin.end():]
        next_pin = re.search(r"\bpin\s*\(", after)
        pin_body = after[:next_pin.start()] if next_pin else after
        capacitance = re.search(r"(?<![_\w])capacitance\s*:\s*([0-9.eE+-]+)", pin_body)
        loads = []
        for index in re.findall(r"index_2\s*\(\s*\"([^\"]*)\"", pin_body):
            loads.extend(float(value) for value in index.split(","))
        if not loads:
            raise PadListError(f"{path}: cell {cell} has no load table on pin pad")
        result[cell] = (float(capacitance.group(1)) if capacitance else 0.0, max(loads))
    return result


def read_board_load(path):
    """Board load and bond pad capacitance of every output, in pF."""
    board = None
    bond = None
    wire_load = False
    with open(path) as sdc:
        for line in sdc:
            match = re.match(r"\s*set_load\s+([0-9.]+)\s+\[all_outputs\]", line)
            if match:
                board = float(match.group(1))
            match = re.match(r"\s*set\s+bond_pad_load\s+([0-9.]+)", line)
            if match:
                bond = float(match.group(1))
            if re.match(r"\s*set_load\s+-wire_load\s+\$bond_pad_load\s+\[all_outputs\]", line):
                wire_load = True
    if board is None:
        raise PadListError(f"{path}: no set_load on all_outputs")
    if bond is None or not wire_load:
        raise PadListError(f"{path}: no bond pad load on all_outputs")
    return board, bond


def read_chains(path):
    chains = {}
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if words and words[0] == "chain":
                chains[int(words[1])] = (words[2], words[3])
    if not chains:
        raise PadListError(f"{path}: no chain headers")
    return chains


# ----------------------------------------------------------------------------
# Pads
# ----------------------------------------------------------------------------

def placed_box(component, macros, units):
    master, x, y, orient = component
    if master not in macros or macros[master]["size"] is None:
        raise PadListError(f"no LEF size for {master}")
    width, height = macros[master]["size"]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    x0 = x / units
    y0 = y / units
    return (x0, y0, x0 + width, y0 + height)


def centre(box):
    return ((box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0)


def side_of(box, die):
    distances = {
        "west": box[0] - die[0],
        "east": die[2] - box[2],
        "south": box[1] - die[1],
        "north": die[3] - box[3],
    }
    return min(distances, key=distances.get)


def outer_edge_touch(side, pad, bond, tolerance=0.0005):
    if side == "west":
        return abs(bond[2] - pad[0]) < tolerance and pad[1] <= bond[1] and bond[3] <= pad[3]
    if side == "east":
        return abs(bond[0] - pad[2]) < tolerance and pad[1] <= bond[1] and bond[3] <= pad[3]
    if side == "south":
        return abs(bond[3] - pad[1]) < tolerance and pad[0] <= bond[0] and bond[2] <= pad[2]
    return abs(bond[1] - pad[3]) < tolerance and pad[0] <= bond[0] and bond[2] <= pad[2]


def collect_pads(design, macros):
    units = design["units"]
    die = [value / units for value in design["die"]]

    pads = []
    for name, component in design["components"].items():
        master = component[0]
        kind = macros.get(master, {}).get("class", "")
        if kind.startswith("PAD") and kind != "PAD SPACER":
            pads.append(name)
    if not pads:
        raise PadListError("no pad cells in the DEF")

    missing = [name for name in pads if BOND_PREFIX + name not in design["components"]]
    if missing:
        raise PadListError(f"{len(missing)} of {len(pads)} pads have no bond pad "
                           f"{BOND_PREFIX}<pad>: {' '.join(sorted(missing)[:6])}"
                           + (" ..." if len(missing) > 6 else ""))

    # Port of each pad: the one on the net that joins its pad pin or its
    # bond pad
    port_of = {}
    for terms in design["nets"].values():
        ports = [pin for instance, pin in terms if instance == "PIN"]
        for instance, pin in terms:
            if pin == "pad" and ports:
                port_of.setdefault(instance, ports[0])

    rows = []
    for name in pads:
        master = design["components"][name][0]
        pad_box = placed_box(design["components"][name], macros, units)
        bond_box = placed_box(design["components"][BOND_PREFIX + name], macros, units)
        side = side_of(pad_box, die)
        if not outer_edge_touch(side, pad_box, bond_box):
            raise PadListError(f"bond pad of {name} does not lie against the outer edge of the pad")

        port = port_of.get(name) or port_of.get(BOND_PREFIX + name)
        if port is None:
            raise PadListError(f"no net joins {name} to a port")
        if port not in design["pins"]:
            raise PadListError(f"port {port} of {name} is not in PINS")
        direction, use = design["pins"][port]

        rows.append({
            "instance": name,
            "cell": master,
            "pin": port,
            "direction": direction,
            "use": use,
            "side": side,
            "pad": centre(pad_box),
            "bond": centre(bond_box),
        })

    unpadded = sorted(set(design["pins"]) - {row["pin"] for row in rows})
    if unpadded:
        raise PadListError(f"ports without a pad: {' '.join(unpadded)}")

    for side in SIDES:
        on_side = [row for row in rows if row["side"] == side]
        axis = 1 if side in ("west", "east") else 0
        on_side.sort(key=lambda row: row["pad"][axis])
        for position, row in enumerate(on_side, start=1):
            row["position"] = position
    rows.sort(key=lambda row: (SIDES.index(row["side"]), row["position"]))
    return rows, die


def check_chains(rows, chains):
    by_instance = {row["instance"]: row for row in rows}
    for index, (scan_in, scan_out) in sorted(chains.items()):
        for instance, expected in ((scan_in, f"scan-in, chain {index}"),
                                   (scan_out, f"scan-out, chain {index}")):
            if instance not in by_instance:
                raise PadListError(f"chain {index}: pad {instance} is not in the DEF")
            shift = pin_functions(by_instance[instance]["pin"])[1]
            if shift != expected:
                raise PadListError(f"chain {index}: {instance} is listed as '{shift}', "
                                   f"the chain file makes it '{expected}'")
    listed = sum(1 for row in rows if row["use"] == "SIGNAL"
                 and pin_functions(row["pin"])[1].startswith("scan-"))
    if listed != 2 * len(chains):
        raise PadListError(f"{listed} scan pads listed against {len(chains)} chains in the chain file")


def check_numbering(rows, pads):
    """Gives each row its pad number from its place in the DEF, counting
    counterclockwise seen from above from the west end of the south side,
    and checks it against the pad and cell table."""
    counts = {side: sum(1 for row in rows if row["side"] == side) for side in SIDES}
    first = {"south": 0, "east": counts["south"], "north": counts["south"] + counts["east"],
             "west": counts["south"] + counts["east"] + counts["north"]}
    for row in rows:
        side = row["side"]
        if side in ("south", "east"):
            row["number"] = first[side] + row["position"]
        else:
            row["number"] = first[side] + counts[side] + 1 - row["position"]
    if sorted(pads) != sorted(row["number"] for row in rows):
        raise PadListError(f"the DEF holds {len(rows)} pads and the table {len(pads)}")
    for row in rows:
        pad = pads[row["number"]]
        if (pad.instance, pad.pin) != (row["instance"], row["pin"]):
            raise PadListError(f"pad {row['number']} is {row['instance']} ({row['pin']}) in the "
                               f"DEF and {pad.instance} ({pad.pin}) in {bsr_table.TABLE}")
        row["cells"] = pad.cells


def cell_text(cells):
    if not cells:
        return "--"
    return ", ".join(f"{cell.number} {cell.kind.replace('observe', 'observe-only')}"
                     for cell in cells)


def extest_function(row):
    """Use of a pin in EXTEST, from its boundary-scan cells."""
    kinds = {cell.kind for cell in row.get("cells", [])}
    if "output" in kinds:
        return "update stage"
    if kinds:
        return "captured"
    if row["pin"] == "test_mode":
        return "0"
    return SAME


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def number(value):
    text = f"{value:.3f}".rstrip("0")
    return text + "0" if text.endswith(".") else text


def prose(value):
    text = f"{value:,.3f}".rstrip("0").rstrip(".")
    return text


def load_text(value):
    return f"{value:.2f}".rstrip("0").rstrip(".") + " pF"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def electrical(row, board_load, liberty):
    cell = row["cell"]
    if row["use"] in ("POWER", "GROUND"):
        direction = "supply" if row["use"] == "POWER" else "ground"
        return direction, "--", SUPPLY_DOMAINS.get(row["pin"], row["pin"]), "--"

    drive = re.search(r"(\d+)mA", cell)
    drive = f"{drive.group(1)} mA" if drive else "--"
    if row["direction"] == "INPUT":
        return "input", drive, SUPPLY_DOMAINS["IOVDD"], "--"

    direction = "three-state" if "Tri" in cell else "output"
    own, limit = liberty[cell]
    total = sum(board_load) + own
    if total > limit + 1e-9:
        load = f"{load_text(board_load[0])}, {load_text(total)} at pin"
    else:
        load = load_text(board_load[0])
    return direction, drive, SUPPLY_DOMAINS["IOVDD"], load


def write_list(rows, die, board_load, liberty, section, def_path, def_hash, revision):
    out = []
    out.append(".. " + "=" * 75)
    out.append(".. pad_list.rst : pad list of monsaraz, generated")
    out.append(".. " + "=" * 75)
    out.append("..")
    out.append(f".. Generated by scripts/pad_list.py from {def_path} "
               f"(sha256 {def_hash[:12]}). Do not edit.")
    out.append("")

    # Summary and the three-state load, from the Liberty ranges
    counts = {side: sum(1 for row in rows if row["side"] == side) for side in SIDES}
    width = prose(die[2] - die[0])
    height = prose(die[3] - die[1])
    summary = (f"These tables give the pads of revision {revision} and were generated from "
               f"``{def_path}``. It holds {len(rows)} pads "
               f"on a die of {width} x {height} um, with "
               + ", ".join(f"{counts[side]} on the {side} side" for side in SIDES[:-1])
               + f" and {counts['south']} on the south side. "
               f"Every output is timed into a board load of {load_text(board_load[0])} "
               f"and the {board_load[1]:g} pF of its bond pad. "
               f"Pads are numbered from 1 to {len(rows)} counterclockwise, seen from above, "
               f"from the west end of the south side, and these numbers are the pin names in "
               f"the BSDL file. The cells column gives the boundary-scan cells of each pin "
               f"as ``{bsr_table.TABLE}`` numbers them, and the extest column what they do "
               f"with the pin in EXTEST.")
    over = sorted({row["cell"] for row in rows if row["cell"] in liberty
                   and sum(board_load) + liberty[row["cell"]][0] > liberty[row["cell"]][1] + 1e-9})
    for cell in over:
        own, limit = liberty[cell]
        pins = [f"``{row['pin']}``" for row in rows if row["cell"] == cell]
        pins = " and ".join([", ".join(pins[:-1]), pins[-1]]) if len(pins) > 1 else pins[0]
        summary += (f" The pad capacitance of ``{cell}`` ({pins}) is {load_text(own)}, "
                    f"so each of these pins sees {load_text(sum(board_load) + own)} with the "
                    f"board and the bond pad, while the kit "
                    f"characterizes the cell up to {load_text(limit)} in total.")
    out.extend(textwrap.wrap(summary, 78, break_on_hyphens=False))
    out.append("")

    for number_in_section, side in enumerate(SIDES, start=1):
        title = f"{section}.{number_in_section} {side.capitalize()} Side"
        on_side = [row for row in rows if row["side"] == side]
        order = ("south to north" if side in ("west", "east") else "west to east")

        out.append(title)
        out.append("-" * len(title))
        out.append("")
        out.extend(textwrap.wrap(
            f"The following table gives the place of each pad on the {side} side, "
            f"from {order}, with the centres of the pad cell and its bond pad in "
            f"die coordinates.", 78))
        out.append("")
        place_rows = []
        for row in on_side:
            place_rows.append([
                row["position"], row["number"], f"``{row['instance']}``", f"``{row['pin']}``",
                f"``{row['cell']}``", number(row["pad"][0]), number(row["pad"][1]),
                number(row["bond"][0]), number(row["bond"][1]),
            ])
        out.extend(table(["Position", "Pad", "Instance", "Pin", "Pad cell",
                          "Pad x (um)", "Pad y (um)", "Bond x (um)", "Bond y (um)"], place_rows))
        out.append("")
        out.extend(textwrap.wrap(
            f"The following table gives the electrical data of the {side} side, the "
            f"boundary-scan cells and the use of each pin in every mode.", 78, break_on_hyphens=False))
        out.append("")
        use_rows = []
        for row in on_side:
            direction, drive, domain, load = electrical(row, board_load, liberty)
            use_rows.append([row["position"], row["number"], f"``{row['pin']}``", direction, drive,
                             domain, load, cell_text(row["cells"]), *pin_functions(row["pin"]),
                             extest_function(row)])
        out.extend(table(["Position", "Pad", "Pin", "Direction", "Drive", "Domain", "Board load",
                          "Cells", *MODES], use_rows))
        out.append("")

    return "\n".join(out).rstrip() + "\n"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write the pad list of the integration notes from a DEF.")
    parser.add_argument("--def", dest="def_path", required=True, help="layout DEF with pads and bond pads")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the pad and bond pad masters")
    parser.add_argument("--lib", required=True, help="Liberty of the pad cells")
    parser.add_argument("--sdc", required=True, help="constraint file with the board load")
    parser.add_argument("--chains", help="scan chain file to check the scan pads against")
    parser.add_argument("--section", default="3", help="section number of the pad list")
    parser.add_argument("--revision", required=True, help="revision of the design that the layout holds")
    parser.add_argument("--table", default=bsr_table.TABLE, help="pad and boundary-scan cell table")
    parser.add_argument("--settings", default=bsr_table.SETTINGS,
                        help="floorplan settings with the pad ring")
    parser.add_argument("--out", help="output file, standard output if absent")
    args = parser.parse_args()

    try:
        macros = read_lef(args.lef)
        design = read_def(args.def_path)
        rows, die = collect_pads(design, macros)
        pads, _ = bsr_table.read(args.table, args.settings)
        check_numbering(rows, pads)
        for row in rows:
            if row["use"] == "SIGNAL":
                pin_functions(row["pin"])
        if args.chains:
            check_chains(rows, read_chains(args.chains))
        outputs = sorted({row["cell"] for row in rows if row["direction"] == "OUTPUT"})
        liberty = read_liberty_pads(args.lib, outputs)
        board_load = read_board_load(args.sdc)
        with open(args.def_path, "rb") as source:
            def_hash = hashlib.sha256(source.read()).hexdigest()
        text = write_list(rows, die, board_load, liberty, args.section, args.def_path, def_hash, args.revision)
    except (PadListError, bsr_table.TableError, OSError) as error:
        print(f"pad_list: {error}", file=sys.stderr)
        return 1

    if args.out:
        with open(args.out, "w") as out:
            out.write(text)
    else:
        sys.stdout.write(text)
    print(f"pad_list: {len(rows)} pads from {args.def_path}", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
