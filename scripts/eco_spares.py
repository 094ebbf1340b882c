#!/usr/bin/env python3
# ============================================================================
# eco_spares.py : metal-only change mapped onto spare cells
# ============================================================================

import argparse
import math
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_cones  # noqa: E402
from eco_cones import EcoError  # noqa: E402

WIDTH = 4096
MASK = (1 << WIDTH) - 1
MAX_LOADS = 8
REPORT = []


# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------

def parse_function(text):
    """Compiles a Liberty function into a callable over pin signatures."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'&*|+^()]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "(":
            node = either()
            if take() != ")":
                raise EcoError(f"unbalanced function: {text}")
        elif token == "!":
            inner = primary()
            node = lambda pins: ~inner(pins) & MASK
        elif token == "0":
            node = lambda pins: 0
        elif token == "1":
            node = lambda pins: MASK
        elif re.fullmatch(r"[A-Za-z_]\w*", token):
            node = lambda pins, name=token: pins[name]
        else:
            raise EcoError(f"function not understood: {text}")
        while peek() == "'":
            take()
            node = (lambda inner: lambda pins: ~inner(pins) & MASK)(node)
        return node

    def both():
        node = primary()
        while peek() is not None and peek() not in ("|", "+", "^", ")"):
            if peek() in ("&", "*"):
                take()
            right = primary()
            node = (lambda left, right: lambda pins: left(pins) & right(pins))(node, right)
        return node

    def differ():
        node = both()
        while peek() == "^":
            take()
            right = both()
            node = (lambda left, right: lambda pins: left(pins) ^ right(pins))(node, right)
        return node

    def either():
        node = differ()
        while peek() in ("|", "+"):
            take()
            right = differ()
            node = (lambda left, right: lambda pins: left(pins) | right(pins))(node, right)
        return node

    node = either()
    if position[0] != len(tokens):
        raise EcoError(f"function not understood: {text}")
    return node


def read_functions(path):
    """Output functions of the combinational cells of one library."""
    with open(path, encoding="utf-8", errors="replace") as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    functions = {}
    for cell, body in eco_cones.group_bodies(text, "cell"):
        if eco_cones.SEQUENTIAL.search(body):
            continue
        outputs = {}
        for pin, pin_body in eco_cones.group_bodies(body, "pin"):
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
            if direction and direction.group(1) == "output" and function:
                outputs[pin] = parse_function(function.group(1))
        if outputs:
            functions[cell] = outputs
    return functions


# ----------------------------------------------------------------------------
# Netlist with signatures
# ----------------------------------------------------------------------------

class Netlist:
    """A flat netlist with random-pattern signatures on every net."""

    def __init__(self, path, cells, functions):
        self.ports, self.instances = eco_cones.read_netlist(path)
        self.by_name = {inst["name"]: inst for inst in self.instances}
        self.cells = cells
        self.functions = functions
        self.driver = {}
        self.loads = {}
        for inst in self.instances:
            pins = cells[inst["master"]]["pins"] if inst["master"] in cells else {}
            for pin, bits in inst["pins"].items():
                for bit in bits:
                    if pins.get(pin) == "output":
                        self.driver[bit] = (inst["name"], pin)
                    elif pins.get(pin) == "input" and not inst["master"].startswith("sg13g2_antenna"):
                        self.loads.setdefault(bit, []).append((inst["name"], pin))
        for bit in self.ports["output"]:
            self.loads.setdefault(bit, []).append(("port", bit))

    def net(self, inst_name, pin):
        inst = self.by_name.get(inst_name)
        if inst is None:
            raise EcoError(f"no instance {inst_name}")
        bits = inst["pins"].get(pin)
        if not bits:
            return None
        return bits[0]

    def load_count(self, net):
        return len(self.loads.get(net, []))

    def simulate(self, seed, inputs=None):
        """Signatures of every net: cut points (ports, state, macro and pad
        outputs) get random patterns, a flip-flop's Q_N the complement of
        its Q, and combinational cells are evaluated in order."""
        generator = random.Random(seed)
        values = {"1'b0": 0, "1'b1": MASK}
        if inputs:
            values.update(inputs)
        for bit in self.ports["input"]:
            values.setdefault(bit, generator.getrandbits(WIDTH))
        waiting = []
        for inst in self.instances:
            master = inst["master"]
            if master in self.functions:
                waiting.append(inst)
                continue
            pins = self.cells.get(master, {}).get("pins", {})
            state = generator.getrandbits(WIDTH)
            for pin, bits in inst["pins"].items():
                if pins.get(pin) != "output":
                    continue
                for bit in bits:
                    if bit in values:
                        continue
                    values[bit] = (~state & MASK) if pin.endswith("_N") else state
                    if not pin.endswith("_N") and pin != "Q":
                        state = generator.getrandbits(WIDTH)
        # Combinational cells in order of their inputs
        readers = {}
        missing = {}
        for index, inst in enumerate(waiting):
            pins = self.cells[inst["master"]]["pins"]
            unknown = set()
            for pin, bits in inst["pins"].items():
                if pins.get(pin) == "input":
                    for bit in bits:
                        if bit not in values and bit not in unknown:
                            unknown.add(bit)
                            readers.setdefault(bit, []).append(index)
            missing[index] = unknown
        ready = [index for index, unknown in missing.items() if not unknown]
        done = 0
        while ready:
            index = ready.pop()
            inst = waiting[index]
            done += 1
            pin_values = {}
            for pin, bits in inst["pins"].items():
                if bits and bits[0] in values:
                    pin_values[pin] = values[bits[0]]
            for pin, function in self.functions[inst["master"]].items():
                bits = inst["pins"].get(pin)
                if not bits:
                    continue
                try:
                    result = function(pin_values)
                except KeyError as error:
                    raise EcoError(f"{inst['name']}: pin {error} of {inst['master']} unconnected")
                values[bits[0]] = result
                for reader in readers.pop(bits[0], []):
                    missing[reader].discard(bits[0])
                    if not missing[reader]:
                        ready.append(reader)
        if done != len(waiting):
            raise EcoError(f"{len(waiting) - done} combinational cells not reached: a loop or an undriven input")
        return values


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

def read_def(path):
    """Placed instances: name -> (x, y, orient, master), in um."""
    places = {}
    units = 1000.0
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    match = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if match:
        units = float(match.group(1))
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, flags=re.S | re.M)
    if not section:
        raise EcoError(f"{path}: no COMPONENTS section")
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, flags=re.S)
        if match:
            name = match.group(1).replace("\\", "")
            places[name] = (int(match.group(3)) / units, int(match.group(4)) / units, match.group(5),
                            match.group(2))
    return places


def read_islands(path):
    islands = {}
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 5:
                raise EcoError(f"{path}: line not understood: {line.strip()}")
            islands[int(fields[0])] = {"x": float(fields[1]), "y": float(fields[2]), "clock": fields[3]}
    return islands


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# ----------------------------------------------------------------------------
# Bindings
# ----------------------------------------------------------------------------

def read_bindings(path):
    """Each port of the change: 'q REGISTER' (its Q), 'd REGISTER' (the
    net on its D pin, or, for an output, its D pin), 'spare PIN' (a pin of
    the chosen spare flip-flop). 'move PIN PIN' moves a connection."""
    ports = {}
    moves = []
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            line = line.split("#")[0].strip()
            if not line:
                continue
            fields = line.split()
            if fields[0] == "move" and len(fields) == 3:
                moves.append((fields[1], fields[2]))
            elif len(fields) == 3 and fields[1] in ("q", "d", "spare"):
                ports[fields[0]] = (fields[1], fields[2])
            else:
                raise EcoError(f"{path}: line not understood: {line}")
    return ports, moves


def register(netlist, name):
    """The instance of an RTL register: its own name or the name with the
    suffix that synthesis gives."""
    if name in netlist.by_name:
        return name
    found = [inst for inst in netlist.by_name if inst.startswith(name + "$")]
    if len(found) != 1:
        raise EcoError(f"register {name}: {len(found)} instances match")
    return found[0]


def split_pin(text):
    inst, pin = text.rsplit("/", 1)
    return inst, pin


# ----------------------------------------------------------------------------
# Common inputs
# ----------------------------------------------------------------------------

def spare_parts(name):
    """Island, kind and number of a spare cell's name, or None."""
    match = re.fullmatch(r"spare_(\d+)_([a-z0-9]+)_(\d+)", name)
    if not match:
        return None
    return int(match.group(1)), match.group(2), int(match.group(3))


class Base:
    def __init__(self, args):
        self.cells = eco_cones.read_liberty(args.lib)
        self.functions = read_functions(args.lib[0])
        self.netlist = Netlist(args.netlist, self.cells, self.functions)
        self.values = self.netlist.simulate(seed=1)
        self.places = read_def(args.def_file)
        self.islands = read_islands(args.islands)
        mix = args.mix.split()
        self.mix = dict(zip(mix[0::2], mix[1::2]))
        self.kinds = {cell: kind for kind, cell in self.mix.items()}
        self.unit = args.unit

    def place(self, inst):
        if inst not in self.places:
            raise EcoError(f"{inst} is not placed in the layout")
        return self.places[inst][:2]

    def unit_centre(self):
        points = [self.place(name) for name in self.netlist.by_name
                  if name.startswith(self.unit) and name in self.places]
        if not points:
            raise EcoError(f"no placed instance under {self.unit}")
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    def is_tie_net(self, net, island):
        return net is not None and re.fullmatch(rf"spare_{island}_tied_(lo|hi)_\d+", net) is not None

    def free_spares(self):
        """Spare cells whose every input is still on its island's ties."""
        free = []
        for name, inst in self.netlist.by_name.items():
            parts = spare_parts(name)
            if parts is None or parts[1] not in self.mix:
                continue
            island, kind, _ = parts
            pins = self.cells[inst["master"]]["pins"]
            data = [pin for pin, direction in pins.items() if direction == "input"
                    and pin not in ("CLK", "SCD", "SCE")]
            if all(self.is_tie_net(self.netlist.net(name, pin), island) for pin in data):
                free.append(name)
        return sorted(free)

    def signature_index(self):
        """Nets by signature, and the free Q_N pins of flip-flops as nets
        still to be made."""
        index = {}
        for net, value in self.values.items():
            if value in (0, MASK) or net.startswith("1'b"):
                continue
            index.setdefault(value, []).append(("net", net))
        for inst in self.netlist.instances:
            pins = self.cells.get(inst["master"], {}).get("pins", {})
            if "Q_N" in pins and "Q" in inst["pins"] and not inst["pins"].get("Q_N") \
                    and not spare_parts(inst["name"]):
                value = ~self.values[inst["pins"]["Q"][0]] & MASK
                index.setdefault(value, []).append(("pin", inst["name"] + "/Q_N"))
        return index

    def source_place(self, source):
        kind, name = source
        if kind == "pin":
            return self.place(split_pin(name)[0])
        driver = self.netlist.driver.get(name)
        if driver and driver[0] in self.places:
            return self.place(driver[0])
        loads = [load for load in self.netlist.loads.get(name, []) if load[0] in self.places]
        if loads:
            return self.place(loads[0][0])
        raise EcoError(f"net {name} has no placed pin")

    def source_loads(self, source):
        kind, name = source
        return 0 if kind == "pin" else self.netlist.load_count(name)


def read_state(path):
    state = {}
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            key, kind, value = line.split()
            state[key] = (kind, value)
    return state


def write_state(path, state, generator):
    with open(path, "w", encoding="utf-8") as handle:
        handle.write(f"# generated by {generator}: PORT KIND SOURCE\n")
        for key in sorted(state):
            handle.write(f"{key} {state[key][0]} {state[key][1]}\n")


# ----------------------------------------------------------------------------
# First step: spare flip-flop, reset, bindings and reused nets
# ----------------------------------------------------------------------------

def choose(args):
    base = Base(args)
    netlist = base.netlist
    report = []
    centre = base.unit_centre()
    report.append(f"register unit centre ({centre[0]:.1f}, {centre[1]:.1f}) um")

    # Spare flip-flop: a free core-clock one nearest the register unit
    free = set(base.free_spares())
    candidates = []
    for index, island in base.islands.items():
        if island["clock"] != "core":
            continue
        for number in (0, 1):
            name = f"spare_{index}_ff_{number}"
            if name in free:
                candidates.append((distance(base.place(name), centre), name))
    if not candidates:
        raise EcoError("no free core-clock spare flip-flop")
    flop_distance, flop = min(candidates)
    report.append(f"spare flip-flop {flop}, {flop_distance:.1f} um from the centre, island clock core")

    # Reset: a leaf of the register unit's own reset tree with room for a load
    resets = {}
    for name, inst in netlist.by_name.items():
        if name.startswith(base.unit) and "RESET_B" in inst["pins"]:
            net = inst["pins"]["RESET_B"][0]
            resets.setdefault(net, []).append(name)
    choices = []
    for net in resets:
        loads = netlist.load_count(net)
        if loads >= MAX_LOADS:
            continue
        nearest = min(distance(base.place(load[0]), base.place(flop))
                      for load in netlist.loads[net] if load[0] in base.places)
        choices.append((nearest, loads, net))
    if not choices:
        raise EcoError(f"every reset net of {base.unit} has {MAX_LOADS} loads")
    reset_distance, reset_loads, reset_net = min(choices)
    report.append(f"reset net {reset_net}: {reset_loads} loads, nearest {reset_distance:.1f} um from the flip-flop")

    # Bound inputs of the change
    ports, moves = read_bindings(args.bind)
    first = Netlist(args.first, base.cells, base.functions)
    state = {"@flop": ("inst", flop), "@reset": ("net", reset_net)}
    first_inputs = {}
    for bit in first.ports["input"]:
        if bit not in ports:
            raise EcoError(f"input {bit} of the change has no binding")
        kind, target = ports[bit]
        if kind == "q":
            inst = register(netlist, target)
            net = netlist.net(inst, "Q")
        elif kind == "spare":
            inst = flop
            net = netlist.net(flop, target)
        else:
            inst = register(netlist, target)
            net = netlist.net(inst, "D")
        if net is None:
            raise EcoError(f"input {bit}: {target} has no net")
        state[bit] = ("net", net)
        first_inputs[bit] = base.values[net]
        # A register that resets to 1 is a flip-flop that resets to 0 with
        # its data inverted, so its value is on the free Q_N
        if kind == "q" and re.search(r"\$_S?DFFE?_[NP][NP]1", inst):
            if netlist.net(inst, "Q_N"):
                raise EcoError(f"{inst} holds its register inverted and its Q_N is taken")
            state[bit] = ("pin", inst + "/Q_N")
            first_inputs[bit] = ~base.values[net] & MASK
            report.append(f"input {bit}: {inst} holds it inverted, taken from its free Q_N")

    # Signatures of the change's named wires, against every net of the layout
    values = first.simulate(seed=2, inputs=first_inputs)
    with open(args.change, encoding="utf-8") as handle:
        text = handle.read()
    wires = re.findall(r"\(\* keep \*\)\s*logic\s+(\w+)\s*;", text)
    index = base.signature_index()
    matched = {}
    for wire in wires:
        if wire not in values:
            raise EcoError(f"named wire {wire} is not in the first netlist")
        found = []
        for polarity, value in ((0, values[wire]), (1, ~values[wire] & MASK)):
            found += [(polarity, distance(base.source_place(source), centre), source)
                      for source in index.get(value, []) if base.source_loads(source) <= MAX_LOADS - 2]
        if not found:
            report.append(f"wire {wire}: no net of the layout carries it or its complement")
            continue
        polarity, reach, source = min(found, key=lambda item: (item[0], item[1], item[2][1]))
        matched[wire] = polarity
        state[wire + ("_inverted" if polarity else "")] = source
        report.append(f"wire {wire}: reused{' inverted' if polarity else ''} from {source[0]} {source[1]} "
                      f"({base.source_loads(source)} loads, {reach:.1f} um)")

    # The change again, the reused wires as inputs
    for wire, polarity in matched.items():
        if polarity:
            text = re.sub(rf"^(\s*assign\s+{wire}\s*=).*?;\n", rf"\1 ~{wire}_inverted;\n", text,
                          flags=re.M | re.S)
            text = re.sub(r"(module\s+\w+\s*\()", rf"\1\n  input  logic       {wire}_inverted,", text, count=1)
            continue
        text = re.sub(rf"^\s*\(\* keep \*\)\s*logic\s+{wire}\s*;\n", "", text, flags=re.M)
        text = re.sub(rf"^\s*assign\s+{wire}\s*=.*?;\n", "", text, flags=re.M | re.S)
        text = re.sub(r"(module\s+\w+\s*\()", rf"\1\n  input  logic       {wire},", text, count=1)
    text = text.replace("(* keep *) ", "")
    with open(args.write_change, "w", encoding="utf-8") as handle:
        handle.write(text)
    write_state(args.state, state, "scripts/eco_spares.py choose")
    with open(args.report, "w", encoding="utf-8") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))


# ----------------------------------------------------------------------------
# Second step: gates onto spare cells
# ----------------------------------------------------------------------------

def topological(change, cells):
    """Gates of the change in order of their inputs."""
    driven = {}
    for inst in change.instances:
        for pin, bits in inst["pins"].items():
            if cells[inst["master"]]["pins"].get(pin) == "output":
                driven[bits[0]] = inst["name"]
    order, seen = [], set()

    def visit(name, path):
        if name in seen:
            return
        if name in path:
            raise EcoError(f"loop through {name}")
        inst = change.by_name[name]
        for pin, bits in inst["pins"].items():
            if cells[inst["master"]]["pins"].get(pin) == "input" and bits[0] in driven:
                visit(driven[bits[0]], path | {name})
        seen.add(name)
        order.append(name)

    for inst in change.instances:
        visit(inst["name"], set())
    return order


def mapping(args):
    base = Base(args)
    netlist = base.netlist
    state = read_state(args.state)
    ports, moves = read_bindings(args.bind)
    flop = state["@flop"][1]
    reset_net = state["@reset"][1]
    change = Netlist(args.change_netlist, base.cells, base.functions)
    report = REPORT

    # An inverter of a flip-flop's output becomes that flip-flop's free Q_N
    for inst in list(change.instances):
        if base.kinds.get(inst["master"]) != "inv":
            continue
        bit = inst["pins"]["A"][0]
        if bit not in state or state[bit][0] != "net":
            continue
        driver = netlist.driver.get(state[bit][1])
        if not driver or driver[1] != "Q" or spare_parts(driver[0]):
            continue
        flop_pins = netlist.by_name[driver[0]]["pins"]
        if "Q_N" not in base.cells[netlist.by_name[driver[0]]["master"]]["pins"] or flop_pins.get("Q_N"):
            continue
        out = inst["pins"]["Y"][0]
        change.instances.remove(inst)
        del change.by_name[inst["name"]]
        change.ports["input"].append(out)
        state[out] = ("pin", driver[0] + "/Q_N")
        report.append(f"inverter {inst['name']} of {bit} taken from the free Q_N of {driver[0]}")

    # Kinds of the gates
    gates = topological(change, base.cells)
    kinds = {}
    for name in gates:
        master = change.by_name[name]["master"]
        if master not in base.kinds:
            raise EcoError(f"gate {name} is a {master}, which no island holds")
        kinds[name] = base.kinds[master]

    # Sources of the change's inputs, with the loads that each gains
    sources = {}
    for bit in change.ports["input"]:
        if bit not in state:
            raise EcoError(f"input {bit} of the change has no source")
        sources[bit] = state[bit]
    gained = {}
    for inst in change.instances:
        for pin, bits in inst["pins"].items():
            if base.cells[inst["master"]]["pins"].get(pin) == "input" and bits[0] in sources:
                key = sources[bits[0]]
                gained[key] = gained.get(key, 0) + 1
    gained[("net", reset_net)] = gained.get(("net", reset_net), 0) + 1

    # Sink pins of the change's outputs
    sinks = {}
    for port, (kind, target) in ports.items():
        if port not in change.ports["output"]:
            continue
        if kind == "spare":
            sinks[port] = (flop, target)
        elif kind == "d":
            sinks[port] = (register(netlist, target), "D")
        else:
            raise EcoError(f"output {port} must drive a spare or a D pin")
    missing = set(change.ports["output"]) - set(sinks)
    if missing:
        raise EcoError(f"outputs with no sink: {sorted(missing)}")

    # Loads of every tapped net, read before any change
    report.append("Tapped nets: loads in release 1.4, loads added, loads after (limit 8)")
    loads_table = []
    for key, count in sorted(gained.items(), key=lambda item: item[0][1]):
        before = base.source_loads(key)
        after = before + count
        old_sink = [sink for sink in sinks.values() if netlist.net(*sink) == key[1]]
        after -= len(old_sink)
        loads_table.append((key, before, count, after))
        report.append(f"  {key[0]:4s} {key[1]:50s} {before:3d} {count:+3d} {after:3d}")
        if after > MAX_LOADS:
            raise EcoError(f"{key[1]} would drive {after} loads")

    # Free spares by kind within reach of the change
    flop_place = base.place(flop)
    anchors = [flop_place] + [base.place(inst) for inst, _ in sinks.values()] \
        + [base.source_place(source) for source in gained]
    centre = (sum(p[0] for p in anchors) / len(anchors), sum(p[1] for p in anchors) / len(anchors))
    free = [name for name in base.free_spares() if name != flop]
    needed = {}
    for name in gates:
        needed[kinds[name]] = needed.get(kinds[name], 0) + 1
    report.append(f"Cells by kind against free spares within {args.reach:.0f} um of a pin that the change "
                  f"connects ({len(anchors)} pins)")
    in_reach = {}
    for name in free:
        if min(distance(base.place(name), anchor) for anchor in anchors) <= args.reach:
            kind = spare_parts(name)[1]
            in_reach[kind] = in_reach.get(kind, 0) + 1
    short = []
    for kind in sorted(set(needed) | {"ff"}):
        count = needed.get(kind, 1 if kind == "ff" else 0)
        report.append(f"  {kind:6s} needed {count:3d}  free in reach {in_reach.get(kind, 0) + (kind == 'ff'):3d}")
        if count > in_reach.get(kind, 0) + (kind == "ff"):
            short.append(kind)
    if short:
        raise EcoError(f"too few free spares of kind {', '.join(short)} within reach")

    # Nearest free spare of each gate's kind
    taken = set()
    spare_of = {}
    net_place = {}
    for bit, source in sources.items():
        net_place[bit] = base.source_place(source)
    output_net = {}
    for name in gates:
        inst = change.by_name[name]
        for pin, bits in inst["pins"].items():
            if base.cells[inst["master"]]["pins"].get(pin) == "output":
                output_net[name] = bits[0]
    readers = {}
    for inst in change.instances:
        for pin, bits in inst["pins"].items():
            if base.cells[inst["master"]]["pins"].get(pin) == "input":
                readers.setdefault(bits[0], []).append(inst["name"])
    sink_of = {}
    for port, sink in sinks.items():
        sink_of[port] = base.place(sink[0])
    for round_number in range(2):
        taken = set()
        for name in gates:
            inst = change.by_name[name]
            points = []
            for pin, bits in inst["pins"].items():
                if base.cells[inst["master"]]["pins"].get(pin) == "input" and bits[0] in net_place:
                    points.append(net_place[bits[0]])
            out = output_net[name]
            if out in sink_of:
                points.append(sink_of[out])
            if round_number:
                points += [base.place(spare_of[reader]) for reader in readers.get(out, [])]
            target = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
            options = [(distance(base.place(spare), target), spare) for spare in free
                       if spare_parts(spare)[1] == kinds[name] and spare not in taken]
            if not options:
                raise EcoError(f"no free {kinds[name]} left for {name}")
            spare = min(options)[1]
            taken.add(spare)
            spare_of[name] = spare
            net_place[out] = base.place(spare)

    # Edits: new nets, taps, the flip-flop and the moved tie
    edits = []
    new_nets = {}
    changed_nets = set()

    def target_net(bit):
        if bit in sources:
            kind, value = sources[bit]
            if kind == "net":
                changed_nets.add(value)
                return value
            register_name = split_pin(value)[0].split("/")[-1].split("$")[0]
            net = "eco_limited_" + re.sub(r"\W+", "_", register_name).strip("_") + "_inverted"
            if net not in new_nets:
                new_nets[net] = value
                edits.append(f"create {net}")
                edits.append(f"connect {value.replace('/Q_N', '')} Q_N {net}")
            changed_nets.add(net)
            return net
        if bit not in output_net.values():
            raise EcoError(f"change net {bit} has no driver")
        net = "eco_limited_" + re.sub(r"\W", "_", bit).strip("_")
        changed_nets.add(net)
        return net

    for name in gates:
        out = output_net[name]
        edits.append(f"create {target_net(out)}")
    for name in gates:
        inst = change.by_name[name]
        spare = spare_of[name]
        for pin, bits in sorted(inst["pins"].items()):
            direction = base.cells[inst["master"]]["pins"].get(pin)
            old = netlist.net(spare, pin)
            if direction == "input":
                changed_nets.add(old)
                edits.append(f"disconnect {spare} {pin}")
            edits.append(f"connect {spare} {pin} {target_net(bits[0])}")
    for port, (inst, pin) in sorted(sinks.items()):
        old = netlist.net(inst, pin)
        driver = [bit for bit in change.ports["output"] if bit == port]
        net_bits = [bits[0] for gate in change.instances for p, bits in gate["pins"].items()
                    if bits[0] == port and base.cells[gate["master"]]["pins"].get(p) == "output"]
        if not net_bits:
            raise EcoError(f"output {port} is not driven by a gate of the change")
        changed_nets.add(old)
        edits.append(f"disconnect {inst} {pin}")
        edits.append(f"connect {inst} {pin} {target_net(port)}")
    old_reset = netlist.net(flop, "RESET_B")
    changed_nets.update([old_reset, reset_net])
    edits.append(f"disconnect {flop} RESET_B")
    edits.append(f"connect {flop} RESET_B {reset_net}")
    # A moved connection swaps nets with the pin that takes it, so the cell
    # left unwired keeps the idle net that the other one had
    for source_pin, target_pin in moves:
        inst, pin = split_pin(source_pin)
        target_inst, target = split_pin(target_pin)
        net = netlist.net(inst, pin)
        idle = netlist.net(target_inst, target)
        if net is None:
            raise EcoError(f"{source_pin} has no net to move")
        if idle is not None and netlist.load_count(idle):
            raise EcoError(f"{target_pin} drives {idle}, which has loads")
        changed_nets.add(net)
        edits.append(f"disconnect {inst} {pin}")
        edits.append(f"connect {target_inst} {target} {net}")
        if idle is not None:
            changed_nets.add(idle)
            edits.append(f"connect {inst} {pin} {idle}")
    changed_nets.discard(None)

    # Tie loads of the islands used, before and after
    used_islands = sorted({spare_parts(spare)[0] for spare in list(spare_of.values()) + [flop]})
    report.append("Tie nets of the islands used: loads before, after")
    released = {}
    for name in gates:
        inst = change.by_name[name]
        for pin in inst["pins"]:
            if base.cells[inst["master"]]["pins"].get(pin) == "input":
                old = netlist.net(spare_of[name], pin)
                released[old] = released.get(old, 0) + 1
    released[old_reset] = released.get(old_reset, 0) + 1
    flop_d = netlist.net(flop, "D")
    released[flop_d] = released.get(flop_d, 0) + 1
    for island in used_islands:
        for net in sorted(n for n in netlist.loads if base.is_tie_net(n, island)):
            before = netlist.load_count(net)
            report.append(f"  {net:28s} {before:2d} {before - released.get(net, 0):2d}")

    # Used spares
    with open(os.path.join(args.out, "spares_used.txt"), "w", encoding="utf-8") as handle:
        handle.write("# generated by scripts/eco_spares.py map: INSTANCE KIND ISLAND FUNCTION\n")
        for name in gates:
            spare = spare_of[name]
            island, kind, _ = spare_parts(spare)
            handle.write(f"{spare} {kind} {island} {target_net(output_net[name])}\n")
        island, kind, _ = spare_parts(flop)
        handle.write(f"{flop} {kind} {island} u_core/u_regs/limited\n")
    with open(os.path.join(args.out, "edits.txt"), "w", encoding="utf-8") as handle:
        handle.write("# generated by scripts/eco_spares.py map: create NET, connect INST PIN NET, disconnect INST PIN\n")
        handle.write("\n".join(edits) + "\n")
    with open(os.path.join(args.out, "changed_nets.txt"), "w", encoding="utf-8") as handle:
        handle.write("# generated by scripts/eco_spares.py map: nets whose pins change\n")
        handle.write("\n".join(sorted(changed_nets)) + "\n")
    report.append("Used spares")
    for name in gates:
        spare = spare_of[name]
        report.append(f"  {spare:22s} {kinds[name]:6s} {distance(base.place(spare), centre):6.1f} um from the centre")
    report.append(f"  {flop:22s} ff     {distance(flop_place, centre):6.1f} um from the centre")
    report.append(f"{len(gates)} gates and 1 flip-flop on spares of {len(used_islands)} islands, "
                  f"{len(changed_nets)} nets change")
    with open(os.path.join(args.out, "map.txt"), "w", encoding="utf-8") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="metal-only change mapped onto spare cells")
    parser.add_argument("step", choices=["choose", "map"])
    parser.add_argument("--netlist", required=True, help="netlist of the base layout")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the base layout")
    parser.add_argument("--islands", required=True, help="spare-cell islands of the base layout")
    parser.add_argument("--lib", action="append", required=True, help="Liberty, standard cells first")
    parser.add_argument("--mix", required=True, help="spare kinds and cells, as pairs")
    parser.add_argument("--bind", required=True, help="bindings of the change's ports")
    parser.add_argument("--unit", default="u_core/u_regs/", help="instance prefix of the register unit")
    parser.add_argument("--state", required=True, help="chosen spare, reset and sources")
    parser.add_argument("--change", help="change with its named wires (choose)")
    parser.add_argument("--first", help="change synthesized with its named wires kept (choose)")
    parser.add_argument("--write-change", help="change with reused wires as inputs (choose)")
    parser.add_argument("--report", help="report of the choices (choose)")
    parser.add_argument("--change-netlist", help="change synthesized onto the spare kinds (map)")
    parser.add_argument("--reach", type=float, default=200.0, help="reach of an ECO wire, um (map)")
    parser.add_argument("--out", help="folder of the edits and lists (map)")
    args = parser.parse_args()
    try:
        if args.step == "choose":
            choose(args)
        else:
            mapping(args)
    except (EcoError, OSError, KeyError, ValueError) as error:
        print("\n".join(REPORT))
        print(f"eco_spares: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
