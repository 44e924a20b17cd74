#!/usr/bin/env python3
"""Places the spare clusters of the spare stage: a grid over the core, less the points that fall on a macro, and
then one more cluster at a time on the worst-served site until every site is within the planning bounds."""

import argparse
import json
import math

import numpy


def sites(rows, blocked):
    """Centre of every standard-cell site, in um, with the sites under a macro or its halo left out."""
    xs = []
    ys = []
    for row in rows:
        x = row["x"] + row["step"] * (numpy.arange(row["count"]) + 0.5)
        y = numpy.full(row["count"], row["y"] + row["height"] / 2)
        keep = numpy.ones(row["count"], dtype=bool)
        for box in blocked:
            keep &= ~((x > box[0]) & (x < box[2]) & (y > box[1]) & (y < box[3]))
        xs.append(x[keep])
        ys.append(y[keep])
    return numpy.concatenate(xs), numpy.concatenate(ys)


def distances(site_x, site_y, centres):
    """Nearest centre of each site, Euclidean and Manhattan."""
    euclidean = numpy.full(site_x.shape, numpy.inf)
    manhattan = numpy.full(site_x.shape, numpy.inf)
    for cx, cy in centres:
        dx = numpy.abs(site_x - cx)
        dy = numpy.abs(site_y - cy)
        euclidean = numpy.minimum(euclidean, numpy.hypot(dx, dy))
        manhattan = numpy.minimum(manhattan, dx + dy)
    return euclidean, manhattan


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="rows, core and macro boxes, in um, from the stage")
    parser.add_argument("--pitch", type=float, required=True, help="largest grid pitch, um")
    parser.add_argument("--euclidean", type=float, required=True, help="planning bound in a straight line, um")
    parser.add_argument("--manhattan", type=float, required=True, help="planning bound in wire, um")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    floorplan = json.load(open(args.floorplan))
    core = floorplan["core"]
    blocked = floorplan["blocked"]
    site_x, site_y = sites(floorplan["rows"], blocked)

    # GRID
    # The pitch divides the core evenly, so that the outer points stand half a pitch in from its edges.
    width = core[2] - core[0]
    height = core[3] - core[1]
    columns = math.ceil(width / args.pitch)
    rows = math.ceil(height / args.pitch)
    pitch_x = width / columns
    pitch_y = height / rows
    centres = []
    dropped = 0
    for row in range(rows):
        for column in range(columns):
            x = core[0] + pitch_x * (column + 0.5)
            y = core[1] + pitch_y * (row + 0.5)
            if any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in blocked):
                dropped += 1
                continue
            centres.append((x, y))
    grid = len(centres)

    # FILL
    # Where the macros' edges leave a corner outside the bounds, its worst site takes a cluster of its own.
    added = 0
    while True:
        euclidean, manhattan = distances(site_x, site_y, centres)
        excess = numpy.maximum(euclidean / args.euclidean, manhattan / args.manhattan)
        worst = int(numpy.argmax(excess))
        if excess[worst] <= 1.0:
            break
        centres.append((float(site_x[worst]), float(site_y[worst])))
        added += 1

    result = {
        "pitch_um": [round(pitch_x, 3), round(pitch_y, 3)],
        "grid": [columns, rows],
        "grid_points_on_macros": dropped,
        "grid_clusters": grid,
        "added_clusters": added,
        "sites": int(site_x.size),
        "worst_euclidean_um": round(float(euclidean.max()), 3),
        "worst_manhattan_um": round(float(manhattan.max()), 3),
        "centres_um": [[round(x, 3), round(y, 3)] for x, y in centres],
    }
    json.dump(result, open(args.output, "w"), indent=1)
    print(f"spare grid: {columns} x {rows} at {pitch_x:.2f} x {pitch_y:.2f} um, {dropped} points on macros, "
          f"{grid} clusters on the grid and {added} added, worst planned site {result['worst_euclidean_um']} um "
          f"straight and {result['worst_manhattan_um']} um of wire from a cluster centre")


if __name__ == "__main__":
    main()
