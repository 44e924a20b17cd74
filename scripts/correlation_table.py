#!/usr/bin/env python3
import argparse
import sys

from signoff_excerpts import ExcerptError, groups_of, read_paths

PATH_TYPES = {"setup": "max", "hold": "min"}


def report_slacks(path, check):
    """Slack in ps of each endpoint pin of a sign-off report, which must hold a path group for every clock."""
    paths = read_paths(path, PATH_TYPES[check])
    groups_of(path, paths)
    slacks = {}
    for item in paths:
        slack = item["slack"] * 1000.0
        slacks[item["endpoint"]] = min(slack, slacks.get(item["endpoint"], slack))
    return slacks


def keyed(values, name):
    """MODE:CHECK=VALUE arguments as a dictionary by (mode, check)."""
    result = {}
    for value in values:
        key, separator, item = value.partition("=")
        mode, colon, check = key.partition(":")
        if not separator or not colon or check not in PATH_TYPES:
            raise ValueError(f"--{name} {value}: expected MODE:setup=... or MODE:hold=...")
        result[(mode, check)] = item
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("endpoints", help="endpoints.tsv of flow/correlate.tcl")
    parser.add_argument("--report", action="append", default=[], metavar="MODE:CHECK=PATH",
                        help="sign-off's report of that mode and check (setup at SS, hold at FF)")
    parser.add_argument("--bound", action="append", default=[], metavar="MODE:CHECK=PS")
    args = parser.parse_args()
    try:
        report_paths = keyed(args.report, "report")
        bounds = {key: float(value) for key, value in keyed(args.bound, "bound").items()}
        reports = {key: report_slacks(path, key[1]) for key, path in report_paths.items()}
        with open(args.endpoints) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            rows = [line.rstrip("\n").split("\t") for line in handle]
    except (OSError, ValueError, ExcerptError) as error:
        sys.exit(f"correlation table: {error}")
    if header != ["mode", "check", "endpoint", "flow_ps", "signoff_parasitics_ps"]:
        sys.exit(f"correlation table: {args.endpoints}: unexpected header {' '.join(header)}")

    # Every mode and check needs endpoints, a sign-off report and a bound, or the table fails.
    sections = {(row[0], row[1]) for row in rows if len(row) == 5}
    for row in rows:
        if len(row) != 5:
            sys.exit(f"correlation table: {args.endpoints}: cannot read the row {' '.join(row)}")
    for key in sorted(sections | set(reports) | set(bounds)):
        for name, present in (("endpoints", sections), ("a sign-off report", reports), ("a bound", bounds)):
            if key not in present:
                sys.exit(f"correlation table: {key[0]} {key[1]} has no {name}")
    if not sections:
        sys.exit("correlation table: no endpoints")

    largest = {key: 0.0 for key in sections}
    worst_flow = {}
    print("mode\tcheck\tendpoint\tflow_ps\tsignoff_parasitics_ps\tsignoff_report_ps\tflow_minus_signoff_ps")
    for mode, check, endpoint, flow, parasitics in rows:
        key = (mode, check)
        listed = reports[key].get(endpoint)
        reference = listed if listed is not None else float(parasitics)
        difference = float(flow) - reference
        largest[key] = max(largest[key], abs(difference))
        worst_flow[key] = min(float(flow), worst_flow.get(key, float(flow)))
        shown = f"{listed:.2f}" if listed is not None else "not listed"
        print(f"{mode}\t{check}\t{endpoint}\t{flow}\t{parasitics}\t{shown}\t{difference:+.2f}")

    # The worst slack of each reading is compared as well, since an endpoint that sign-off does not list is
    # compared only with the flow's timer on sign-off's parasitics.
    failed = []
    for key in sorted(sections):
        mode, check = key
        worst_signoff = min(reports[key].values())
        worst_difference = round(worst_flow[key] - worst_signoff, 6) + 0.0
        broken = largest[key] > bounds[key] or abs(worst_difference) > bounds[key]
        if broken:
            failed.append(f"{mode} {check}")
        print(f"{mode} {check}: worst flow {worst_flow[key]:+.2f} ps, sign-off {worst_signoff:+.2f} ps "
              f"({worst_difference:+.2f}), largest endpoint difference {largest[key]:.2f} ps, "
              f"bound {bounds[key]:g} ps: {'FAIL' if broken else 'PASS'}")
    print(f"correlation: {'FAIL in ' + ', '.join(failed) if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
