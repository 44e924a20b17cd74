#!/usr/bin/env python3
import argparse
import json
import re
import sys
import tomllib


def plain(name):
    return name.replace("\\", "")


# Only * is a wildcard, since names hold brackets.
def matcher(pattern):
    return re.compile(".*".join(re.escape(part) for part in plain(pattern).split("*")))


def duplicates(entries):
    seen = set()
    repeated = []
    for entry in entries:
        if plain(entry) in seen:
            repeated.append(entry)
        seen.add(plain(entry))
    return repeated


def compare_patch(entries, summary):
    faults = []
    removed = summary.get("base_cells_removed")
    added = summary.get("registers_added")
    if not isinstance(removed, list) or not isinstance(added, list):
        return ["the summary has no base_cells_removed or registers_added list"], {}
    names = {plain(entry) for entry in entries if "*" not in entry}
    patterns = [entry for entry in entries if "*" in entry]
    for cell in removed:
        if plain(cell) not in names:
            faults.append(f"removed base cell {plain(cell)} is not under except")
    for register in added:
        matched = any(matcher(pattern).fullmatch(plain(register)) for pattern in patterns)
        if plain(register) not in names and not matched:
            faults.append(f"added register {plain(register)} is not under except")
    known = {plain(cell) for cell in removed} | {plain(register) for register in added}
    for name in sorted(names - known):
        faults.append(f"except entry {name} is no cell that the stage removed or added")
    for pattern in patterns:
        if not any(matcher(pattern).fullmatch(plain(register)) for register in added):
            faults.append(f"except pattern {pattern} matches no added register")
    return faults, {"stage_cells_removed": len(removed), "stage_registers_added": len(added)}


def compare_spare(entries, summary):
    listed = summary.get("frozen_except")
    if not isinstance(listed, list) or not all(isinstance(entry, str) for entry in listed):
        return ["the summary has no frozen_except list of strings"], {}
    faults = [f"the summary lists {entry} twice" for entry in duplicates(listed)]
    mine = {plain(entry) for entry in entries}
    theirs = {plain(entry) for entry in listed}
    for entry in sorted(theirs - mine):
        faults.append(f"stage entry {entry} is not under except")
    for entry in sorted(mine - theirs):
        faults.append(f"except entry {entry} is not in the stage's frozen_except")

    # Where the summary also names what the stage changed in the clock tree (new sinks, gates and buffers), each
    # must fall under an except entry. Cells that sign-off's frozen check does not count as changes need none.
    added = summary.get("clock_tree_changes", [])
    patterns = [matcher(entry) for entry in entries]
    for cell in added:
        if not any(pattern.fullmatch(plain(cell)) for pattern in patterns):
            faults.append(f"added cell {plain(cell)} is not under except")
    return faults, {"stage_entries": len(listed), "stage_clock_tree_changes": len(added)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config", help="sign-off configuration with a [frozen] table")
    parser.add_argument("summary", help="the stage's JSON summary")
    parser.add_argument("--kind", choices=("patch", "spare"), help="summary form, found from its keys if not given")
    arguments = parser.parse_args()

    def fail(message):
        print(f"CHECK FAIL frozen_except: {message}")
        return 1

    try:
        with open(arguments.config, "rb") as source:
            config = tomllib.load(source)
        with open(arguments.summary) as source:
            summary = json.load(source)
    except (OSError, ValueError) as error:
        return fail(error)
    # A stage that adds and changes no cell, such as a metal-only one, needs no except list at all.
    if not isinstance(config.get("frozen"), dict):
        return fail(f"{arguments.config} has no [frozen] table")
    entries = config["frozen"].get("except", [])
    if not isinstance(entries, list) or not all(isinstance(entry, str) for entry in entries):
        return fail(f"{arguments.config} has no [frozen] except list of strings")
    if not isinstance(summary, dict):
        return fail(f"{arguments.summary} is not a JSON object")

    kind = arguments.kind
    if kind is None:
        kind = "spare" if "frozen_except" in summary else "patch" if "base_cells_removed" in summary else None
    if kind is None:
        return fail(f"{arguments.summary} has neither frozen_except nor base_cells_removed")
    faults, figures = (compare_patch if kind == "patch" else compare_spare)(entries, summary)
    faults = [f"{arguments.config} lists {entry} twice" for entry in duplicates(entries)] + faults

    figures = {"except_names": sum("*" not in entry for entry in entries),
               "except_patterns": sum("*" in entry for entry in entries), **figures}
    for name, value in figures.items():
        print(f"FIGURE {name} {value}")
    for fault in faults:
        print(f"fault {fault}")
    if faults:
        more = f", and {len(faults) - 1} more" if len(faults) > 1 else ""
        return fail(f"{arguments.config} and the {kind} summary {arguments.summary} disagree: {faults[0]}{more}")
    print(f"CHECK PASS frozen_except: the {len(entries)} except entries of {arguments.config} are the ones "
          f"{arguments.summary} reports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
