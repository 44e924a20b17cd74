#!/usr/bin/env python3
"""Prints the before-and-after table of an ECO from two sign-off reports (report.json of the base's run and of
the ECO's run), with the frozen check's figures of the second. Exits 1 when a figure is missing."""

import json
import sys

ROWS = [
    ("setup_slack_func_SS_ns", "setup, func, SS", "ps", 1000),
    ("hold_slack_func_FF_ns", "hold, func, FF", "ps", 1000),
    ("setup_slack_shift_SS_ns", "setup, shift, SS", "ps", 1000),
    ("hold_slack_shift_FF_ns", "hold, shift, FF", "ps", 1000),
    ("ir_drop_pct", "IR drop, worst rail", "%", 1),
    ("ir_drop_mv", "IR drop, worst rail", "mV", 1),
    ("power_mw", "power, workload", "mW", 1),
    ("leakage_power_mw", "leakage, TT", "mW", 1),
    ("placed_cells", "placed cells", "", 1),
    ("cell_area_um2", "cell area", "um2", 1),
    ("utilisation_pct", "utilization", "%", 1),
    ("wire_length_um", "wire length", "um", 1),
    ("vias", "vias", "", 1),
    ("registers", "registers", "", 1),
    ("bench_cycles_per_row", "cycles a row", "", 1),
    ("die_area_um2", "die area", "um2", 1),
]

FROZEN = ["cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted"]


def figures(path):
    report = json.load(open(path))
    found = dict(report["figures"])
    for check in report["checks"].values():
        for name, entry in (check.get("figures") or {}).items():
            found.setdefault(name, entry["value"] if isinstance(entry, dict) else entry)
    return report, found


def number(value, scale):
    value *= scale
    return f"{value:,.0f}" if abs(value) >= 1000 or float(value).is_integer() else f"{value:.2f}"


def main():
    if len(sys.argv) not in (3, 5):
        raise SystemExit("usage: eco_report.py BASE_REPORT.json ECO_REPORT.json [BASE_LABEL ECO_LABEL]")
    labels = sys.argv[3:5] or ["Release 1.0", "Release 1.1"]
    _, before = figures(sys.argv[1])
    report, after = figures(sys.argv[2])
    missing = [name for name, *_ in ROWS if name not in before or name not in after]
    missing += [name for name in FROZEN if name not in after]
    if missing:
        raise SystemExit(f"figures missing: {', '.join(missing)}")
    print(".. list-table::\n   :header-rows: 1\n")
    print(f"   * - Figure\n     - {labels[0]}\n     - {labels[1]}\n     - Change")
    for name, label, unit, scale in ROWS:
        unit_text = f" ({unit})" if unit else ""
        change = after[name] - before[name]
        print(f"   * - {label}{unit_text}\n     - {number(before[name], scale)}\n     - {number(after[name], scale)}"
              f"\n     - {'+' if change >= 0 else '-'}{number(abs(change), scale)}")
    print()
    print("Frozen check of the ECO run: " + ", ".join(f"{name} {after[name]:g}" for name in FROZEN)
          + f"; verdict {report['verdict']}")


if __name__ == "__main__":
    main()
