#!/usr/bin/env python3
# ============================================================================
# check_views.py : hand-off views timed against the sign-off run
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
TCL = PROJECT / "scripts" / "check_views.tcl"

# Sign-off corner name and library suffixes (cells, pads, SRAMs)
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C", "slow_1p08V_3p0V_125C", "slow_1p08V_125C"),
    "typ": ("typ_1p20V_25C", "typ_1p20V_25C", "typ_1p2V_3p3V_25C", "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m40C", "fast_1p32V_3p6V_m40C", "fast_1p32V_m55C"),
}
MODES = ["func", "shift", "bist", "tap", "extest"]

# Bond pads have a layout but no timing view
BLACK_BOXES = {"bondpad_70x70"}

# Commands that a view SDC may hold, and the queries inside them
SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty",
    "set_clock_latency", "set_clock_transition", "set_propagated_clock", "set_clock_groups",
    "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path",
    "set_multicycle_path", "set_case_analysis", "set_disable_timing", "set_load",
    "set_driving_cell", "set_input_transition", "set_timing_derate", "set_max_transition",
    "set_max_capacitance", "set_max_fanout", "set_clock_gating_check", "set_units",
    "set_operating_conditions", "set_sense", "set_logic_zero", "set_logic_one",
}
SDC_QUERIES = {"get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "list",
               "all_inputs", "all_outputs", "all_clocks", "all_registers"}


class CheckError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


def platform_dir():
    return Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"


def libraries(corner, macros):
    platform = platform_dir() / "lib"
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    _, cells, pads, srams = CORNERS[corner]
    files = [platform / f"sg13g2_stdcell_{cells}.lib", kit / "sg13g2_io" / "lib" / f"sg13g2_io_{pads}.lib"]
    files += [kit / "sg13g2_sram" / "lib" / f"{macro}_{srams}.lib" for macro in macros]
    return [str(path) for path in files]


def without_comments(text):
    return [line for line in text.splitlines() if not line.startswith("//")]


def run_timer(args, environment, log_file):
    command = [args.sta, "-no_splash", "-exit", str(TCL)]
    try:
        result = subprocess.run(command, env={**os.environ, **environment}, capture_output=True,
                                text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"the timer ran over {args.timeout} s")
    except OSError as error:
        raise CheckError(f"cannot run {args.sta}: {error.strerror}")
    output = result.stdout + result.stderr
    log_file.write_text(output)

    # Any warning of the reader means a view that does not fit the others
    problems = []
    for line in output.splitlines():
        black_box = re.search(r"module (\S+) not found\. Creating black box", line)
        if black_box and black_box.group(1) in BLACK_BOXES:
            continue
        if re.match(r"(Warning|Error)\b", line) or line.startswith("views-check: error"):
            problems.append(line)
    if result.returncode != 0 or problems:
        raise CheckError(f"the views were not read cleanly, see {log_file}\n  " + "\n  ".join(problems[:10]))
    return output


# ----------------------------------------------------------------------------
# Views on their own
# ----------------------------------------------------------------------------

# Ports of the netlist as {name: direction}, one entry a bit
def netlist_ports(lines):
    ports = {}
    for line in lines:
        found = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", line)
        if not found:
            continue
        direction, high, low, name = found.groups()
        if high is None:
            ports[name] = direction
            continue
        for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
            ports[f"{name}[{bit}]"] = direction
    return ports


def lef_ports(text):
    ports = {}
    macro = text[text.find("MACRO monsaraz"):]
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", macro, re.M | re.S):
        use = re.search(r"USE (\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"DIRECTION (\w+)", body)
        ports[name] = direction.group(1).lower() if direction else "none"
    return ports


def check_ports(args, grades, netlist, work):
    problems = []
    try:
        lef = lef_ports(read_text(args.views / "monsaraz.lef"))
    except CheckError as error:
        lef = None
        problems.append(str(error))
    if lef is not None and lef != netlist:
        problems.append(f"LEF pins differ from the netlist ports: {sorted(set(lef.items()) ^ set(netlist.items()))[:4]}")
    for prefix, corner in [(prefix, corner) for prefix in grades for corner in CORNERS]:
        model = args.views / f"{prefix}_{corner}.lib"
        try:
            output = run_timer(args, {"CHECK_MODEL": str(model)}, work / f"liberty_{prefix}_{corner}.log")
        except CheckError as error:
            problems.append(f"{model.name}: {error}")
            continue
        pins = dict(re.findall(r"^views-check: port (\S+) (\S+)$", output, re.M))
        buses = {name.split("[")[0] for name in pins if "[" in name}
        bits = {name: direction for name, direction in pins.items() if name not in buses}
        if bits != netlist:
            problems.append(f"{model.name} ports differ from the netlist: "
                            f"{sorted(set(bits.items()) ^ set(netlist.items()))[:4]}")
    return problems


# ----------------------------------------------------------------------------
# LEF pins on the bond pads
# ----------------------------------------------------------------------------

# Pins of the chip's macro as {name: (use, [(layer, box)])}, boxes in dbu
def lef_pin_shapes(text, units):
    start = text.find("MACRO monsaraz")
    if start < 0:
        raise CheckError("the LEF holds no macro monsaraz")
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", text[start:], re.M | re.S):
        use = re.search(r"USE (\w+)", body)
        shapes = []
        layer = None
        for statement in re.findall(r"\b(LAYER\s+\S+|RECT\b[^;]*?)\s*;", body):
            words = statement.split()
            if words[0] == "LAYER":
                layer = words[1]
                continue
            values = [round(float(value) * units) for value in words[1:] if value != "MASK"]
            if len(values) != 4:
                raise CheckError(f"pin {name}: a RECT that is not a plain box: {statement}")
            shapes.append((layer, tuple(values)))
        pins[name] = (use.group(1) if use else "SIGNAL", shapes)
    return pins


def routing_layers(tech_lef):
    return re.findall(r"^LAYER (\S+)\s*\n\s*TYPE\s+ROUTING\s*;", read_text(tech_lef), re.M)


# Size of a cell and the layer of the highest shape of its pins
def cell_view(lef_file, cell, layers):
    text = read_text(lef_file)
    body = re.search(rf"^MACRO {cell}\n(.*?)^END {cell}", text, re.M | re.S)
    if not body:
        raise CheckError(f"{lef_file} holds no macro {cell}")
    size = re.search(r"SIZE (\S+) BY (\S+) ;", body.group(1))
    pin_layers = []
    for pin in re.findall(r"^  PIN .*?^  END", body.group(1), re.M | re.S):
        pin_layers += re.findall(r"LAYER (\S+) ;", pin)
    known = [layer for layer in pin_layers if layer in layers]
    if not size or not known:
        raise CheckError(f"{lef_file}: {cell} has no size or no pin on a routing layer")
    return float(size.group(1)), float(size.group(2)), max(known, key=layers.index)


# Bond pads of the DEF as {name: (cell, x, y, orientation)} and, for each
# port, the bond pads on its net
def def_bond_pads(def_file):
    units = None
    placed = {}
    ports = {}
    section = None
    port = None
    members = []
    collecting = False

    def close_net():
        if port is not None:
            ports.setdefault(port, set()).update(members)

    try:
        source = open(def_file)
    except OSError as error:
        raise CheckError(f"cannot read {def_file}: {error.strerror}")
    with source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END":
                close_net()
                port = None
                section = None
            elif section == "COMPONENTS" and words[0] == "-" and words[1].startswith("IO_BOND_"):
                found = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if not found:
                    raise CheckError(f"{def_file}: bond pad {words[1]} is not placed")
                placed[words[1]] = (words[2], int(found.group(1)), int(found.group(2)), found.group(3))
            elif section in ("NETS", "SPECIALNETS"):
                if words[0] == "-":
                    close_net()
                    port = None
                    members = []
                    collecting = True
                if not collecting:
                    continue
                connections = line.split("+")[0].split(";")[0]
                collecting = connections == line
                for instance, terminal in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
                    if instance == "PIN":
                        port = terminal.replace("\\", "")
                    else:
                        members.append(instance.replace("\\", ""))
    if units is None:
        raise CheckError(f"{def_file} gives no distance units")
    ports = {name: sorted(pad for pad in pads if pad in placed) for name, pads in ports.items()}
    return units, placed, ports


def check_lef_pins(args, signoff_dir):
    platform = platform_dir() / "lef"
    layers = routing_layers(platform / "sg13g2_tech.lef")
    lef = read_text(args.views / "monsaraz.lef")
    lef_units = re.search(r"DATABASE MICRONS (\d+)", lef)
    if not lef_units:
        raise CheckError("the LEF gives no database units")

    def_file = args.def_file or signoff_dir / "layout" / "final.def"
    units, placed, ports = def_bond_pads(def_file)
    if int(lef_units.group(1)) != units:
        return [f"the LEF counts {lef_units.group(1)} and the DEF {units} units to the um"]
    cells = sorted({cell for cell, *_ in placed.values()})
    if len(cells) != 1:
        return [f"{def_file}: bond pads of {len(cells)} cells, not 1: {', '.join(cells)}"]
    width, height, top_layer = cell_view(platform / f"{cells[0]}.lef", cells[0], layers)

    outlines = {}
    for name, (cell, x, y, orient) in placed.items():
        turned = orient in ("E", "W", "FE", "FW")
        size_x, size_y = (height, width) if turned else (width, height)
        outlines[name] = (x, y, x + round(size_x * units), y + round(size_y * units))

    pins = lef_pin_shapes(lef, units)
    problems = []
    if set(pins) != set(ports):
        problems.append(f"LEF pins and DEF ports differ: {sorted(set(pins) ^ set(ports))[:4]}")
    for name in sorted(set(pins) & set(ports)):
        use, shapes = pins[name]
        own = ports[name]
        supply = use in ("POWER", "GROUND")
        if not own or (not supply and len(own) != 1):
            problems.append(f"{name}: on {len(own)} bond pads in the DEF")
            continue
        found = {pad: 0 for pad in own}
        for layer, box in shapes:
            if layer != top_layer:
                problems.append(f"{name}: a pin shape on {layer}, not on the bond pads' {top_layer}")
                continue
            inside = [pad for pad, outline in outlines.items()
                      if outline[0] <= box[0] and outline[1] <= box[1]
                      and box[2] <= outline[2] and box[3] <= outline[3]]
            if not inside or inside[0] not in found:
                where = f"on {inside[0]}" if inside else "off every bond pad"
                problems.append(f"{name}: pin shape at {[value / units for value in box]} lies {where}")
                continue
            found[inside[0]] += 1
        for pad, count in found.items():
            if count != 1:
                problems.append(f"{name}: {count} pin shapes on its bond pad {pad}")
    if not problems:
        print(f"lef pins: {len(pins)} ports on {len(placed)} bond pads, {top_layer}")
    return problems[:10]


# ----------------------------------------------------------------------------
# Exceptions named in the Liberty models
# ----------------------------------------------------------------------------

def sdc_statements(path):
    text = read_text(path).replace("\\\n", " ")
    return [" ".join(line.split()) for line in text.splitlines()
            if line.strip() and not line.lstrip().startswith("#")]


# Each model must name, in a comment ahead of its library group, every
# -through exception of the modes and every exception of func that the model
# writer leaves out or holds only as a setup arc
def check_liberty_notes(args, prefix):
    expected = []
    for mode in MODES:
        expected += [line for line in sdc_statements(args.views / f"{prefix}_{mode}.sdc") if "-through " in line]
    for line in sdc_statements(args.views / f"{prefix}_func.sdc"):
        if not re.match(r"set_(max_delay|min_delay|false_path|multicycle_path) ", line):
            continue
        to_port = re.search(r"-to (\[list )?\[get_ports ", line)
        port_bound = re.match(r"set_(max|min)_delay .*-from (\[list )?\[get_ports ", line)
        if to_port or port_bound:
            expected.append(line)
    expected = sorted(set(expected))

    problems = []
    for corner in CORNERS:
        model = args.views / f"{prefix}_{corner}.lib"
        text = read_text(model)
        start = text.find("library (")
        if start < 0:
            problems.append(f"{model.name}: no library group")
            continue
        note = " ".join(" ".join(re.findall(r"/\*(.*?)\*/", text[:start], re.S)).split())
        if "-through" not in note:
            problems.append(f"{model.name}: no comment on the exceptions that the model cannot carry")
            continue
        missing = [line for line in expected if line not in note]
        if missing:
            problems.append(f"{model.name}: the comment leaves out {len(missing)} exceptions, e.g. {missing[0][:100]}")
    if not problems:
        print(f"{prefix} liberty notes: {len(expected)} exceptions named in each model")
    return problems


def check_sdc(path):
    problems = []
    text = read_text(path).replace("\\\n", " ")
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        command = line.split()[0]
        if command not in SDC_COMMANDS:
            problems.append(f"{path.name}: command {command} is not plain SDC")
        # Names in braces are taken as they stand
        bare = re.sub(r"\{[^{}]*\}", "{}", line)
        for query in re.findall(r"\[(\S+)", bare):
            if query not in SDC_QUERIES:
                problems.append(f"{path.name}: query {query} is not plain SDC")
        if "$" in bare:
            problems.append(f"{path.name}: a Tcl variable in: {line[:80]}")
        if command == "set_driving_cell" and "-library" in line:
            problems.append(f"{path.name}: the driving cell names a library")
    return sorted(set(problems))[:10]


# Primary clocks of an SDC as {name: (period, waveform)}
def sdc_clocks(path):
    clocks = {}
    for statement in sdc_statements(path):
        if not statement.startswith("create_clock "):
            continue
        name = re.search(r"-name (\S+)", statement)
        period = re.search(r"-period (\S+)", statement)
        if not name or not period:
            raise CheckError(f"{path.name}: a clock without name or period: {statement[:80]}")
        waveform = re.search(r"-waveform \{([^}]*)\}", statement)
        edges = tuple(round(float(value), 4) for value in waveform.group(1).split()) if waveform else None
        clocks[name.group(1)] = (round(float(period.group(1)), 4), edges)
    if not clocks:
        raise CheckError(f"{path.name} creates no clock")
    return clocks


# The clocks of each view SDC must be those that sign-off timed the grade's
# mode with, since a view written at the other grade's period still reads
# cleanly
def check_clocks(args, prefix, signoff_dir):
    problems = []
    core_periods = set()
    corner_name = CORNERS["slow"][0]
    for mode in args.modes:
        view = sdc_clocks(args.views / f"{prefix}_{mode}.sdc")
        signoff = sdc_clocks(signoff_dir / "timing" / mode / corner_name / "effective.sdc")
        for name in sorted(view.keys() | signoff.keys()):
            if view.get(name) != signoff.get(name):
                problems.append(f"{mode}: clock {name} is {describe_clock(view.get(name))} in the views "
                                f"and {describe_clock(signoff.get(name))} at sign-off")
        if "clk_core" in view:
            core_periods.add(view["clk_core"][0])
    if not problems:
        print(f"{prefix} clocks: as at sign-off in {len(args.modes)} modes, clk_core at "
              f"{' and '.join(f'{period:g}' for period in sorted(core_periods))} ns")
    return problems


def describe_clock(clock):
    if clock is None:
        return "missing"
    period, edges = clock
    return f"{period:g} ns" + (f" {{{' '.join(f'{edge:g}' for edge in edges)}}}" if edges else "")


# ----------------------------------------------------------------------------
# Sign-off side
# ----------------------------------------------------------------------------

def signoff_figures(signoff_dir):
    report = signoff_dir / "report.json"
    try:
        return json.loads(read_text(report))["figures"]
    except (ValueError, KeyError):
        raise CheckError(f"{report} holds no figures")


# Each endpoint's worst slack per side, from the run's per-endpoint table
def signoff_endpoints(signoff_dir, mode, corner_name):
    table = signoff_dir / "timing" / mode / corner_name / "sta.tsv"
    ends = {"max": {}, "min": {}}
    for line in read_text(table).splitlines():
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) < 6:
            raise CheckError(f"{table}: unexpected slack row: {line}")
        side, slack, pin = fields[1], float(fields[4]), fields[5].replace("\\", "")
        ends[side][pin] = min(slack, ends[side].get(pin, slack))
    if not ends["max"] and not ends["min"]:
        raise CheckError(f"{table} lists no endpoint")
    return ends


# ----------------------------------------------------------------------------
# Timing of one mode and corner
# ----------------------------------------------------------------------------

def time_views(args, prefix, mode, corner, macros, work):
    ends_file = work / f"{prefix}_{mode}_{corner}.tsv"
    log_file = work / f"{prefix}_{mode}_{corner}.log"
    output = run_timer(args, {
        "CHECK_LIBS": " ".join(libraries(corner, macros)),
        "CHECK_NETLIST": str(args.views / "monsaraz.v"),
        "CHECK_SPEF": str(args.views / f"monsaraz_{corner}.spef"),
        "CHECK_SDC": str(args.views / f"{prefix}_{mode}.sdc"),
        "CHECK_ENDS": str(ends_file),
    }, log_file)
    summary = re.search(r"^views-check: setup (\S+) (\S+) hold (\S+) (\S+)$", output, re.M)
    if not summary:
        raise CheckError(f"no slack in {log_file}")

    ends = {"max": {}, "min": {}}
    for line in read_text(ends_file).splitlines():
        side, slack, pin = line.split("\t")
        ends[side][pin] = min(float(slack), ends[side].get(pin, float(slack)))
    setup_wns, setup_tns, hold_wns, hold_tns = (float(value) for value in summary.groups())
    return {"setup": (setup_wns, setup_tns), "hold": (hold_wns, hold_tns)}, ends


def compare(prefix, mode, corner, figures, signoff_dir, view_result, tolerance):
    corner_name = CORNERS[corner][0]
    view_slack, view_ends = view_result
    signoff_ends = signoff_endpoints(signoff_dir, mode, corner_name)
    problems = []
    row = [prefix, mode, corner]

    for check, side in (("setup", "max"), ("hold", "min")):
        key = f"{check}_slack_{mode}_{corner_name}_ns"
        if key not in figures:
            raise CheckError(f"the sign-off run has no figure {key}")
        signoff_wns = float(figures[key])
        failing = [slack for slack in signoff_ends[side].values() if slack < 0]
        signoff_tns = sum(failing)
        view_wns, view_tns = view_slack[check]

        if abs(view_wns - signoff_wns) > tolerance:
            problems.append(f"{check} WNS {view_wns:.3f} against {signoff_wns:.3f} ns")
        # Each failing endpoint may differ by the tolerance
        if abs(view_tns - signoff_tns) > tolerance * max(1, len(failing)):
            problems.append(f"{check} TNS {view_tns:.3f} against {signoff_tns:.3f} ns")

        missing = signoff_ends[side].keys() - view_ends[side].keys()
        extra = view_ends[side].keys() - signoff_ends[side].keys()
        if missing:
            problems.append(f"{check}: {len(missing)} endpoints untimed in the views, e.g. {sorted(missing)[0]}")
        if extra:
            problems.append(f"{check}: {len(extra)} endpoints timed only in the views, e.g. {sorted(extra)[0]}")
        shared = signoff_ends[side].keys() & view_ends[side].keys()
        differences = {pin: abs(view_ends[side][pin] - signoff_ends[side][pin]) for pin in shared}
        worst_pin = max(differences, key=differences.get, default="")
        worst = differences.get(worst_pin, 0.0)
        over = sum(1 for difference in differences.values() if difference > tolerance)
        if over:
            problems.append(f"{check}: {over} endpoints differ by more than {tolerance * 1000:.0f} ps, "
                            f"worst {worst * 1000:.1f} ps at {worst_pin}")
        row += [view_wns, signoff_wns, view_tns, signoff_tns, len(view_ends[side]), worst * 1000]
    return row, problems


def print_table(rows, tolerance_ps):
    print()
    print(f"Slack in ns, from the views and from sign-off; ends: endpoints timed; "
          f"diff: largest endpoint difference in ps (tolerance {tolerance_ps:.0f})")
    print(f"{'':27}{'setup WNS':^18}{'setup TNS':^20}{'':14}{'hold WNS':^18}{'hold TNS':^20}")
    print(f"{'views':13}{'mode':7}{'corner':7}"
          + f"{'views':>9}{'signoff':>9}{'views':>10}{'signoff':>10}{'ends':>7}{'diff':>7}" * 2)
    for row in rows:
        line = f"{row[0]:13}{row[1]:7}{row[2]:7}"
        for values in (row[3:9], row[9:15]):
            line += "{:9.3f}{:9.3f}{:10.3f}{:10.3f}{:7d}{:7.1f}".format(*values)
        print(line)
    print()


def grade_option(text):
    prefix, _, folder = text.partition("=")
    if not re.fullmatch(r"\w+", prefix) or not folder:
        raise argparse.ArgumentTypeError(f"expected PREFIX=FOLDER, not {text}")
    return prefix, Path(folder)


# Every file that the checks read, so that a missing one fails by name
def missing_files(args, grades):
    wanted = [args.views / name for name in ("monsaraz.v", "monsaraz.lef")]
    wanted += [args.views / f"monsaraz_{corner}.spef" for corner in CORNERS]
    for prefix, signoff_dir in grades.items():
        wanted += [args.views / f"{prefix}_{mode}.sdc" for mode in MODES]
        wanted += [args.views / f"{prefix}_{corner}.lib" for corner in CORNERS]
        wanted += [signoff_dir / "report.json", signoff_dir / "layout" / "final.v"]
        if not args.def_file:
            wanted.append(signoff_dir / "layout" / "final.def")
        for mode in args.modes:
            wanted.append(signoff_dir / "timing" / mode / CORNERS["slow"][0] / "effective.sdc")
            wanted += [signoff_dir / "timing" / mode / CORNERS[corner][0] / "sta.tsv" for corner in args.corners]
    if args.def_file:
        wanted.append(args.def_file)
    absent = [folder for folder in [args.views, *grades.values()] if not folder.is_dir()]
    problems = [f"no folder {folder}" for folder in absent]
    problems += [f"no file {path}" for path in wanted
                 if not path.is_file() and not any(folder in path.parents for folder in absent)]
    return problems


def main():
    parser = argparse.ArgumentParser(description="Time the hand-off views of each speed grade and "
                                     "compare with that grade's sign-off run")
    parser.add_argument("--views", type=Path, default=PROJECT / "build" / "views")
    parser.add_argument("--grade", dest="grades", type=grade_option, action="append", required=True,
                        metavar="PREFIX=FOLDER",
                        help="file prefix of a grade's SDC and Liberty views and the output "
                        "folder of that grade's sign-off run, e.g. monsaraz150=build/signoff/monsaraz150")
    parser.add_argument("--def", dest="def_file", type=Path,
                        help="layout of the views, by default the first sign-off run's final DEF")
    parser.add_argument("--work", type=Path, default=PROJECT / "build" / "check_views",
                        help="folder for the timer logs and endpoint tables")
    parser.add_argument("--tolerance-ps", type=float, default=20.0)
    parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=list(CORNERS))
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    grades = dict(args.grades)
    if len(grades) != len(args.grades):
        parser.error("a prefix is given twice")
    tolerance = args.tolerance_ps / 1000.0
    args.work.mkdir(parents=True, exist_ok=True)

    passed = 0
    failed = 0
    rows = []

    def judge(name, problems):
        nonlocal passed, failed
        for problem in problems:
            print(f"FAIL {name}: {problem}")
        if problems:
            failed += 1
        else:
            print(f"PASS {name}")
            passed += 1

    def attempt(name, check, *arguments):
        try:
            judge(name, check(args, *arguments))
        except CheckError as error:
            judge(name, [str(error)])

    for prefix, signoff_dir in grades.items():
        print(f"grade {prefix}: views {prefix}_*.sdc and {prefix}_*.lib against {signoff_dir}")
    try:
        missing = missing_files(args, grades)
        judge("files", missing[:20] + [f"and {len(missing) - 20} more"] * (len(missing) > 20))
        if missing:
            raise CheckError("the check cannot run without these files")
        figures = {prefix: signoff_figures(signoff_dir) for prefix, signoff_dir in grades.items()}

        # Views and every sign-off run must come from one layout
        netlist = without_comments(read_text(args.views / "monsaraz.v"))
        for prefix, signoff_dir in grades.items():
            same = netlist == without_comments(read_text(signoff_dir / "layout" / "final.v"))
            judge(f"{prefix} netlist",
                  [] if same else [f"the view netlist differs from the final netlist of {signoff_dir}"])
        macros = sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", "\n".join(netlist), re.M)))

        judge("ports", check_ports(args, grades, netlist_ports(netlist), args.work))
        attempt("lef pins", check_lef_pins, next(iter(grades.values())))
        for prefix, signoff_dir in grades.items():
            attempt(f"{prefix} liberty notes", check_liberty_notes, prefix)
            attempt(f"{prefix} clocks", check_clocks, prefix, signoff_dir)
            for mode in args.modes:
                judge(f"{prefix} sdc {mode}", check_sdc(args.views / f"{prefix}_{mode}.sdc"))

        cases = [(prefix, mode, corner) for prefix in grades for mode in args.modes for corner in args.corners]
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            runs = {case: pool.submit(time_views, args, *case, macros, args.work) for case in cases}
            for case, run in runs.items():
                prefix = case[0]
                try:
                    row, problems = compare(*case, figures[prefix], grades[prefix], run.result(), tolerance)
                    rows.append(row)
                except CheckError as error:
                    problems = [str(error)]
                judge(f"slack {' '.join(case)}", problems)
    except CheckError as error:
        print(f"FAIL {error}")
        failed += 1

    if rows:
        print_table(rows, args.tolerance_ps)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
