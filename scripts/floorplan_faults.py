#!/usr/bin/env python3
# ============================================================================
# floorplan_faults.py : spare-cell faults written into copies of a DEF
# ============================================================================

import argparse
import pathlib
import re
import sys

FAULTS = ("clock_gated", "island_keepout", "input_untied")

# Faults of an ECO layout, judged with its list of used spares
ECO_FAULTS = ("eco_pixel_flop", "eco_input_untied")

# The core domain's reset: the output of its synchronizer in u_core/u_crg
# (rst_core_n of rtl/crg_unit.sv, driven by u_reset_core's bypass mux)
CORE_RESET = r"u_core\/u_crg\/u_reset_core\/u_bypass"

# Gates whose inputs and outputs may be rewired in a test layout: plain
# logic, off the clock tree, the scan path and the resets
LOGIC = re.compile(r"^sg13g2_(nand|nor|and|or|xor|xnor|a21|o21|a22|o22|a221|a211|o211)\w*$")
LOGIC_INPUTS = {"A", "B", "C", "D", "A1", "A2", "B1", "B2", "C1", "A_N", "B_N"}


def section(text, name):
    start = re.search(r"^%s\s+\d+\s*;" % name, text, re.M)
    end = re.search(r"^END %s\b" % name, text, re.M)
    if not start or not end:
        sys.exit("floorplan_faults: no %s section" % name)
    return start.end(), end.start()


def components(text):
    start, end = section(text, "COMPONENTS")
    found = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)([^;]*);", text[start:end]):
        place = re.search(r"\+\s*(?:PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(3))
        found[match.group(1)] = (match.group(2), place and (int(place.group(1)), int(place.group(2))))
    return found


def connection(name, pin):
    return re.compile(r"\s*\(\s*%s\s+%s\s*\)" % (re.escape(name), re.escape(pin)))


def net_of(text, name, pin):
    start, end = section(text, "NETS")
    pattern = connection(name, pin)
    for match in re.finditer(r"-\s+(\S+)[^;]*;", text[start:end]):
        if pattern.search(match.group(0)):
            return match.group(1)
    sys.exit("floorplan_faults: %s %s is on no net" % (name, pin))


def disconnect(text, name, pin):
    start, end = section(text, "NETS")
    nets, count = connection(name, pin).subn("", text[start:end], count=1)
    if count != 1:
        sys.exit("floorplan_faults: %s %s is on no net" % (name, pin))
    return text[:start] + nets + text[end:]


def connect(text, name, pin, beside_name, beside_pin):
    start, end = section(text, "NETS")
    nets = text[start:end]
    match = connection(beside_name, beside_pin).search(nets)
    if not match:
        sys.exit("floorplan_faults: %s %s is on no net" % (beside_name, beside_pin))
    nets = nets[:match.end()] + " ( %s %s )" % (name, pin) + nets[match.end():]
    return text[:start] + nets + text[end:]


def keepout(settings):
    match = re.search(r"set\s+::plan\(keepout\)\s+\{([^}]*)\}", settings.read_text())
    if not match:
        sys.exit("floorplan_faults: no keep-out in %s" % settings)
    return [float(value) for value in match.group(1).split()]


def rows(text):
    found = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+\d+\s+BY\s+\d+\s+STEP\s+(\d+)", text, re.M)
    if not found:
        sys.exit("floorplan_faults: no rows")
    xs = sorted({int(x) for x, y, step in found})
    ys = sorted({int(y) for x, y, step in found})
    height = min(b - a for a, b in zip(ys, ys[1:]))
    return xs[0], ys[0], int(found[0][2]), height


# Clock gate output: the spare flip-flop's CLK moves to the net that an
# sg13g2_slgcp_1 drives, the gate nearest to the flip-flop
def clock_gated(text, cells, island):
    flop = "spare_%d_ff_0" % island
    if flop not in cells:
        sys.exit("floorplan_faults: no %s" % flop)
    fx, fy = cells[flop][1]
    gates = [(abs(place[0] - fx) + abs(place[1] - fy), name)
             for name, (master, place) in cells.items() if master == "sg13g2_slgcp_1" and place]
    if not gates:
        sys.exit("floorplan_faults: no sg13g2_slgcp_1 clock gate")
    gate = min(gates)[1]
    old_net = net_of(text, flop, "CLK")
    new_net = net_of(text, gate, "GCLK")
    text = connect(disconnect(text, flop, "CLK"), flop, "CLK", gate, "GCLK")
    return text, "%s CLK moved from %s to %s, the output of %s" % (flop, old_net, new_net, gate)


# Keep-out: the island moves whole into the middle of the keep-out, by
# whole sites and by two rows at a time so that every row keeps its
# orientation
def island_keepout(text, cells, island, settings):
    prefix = "spare_%d_" % island
    members = {name: place for name, (master, place) in cells.items() if name.startswith(prefix) and place}
    if not members:
        sys.exit("floorplan_faults: no cells of island %d" % island)
    core_x, core_y, site, height = rows(text)
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    x0, y0, x1, y1 = keepout(settings)
    want_x = core_x + round((x0 + x1) / 2.0 * units)
    want_y = core_y + round((y0 + y1) / 2.0 * units)
    low_x = min(place[0] for place in members.values())
    low_y = min(place[1] for place in members.values())
    shift_x = round((want_x - low_x) / site) * site
    shift_y = round((want_y - low_y) / (2 * height)) * 2 * height
    start, end = section(text, "COMPONENTS")
    moved = []

    def move(match):
        if not match.group(2).startswith(prefix):
            return match.group(0)
        moved.append(match.group(2))
        return "%s%d %d%s" % (match.group(1), int(match.group(3)) + shift_x, int(match.group(4)) + shift_y, match.group(5))

    placed = re.compile(r"(-\s+(\S+)\s+\S+\s+\+\s*(?:PLACED|FIXED|FIRM)\s*\(\s*)(-?\d+)\s+(-?\d+)(\s*\))")
    body = placed.sub(move, text[start:end])
    if len(moved) != len(members):
        sys.exit("floorplan_faults: %d of the %d cells of island %d moved" % (len(moved), len(members), island))
    text = text[:start] + body + text[end:]
    return text, "%d cells of island %d moved by (%.2f, %.2f) um into the keep-out (core %s)" % (
        len(members), island, shift_x / units, shift_y / units, " ".join("%g" % value for value in (x0, y0, x1, y1)))


# Untied input: one gate input left open
def input_untied(text, cells, island):
    gate = "spare_%d_nand2_0" % island
    if gate not in cells:
        sys.exit("floorplan_faults: no %s" % gate)
    old_net = net_of(text, gate, "A")
    return disconnect(text, gate, "A"), "%s A taken off %s" % (gate, old_net)


# ----------------------------------------------------------------------------
# ECO layouts
# ----------------------------------------------------------------------------

def units_of(text):
    return int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))


def nets(text):
    """Nets as name to {"pins": [(inst, pin)], "use": USE}, pins before the first '+'."""
    start, end = section(text, "NETS")
    found = {}
    for statement in text[start:end].split(";"):
        match = re.match(r"\s*-\s+(\S+)", statement)
        if not match:
            continue
        head = statement[match.end():].split("+", 1)
        use = re.search(r"\+\s*USE\s+(\w+)", statement)
        found[match.group(1)] = {"pins": re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0]),
                                 "use": use.group(1) if use else "SIGNAL"}
    return found


def add_to_net(text, net, name, pin):
    start, end = section(text, "NETS")
    match = re.compile(r"^\s*-\s+%s(?=\s)" % re.escape(net), re.M).search(text, start, end)
    if not match:
        sys.exit("floorplan_faults: no net %s" % net)
    return text[:match.end()] + " ( %s %s )" % (name, pin) + text[match.end():]


def new_net(text, net, pins):
    start, end = section(text, "NETS")
    count = re.compile(r"^NETS\s+(\d+)\s*;", re.M).search(text)
    statement = "    - %s %s + USE SIGNAL ;\n" % (net, " ".join("( %s %s )" % pin for pin in pins))
    text = text[:end] + statement + text[end:]
    return text[:count.start()] + "NETS %d ;" % (int(count.group(1)) + 1) + text[count.end():]


def move_pin(text, name, pin, net):
    """Takes a pin off its net, if any, and puts it on another."""
    start, end = section(text, "NETS")
    if connection(name, pin).search(text, start, end):
        text = disconnect(text, name, pin)
    return add_to_net(text, net, name, pin)


def islands_listed(path):
    """Island index to (x, y, clock) from spare_islands.txt."""
    found = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) >= 4 and fields[0].isdigit():
            found[int(fields[0])] = (float(fields[1]), float(fields[2]), fields[3])
    return found


def used_listed(path):
    """Names of the used spares in a used-spare list."""
    if path is None:
        return set()
    return {line.split()[0] for line in path.read_text().splitlines()
            if line.strip() and not line.lstrip().startswith("#")}


class Layout:
    """The DEF text with its cells and nets, for choosing what to rewire."""

    def __init__(self, text):
        self.text = text
        self.units = units_of(text)
        self.cells = components(text)
        self.nets = nets(text)
        self.taken = set()

    def distance(self, name, x, y):
        place = self.cells.get(name, (None, None))[1]
        if not place:
            return 1e18
        return abs(place[0] / self.units - x) + abs(place[1] / self.units - y)

    def logic_nets(self):
        """Signal nets driven by a plain gate's output, with their driver and loads."""
        for net, entry in self.nets.items():
            if entry["use"] != "SIGNAL" or net.startswith("spare_") or net in self.taken:
                continue
            pins = entry["pins"]
            if any(inst == "PIN" or inst.startswith("spare_") for inst, pin in pins):
                continue
            drivers = [(inst, pin) for inst, pin in pins if pin in ("X", "Y")]
            loads = [(inst, pin) for inst, pin in pins if pin not in ("X", "Y")]
            if len(drivers) != 1 or len(loads) < 2 or not LOGIC.match(self.cells.get(drivers[0][0], ("",))[0]):
                continue
            yield net, drivers[0], loads

    def nearest_net(self, x, y):
        """A signal net near a point, driven by a plain gate: a source for a spare's input."""
        best = min(((self.distance(driver[0], x, y), net) for net, driver, loads in self.logic_nets()), default=None)
        if best is None:
            sys.exit("floorplan_faults: no signal net to use")
        self.taken.add(best[1])
        return best[1]

    def nearest_load(self, x, y):
        """A gate input near a point, on a net that keeps another load: a load for a spare's output."""
        best = None
        for net, driver, loads in self.logic_nets():
            for inst, pin in loads:
                if pin in LOGIC_INPUTS and LOGIC.match(self.cells.get(inst, ("",))[0]) and inst not in self.taken:
                    candidate = (self.distance(inst, x, y), net, inst, pin)
                    if best is None or candidate < best:
                        best = candidate
        if best is None:
            sys.exit("floorplan_faults: no gate input to use")
        self.taken.update((best[1], best[2]))
        return best[1], best[2], best[3]

    def reset_net(self, x, y):
        """The net of the core reset tree, from the synchronizer through buffers, nearest to a point."""
        driver = {}
        for net, entry in self.nets.items():
            for inst, pin in entry["pins"]:
                if pin in ("X", "Y"):
                    driver[(inst, pin)] = net
        start = driver.get((CORE_RESET, "X"))
        if start is None:
            sys.exit("floorplan_faults: no core reset net (%s X)" % CORE_RESET)
        tree = [(start, CORE_RESET)]
        index = 0
        while index < len(tree):
            net, source = tree[index]
            index += 1
            for inst, pin in self.nets[net]["pins"]:
                if pin == "A" and self.cells.get(inst, ("",))[0].startswith("sg13g2_buf_") and (inst, "X") in driver:
                    tree.append((driver[(inst, "X")], inst))
        best = min((self.distance(source, x, y), net) for net, source in tree)
        return best[1], len(tree)


def wire_flop(layout, flop, x, y):
    """Wires a spare flip-flop as an ECO would: D from a nearby gate, the
    reset from the core reset tree, Q to a nearby gate input as well as its
    scan chain. Returns what was done."""
    text = layout.text
    d_net = layout.nearest_net(x, y)
    reset, tree = layout.reset_net(x, y)
    load_net, load, load_pin = layout.nearest_load(x, y)
    q_net = next((net for net, entry in layout.nets.items() if (flop, "Q") in entry["pins"]), None)
    if q_net is None:
        sys.exit("floorplan_faults: %s Q on no net" % flop)
    text = move_pin(text, flop, "D", d_net)
    text = move_pin(text, flop, "RESET_B", reset)
    text = move_pin(text, load, load_pin, q_net)
    layout.text = text
    return "%s D on %s, RESET_B on %s (core reset tree of %d nets), Q also to %s %s (taken off %s)" % (
        flop, d_net, reset, tree, load, load_pin, load_net)


def eco_sample(text, island, listed):
    """A test ECO layout from the release DEF: on a core-clock island, the
    first flip-flop registers a nearby signal on the core reset, and the
    first NAND2 gates its output (B left on its own tie-high) into a nearby
    gate input."""
    if listed.get(island, (0, 0, ""))[2] != "core":
        sys.exit("floorplan_faults: island %d is not listed on the core clock" % island)
    x, y = listed[island][:2]
    layout = Layout(text)
    flop, gate = "spare_%d_ff_0" % island, "spare_%d_nand2_0" % island
    for name in (flop, gate):
        if name not in layout.cells:
            sys.exit("floorplan_faults: no %s" % name)
    what = [wire_flop(layout, flop, x, y)]
    q_net = next(net for net, entry in layout.nets.items() if (flop, "Q") in entry["pins"])
    load_net, load, load_pin = layout.nearest_load(x, y)
    text = move_pin(layout.text, gate, "A", q_net)
    text = disconnect(text, load, load_pin)
    text = new_net(text, "eco_%d_gated" % island, [(gate, "Y"), (load, load_pin)])
    what.append("%s A on %s, B on its tie, Y on new net eco_%d_gated to %s %s (taken off %s)" % (
        gate, q_net, island, load, load_pin, load_net))
    used = ["%s ff %d eco_sample/registered" % (flop, island), "%s nand2 %d eco_sample/gated" % (gate, island)]
    return text, used, "; ".join(what)


# Pixel-clock flip-flop: a spare flip-flop of an island on the pixel clock,
# wired as a used one would be and listed as used
def eco_pixel_flop(text, used, listed):
    pixel = sorted(index for index, (x, y, clock) in listed.items() if clock == "pixel")
    layout = Layout(text)
    for index in pixel:
        flop = "spare_%d_ff_0" % index
        if flop in layout.cells and flop not in used:
            x, y = listed[index][:2]
            what = wire_flop(layout, flop, x, y)
            return layout.text, ["%s ff %d eco_fault/pixel_flop" % (flop, index)], \
                "island %d on the pixel clock: %s" % (index, what)
    sys.exit("floorplan_faults: no unused spare flip-flop on a pixel-clock island")


# Untied input of an unused spare: the first NOR2 of the first island that
# the ECO does not use
def eco_input_untied(text, used, listed):
    cells = components(text)
    for index in sorted(listed):
        gate = "spare_%d_nor2_0" % index
        if gate in cells and not any(name.startswith("spare_%d_" % index) for name in used):
            old_net = net_of(text, gate, "A")
            return disconnect(text, gate, "A"), [], "%s (unused) A taken off %s" % (gate, old_net)
    sys.exit("floorplan_faults: no island without used spares")


def write_used(path, lines, header):
    path.write_text("# %s\n# INSTANCE KIND ISLAND FUNCTION\n%s" % (header, "".join(line + "\n" for line in lines)))


def eco_main(args):
    listed = islands_listed(args.islands)
    text = args.def_file.read_text()
    args.out.mkdir(parents=True, exist_ok=True)
    if args.eco_sample is not None:
        faulty, used, what = eco_sample(text, args.eco_sample, listed)
        header = "# eco_sample.def: written by scripts/floorplan_faults.py from %s: %s\n" % (args.def_file, what)
        (args.out / "eco_sample.def").write_text(header + faulty)
        write_used(args.out / "eco_sample_used.txt", used, "used spares of eco_sample.def, a test ECO layout")
        print("eco_sample: %s" % what)
        return
    used_lines = [line for line in args.used.read_text().splitlines()
                  if line.strip() and not line.lstrip().startswith("#")] if args.used else []
    used = used_listed(args.used)
    for fault in ECO_FAULTS:
        if fault == "eco_pixel_flop":
            faulty, added, what = eco_pixel_flop(text, used, listed)
        else:
            faulty, added, what = eco_input_untied(text, used, listed)
        header = "# %s.def: written by scripts/floorplan_faults.py from %s: %s\n" % (fault, args.def_file, what)
        (args.out / ("%s.def" % fault)).write_text(header + faulty)
        write_used(args.out / ("%s_used.txt" % fault), used_lines + added,
                   "used spares of %s.def: those of %s%s" % (fault, args.used, ", and " + added[0] if added else ""))
        print("%s: %s" % (fault, what))


def main():
    parser = argparse.ArgumentParser(description="Write spare-cell faults into copies of a DEF.")
    parser.add_argument("--def", dest="def_file", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--island", type=int, default=0)
    parser.add_argument("--settings", type=pathlib.Path,
                        default=pathlib.Path(__file__).resolve().parent.parent / "flow" / "settings.tcl")
    parser.add_argument("--eco", action="store_true",
                        help="write the ECO faults of an ECO layout, with copies of its used-spare list")
    parser.add_argument("--eco-sample", type=int, metavar="ISLAND",
                        help="write a test ECO layout and its used-spare list from a release DEF, using ISLAND")
    parser.add_argument("--used", type=pathlib.Path, help="used-spare list of the ECO layout")
    parser.add_argument("--islands", type=pathlib.Path, help="spare_islands.txt of the layout")
    args = parser.parse_args()

    if args.eco or args.eco_sample is not None:
        if args.islands is None:
            sys.exit("floorplan_faults: --islands is needed for the ECO faults")
        eco_main(args)
        return

    text = args.def_file.read_text()
    cells = components(text)
    args.out.mkdir(parents=True, exist_ok=True)
    for fault in FAULTS:
        if fault == "clock_gated":
            faulty, what = clock_gated(text, cells, args.island)
        elif fault == "island_keepout":
            faulty, what = island_keepout(text, cells, args.island, args.settings)
        else:
            faulty, what = input_untied(text, cells, args.island)
        header = "# %s.def: written by scripts/floorplan_faults.py from %s: %s\n" % (fault, args.def_file, what)
        (args.out / ("%s.def" % fault)).write_text(header + faulty)
        print("%s: %s" % (fault, what))


if __name__ == "__main__":
    main()
