#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the cells' own layouts.

Run it with Python (--def, --tech, --lef, --gds, --allow-empty, --out), or
inside KLayout with the same names given by -rd (def, tech, lefs, gds,
allow_empty, out), where the lists are separated by spaces.
"""

import argparse
import fnmatch
import sys

try:
    import pya as db
except ImportError:
    import klayout.db as db


def read_arguments():
    given = globals()
    if "def" in given and "out" in given:
        return argparse.Namespace(
            def_file=given["def"], tech=given["tech"], out=given["out"],
            lef=given.get("lefs", "").split(), gds=given.get("gds", "").split(),
            allow_empty=given.get("allow_empty", "").split())
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--tech", required=True, help="KLayout technology (.lyt) with the layer map")
    parser.add_argument("--lef", action="append", default=[], help="LEF file, technology first")
    parser.add_argument("--gds", action="append", default=[], help="GDS of cells and blocks")
    parser.add_argument("--allow-empty", action="append", default=[],
                        help="cell, or pattern of cells, that may stay without a layout")
    parser.add_argument("--out", required=True, help="GDS to write")
    return parser.parse_args()


def main():
    args = read_arguments()

    # Read the cell and block layouts
    libraries = []
    for path in args.gds:
        print(f"Reading {path}")
        library = db.Layout()
        library.read(path)
        libraries.append(library)

    # Read the DEF with the technology's layer map, placing the cells' own
    # layouts as instances in place of their LEF views
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_layouts = libraries
    config.macro_resolution_mode = 2
    config.produce_pins = True
    config.produce_labels = True
    layout = db.Layout()
    print(f"Reading {args.def_file}")
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Fail on a cell without a layout, unless it may stay empty
    empty = [cell.name for cell in layout.each_cell()
             if cell.cell_index() != top.cell_index() and cell.is_empty()
             and not any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.allow_empty)]
    if empty:
        print(f"Error: no layout for {len(empty)} cells: {' '.join(sorted(empty)[:20])}", file=sys.stderr)
        return 1

    # Copy the pin shapes onto the drawn metal too, so that the wires of the
    # level above and the checks find metal under every pin
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != 251:
            continue
        metal = layout.layer(info.layer, 0)
        for shape in top.shapes(index).each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(metal).insert(shape)
                copied += 1
    print(f"Copied {copied} pin shapes onto drawn metal")

    layout.write(args.out)
    print(f"Wrote {args.out} with top cell {top.name}")
    return 0


if __name__ == "__main__" or "out" in globals():
    status = main()
    if status:
        sys.exit(status)
