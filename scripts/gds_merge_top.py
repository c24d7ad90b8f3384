#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds_merge_top.py : hardened blocks' layouts placed into a top GDS
# ----------------------------------------------------------------------------
"""Fills the empty cell of each hardened block in a top GDS with its layout.

The top is streamed first with the block left as an empty cell. Each
block's GDS is then read into the same layout. Cells that both hold under one
name (the kit's cells and the router's vias) are kept once, from the top, and
must match in geometry, so that the block's instances point at the same
cells as the top's own.
"""

import argparse
import sys

import klayout.db as db


def geometry(layout, cell):
    """Shapes of a cell by layer, as a comparable set."""
    shapes = {}
    for index in layout.layer_indexes():
        region = db.Region(cell.begin_shapes_rec(index))
        if not region.is_empty():
            shapes[str(layout.get_info(index))] = region
    return shapes


def same_geometry(top, top_cell, block, block_cell):
    ours = geometry(top, top_cell)
    theirs = geometry(block, block_cell)
    if ours.keys() != theirs.keys():
        return False
    return all((ours[key] ^ theirs[key]).is_empty() for key in ours)


def merge_block(top, name, path):
    placeholder = top.cell(name)
    if placeholder is None:
        sys.exit(f"the top has no cell {name}")
    if not placeholder.bbox().empty():
        sys.exit(f"cell {name} of the top is not empty")

    block = db.Layout()
    block.read(path)
    if block.dbu != top.dbu:
        sys.exit(f"{path} has a database unit of {block.dbu}, the top {top.dbu}")
    block_top = block.cell(name)
    if block_top is None:
        sys.exit(f"{path} has no cell {name}")

    # Shared cells must be equal, or the block would take the top's version
    shared = [cell for cell in block.each_cell()
              if cell.name != name and top.cell(cell.name) is not None]
    different = [cell.name for cell in shared
                 if not same_geometry(top, top.cell(cell.name), block, cell)]
    if different:
        sys.exit(f"cells differ between the top and {path}: {', '.join(sorted(different)[:10])}")

    # The placeholder steps aside while the block is read, and its instances
    # then move to the block's own cell
    placeholder.name = f"{name}__placeholder"
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    top.read(path, options)
    real = top.cell(name)
    moved = 0
    for parent_index in placeholder.each_parent_cell():
        parent = top.cell(parent_index)
        for instance in list(parent.each_inst()):
            if instance.cell_index == placeholder.cell_index():
                instance.cell_index = real.cell_index()
                moved += 1
    top.delete_cell(placeholder.cell_index())
    return moved, len(shared)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True, help="top GDS with empty block cells")
    parser.add_argument("--block", nargs="+", required=True, metavar="NAME=GDS",
                        help="block cell name and the GDS of its layout")
    parser.add_argument("--out", required=True, help="GDS to write")
    arguments = parser.parse_args()

    top = db.Layout()
    top.read(arguments.gds)
    for entry in arguments.block:
        name, _, path = entry.partition("=")
        moved, shared = merge_block(top, name, path)
        print(f"{name}: {moved} instances from {path}, {shared} cells shared with the top")

    copies = [cell.name for cell in top.each_cell() if "$" in cell.name]
    if copies:
        sys.exit(f"cells held twice: {', '.join(sorted(copies)[:10])}")
    top.write(arguments.out)
    print(f"{arguments.out}: {top.cells()} cells")


if __name__ == "__main__":
    main()
