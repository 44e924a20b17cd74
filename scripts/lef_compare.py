#!/usr/bin/env python3
import argparse
import re
import sys


def read_lef(path, macro):
    with open(path) as source:
        text = source.read()
    found = re.search(rf"^MACRO {re.escape(macro)}\n(.*?)^END {re.escape(macro)}", text, re.S | re.M)
    if found is None:
        raise SystemExit(f"CHECK FAIL lef_compare: no MACRO {macro} in {path}")
    body = found.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    if size is None:
        raise SystemExit(f"CHECK FAIL lef_compare: no SIZE in {path}")
    pins = {}
    for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.S | re.M):
        name, pin_body = pin.group(1), pin.group(2)
        use = re.search(r"^\s*USE\s+(\w+)", pin_body, re.M)
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin_body, re.M)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            layer_line = re.match(r"\s*LAYER\s+(\S+)", line)
            if layer_line:
                layer = layer_line.group(1)
            rect = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
            if rect:
                shapes.append((layer, tuple(round(float(value), 4) for value in rect.groups())))
        pins[name] = {
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else None,
            "shapes": sorted(shapes),
        }
    footprint = (size.group(1), size.group(2), origin.groups() if origin else ("0", "0"))
    return footprint, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="the abstract that the chip holds")
    parser.add_argument("--lef", required=True, help="the abstract to compare")
    parser.add_argument("--macro", required=True)
    arguments = parser.parse_args()

    reference_footprint, reference_pins = read_lef(arguments.reference, arguments.macro)
    footprint, pins = read_lef(arguments.lef, arguments.macro)
    faults = []
    if footprint != reference_footprint:
        faults.append(f"footprint {footprint} differs from {reference_footprint}")

    # SIGNAL PINS
    reference_signals = {name: pin for name, pin in reference_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    if not reference_signals:
        faults.append("the reference has no signal pins")
    for name in sorted(set(reference_signals) | set(signals)):
        if name not in signals:
            faults.append(f"signal pin {name} is missing")
        elif name not in reference_signals:
            faults.append(f"signal pin {name} is new")
        elif signals[name] != reference_signals[name]:
            faults.append(f"signal pin {name} differs: {signals[name]} against {reference_signals[name]}")

    # POWER PINS
    for name in sorted(name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")):
        kept = set(reference_pins.get(name, {}).get("shapes", []))
        shapes = set(pins[name]["shapes"])
        print(f"power pin {name}: {len(shapes)} shapes, {len(kept & shapes)} of the reference's {len(kept)} kept, "
              f"{len(shapes - kept)} added")
        if kept - shapes:
            faults.append(f"power pin {name} lost {len(kept - shapes)} of the reference's shapes")

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"CHECK FAIL lef_compare: {len(faults)} differences from {arguments.reference}")
        return 1
    print(f"CHECK PASS lef_compare: footprint and {len(signals)} signal pins equal the reference's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
