#!/usr/bin/env python3
"""Computes the functional patch of a routed base from a resynthesized netlist.

Both netlists are read from dumps of flow/patch_dump.tcl. Every net of both is simulated on the same random
values of the registers, ports and macro outputs; a net of the new netlist whose values equal those of a base net
is taken to be that net. The new registers, and the registers whose next state differs from the base's, are
then built from the base's nets: each gate of their fan-in cones that the base lacks is copied, and base gates
that only the old cones used are removed. The result is a Tcl file of database edits for flow/patch.tcl, and a
summary. Sign-off's equivalence checks prove the patched layout; the simulation only finds the patch.
"""

import argparse
import collections
import glob
import gzip
import json
import math
import random
import re
import sys

# LIBERTY FUNCTIONS


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_functions(paths):
    """Returns {cell: {output pin: function string}} for every cell with a combinational output."""
    functions = {}
    cell = None
    pin = None
    for path in paths:
        with open_text(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    pin = None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
    return functions


def tokens(text):
    return re.findall(r"[A-Za-z_][\w\[\]]*|[!()*&+|^']|\d", text)


def compile_function(text):
    """Compiles a Liberty function into a Python expression over the dict v and the mask m."""
    items = tokens(text)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        token = take()
        if token == "!":
            result = f"(m ^ {primary()})"
        elif token == "(":
            result = expression()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
        elif token == "1":
            result = "m"
        elif token == "0":
            result = "0"
        else:
            result = f"v[{token!r}]"
        while peek() == "'":
            take()
            result = f"(m ^ {result})"
        return result

    def term():
        result = primary()
        while peek() in ("*", "&") or (peek() not in (None, ")", "+", "|", "^")):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {primary()})"
        return result

    def xor_term():
        result = term()
        while peek() == "^":
            take()
            result = f"({result} ^ {term()})"
        return result

    def expression():
        result = xor_term()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {xor_term()})"
        return result

    code = expression()
    if position != len(items):
        raise ValueError(f"cannot read function {text!r}")
    return eval(f"lambda v, m: {code}")


# NETLISTS


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.insts = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "port":
                    name, direction, net = fields[1:4]
                    self.ports[name] = (direction, net)
                    if net != "-":
                        if direction == "INPUT":
                            self.driver[net] = ("port", name)
                        else:
                            self.loads[net].append(("port", name))
                    continue
                inst, master, pin, direction, net, x, y = fields[1:8]
                entry = self.insts.setdefault(inst, {"master": master, "pins": {}, "dirs": {},
                                                     "loc": (int(x), int(y))})
                entry["pins"][pin] = net
                entry["dirs"][pin] = direction
                if net == "-":
                    continue
                if direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))


def kind(master):
    if master.startswith(("DFF", "SDFH")):
        return "flop"
    if master.startswith("ICG"):
        return "gate"
    if master.startswith("fakeram"):
        return "macro"
    if master.startswith("TIEHI"):
        return "one"
    if master.startswith("TIELO"):
        return "zero"
    return "logic"


# SIMULATION


class Simulator:
    """Values of every net as an integer of width bits, one bit per random pattern."""

    def __init__(self, netlist, functions, stimulus, width):
        self.netlist = netlist
        self.functions = functions
        self.stimulus = stimulus
        self.mask = (1 << width) - 1
        self.values = {}
        self.compiled = {}

    def source(self, key):
        return self.stimulus(key)

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.values[current] = 0
                stack.pop()
                continue
            inst, pin = driver
            if inst == "port":
                self.values[current] = self.source(("port", pin))
                stack.pop()
                continue
            entry = self.netlist.insts[inst]
            category = kind(entry["master"])
            if category == "flop":
                state = self.source(("reg", inst))
                self.values[current] = (self.mask ^ state) if pin == "QN" else state
                stack.pop()
                continue
            if category == "macro":
                self.values[current] = self.source(("macro", inst, pin))
                stack.pop()
                continue
            if category == "gate":
                self.values[current] = self.source(("clock", inst, pin))
                stack.pop()
                continue
            if category in ("one", "zero"):
                self.values[current] = self.mask if category == "one" else 0
                stack.pop()
                continue
            missing = [entry["pins"][name] for name, direction in entry["dirs"].items()
                       if direction == "INPUT" and entry["pins"][name] != "-"
                       and entry["pins"][name] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            key = (entry["master"], pin)
            if key not in self.compiled:
                text = self.functions.get(entry["master"], {}).get(pin)
                if text is None:
                    raise SystemExit(f"no function for {entry['master']}/{pin}")
                self.compiled[key] = compile_function(text)
            inputs = {name: self.values.get(net, 0) for name, net in entry["pins"].items()
                      if entry["dirs"][name] == "INPUT"}
            self.values[current] = self.compiled[key](inputs, self.mask) & self.mask
            stack.pop()
        return self.values[net]


def make_stimulus(seed, chunks, directed):
    """Random values of the sources. A chunk of (count, k) has ones with probability 2^-k for k > 0, 1 - 2^k for
    k < 0 and 1/2 for k = 0, so that wide decodes of mostly zero or mostly one values are reached too. A directed
    chunk holds the registers that its pattern matches at the bits of one value, such as an address that the
    change decodes, with the rest at random."""
    cache = {}
    plan = [(count, k, None, None) for count, k in chunks]
    for entry in directed:
        for value in entry["values"]:
            plan.append((entry["count"], 0, re.compile(entry["registers"]), value))
    width = sum(item[0] for item in plan)

    def stimulus(key):
        if key not in cache:
            generator = random.Random(f"{seed}:{key}")
            name = key[1].replace("\\", "") if key[0] == "reg" else None
            value = 0
            shift = 0
            for count, k, pattern, held in plan:
                match = pattern.fullmatch(name) if pattern and name else None
                if match:
                    word = (1 << count) - 1 if (held >> int(match.group(1))) & 1 else 0
                else:
                    word = generator.getrandbits(count)
                    for _ in range(abs(k) - 1 if k else 0):
                        if k > 0:
                            word &= generator.getrandbits(count)
                        else:
                            word |= generator.getrandbits(count)
                value |= word << shift
                shift += count
            cache[key] = value
        return cache[key]

    return stimulus, width


# CLOCK PATHS


def clock_path(netlist, net):
    """The clock port that a CLK net comes from, and the clock gates on the way, or None."""
    gates = []
    seen = set()
    while net not in seen:
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None:
            return None
        inst, pin = driver
        if inst == "port":
            return pin, tuple(gates)
        entry = netlist.insts[inst]
        master = entry["master"]
        if master.startswith("ICG"):
            gates.append(inst)
            net = entry["pins"]["CLK"]
        elif master.startswith(("BUF", "CKINV", "INV", "HB")):
            net = entry["pins"]["A"]
        else:
            return None
    return None


# PATCH


def verify(args, settings, functions):
    """Compares the next state of every register, every output and every macro input of the patched layout with
    the new netlist, on other random values than those that found the patch. Exits 1 on a difference."""
    new = Netlist(args.new)
    patched = Netlist(args.verify)
    check = settings["verify"]
    stimulus, width = make_stimulus(check["seed"], check["patterns"], check["directed"])
    new_sim = Simulator(new, functions, stimulus, width)
    patched_sim = Simulator(patched, functions, stimulus, width)
    differences = []
    compared = 0
    for name, entry in new.insts.items():
        category = kind(entry["master"])
        if category not in ("flop", "macro"):
            continue
        other = patched.insts.get(name)
        if other is None:
            differences.append(f"{name}: missing from the patched layout")
            continue
        for pin, direction in entry["dirs"].items():
            if direction != "INPUT" or pin in ("CLK", "clk") or entry["pins"][pin] == "-":
                continue
            compared += 1
            if new_sim.value(entry["pins"][pin]) != patched_sim.value(other["pins"][pin]):
                differences.append(f"{name}/{pin}")
    for name, (direction, net) in new.ports.items():
        if direction == "OUTPUT" and name not in settings["inserted_outputs"]:
            compared += 1
            if new_sim.value(net) != patched_sim.value(patched.ports[name][1]):
                differences.append(name)
    print(f"patch check: {compared} register, macro and output inputs compared on {width} patterns, "
          f"{len(differences)} differ")
    if differences:
        print("differ: " + ", ".join(differences[:20]))
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", help="dump of the routed base")
    parser.add_argument("--new", required=True, help="dump of the resynthesized netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--settings", required=True, help="JSON: expected registers, names, cells")
    parser.add_argument("--tcl", help="database edits for the patch stage")
    parser.add_argument("--summary")
    parser.add_argument("--verify", help="dump of the patched layout, to compare with the new netlist")
    args = parser.parse_args()

    settings = json.load(open(args.settings))
    functions = read_functions([path for pattern in args.liberty for path in sorted(glob.glob(pattern))])
    if args.verify:
        verify(args, settings, functions)
        return
    base = Netlist(args.base)
    new = Netlist(args.new)

    chunks = [(count, k) for count, k in settings["patterns"]]
    stimulus, width = make_stimulus(settings["seed"], chunks, settings["directed"])
    base_sim = Simulator(base, functions, stimulus, width)
    new_sim = Simulator(new, functions, stimulus, width)

    def flops(netlist):
        return {name for name, entry in netlist.insts.items() if kind(entry["master"]) == "flop"}

    base_flops = flops(base)
    new_flops = flops(new)
    removed_flops = sorted(base_flops - new_flops)
    if removed_flops:
        raise SystemExit(f"registers of the base that the new netlist lacks: {removed_flops[:10]}")

    # NETS OF THE BASE BY VALUE
    # Nets of the clock tree, the scan chains and the scan enable tree are not candidates.
    excluded = set()
    for name, entry in base.insts.items():
        if kind(entry["master"]) in ("flop", "gate"):
            for pin in ("CLK", "SE"):
                if pin in entry["pins"]:
                    excluded.add(entry["pins"][pin])
    for net in list(excluded):
        walk = [net]
        while walk:
            current = walk.pop()
            driver = base.driver.get(current)
            if driver and driver[0] != "port":
                entry = base.insts[driver[0]]
                if kind(entry["master"]) == "logic" and len([p for p, d in entry["dirs"].items()
                                                             if d == "INPUT"]) == 1:
                    source = next(entry["pins"][p] for p, d in entry["dirs"].items() if d == "INPUT")
                    if source not in excluded:
                        excluded.add(source)
                        walk.append(source)
    by_value = collections.defaultdict(list)
    for net, driver in base.driver.items():
        if net in excluded or driver[0] == "port" and driver[1] in settings["clock_ports"]:
            continue
        if driver[0] != "port" and kind(base.insts[driver[0]]["master"]) in ("gate",):
            continue
        by_value[base_sim.value(net)].append(net)

    # TARGETS
    added = sorted(new_flops - base_flops)
    changed = []
    for name in sorted(new_flops & base_flops):
        new_d = new.insts[name]["pins"]["D"]
        base_d = base.insts[name]["pins"]["D"]
        if new_sim.value(new_d) != base_sim.value(base_d):
            changed.append(name)
    gating = []
    for name in sorted(new_flops & base_flops):
        new_clock = clock_path(new, new.insts[name]["pins"]["CLK"])
        base_clock = clock_path(base, base.insts[name]["pins"]["CLK"])
        if new_clock is None or base_clock is None or new_clock[0] != base_clock[0]:
            gating.append(name)
            continue
        enables = []
        for netlist, simulator, path in ((new, new_sim, new_clock), (base, base_sim, base_clock)):
            value = simulator.mask
            for gate in path[1]:
                value &= simulator.value(netlist.insts[gate]["pins"]["ENA"])
            enables.append(value)
        if enables[0] != enables[1]:
            gating.append(name)
    outputs = [name for name, (direction, net) in new.ports.items()
               if direction == "OUTPUT" and name not in settings["inserted_outputs"]
               and new_sim.value(net) != base_sim.value(base.ports[name][1])]
    macro_inputs = []
    for name, entry in new.insts.items():
        if kind(entry["master"]) != "macro":
            continue
        for pin, direction in entry["dirs"].items():
            if direction == "INPUT" and pin != "clk":
                if new_sim.value(entry["pins"][pin]) != base_sim.value(base.insts[name]["pins"][pin]):
                    macro_inputs.append(f"{name}/{pin}")

    expected = settings["expected"]
    unexpected = [name for name in added + changed
                  if not any(re.fullmatch(p, name.replace("\\", "")) for p in expected)]
    if unexpected or gating or outputs or macro_inputs:
        raise SystemExit("the change reaches beyond the expected registers: "
                         f"registers {unexpected[:10]}, clock gating {gating[:10]}, outputs {outputs[:10]}, "
                         f"macro inputs {macro_inputs[:10]}")

    # PLACES
    def centroid(points):
        points = list(points)
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    anchors = {}
    for name in changed:
        anchors[name] = base.insts[name]["loc"]
    for name in added:
        prefix = name.rsplit(".", 1)[0] + "."
        neighbours = [entry["loc"] for other, entry in base.insts.items()
                      if other.startswith(prefix) and kind(entry["master"]) == "flop"]
        if not neighbours:
            raise SystemExit(f"no base register beside new register {name}")
        anchors[name] = centroid(neighbours)

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    def driver_location(net):
        driver = base.driver[net]
        if driver[0] == "port":
            return None
        return base.insts[driver[0]]["loc"]

    # CONE COPY
    prefix = settings["cell_prefix"]
    created = {}
    created_nets = []
    mapped = {}
    reused = collections.Counter()

    def new_net_name(net):
        clean = re.sub(r"[^\w\[\].]", "_", net)
        return f"{prefix}net{len(created_nets)}_{clean.strip('_')}"

    # A net that a new register reaches can't be in the base, whatever the values say.
    reaches_new = {}

    def reaches(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in reaches_new:
                stack.pop()
                continue
            driver = new.driver.get(current)
            if driver is None or driver[0] == "port":
                reaches_new[current] = False
                stack.pop()
                continue
            entry = new.insts[driver[0]]
            if kind(entry["master"]) != "logic":
                reaches_new[current] = driver[0] in added
                stack.pop()
                continue
            inputs = [entry["pins"][p] for p, d in entry["dirs"].items() if d == "INPUT" and entry["pins"][p] != "-"]
            missing = [item for item in inputs if item not in reaches_new]
            if missing:
                stack.extend(missing)
                continue
            reaches_new[current] = any(reaches_new[item] for item in inputs)
            stack.pop()
        return reaches_new[net]

    def build(net, anchor):
        if net in mapped:
            return mapped[net]
        driver = new.driver.get(net)
        if driver is not None and driver[0] != "port" and driver[0] in added:
            mapped[net] = ("new", f"{prefix}q_{driver[0]}")
            return mapped[net]
        value = new_sim.value(net)
        candidates = None if reaches(net) else by_value.get(value)
        if candidates:
            def rank(candidate):
                place = driver_location(candidate)
                return (1 if place is None else 0, 0 if place is None else distance(place, anchor), candidate)
            choice = min(candidates, key=rank)
            reused[choice] += 1
            mapped[net] = ("base", choice)
            return mapped[net]
        if driver is None or driver[0] == "port":
            raise SystemExit(f"net {net} of the new netlist has no counterpart in the base and no gate")
        inst, _ = driver
        entry = new.insts[inst]
        category = kind(entry["master"])
        if category not in ("logic", "one", "zero"):
            raise SystemExit(f"net {net} is driven by {entry['master']} {inst}, which the base lacks")
        copy = {"master": entry["master"], "name": f"{prefix}{len(created)}", "source": inst, "pins": {},
                "anchor": anchor}
        created[inst] = copy
        for pin, direction in entry["dirs"].items():
            if direction == "OUTPUT":
                name = new_net_name(entry["pins"][pin]) if entry["pins"][pin] != "-" else None
                if name:
                    created_nets.append(name)
                    mapped[entry["pins"][pin]] = ("new", name)
                    copy["pins"][pin] = ("new", name)
        for pin, direction in entry["dirs"].items():
            if direction == "INPUT":
                copy["pins"][pin] = build(entry["pins"][pin], anchor)
        return mapped[net]

    registers = []
    for name in added:
        entry = new.insts[name]
        twin = settings["scan_twins"].get(entry["master"].split("_ASAP7")[0])
        if twin is None:
            raise SystemExit(f"new register {name} is a {entry['master']}, which has no scan twin")
        master = twin + "_ASAP7_75t_" + entry["master"].rsplit("_", 1)[1]
        registers.append({"name": name, "master": master, "q": f"{prefix}q_{name}",
                          "anchor": anchors[name]})
        created_nets.append(f"{prefix}q_{name}")
    rewired = []
    for name in added + changed:
        data = build(new.insts[name]["pins"]["D"], anchors[name])
        rewired.append((name, data))

    # DEAD BASE LOGIC
    # The changed registers leave their old data nets; what drove only those goes, back to the registers.
    loads = {net: set(items) for net, items in base.loads.items()}
    for name in changed:
        net = base.insts[name]["pins"]["D"]
        loads[net].discard((name, "D"))
    used = set()
    for _, (origin, net) in rewired:
        if origin == "base":
            used.add(net)
    for copy in created.values():
        for origin, net in copy["pins"].values():
            if origin == "base":
                used.add(net)
    dead = []
    walk = [base.insts[name]["pins"]["D"] for name in changed]
    while walk:
        net = walk.pop()
        if net in used or loads.get(net) or any(item[0] == "port" for item in base.loads.get(net, [])):
            continue
        driver = base.driver.get(net)
        if driver is None or driver[0] == "port":
            continue
        inst = driver[0]
        entry = base.insts[inst]
        if kind(entry["master"]) != "logic" or inst in dead:
            continue
        outputs = [entry["pins"][p] for p, d in entry["dirs"].items() if d == "OUTPUT" and entry["pins"][p] != "-"]
        if any(loads.get(output) or output in used for output in outputs):
            continue
        dead.append(inst)
        for pin, direction in entry["dirs"].items():
            if direction == "INPUT" and entry["pins"][pin] != "-":
                loads[entry["pins"][pin]].discard((inst, pin))
                walk.append(entry["pins"][pin])

    # CLOCK AND SCAN ENABLE LEAVES
    leaves = collections.defaultdict(list)
    for name, entry in base.insts.items():
        if kind(entry["master"]) != "flop":
            continue
        path = clock_path(base, entry["pins"]["CLK"])
        if path and path[0] == settings["clock"] and not path[1]:
            leaves[entry["pins"]["CLK"]].append(entry["loc"])
    enable_leaves = {}
    for name, entry in base.insts.items():
        if name.startswith(settings["scan_enable_leaf_prefix"]):
            enable_leaves[entry["pins"]["Y"]] = entry["loc"]
    clock_use = collections.Counter()
    enable_use = collections.Counter()
    for register in registers:
        anchor = register["anchor"]
        register["clock"] = min(leaves, key=lambda net: (clock_use[net] >= settings["per_leaf"],
                                                         distance(centroid(leaves[net]), anchor), net))
        clock_use[register["clock"]] += 1
        register["enable"] = min(enable_leaves, key=lambda net: (enable_use[net] >= settings["per_leaf"],
                                                                 distance(enable_leaves[net], anchor), net))
        enable_use[register["enable"]] += 1

    # TCL
    with open(args.tcl, "w") as out:
        out.write("# Generated by flow/patch_cones.py from the base and the resynthesized netlist; do not edit.\n")
        for name in created_nets:
            out.write(f"patch_create_net {{{name}}}\n")
        for register in registers:
            out.write(f"patch_create_register {{{register['name']}}} {register['master']} {{{register['q']}}} "
                      f"{{{register['clock']}}} {{{register['enable']}}} "
                      f"{round(register['anchor'][0])} {round(register['anchor'][1])}\n")
        for copy in created.values():
            pins = " ".join(f"{pin} {{{net}}}" for pin, (origin, net) in sorted(copy["pins"].items()))
            out.write(f"patch_create_cell {copy['name']} {copy['master']} {{{pins}}} "
                      f"{round(copy['anchor'][0])} {round(copy['anchor'][1])}\n")
        for name, (origin, net) in rewired:
            out.write(f"patch_connect {{{name}}} D {{{net}}}\n")
        for inst in dead:
            out.write(f"patch_remove_cell {{{inst}}}\n")

    summary = {
        "registers_added": added,
        "registers_changed": changed,
        "cells_copied": len(created),
        "cells_copied_by_master": dict(collections.Counter(c["master"] for c in created.values())),
        "base_nets_reused": len(reused),
        "base_cells_removed": dead,
        "clock_leaves": dict(clock_use),
        "scan_enable_leaves": dict(enable_use),
        "patterns": width,
    }
    with open(args.summary, "w") as out:
        json.dump(summary, out, indent=1)
        out.write("\n")
    print(f"patch: {len(added)} registers added, {len(changed)} changed, {len(created)} cells copied, "
          f"{len(reused)} base nets reused, {len(dead)} base cells removed ({width} patterns)")


if __name__ == "__main__":
    main()
