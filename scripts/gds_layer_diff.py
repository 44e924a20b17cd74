#!/usr/bin/env python3
"""Lists the GDS layers on which two layouts of one block differ.

Cells other than the top are compared by name, shape for shape. The top cell's placements of cells and macros
are compared by cell and transformation. Its wiring, its own shapes and its vias (cells named VIA_*), is
compared layer by layer with an XOR. Prints one line per layer and datatype, with the names of the kit's layer
properties file where given, and exits 1 when either file has not exactly one top cell.
"""

import argparse
import re
import sys

import klayout.db as db


def layer_names(path):
    names = {}
    if path:
        for layer, datatype, name in re.findall(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\w+ \w+)</name>", open(path).read()):
            names[(int(layer), int(datatype))] = name
    return names


def is_via(name):
    return name.startswith("VIA_")


def shapes(cell, index):
    return sorted(str(shape) for shape in cell.shapes(index).each())


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--names", help="the kit's layer properties (.lyp), for names")
    arguments = parser.parse_args()

    layouts = []
    for path in (arguments.old, arguments.new):
        layout = db.Layout()
        layout.read(path)
        if len(layout.top_cells()) != 1:
            raise SystemExit(f"{path} has {len(layout.top_cells())} top cells")
        layouts.append(layout)
    old, new = layouts
    old_top, new_top = old.top_cells()[0], new.top_cells()[0]
    names = layer_names(arguments.names)

    def index_of(layout, key):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if (info.layer, info.datatype) == key:
                return index
        return None

    keys = sorted({(layout.get_info(index).layer, layout.get_info(index).datatype)
                   for layout in layouts for index in layout.layer_indexes()})

    # PLACEMENTS
    def placements(layout, top):
        return sorted(f"{layout.cell(instance.cell_index).name} {instance.cplx_trans}"
                      for instance in top.each_inst() if not is_via(layout.cell(instance.cell_index).name))

    old_places, new_places = placements(old, old_top), placements(new, new_top)
    print(f"placements of cells and macros: {len(old_places)} and {len(new_places)}, "
          f"{'equal' if old_places == new_places else 'different'}")

    # CELLS BELOW THE TOP
    old_cells = {cell.name: cell for cell in old.each_cell()
                 if cell.cell_index() != old_top.cell_index() and not is_via(cell.name)}
    new_cells = {cell.name: cell for cell in new.each_cell()
                 if cell.cell_index() != new_top.cell_index() and not is_via(cell.name)}
    changed_cells = sorted(set(old_cells) ^ set(new_cells))
    for name in sorted(set(old_cells) & set(new_cells)):
        for key in keys:
            old_index, new_index = index_of(old, key), index_of(new, key)
            old_shapes = shapes(old_cells[name], old_index) if old_index is not None else []
            new_shapes = shapes(new_cells[name], new_index) if new_index is not None else []
            if old_shapes != new_shapes:
                changed_cells.append(name)
                break
    print(f"cells below the top: {len(old_cells)} and {len(new_cells)}, {len(changed_cells)} differ"
          + (f" ({', '.join(changed_cells[:5])})" if changed_cells else ""))

    # WIRING
    def wiring(layout, top, index):
        if index is None:
            return db.Region()
        shapes = top.begin_shapes_rec(index)
        shapes.unselect_all_cells()
        shapes.select_cells([top.cell_index()])
        shapes.select_cells("VIA_*")
        return db.Region(shapes)

    print("layer\tname\told_shapes\tnew_shapes\txor_area_um2\tstate")
    differing = 0
    for key in keys:
        old_region = wiring(old, old_top, index_of(old, key))
        new_region = wiring(new, new_top, index_of(new, key))
        difference = old_region ^ new_region
        area = difference.area() * old.dbu * old.dbu
        state = "differs" if not difference.is_empty() else "equal"
        differing += state == "differs"
        print(f"{key[0]}/{key[1]}\t{names.get(key, '-')}\t{old_region.count()}\t{new_region.count()}\t{area:.4f}\t{state}")
    print(f"layers whose wiring differs: {differing} of {len(keys)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
