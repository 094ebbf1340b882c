# ============================================================================
# gds_merge.py : stream the final DEF out with the kit's cell layouts
# ============================================================================

import argparse
import os
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description="Merge the routed DEF with the kit's cell GDS files.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF file, technology first")
    parser.add_argument("--gds", action="append", required=True, help="cell GDS file")
    parser.add_argument("--map", required=True, help="LEF/DEF layer map")
    parser.add_argument("--top", required=True, help="top cell name")
    parser.add_argument("--out", required=True, help="merged GDS")
    return parser.parse_args()


def main():
    arguments = parse_arguments()

    # Cell layouts
    cell_layouts = []
    for path in arguments.gds:
        layout = db.Layout()
        layout.read(path)
        cell_layouts.append(layout)

    # DEF with LEF views, whose macros are taken from the cell layouts
    config = db.LEFDEFReaderConfiguration()
    config.map_file = arguments.map
    config.lef_files = arguments.lef
    config.read_lef_with_def = False
    config.macro_layouts = cell_layouts
    config.macro_resolution_mode = 0
    options = db.LoadLayoutOptions()
    options.lefdef_config = config

    merged = db.Layout()
    merged.dbu = 0.001
    merged.read(arguments.def_file, options)

    top = merged.cell(arguments.top)
    if top is None:
        sys.exit(f"gds_merge: no top cell {arguments.top} in {arguments.def_file}")

    # Every cell that the top places must have a layout
    empty = set()
    for index in top.each_child_cell():
        cell = merged.cell(index)
        if cell.is_empty() and cell.child_cells() == 0:
            empty.add(cell.name)
    if empty:
        sys.exit("gds_merge: cells without a layout: " + " ".join(sorted(empty)))

    # Only the top and what it uses are written
    for cell in list(merged.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    save = db.SaveLayoutOptions()
    save.write_context_info = False
    merged.write(arguments.out, save)
    print(f"gds_merge: {arguments.out}, {len(list(top.each_child_cell()))} cells under {arguments.top}")


if __name__ == "__main__":
    main()
