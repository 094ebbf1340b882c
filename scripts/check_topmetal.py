#!/usr/bin/env python3
# ============================================================================
# check_topmetal.py : TopMetal2 spacing beside wide lines on the final GDS
# ============================================================================

# The kit's recommended rule TM2.bR: the space between TopMetal2 lines, where
# at least one of them is wider than 5.0 um and they run side by side for
# more than 50.0 um, is at least 5.0 um. The check takes the TopMetal2
# drawing over the whole die, flattened and merged, and finds every space or
# notch under 5.0 um whose two edges face each other over more than 50.0 um.
# Such a pair is a marker where one of its edges is the edge of a wide part
# over more than 50.0 um. Wide parts are what an opening by 2.5 um keeps,
# so lines of 5.0 um and wider count, as the kit's deck selects them. The
# layout has no inductor, which the kit's rule leaves out.
#
# A missing file or cell, or a die with no TopMetal2, fails the check.
#
# With --plant, a copy of the GDS gets two TopMetal2 lines, 6 um wide and
# 100 um long, 4 um apart, in a stretch near the middle of the die with no
# other TopMetal2 within 6 um, and the check runs on that copy.

import argparse
import sys
from pathlib import Path

import klayout.db as kdb

TOPMETAL2 = (134, 0)

# Rule figures, um
SPACE = 5.0
WIDE = 5.0
RUN = 50.0

# Planted pair: width, length and spacing of the lines, and the clearance
# kept from other TopMetal2, um
PLANT_WIDTH = 6.0
PLANT_LENGTH = 100.0
PLANT_SPACE = 4.0
PLANT_CLEARANCE = 6.0


class CheckError(Exception):
    pass


def read(gds, top):
    layout = kdb.Layout()
    try:
        layout.read(str(gds))
    except RuntimeError as error:
        raise CheckError(f"cannot read {gds}: {error}")
    cell = layout.cell(top)
    if cell is None:
        raise CheckError(f"{gds} has no cell {top}")
    return layout, cell


def topmetal2(layout, cell):
    index = layout.find_layer(*TOPMETAL2)
    if index is None:
        raise CheckError("the layout has no TopMetal2 drawing layer")
    metal = kdb.Region(cell.begin_shapes_rec(index))
    metal.merge()
    if metal.is_empty():
        raise CheckError("the layout has no TopMetal2 drawing")
    return metal


def plant(gds, top, out):
    """Two wide TopMetal2 lines 4 um apart where no TopMetal2 lies within 6 um; returns their box."""
    layout, cell = read(gds, top)
    metal = topmetal2(layout, cell)
    die = cell.dbbox()
    height = 2 * PLANT_WIDTH + PLANT_SPACE
    x = die.left + die.width() * 0.4
    y = die.bottom + die.height() * 0.4
    while y < die.top - die.height() * 0.4:
        window = kdb.DBox(x - PLANT_CLEARANCE, y - PLANT_CLEARANCE,
                          x + PLANT_LENGTH + PLANT_CLEARANCE, y + height + PLANT_CLEARANCE)
        if (metal & kdb.Region(window.to_itype(layout.dbu))).is_empty():
            layer = layout.layer(*TOPMETAL2)
            cell.shapes(layer).insert(kdb.DBox(x, y, x + PLANT_LENGTH, y + PLANT_WIDTH))
            cell.shapes(layer).insert(kdb.DBox(x, y + PLANT_WIDTH + PLANT_SPACE, x + PLANT_LENGTH, y + height))
            layout.write(str(out))
            return kdb.DBox(x, y, x + PLANT_LENGTH, y + height)
        y += 2.0
    raise CheckError("no empty stretch of TopMetal2 found for the planted lines")


def markers(gds, top):
    """Places (x, y) um of the pairs that break the rule, and the count of close pairs judged."""
    layout, cell = read(gds, top)
    dbu = layout.dbu
    metal = topmetal2(layout, cell)
    half = round(WIDE / 2.0 / dbu)
    wide_edges = metal.sized(-half).sized(half).edges()
    pairs = metal.space_check(round(SPACE / dbu), False, kdb.Metrics.Euclidian, None,
                              round(RUN / dbu) + 1, None)
    found = []
    for pair in pairs.each():
        run = 0
        for edge in (pair.first, pair.second):
            along = kdb.Edges([edge]) & wide_edges
            run = max(run, sum(part.length() for part in along.each()))
        if run * dbu > RUN:
            centre = pair.bbox().center()
            found.append((centre.x * dbu, centre.y * dbu, pair.distance() * dbu, run * dbu))
    return found, pairs.count()


def main():
    parser = argparse.ArgumentParser(description="TopMetal2 spacing beside wide lines (TM2.bR)")
    parser.add_argument("--gds", required=True, type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--plant", action="store_true", help="check a copy with a planted pair of wide lines")
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)
    try:
        if not args.gds.is_file():
            raise CheckError(f"{args.gds} is missing")
        gds = args.gds
        if args.plant:
            gds = args.work / "planted.gds"
            box = plant(args.gds, args.top, gds)
            print(f"PLANT TopMetal2 lines {PLANT_WIDTH:g} um wide, {PLANT_SPACE:g} um apart, "
                  f"box ({box.left:.2f}, {box.bottom:.2f}) to ({box.right:.2f}, {box.top:.2f})")
        found, judged = markers(gds, args.top)
    except CheckError as error:
        print(f"FAIL TM2.bR: {error}")
        return 1
    for x, y, space, run in found:
        print(f"MARKER TM2.bR at ({x:.2f}, {y:.2f}): space {space:.2f} um beside a wide line over {run:.2f} um")
    print(f"{'FAIL' if found else 'PASS'} TM2.bR: {len(found)} markers, {judged} spaces under "
          f"{SPACE:g} um facing over more than {RUN:g} um judged, on {gds}")
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
