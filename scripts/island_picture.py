#!/usr/bin/env python3
# ============================================================================
# island_picture.py : spare-cell islands drawn over the placed core
# ============================================================================

import argparse
import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

SPARE_NAME = re.compile(r"^spare_(\d+)_(\w+)$")
REVISION_NAME = re.compile(r"^u_core/u_tap/u_revision/u_bit\d+_(hi|lo)$")

# Manhattan bound of every island, and the marker radius, in um
ISLAND_BOUND = 150.0
MARKER_RADIUS = 22.0

# Layer numbers, colours (fill, frame), dither pattern and frame width
# in pixels. Later entries are drawn over earlier ones.
LAYERS = collections.OrderedDict([
    ("core",      (1, 0xffffff, 0x202020, 1, 1)),
    ("cells",     (2, 0xc8d4e0, 0xc8d4e0, 0, 0)),
    ("bounds",    (3, 0xffffff, 0xf4c4c4, 1, 1)),
    ("macros",    (4, 0x8c8c8c, 0x505050, 0, 1)),
    ("gap",       (5, 0xe8a040, 0xd07800, 9, 2)),
    ("keepout",   (6, 0x606060, 0x303030, 5, 2)),
    ("islands",   (7, 0xd01010, 0xd01010, 0, 1)),
    ("markers",   (8, 0xd01010, 0xd01010, 1, 2)),
    ("revision",  (9, 0x1040e0, 0x1040e0, 0, 1)),
    ("rev_mark",  (10, 0x1040e0, 0x1040e0, 1, 3)),
    ("text",      (11, 0x000000, 0x000000, 1, 1)),
])


class PictureError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description="Draw the spare-cell islands of a placed DEF as a PNG.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or final DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF with cell sizes, repeated")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=1000, help="picture width in pixels")
    parser.add_argument("--bounds", choices=("all", "none"), default="all",
                        help="draw each island's Manhattan bound")
    parser.add_argument("--title", default=None, help="title line of the legend")
    return parser.parse_args()


# ----------------------------------------------------------------------------
# LEF sizes
# ----------------------------------------------------------------------------

def read_lef_sizes(paths):
    sizes = {"MACRO": {}, "SITE": {}}
    for path in paths:
        if not os.path.isfile(path):
            raise PictureError(f"no LEF file {path}")
        section = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    # A SITE line inside a macro ends in a semicolon
                    if words[0] in sizes and len(words) == 2:
                        section = sizes[words[0]].setdefault(words[1], {"class": None, "size": None})
                        name = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    section = None
                elif words[0] == "CLASS" and section["class"] is None:
                    section["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE" and len(words) >= 4:
                    section["size"] = (float(words[1]), float(words[3]))
    return sizes["MACRO"], sizes["SITE"]


# ----------------------------------------------------------------------------
# DEF placement
# ----------------------------------------------------------------------------

def def_statements(text, section):
    match = re.search(r"^%s\b[^;]*;(.*?)^END %s\b" % (section, section), text, re.S | re.M)
    if match is None:
        return []
    return [statement.split() for statement in match.group(1).split(";") if statement.strip()]


def points(words):
    values = []
    for index, word in enumerate(words):
        if word == "(":
            values.append((float(words[index + 1]), float(words[index + 2])))
    return values


def read_def(path):
    if not os.path.isfile(path):
        raise PictureError(f"no DEF file {path}")
    with open(path) as def_file:
        text = def_file.read()

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    scale = float(units.group(1)) if units else 1000.0

    die = re.search(r"^DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text, re.M)
    if die is None:
        raise PictureError(f"{path} has no rectangular DIEAREA")
    die_box = tuple(float(value) / scale for value in die.groups())

    # Rows span the core, less what macros cut away at its edges
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)", text, re.M):
        site, x, y, count_x, count_y = match.groups()
        rows.append((site, float(x) / scale, float(y) / scale, int(count_x), int(count_y)))

    components = []
    for words in def_statements(text, "COMPONENTS"):
        if words[0] != "-" or len(words) < 3:
            continue
        name = re.sub(r"\\(.)", r"\1", words[1])
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                place = (float(words[index + 2]) / scale, float(words[index + 3]) / scale, words[index + 5])
        components.append((name, words[2], place))

    keepouts = []
    gaps = []
    for words in def_statements(text, "BLOCKAGES"):
        corners = points(words)
        rects = [(corners[i][0] / scale, corners[i][1] / scale, corners[i + 1][0] / scale, corners[i + 1][1] / scale)
                 for i in range(0, len(corners) - 1, 2)]
        if "LAYER" in words:
            keepouts.extend(rects)
        elif "PLACEMENT" in words and "PARTIAL" in words:
            gaps.extend(rects)

    return die_box, rows, components, keepouts, gaps


def core_box(rows, sites, die_box):
    if not rows:
        return die_box
    missing = sorted(set(row[0] for row in rows if row[0] not in sites or sites[row[0]]["size"] is None))
    if missing:
        raise PictureError("no LEF gives the size of site " + ", ".join(missing))
    boxes = []
    for site, x, y, count_x, count_y in rows:
        width, height = sites[site]["size"]
        boxes.append((x, y, x + count_x * width, y + count_y * height))
    return bounding(boxes)


def merge_boxes(rects):
    # Blockages on several layers repeat one rectangle
    return sorted(set((round(a, 3), round(b, 3), round(c, 3), round(d, 3)) for a, b, c, d in rects))


# ----------------------------------------------------------------------------
# Cells by kind
# ----------------------------------------------------------------------------

def cell_box(place, size):
    x, y, orient = place
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def sort_cells(components, masters):
    missing = sorted(set(master for name, master, place in components if master not in masters))
    if missing:
        raise PictureError("no LEF gives the size of " + ", ".join(missing))
    unsized = sorted(set(master for name, master, place in components if masters[master]["size"] is None))
    if unsized:
        raise PictureError("LEF without SIZE for " + ", ".join(unsized))

    cells = {"macros": [], "cells": [], "revision": []}
    islands = collections.defaultdict(list)
    unplaced = []
    for name, master, place in components:
        kind = masters[master]["class"] or ""
        if place is None:
            unplaced.append(name)
            continue
        box = cell_box(place, masters[master]["size"])
        spare = SPARE_NAME.match(name)
        if spare:
            islands[int(spare.group(1))].append(box)
        elif REVISION_NAME.match(name):
            cells["revision"].append(box)
        elif kind.startswith("BLOCK"):
            cells["macros"].append(box)
        elif kind.startswith("CORE") and kind != "CORE SPACER":
            cells["cells"].append(box)
    return cells, islands, unplaced


def bounding(boxes):
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


# ----------------------------------------------------------------------------
# Layout and picture
# ----------------------------------------------------------------------------

def to_box(rect):
    return db.DBox(rect[0], rect[1], rect[2], rect[3])


def circle(x, y, radius):
    return db.DPolygon.ellipse(db.DBox(x - radius, y - radius, x + radius, y + radius), 48)


def diamond(x, y, radius):
    return db.DPolygon([db.DPoint(x - radius, y), db.DPoint(x, y - radius),
                        db.DPoint(x + radius, y), db.DPoint(x, y + radius)])


def label(text, x, y):
    shape = db.DText(text, db.DTrans(x, y))
    shape.valign = db.VAlign.VAlignCenter
    return shape


def build_layout(core, cells, islands, keepouts, gaps, bounds, title, legend_lines):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("islands")
    layer = {name: layout.layer(entry[0], 0) for name, entry in LAYERS.items()}

    def shapes(name):
        return top.shapes(layer[name])

    # Placement
    shapes("core").insert(to_box(core))
    for kind in ("macros", "cells", "revision"):
        for rect in cells[kind]:
            shapes(kind).insert(to_box(rect))
    for rect in keepouts:
        shapes("keepout").insert(to_box(rect))
    for rect in gaps:
        shapes("gap").insert(to_box(rect))

    # Islands, their markers and bounds
    for index, boxes in islands.items():
        for rect in boxes:
            shapes("islands").insert(to_box(rect))
        x0, y0, x1, y1 = bounding(boxes)
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        shapes("markers").insert(circle(x, y, MARKER_RADIUS))
        if bounds == "all":
            shapes("bounds").insert(diamond(x, y, ISLAND_BOUND))

    # Revision-tie group marker, a square around the row
    if cells["revision"]:
        x0, y0, x1, y1 = bounding(cells["revision"])
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        half = MARKER_RADIUS * 1.2
        shapes("rev_mark").insert(db.DBox(x - half, y - half, x + half, y + half))

    # Legend below the core: a title, then swatches and their text in two
    # columns
    step_y = 26.0
    swatch = 14.0
    columns = (core[0], core[0] + (core[2] - core[0]) / 2)
    top_y = core[1] - 30.0
    shapes("text").insert(label(title, columns[0], top_y))
    for number, (name, text) in enumerate(legend_lines):
        x = columns[number % 2]
        y = top_y - (number // 2 + 1) * step_y
        if name == "markers":
            shapes(name).insert(circle(x + swatch / 2, y, swatch / 2))
        elif name == "bounds":
            shapes(name).insert(diamond(x + swatch / 2, y, swatch / 2))
        else:
            shapes(name).insert(db.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2))
        shapes("text").insert(label(text, x + swatch + 8.0, y))
    bottom = top_y - ((len(legend_lines) + 1) // 2) * step_y - swatch
    return layout, top, bottom


def render(layout, top, window, width, out):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-font", "0")
    view.set_config("default-text-size", "0.1")
    index = view.show_layout(layout, False)
    view.active_cellview().cell = top
    view.clear_layers()
    for name, (number, fill, frame, dither, line_width) in LAYERS.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@{index + 1}"
        node.name = name
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        node.width = line_width
        view.insert_layer(view.end_layers(), node)
    view.max_hier_levels = 1
    view.set_config("cell-box-visible", "false")

    height = int(round(width * window.height() / window.width()))
    view.save_image_with_options(out, width, height, 0, 1, 0, window, False)
    return height


def main():
    arguments = parse_arguments()
    masters, sites = read_lef_sizes(arguments.lef)
    die, rows, components, keepouts, gaps = read_def(arguments.def_file)
    cells, islands, unplaced = sort_cells(components, masters)
    core = core_box(rows, sites, die)

    if not islands:
        raise PictureError(f"{arguments.def_file} has no spare cell (spare_<k>_<cell>)")
    if not cells["revision"]:
        raise PictureError(f"{arguments.def_file} has no revision-tie cell (u_core/u_tap/u_revision/u_bit*)")
    if unplaced:
        print(f"island_picture: {len(unplaced)} unplaced components are not drawn, first {unplaced[0]}")

    # Islands whose cell count differs from the usual one are named
    sizes = collections.Counter(len(boxes) for boxes in islands.values())
    usual = sizes.most_common(1)[0][0]
    odd = sorted(index for index, boxes in islands.items() if len(boxes) != usual)
    if odd:
        print(f"island_picture: islands with other than {usual} cells: " + " ".join(str(index) for index in odd))

    rev_box = bounding(cells["revision"])
    rev_rows = len(set(round(rect[1], 3) for rect in cells["revision"]))
    print(f"island_picture: {len(islands)} islands of {usual} cells, "
          f"{sum(len(boxes) for boxes in islands.values())} spare cells")
    print(f"island_picture: revision-tie group of {len(cells['revision'])} cells in {rev_rows} row(s) "
          f"at ({rev_box[0]:.2f}, {rev_box[1]:.2f}) to ({rev_box[2]:.2f}, {rev_box[3]:.2f})")

    title = arguments.title or f"{os.path.basename(arguments.def_file)}: {len(islands)} spare-cell islands"
    title += ", drawn by scripts/island_picture.py"
    legend_lines = [
        ("islands", f"spare cells, {usual} per island"),
        ("markers", "island marker"),
        ("revision", f"revision-tie group, {len(cells['revision'])} cells"),
        ("macros", "SRAM macro"),
        ("cells", "standard cell"),
        ("keepout", "keep-out"),
        ("gap", "column gap, partial blockage"),
    ]
    if arguments.bounds == "all":
        legend_lines.insert(3, ("bounds", f"island bound, {ISLAND_BOUND:.0f} um x plus y"))
    layout, top, bottom = build_layout(core, cells, islands, merge_boxes(keepouts), merge_boxes(gaps),
                                       arguments.bounds, title, legend_lines)

    margin = 15.0
    window = db.DBox(core[0] - margin, bottom - margin, core[2] + margin, core[3] + margin)
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    height = render(layout, top, window, arguments.width, arguments.out)
    print(f"island_picture: wrote {arguments.out}, {arguments.width} x {height} px, "
          f"{os.path.getsize(arguments.out)} bytes")


if __name__ == "__main__":
    try:
        main()
    except PictureError as error:
        sys.exit(f"island_picture: {error}")
