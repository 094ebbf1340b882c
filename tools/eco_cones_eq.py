#!/usr/bin/env python3
# ============================================================================
# eco_cones_eq.py : changed cone ends between two netlists, by eqcheck
# ============================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "scripts"))
import eco_cones  # noqa: E402
from eco_cones import EcoError, NoChange  # noqa: E402

STATE_ROLES = {
    "ff": {"data": "next_state", "clock": "clocked_on", "clear": "clear", "preset": "preset"},
    "latch": {"data": "data_in", "enable": "enable", "clear": "clear", "preset": "preset"},
}


# ----------------------------------------------------------------------------
# Liberty roles
# ----------------------------------------------------------------------------

def role_pins(path):
    """Input pins behind the role names that eqcheck gives to the compare
    points of a state cell (data, clock, clear, input and the like)."""
    with open(path, encoding="utf-8", errors="replace") as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    roles = {}
    for cell, body in eco_cones.group_bodies(text, "cell"):
        inputs = []
        clock_pins = []
        for pin, pin_body in eco_cones.group_bodies(body, "pin"):
            if re.search(r"\bdirection\s*:\s*\"?input", pin_body):
                inputs.append(pin)
            if re.search(r"\bclock_gate_clock_pin\s*:\s*\"?true", pin_body):
                clock_pins.append(pin)
        cell_roles = {}
        for group, keys in STATE_ROLES.items():
            for _, state in eco_cones.group_bodies(body, group):
                for role, key in keys.items():
                    value = re.search(r"\b" + key + r"\s*:\s*\"([^\"]*)\"", state)
                    if value:
                        cell_roles[role] = sorted(set(re.findall(r"[A-Za-z_]\w*", value.group(1))))
        if clock_pins:
            cell_roles["clock"] = clock_pins
        if cell_roles:
            named = {pin for pins in cell_roles.values() for pin in pins}
            cell_roles["input"] = [pin for pin in inputs if pin not in named]
            roles[cell] = cell_roles
    return roles


# ----------------------------------------------------------------------------
# Point names
# ----------------------------------------------------------------------------

def cone_end_labels(points, masters, roles, sinks):
    """Turns eqcheck's point names into the cone end labels of eco_cones.py
    (instance/PIN, instance/BUS[i] or 'port NAME')."""
    labels = set()
    by_role = {}
    for point in points:
        port = re.fullmatch(r"(.+)@\$\w+", point)
        state = re.fullmatch(r"(.+):(\w+)", point)
        box = re.fullmatch(r"(.+)\.(\w+(?:\[\d+\])?)", point)
        if port:
            found = ["port " + port.group(1)]
        elif state:
            instance, role = state.groups()
            by_role.setdefault((instance, role), []).append(point)
            continue
        elif box:
            found = [box.group(1) + "/" + box.group(2)]
        else:
            raise EcoError(f"point name not understood: {point}")
        labels.update(found)

    # A role that covers several pins (the enable and test pins of a clock
    # gate are both named 'input') is only resolved where every one of them
    # differs, because the report does not say which pin a point is.
    for (instance, role), named in by_role.items():
        master = masters.get(instance)
        pins = roles.get(master, {}).get(role)
        if not pins:
            raise EcoError(f"no pin of {master} for role {role} of {instance}")
        if len(pins) != len(named) and len(pins) > 1:
            raise EcoError(f"{len(named)} of the {len(pins)} '{role}' pins of {instance} ({master}) differ, "
                           f"and the report does not say which")
        labels.update(f"{instance}/{pin}" for pin in pins)

    unknown = sorted(labels - set(sinks))
    if unknown:
        raise EcoError(f"{len(unknown)} differing points are no cone end of the new netlist, first {unknown[0]}")
    return sorted(labels)


# ----------------------------------------------------------------------------
# Declared pairing with a spare flip-flop
# ----------------------------------------------------------------------------

def pair_spare(old_text, new_text, register, spare):
    """The new netlist's register takes the spare's name, and the spare joins
    the old netlist as the layout wires it in functional mode: data low,
    reset inactive, on the register's clock. The other spares and the tie
    cells are not in the synthesized netlist, so they stay out."""
    pattern = re.compile(r"^(\s*)(\w+)\s+\\" + re.escape(register) + r"(?:\$\S*)?\s+\(", re.M)
    found = list(pattern.finditer(new_text))
    if len(found) != 1:
        raise EcoError(f"register {register}: {len(found)} instances in the new netlist")
    match = found[0]
    master = match.group(2)
    body_end = new_text.index(";", match.end())
    clock = re.search(r"\.CLK\(\s*([^)]*?)\s*\)", new_text[match.end():body_end])
    if not clock:
        raise EcoError(f"register {register} has no clock pin")
    new_text = new_text[:match.start()] + f"{match.group(1)}{master} {spare} (" + new_text[match.end():]
    if re.search(r"\b" + re.escape(spare) + r"\b", old_text):
        raise EcoError(f"{spare} is in the old netlist already")
    if clock.group(1) not in old_text:
        raise EcoError(f"clock net {clock.group(1)} of {register} is not in the old netlist")
    added = (f"  wire {spare}_Q ;\n"
             f"  {master} {spare} (.CLK({clock.group(1)}), .D(1'b0), .RESET_B(1'b1), .Q({spare}_Q));\n")
    position = old_text.rindex("endmodule")
    return old_text[:position] + added + old_text[position:], new_text


# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

def write_job(run_dir, top, libs, clocks, threads, budget, limit):
    """Registers are paired by name, so each compare point is one cone end
    with the state cut at the registers, as in eco_cones.py."""
    quoted = lambda names: "[" + ", ".join(f"'{name}'" for name in names) + "]"
    lines = [
        "input_paths: ['in/old.v', 'in/new.v']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: {quoted(libs)}",
        "registers: paired",
        "mode: strict",
        f"clock: {quoted(clocks)}",
        "control_rule: off",
        f"max_reported_differences: {limit}",
        f"threads: {threads}",
        f"budget_wall_s: {budget}",
        "report_json: 'out/report.json'",
        "log_file: 'out/eqcheck.log'",
    ]
    with open(os.path.join(run_dir, "job.yaml"), "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")


def check_coverage(report, total):
    """Every cone end must have been compared and every difference named."""
    comparison = report.get("comparison", {})
    if comparison.get("compare_points_compared") != total:
        raise EcoError(f"{comparison.get('compare_points_compared')} points compared, "
                       f"{total} cone ends in the new netlist")
    for design in report.get("designs", []):
        points = design.get("compare_points", {})
        left = {key: points.get(key) for key in ("one_sided", "open", "broken")}
        left.update(points.get("skipped", {}))
        left = {key: value for key, value in left.items() if value}
        if left:
            raise EcoError(f"points left out in the {design.get('role')}: {left}")
        if design.get("free_variables", {}).get("one_sided"):
            raise EcoError(f"cone inputs only in one netlist ({design.get('role')})")
    diagnosis = report.get("diagnosis", {})
    if diagnosis.get("undecided") or diagnosis.get("unmatched") or diagnosis.get("open"):
        raise EcoError("points left undecided or unmatched")
    if comparison.get("differences_truncated"):
        raise EcoError("the list of differences was cut short")
    differences = comparison.get("differences", [])
    if len(differences) != comparison.get("differences_found"):
        raise EcoError(f"{comparison.get('differences_found')} differences found, {len(differences)} listed")
    for difference in differences:
        if difference["golden"] != difference["candidate"]:
            raise EcoError(f"points paired under two names: {difference['golden']}, {difference['candidate']}")
    return [difference["golden"] for difference in differences]


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="changed cone ends between two netlists, by eqcheck")
    parser.add_argument("--old", required=True, help="netlist of the frozen design (golden)")
    parser.add_argument("--new", required=True, help="netlist of the changed design (candidate)")
    parser.add_argument("--top", required=True, help="top module of both netlists")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file, standard cells first")
    parser.add_argument("--clock", action="append", required=True, help="clock input")
    parser.add_argument("--work", required=True, help="run folder of the checker")
    parser.add_argument("--report", required=True, help="table of the changed cone ends")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=1200, help="wall time budget in seconds")
    parser.add_argument("--pair", help="REGISTER=SPARE: a new register paired with a spare flip-flop")
    args = parser.parse_args()

    try:
        cells = eco_cones.read_liberty(args.lib)
        if args.pair:
            register, spare = args.pair.split("=")
            with open(args.old, encoding="utf-8") as handle:
                old_text = handle.read()
            with open(args.new, encoding="utf-8") as handle:
                new_text = handle.read()
            old_text, new_text = pair_spare(old_text, new_text, register, spare)
            work = os.path.realpath(args.work)
            os.makedirs(work, exist_ok=True)
            args.old = os.path.join(work, "old_paired.v")
            args.new = os.path.join(work, "new_paired.v")
            with open(args.old, "w", encoding="utf-8") as handle:
                handle.write(old_text)
            with open(args.new, "w", encoding="utf-8") as handle:
                handle.write(new_text)
            print(f"eco_cones_eq: {register} paired with {spare}")
        new_ports, new_instances = eco_cones.read_netlist(args.new)
        new_logic, new_sources, new_sinks = eco_cones.cone_ends(new_ports, new_instances, cells)
        masters = {inst["name"]: inst["master"] for inst in new_instances}
        total = len(new_sinks)

        # The checker refuses paths through links and inputs in its own
        # folder, so it runs in the resolved folder with its inputs below
        run_dir = os.path.realpath(args.work)
        shutil.rmtree(os.path.join(run_dir, "in"), ignore_errors=True)
        shutil.rmtree(os.path.join(run_dir, "out"), ignore_errors=True)
        os.makedirs(os.path.join(run_dir, "in"))
        os.makedirs(os.path.join(run_dir, "out"))
        shutil.copyfile(args.old, os.path.join(run_dir, "in", "old.v"))
        shutil.copyfile(args.new, os.path.join(run_dir, "in", "new.v"))
        libs = [os.path.realpath(path) for path in args.lib]
        write_job(run_dir, args.top, libs, args.clock, args.threads, args.budget, total)

        start = time.monotonic()
        with open(os.path.join(run_dir, "out", "stdout.log"), "w", encoding="utf-8") as log:
            status = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=run_dir, stdout=log,
                                    stderr=subprocess.STDOUT, env=dict(os.environ, TMPDIR="/tmp")).returncode
        elapsed = time.monotonic() - start
        with open(os.path.join(run_dir, "out", "stdout.log"), encoding="utf-8") as log:
            verdicts = re.findall(r"Verdict: .*", log.read())
        verdict = verdicts[-1] if verdicts else "no verdict"
        print(f"eco_cones_eq: eqcheck {verdict[9:]} in {elapsed:.1f} s")

        # Exit 0 is a proof that no cone end changed and 1 a list of the
        # ends that did. A time-out (2) or a refusal (3 to 5) ends the run.
        if status not in (0, 1):
            raise EcoError(f"the checker gave no list (exit {status}), see {run_dir}/out/stdout.log")
        report_path = os.path.join(run_dir, "out", "report.json")
        with open(report_path, encoding="utf-8") as handle:
            report = json.load(handle)
        if report.get("exit_code") != status:
            raise EcoError(f"exit {status}, but the report says {report.get('exit_code')}")
        points = check_coverage(report, total)
        if status == 0:
            if points:
                raise EcoError(f"exit 0 with {len(points)} differences listed")
            raise NoChange(f"{total} cone ends compared, every one equal")
        if not points:
            raise EcoError("exit 1 with no difference listed")
        changed = cone_end_labels(points, masters, role_pins(args.lib[0]), new_sinks)

        # Cells of each changed cone in the new netlist, counted once
        drivers = eco_cones.drivers_of(new_logic, cells)
        seen = set()
        counts = []
        for label in changed:
            net = new_sinks[label]
            counts.append((label, len(eco_cones.cone(net, drivers, new_sources, seen))))

        with open(args.report, "w", encoding="utf-8") as handle:
            handle.write(f"# generated by tools/eco_cones_eq.py from {args.old} and {args.new}\n")
            handle.write(f"# {total} cone ends compared, {total - len(changed)} equal, {len(changed)} changed\n")
            handle.write(f"{'cone end':60s} {'new cells':>9s}\n")
            for label, count in counts:
                handle.write(f"{label:60s} {count:9d}\n")
        print(f"eco_cones_eq: {total} cone ends compared, {total - len(changed)} equal, {len(changed)} changed, "
              f"{sum(count for label, count in counts)} cells in their cones")
    except NoChange as message:
        print(f"eco_cones_eq: {message}, so there is no change to make", file=sys.stderr)
        sys.exit(1)
    except (EcoError, OSError, ValueError, KeyError) as error:
        print(f"eco_cones_eq: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
