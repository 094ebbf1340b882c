#!/usr/bin/env python3
# ============================================================================
# count_cells.py : cell count and area of a flat netlist
# ============================================================================

import argparse
import json
import re
import sys

UNITS = [
    "u_crg", "u_vin", "u_ififo", "u_dec", "u_dith", "u_xpose",
    "u_band", "u_bpout", "u_spi", "u_regs", "u_tap", "u_mbist",
]

CELL_KINDS = [
    ("flop", re.compile(r"^sg13g2_s?df")),
    ("latch", re.compile(r"^sg13g2_dl[lh]")),
    ("clock_gate", re.compile(r"^sg13g2_s?lgcp")),
    ("buffer", re.compile(r"^sg13g2_buf_")),
    ("tie", re.compile(r"^sg13g2_tie")),
    ("physical", re.compile(r"^sg13g2_(fill|decap|antenna)")),
]

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def read_areas(liberty_files):
    areas = {}
    cell = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)')
    area = re.compile(r"^\s*area\s*:\s*([0-9.eE+-]+)")
    for path in liberty_files:
        current = None
        with open(path, encoding="utf-8", errors="replace") as handle:
            for line in handle:
                match = cell.match(line)
                if match:
                    current = match.group(1)
                    continue
                match = area.match(line)
                if match and current and current not in areas:
                    areas[current] = float(match.group(1))
                    current = None
    return areas


def read_instances(netlist):
    instances = []
    with open(netlist, encoding="utf-8") as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            name = match.group(2)
            if name.startswith("\\"):
                name = name[1:]
            instances.append((match.group(1), name))
    return instances


def kind_of(cell, macro_names, pad_pattern):
    if cell in macro_names:
        return "macro"
    if pad_pattern.match(cell):
        return "pad"
    for kind, pattern in CELL_KINDS:
        if pattern.match(cell):
            return kind
    return "logic"


def unit_of(name):
    if name.startswith("u_core/"):
        parts = name.split("/")
        if len(parts) > 2 and parts[1] in UNITS:
            return "u_core/" + parts[1]
        return "u_core (glue)"
    return "top"


def empty_row():
    return {"cells": 0, "logic": 0, "flops": 0, "area": 0.0}


def trial_table(args):
    rows = []
    for item in args.trial:
        label, path = item.split("=", 1)
        with open(path, encoding="utf-8") as handle:
            rows.append((label, json.load(handle)))
    print(f"Core area {args.core_um2:,.0f} um2, target {args.target:,} cells")
    print()
    print(f"{'W':>4}{'Cells':>10}{'Logic':>10}{'Flops':>10}{'Area (um2)':>14}"
          f"{'Macros (um2)':>14}{'Start util.':>13}")
    best = None
    for label, figures in rows:
        utilization = 100.0 * (figures["cell_area_um2"] + figures["macro_area_um2"]) / args.core_um2
        print(f"{label:>4}{figures['standard_cells']:>10,}{figures['logic_cells']:>10,}"
              f"{figures['flops']:>10,}{figures['cell_area_um2']:>14,.0f}"
              f"{figures['macro_area_um2']:>14,.0f}{utilization:>12.1f}%")
        distance = abs(figures["standard_cells"] - args.target)
        if best is None or distance < best[0]:
            best = (distance, label)
    print()
    print(f"Nearest the target: W = {best[1]}")


def main():
    if "--trial" in sys.argv:
        parser = argparse.ArgumentParser(description="corner-turn trial table")
        parser.add_argument("--trial", action="append", required=True, help="W=cells.json")
        parser.add_argument("--core-um2", type=float, required=True)
        parser.add_argument("--target", type=int, default=31000)
        trial_table(parser.parse_args())
        return

    parser = argparse.ArgumentParser(description="cell count of a flat netlist")
    parser.add_argument("netlist")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file")
    parser.add_argument("--macro", action="append", default=[], help="macro cell name")
    parser.add_argument("--json", help="also write the figures as JSON")
    args = parser.parse_args()

    areas = read_areas(args.lib)
    macro_names = set(args.macro)
    pad_pattern = re.compile(r"^sg13g2_(IOPad|Corner|Filler)")
    instances = read_instances(args.netlist)
    if not instances:
        sys.exit(f"count_cells: no instance found in {args.netlist}")

    # Cells without Liberty are black boxes of a partial design
    boxes = sorted({cell for cell, _ in instances if cell not in areas})

    totals = {"instances": len(instances)}
    kinds = {}
    units = {}
    std_area = 0.0
    macro_area = 0.0
    pad_area = 0.0
    for cell, name in instances:
        if cell in boxes:
            kinds["box"] = kinds.get("box", 0) + 1
            continue
        kind = kind_of(cell, macro_names, pad_pattern)
        kinds[kind] = kinds.get(kind, 0) + 1
        area = areas[cell]
        if kind == "macro":
            macro_area += area
            continue
        if kind == "pad":
            pad_area += area
            continue
        std_area += area
        row = units.setdefault(unit_of(name), empty_row())
        row["cells"] += 1
        row["area"] += area
        if kind not in ("buffer", "tie", "physical"):
            row["logic"] += 1
        if kind == "flop":
            row["flops"] += 1

    standard = sum(row["cells"] for row in units.values())
    logic = sum(row["logic"] for row in units.values())
    totals.update({
        "pads": kinds.get("pad", 0),
        "macros": kinds.get("macro", 0),
        "black_boxes": kinds.get("box", 0),
        "standard_cells": standard,
        "buffers": kinds.get("buffer", 0),
        "ties": kinds.get("tie", 0),
        "logic_cells": logic,
        "flops": kinds.get("flop", 0),
        "latches": kinds.get("latch", 0),
        "clock_gates": kinds.get("clock_gate", 0),
        "cell_area_um2": round(std_area, 1),
        "macro_area_um2": round(macro_area, 1),
        "pad_area_um2": round(pad_area, 1),
    })

    labels = [
        ("instances", "Instances, all"),
        ("pads", "Pad cells"),
        ("macros", "Macros"),
        ("black_boxes", "Black boxes"),
        ("standard_cells", "Standard cells"),
        ("buffers", "Buffers"),
        ("ties", "Tie cells"),
        ("logic_cells", "Logic cells (no buffers, ties)"),
        ("flops", "Flip-flops"),
        ("latches", "Latches"),
        ("clock_gates", "Clock gates"),
        ("cell_area_um2", "Standard-cell area (um2)"),
        ("macro_area_um2", "Macro area (um2)"),
        ("pad_area_um2", "Pad area (um2)"),
    ]
    print(f"Netlist {args.netlist}")
    if boxes:
        print("Black boxes, not counted: " + ", ".join(boxes))
    print()
    for key, label in labels:
        print(f"{label:<34}{totals[key]:>14,}")
    print()
    print(f"{'Unit':<20}{'Cells':>10}{'Logic':>10}{'Flops':>10}{'Area (um2)':>14}")
    order = ["u_core/" + unit for unit in UNITS] + ["u_core (glue)", "top"]
    for unit in order:
        row = units.get(unit, empty_row())
        print(f"{unit:<20}{row['cells']:>10,}{row['logic']:>10,}{row['flops']:>10,}{row['area']:>14,.1f}")

    if args.json:
        totals["units"] = {unit: units.get(unit, empty_row()) for unit in order}
        with open(args.json, "w", encoding="utf-8") as handle:
            json.dump(totals, handle, indent=2)
            handle.write("\n")


if __name__ == "__main__":
    main()
