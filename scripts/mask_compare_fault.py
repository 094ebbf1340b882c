#!/usr/bin/env python3
# ============================================================================
# mask_compare_fault.py : the mask comparison on faulty copies of a GDS
# ============================================================================

# A compare that ends in an error, with no verdict line, never counts as
# the expected result.

import argparse
import os
import re
import subprocess
import sys
import time

import klayout.db as db

HERE = os.path.dirname(os.path.abspath(__file__))
FAULTS = ("moved_cell", "metal2_added")
SITE_UM = 0.48
ROW_UM = 3.78
METAL2 = (10, 0)

# Cells that carry no logic; the moved cell is a gate or a register
NOT_LOGIC = re.compile(r"^sg13g2_(fill|decap|antenna|tie|Filler|Corner|IOPad)")


def parse_arguments():
    parser = argparse.ArgumentParser(description="Run the mask comparison on faulty copies of a GDS.")
    parser.add_argument("--gds", required=True, help="GDS of the released layout")
    parser.add_argument("--out", required=True, help="folder for the copies and the logs")
    parser.add_argument("--top", default="monsaraz")
    parser.add_argument("--fault", action="append", choices=FAULTS, help="fault to run (default: all)")
    parser.add_argument("--sites", type=int, default=3, help="sites by which the cell moves")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=300.0)
    return parser.parse_args()


def moved_cell(layout, top, sites):
    """Moves the logic cell nearest to the die centre by whole sites."""
    dbu = layout.dbu
    die = top.bbox()
    centre = die.center()
    best = None
    for instance in top.each_inst():
        cell = instance.cell
        if not cell.name.startswith("sg13g2_") or NOT_LOGIC.match(cell.name) or instance.is_regular_array():
            continue
        if cell.bbox().height() * dbu > 2 * ROW_UM:
            continue
        box = instance.bbox()
        distance = abs(box.center().x - centre.x) + abs(box.center().y - centre.y)
        if best is None or distance < best[0]:
            best = (distance, instance)
    if best is None:
        sys.exit("mask_compare_fault: no standard-cell instance in %s" % top.name)
    instance = best[1]
    before = instance.bbox()
    shift = int(round(sites * SITE_UM / dbu))
    instance.transform(db.Trans(shift, 0))
    after = instance.bbox()
    return "%s at (%.2f, %.2f) moved by %d sites (%.2f um) to (%.2f, %.2f)" % (
        instance.cell.name, before.left * dbu, before.bottom * dbu, sites, shift * dbu,
        after.left * dbu, after.bottom * dbu)


def metal2_added(layout, top):
    """Adds one 2 x 0.2 um Metal2 rectangle near the die centre."""
    dbu = layout.dbu
    centre = top.bbox().center()
    box = db.Box(centre.x, centre.y, centre.x + int(round(2.0 / dbu)), centre.y + int(round(0.2 / dbu)))
    top.shapes(layout.layer(*METAL2)).insert(box)
    return "Metal2 rectangle %.2f x %.2f um added at (%.2f, %.2f)" % (
        box.width() * dbu, box.height() * dbu, box.left * dbu, box.bottom * dbu)


def run_compare(arguments, copy, log):
    command = [sys.executable, os.path.join(HERE, "mask_compare.py"), arguments.gds, copy,
               "--top", arguments.top, "--threads", str(arguments.threads), "--tile", str(arguments.tile),
               "--report", log]
    started = time.time()
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    return result.returncode, result.stdout, time.time() - started


def judge(fault, status, output):
    """Whether the compare gave the fault's expected result, and why."""
    verdict = [line for line in output.splitlines() if re.match(r"^(PASS|FAIL) mask_compare:", line)]
    table = [line.split() for line in output.splitlines() if re.match(r"^\S+\s+\d+/\d+\s+(front|back|mark|\?)\s", line)]
    differing = [row[0] for row in table if row[6:7] != ["same"]]
    front = [row[0] for row in table if row[2] == "front" and row[6:7] != ["same"]]
    remade = re.search(r"^mask_compare: masks to remake: (.*)$", output, re.M)
    remade = remade.group(1) if remade else "?"
    if not verdict:
        return False, "the compare ended without a verdict (exit %d)" % status
    if fault == "moved_cell":
        ok = status == 1 and verdict[-1].startswith("FAIL") and len(front) > 0
        return ok, "compare exit %d, %s; layers that differed: %s; front-end layers among them: %s" % (
            status, verdict[-1].split(":")[0], ", ".join(differing) or "none", ", ".join(front) or "none")
    ok = status == 0 and verdict[-1].startswith("PASS") and not front and remade == "Metal2"
    return ok, "compare exit %d, %s; layers that differed: %s; masks to remake: %s" % (
        status, verdict[-1].split(":")[0], ", ".join(differing) or "none", remade)


def main():
    arguments = parse_arguments()
    os.makedirs(arguments.out, exist_ok=True)
    status = 0
    for fault in arguments.fault or FAULTS:
        layout = db.Layout()
        layout.read(arguments.gds)
        top = layout.cell(arguments.top)
        if top is None:
            sys.exit("mask_compare_fault: no cell %s in %s" % (arguments.top, arguments.gds))
        what = moved_cell(layout, top, arguments.sites) if fault == "moved_cell" else metal2_added(layout, top)
        copy = os.path.join(arguments.out, "%s.gds" % fault)
        layout.write(copy)
        del layout
        print("%s: %s, written to %s" % (fault, what, copy), flush=True)
        code, output, seconds = run_compare(arguments, copy, os.path.join(arguments.out, "%s.log" % fault))
        ok, why = judge(fault, code, output)
        expected = "FAIL" if fault == "moved_cell" else "PASS"
        print("%s %s: expected %s, %s (%.0f s)" % ("PASS" if ok else "FAIL", fault, expected, why, seconds),
              flush=True)
        if not ok:
            print("\n".join(output.splitlines()[-12:]))
            status = 1
    print("mask_compare_fault: %s" % ("each fault gives its expected result" if status == 0
                                      else "a fault did not give its expected result"))
    return status


if __name__ == "__main__":
    sys.exit(main())
