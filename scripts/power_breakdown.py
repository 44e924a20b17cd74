#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import subprocess
import sys
import tomllib
from collections import Counter, defaultdict

TOLERANCE = 1e-3
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SOURCES = ("signoff", "load", "idle")
SESSION_SCRIPTS = ("scripts/power_classes.tcl", "scripts/power.tcl", "scripts/read_layout.tcl")
SRAM_ENABLE_PIN = "ce_in"
OUTPUT_FILES = ("classes.txt", "units.txt", "units_traced.txt", "clock_gates.txt", "ungated_registers.txt", "srams.txt",
                "notes.txt", "figures.txt")

# Cells without a unit prefix, by the names that synthesis and layout give them. The first match counts.
TOP_GROUPS = [
    ("fill and tap cells", re.compile(r"FILLER_.*|TAP_.*|PHY_EDGE_ROW_.*")),
    ("clock tree", re.compile(r"clkbuf_.*|pclk_delay\d+|spare_c\d+_clock")),
    ("hold buffers", re.compile(r"hold\d+|eco_hold_\d+|spare_hold_\d+")),
    ("port buffers", re.compile(r"input\d+|output\d+|scan_in_\d+__port\d+|test_mode_port\d+")),
    ("scan enable and outputs", re.compile(r"scan_enable_tree_\d+_\d+|scan_out_gate_\d+")),
    ("spares", re.compile(r"spare_c\d+_\w+")),
    ("timing repair", re.compile(r"rebuffer\d+|load_slew\d+|remap\d+")),
    ("ECO cells", re.compile(r"eco\d+_\d+")),
    ("synthesis clock gates", re.compile(r"clockgate\$_\d+")),
    ("synthesis logic", re.compile(r"_\d+_")),
]
TIE_GROUP = "tie cells"
OTHER_GROUP = "other top-level cells"
# Flat cells of these groups are traced to the unit that they feed. Cells of the passed groups are looked
# through on the way, and keep their own group.
TRACED_GROUPS = {"synthesis logic", "timing repair", "ECO cells", TIE_GROUP, OTHER_GROUP}
PASSED_GROUPS = TRACED_GROUPS | {"hold buffers", "port buffers"}
OUTPUTS_UNIT = "output ports"
UNTRACED_UNIT = "unattributed"

CLASSES = [
    "register clock pins",
    "register data",
    "register switching",
    "clock tree buffers and nets",
    "clock gates",
    "hold buffers",
    "combinational internal",
    "combinational switching",
    "standard-cell leakage",
    "SRAM clock pins",
    "SRAM output switching",
    "SRAM leakage",
]
ANALYSIS_CLASS = "SRAM analysis power (limits)"
CELL_FAMILY = {"register data": "register clock pins", "register switching": "register clock pins",
               "combinational switching": "combinational internal", "SRAM output switching": "SRAM clock pins",
               "SRAM leakage": "SRAM clock pins"}


class CheckError(Exception):
    pass


def milliwatts(watts):
    return watts * 1e3


def matches(value, reference):
    return abs(value - reference) <= TOLERANCE * max(abs(reference), abs(value)) + 1e-15


def need_file(path):
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        raise CheckError(f"cannot read {path}")
    return path


def plain(name):
    return name.replace("\\", "")


# INSTANCE TABLES
def read_instance_table(path):
    rows = {}
    with open(need_file(path)) as source:
        first = source.readline()
        if not first:
            raise CheckError(f"{path} is empty")
        header = first.rstrip("\n").split("\t")
        for column in header:
            if column not in COLUMNS:
                raise CheckError(f"{path}: unknown column {column!r}")
        for column in COLUMNS:
            if column not in header:
                raise CheckError(f"{path}: no column {column}")
        if len(header) != len(set(header)):
            raise CheckError(f"{path}: a column appears twice")
        position = {column: header.index(column) for column in COLUMNS}
        for number, line in enumerate(source, start=2):
            if not line.endswith("\n"):
                raise CheckError(f"{path} line {number}: the line is cut off")
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise CheckError(f"{path} line {number}: {len(fields)} fields where the header has {len(header)}")
            name = plain(fields[position["instance"]])
            try:
                internal, switching, leakage, total = (float(fields[position[column]]) for column in COLUMNS[2:])
            except ValueError:
                raise CheckError(f"{path} line {number}: a power is not a number") from None
            if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                raise CheckError(f"{path} line {number}: a power is not finite")
            if not matches(total, internal + switching + leakage):
                raise CheckError(f"{path} line {number}: total {total:.6g} W is not the sum of its parts "
                                 f"{internal + switching + leakage:.6g} W")
            if name in rows:
                raise CheckError(f"{path} line {number}: {name} appears twice")
            rows[name] = (fields[position["cell"]], internal, switching, leakage, total)
    if not rows:
        raise CheckError(f"{path} has no instances")
    return rows


def table_sums(rows):
    sums = [0.0, 0.0, 0.0, 0.0]
    for _, *powers in rows.values():
        for index, value in enumerate(powers):
            sums[index] += value
    return sums


def read_tsv(path, columns):
    records = []
    with open(need_file(path)) as source:
        header = source.readline().rstrip("\n").split("\t")
        if header != columns:
            raise CheckError(f"{path}: columns {header}, expected {columns}")
        for number, line in enumerate(source, start=2):
            fields = line.rstrip("\n").split("\t")
            if not line.endswith("\n") or len(fields) != len(columns):
                raise CheckError(f"{path} line {number}: cannot read {line.strip()!r}")
            records.append(fields)
    if not records:
        raise CheckError(f"{path} is empty")
    return records


def read_figures(path):
    figures = {}
    with open(need_file(path)) as source:
        for number, line in enumerate(source, start=1):
            words = line.split()
            if len(words) != 2:
                raise CheckError(f"{path} line {number}: cannot read {line.strip()!r}")
            figures[words[0]] = words[1]
    return figures


def figure(figures, name, path):
    if name not in figures:
        raise CheckError(f"no {name} in {path}")
    try:
        return float(figures[name])
    except ValueError:
        raise CheckError(f"{path}: {name} is {figures[name]!r}") from None


# ACTIVITY
SAIF_HEADER = re.compile(r'\((SAIFILE|SAIFVERSION "[^"]*"\)|DIRECTION "[^"]*"\)|DESIGN [^()]*\)|PROGRAM_NAME "[^"]*"\)|'
                         r'PROGRAM_VERSION "[^"]*"\)|VERSION "[^"]*"\)|VENDOR "[^"]*"\)|DATE "[^"]*"\)|DIVIDER \S+ ?\))$')
SAIF_ENTRY = re.compile(r"\((\S+)((?:\s+\((?:T0|T1|TX|TZ|TC|IG|TB)\s+\d+\))+)\)")
SAIF_COUNT = re.compile(r"\((T0|T1|TX|TZ|TC|IG|TB)\s+(\d+)\)")


def read_saif(path, scope):
    scope = scope.split("/")
    stack = []
    section = None
    duration = None
    nets = {}
    with open(need_file(path)) as source:
        for number, line in enumerate(source, start=1):
            text = line.strip()
            if not text:
                continue
            if text == ")":
                if section is not None:
                    section = None
                elif stack:
                    stack.pop()
                continue
            words = text.split()
            if words[0] == "(INSTANCE" and len(words) == 2:
                stack.append(plain(words[1]))
                continue
            if text in ("(NET", "(PORT"):
                section = text[1:]
                continue
            if words[0] == "(DURATION" and len(words) == 2 and words[1].endswith(")"):
                duration = int(words[1][:-1])
                continue
            if words[0] == "(TIMESCALE" and text.endswith(")"):
                continue
            if SAIF_HEADER.fullmatch(text):
                continue
            entry = SAIF_ENTRY.fullmatch(text)
            if entry is None or section is None:
                raise CheckError(f"{path} line {number}: cannot read {text[:80]!r}")
            if section == "NET" and stack == scope:
                counts = dict((key, int(value)) for key, value in SAIF_COUNT.findall(entry.group(2)))
                nets[plain(entry.group(1))] = counts
    if duration is None or duration <= 0:
        raise CheckError(f"{path} gives no duration")
    if not nets:
        raise CheckError(f"{path} has no nets under {'/'.join(scope)}")
    return {"path": path, "duration": duration, "nets": nets}


def net_counts(saif, net):
    counts = saif["nets"].get(net)
    if counts is None:
        raise CheckError(f"{saif['path']} has no net {net}")
    covered = sum(counts.get(key, 0) for key in ("T0", "T1", "TX", "TZ"))
    if covered != saif["duration"]:
        raise CheckError(f"{saif['path']}: net {net} covers {covered} of the duration {saif['duration']}")
    return counts


# SESSIONS
def input_stamp(paths):
    stamp = {}
    for key, path in sorted(paths.items()):
        status = os.stat(need_file(path))
        stamp[key] = [os.path.abspath(path), status.st_size, status.st_mtime_ns]
    return stamp


def run_sessions(arguments, session_dir):
    os.makedirs(session_dir, exist_ok=True)
    stamp_path = os.path.join(session_dir, "inputs.json")
    inputs = {"def": arguments.def_file, "spef": arguments.spef, "sdc": arguments.sdc,
              "load_saif": arguments.load_saif, "idle_saif": arguments.idle_saif}
    inputs.update({os.path.basename(script): script for script in SESSION_SCRIPTS})
    stamp = {"inputs": input_stamp(inputs), "corner": arguments.corner, "scope": arguments.scope,
             "core_period_ps": os.environ.get("CORE_PERIOD_PS", "")}
    outputs = ["cells.tsv", "pins.tsv", "clock_nets.txt"]
    for label in ("load", "idle"):
        outputs += [f"instances_{label}.tsv", f"clock_pins_{label}.tsv", f"power_{label}.txt",
                    f"power_classes_{label}.txt"]
    if arguments.reuse and os.path.isfile(stamp_path):
        with open(stamp_path) as source:
            if json.load(source) == stamp and all(os.path.isfile(os.path.join(session_dir, name)) for name in outputs):
                print(f"note the sessions in {session_dir} were run on these inputs, so they are reused")
                return
    if os.path.exists(stamp_path):
        os.remove(stamp_path)

    processes = {}
    for label, saif in (("load", arguments.load_saif), ("idle", arguments.idle_saif)):
        environment = dict(os.environ, CHECK_DIR=session_dir, CHECK_LABEL=label, CHECK_CORNER=arguments.corner,
                           CHECK_SAIF=saif, CHECK_SAIF_SCOPE=arguments.scope, CHECK_DEF=arguments.def_file,
                           CHECK_SPEF=arguments.spef, CHECK_SDC=arguments.sdc,
                           CHECK_CONNECTIONS="1" if label == "load" else "0")
        log = open(os.path.join(session_dir, f"session_{label}.log"), "w")
        processes[label] = (subprocess.Popen([arguments.openroad, "-no_init", "-exit", SESSION_SCRIPTS[0]],
                                             stdout=log, stderr=subprocess.STDOUT, env=environment), log)
    failures = []
    for label, (process, log) in processes.items():
        try:
            status = process.wait(timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            status = None
        log.close()
        with open(log.name) as source:
            lines = source.read().splitlines()
        checks = [line for line in lines if line.startswith("CHECK ")]
        if status is None:
            failures.append(f"the {label} session ran past {arguments.timeout} s ({log.name})")
        elif status != 0 or not any(line.startswith("CHECK PASS power:") for line in checks) \
                or not any(line.startswith("CHECK PASS power_classes:") for line in checks):
            reason = next((line for line in checks if line.startswith("CHECK FAIL")), f"exit status {status}")
            failures.append(f"the {label} session failed with {reason!r} ({log.name})")
    if failures:
        raise CheckError("; ".join(failures))
    with open(stamp_path, "w") as target:
        json.dump(stamp, target, indent=1)


# NETLIST
def read_netlist(session_dir):
    kinds = {}
    clock_pins = {}
    for cell, kind, pins in read_tsv(os.path.join(session_dir, "cells.tsv"), ["cell", "kind", "clock_pins"]):
        if kind not in ("physical", "macro", "register", "clock_gate", "buffer", "inverter", "logic"):
            raise CheckError(f"cells.tsv: unknown kind {kind} of {cell}")
        kinds[cell] = kind
        clock_pins[cell] = set(pins.split(",")) if pins else set()
    drivers = {}
    loads = defaultdict(list)
    outputs = defaultdict(list)
    pins = defaultdict(dict)
    for instance, pin, direction, net in read_tsv(os.path.join(session_dir, "pins.tsv"),
                                                  ["instance", "pin", "direction", "net"]):
        if direction not in ("INPUT", "OUTPUT", "INOUT"):
            raise CheckError(f"pins.tsv: pin {instance}/{pin} has direction {direction}")
        if instance == "-":
            if direction == "INPUT":
                drivers[net] = ("-", pin)
            else:
                loads[net].append(("-", pin))
            continue
        pins[instance][pin] = net
        if direction == "OUTPUT":
            drivers[net] = (instance, pin)
            outputs[instance].append(net)
        else:
            loads[net].append((instance, pin))
    with open(need_file(os.path.join(session_dir, "clock_nets.txt"))) as source:
        clock_nets = {line.strip() for line in source if line.strip()}
    return {"kinds": kinds, "clock_pins": clock_pins, "drivers": drivers, "loads": loads, "outputs": outputs,
            "pins": pins, "clock_nets": clock_nets}


def group_of(name, cell):
    if "." in name:
        return name.split(".", 1)[0]
    if cell.startswith(("TIEHI", "TIELO")) and not name.startswith("spare_"):
        return TIE_GROUP
    for group, pattern in TOP_GROUPS:
        if pattern.fullmatch(name):
            return group
    return OTHER_GROUP


# CLOCK NETWORK
# The walk starts at every input port on the clock network and passes buffers and inverters. A clock gate
# starts a gated domain below it.
def walk_clocks(netlist, cells):
    kinds = netlist["kinds"]
    domain_of = {}
    root_of = {}
    gates = {}
    tree_behind = defaultdict(list)
    other_loads = []
    roots = sorted(pin for net, (instance, pin) in netlist["drivers"].items()
                   if instance == "-" and net in netlist["clock_nets"])
    if not roots:
        raise CheckError("no input port drives the clock network")
    for root in roots:
        root_net = next(net for net, driver in netlist["drivers"].items() if driver == ("-", root))
        pending = [(root_net, None)]
        seen = set()
        while pending:
            net, gate = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in netlist["loads"].get(net, []):
                if instance == "-":
                    other_loads.append(f"port {pin}")
                    continue
                kind = kinds[cells[instance]]
                if kind in ("buffer", "inverter"):
                    tree_behind[gate].append(instance)
                    pending.extend((output, gate) for output in netlist["outputs"][instance])
                elif kind == "clock_gate" and pin in netlist["clock_pins"][cells[instance]]:
                    gated = netlist["outputs"][instance]
                    if len(gated) != 1:
                        raise CheckError(f"the clock gate {instance} drives {len(gated)} nets")
                    gates[instance] = {"root": root, "parent": gate, "clock_net": net, "gated_net": gated[0]}
                    pending.append((gated[0], instance))
                elif kind == "register" and pin in netlist["clock_pins"][cells[instance]]:
                    domain_of[instance] = gate
                    root_of[instance] = root
                elif kind == "macro" and net in netlist["clock_nets"]:
                    domain_of[instance] = gate
                    root_of[instance] = root
                else:
                    other_loads.append(f"{instance}/{pin}")
    return {"roots": roots, "domain_of": domain_of, "root_of": root_of, "gates": gates,
            "tree_behind": tree_behind, "other_loads": other_loads}


# UNITS
# A flat cell belongs to the unit that most of its loads belong to, found through the flat cells after it.
def trace_units(netlist, groups, fixed):
    traced = dict(fixed)
    for start in sorted(name for name, group in groups.items() if group in TRACED_GROUPS):
        if start in traced:
            continue
        pending = [(start, False)]
        active = set()
        while pending:
            instance, expanded = pending.pop()
            if instance in traced:
                continue
            followers = []
            for net in netlist["outputs"].get(instance, []):
                followers.extend(netlist["loads"].get(net, []))
            if not expanded:
                active.add(instance)
                pending.append((instance, True))
                for load, _ in followers:
                    if load != "-" and groups[load] in PASSED_GROUPS and load not in traced and load not in active:
                        pending.append((load, False))
                continue
            active.discard(instance)
            votes = Counter()
            for load, _ in followers:
                if load == "-":
                    votes[OUTPUTS_UNIT] += 1
                elif groups[load] in PASSED_GROUPS or load in fixed:
                    unit = traced.get(load, UNTRACED_UNIT)
                    if unit != UNTRACED_UNIT:
                        votes[unit] += 1
                elif groups[load] not in ("clock tree", "fill and tap cells"):
                    votes[groups[load]] += 1
            traced[instance] = min(votes, key=lambda unit: (-votes[unit], unit)) if votes else UNTRACED_UNIT
    return {name: unit for name, unit in traced.items() if groups[name] in TRACED_GROUPS or name in fixed}


# CLASSES
def class_powers(rows, cells, netlist, groups, clock_share, tree_cells):
    powers = defaultdict(float)
    counts = Counter()
    for name, (_, internal, switching, leakage, _) in rows.items():
        kind = netlist["kinds"][cells[name]]
        if kind == "physical":
            if internal or switching or leakage:
                raise CheckError(f"the physical cell {name} draws power")
            continue
        if kind == "macro":
            parts = {"SRAM clock pins": internal, "SRAM output switching": switching, "SRAM leakage": leakage}
            counts["SRAM clock pins"] += 1
        elif kind == "register":
            clock = internal * clock_share[name]
            parts = {"register clock pins": clock, "register data": internal - clock, "register switching": switching}
            counts["register clock pins"] += 1
        elif kind == "clock_gate":
            parts = {"clock gates": internal + switching}
            counts["clock gates"] += 1
        elif name in tree_cells:
            parts = {"clock tree buffers and nets": internal + switching}
            counts["clock tree buffers and nets"] += 1
        elif groups[name] == "hold buffers":
            parts = {"hold buffers": internal + switching}
            counts["hold buffers"] += 1
        else:
            parts = {"combinational internal": internal, "combinational switching": switching}
            counts["combinational internal"] += 1
        if kind != "macro":
            parts["standard-cell leakage"] = leakage
            counts["standard-cell leakage"] += 1
        for label, value in parts.items():
            powers[label] += value
    return powers, counts


def format_table(header, rows, widths, text_columns=1):
    def line(cells):
        return "  ".join(f"{cell:<{width}}" if index < text_columns else f"{cell:>{width}}"
                         for index, (cell, width) in enumerate(zip(cells, widths))).rstrip()

    return "\n".join([line(header), line(["-" * width for width in widths])] + [line(row) for row in rows]) + "\n"


def share(part, whole):
    return f"{100.0 * part / whole:.1f}" if whole else "-"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", nargs="?", default="build/checks/power_breakdown")
    parser.add_argument("--table", default="build/signoff/lp_reference/power/instances.tsv")
    parser.add_argument("--report", help="the sign-off report.json whose power figures the table must match")
    parser.add_argument("--limits", default="signoff/hornsea_dqc_lp.limits.toml")
    parser.add_argument("--def", dest="def_file", default="build/metal/layout/final.def")
    parser.add_argument("--spef", default="build/metal/checks/final.spef")
    parser.add_argument("--sdc", default="constraints/hornsea_dqc_func.sdc")
    parser.add_argument("--load-saif", default="build/metal/checks/idle_ratio/workload.saif")
    parser.add_argument("--idle-saif", default="build/metal/checks/idle_ratio/idle.saif")
    parser.add_argument("--scope", default="hornsea_dqc_tb/dut")
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--reuse", action="store_true",
                        help="reuse the timing sessions of the output folder where their inputs are unchanged")
    arguments = parser.parse_args()
    try:
        return breakdown(arguments)
    except CheckError as error:
        print(f"CHECK FAIL power_breakdown: {error}")
        return 1
    except OSError as error:
        print(f"CHECK FAIL power_breakdown: {error}")
        return 1
    except Exception as error:
        print(f"CHECK FAIL power_breakdown: stopped by {type(error).__name__}: {error}")
        raise


def breakdown(arguments):
    for path in (arguments.table, arguments.limits, arguments.def_file, arguments.spef, arguments.sdc,
                 arguments.load_saif, arguments.idle_saif) + ((arguments.report,) if arguments.report else ()):
        need_file(path)
    notes = []
    os.makedirs(arguments.out, exist_ok=True)
    for name in OUTPUT_FILES:
        if os.path.exists(os.path.join(arguments.out, name)):
            os.remove(os.path.join(arguments.out, name))

    # SIGN-OFF TABLE AND LIMITS
    tables = {"signoff": read_instance_table(arguments.table)}
    with open(arguments.limits, "rb") as source:
        try:
            limits = tomllib.load(source)
        except tomllib.TOMLDecodeError as error:
            raise CheckError(f"{arguments.limits}: {error}") from None
    analysis_mw = limits.get("power", {}).get("macro_mw")
    if not isinstance(analysis_mw, dict) or not analysis_mw:
        raise CheckError(f"{arguments.limits} has no [power] macro_mw table")
    signoff_sums = table_sums(tables["signoff"])
    analysis = {}
    for name, (cell, *_) in tables["signoff"].items():
        if cell in analysis_mw:
            if not isinstance(analysis_mw[cell], (int, float)):
                raise CheckError(f"{arguments.limits}: the analysis power of {cell} is {analysis_mw[cell]!r}")
            analysis[name] = float(analysis_mw[cell]) * 1e-3
    if not analysis:
        raise CheckError(f"{arguments.table} holds none of the SRAMs of {arguments.limits}")
    analysis_w = sum(analysis.values())
    if arguments.report:
        with open(arguments.report) as source:
            try:
                report_figures = json.load(source)["figures"]
            except (json.JSONDecodeError, KeyError, TypeError):
                raise CheckError(f"{arguments.report} has no figures") from None
        for key in ("internal_power_mw", "switching_power_mw", "leakage_power_mw", "power_mw", "clock_power_mw"):
            if not isinstance(report_figures.get(key), (int, float)):
                raise CheckError(f"{arguments.report} has no figure {key}")
        for key, value in (("internal_power_mw", signoff_sums[0]), ("switching_power_mw", signoff_sums[1]),
                           ("leakage_power_mw", signoff_sums[2]), ("power_mw", signoff_sums[3] + analysis_w)):
            if not matches(milliwatts(value), report_figures[key]):
                raise CheckError(f"the table sums to {milliwatts(value):.4f} mW for {key}, and the sign-off "
                                 f"report gives {report_figures[key]:.4f} mW")
    else:
        notes.append("no sign-off report was given, so the table's sums were held to no figure of it")

    # OWN POWER CHECK
    group_figures = {}
    session_dir = os.path.join(arguments.out, "sessions")
    run_sessions(arguments, session_dir)
    for label in ("load", "idle"):
        path = os.path.join(session_dir, f"instances_{label}.tsv")
        tables[label] = read_instance_table(path)
        sums = table_sums(tables[label])
        figures_path = os.path.join(session_dir, f"power_{label}.txt")
        check_figures = read_figures(figures_path)
        design = figure(check_figures, f"{label}_design_power_mw", figures_path)
        if abs(milliwatts(sums[3]) - design) > 1e-4 + TOLERANCE * design:
            raise CheckError(f"{path} sums to {milliwatts(sums[3]):.4f} mW, and the power check gives {design:.4f} mW")
        group_figures[label] = (figure(check_figures, f"{label}_clock_mw", figures_path), figures_path)
    netlist = read_netlist(session_dir)
    cells = {name: row[0] for name, row in tables["load"].items()}
    strays = sorted(set(netlist["pins"]) - set(cells))
    if strays:
        raise CheckError(f"pins.tsv names {len(strays)} instances that the load table lacks, such as {strays[0]}")
    for label in ("signoff", "idle"):
        missing = sorted(set(cells) - set(tables[label]))
        extra = sorted(set(tables[label]) - set(cells))
        changed = sorted(name for name in set(cells) & set(tables[label]) if tables[label][name][0] != cells[name])
        if missing or extra or changed:
            example = (missing or extra or changed)[0]
            raise CheckError(f"the {label} table is not of this layout: {len(missing)} of its instances are missing, "
                             f"{len(extra)} are not in the layout and {len(changed)} have another cell ({example})")
    for cell in set(cells.values()):
        if cell not in netlist["kinds"]:
            raise CheckError(f"cells.tsv has no kind for {cell}")
    macros = sorted(name for name, cell in cells.items() if netlist["kinds"][cell] == "macro")
    unpowered = sorted(set(macros) - set(analysis))
    if unpowered:
        raise CheckError(f"{arguments.limits} gives no analysis power for {cells[unpowered[0]]} ({unpowered[0]})")
    strays = sorted(set(analysis) - set(macros))
    if strays:
        raise CheckError(f"{arguments.limits} gives analysis power to {cells[strays[0]]}, which is no macro")

    # REGISTER CLOCK PINS
    # The sign-off table gives each register's internal power whole. Its clock part is taken at the share
    # that the register's clock pin has in the load session, since both come from the workload run.
    clock_share = {}
    clock_internal = {}
    registers = {name for name, cell in cells.items() if netlist["kinds"][cell] == "register"}
    for label in ("load", "idle"):
        path = os.path.join(session_dir, f"clock_pins_{label}.tsv")
        values = {}
        for name, _, value in read_tsv(path, ["instance", "cell", "clock_internal_w"]):
            try:
                values[plain(name)] = float(value)
            except ValueError:
                raise CheckError(f"{path}: {name} has clock power {value!r}") from None
        if set(values) != registers:
            raise CheckError(f"{path} does not hold every register of the layout, and only registers")
        clock_internal[label] = values
    for name, value in clock_internal["load"].items():
        internal = tables["load"][name][1]
        clock_share[name] = min(1.0, value / internal) if internal > 0 else 1.0
    shares = {"signoff": clock_share, "load": clock_share}
    shares["idle"] = {name: (min(1.0, value / tables["idle"][name][1]) if tables["idle"][name][1] > 0 else 1.0)
                      for name, value in clock_internal["idle"].items()}

    # GROUPS AND CLOCKS
    groups = {name: group_of(name, cell) for name, cell in cells.items()}
    unknown = sorted(name for name, group in groups.items() if group == OTHER_GROUP)
    if unknown:
        notes.append(f"{len(unknown)} top-level cells have names of no known group, such as {unknown[0]}")
    clocks = walk_clocks(netlist, cells)
    tree_cells = {instance for members in clocks["tree_behind"].values() for instance in members}
    named_tree = {name for name, group in groups.items() if group == "clock tree"}
    if tree_cells != named_tree:
        notes.append(f"{len(tree_cells - named_tree)} buffers on the clock network have names outside the clock tree "
                     f"group, and {len(named_tree - tree_cells)} cells of that group are not on it")
    if clocks["other_loads"]:
        notes.append(f"{len(clocks['other_loads'])} clock loads are no register, gate, buffer or SRAM clock pin, "
                     f"such as {clocks['other_loads'][0]}")
    all_gates = {name for name, cell in cells.items() if netlist["kinds"][cell] == "clock_gate"}
    unclocked_gates = sorted(all_gates - set(clocks["gates"]))
    stray = [gate for gate in unclocked_gates if groups[gate] != "spares"]
    if stray:
        raise CheckError(f"{len(stray)} clock gates are not reached from a clock port, such as {stray[0]}")
    gate_units = {}
    for gate in clocks["gates"]:
        if groups[gate] == "synthesis clock gates":
            behind = Counter(groups[register] for register, domain in clocks["domain_of"].items() if domain == gate)
            gate_units[gate] = min(behind, key=lambda unit: (-behind[unit], unit)) if behind else UNTRACED_UNIT
    traced = trace_units(netlist, groups, gate_units)

    output = {}
    figures = []

    # CLOCK GROUP
    # The timer's clock group holds every cell that drives a clock net, with its leakage. The same cells of
    # each table must give the figure of the report or of the power check, or the clock network seen here
    # is another one.
    clock_drivers = {netlist["drivers"][net][0] for net in netlist["clock_nets"] if net in netlist["drivers"]} - {"-"}
    if arguments.report:
        group_figures["signoff"] = (report_figures["clock_power_mw"], arguments.report)
    for label, (reference, origin) in group_figures.items():
        value = milliwatts(sum(tables[label][name][4] for name in clock_drivers))
        if abs(value - reference) > 1e-4 + TOLERANCE * reference:
            raise CheckError(f"the cells that drive clock nets draw {value:.4f} mW in the {label} table, and "
                             f"{origin} gives {reference:.4f} mW for the clock group")

    # POWER BY CLASS
    class_table = {}
    class_counts = None
    for label in SOURCES:
        powers, counts = class_powers(tables[label], cells, netlist, groups, shares[label], tree_cells)
        class_table[label] = powers
        class_counts = class_counts or counts
        total = sum(powers.values())
        table_total = table_sums(tables[label])[3]
        if not matches(total, table_total):
            raise CheckError(f"the classes of the {label} table add up to {milliwatts(total):.4f} mW, and the "
                             f"table sums to {milliwatts(table_total):.4f} mW")
    rows = []
    totals = {label: sum(class_table[label].values()) for label in SOURCES}
    for label in CLASSES:
        row = [label, str(class_counts[CELL_FAMILY.get(label, label)])]
        for source in SOURCES:
            value = class_table[source].get(label, 0.0)
            row += [f"{milliwatts(value):.4f}", share(value, totals[source])]
        rows.append(row)
    rows.append(["total of the table", str(len([1 for c in cells.values() if netlist["kinds"][c] != "physical"]))]
                + [item for source in SOURCES for item in (f"{milliwatts(totals[source]):.4f}", "100.0")])
    rows.append([ANALYSIS_CLASS, str(len(analysis))]
                + [item for source in SOURCES for item in (f"{milliwatts(analysis_w):.4f}", "")])
    rows.append(["total with analysis power", ""]
                + [item for source in SOURCES for item in (f"{milliwatts(totals[source] + analysis_w):.4f}", "")])
    header = ["class", "cells"] + [item for source in SOURCES for item in (f"{source}_mw", "%")]
    text = format_table(header, rows, [28, 6] + [10, 5] * len(SOURCES))
    text += ("\nsignoff is the sign-off instance table, load and idle are the project's power check on the workload "
             "and idle activity.\nThe clock-pin part of each register is its internal power with every other pin "
             "of it held still, as\nthe load session computes it, and the sign-off table's registers are split at "
             "the same share.\nClock buffers and gates carry the switching power of the clock nets that they "
             "drive, which includes the\nclock pins of the registers. The analysis power of the SRAMs comes from "
             "the limits and is added on top\nof every table.\n")
    output["classes.txt"] = text
    for source in SOURCES:
        figures.append((f"{source}_total_mw", f"{milliwatts(totals[source]):.4f}"))
        figures.append((f"{source}_total_with_analysis_mw", f"{milliwatts(totals[source] + analysis_w):.4f}"))
        for label, key in (("register clock pins", "register_clock_pins"), ("clock tree buffers and nets", "clock_tree"),
                           ("clock gates", "clock_gates")):
            figures.append((f"{source}_{key}_mw", f"{milliwatts(class_table[source].get(label, 0.0)):.4f}"))
        standard = totals[source] - sum(class_table[source].get(label, 0.0) for label in CLASSES if label.startswith("SRAM"))
        figures.append((f"{source}_standard_cell_mw", f"{milliwatts(standard):.4f}"))
    figures.append(("sram_analysis_mw", f"{milliwatts(analysis_w):.4f}"))

    # POWER BY UNIT
    def unit_sums(label, key):
        sums = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0])
        for name, (_, internal, switching, leakage, total) in tables[label].items():
            entry = sums[key(name)]
            for index, value in enumerate((internal, switching, leakage, total)):
                entry[index] += value
            entry[4] += 1
        return sums

    def named_unit(name):
        return groups[name]

    def traced_unit(name):
        return traced.get(name, groups[name])

    for title, key, file_name in (("unit or group by name", named_unit, "units.txt"),
                                  ("unit with flat logic traced", traced_unit, "units_traced.txt")):
        sums = {label: unit_sums(label, key) for label in SOURCES}
        for label in SOURCES:
            total = sum(entry[3] for entry in sums[label].values())
            if not matches(total, table_sums(tables[label])[3]):
                raise CheckError(f"the units of the {label} table add up to {milliwatts(total):.4f} mW, and the "
                                 f"table sums to {milliwatts(table_sums(tables[label])[3]):.4f} mW")
        order = sorted(sums["signoff"], key=lambda unit: (-sums["signoff"][unit][3], unit))
        sram_load = defaultdict(float)
        for name in macros:
            sram_load[key(name)] += tables["load"][name][4]
        rows = []
        for unit in order:
            rows.append([unit, str(sums["signoff"][unit][4])]
                        + [f"{milliwatts(sums[label][unit][3]):.4f}" for label in SOURCES]
                        + [share(sums["idle"][unit][3], sums["load"][unit][3]), f"{milliwatts(sram_load[unit]):.4f}"])
        rows.append(["total", str(len(cells))] + [f"{milliwatts(totals[label]):.4f}" for label in SOURCES]
                    + [share(totals["idle"], totals["load"]), f"{milliwatts(sum(sram_load.values())):.4f}"])
        text = format_table([title, "cells", "signoff_mw", "load_mw", "idle_mw", "idle/load %", "load_sram_mw"], rows,
                            [28, 7, 10, 10, 10, 11, 12])
        text += "\nEvery column holds the SRAMs of the unit, and load_sram_mw is their share of the load column.\n"
        text += "\nparts of each source, in mW\n\n"
        parts_rows = []
        for unit in order:
            parts_rows.append([unit] + [f"{milliwatts(sums[label][unit][index]):.4f}" for label in SOURCES
                                        for index in range(3)])
        text += format_table(["unit"] + [f"{label}_{part}" for label in SOURCES for part in ("int", "sw", "leak")],
                             parts_rows, [28] + [11] * 9)
        if key is traced_unit:
            text += ("\nCells that synthesis and layout left without a unit prefix (synthesis logic, timing repair, "
                     "ECO and tie\ncells, synthesis clock gates) are counted in the unit that most of their loads "
                     "belong to, looking\nthrough hold and port buffers. A synthesis clock gate goes with the "
                     "registers behind it.\n")
        output[file_name] = text
    sums = unit_sums("load", traced_unit)
    for unit in sorted(unit for unit in set(traced.values()) | set(groups.values()) if unit.startswith("u_")):
        figures.append((f"load_{unit[2:]}_traced_mw", f"{milliwatts(sums[unit][3]):.4f}"))

    # CLOCK GATES
    saifs = {"load": read_saif(arguments.load_saif, arguments.scope),
             "idle": read_saif(arguments.idle_saif, arguments.scope)}
    domain_members = defaultdict(list)
    for register, gate in clocks["domain_of"].items():
        domain_members[gate].append(register)
    nested = defaultdict(list)
    for gate, info in clocks["gates"].items():
        nested[info["parent"]].append(gate)
    gate_rows = []
    for gate, info in clocks["gates"].items():
        closed = {}
        for label in ("load", "idle"):
            clock_toggles = net_counts(saifs[label], info["clock_net"])["TC"]
            gated_toggles = net_counts(saifs[label], info["gated_net"])["TC"]
            if clock_toggles == 0:
                raise CheckError(f"the clock net {info['clock_net']} of {gate} does not toggle in {saifs[label]['path']}")
            if gated_toggles > clock_toggles + 1:
                raise CheckError(f"the gated clock {info['gated_net']} of {gate} toggles more than its clock in "
                                 f"{saifs[label]['path']}")
            closed[label] = 100.0 * (1.0 - gated_toggles / clock_toggles)
        members = [register for register in domain_members[gate] if netlist["kinds"][cells[register]] == "register"]
        domain_power = {}
        for label in ("load", "idle"):
            value = sum(tables[label][name][1] + tables[label][name][2] for name in [gate] + clocks["tree_behind"][gate])
            value += sum(clock_internal[label][register] for register in members)
            domain_power[label] = value
        unit = traced.get(gate, groups[gate])
        gate_rows.append((gate, unit, cells[gate], info["root"], len(members), len(nested[gate]), closed["load"],
                          closed["idle"], domain_power["load"], domain_power["idle"]))
    gate_rows.sort(key=lambda row: (row[6], -row[8], row[0]))

    def gate_line(row):
        return [row[0], row[1], row[2].replace("_ASAP7_75t", ""), row[3], str(row[4]), str(row[5]),
                f"{row[6]:.1f}", f"{row[7]:.1f}", f"{milliwatts(row[8]):.4f}", f"{milliwatts(row[9]):.4f}"]

    def gate_table(rows):
        widths = [max(len(row[0]) for row in gate_rows), max(len(row[1]) for row in gate_rows), 10, 5, 4, 5, 13, 13,
                  7, 7]
        return format_table(["gate", "unit", "cell", "clock", "regs", "gates", "closed_load_%", "closed_idle_%",
                             "load_mw", "idle_mw"], [gate_line(row) for row in rows], widths, text_columns=4)

    by_power = sorted(gate_rows, key=lambda row: (-row[8], row[0]))
    text = ("TEN LEAST EFFICIENT GATES BY LOAD POWER\n\n" + gate_table(by_power[:10])
            + "\nTEN GATES WITH THE FEWEST CLOSED CYCLES UNDER LOAD\n\n" + gate_table(gate_rows[:10])
            + "\nEVERY GATE\n\n" + gate_table(gate_rows)
            + "\nA gate is closed in a cycle where its output does not rise, counted from the toggles of its clock "
              "and gated\nclock nets. regs are the registers whose nearest gate it is, gates the gates behind it. "
              "The power is that\nof the gate, the clock buffers behind it and the clock pins of its registers, "
              "most of which is spent in\nthe cycles where the gate is open.\n")
    if unclocked_gates:
        text += f"\nThe {len(unclocked_gates)} spare gates have their clock input tied off and are left out.\n"
    output["clock_gates.txt"] = text
    working = [row for row in gate_rows if row[1] != "spares"]
    figures.append(("clock_gates", str(len(gate_rows))))
    figures.append(("spare_clock_gates_tied_off", str(len(unclocked_gates))))
    for label, index in (("load", 6), ("idle", 7)):
        registers_behind = sum(row[4] for row in working)
        weighted = sum(row[index] * row[4] for row in working) / registers_behind if registers_behind else 0.0
        figures.append((f"{label}_gated_register_closed_pct", f"{weighted:.1f}"))

    # UNGATED REGISTERS
    unclocked = sorted(name for name in registers if name not in clocks["domain_of"])
    if unclocked:
        notes.append(f"{len(unclocked)} registers take no clock from a port, such as {unclocked[0]}")
    by_unit = defaultdict(Counter)
    for name in sorted(registers):
        unit = groups[name]
        by_unit[unit]["registers"] += 1
        if name in clocks["domain_of"] and clocks["domain_of"][name] is None:
            by_unit[unit][f"ungated {clocks['root_of'][name]}"] += 1
    columns = [f"ungated {root}" for root in clocks["roots"]]
    rows = []
    for unit in sorted(by_unit, key=lambda unit: (-sum(by_unit[unit][column] for column in columns), unit)):
        ungated = sum(by_unit[unit][column] for column in columns)
        rows.append([unit, str(by_unit[unit]["registers"])] + [str(by_unit[unit][column]) for column in columns]
                    + [share(ungated, by_unit[unit]["registers"])])
    ungated_total = sum(by_unit[unit][column] for unit in by_unit for column in columns)
    rows.append(["total", str(len(registers))] + [str(sum(by_unit[unit][column] for unit in by_unit))
                                                  for column in columns] + [share(ungated_total, len(registers))])
    output["ungated_registers.txt"] = (format_table(["unit", "registers"] + columns + ["ungated %"], rows,
                                                    [24, 9] + [12] * len(columns) + [9])
                                       + "\nA register is ungated where no clock gate stands between it and the "
                                         "clock port.\n")
    figures.append(("registers", str(len(registers))))
    figures.append(("ungated_registers", str(ungated_total)))

    # SRAM ACCESS
    rows = []
    for name in macros:
        net = netlist["pins"][name].get(SRAM_ENABLE_PIN)
        if net is None:
            raise CheckError(f"the SRAM {name} has no {SRAM_ENABLE_PIN} net")
        duty = {}
        for label in ("load", "idle"):
            counts = net_counts(saifs[label], net)
            if counts.get("TX", 0) or counts.get("TZ", 0):
                raise CheckError(f"{SRAM_ENABLE_PIN} of {name} is unknown for {counts.get('TX', 0) + counts.get('TZ', 0)} "
                                 f"of {saifs[label]['duration']} in {saifs[label]['path']}")
            duty[label] = 100.0 * counts.get("T1", 0) / saifs[label]["duration"]
        rows.append([name, cells[name], f"{duty['load']:.1f}", f"{duty['idle']:.1f}"]
                    + [f"{milliwatts(tables[label][name][1]):.4f}" for label in SOURCES]
                    + [f"{milliwatts(analysis[name]):.1f}"])
        short = re.sub(r"\bu_|\.u_macro$", "", name)
        figures.append((f"sram_{re.sub(r'[^A-Za-z0-9]+', '_', short).strip('_')}_load_duty_pct", f"{duty['load']:.1f}"))
    # A model whose read data goes unknown between reads leaves no toggles on it, which the timer then takes as
    # no switching at all.
    unknown = [net_counts(saifs["load"], net).get("TX", 0) / saifs["load"]["duration"]
               for name in macros for net in netlist["outputs"][name]]
    if unknown and max(unknown) > 0.0:
        notes.append(f"the SRAM outputs are unknown for {100.0 * sum(unknown) / len(unknown):.0f}% of the load window "
                     f"in {arguments.load_saif}, so the load and idle columns count little or no switching on them")
    output["srams.txt"] = (format_table(["sram", "cell", "load_duty_%", "idle_duty_%", "signoff_clk_mw", "load_clk_mw",
                                         "idle_clk_mw", "analysis_mw"], rows,
                                        [max(len(name) for name in macros), 15, 11, 11, 14, 11, 11, 11])
                           + f"\nThe duty is the share of the window with {SRAM_ENABLE_PIN} high. It changes at clock "
                             "edges only in the netlist run,\nso this is also the share of cycles. The clk columns are "
                             "the macros' internal power, which their\nviews put on the clock pin.\n")

    # OUTPUT
    for note in notes:
        print(f"note {note}")
    output["notes.txt"] = "".join(f"{note}\n" for note in notes)
    output["figures.txt"] = "".join(f"{name} {value}\n" for name, value in figures)
    for name, text in output.items():
        with open(os.path.join(arguments.out, name), "w") as target:
            target.write(text)
    for name, value in figures:
        print(f"FIGURE {name} {value}")
    print(f"CHECK PASS power_breakdown: {milliwatts(totals['signoff']):.4f} mW in the sign-off table, "
          f"{milliwatts(totals['load']):.4f} mW under load and {milliwatts(totals['idle']):.4f} mW idle, "
          f"split into {len(CLASSES)} classes and {len(set(groups.values()))} units and groups, in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
