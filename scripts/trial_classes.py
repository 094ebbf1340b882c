#!/usr/bin/env python3
# ============================================================================
# trial_classes.py : failing endpoints of a timing trial, sorted by class
# ============================================================================

"""Reads the endpoint tables of scripts/trial_timing.tcl, one per mode and
corner (MODE_CORNER.tsv), and writes, per mode, corner and check, the
failing endpoints grouped by class: the unit of the endpoint, the kinds of
start and end (register, macro, port, clock gate, latch) and the clocks,
with their count and worst slack. A slack histogram of every endpoint
follows. A table that is missing, empty or has a line that does not parse
stops the run with an error."""

import argparse
import collections
import math
import os
import re
import sys

MODES = ["func", "shift", "bist", "tap", "extest"]
CORNERS = ["slow", "fast"]
COLUMNS = ["check", "slack", "start", "start_kind", "start_clock", "end", "end_kind", "end_clock"]
BINS = [-3.0, -2.0, -1.5, -1.0, -0.75, -0.5, -0.25, 0.0, 0.25, 0.5, 1.0, 2.0]


class TrialError(Exception):
    pass


def unit_of(pin):
    """The design unit that holds a pin: u_core/u_dith/u_ebuf/... gives
    dith/ebuf, a top-level cell or port its own group."""
    parts = pin.split("/")
    if len(parts) == 1:
        return "port"
    units = [part[2:] for part in parts[:-1] if part.startswith("u_") and part != "u_core"]
    if not units:
        name = parts[0]
        if name.startswith("spare_"):
            return "spare"
        return "top"
    return "/".join(units[:2])


def register_base(pin):
    """A register's name without its bit index or synthesis suffix, so that
    the bits of one bus fall into one line."""
    name = pin.rsplit("/", 1)[0]
    name = re.sub(r"\$_[A-Z0-9_]+_?$", "", name)
    name = re.sub(r"\[\d+\]", "[*]", name)
    name = re.sub(r"\d+", "N", name.rsplit("/", 1)[-1]) if False else name
    return name


def read_table(path):
    if not os.path.isfile(path):
        raise TrialError(f"{path} is missing")
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise TrialError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise TrialError(f"{path}:{number}: {len(fields)} fields")
            row = dict(zip(COLUMNS, fields))
            try:
                row["slack"] = float(row["slack"])
            except ValueError as error:
                raise TrialError(f"{path}:{number}: slack {row['slack']!r}") from error
            if row["check"] not in ("setup", "hold"):
                raise TrialError(f"{path}:{number}: check {row['check']!r}")
            rows.append(row)
    if not rows:
        raise TrialError(f"{path} has no endpoint")
    return rows


def histogram(values):
    edges = [-math.inf] + BINS + [math.inf]
    counts = [0] * (len(edges) - 1)
    for value in values:
        for index in range(len(edges) - 1):
            if edges[index] <= value < edges[index + 1]:
                counts[index] += 1
                break
    labels = []
    for index in range(len(edges) - 1):
        low, high = edges[index], edges[index + 1]
        if low == -math.inf:
            labels.append(f"< {high:+.2f}")
        elif high == math.inf:
            labels.append(f">= {low:+.2f}")
        else:
            labels.append(f"{low:+.2f} .. {high:+.2f}")
    return list(zip(labels, counts))


def report(args):
    lines = []
    summary = []
    for mode in MODES:
        for corner in CORNERS:
            rows = read_table(os.path.join(args.dir, f"{mode}_{corner}.tsv"))
            for check in ("setup", "hold"):
                ends = [row for row in rows if row["check"] == check]
                if not ends:
                    raise TrialError(f"{mode} {corner}: no {check} endpoint")
                failing = [row for row in ends if row["slack"] < 0]
                worst = min(row["slack"] for row in ends)
                tns = sum(row["slack"] for row in failing)
                summary.append((mode, corner, check, len(ends), len(failing), worst, tns))
                if not failing:
                    continue
                lines.append(f"{mode} {corner} {check}: {len(failing)} failing of {len(ends)}, "
                             f"worst {worst:+.3f} ns, total {tns:+.2f} ns")
                classes = collections.defaultdict(list)
                for row in failing:
                    key = (unit_of(row["end"]), row["start_kind"], row["start_clock"],
                           row["end_kind"], row["end_clock"], unit_of(row["start"]))
                    classes[key].append(row)
                lines.append(f"  {'end unit':<16} {'from unit':<16} {'start':<9} {'clock':<11} "
                             f"{'end':<9} {'clock':<11} {'count':>5} {'worst':>8}  example endpoint")
                for key, members in sorted(classes.items(), key=lambda item: min(r["slack"] for r in item[1])):
                    unit, start_kind, start_clock, end_kind, end_clock, from_unit = key
                    worst_row = min(members, key=lambda r: r["slack"])
                    lines.append(f"  {unit:<16} {from_unit:<16} {start_kind:<9} {start_clock:<11} "
                                 f"{end_kind:<9} {end_clock:<11} {len(members):>5} "
                                 f"{worst_row['slack']:>+8.3f}  {register_base(worst_row['end'])}")
                if check == "setup" and corner == "slow":
                    lines.append("  slack histogram of every endpoint (ns):")
                    for label, count in histogram([row["slack"] for row in ends]):
                        lines.append(f"    {label:<16} {count:>6}")
                lines.append("")
    head = [f"{'mode':<7} {'corner':<6} {'check':<6} {'ends':>6} {'failing':>8} {'worst':>8} {'total':>9}"]
    for mode, corner, check, count, failing, worst, tns in summary:
        head.append(f"{mode:<7} {corner:<6} {check:<6} {count:>6} {failing:>8} {worst:>+8.3f} {tns:>+9.2f}")
    return "\n".join(head) + "\n\n" + "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder of the MODE_CORNER.tsv tables")
    parser.add_argument("--out", help="report to write (default: standard output)")
    args = parser.parse_args()
    try:
        text = report(args)
    except TrialError as error:
        print(f"trial_classes: {error}", file=sys.stderr)
        return 1
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    print(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
