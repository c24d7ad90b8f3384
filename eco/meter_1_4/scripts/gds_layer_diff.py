#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds_layer_diff.py : layer-by-layer comparison of two layouts
# ----------------------------------------------------------------------------
"""Prints, for each layer of two streams of one top cell, the area where
they differ. The top cell's own shapes and its standard cells are compared
flat; a hardened block is compared by the shapes of its own cell, once."""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def layer_names(technology):
    """GDS layer and datatype to name, from a KLayout technology file's map."""
    root = ElementTree.parse(technology).getroot()
    text = root.find("reader-options/lefdef/layer-map")
    if text is None or not text.text:
        sys.exit(f"gds_layer_diff: {technology} has no LEF/DEF layer map")
    names = {}
    for entry in re.findall(r"'([^']+)'", text.text):
        match = re.match(r"(\S+) : (\d+)/(\d+)$", entry)
        if match:
            names[(int(match.group(2)), int(match.group(3)))] = match.group(1)
    return names


def read(path, top):
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        sys.exit(f"gds_layer_diff: no cell {top} in {path}")
    return layout, cell


def region(layout, cell, index, skip):
    """Merged shapes of one layer under a cell, without the skipped cells."""
    walker = cell.begin_shapes_rec(index)
    if skip:
        walker.unselect_cells([layout.cell(name).cell_index() for name in skip if layout.cell(name)])
    shapes = db.Region(walker)
    shapes.merge()
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], help="hardened block cell, compared once")
    parser.add_argument("--layers", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--held", nargs="*", default=[], help="layers that must not differ")
    arguments = parser.parse_args()

    names = layer_names(arguments.layers)
    before, before_top = read(arguments.before, arguments.top)
    after, after_top = read(arguments.after, arguments.top)

    keys = set()
    for layout in (before, after):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    print(f"{'layer':<10} {'gds':>7} {'before um2':>13} {'after um2':>13} {'differs um2':>12} {'pieces':>7}")
    changed = []
    for key in sorted(keys):
        name = names.get(key, f"{key[0]}/{key[1]}")
        areas = []
        regions = []
        for layout, cell in ((before, before_top), (after, after_top)):
            index = layout.find_layer(key[0], key[1])
            shapes = region(layout, cell, index, arguments.block) if index is not None else db.Region()
            regions.append(shapes)
            areas.append(shapes.area() * layout.dbu * layout.dbu)
        difference = regions[0] ^ regions[1]
        area = difference.area() * before.dbu * before.dbu
        print(f"{name:<10} {key[0]:>4}/{key[1]:<2} {areas[0]:13.3f} {areas[1]:13.3f} {area:12.6f} {difference.count():7d}")
        if not difference.is_empty():
            changed.append(name)

    # Each hardened block, cell by cell: the shapes of every layer and the
    # instances of the block and of every cell below it
    def contents(layout, cell):
        found = {}
        for index in [cell.cell_index()] + list(cell.called_cells()):
            child = layout.cell(index)
            shapes = {}
            for layer in layout.layer_indexes():
                info = layout.get_info(layer)
                items = sorted(str(shape) for shape in child.shapes(layer).each())
                if items:
                    shapes[(info.layer, info.datatype)] = items
            instances = sorted(f"{layout.cell(inst.cell_index).name} {inst.trans}" for inst in child.each_inst())
            found[child.name] = (shapes, instances)
        return found

    for block in arguments.block:
        cells = [layout.cell(block) for layout in (before, after)]
        if None in cells:
            sys.exit(f"gds_layer_diff: no cell {block} in both streams")
        old = contents(before, cells[0])
        new = contents(after, cells[1])
        differing = sorted(name for name in set(old) | set(new) if old.get(name) != new.get(name))
        for name in differing:
            changed.append(f"{block}:{name}")
        print(f"block {block}: {len(old)} cells, "
              f"{'differs in ' + ' '.join(differing) if differing else 'every shape and instance the same'}")

    print(f"gds_layer_diff: layers that differ: {' '.join(changed) if changed else 'none'}")
    held = [name for name in changed if name in arguments.held or ":" in name]
    if held:
        print(f"gds_layer_diff: FAIL  held layers or blocks differ: {' '.join(held)}")
        sys.exit(1)


if __name__ == "__main__":
    main()
