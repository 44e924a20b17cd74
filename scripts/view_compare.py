#!/usr/bin/env python3
"""Compares the timing views of two releases port group by port group, from the read-back tables that make
handoff-check writes (view_readback.tsv). Prints the view's figure of each release and the change, largest
change first. Exits 1 when a figure of one table is missing from the other."""

import sys


def read(path):
    rows = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if line.startswith(("#", "corner")) or len(fields) < 9 or fields[5] == "-":
                continue
            rows[(fields[0], fields[1], fields[4])] = float(fields[5])
    return rows


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: view_compare.py OLD_READBACK.tsv NEW_READBACK.tsv")
    old, new = read(sys.argv[1]), read(sys.argv[2])
    if set(old) != set(new) or not old:
        raise SystemExit(f"the tables differ in their figures: {sorted(set(old) ^ set(new))[:5]}")
    print(f"# view figures in ps, {sys.argv[1]} against {sys.argv[2]}")
    print("corner\tgroup\tfigure\told\tnew\tchange")
    for key in sorted(old, key=lambda key: (-abs(new[key] - old[key]), key)):
        print("\t".join(key) + f"\t{old[key]:.2f}\t{new[key]:.2f}\t{new[key] - old[key]:+.2f}")


if __name__ == "__main__":
    main()
