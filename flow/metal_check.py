#!/usr/bin/env python3
"""Compares the netlist of a metal-only stage with the resynthesized one on random values, before routing.

Both netlists are dumps of flow/patch_dump.tcl. A register of the new netlist is compared with the register of
the same name in the layout, or with the spare flop that the map gives for it, and both take the same random
state. Every register's data input, every macro input and every output port must agree on every pattern.
Sign-off's equivalence checks prove the result; this check only catches a wrong edit before routing.
"""

import argparse
import glob
import json
import re

import patch_cones


def base_name(name):
    return re.sub(r"\$.*", "", name.replace("\\", ""))


class MappedSimulator(patch_cones.Simulator):
    """A simulator whose registers take the random state of the register that they build in the new netlist."""

    def __init__(self, netlist, functions, stimulus, width, sources):
        super().__init__(netlist, functions, stimulus, width)
        self.sources = sources

    def source(self, key):
        if key[0] == "reg" and key[1] in self.sources:
            key = ("reg", self.sources[key[1]])
        return self.stimulus(key)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--new", required=True, help="dump of the resynthesized netlist")
    parser.add_argument("--layout", required=True, help="dump of the edited layout")
    parser.add_argument("--map", required=True, help="lines of RTL register and spare flop")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    args = parser.parse_args()

    settings = json.load(open(args.settings))
    functions = patch_cones.read_functions(
        [path for pattern in args.liberty for path in sorted(glob.glob(pattern))])
    new = patch_cones.Netlist(args.new)
    layout = patch_cones.Netlist(args.layout)

    registers = {}
    for line in open(args.map):
        if line.strip():
            rtl, spare = line.split()
            registers[rtl] = spare
    new_flops = {base_name(name): name for name, entry in new.insts.items()
                 if patch_cones.kind(entry["master"]) == "flop"}
    pairs = {}
    sources = {}
    for short, name in new_flops.items():
        if short in registers:
            other = registers[short]
            if other not in layout.insts:
                raise SystemExit(f"metal check: spare flop {other} for {short} is not in the layout")
            pairs[name] = other
            sources[other] = name
        elif name not in layout.insts:
            raise SystemExit(f"metal check: register {name} of the new netlist has no flop in the layout")
    missing = sorted(set(registers) - set(new_flops))
    if missing:
        raise SystemExit(f"metal check: mapped registers that the new netlist lacks: {missing}")

    check = settings["verify"]
    stimulus, width = patch_cones.make_stimulus(check["seed"], check["patterns"], check["directed"])
    new_sim = patch_cones.Simulator(new, functions, stimulus, width)
    layout_sim = MappedSimulator(layout, functions, stimulus, width, sources)

    differences = []
    compared = 0
    for name, entry in new.insts.items():
        category = patch_cones.kind(entry["master"])
        if category not in ("flop", "macro"):
            continue
        other = pairs.get(name, name)
        if other not in layout.insts:
            differences.append(f"{name}: missing from the layout")
            continue
        for pin, direction in entry["dirs"].items():
            if direction != "INPUT" or pin in ("CLK", "clk") or entry["pins"][pin] == "-":
                continue
            compared += 1
            if new_sim.value(entry["pins"][pin]) != layout_sim.value(layout.insts[other]["pins"][pin]):
                differences.append(f"{name}/{pin} against {other}/{pin}")
    for name, (direction, net) in new.ports.items():
        if direction == "OUTPUT" and name not in settings["inserted_outputs"]:
            compared += 1
            if new_sim.value(net) != layout_sim.value(layout.ports[name][1]):
                differences.append(name)

    print(f"metal check: {compared} register, macro and output inputs compared on {width} patterns, "
          f"{len(registers)} registers built from spare flops, {len(differences)} differ")
    for line in differences[:20]:
        print(f"  differs: {line}")
    raise SystemExit(1 if differences else 0)


if __name__ == "__main__":
    main()
