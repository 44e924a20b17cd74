#!/usr/bin/env python3
import argparse
import json
import re
import sys

import numpy

EUCLIDEAN_LIMIT_UM = 20.0
MANHATTAN_LIMIT_UM = 25.0
COUNT_LIMIT_PCT = 2.0
AREA_LIMIT_PCT = 2.0

# Coverage kinds by master, in report order. Ties are spares but no coverage kind.
KINDS = [("flop", "SDFH"), ("clock gate", "ICG"), ("nand2", "NAND2"), ("nor2", "NOR2"), ("aoi22", "AOI22"),
         ("oai22", "OAI22"), ("xor2", "XOR2"), ("inv", "INV"), ("buf", "BUF")]
NAMED_MASTERS = {"flop0": "SDFH", "flop1": "SDFH", "icg": "ICG", "nand2": "NAND2", "nor2": "NOR2", "aoi22": "AOI22",
                 "oai22": "OAI22", "xor2": "XOR2", "inv0": "INV", "inv1": "INV", "buf": "BUF", "tielo": "TIELO",
                 "tiehi": "TIEHI"}
CLUSTER_CELL = re.compile(r"spare_c(\d\d)_(" + "|".join(NAMED_MASTERS) + ")")
HOLD_CELL = re.compile(r"spare_hold_\d+")
# A cluster that no free clock leaf reaches has a clock buffer of its own, which is no spare kind.
CLOCK_CELL = re.compile(r"spare_c\d\d_clock")
NOT_PLACED_CELLS = ("SPACER", "WELLTAP", "ANTENNACELL")
SWAPPED = ("E", "W", "FE", "FW")
CHUNK = 2048


class CheckError(Exception):
    pass


# LIBRARY
def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as source:
            for line in source:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if name is None and words[0] == "PROPERTYDEFINITIONS":
                    name = words[0]
                    current = None
                elif name is None and words[0] in ("MACRO", "SITE") and len(words) > 1:
                    name = words[1]
                    current = {"class": None, "size": None}
                    (masters if words[0] == "MACRO" else sites)[name] = current
                    pin = None
                elif name is None:
                    continue
                elif words[0] == "END" and words[1:] == [name]:
                    name = None
                elif current is None:
                    continue
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif pin is None and words[0] == "CLASS" and current["class"] is None:
                    current["class"] = tuple(words[1:3])
                elif pin is None and words[0] == "SIZE":
                    current["size"] = (float(words[1]), float(words[3]))
    if not masters:
        raise CheckError("no MACRO in " + " ".join(paths))
    return masters, sites


# LAYOUT
# Rows and components come ahead of the nets, so reading stops at the end of the components.
def read_def(path):
    units = None
    rows = []
    components = {}
    section = None
    statement = []
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "ROW":
                    statement = words
                    if statement[-1] != ";" or len(statement) < 13 or statement[6:11:2] != ["DO", "BY", "STEP"]:
                        raise CheckError(f"cannot read '{line.strip()}' in {path}")
                    rows.append((statement[2], int(statement[3]), int(statement[4]), statement[5],
                                 int(statement[7]), int(statement[9]), int(statement[11]), int(statement[12])))
                    statement = []
                elif words[0] == "COMPONENTS":
                    section = "COMPONENTS"
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if statement[0] != "-":
                raise CheckError(f"cannot read '{' '.join(statement)[:100]}' in the components of {path}")
            place = None
            for index, word in enumerate(statement):
                if word in ("PLACED", "FIXED") and statement[index + 1] == "(":
                    place = (int(statement[index + 2]), int(statement[index + 3]), statement[index + 5])
            components[statement[1]] = (statement[2], place)
            statement = []
        else:
            raise CheckError(f"{path} ends inside its components")
    if units is None or not rows or not components:
        raise CheckError(f"{path} has no units, rows or components")
    return units, rows, components


def site_centres(rows, sites, units):
    xs = []
    ys = []
    for site, x, y, orient, across, up, step_x, step_y in rows:
        if site not in sites or sites[site]["size"] is None:
            raise CheckError(f"no LEF size for site {site}")
        width, height = sites[site]["size"]
        if orient in SWAPPED:
            width, height = height, width
        column = numpy.arange(across, dtype=numpy.float64)
        line = numpy.arange(up, dtype=numpy.float64)
        grid_x, grid_y = numpy.meshgrid(x + column * step_x, y + line * step_y)
        xs.append(grid_x.ravel() / units + width / 2)
        ys.append(grid_y.ravel() / units + height / 2)
    return numpy.concatenate(xs), numpy.concatenate(ys)


def nearest(site_x, site_y, spare_x, spare_y):
    euclidean = numpy.empty(site_x.size)
    manhattan = numpy.empty(site_x.size)
    for start in range(0, site_x.size, CHUNK):
        dx = numpy.abs(site_x[start:start + CHUNK, None] - spare_x[None, :])
        dy = numpy.abs(site_y[start:start + CHUNK, None] - spare_y[None, :])
        manhattan[start:start + CHUNK] = (dx + dy).min(axis=1)
        dx *= dx
        dy *= dy
        dx += dy
        euclidean[start:start + CHUNK] = dx.min(axis=1)
    return numpy.sqrt(euclidean), manhattan


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell and macro views")
    parser.add_argument("--used", help="summary of a later stage whose spares_used are no longer free")
    parser.add_argument("--report-bounds", action="store_true",
                        help="report the sites outside the distance bounds instead of failing on them")
    arguments = parser.parse_args()

    def fail(message):
        print(f"CHECK FAIL spare_coverage: {message}")
        return 1

    try:
        masters, sites = read_lef(arguments.lef)
        units, rows, components = read_def(arguments.def_path)
        site_x, site_y = site_centres(rows, sites, units)
    except (OSError, CheckError) as error:
        return fail(error)
    print(f"read {arguments.def_path}: {len(rows)} rows, {site_x.size} sites, {len(components)} components")
    used = set()
    if arguments.used:
        try:
            with open(arguments.used) as source:
                listed = json.load(source).get("spares_used")
        except (OSError, ValueError, AttributeError) as error:
            return fail(f"cannot read the spares used from {arguments.used}: {error}")
        if not isinstance(listed, list) or not all(isinstance(name, str) for name in listed):
            return fail(f"{arguments.used} has no spares_used list of names")
        used = set(listed)
        unknown = sorted(name for name in used if name not in components)
        if unknown:
            return fail(f"{arguments.used} names spares that the layout lacks: {', '.join(unknown[:5])}")

    # CELLS
    # Placed cells and their area are those of the utilization check: macros, taps, fill and decaps are left out.
    placed = 0
    cell_area = 0.0
    spares = []
    faults = []
    notes = []
    clusters = {}
    for name, (master, place) in components.items():
        view = masters.get(master)
        if view is None or view["class"] is None or view["size"] is None:
            return fail(f"no LEF class or size for {master}, the master of {name}")
        if view["class"][0] == "BLOCK" or view["class"][-1] in NOT_PLACED_CELLS:
            continue
        if view["class"][0] != "CORE":
            return fail(f"{name} is a {' '.join(view['class'])} cell, which the check does not sort")
        area = view["size"][0] * view["size"][1]
        placed += 1
        cell_area += area
        if not name.startswith("spare_"):
            continue
        cluster = CLUSTER_CELL.fullmatch(name)
        if cluster is None and not HOLD_CELL.fullmatch(name) and not CLOCK_CELL.fullmatch(name):
            faults.append(f"{name} is not a spare cell, hold cell or cluster clock buffer name")
            continue
        if place is None:
            faults.append(f"{name} is not placed")
            continue
        width, height = view["size"]
        if place[2] in SWAPPED:
            width, height = height, width
        centre = (place[0] / units + width / 2, place[1] / units + height / 2)
        kind = None
        if cluster is not None:
            clusters.setdefault(cluster.group(1), set()).add(cluster.group(2))
            kind = next((label for label, prefix in KINDS if master.startswith(prefix)), None)
            if not master.startswith(NAMED_MASTERS[cluster.group(2)]):
                notes.append(f"{name} is a {master}, counted as {kind or 'no coverage kind'}")
        spares.append((name, kind, centre, area))
    for index, kinds in sorted(clusters.items()):
        if len(kinds) != len(NAMED_MASTERS):
            notes.append(f"cluster {index} lacks {', '.join(sorted(set(NAMED_MASTERS) - kinds))}")

    # COVERAGE
    # Measured over the free spares. Where a later stage used some, the figures of all spares, those of the base
    # revision, stand beside them.
    def coverage(members):
        spare_x = numpy.array([centre[0] for centre in members])
        spare_y = numpy.array([centre[1] for centre in members])
        return nearest(site_x, site_y, spare_x, spare_y)

    print(f"{'kind':<11} {'spares':>6} {'used':>4} {'euclidean_um':>12} {'at_x_um':>8} {'at_y_um':>8} "
          f"{'manhattan_um':>12} {'at_x_um':>8} {'at_y_um':>8}" + (f" {'base_euclidean_um':>17} {'base_manhattan_um':>17}"
                                                                  if used else ""))
    worst = {"euclidean": 0.0, "manhattan": 0.0}
    outside = []
    for label, _ in KINDS:
        everyone = [(name, centre) for name, kind, centre, _ in spares if kind == label]
        members = [centre for name, centre in everyone if name not in used]
        taken = len(everyone) - len(members)
        if not members:
            print(f"{label:<11} {0:>6} {taken:>4} {'-':>12} {'-':>8} {'-':>8} {'-':>12} {'-':>8} {'-':>8}")
            faults.append(f"no free spare {label}")
            continue
        euclidean, manhattan = coverage(members)
        far_euclidean = int(euclidean.argmax())
        far_manhattan = int(manhattan.argmax())
        base = ""
        if used:
            base_euclidean, base_manhattan = coverage([centre for _, centre in everyone])
            base = f" {base_euclidean.max():>17.3f} {base_manhattan.max():>17.3f}"
        print(f"{label:<11} {len(members):>6} {taken:>4} {euclidean[far_euclidean]:>12.3f} {site_x[far_euclidean]:>8.3f} "
              f"{site_y[far_euclidean]:>8.3f} {manhattan[far_manhattan]:>12.3f} {site_x[far_manhattan]:>8.3f} "
              f"{site_y[far_manhattan]:>8.3f}" + base)
        for measure, distances, far, limit in (("euclidean", euclidean, far_euclidean, EUCLIDEAN_LIMIT_UM),
                                              ("manhattan", manhattan, far_manhattan, MANHATTAN_LIMIT_UM)):
            worst[measure] = max(worst[measure], float(distances[far]))
            if distances[far] > limit:
                over = int((distances > limit).sum())
                message = (f"{label}: {over} sites are over {limit:g} um {measure}, the worst "
                           f"{distances[far]:.3f} um at ({site_x[far]:.3f}, {site_y[far]:.3f})")
                (outside if arguments.report_bounds else faults).append(message)

    # SHARE
    # Ties, hold cells and cluster clock buffers count as spare cells.
    spare_count = len(spares)
    spare_area = sum(area for _, _, _, area in spares)
    count_pct = 100.0 * spare_count / placed if placed else 100.0
    area_pct = 100.0 * spare_area / cell_area if cell_area else 100.0
    holds = sum(1 for name, _, _, _ in spares if HOLD_CELL.fullmatch(name))
    ties = sum(1 for name, _, _, _ in spares if name.endswith(("_tielo", "_tiehi")))
    clock_buffers = sum(1 for name, _, _, _ in spares if CLOCK_CELL.fullmatch(name))
    for name, value in (("sites", site_x.size), ("spare_clusters", len(clusters)), ("spare_cells", spare_count),
                        ("spare_tie_cells", ties), ("spare_hold_cells", holds),
                        ("spare_clock_buffers", clock_buffers), ("placed_cells", placed),
                        ("spare_cell_share_pct", f"{count_pct:.3f}"), ("spare_area_um2", f"{spare_area:.3f}"),
                        ("cell_area_um2", f"{cell_area:.3f}"), ("spare_area_share_pct", f"{area_pct:.3f}"),
                        ("worst_euclidean_um", f"{worst['euclidean']:.3f}"),
                        ("worst_manhattan_um", f"{worst['manhattan']:.3f}"), ("spares_used", len(used)),
                        ("kinds_outside_bounds", len(outside))):
        print(f"FIGURE {name} {value}")
    if count_pct > COUNT_LIMIT_PCT:
        faults.append(f"spare cells are {count_pct:.3f}% of the placed cells, over {COUNT_LIMIT_PCT:g}%")
    if area_pct > AREA_LIMIT_PCT:
        faults.append(f"spare cells are {area_pct:.3f}% of the cell area, over {AREA_LIMIT_PCT:g}%")

    for note in notes:
        print(f"note {note}")
    for line in outside:
        print(f"outside {line}")
    for fault in faults:
        print(f"fault {fault}")
    if faults:
        return fail(faults[0] + (f", and {len(faults) - 1} more" if len(faults) > 1 else ""))
    if arguments.report_bounds:
        print(f"CHECK PASS spare_coverage: the distance bounds are reported, not held; every site within "
              f"{worst['euclidean']:.3f} um euclidean and {worst['manhattan']:.3f} um manhattan of a free spare of "
              f"each kind, {len(outside)} kinds with sites outside the bounds, {len(used)} spares used, "
              f"{count_pct:.2f}% of cells, {area_pct:.2f}% of area")
        return 0
    print(f"CHECK PASS spare_coverage: every site within {worst['euclidean']:.3f} um euclidean and "
          f"{worst['manhattan']:.3f} um manhattan of each kind, {count_pct:.2f}% of cells, {area_pct:.2f}% of area")
    return 0


if __name__ == "__main__":
    sys.exit(main())
