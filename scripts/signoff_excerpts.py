#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import os
import re
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MODES = ("func", "shift")
CLOCKS = ("clk", "pclk")
CORNERS = ("SS", "TT", "FF")
RAILS = ("VDD", "VSS")
EXCERPTS = ("timing_setup_SS.txt", "timing_hold_FF.txt", "endpoints.txt", "clock_tree.txt", "ir_drop.txt",
            "summary.txt")
ENDPOINT_COUNT = 5


class ExcerptError(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise ExcerptError(f"{path} is missing")
    with open(path, encoding="utf-8", errors="replace") as handle:
        return handle.read()


def ps(value_ns):
    return f"{value_ns * 1000:.1f}"


# PATH REPORTS
# A path runs from its Startpoint line to its slack line. Anything else outside a path may only be a
# warning of the timer or a blank line, so that a report cut off inside a path or its header fails.
SLACK_LINE = re.compile(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$")
PIN_LINE = re.compile(r"^\s.*\s[\^v]\s+(\S+)\s+\(")


def read_paths(path, path_type):
    lines = read_text(path).splitlines()
    paths = []
    block = None
    for number, line in enumerate(lines, 1):
        if line.startswith("Startpoint:"):
            if block is not None:
                raise ExcerptError(f"{path}:{number}: a new path starts before the path of line "
                                   f"{block['line']} reached its slack line")
            block = {"line": number, "text": []}
        if block is None:
            if line.strip() and not line.startswith("[WARNING"):
                raise ExcerptError(f"{path}:{number}: unexpected line outside a path: {line.strip()}")
            continue
        block["text"].append(line)
        if SLACK_LINE.match(line):
            paths.append(parse_path(path, block, path_type))
            block = None
    if block is not None:
        raise ExcerptError(f"{path}: the path of line {block['line']} is cut off before its slack line")
    if not paths:
        raise ExcerptError(f"{path} holds no path")
    return paths


def parse_path(path, block, path_type):
    fields = {}
    for line in block["text"]:
        for key in ("Startpoint", "Endpoint", "Path Group", "Path Type"):
            if line.startswith(key + ":"):
                fields[key] = line.split(":", 1)[1].strip()
    for key in ("Startpoint", "Endpoint", "Path Group", "Path Type"):
        if not fields.get(key):
            raise ExcerptError(f"{path}:{block['line']}: the path has no {key} line")
    if fields["Path Type"] != path_type:
        raise ExcerptError(f"{path}:{block['line']}: path type {fields['Path Type']}, expected {path_type}")
    arrival = [index for index, line in enumerate(block["text"]) if line.strip().endswith("data arrival time")]
    if not arrival or arrival[0] == 0:
        raise ExcerptError(f"{path}:{block['line']}: the path has no data arrival time")
    pin = PIN_LINE.match(block["text"][arrival[0] - 1])
    if not pin:
        raise ExcerptError(f"{path}:{block['line'] + arrival[0] - 1}: cannot read the endpoint pin")
    slack = SLACK_LINE.match(block["text"][-1])
    return {
        "line": block["line"],
        "text": block["text"],
        "group": fields["Path Group"],
        "startpoint": fields["Startpoint"],
        "endpoint": pin.group(1),
        "slack": float(slack.group(1)),
        "slack_text": slack.group(1),
    }


def groups_of(path, paths):
    groups = {}
    for item in paths:
        groups.setdefault(item["group"], []).append(item)
    for clock in CLOCKS:
        if clock not in groups:
            raise ExcerptError(f"{path} holds no path of group {clock}")
    return groups


def path_excerpt(signoff_dir, relative, mode, corner, check, paths):
    source = os.path.join(signoff_dir, relative)
    groups = groups_of(source, paths)
    worst = min(paths, key=lambda item: item["slack"])
    lines = [f"Source: {source}",
             "",
             f"Worst {check} path of each path group, mode {mode} at {corner}, in the report's order "
             f"(slack in ns).",
             ""]
    for group, members in groups.items():
        first = min(members, key=lambda item: item["slack"])
        lines.append(f"  {group:<12} {first['slack_text']:>8}  {first['startpoint']} to {first['endpoint']}")
    lines += ["",
              f"Worst overall: {worst['slack_text']} ns in group {worst['group']}.",
              ""]
    for group, members in groups.items():
        first = min(members, key=lambda item: item["slack"])
        lines += [f"==== group {group}, report line {first['line']}", ""]
        lines += first["text"]
        lines.append("")
    return "\n".join(lines)


def endpoint_excerpt(signoff_dir, reports):
    lines = [f"Source: {', '.join(os.path.join(signoff_dir, relative) for relative, _ in reports)}",
             "",
             f"The worst {ENDPOINT_COUNT} endpoints of each path group, as the reports list them (slack in ns).",
             ""]
    for relative, paths in reports:
        mode, corner, name = relative.split("/")[1:4]
        check = name.split(".")[0]
        groups = groups_of(os.path.join(signoff_dir, relative), paths)
        lines.append(f"{mode}, {check} at {corner} ({relative})")
        for group, members in groups.items():
            distinct = len({item["endpoint"] for item in members})
            note = f"{len(members)} paths in the report, {distinct} distinct endpoints"
            if len(members) < ENDPOINT_COUNT:
                note += f"; the report holds only {len(members)}"
            lines.append(f"  group {group}: {note}")
            for item in sorted(members, key=lambda item: item["slack"])[:ENDPOINT_COUNT]:
                lines.append(f"    {item['slack_text']:>8}  {item['endpoint']:<58}  from {item['startpoint']}")
        lines.append("")
    return "\n".join(lines)


# CLOCK TREE
def check_item(report, check, name):
    items = report["checks"].get(check, {}).get("items", [])
    for item in items:
        if item.get("name") == name:
            return item
    raise ExcerptError(f"report.json has no item {name} in check {check}")


def figure(report, name):
    value = report["figures"].get(name)
    if not isinstance(value, (int, float)):
        raise ExcerptError(f"report.json has no figure {name}")
    return value


PORT_SKEW = re.compile(r"^(\S+) ns \(at most (\S+)\), (\S+) at (\S+), mean (\S+); (\d+) of (\d+) port registers over$")
CLOCK_SLEW = re.compile(r"^(\S+) ps \(at most (\S+)\), (\S+); (\d+) of (\d+) pins over$")


def parse_item(item, pattern):
    match = pattern.match(item.get("text", ""))
    if not match:
        raise ExcerptError(f"report.json: cannot read item {item.get('name')}: {item.get('text')}")
    return match


def file_digest(path, cache={}):
    if path not in cache:
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for chunk in iter(lambda: handle.read(1 << 20), b""):
                digest.update(chunk)
        cache[path] = digest.hexdigest()
    return cache[path]


def read_clock_report(directory, mode, corner, report):
    label = f"{mode}_{corner}"
    log = os.path.join(directory, f"{label}.log")
    text = read_text(log)
    if not re.search(r"^CHECK PASS clock_report:", text, re.M):
        raise ExcerptError(f"{log} has no passing CHECK line")

    # The clock report must have read the layout that sign-off judged.
    read_def = re.search(r"^read (\S+\.def)$", text, re.M)
    if not read_def:
        raise ExcerptError(f"{log} does not name the DEF that it read")
    def_path = read_def.group(1)
    if not os.path.isabs(def_path):
        def_path = os.path.join(REPOSITORY, def_path)
    if not os.path.isfile(def_path):
        raise ExcerptError(f"{def_path}, read by {log}, is missing")
    # An ECO's run also reads the DEF that its frozen check starts from, so the DEF is found by its path.
    judged = {os.path.normpath(key): value for key, value in report.get("inputs", {}).items() if key.endswith(".def")}
    relative = os.path.normpath(os.path.relpath(def_path, REPOSITORY))
    if relative not in judged:
        raise ExcerptError(f"{def_path}, read by {log}, is not among the DEF files that sign-off read")
    if file_digest(def_path) != judged[relative]:
        raise ExcerptError(f"{def_path}, read by {log}, is not the DEF that sign-off judged")

    figures = {}
    path = os.path.join(directory, f"clock_report_{label}.txt")
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split()
        if len(fields) != 2:
            raise ExcerptError(f"{path}:{number}: cannot read '{line}'")
        figures[fields[0]] = fields[1]

    def get(name):
        if name not in figures:
            raise ExcerptError(f"{path} has no figure {name}; rerun make -f scripts/checks.mk check-clock-report")
        return figures[name]
    return get


def clock_excerpt(signoff_dir, clock_dir, report):
    report_path = os.path.join(signoff_dir, "report.json")
    lines = [f"Source: {report_path} (checks clocks and electrical, figures clock_*), "
             f"{os.path.join(signoff_dir, 'timing')}/<mode>/<corner>/max_skew.rpt and max_slew.rpt, "
             f"and the project's clock report {clock_dir}/clock_report_<mode>_<corner>.txt and .log",
             ""]

    # What the sign-off folder holds
    empty = []
    for mode in MODES:
        for corner in CORNERS:
            relative = f"timing/{mode}/{corner}/max_skew.rpt"
            if not read_text(os.path.join(signoff_dir, relative)).strip():
                empty.append(relative)
    lines.append("Sign-off folder:")
    if empty:
        lines.append(f"  {len(empty)} of {len(MODES) * len(CORNERS)} max_skew.rpt files are empty, so they give "
                     f"no skew: {', '.join(empty)}.")
    for mode in MODES:
        for corner in CORNERS:
            relative = f"timing/{mode}/{corner}/max_skew.rpt"
            if relative not in empty:
                lines.append(f"  {relative}:")
                lines += ["    " + line for line in read_text(os.path.join(signoff_dir, relative)).splitlines()[:8]]
    slew_lines = read_text(os.path.join(signoff_dir, "timing/func/SS/max_slew.rpt")).splitlines()
    worst_slew = [line for line in slew_lines if line.strip().endswith(("(MET)", "(VIOLATED)"))]
    if not worst_slew:
        raise ExcerptError(f"{os.path.join(signoff_dir, 'timing/func/SS/max_slew.rpt')} holds no pin")
    lines.append(f"  max_slew.rpt holds the worst slew of any pin, not of a clock pin "
                 f"(func SS: {' '.join(worst_slew[0].split())}), and is not used below.")
    for mode in MODES:
        tree = check_item(report, "clocks", f"tree/{mode}")
        slew = parse_item(check_item(report, "clocks", f"slew/{mode}/TT"), CLOCK_SLEW)
        lines.append(f"  {mode}: {tree['text']} in the tree check; worst clock-pin slew {slew.group(1)} ps at TT "
                     f"({slew.group(3)}, both clocks, over {slew.group(5)} pins). Sign-off gives clock-pin slew "
                     f"at TT only.")
    lines.append(f"  clock_latency_ns {ps(figure(report, 'clock_latency_ns'))} ps and clock_skew_ns "
                 f"{ps(figure(report, 'clock_skew_ns'))} ps are single figures, named by no clock, mode or corner.")
    lines.append("")

    # Per mode, clock and corner
    lines += ["Per mode, clock and corner, in ps. [S] is from report.json, [C] from the project's clock report.",
              "Insertion is the clock arrival at the clock pins of registers and macros, with the project's own",
              "extraction. Sign-off's mean is its clock_arrival figure. Skew is the spread of insertion over all",
              "those pins [C], and over the port registers [S]. Slew is the worst at those clock pins.",
              "",
              f"  {'mode':<6}{'clock':<6}{'corner':<7}{'pins':>6}{'min':>8}{'mean':>8}{'max':>8}{'mean':>8}"
              f"{'skew':>7}{'port skew':>11}{'ports':>7}{'slew':>7}{'buffers':>9}{'gates':>7}",
              f"  {'':<19}{'[C]':>6}{'[C]':>8}{'[C]':>8}{'[C]':>8}{'[S]':>8}{'[C]':>7}{'[S]':>11}{'[S]':>7}"
              f"{'[C]':>7}{'[C]':>9}{'[C]':>7}"]
    timer_skews = []
    for mode in MODES:
        for corner in CORNERS:
            get = read_clock_report(clock_dir, mode, corner, report)
            label = f"{mode}_{corner}"
            for clock in CLOCKS:
                port = parse_item(check_item(report, "clocks", f"port_skew/{mode}/{corner}/{clock}"), PORT_SKEW)
                arrival = figure(report, f"clock_arrival_{clock}_{mode}_{corner}_ns")
                prefix = f"{label}_{clock}"
                lines.append(
                    f"  {mode:<6}{clock:<6}{corner:<7}{get(prefix + '_sinks'):>6}"
                    f"{get(prefix + '_insertion_min_ps'):>8}{get(prefix + '_insertion_mean_ps'):>8}"
                    f"{get(prefix + '_insertion_max_ps'):>8}{ps(arrival):>8}{get(prefix + '_global_skew_ps'):>7}"
                    f"{ps(float(port.group(1))):>11}{port.group(7):>7}{get(prefix + '_sink_slew_max_ps'):>7}"
                    f"{get(prefix + '_tree_buffers'):>9}{get(prefix + '_tree_clock_gates'):>7}")
                others = int(get(prefix + "_tree_inverters")) + int(get(prefix + "_tree_other_cells"))
                if others:
                    lines.append(f"    {others} more tree cells of {clock} are inverters or other cells ({label}.log)")
            timer_skews.append(f"  {mode:<6}{corner:<7}setup {get(label + '_setup_skew_ps')}, "
                               f"hold {get(label + '_hold_skew_ps')}")
            unclocked = int(get(label + "_tree_cells_without_clock"))
            if unclocked:
                lines.append(f"    {unclocked} tree cells in {label} carry no clock and are not counted above")
    lines += ["",
              "Timer's worst clock skew between launching and capturing registers of a path [C], in ps:"]
    lines += timer_skews
    lines.append("")
    return "\n".join(lines)


# IR DROP
def log_value(text, path, key):
    match = re.search(rf"^{re.escape(key)}\s*:\s*(\S+)(?:\s+(\S+))?\s*$", text, re.M)
    if not match:
        raise ExcerptError(f"{path} has no line '{key}'")
    try:
        value = float(match.group(1))
    except ValueError:
        raise ExcerptError(f"{path}: cannot read '{key}: {match.group(1)}'")
    return value, match.group(1)


def ir_excerpt(signoff_dir, report):
    sources = []
    body = []
    for rail in RAILS:
        log_path = os.path.join(signoff_dir, "ir", f"{rail}.log")
        csv_path = os.path.join(signoff_dir, "ir", f"{rail}.voltage.csv")
        sources += [log_path, csv_path]
        text = read_text(log_path)
        supply, _ = log_value(text, log_path, "Supply voltage")
        worst, worst_text = log_value(text, log_path, "Worstcase voltage")
        drop, _ = log_value(text, log_path, "Worstcase IR drop")
        average, _ = log_value(text, log_path, "Average IR drop")
        percent, _ = log_value(text, log_path, "Percentage drop")

        # The worst node of the voltage file must round to the log's worst-case voltage, or the file is cut off.
        if not os.path.isfile(csv_path):
            raise ExcerptError(f"{csv_path} is missing")
        with open(csv_path, newline="") as handle:
            rows = list(csv.DictReader(handle))
        columns = ("Instance", "Terminal", "Layer", "X location", "Y location", "Voltage")
        if not rows or any(column not in rows[0] for column in columns):
            raise ExcerptError(f"{csv_path} holds no rows with the columns {', '.join(columns)}")
        try:
            voltages = [float(row["Voltage"]) for row in rows]
        except (TypeError, ValueError):
            raise ExcerptError(f"{csv_path} holds a voltage that cannot be read")
        pick = min(voltages) if supply > 0 else max(voltages)
        digits = len(worst_text.split("e")[0].replace("-", "").replace(".", "")) - 1
        exponent = int(worst_text.split("e")[1]) if "e" in worst_text else 0
        if abs(pick - worst) > 0.5 * 10 ** (exponent - digits) + 1e-12:
            raise ExcerptError(f"the worst node of {csv_path} ({pick} V) is not the worst-case voltage of "
                               f"{log_path} ({worst_text} V)")
        places = [row for row in rows if float(row["Voltage"]) == pick]

        body.append(f"{rail}: worst drop {drop * 1000:.1f} mV ({percent:.2f}%), average {average * 1000:.2f} mV, "
                    f"supply {supply:g} V, worst-case voltage {pick:.6f} V")
        for row in places[:3]:
            body.append(f"  at {row['Instance']}/{row['Terminal']}, layer {row['Layer']}, "
                        f"x {row['X location']} um, y {row['Y location']} um")
        if len(places) > 3:
            body.append(f"  and {len(places) - 3} more nodes at the same voltage")
        item = check_item(report, "ir", f"drop/{rail}")
        body.append(f"  sign-off item drop/{rail}: {item['status']}, {item['text']}")
        body.append("")
    sources.append(os.path.join(signoff_dir, "report.json"))
    notes = report["checks"]["ir"].get("notes", [])
    lines = [f"Source: {', '.join(sources)}",
             "",
             "Static IR drop per rail. The place is the node of the solver's voltage file with the worst voltage,",
             "with the layer as that file gives it.",
             ""]
    lines += body
    lines += [f"Note of the ir check: {note}" for note in notes]
    lines.append("")
    return "\n".join(lines)


# VERDICT
def summary_excerpt(signoff_dir, report):
    lines = [f"Source: {os.path.join(signoff_dir, 'report.json')}",
             "",
             f"signoff {report.get('version')}, {report.get('name')} (top {report.get('top')}): "
             f"verdict {report['verdict']}, release {str(report.get('release')).lower()}, "
             f"checks not run: {', '.join(report.get('not_run') or []) or 'none'}",
             ""]
    passed = []
    not_applicable = []
    failed = []
    for name, check in report["checks"].items():
        status = check.get("status")
        items = check.get("items", [])
        if not isinstance(status, str):
            raise ExcerptError(f"report.json: check {name} has no status")
        if status == "n/a":
            not_applicable.append(name)
            lines.append(f"N/A   {name:<12} {'; '.join(check.get('notes', []))}")
            continue
        good = sum(1 for item in items if item.get("status") == "pass")
        lines.append(f"{status.upper():<5} {name:<12} {good} of {len(items)} items passed, "
                     f"{check.get('seconds', 0):.0f} s")
        if status == "pass":
            passed.append(name)
        else:
            failed.append(name)
            for item in items:
                if item.get("status") != "pass":
                    lines.append(f"        {item.get('status')} {item.get('name')}: {item.get('text')}")
    lines += ["",
              f"{len(passed)} passed, {len(failed)} not passed"
              f"{' (' + ', '.join(failed) + ')' if failed else ''}; "
              f"not applicable: {', '.join(not_applicable) or 'none'}",
              ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write excerpts of a finished sign-off folder for the run record.")
    parser.add_argument("signoff_dir")
    parser.add_argument("out_dir")
    parser.add_argument("--clock-report", default=os.path.join(REPOSITORY, "build/checks/clock_report"),
                        help="folder of the project's clock report (default: build/checks/clock_report)")
    arguments = parser.parse_args()
    signoff_dir = arguments.signoff_dir.rstrip("/")

    # Every excerpt is built before one is written, and a failure removes the old ones.
    try:
        try:
            report = json.loads(read_text(os.path.join(signoff_dir, "report.json")))
        except json.JSONDecodeError as error:
            raise ExcerptError(f"{os.path.join(signoff_dir, 'report.json')}: {error}")
        for key in ("verdict", "checks", "figures", "inputs"):
            if key not in report:
                raise ExcerptError(f"report.json has no '{key}'")

        excerpts = {}
        setup = {mode: read_paths(os.path.join(signoff_dir, f"timing/{mode}/SS/setup.rpt"), "max") for mode in MODES}
        hold = {mode: read_paths(os.path.join(signoff_dir, f"timing/{mode}/FF/hold.rpt"), "min") for mode in MODES}
        excerpts["timing_setup_SS.txt"] = path_excerpt(signoff_dir, "timing/func/SS/setup.rpt", "func", "SS",
                                                       "setup", setup["func"])
        excerpts["timing_hold_FF.txt"] = path_excerpt(signoff_dir, "timing/func/FF/hold.rpt", "func", "FF",
                                                      "hold", hold["func"])
        reports = []
        for mode in MODES:
            reports.append((f"timing/{mode}/SS/setup.rpt", setup[mode]))
            reports.append((f"timing/{mode}/FF/hold.rpt", hold[mode]))
        excerpts["endpoints.txt"] = endpoint_excerpt(signoff_dir, reports)
        excerpts["clock_tree.txt"] = clock_excerpt(signoff_dir, arguments.clock_report, report)
        excerpts["ir_drop.txt"] = ir_excerpt(signoff_dir, report)
        excerpts["summary.txt"] = summary_excerpt(signoff_dir, report)
    except (ExcerptError, KeyError, TypeError, ValueError, AttributeError) as error:
        if not isinstance(error, ExcerptError):
            error = f"cannot read the sign-off folder: {type(error).__name__} {error}"
        for name in EXCERPTS:
            stale = os.path.join(arguments.out_dir, name)
            if os.path.exists(stale):
                os.remove(stale)
        print(f"signoff_excerpts: {error}", file=sys.stderr)
        return 1

    os.makedirs(arguments.out_dir, exist_ok=True)
    for name in EXCERPTS:
        with open(os.path.join(arguments.out_dir, name), "w") as handle:
            handle.write(excerpts[name])
        print(os.path.join(arguments.out_dir, name))
    return 0


if __name__ == "__main__":
    sys.exit(main())
