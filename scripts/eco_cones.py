#!/usr/bin/env python3
# ============================================================================
# eco_cones.py : changed next-state cones between two netlists
# ============================================================================

import argparse
import re
import sys

SEQUENTIAL = re.compile(r"\b(ff|latch|statetable)\s*\(|clock_gating_integrated_cell")


class EcoError(Exception):
    pass


class NoChange(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def group_bodies(text, keyword):
    """Yields (name, body) for each top-level group of this keyword."""
    pattern = re.compile(r"\b" + keyword + r"\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{")
    position = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        yield match.group(1), text[match.end():index - 1]
        position = index


def read_liberty(paths):
    """Pin directions of every cell, and whether the cell holds state. Pad
    and macro cells, from every file after the first, count as state."""
    cells = {}
    for index, path in enumerate(paths):
        with open(path, encoding="utf-8", errors="replace") as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
        for name, body in group_bodies(text, "cell"):
            pins = {}
            for keyword in ("pin", "bus"):
                for pin, pin_body in group_bodies(body, keyword):
                    direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
                    if direction:
                        pins[pin] = direction.group(1)
            cells[name] = {"pins": pins, "state": index > 0 or bool(SEQUENTIAL.search(body))}
    return cells


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
NET_BIT = re.compile(r"(" + IDENTIFIER + r")\s*(\[\s*\d+\s*\])?|(\d+'[bh][0-9a-fA-FxXzZ]+)")


def net_bits(expression, widths):
    """The bits of a connection, most significant first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for part in split_top(expression[1:-1]):
            bits.extend(net_bits(part, widths))
        return bits
    match = NET_BIT.fullmatch(expression)
    if not match:
        raise EcoError(f"connection not understood: {expression}")
    if match.group(3):
        width, value = match.group(3).split("'")
        base = 2 if value[0] in "bB" else 16
        number = int(value[1:], base)
        return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]
    name = match.group(1).rstrip()
    if match.group(2):
        return [name.removeprefix("\\") + match.group(2).replace(" ", "")]
    name = name.removeprefix("\\")
    if name in widths:
        high, low = widths[name]
        step = 1 if low <= high else -1
        return [f"{name}[{bit}]" for bit in range(high, low - step, -step)]
    return [name]


def split_top(text):
    parts, depth, current = [], 0, ""
    for char in text:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    if current.strip():
        parts.append(current)
    return parts


def read_netlist(path):
    """Ports and instances of a flat structural netlist."""
    with open(path, encoding="utf-8") as handle:
        text = re.sub(r"/\*.*?\*/|//[^\n]*", "", handle.read(), flags=re.S)
    modules = re.findall(r"\bmodule\b.*?\bendmodule\b", text, flags=re.S)
    if len(modules) != 1:
        raise EcoError(f"{path}: {len(modules)} modules, a flat netlist has one")
    body = modules[0]
    widths = {}
    ports = {"input": [], "output": []}
    statements = body.split(";")
    instances = []
    declaration = re.compile(r"\s*(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", re.S)
    instance = re.compile(r"\s*(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*)\)\s*$", re.S)
    for statement in statements[1:]:
        if statement.strip() in ("", "endmodule"):
            continue
        match = declaration.match(statement)
        if match:
            names = [name.strip().removeprefix("\\").strip() for name in match.group(5).split(",")]
            for name in names:
                if match.group(2):
                    widths[name] = (int(match.group(3)), int(match.group(4)))
                if match.group(1) in ports:
                    ports[match.group(1)].append(name)
            continue
        match = instance.match(statement)
        if not match:
            if statement.strip().startswith("endmodule"):
                continue
            raise EcoError(f"{path}: statement not understood: {statement.strip()[:80]}")
        master = match.group(1)
        name = match.group(2).removeprefix("\\")
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", match.group(3)):
            pins[pin] = net_bits(expression, widths)
        instances.append({"name": name, "master": master, "pins": pins})
    bit_ports = {}
    for direction, names in ports.items():
        bit_ports[direction] = []
        for name in names:
            bit_ports[direction].extend(net_bits(name if not name.startswith("\\") else name, widths))
    return bit_ports, instances


# ----------------------------------------------------------------------------
# Cone ends
# ----------------------------------------------------------------------------

def classify(instances, cells):
    """Splits instances into logic and the state, pad and macro cells at
    which the cones end, and lists each end's driven and read nets."""
    logic, sources, sinks = [], {}, {}
    for inst in instances:
        cell = cells.get(inst["master"])
        if cell is None:
            raise EcoError(f"no Liberty cell {inst['master']} for {inst['name']}")
        if not cell["state"] and all(cell["pins"].get(pin) in ("input", "output") for pin in inst["pins"]):
            logic.append(inst)
            continue
        for pin, bits in inst["pins"].items():
            direction = cell["pins"].get(pin)
            for bit, net in enumerate(bits):
                label = f"{inst['name']}/{pin}" + (f"[{len(bits) - 1 - bit}]" if len(bits) > 1 else "")
                if direction == "output":
                    sources[net] = label
                elif direction == "input":
                    sinks[label] = net
    return logic, sources, sinks


def cone_ends(ports, instances, cells):
    logic, sources, sinks = classify(instances, cells)
    for net in ports["input"]:
        sources.setdefault(net, net)
    for net in ports["output"]:
        sinks.setdefault("port " + net, net)
    return logic, sources, sinks


# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------

def drivers_of(instances, cells):
    drivers = {}
    for inst in instances:
        cell = cells[inst["master"]]
        inst["outputs"] = {pin for pin in inst["pins"] if cell["pins"].get(pin) == "output"}
        for pin in inst["outputs"]:
            for net in inst["pins"][pin]:
                drivers[net] = inst
    return drivers


def cone(net, drivers, sources, seen):
    """Logic instances in the fan-in of a net, up to the cone ends."""
    stack = [net]
    found = []
    while stack:
        current = stack.pop()
        if current in sources or current.startswith("1'b") or current not in drivers:
            continue
        inst = drivers[current]
        if inst["name"] in seen:
            continue
        seen.add(inst["name"])
        found.append(inst)
        for pin, bits in inst["pins"].items():
            if pin not in inst["outputs"]:
                stack.extend(bits)
    return found


def tcl_word(text):
    if re.search(r"[{}\s]", text):
        raise EcoError(f"name not written as a Tcl word: {text}")
    return "{" + text + "}"


# ----------------------------------------------------------------------------
# Changed ends
# ----------------------------------------------------------------------------

def read_changed(path):
    """Cone ends and new-cell counts of the equivalence checker's list of
    changed cone ends, with the number of ends that it compared."""
    compared = None
    changed = None
    rows = {}
    with open(path, encoding="utf-8") as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, 1):
        summary = re.fullmatch(r"#\s*(\d+) cone ends compared, (\d+) equal, (\d+) changed", line.strip())
        if summary:
            compared, equal, changed = (int(value) for value in summary.groups())
            if equal + changed != compared:
                raise EcoError(f"{path}:{number}: {compared} compared is not {equal} equal and {changed} changed")
            continue
        if not line.strip() or line.startswith("#") or re.fullmatch(r"cone end\s+new cells", line.strip()):
            continue
        row = re.fullmatch(r"(\S.*?)\s+(\d+)", line.strip())
        if not row:
            raise EcoError(f"{path}:{number}: line not understood: {line.strip()[:80]}")
        if row.group(1) in rows:
            raise EcoError(f"{path}:{number}: {row.group(1)} is named twice")
        rows[row.group(1)] = int(row.group(2))
    if compared is None:
        raise EcoError(f"{path}: no line with the number of cone ends compared")
    if changed != len(rows):
        raise EcoError(f"{path}: {changed} changed cone ends counted, {len(rows)} listed")
    return compared, rows


def main():
    parser = argparse.ArgumentParser(description="changed next-state cones between two netlists")
    parser.add_argument("--old", required=True, help="netlist of the frozen design")
    parser.add_argument("--new", required=True, help="netlist of the changed design")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file, standard cells first")
    parser.add_argument("--changed", required=True,
                        help="the equivalence checker's list of changed cone ends")
    parser.add_argument("--report", required=True, help="table of the changed cone ends")
    parser.add_argument("--tcl", required=True, help="cones of the new netlist, as Tcl lists")
    args = parser.parse_args()

    try:
        cells = read_liberty(args.lib)
        old_ports, old_instances = read_netlist(args.old)
        new_ports, new_instances = read_netlist(args.new)
        old_logic, old_sources, old_sinks = cone_ends(old_ports, old_instances, cells)
        new_logic, new_sources, new_sinks = cone_ends(new_ports, new_instances, cells)
        only_old = sorted(set(old_sinks) - set(new_sinks))
        only_new = sorted(set(new_sinks) - set(old_sinks))
        if only_old or only_new or set(old_sources.values()) != set(new_sources.values()):
            raise EcoError(f"the netlists differ in their cone ends: {len(only_old)} only in the old, "
                           f"{len(only_new)} only in the new; a register, pad or macro was added or removed")

        # Changed ends
        total = len(new_sinks)
        compared, listed = read_changed(args.changed)
        if compared != total:
            raise EcoError(f"{args.changed} compared {compared} cone ends, the netlists have {total}")
        for label in sorted(listed):
            if label not in old_sinks:
                raise EcoError(f"{args.changed} names {label}, which is not a cone end of {args.old}")
            if label not in new_sinks:
                raise EcoError(f"{args.changed} names {label}, which is not a cone end of {args.new}")
        outputs = {"port " + net for net in new_ports["output"]}
        ports = sorted(label for label in listed if label in outputs)
        if ports:
            raise EcoError(f"{args.changed} names {ports[0]} as changed, and the ECO stage does not "
                           f"handle a changed output port")
        changed = sorted(listed)
        if not changed:
            raise NoChange(f"{total} cone ends compared, every one equal")

        # The cones of the changed ends in the new netlist
        new_drivers = drivers_of(new_logic, cells)
        seen = set()
        cones = []
        for label in changed:
            net = new_sinks[label]
            found = cone(net, new_drivers, new_sources, seen)
            if len(found) != listed[label]:
                raise EcoError(f"{label}: {len(found)} cells in its cone, {listed[label]} in {args.changed}; "
                               f"the list was written for other netlists")
            cones.append((label, net, found))

        with open(args.report, "w", encoding="utf-8") as handle:
            handle.write(f"# generated by scripts/eco_cones.py from {args.old}, {args.new} and {args.changed}\n")
            handle.write(f"# {total} cone ends compared, {total - len(changed)} equal, {len(changed)} changed\n")
            handle.write(f"{'cone end':60s} {'new cells':>9s}\n")
            for label, net, found in cones:
                handle.write(f"{label:60s} {len(found):9d}\n")
        with open(args.tcl, "w", encoding="utf-8") as handle:
            handle.write(f"# generated by scripts/eco_cones.py from {args.new}\n")
            handle.write("# Changed cone ends: instance, pin and the net that drives it in the new netlist\n")
            handle.write("set eco_ends {\n")
            for label, net, found in cones:
                instance, pin = label.rsplit("/", 1)
                handle.write(f"  {{{tcl_word(instance)} {tcl_word(pin)} {tcl_word(net)}}}\n")
            handle.write("}\n\n# Logic cells of the cones: name, master and pin-net pairs\nset eco_cells {\n")
            for label, net, found in cones:
                for inst in found:
                    pairs = " ".join(f"{tcl_word(pin)} {tcl_word(bits[0])}" for pin, bits in inst["pins"].items()
                                     if bits)
                    handle.write(f"  {{{tcl_word(inst['name'])} {inst['master']} {{{pairs}}}}}\n")
            handle.write("}\n\n# Cone inputs: net and the instance and pin that drive it\nset eco_sources {\n")
            used = {bits[0] for label, net, found in cones for inst in found for bits in inst["pins"].values()
                    if bits} | {net for label, net, found in cones}
            for net in sorted(used):
                if net in new_sources:
                    label = new_sources[net]
                    if "/" in label:
                        instance, pin = label.rsplit("/", 1)
                    else:
                        instance, pin = "", label
                    handle.write(f"  {{{tcl_word(net)} {tcl_word(instance) if instance else '{}'} {tcl_word(pin)}}}\n")
            handle.write("}\n")
        print(f"eco_cones: {total} cone ends compared, {total - len(changed)} equal, {len(changed)} changed, "
              f"{sum(len(found) for label, net, found in cones)} cells in their cones")
    except NoChange as message:
        print(f"eco_cones: {message}, so there is no change to make", file=sys.stderr)
        sys.exit(1)
    except (EcoError, OSError) as error:
        print(f"eco_cones: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
