# ============================================================================
# gds_sealring_fill.py : seal ring, pin copies and density fill
# ============================================================================

import argparse
import os
import subprocess
import sys
import tempfile

import klayout.db as db

# Layer numbers of the kit (drawing, pin, filler, nofill, slit)
ACTIV = 1
GATPOLY = 5
TRANS = 26
EDGESEAL = 39
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
TOP_METALS = {"TopMetal1": 126, "TopMetal2": 134}
PIN_FROM = 16
PIN_TO = 20
FILLER = 22
NOFILL = 23
SLIT = 24

# Fill shapes in um: (width, height, x pitch, y pitch), largest first. The
# metal squares keep 1.4 um apart (0.42 needed), so that fill adds about a
# third of each free area and the 60 % global limit stays far off. Metal2,
# which the pads and the SRAM blockages leave far below 35 %, is filled
# densely between its vertical wires, at the 0.42 um least spacing: with
# 0.6 um, an 800 um window over the west band-buffer column stayed at
# 24.8 % against the 25 % of M2Fil.h, and larger squares fitted fewer gaps.
METAL_FILL = [(2.0, 2.0, 3.4, 3.4), (1.0, 1.0, 1.6, 1.6)]
METAL2_FILL = [(2.0, 2.0, 2.42, 2.42), (1.0, 1.0, 1.42, 1.42)]
GATPOLY_FILL = [(5.0, 4.2, 5.8, 5.0)]
# Activ fill with GatPoly fill across it, as in a transistor: Activ 3.6 x
# 5.0 um under GatPoly 4.4 x 4.2 um, which overhangs it by 0.4 um on either
# side, on a 5.2 x 6.0 um lattice (0.8 um between GatPoly, 1.6 and 1.0 um
# between Activ)
CROSS_FILL = ((3.6, 5.0), (4.4, 4.2), (5.2, 6.0))

# Activ fill keeps this far from a bond pad's outline: the kit asks 11.2 um
# from the pad opening, which starts 2.135 um inside the bond pad
BOND_PAD_KEEP = 9.1

# Minimum global densities of the kit's density deck, in percent
DENSITY_LIMITS = {"Activ": (ACTIV, 35.0, 55.0), "GatPoly": (GATPOLY, 15.0, 100.0),
                  "Metal1": (8, 35.0, 60.0), "Metal2": (10, 35.0, 60.0), "Metal3": (30, 35.0, 60.0),
                  "Metal4": (50, 35.0, 60.0), "Metal5": (67, 35.0, 60.0),
                  "TopMetal1": (126, 25.0, 70.0), "TopMetal2": (134, 25.0, 70.0)}


def parse_arguments():
    parser = argparse.ArgumentParser(description="Add the seal ring and density fill to a merged GDS.")
    parser.add_argument("--input", required=True, help="merged GDS")
    parser.add_argument("--output", required=True, help="final GDS")
    parser.add_argument("--top", required=True, help="top cell name")
    parser.add_argument("--def", dest="def_file", required=True,
                        help="final DEF, for the core rows and the keep-out's routing blockage")
    parser.add_argument("--tile", type=float, default=200.0, help="fill tile size in um")
    return parser.parse_args()


def read_def_boxes(path):
    """Core box from the rows, and the boxes blocked on Metal1, in um."""
    units = 1000.0
    rows = []
    keepouts = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["ROW"]:
                x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                rows.append((x / units, y / units, (x + count * step) / units))
            elif words[:3] == ["-", "LAYER", "Metal1"] and "RECT" in words:
                numbers = [float(word) / units for word in words if word.lstrip("-").isdigit()]
                keepouts.append(numbers[:4])
    if not rows:
        sys.exit(f"gds_sealring_fill: {path} has no rows")
    heights = sorted({y for x, y, end in rows})
    height = min(b - a for a, b in zip(heights, heights[1:])) if len(heights) > 1 else 0.0
    core = [min(x for x, y, end in rows), min(y for x, y, end in rows),
            max(end for x, y, end in rows), max(y for x, y, end in rows) + height]
    return core, keepouts


def run_sealring(merged, sealed, width, height):
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    tech = os.path.join(pdk_root, "ihp-sg13g2", "libs.tech", "klayout")
    script = os.path.join(tech, "tech", "scripts", "sealring.py")
    environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=tech)
    command = ["klayout", "-n", "sg13g2", "-zz", "-r", script, "-rd", f"width={width}",
               "-rd", f"height={height}", "-rd", f"input={merged}", "-rd", f"output={sealed}"]
    result = subprocess.run(command, env=environment, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(sealed):
        sys.exit(f"gds_sealring_fill: seal ring failed\n{result.stdout}\n{result.stderr}")


def layer(layout, number, datatype):
    return layout.layer(number, datatype)


def shapes_in(layout, top, number, datatype, box):
    index = layout.find_layer(number, datatype)
    region = db.Region()
    if index is not None:
        region = db.Region(top.begin_shapes_rec_touching(index, box))
    return region


def fill_cell(layout, name, number, width, height):
    cell = layout.create_cell(name)
    cell.shapes(layer(layout, number, FILLER)).insert(db.Box(0, 0, width, height))
    return cell


def fill_tile(top, region, cells, origin, margin):
    """Fills a region with each pattern in turn, the later ones in what is left
    at least margin away from the earlier ones."""
    placed = 0
    for cell, pitch_x, pitch_y in cells:
        if region.is_empty():
            break
        left = db.Region()
        before = top.child_instances()
        top.fill_region(region, cell.cell_index(), cell.bbox(), db.Vector(pitch_x, 0),
                        db.Vector(0, pitch_y), origin, left, db.Vector(margin, margin), None)
        placed += top.child_instances() - before
        region = left
    return placed


def main():
    arguments = parse_arguments()

    # Seal ring over the whole die, by the kit's own script
    merged = db.Layout()
    merged.read(arguments.input)
    die = merged.cell(arguments.top).bbox()
    with tempfile.TemporaryDirectory() as scratch:
        sealed_file = os.path.join(scratch, "sealed.gds")
        run_sealring(arguments.input, sealed_file, die.width() * merged.dbu, die.height() * merged.dbu)
        layout = db.Layout()
        layout.read(sealed_file)
    top = layout.cell(arguments.top)
    dbu = layout.dbu

    def um(value):
        return int(round(value / dbu))

    # Pins on datatype 16 are copied to 20, where the DRC deck reads them
    copied = 0
    for number in list(METALS.values()) + list(TOP_METALS.values()):
        source = layout.find_layer(number, PIN_FROM)
        if source is None:
            continue
        target = layer(layout, number, PIN_TO)
        for cell_index in [top.cell_index()] + list(top.called_cells()):
            cell = layout.cell(cell_index)
            copied += cell.shapes(source).size()
            cell.shapes(target).insert(cell.shapes(source))
    print(f"gds_sealring_fill: {copied} pin shapes copied from datatype {PIN_FROM} to {PIN_TO}")

    # Fill stays inside the seal ring and out of the keep-outs
    seal = db.Region(top.begin_shapes_rec(layout.layer(EDGESEAL, 0)))
    inside = seal.merged().holes() if not seal.is_empty() else db.Region(die)
    inside = inside.merged().sized(-um(2.0))
    core_box, keepout_boxes = read_def_boxes(arguments.def_file)
    keepouts = db.Region()
    for x0, y0, x1, y1 in keepout_boxes:
        keepouts.insert(db.Box(um(x0), um(y0), um(x1), um(y1)))
    core = db.Region(db.Box(*[um(value) for value in core_box]))
    print(f"gds_sealring_fill: core {core_box}, {len(keepout_boxes)} keep-out box(es) without fill")

    # Cell outlines: every placed cell keeps FEOL fill out, and the SRAMs keep
    # metal fill out up to Metal4, the highest layer they use. Metal5 over
    # them is filled, or the 800 um windows across the band buffers stay
    # under 25 %. Vias and the seal ring are no cells here.
    outlines = db.Region()
    blocks = db.Region()
    bond_pads = db.Region()
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("bondpad_"):
            bond_pads.insert(instance.bbox())
            continue
        if not (name.startswith("sg13g2_") or name.startswith("RM_IHPSG13")):
            continue
        box = instance.bbox()
        outlines.insert(box)
        if name.startswith("RM_IHPSG13"):
            blocks.insert(box)
    outlines.merge()
    blocks.merge()
    feol_blocked = outlines.sized(um(2.0))
    bond_keep = bond_pads.merged().sized(um(BOND_PAD_KEEP))

    patterns = {}
    for name, number in METALS.items():
        shapes = METAL2_FILL if name == "Metal2" else METAL_FILL
        patterns[name] = [(fill_cell(layout, f"fill_{name}_{index}", number, um(w), um(h)), um(px), um(py))
                          for index, (w, h, px, py) in enumerate(shapes)]
    gatpoly_cells = [(fill_cell(layout, "fill_GatPoly", GATPOLY, um(w), um(h)), um(px), um(py))
                     for w, h, px, py in GATPOLY_FILL]
    (activ_w, activ_h), (poly_w, poly_h), (cross_px, cross_py) = CROSS_FILL
    cross = layout.create_cell("fill_ActivGatPoly")
    cross.shapes(layer(layout, ACTIV, FILLER)).insert(
        db.Box(um((poly_w - activ_w) / 2), 0, um((poly_w + activ_w) / 2), um(activ_h)))
    cross.shapes(layer(layout, GATPOLY, FILLER)).insert(
        db.Box(0, um((activ_h - poly_h) / 2), um(poly_w), um((activ_h + poly_h) / 2)))
    cross_cells = [(cross, um(cross_px), um(cross_py))]

    # Fill tile by tile, on one lattice for the whole die. Each tile is shrunk
    # by half the largest spacing, so that fill of neighbouring tiles, which
    # cannot see each other, keeps apart.
    tile = um(arguments.tile)
    origin = die.p1
    margin = um(0.6)
    counts = dict.fromkeys(list(METALS) + ["Activ", "GatPoly"], 0)
    for x in range(die.left, die.right, tile):
        for y in range(die.bottom, die.top, tile):
            box = db.Box(x, y, min(x + tile, die.right), min(y + tile, die.top))
            area = (inside & db.Region(box.enlarged(-margin // 2, -margin // 2))) - keepouts
            if area.is_empty():
                continue
            grow = db.Box(box.left - um(5), box.bottom - um(5), box.right + um(5), box.top + um(5))

            # Metal fill, 0.42 um from drawn metal, 1 um from TRANS
            trans = shapes_in(layout, top, TRANS, 0, grow).sized(um(1.2))
            for name, number in METALS.items():
                blocked = shapes_in(layout, top, number, 0, grow).sized(um(0.42))
                blocked += shapes_in(layout, top, number, NOFILL, grow)
                blocked += shapes_in(layout, top, number, SLIT, grow).sized(um(0.42))
                region = area - blocked - trans
                if name != "Metal5":
                    region -= blocks
                counts[name] += fill_tile(top, region, patterns[name], origin, margin)

            # FEOL fill only where no cell stands. A margin of 2 um round every
            # cell covers the kit's spacings to its wells, diffusion, poly and
            # contacts (1.5 um at most), so their shapes need not be read.
            free = area - feol_blocked - trans
            if free.is_empty():
                continue

            # Activ and GatPoly fill wherever no cell stands and no bond pad
            # is near, since the pad ring and its bond pads leave the die
            # under the 35% of Activ and 15% of GatPoly that the cells give
            # the core. The crosses lie on one lattice, so crosses of
            # neighbouring tiles keep their spacing. Near the bond pads, where
            # Activ may not go, GatPoly fill alone, 1.1 um clear of the
            # crosses.
            activ_free = free - bond_keep
            counts["Activ"] += fill_tile(top, activ_free, cross_cells, origin, margin)
            gatpoly_free = (free & bond_keep.sized(-um(1.1))) - bond_pads.sized(um(2.0))
            counts["GatPoly"] += fill_tile(top, gatpoly_free, gatpoly_cells, origin, margin)

    print("gds_sealring_fill: fill shapes " + ", ".join(f"{name} {count}" for name, count in counts.items()))

    # Global densities over the die, as the density deck takes them
    die_area = die.area()
    failed = []
    for name, (number, low, high) in DENSITY_LIMITS.items():
        material = db.Region()
        for datatype in (0, FILLER):
            index = layout.find_layer(number, datatype)
            if index is not None:
                material += db.Region(top.begin_shapes_rec(index))
        material.merge()
        density = 100.0 * material.area() / die_area
        status = "ok" if low <= density <= high else "out of range"
        if status != "ok":
            failed.append(name)
        print(f"gds_sealring_fill: {name:<10} {density:5.1f} % (limits {low:.0f} to {high:.0f} %) {status}")

    save = db.SaveLayoutOptions()
    save.write_context_info = False
    layout.write(arguments.output, save)
    print(f"gds_sealring_fill: {arguments.output}")
    if failed:
        sys.exit("gds_sealring_fill: global density out of range on " + ", ".join(failed))


if __name__ == "__main__":
    main()
