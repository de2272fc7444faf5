#!/usr/bin/env python3
"""Check that the top's GDS holds the bank's layout, placed and filled."""

import sys

try:
    import pya as db
except ImportError:
    import klayout.db as db


def main():
    path, top_name, block_name, least_cells = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
    print(f"Reading {path}")
    layout = db.Layout()
    layout.read(path)

    # The top cell and the block's cell by name
    top = layout.cell(top_name)
    block = layout.cell(block_name)
    failures = []
    if top is None:
        failures.append(f"no cell {top_name}")
    if block is None:
        failures.append(f"no cell {block_name}")
    if failures:
        print("FAIL  " + ", ".join(failures))
        return 1

    # Count the block's placements in the top, and what the block holds
    placements = sum(1 for instance in top.each_inst() if instance.cell_index == block.cell_index())
    cells = sum(1 for _ in block.each_inst())
    shapes = sum(block.shapes(layer).size() for layer in layout.layer_indexes())
    print(f"{top_name} places {block_name} {placements} times; {block_name} holds {cells} instances "
          f"and {shapes} shapes of its own, in a {block.bbox().width() * layout.dbu:.3f} x "
          f"{block.bbox().height() * layout.dbu:.3f} um box")
    if placements < 1:
        failures.append(f"{top_name} does not place {block_name}")
    if cells < least_cells:
        failures.append(f"{block_name} holds {cells} instances, fewer than {least_cells}")
    if shapes == 0:
        failures.append(f"{block_name} has no wires of its own")
    if failures:
        print("FAIL  " + ", ".join(failures))
        return 1
    print(f"pass  {path} holds the layout of {block_name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
