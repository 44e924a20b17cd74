#!/usr/bin/env python3
import argparse
import math
import re
import sys

BITS = 8
PARTNER_DISTANCE_UM = 2.0
REVISION = "u_regfile.u_revision"
TIE_KINDS = {"high": ("TIEHI", 1), "low": ("TIELO", 0)}
SWAPPED = ("E", "W", "FE", "FW")


class CheckError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


# LIBRARY
def read_lef(paths):
    masters = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as source:
            for line in source:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS":
                    macro = None
                elif words[0] == "MACRO" and len(words) == 2:
                    macro = {"size": None, "pins": {}}
                    masters[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = None
                elif words[0] == "DIRECTION" and pin is not None:
                    macro["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    if not masters:
        raise CheckError("no MACRO in " + " ".join(paths))
    return masters


# LAYOUT
def read_def(path):
    units = None
    components = {}
    ports = {}
    nets = {}
    section = None
    statement = []
    net = None
    listing = False
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue

            if section == "NETS":
                # Only the connections ahead of the first option are read, and the wiring after them is skipped.
                if words[0] == "-":
                    net = nets.setdefault(words[1], [])
                    words = words[2:]
                    listing = True
                if not listing:
                    continue
                for index, word in enumerate(words):
                    if word.startswith("+") or word == ";":
                        listing = False
                        words = words[:index]
                        break
                if len(words) % 4 or any(words[i] != "(" or words[i + 3] != ")" for i in range(0, len(words), 4)):
                    raise CheckError(f"cannot read the connections '{' '.join(words)[:100]}' in {path}")
                for index in range(0, len(words), 4):
                    net.append((words[index + 1], words[index + 2]))
                continue

            statement.extend(words)
            if statement[-1] != ";":
                continue
            if statement[0] != "-":
                raise CheckError(f"cannot read '{' '.join(statement)[:100]}' in {section} of {path}")
            if section == "COMPONENTS":
                place = None
                for index, word in enumerate(statement):
                    if word in ("PLACED", "FIXED") and statement[index + 1] == "(":
                        place = (int(statement[index + 2]), int(statement[index + 3]), statement[index + 5])
                components[statement[1]] = (statement[2], place)
            elif section == "PINS" and "DIRECTION" in statement:
                ports[statement[1]] = statement[statement.index("DIRECTION") + 1]
            statement = []
    if units is None or not components or not nets:
        raise CheckError(f"{path} has no units, components or nets")
    return units, components, ports, nets


class Layout:
    def __init__(self, def_path, lef_paths):
        self.masters = read_lef(lef_paths)
        self.units, self.components, self.ports, self.nets = read_def(def_path)
        self.pin_nets = {}
        for name, connections in self.nets.items():
            for connection in connections:
                self.pin_nets.setdefault(connection, []).append(name)
        self.by_name = {unescape(name): name for name in self.components}

    def master(self, instance):
        name = self.components[instance][0]
        if name not in self.masters:
            raise CheckError(f"no LEF view of {name}, the master of {unescape(instance)}")
        return name

    def is_driver(self, connection):
        instance, pin = connection
        if instance == "PIN":
            return self.ports.get(pin) == "INPUT"
        pins = self.masters[self.master(instance)]["pins"]
        if pin not in pins:
            raise CheckError(f"{unescape(instance)}/{pin} is no pin of {self.master(instance)}")
        return pins[pin] in ("OUTPUT", "INOUT")

    def net_of(self, instance, pin):
        names = self.pin_nets.get((instance, pin), [])
        if len(names) > 1:
            raise CheckError(f"{unescape(instance)}/{pin} is on {len(names)} nets")
        return names[0] if names else None

    def drivers(self, net):
        return [connection for connection in self.nets[net] if self.is_driver(connection)]

    def centre(self, instance):
        place = self.components[instance][1]
        if place is None:
            raise CheckError(f"{unescape(instance)} is not placed")
        width, height = self.masters[self.master(instance)]["size"]
        if place[2] in SWAPPED:
            width, height = height, width
        return place[0] / self.units + width / 2, place[1] / self.units + height / 2

    def output_pin(self, instance):
        pins = [pin for pin, direction in self.masters[self.master(instance)]["pins"].items() if direction == "OUTPUT"]
        if len(pins) != 1:
            raise CheckError(f"{unescape(instance)} ({self.master(instance)}) has {len(pins)} outputs")
        return pins[0]


def show(connection):
    instance, pin = connection
    return f"port {pin}" if instance == "PIN" else f"{unescape(instance)}/{pin}"


# ONE BIT
def check_bit(layout, bit, expected):
    faults = []
    pattern = re.compile(rf"u_regfile\.rsp_read_data\[{bit}\](\$\w*)?")
    registers = [name for plain, name in layout.by_name.items() if pattern.fullmatch(plain)]
    if len(registers) != 1:
        return None, [f"{len(registers)} response registers match u_regfile.rsp_read_data[{bit}]"]
    register = registers[0]

    # LEG
    leg = layout.by_name.get(f"{REVISION}.leg{bit}")
    if leg is None:
        faults.append(f"no read leg {REVISION}.leg{bit}")
    elif not layout.master(leg).startswith("AO22"):
        faults.append(f"the leg is a {layout.master(leg)}, not an AO22")
    data_net = layout.net_of(register, "D")
    if data_net is None:
        return None, faults + [f"{unescape(register)}/D is on no net"]
    data_drivers = layout.drivers(data_net)
    if leg is None or data_drivers != [(leg, "Y")]:
        found = ", ".join(show(driver) for driver in data_drivers) or "nothing"
        faults.append(f"{unescape(register)}/D (net {unescape(data_net)}) is driven by {found}, not by the leg")
    if leg is None:
        return None, faults
    for pin in ("A1", "A2", "B2"):
        net = layout.net_of(leg, pin)
        if net is None or len(layout.drivers(net)) != 1:
            faults.append(f"leg input {pin} is on {'no net' if net is None else 'a net without exactly one driver'}")

    # TIE NET
    tie_net = layout.net_of(leg, "B1")
    if tie_net is None:
        return None, faults + ["leg input B1 is on no net"]
    connections = layout.nets[tie_net]
    drivers = layout.drivers(tie_net)
    others = [connection for connection in connections if connection not in drivers and connection != (leg, "B1")]
    if len(drivers) != 1:
        found = ", ".join(show(driver) for driver in drivers) or "nothing"
        return None, faults + [f"tie net {unescape(tie_net)} is driven by {found}"]
    tie = drivers[0][0]
    if others:
        faults.append(f"tie net {unescape(tie_net)} also reaches {', '.join(show(other) for other in others)}")
    own = {f"{REVISION}.bit{bit}_{kind}": kind for kind in TIE_KINDS}
    kind = own.get(unescape(tie))
    if kind is None:
        fault = f"tie net {unescape(tie_net)} is driven by {show(drivers[0])}, not by a tie cell of this bit"
        return None, faults + [fault]
    prefix, value = TIE_KINDS[kind]
    if not layout.master(tie).startswith(prefix):
        faults.append(f"{unescape(tie)} is a {layout.master(tie)}, not a {prefix} cell")

    # PARTNER
    partner_kind = "low" if kind == "high" else "high"
    partner = layout.by_name.get(f"{REVISION}.bit{bit}_{partner_kind}")
    if partner is None:
        return None, faults + [f"no partner {REVISION}.bit{bit}_{partner_kind}"]
    if not layout.master(partner).startswith(TIE_KINDS[partner_kind][0]):
        faults.append(f"{unescape(partner)} is a {layout.master(partner)}, not a {TIE_KINDS[partner_kind][0]} cell")
    (x1, y1), (x2, y2) = layout.centre(tie), layout.centre(partner)
    distance = math.hypot(x1 - x2, y1 - y2)
    if distance > PARTNER_DISTANCE_UM:
        faults.append(f"the partner is {distance:.3f} um from the tie cell, over {PARTNER_DISTANCE_UM} um")
    partner_pin = layout.output_pin(partner)
    partner_net = layout.net_of(partner, partner_pin)
    if partner_net is not None:
        loads = [connection for connection in layout.nets[partner_net] if connection != (partner, partner_pin)]
        if loads:
            reached = ", ".join(show(load) for load in loads)
            faults.append(f"partner output {unescape(partner)}/{partner_pin} reaches {reached}")

    if value != expected:
        faults.append(f"reads {value}, the revision has {expected}")
    row = {"tie": tie, "net": tie_net, "value": value, "partner": partner, "distance": distance}
    return row, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--revision", required=True, help="expected value, for example 0x03")
    arguments = parser.parse_args()

    try:
        revision = int(arguments.revision, 0)
    except ValueError:
        revision = -1
    if not 0 <= revision < 1 << BITS:
        print(f"CHECK FAIL revision: {arguments.revision} is not an {BITS}-bit value")
        return 1

    try:
        layout = Layout(arguments.def_path, arguments.lef)
        results = [check_bit(layout, bit, revision >> bit & 1) for bit in range(BITS)]
    except (OSError, CheckError) as error:
        print(f"CHECK FAIL revision: {error}")
        return 1
    print(f"read {arguments.def_path}")

    # SHARING
    # Each bit must own its tie cell and tie net.
    for field in ("tie", "net"):
        owners = {}
        for bit, (row, _) in enumerate(results):
            if row is not None:
                owners.setdefault(row[field], []).append(bit)
        for name, bits in owners.items():
            if len(bits) > 1:
                for bit in bits:
                    results[bit][1].append(f"shares {field} {unescape(name)} with bits {', '.join(map(str, bits))}")

    # TABLE
    print(f"{'bit':>3} {'tie cell':<32} {'value':>5} {'partner':<32} {'distance_um':>11}")
    value = 0
    for bit, (row, _) in enumerate(results):
        if row is None:
            print(f"{bit:>3} {'-':<32} {'-':>5} {'-':<32} {'-':>11}")
            continue
        value |= row["value"] << bit
        print(f"{bit:>3} {unescape(row['tie']):<32} {row['value']:>5} {unescape(row['partner']):<32} "
              f"{row['distance']:>11.3f}")
    complete = all(row is not None for row, _ in results)
    print(f"FIGURE revision_read {f'0x{value:02x}' if complete else 'incomplete'}")
    print(f"FIGURE revision_expected 0x{revision:02x}")
    if complete:
        print(f"FIGURE partner_distance_max_um {max(row['distance'] for row, _ in results):.3f}")

    failed = [(bit, faults) for bit, (_, faults) in enumerate(results) if faults]
    for bit, faults in failed:
        for fault in faults:
            print(f"fault bit {bit}: {fault}")
    if failed:
        bits = ", ".join(str(bit) for bit, _ in failed)
        print(f"CHECK FAIL revision: {'bits ' + bits + ' are' if len(failed) > 1 else 'bit ' + bits + ' is'} wrong")
        return 1
    print(f"CHECK PASS revision: the eight legs read 0x{value:02x} from their own tie cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
