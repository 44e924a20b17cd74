#!/usr/bin/env python3
import argparse
import re
import sys


def report_slacks(path):
    """Endpoint pin and slack in ps of each path in a timing report."""
    slacks = {}
    last_pin = endpoint = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("Startpoint:"):
                last_pin = endpoint = None
                continue
            pin = re.search(r"[\^v] (\S+) \(", line)
            if pin:
                last_pin = pin.group(1)
                continue
            if "data arrival time" in line and endpoint is None:
                endpoint = last_pin
                continue
            found = re.search(r"([-\d.]+)\s+slack \((MET|VIOLATED)\)", line)
            if found and endpoint:
                slacks.setdefault(endpoint, float(found.group(1)) * 1000.0)
                endpoint = None
    if not slacks:
        raise ValueError(f"{path}: no paths found")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("endpoints", help="endpoints.tsv of flow/correlate.tcl")
    parser.add_argument("setup_report", help="sign-off's setup report at SS")
    parser.add_argument("hold_report", help="sign-off's hold report at FF")
    parser.add_argument("--setup-bound", type=float, required=True, help="ps")
    parser.add_argument("--hold-bound", type=float, required=True, help="ps")
    args = parser.parse_args()
    try:
        reports = {"setup": report_slacks(args.setup_report), "hold": report_slacks(args.hold_report)}
        with open(args.endpoints) as handle:
            rows = [line.rstrip("\n").split("\t") for line in handle][1:]
    except (OSError, ValueError) as error:
        sys.exit(f"correlation table: {error}")
    if not rows:
        sys.exit("correlation table: no endpoints")

    worst = {"setup": 0.0, "hold": 0.0}
    print("check\tendpoint\tflow_ps\tsignoff_parasitics_ps\tsignoff_report_ps\tflow_minus_signoff_ps")
    for check, endpoint, flow, parasitics in rows:
        listed = reports[check].get(endpoint)
        reference = listed if listed is not None else float(parasitics)
        difference = float(flow) - reference
        worst[check] = max(worst[check], abs(difference))
        shown = f"{listed:.2f}" if listed is not None else "not listed"
        print(f"{check}\t{endpoint}\t{flow}\t{parasitics}\t{shown}\t{difference:+.2f}")
    failed = worst["setup"] > args.setup_bound or worst["hold"] > args.hold_bound
    print(f"largest difference: setup {worst['setup']:.2f} ps (bound {args.setup_bound:g}), "
          f"hold {worst['hold']:.2f} ps (bound {args.hold_bound:g}): {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
