#!/usr/bin/env python3
# ============================================================================
# clock_faults.py : clock check on a planted early-clock fault
# ============================================================================

import argparse
import os
import pathlib
import re
import subprocess
import sys

CHECK = pathlib.Path(__file__).resolve().parent / "check_clocks.tcl"

# The planted window starts this far above the offset measured on the
# unchanged layout and is this wide, in ns
FAULT_RISE = 0.20
FAULT_WIDTH = 0.20


def run_check(log, early=None):
    environment = dict(os.environ)
    environment.pop("CHECK_MACRO_EARLY", None)
    if early:
        environment["CHECK_MACRO_EARLY"] = early
    with open(log, "w") as stream:
        result = subprocess.run(["openroad", "-no_splash", "-exit", str(CHECK)],
                                stdout=stream, stderr=subprocess.STDOUT, env=environment)
    text = pathlib.Path(log).read_text()
    items = {}
    for match in re.finditer(r"^(PASS|FAIL) ([^:]+): (.*)$", text, re.M):
        items[match.group(2)] = (match.group(1), match.group(3))
    finished = re.search(r"^\d+ passed, \d+ failed$", text, re.M) is not None
    return result.returncode, items, finished


def main():
    parser = argparse.ArgumentParser(description="Plant an early-clock fault and run the clock check on it.")
    parser.add_argument("--role", required=True)
    parser.add_argument("--clock", required=True)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    item = "slow macro %s %s" % (args.role, args.clock)

    # Unchanged layout
    code, before, finished = run_check(args.out / "unchanged.log")
    if not finished:
        sys.exit("unchanged: the check ended without a tally, see %s" % (args.out / "unchanged.log"))
    if item not in before:
        sys.exit("unchanged: no item %s" % item)
    verdict, detail = before[item]
    print("unchanged: %s %s: %s" % (verdict, item, detail))
    if verdict != "PASS":
        sys.exit("unchanged: %s fails already, so a fault planted in it would show nothing" % item)
    offset = float(re.match(r"offset (-?[\d.]+) ns", detail).group(1))

    # Window moved above the measured offset
    low = offset + FAULT_RISE
    high = low + FAULT_WIDTH
    early = "%s %s %.2f %.2f %.2f" % (args.role, args.clock, (low + high) / 2.0, low, high)
    print("fault: CHECK_MACRO_EARLY=\"%s\"" % early)
    code, after, finished = run_check(args.out / "fault.log", early)
    if not finished:
        sys.exit("fault: the check ended without a tally, see %s" % (args.out / "fault.log"))

    # Exactly the planted item changes its verdict
    changed = sorted(name for name in set(before) | set(after)
                     if before.get(name, ("none",))[0] != after.get(name, ("none",))[0])
    if item in after:
        print("fault: %s %s: %s" % (after[item][0], item, after[item][1]))
    print("fault: check exit code %d, %d items changed their verdict: %s"
          % (code, len(changed), " ".join(changed) or "none"))
    if code == 0 or changed != [item] or after[item][0] != "FAIL":
        sys.exit("check-clocks-faults: the planted fault was not caught as it must be")
    print("check-clocks-faults: the planted fault fails %s and nothing else" % item)


if __name__ == "__main__":
    main()
