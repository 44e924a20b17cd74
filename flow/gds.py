#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db

DRAWN, PIN = 0, 251


def main():
    parser = argparse.ArgumentParser(description="Streams a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--top", required=True, help="top cell name")
    parser.add_argument("--tech", required=True, help="KLayout technology file with the platform's layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts")
    parser.add_argument("--empty", default="", help="pattern of masters that have no layout, such as the SRAM macros")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # DEF WITH EMPTY MASTERS
    # Every master comes in as an empty cell, so that the layouts read next fill them. LEF paths are given whole,
    # since the technology file would look for them beside the DEF.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.paths_relative_to_cwd = True
    config.macro_resolution_mode = 2
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(args.def_file, options)
    if not layout.has_cell(args.top):
        sys.exit(f"gds: {args.def_file} holds no cell {args.top}")
    top = layout.cell(args.top)

    # CELL LAYOUTS
    for path in args.gds:
        layout.read(path)
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    empty_allowed = re.compile(args.empty) if args.empty else None
    missing = []
    kept_empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty():
            if empty_allowed and empty_allowed.fullmatch(cell.name):
                kept_empty.append(cell.name)
            else:
                missing.append(cell.name)
    if missing:
        sys.exit(f"gds: no layout for {len(missing)} masters: {' '.join(sorted(missing))}")

    # PINS
    # The DEF's port shapes come in on the pin datatype alone. They are copied to drawn metal, so that the
    # wires that a parent brings to them meet metal in the block too.
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == PIN and not top.shapes(index).is_empty():
            top.shapes(layout.layer(info.layer, DRAWN)).insert(top.shapes(index))
            copied += top.shapes(index).size()

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(args.output, save)
    print(f"gds: {args.output}, {len(list(top.each_inst()))} instances, {copied} pin shapes on drawn metal, "
          f"no layout by intent: {' '.join(sorted(kept_empty)) or 'none'}")


if __name__ == "__main__":
    main()
