#!/usr/bin/env python3
import argparse
import re
import sys

KINDS = [
    ("taps", None),
    ("fill and decaps", None),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("clock tree", re.compile(r"^(clkbuf_|clkload|pclk_delay|clk_delay)")),
    ("hold repair, SRAM inputs", None),
    ("hold repair, other ends", re.compile(r"^(hold|eco_hold_)\d*")),
    ("setup repair", re.compile(r"^(rebuffer|remap|split|gate_clone)\d+")),
    ("slew and load repair", re.compile(r"^(load_slew|max_cap|max_length|wire)\d+")),
    ("scan", re.compile(r"^scan")),
    ("synthesized", None),
]
HOLD = re.compile(r"^(hold|eco_hold_)\d*")


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Returns {instance: master} and {net: [(instance, pin)]} of a DEF."""
    components, nets = {}, {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if section == "COMPONENTS" and statement[0] == "-":
                components[unescape(statement[1])] = statement[2]
            elif section == "NETS" and statement[0] == "-":
                pins = []
                for index, word in enumerate(statement):
                    if word == "(" and index + 2 < len(statement) and statement[index + 1] != "PIN":
                        pins.append((unescape(statement[index + 1]), statement[index + 2]))
                nets[unescape(statement[1])] = pins
            statement = []
    if not components:
        raise ValueError(f"{path}: no COMPONENTS section")
    return components, nets


def sram_fed(components, nets):
    """Hold buffers whose chain of hold buffers ends at an SRAM pin."""
    drives = {}
    for pins in nets.values():
        drivers = [inst for inst, pin in pins if pin == "Y" and HOLD.match(inst)]
        for driver in drivers:
            drives.setdefault(driver, []).extend(inst for inst, pin in pins if inst != driver)
    result = {}

    def reaches_sram(inst, seen):
        if inst in result:
            return result[inst]
        found = False
        for sink in drives.get(inst, []):
            if components.get(sink, "").startswith("fakeram"):
                found = True
            elif HOLD.match(sink) and sink not in seen:
                found = reaches_sram(sink, seen | {sink}) or found
        result[inst] = found
        return found

    return {inst for inst in components if HOLD.match(inst) and reaches_sram(inst, {inst})}


def census(path):
    components, nets = read_def(path)
    fed = sram_fed(components, nets)
    counts = {kind: 0 for kind, _ in KINDS}
    for inst, master in components.items():
        if master.startswith("TAPCELL"):
            kind = "taps"
        elif master.startswith(("FILLER", "DECAP")):
            kind = "fill and decaps"
        elif master.startswith("fakeram"):
            continue
        elif inst in fed:
            kind = "hold repair, SRAM inputs"
        else:
            kind = next((name for name, pattern in KINDS if pattern and pattern.match(inst)), "synthesized")
        counts[kind] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("defs", nargs="+", help="LABEL=FILE.def, in the order of the stages")
    args = parser.parse_args()
    columns = []
    for item in args.defs:
        label, _, path = item.partition("=")
        if not path:
            sys.exit(f"cell census: expected LABEL=FILE.def, got {item}")
        try:
            columns.append((label, census(path)))
        except (OSError, ValueError) as error:
            sys.exit(f"cell census: {error}")
    print("kind\t" + "\t".join(label for label, _ in columns))
    for kind, _ in KINDS:
        print(kind + "\t" + "\t".join(str(counts[kind]) for _, counts in columns))
    placed = [sum(v for k, v in counts.items() if k not in ("taps", "fill and decaps")) for _, counts in columns]
    print("placed cells without taps and fill\t" + "\t".join(str(n) for n in placed))


if __name__ == "__main__":
    main()
