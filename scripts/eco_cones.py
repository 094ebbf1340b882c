#!/usr/bin/env python3
# ============================================================================
# eco_cones.py : changed next-state cones between two netlists
# ============================================================================

import argparse
import hashlib
import json
import os
import re
import subprocess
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
# Cut netlist
# ----------------------------------------------------------------------------

def point_name(instance, pin, bit, width):
    label = f"{instance}/{pin}" + (f"[{width - 1 - bit}]" if width > 1 else "")
    return label, "p_" + hashlib.sha1(label.encode()).hexdigest()[:20]


def classify(instances, cells):
    """Splits instances into logic and the state, pad and macro cells at
    which the cones end, and lists each end's driven and read points."""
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
                label, point = point_name(inst["name"], pin, bit, len(bits))
                if direction == "output":
                    sources[net] = (label, point)
                elif direction == "input":
                    sinks[label] = (point, net)
    return logic, sources, sinks


def cone_ends(ports, instances, cells):
    logic, sources, sinks = classify(instances, cells)
    for net in ports["input"]:
        sources.setdefault(net, (net, "p_" + hashlib.sha1(net.encode()).hexdigest()[:20]))
    for net in ports["output"]:
        label = "port " + net
        sinks.setdefault(label, ("p_" + hashlib.sha1(label.encode()).hexdigest()[:20], net))
    return logic, sources, sinks


def drivers_of(instances, cells):
    drivers = {}
    for inst in instances:
        cell = cells[inst["master"]]
        inst["outputs"] = {pin for pin in inst["pins"] if cell["pins"].get(pin) == "output"}
        for pin in inst["outputs"]:
            for net in inst["pins"][pin]:
                drivers[net] = inst
    return drivers


def signatures(sinks, sources, drivers):
    """A structural signature of each cone end, blind to buffers, so that
    equal cones need no proof."""
    memo = {}

    def signature(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if current in sources:
                memo[current] = "source " + sources[current][0]
            elif current.startswith("1'b") or current not in drivers:
                memo[current] = current if current.startswith("1'b") else "undriven"
            else:
                inst = drivers[current]
                inputs = [(pin, bits[0]) for pin, bits in sorted(inst["pins"].items())
                          if pin not in inst["outputs"] and bits]
                missing = [child for pin, child in inputs if child not in memo]
                if missing:
                    stack.extend(missing)
                    continue
                if inst["master"].startswith("sg13g2_buf_"):
                    memo[current] = memo[inputs[0][1]]
                else:
                    output = next(pin for pin in inst["outputs"] if current in inst["pins"][pin])
                    text = "|".join([inst["master"], output] + [f"{pin}={memo[child]}" for pin, child in inputs])
                    memo[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return memo[net]

    return {label: signature(net) for label, (point, net) in sinks.items()}


def write_cut(path, module, labels, sources, sinks, drivers, prefix):
    """The cones of these ends alone, with every cone end as a port."""
    names = {}

    def wire(net):
        if net.startswith("1'b"):
            return net
        if net in sources:
            return sources[net][1]
        if net not in names:
            names[net] = f"{prefix}{len(names)}"
        return names[net]

    seen = set()
    lines = []
    outputs = []
    for label in labels:
        point, net = sinks[label]
        for inst in cone(net, drivers, sources, seen):
            connections = ", ".join(f".{pin}({wire(bits[0])})" for pin, bits in inst["pins"].items() if bits)
            lines.append(f"  {inst['master']} {prefix}cell{len(lines)} ({connections});")
        lines.append(f"  assign {point} = {wire(net)};")
        outputs.append(point)
    inputs = sorted({point for label, point in sources.values()})
    with open(path, "w", encoding="utf-8") as handle:
        handle.write(f"module {module} (\n  " + ",\n  ".join(inputs + outputs) + "\n);\n")
        for point in inputs:
            handle.write(f"  input {point};\n")
        for point in outputs:
            handle.write(f"  output {point};\n")
        for name in names.values():
            handle.write(f"  wire {name};\n")
        handle.write("\n".join(lines) + "\nendmodule\n")


# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------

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


def main():
    parser = argparse.ArgumentParser(description="changed next-state cones between two netlists")
    parser.add_argument("--old", required=True, help="netlist of the frozen design")
    parser.add_argument("--new", required=True, help="netlist of the changed design")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file, standard cells first")
    parser.add_argument("--work", required=True, help="folder of the cut netlists and the proof")
    parser.add_argument("--report", required=True, help="table of the changed cone ends")
    parser.add_argument("--tcl", required=True, help="cones of the new netlist, as Tcl lists")
    args = parser.parse_args()

    try:
        cells = read_liberty(args.lib)
        os.makedirs(args.work, exist_ok=True)
        old_ports, old_instances = read_netlist(args.old)
        new_ports, new_instances = read_netlist(args.new)
        old_logic, old_sources, old_sinks = cone_ends(old_ports, old_instances, cells)
        new_logic, new_sources, new_sinks = cone_ends(new_ports, new_instances, cells)
        only_old = sorted(set(old_sinks) - set(new_sinks))
        only_new = sorted(set(new_sinks) - set(old_sinks))
        source_labels = lambda sources: {label for label, point in sources.values()}
        if only_old or only_new or source_labels(old_sources) != source_labels(new_sources):
            raise EcoError(f"the netlists differ in their cone ends: {len(only_old)} only in the old, "
                           f"{len(only_new)} only in the new; a register, pad or macro was added or removed")

        # Ends whose cones are built alike are equal. The others are proved
        # combinationally, with the state cut at the cone ends.
        old_drivers = drivers_of(old_logic, cells)
        new_drivers = drivers_of(new_logic, cells)
        old_signatures = signatures(old_sinks, old_sources, old_drivers)
        new_signatures = signatures(new_sinks, new_sources, new_drivers)
        candidates = sorted(label for label in new_sinks if old_signatures[label] != new_signatures[label])
        if not candidates:
            raise NoChange(f"{len(new_sinks)} cone ends compared, every one built alike")
        write_cut(os.path.join(args.work, "old_cut.v"), "old_cut", candidates, old_sources, old_sinks,
                  old_drivers, "a")
        write_cut(os.path.join(args.work, "new_cut.v"), "new_cut", candidates, new_sources, new_sinks,
                  new_drivers, "b")
        script = os.path.join(args.work, "proof.ys")
        with open(script, "w", encoding="utf-8") as handle:
            handle.write(f"read_liberty -ignore_miss_func {args.lib[0]}\n")
            handle.write(f"read_verilog {args.work}/old_cut.v {args.work}/new_cut.v\n")
            handle.write("hierarchy -check\nflatten\nequiv_make old_cut new_cut equiv\nhierarchy -top equiv\n")
            handle.write("equiv_simple\nequiv_status\n")
        log = os.path.join(args.work, "proof.log")
        status = subprocess.run(["yosys", "-q", "-l", log, "-s", script], stdout=subprocess.DEVNULL,
                                stderr=subprocess.STDOUT).returncode
        with open(log, encoding="utf-8") as handle:
            text = handle.read()
        if status != 0:
            raise EcoError(f"the proof stopped, see {log}")
        summary = re.search(r"Found (\d+) \$equiv cells in equiv:\s*\n\s*Of those cells (\d+) are proven and "
                            r"(\d+) are unproven", text)
        if not summary:
            raise EcoError(f"no proof summary in {log}")
        total, proven, unproven = (int(value) for value in summary.groups())
        if total != len(candidates):
            raise EcoError(f"{total} compared points for {len(candidates)} cone ends, see {log}")
        point_of = {new_sinks[label][0]: label for label in candidates}
        changed = sorted(point_of[point] for point in re.findall(r"Unproven \$equiv \S+ \\?(p_\w+)_gold", text))
        if len(changed) != unproven:
            raise EcoError(f"{unproven} unproven points but {len(changed)} named, see {log}")
        total = len(new_sinks)
        proven = total - unproven
        if not changed:
            raise NoChange(f"{total} cone ends compared, every one equal")

        # The cones of the changed ends in the new netlist
        seen = set()
        cones = []
        for label in changed:
            point, net = new_sinks[label]
            found = cone(net, new_drivers, new_sources, seen)
            cones.append((label, net, found))

        with open(args.report, "w", encoding="utf-8") as handle:
            handle.write(f"# generated by scripts/eco_cones.py from {args.old} and {args.new}\n")
            handle.write(f"# {total} cone ends compared, {proven} equal, {unproven} changed\n")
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
                    label = new_sources[net][0]
                    if "/" in label:
                        instance, pin = label.rsplit("/", 1)
                    else:
                        instance, pin = "", label
                    handle.write(f"  {{{tcl_word(net)} {tcl_word(instance) if instance else '{}'} {tcl_word(pin)}}}\n")
            handle.write("}\n")
        print(f"eco_cones: {total} cone ends compared, {proven} equal, {unproven} changed, "
              f"{sum(len(found) for label, net, found in cones)} cells in their cones")
    except NoChange as message:
        print(f"eco_cones: {message}, so there is no change to make", file=sys.stderr)
        sys.exit(1)
    except (EcoError, OSError) as error:
        print(f"eco_cones: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
