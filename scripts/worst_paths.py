# ============================================================================
# worst_paths.py : worst setup and hold path of each mode and corner
# ============================================================================

import argparse
import pathlib
import re
import sys


def parse_arguments():
    parser = argparse.ArgumentParser(description="Table of the worst path per mode, corner and check.")
    parser.add_argument("--signoff", required=True, help="output folder of a sign-off run")
    parser.add_argument("--corners", nargs="+", default=["slow_1p08V_125C", "fast_1p32V_m40C"])
    return parser.parse_args()


def paths(report):
    """Start, end and slack of every path of a timing report."""
    found = []
    start = end = None
    for line in report.read_text().splitlines():
        match = re.match(r"^Startpoint: (\S+)", line)
        if match:
            start = match.group(1)
            continue
        match = re.match(r"^Endpoint: (\S+)", line)
        if match:
            end = match.group(1)
            continue
        match = re.match(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", line)
        if match and start and end:
            found.append((float(match.group(1)), start, end))
            start = end = None
    return found


def main():
    arguments = parse_arguments()
    timing = pathlib.Path(arguments.signoff) / "timing"
    if not timing.is_dir():
        sys.exit(f"worst_paths: no timing folder in {arguments.signoff}")
    modes = sorted(folder.name for folder in timing.iterdir() if folder.is_dir())
    if not modes:
        sys.exit(f"worst_paths: no mode in {timing}")
    rows = []
    for mode in modes:
        for corner in arguments.corners:
            for check in ("setup", "hold"):
                report = timing / mode / corner / f"{check}.rpt"
                if not report.is_file():
                    sys.exit(f"worst_paths: {report} is missing")
                found = paths(report)
                if not found:
                    sys.exit(f"worst_paths: no path in {report}")
                slack, start, end = min(found)
                rows.append((mode, corner.split("_")[0], check, f"{slack:+.3f}", start, end))
    widths = [max(len(row[index]) for row in rows + [("Mode", "Corner", "Check", "Slack", "Start", "End")])
              for index in range(6)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in
                    zip(("Mode", "Corner", "Check", "Slack", "Start", "End"), widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
