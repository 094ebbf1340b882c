#!/usr/bin/env python3
# ============================================================================
# mask_compare.py : layer-by-layer XOR of two chip GDS files for a metal ECO
# ============================================================================

# A layer or datatype that the kit's layer table does not name, or that is
# not classed here, fails whether it differs or not, so that no mask goes
# unjudged.

import argparse
import os
import re
import sys
import time

import klayout.db as db

# Classes of the kit's layers by name (the part of the .lyp name before the
# purpose). Layers of special process modules (photonics, graphene, MEMS,
# backside, sensors and the like) are left out on purpose: found in a chip of
# this design they fail as unclassified.
FRONT = """
    Activ GatPoly PolyRes NWell nBuLay PWell pSD nSD SalBlock ThickGateOx Cont
    BiWind BasPoly EmWind DeepCo EmPoly Varicap EmWind3 EmWiHV3 ColOpen
    ColWind EmWiHV NLDB PLDB RedBuLay NLDD PLDD NExt PExt INLDPWL nBuLayCut
    NExtHV PExtHV isoNWell
""".split()
BACK = """
    Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5
    TopVia1 TopMetal1 TopVia2 TopMetal2 MIM Vmim Passiv
""".split()
MARK = """
    Substrate Recog DigiBnd DigiSub prBoundary EdgeSeal TEXT dfpad SRAM RES
    TRANS HeatTrans HeatRes NoRCX NoMetFiller EXTBlock IC NoDRC IND
""".split()

# The layers that a metal-only change may remake
METAL_ONLY = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4"]

DEFAULT_LYP = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout",
                           "tech", "sg13g2.lyp")


def parse_arguments(argv=None):
    parser = argparse.ArgumentParser(description="Compare two chip GDS files mask by mask for a metal-only ECO.")
    parser.add_argument("old", help="GDS of the released layout")
    parser.add_argument("new", help="GDS of the changed layout")
    parser.add_argument("--top", default="monsaraz", help="top cell in both files")
    parser.add_argument("--lyp", default=DEFAULT_LYP, help="the kit's KLayout layer properties (layer names)")
    parser.add_argument("--threads", type=int, default=4, help="XOR threads, at most 4")
    parser.add_argument("--tile", type=float, default=300.0, help="tile size in um")
    parser.add_argument("--report", help="also write the table and verdict into this file")
    return parser.parse_args(argv)


def kit_layers(lyp):
    """(layer, datatype) to kit name, e.g. (10, 0): 'Metal2.drawing'."""
    try:
        text = open(lyp).read()
    except OSError as error:
        sys.exit("mask_compare: cannot read the kit's layer table: %s" % error)
    names = {}
    for properties in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>\s*([^<]*?)\s*</name>", properties)
        source = re.search(r"<source>\s*(\d+)/(\d+)", properties)
        if name and source and name.group(1):
            names.setdefault((int(source.group(1)), int(source.group(2))), name.group(1))
    if not names:
        sys.exit("mask_compare: no layers in %s" % lyp)
    return names


def classify(name):
    base = name.split(".")[0] if name else None
    if base in FRONT:
        return "front"
    if base in BACK:
        return "back"
    if base in MARK:
        return "mark"
    return None


def read_layout(path, top_name):
    if not os.path.isfile(path):
        return None, None, "%s is missing" % path
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        return None, None, "%s unreadable: %s" % (path, error)
    top = layout.cell(top_name)
    if top is None:
        return layout, None, "%s has no cell %s (top cells: %s)" % (
            path, top_name, " ".join(cell.name for cell in layout.top_cells()))
    return layout, top, None


def layer_map(layout):
    """(layer, datatype) to layer index, for every layer of the file."""
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        found[(info.layer, info.datatype)] = index
    return found


def text_layers(layout, top):
    """Layer indexes that hold a label in any cell under the top."""
    found = set()
    cells = [top.cell_index()] + list(top.called_cells())
    for index in layout.layer_indexes():
        for cell_index in cells:
            if any(True for _ in layout.cell(cell_index).shapes(index).each(db.Shapes.STexts)):
                found.add(index)
                break
    return found


def texts_of(layout, top, index, holding):
    """Labels of a layer, flattened, as a set of (string, x, y) in dbu."""
    if index is None or index not in holding:
        return set()
    iterator = top.begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    return set((text.string, text.x, text.y) for text in db.Texts(iterator).each())


def xor_layers(old, old_top, new, new_top, keys, old_layers, new_layers, threads, tile_um):
    """Merged XOR of each layer in tiles: key to Region of the difference."""
    processor = db.TilingProcessor()
    processor.dbu = old.dbu
    processor.threads = max(1, min(4, threads))
    processor.tile_size(tile_um, tile_um)
    empty_old = old.layer()
    empty_new = new.layer()
    results = {}
    script = []
    for number, key in enumerate(keys):
        a = old_layers.get(key, empty_old)
        b = new_layers.get(key, empty_new)
        processor.input("a%d" % number, old_top.begin_shapes_rec(a))
        processor.input("b%d" % number, new_top.begin_shapes_rec(b))
        results[key] = db.Region()
        processor.output("o%d" % number, results[key])
        script.append("_output(o%d, a%d ^ b%d, true)" % (number, number, number))
    processor.queue("; ".join(script))
    processor.execute("mask compare")
    return results


def um2(area, dbu):
    return area * dbu * dbu


def compare(arguments):
    lines = []

    def say(line=""):
        lines.append(line)
        print(line, flush=True)

    started = time.time()
    names = kit_layers(arguments.lyp)
    old, old_top, old_error = read_layout(arguments.old, arguments.top)
    new, new_top, new_error = read_layout(arguments.new, arguments.top)
    errors = [error for error in (old_error, new_error) if error]
    if not errors and abs(old.dbu - new.dbu) > 1e-12:
        errors.append("database units differ: %g and %g um" % (old.dbu, new.dbu))
    if errors:
        for error in errors:
            say("ERROR %s" % error)
        say("FAIL mask_compare: %s" % "; ".join(errors))
        return 1, lines
    read_time = time.time() - started

    old_layers = layer_map(old)
    new_layers = layer_map(new)
    keys = sorted(set(old_layers) | set(new_layers))
    say("mask_compare: %s against %s, top cell %s, %d layers in either file" % (
        arguments.new, arguments.old, arguments.top, len(keys)))

    xor_started = time.time()
    differences = xor_layers(old, old_top, new, new_top, keys, old_layers, new_layers,
                             arguments.threads, arguments.tile)
    xor_time = time.time() - xor_started

    text_started = time.time()
    old_labelled = text_layers(old, old_top)
    new_labelled = text_layers(new, new_top)
    rows = []
    failed = []
    remade = []
    front_differ = []
    for key in keys:
        name = names.get(key)
        kind = classify(name)
        region = differences[key]
        region.merge()
        area = um2(region.area(), old.dbu)
        shapes = region.count()
        old_texts = texts_of(old, old_top, old_layers.get(key), old_labelled)
        new_texts = texts_of(new, new_top, new_layers.get(key), new_labelled)
        labels = len(old_texts ^ new_texts)
        differs = shapes > 0 or labels > 0
        base = name.split(".")[0] if name else None
        where = ""
        if shapes:
            box = region.bbox()
            where = " at (%.2f, %.2f)-(%.2f, %.2f)" % (box.left * old.dbu, box.bottom * old.dbu,
                                                     box.right * old.dbu, box.top * old.dbu)
        if name is None:
            verdict = "FAIL unknown layer/datatype, not in the kit's table"
        elif kind is None:
            verdict = "FAIL %s not classified" % name
        elif not differs:
            verdict = "same"
        elif base in METAL_ONLY:
            verdict = "remade" + where
            if base not in remade:
                remade.append(base)
        elif kind == "front":
            verdict = "FAIL front-end layer differs" + where
            front_differ.append(name)
        else:
            verdict = "FAIL differs outside Metal1-Metal5/Via1-Via4" + where
        if verdict.startswith("FAIL"):
            failed.append("%s %d/%d" % (name or "unknown", key[0], key[1]))
        rows.append((name or "?", "%d/%d" % key, kind or "?", "%.4f" % area, str(shapes), str(labels), verdict))

    header = ("layer", "gds", "class", "xor um2", "shapes", "labels", "verdict")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        say("  ".join(cell.ljust(width) if column != 3 and column != 4 and column != 5 else cell.rjust(width)
                      for column, (cell, width) in enumerate(zip(row, widths))).rstrip())

    remade.sort(key=METAL_ONLY.index)
    label_time = time.time() - text_started
    fronts = [row for row in rows if row[2] == "front"]
    say("mask_compare: %d front-end layers, %s" % (
        len(fronts), "all identical" if not front_differ else "differing: " + ", ".join(front_differ)))
    say("mask_compare: read %.1f s, XOR %.1f s with %d threads in %.0f um tiles, labels and counts %.1f s, "
        "%.1f s in all" % (read_time, xor_time, max(1, min(4, arguments.threads)), arguments.tile, label_time,
                           time.time() - started))
    say("mask_compare: masks to remake: %s" % (", ".join(remade) if remade else "none"))
    if failed:
        say("FAIL mask_compare: %d %s: %s" % (
            len(failed), "layer fails" if len(failed) == 1 else "layers fail", ", ".join(failed)))
        return 1, lines
    say("PASS mask_compare: front-end layers identical, changes only on Metal1-Metal5/Via1-Via4 (%s)"
        % (", ".join(remade) if remade else "no change"))
    return 0, lines


def main(argv=None):
    arguments = parse_arguments(argv)
    status, lines = compare(arguments)
    if arguments.report:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
        with open(arguments.report, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
