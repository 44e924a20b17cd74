#!/usr/bin/env python3
"""Compares the routed shapes of two DEFs of one block, layer by layer.

Each wire segment, patch and via of a net counts as one shape of its layer (a via counts on its cut layer, named
after the via). Special nets are compared the same way on rows of their own, and the placed instances by name,
master, place and orientation. Prints one line per layer, and exits 1 when a DEF has no NETS section.
"""

import collections
import re
import sys

VIA_LAYER = re.compile(r"(?i)via(\d)_?(\d)")


def shapes(path):
    per_layer = collections.defaultdict(set)
    components = {}
    section = None
    net = None
    statement = []
    found = set()

    def flush():
        if not statement:
            return
        text = " ".join(statement)
        statement.clear()
        for part in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\+ SHIELD \S+|\bNEW\b", text)[1:]:
            words = part.replace(";", " ").split()
            if not words:
                continue
            layer = words[0]
            vias = [word for word in words[1:] if re.match(r"^[A-Za-z]\w*$", word) and word not in
                    ("RECT", "MASK", "STYLE", "TAPER", "TAPERRULE", "SHAPE", "VIRTUAL")
                    and not word.startswith(("STRIPE", "RING", "FOLLOWPIN", "IOWIRE", "COREWIRE", "BLOCKWIRE"))]
            geometry = [word for word in words[1:] if word not in vias]
            kind = " (special)" if section == "SPECIALNETS" else ""
            per_layer[layer + kind].add((net, " ".join(geometry)))
            for via in vias:
                match = VIA_LAYER.search(via)
                cut = f"V{match.group(1)}" if match else via
                per_layer[cut + kind].add((net, " ".join(geometry), via))

    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if re.match(r"^(SPECIALNETS|NETS) \d+ ;", stripped):
                section = stripped.split()[0]
                found.add(section)
                continue
            if stripped.startswith("COMPONENTS "):
                section = "COMPONENTS"
                continue
            if stripped.startswith("END "):
                flush()
                section = None
                continue
            if section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", stripped)
                if match:
                    components[match.group(1)] = match.group(2, 3, 4, 5)
                continue
            if section in ("NETS", "SPECIALNETS"):
                if stripped.startswith("- "):
                    flush()
                    net = stripped.split()[1]
                    statement.append(stripped[len(net) + 2:])
                else:
                    statement.append(stripped)
                if stripped.endswith(";"):
                    flush()
    if "NETS" not in found:
        raise SystemExit(f"{path}: no NETS section")
    return per_layer, components


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: layer_diff.py BASE.def PATCHED.def")
    base, base_cells = shapes(sys.argv[1])
    patched, patched_cells = shapes(sys.argv[2])
    print(f"{'layer':8} {'base':>9} {'patched':>9} {'removed':>8} {'added':>8} {'nets':>6}")
    for layer in sorted(set(base) | set(patched)):
        removed = base[layer] - patched[layer]
        added = patched[layer] - base[layer]
        nets = {item[0] for item in removed | added}
        state = "changed" if removed or added else "unchanged"
        print(f"{layer:8} {len(base[layer]):9} {len(patched[layer]):9} {len(removed):8} {len(added):8} {len(nets):6}"
              f"  {state}")
    moved = [name for name in base_cells if name in patched_cells and base_cells[name] != patched_cells[name]]
    gone = [name for name in base_cells if name not in patched_cells]
    new = [name for name in patched_cells if name not in base_cells]
    fill = re.compile(r"^FILLER_")
    print(f"instances: {sum(not fill.match(n) for n in new)} added, {sum(not fill.match(n) for n in gone)} removed, "
          f"{sum(not fill.match(n) for n in moved)} moved or resized; fill {sum(bool(fill.match(n)) for n in new)} "
          f"added, {sum(bool(fill.match(n)) for n in gone)} removed, {sum(bool(fill.match(n)) for n in moved)} "
          f"changed")


if __name__ == "__main__":
    main()
