#!/usr/bin/env python3
# ============================================================================
# floorplan_faults.py : spare-cell faults written into copies of a DEF
# ============================================================================

import argparse
import pathlib
import re
import sys

FAULTS = ("clock_gated", "island_keepout", "input_untied")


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


def main():
    parser = argparse.ArgumentParser(description="Write spare-cell faults into copies of a DEF.")
    parser.add_argument("--def", dest="def_file", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--island", type=int, default=0)
    parser.add_argument("--settings", type=pathlib.Path,
                        default=pathlib.Path(__file__).resolve().parent.parent / "flow" / "settings.tcl")
    args = parser.parse_args()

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
