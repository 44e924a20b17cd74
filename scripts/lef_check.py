#!/usr/bin/env python3
import argparse
import re
import sys

SIGNAL_TOP_LAYER = 7
POWER_LAYER = "M9"
OBSTRUCTED_LAYERS = [f"M{index}" for index in range(1, 10)]
TOLERANCE = 1e-6


def read_settings(path):
    # The floorplan settings are plain Tcl set commands.
    settings = {}
    with open(path) as source:
        for line in source:
            found = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
            if found:
                settings[found.group(1)] = found.group(2).strip("{}").split()
    for name in ("die_width", "aspect_ratio", "pin_layers_horizontal", "pin_layers_vertical", "pin_corner_keepout"):
        if name not in settings:
            sys.exit(f"lef_check: {path} does not set {name}")
    return settings


def read_lef(path, macro):
    pins = {}
    obstructions = {}
    size = None
    macro_class = None
    in_macro = False
    pin = None
    in_obstruction = False
    layer = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "MACRO":
                in_macro = words[1] == macro
            elif not in_macro:
                continue
            elif keyword == "END" and len(words) > 1 and words[1] == macro:
                in_macro = False
            elif keyword == "CLASS" and pin is None:
                macro_class = words[1]
            elif keyword == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
            elif keyword == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                pin = None
                layer = None
            elif keyword == "DIRECTION" and pin is not None:
                pins[pin]["direction"] = words[1]
            elif keyword == "USE" and pin is not None:
                pins[pin]["use"] = words[1]
            elif keyword == "OBS":
                in_obstruction = True
                layer = None
            elif keyword == "END" and in_obstruction:
                in_obstruction = False
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                if layer is None:
                    sys.exit(f"lef_check: {path} line {number} has a RECT before any LAYER")
                rectangle = tuple(float(value) for value in words[1:5])
                if pin is not None:
                    pins[pin]["shapes"].append((layer, rectangle))
                elif in_obstruction:
                    obstructions.setdefault(layer, []).append(rectangle)
            elif keyword in ("POLYGON", "VIA"):
                sys.exit(f"lef_check: {path} line {number}: {keyword} shapes are not read")
    if size is None:
        sys.exit(f"lef_check: no macro {macro} in {path}")
    return macro_class, size, pins, obstructions


def read_def_pins(path):
    # Only the header and the PINS section are read. Every pin of this flow is placed with orientation N.
    units = None
    die = None
    pins = {}
    text = []
    with open(path) as source:
        for line in source:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("PINS"):
                text = [line]
            elif text:
                text.append(line)
                if line.startswith("END PINS"):
                    break
    if units is None or die is None or not text:
        sys.exit(f"lef_check: {path} has no units, die area or PINS section")
    for entry in " ".join(text[1:-1]).split(";"):
        words = entry.replace("(", " ").replace(")", " ").split()
        if not words:
            continue
        if words[0] != "-":
            sys.exit(f"lef_check: cannot read the DEF pin entry '{entry.strip()[:80]}'")
        name = words[1]
        pending = []
        placed = []
        index = 2
        while index < len(words):
            if words[index] == "LAYER":
                pending.append((words[index + 1], [int(value) for value in words[index + 2:index + 6]]))
                index += 6
            elif words[index] in ("PLACED", "FIXED"):
                # Each port's shapes are relative to the location that follows them.
                x, y = int(words[index + 1]), int(words[index + 2])
                if words[index + 3] != "N":
                    sys.exit(f"lef_check: DEF pin {name} has orientation {words[index + 3]}, only N is read")
                for layer, (x1, y1, x2, y2) in pending:
                    placed.append((layer, ((x1 + x - die[0]) / units, (y1 + y - die[1]) / units,
                                           (x2 + x - die[0]) / units, (y2 + y - die[1]) / units)))
                pending = []
                index += 4
            else:
                index += 1
        if pending or not placed:
            sys.exit(f"lef_check: DEF pin {name} has shapes without a location")
        pins.setdefault(name, []).extend(placed)
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    return (width, height), pins


def covers(rectangles, width, height):
    # Coordinate compression: every cell of the grid that the rectangles span must lie inside one of them.
    xs = sorted({0.0, width, *[value for rect in rectangles for value in (rect[0], rect[2])]})
    ys = sorted({0.0, height, *[value for rect in rectangles for value in (rect[1], rect[3])]})
    for left, right in zip(xs, xs[1:]):
        if right <= 0 or left >= width:
            continue
        for bottom, top in zip(ys, ys[1:]):
            if top <= 0 or bottom >= height:
                continue
            x = (left + right) / 2
            y = (bottom + top) / 2
            if not any(rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3] for rect in rectangles):
                return False
    return True


def layer_number(layer):
    found = re.fullmatch(r"M(\d+)", layer)
    return int(found.group(1)) if found else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--floorplan", required=True, help="flow/floorplan.cfg")
    parser.add_argument("--def", dest="def_file", help="routed layout whose pins the abstract must repeat")
    arguments = parser.parse_args()

    settings = read_settings(arguments.floorplan)
    macro_class, (width, height), pins, obstructions = read_lef(arguments.lef, arguments.macro)
    failures = []

    def result(ok, text):
        print(f"{'PASS' if ok else 'FAIL'} {text}")
        if not ok:
            failures.append(text)

    # OUTLINE
    result(macro_class == "BLOCK", f"macro class {macro_class}")
    die_width = float(settings["die_width"][0])
    aspect_ratio = float(settings["aspect_ratio"][0])
    if die_width != 0:
        result(abs(width - die_width) < 1e-3, f"width {width:.3f} um against the pinned {die_width:.3f} um")
    result(abs(height / width - aspect_ratio) < 1e-3, f"height over width {height / width:.4f}")

    # SIGNAL PINS
    horizontal = settings["pin_layers_horizontal"]
    vertical = settings["pin_layers_vertical"]
    keepout = float(settings["pin_corner_keepout"][0])
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    misplaced = []
    wrong_layer = []
    in_corner = []
    centres = {}
    for name, pin in sorted(signals.items()):
        if not pin["shapes"]:
            misplaced.append(f"{name} has no shape")
            continue
        if name.startswith(("s_axis_row_", "s_axis_pq_")):
            side, layers = "west", horizontal
        elif name.startswith("m_axis_q_"):
            side, layers = "east", horizontal
        else:
            side, layers = "south", vertical
        for layer, (x1, y1, x2, y2) in pin["shapes"]:
            on_edge = {"west": abs(x1) < TOLERANCE, "east": abs(x2 - width) < TOLERANCE,
                       "south": abs(y1) < TOLERANCE}[side]
            if not on_edge:
                misplaced.append(f"{name} off the {side} side")
            number = layer_number(layer)
            if layer not in layers or number is None or number > SIGNAL_TOP_LAYER:
                wrong_layer.append(f"{name} on {layer}")
            along, length = ((y1 + y2) / 2, height) if side in ("west", "east") else ((x1 + x2) / 2, width)
            if along < keepout or along > length - keepout:
                in_corner.append(f"{name} at {along:.3f} um")
            centres[name] = ((x1 + x2) / 2, (y1 + y2) / 2)
    result(not misplaced, f"{len(signals)} signal pins, {len(misplaced)} on a wrong side {misplaced[:5]}")
    result(not wrong_layer,
           f"{len(wrong_layer)} pins off their layers (west and east {' '.join(horizontal)}, south "
           f"{' '.join(vertical)}) {wrong_layer[:5]}")
    result(not in_corner, f"{len(in_corner)} pins within {keepout} um of a corner {in_corner[:5]}")

    # PIN ORDER
    # The row stream sits above the partial quotients on the west side, the clock mid-south, and each pair of
    # scan ports of the clk chains under its strip.
    row = [centres[name][1] for name in centres if name.startswith("s_axis_row_")]
    partial = [centres[name][1] for name in centres if name.startswith("s_axis_pq_")]
    result(bool(row) and bool(partial) and min(row) > max(partial),
           "row stream above the partial-quotient stream on the west side")
    if "clk" in centres:
        result(abs(centres["clk"][0] - width / 2) < 0.1, f"clk at {centres['clk'][0]:.3f} um, mid-south")
    else:
        result(False, "no clk pin")
    scan_x = []
    for chain in range(7):
        for name in (f"scan_in[{chain}]", f"scan_out[{chain}]"):
            scan_x.append(centres.get(name, (None,))[0])
    result(None not in scan_x and scan_x == sorted(scan_x),
           "scan ports of chains 0 to 6 in chain order along the south side")

    # POWER PINS
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(name)
        layers = sorted({layer for layer, _ in pin["shapes"]}) if pin else []
        result(pin is not None and pin["use"] == use and layers == [POWER_LAYER],
               f"{name} pin, use {pin['use'] if pin else '-'}, on {' '.join(layers) or 'no layer'}")

    # OBSTRUCTIONS
    for layer in OBSTRUCTED_LAYERS:
        result(covers(obstructions.get(layer, []), width, height), f"obstruction covers the outline on {layer}")

    # AGAINST THE LAYOUT
    if arguments.def_file:
        (def_width, def_height), def_pins = read_def_pins(arguments.def_file)
        result(abs(def_width - width) < TOLERANCE and abs(def_height - height) < TOLERANCE,
               f"outline {width} x {height} um against the layout's {def_width} x {def_height} um")
        missing = sorted(set(def_pins) - set(pins))
        extra = sorted(set(pins) - set(def_pins))
        result(not missing and not extra,
               f"{len(pins)} abstract pins against {len(def_pins)} layout pins, missing {missing[:5]}, "
               f"extra {extra[:5]}")
        moved = []
        for name in sorted(set(pins) & set(def_pins)):
            ours = sorted((layer, tuple(round(value, 4) for value in rect)) for layer, rect in pins[name]["shapes"])
            theirs = sorted((layer, tuple(round(value, 4) for value in rect)) for layer, rect in def_pins[name])
            if ours != theirs:
                moved.append(name)
        result(not moved, f"{len(moved)} pins whose shapes differ from the layout {moved[:5]}")

    print(f"lef check: {len(failures)} failures" if failures else "lef check passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
