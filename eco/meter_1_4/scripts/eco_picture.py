#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_picture.py : picture of the wires that an ECO changed
# ----------------------------------------------------------------------------
"""Draws the region of a layout where two streams differ: the routing
layers of the later stream in pale colours, the wires that it added in
red and the wires that it removed in blue, over the cell outlines."""

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

ROUTING = {"M2": (20, 0), "M3": (30, 0), "M4": (40, 0), "M5": (50, 0)}
OUTLINE = (100, 0)
ADDED = (1000, 0)
REMOVED = (1001, 0)


def wires(layout, cell, key):
    """The top cell's own wires on one layer; vias sit in cells of their own
    and are left out."""
    index = layout.find_layer(*key)
    if index is None:
        return db.Region()
    shapes = db.Region(cell.shapes(index))
    shapes.merge()
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--margin", type=float, default=3.0, help="um around the changed wires")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    before = db.Layout()
    before.read(arguments.before)
    view = lay.LayoutView()
    view.load_layout(arguments.after)
    after = view.cellview(0).layout()
    top_before = before.cell(arguments.top)
    top_after = after.cell(arguments.top)
    if top_before is None or top_after is None:
        sys.exit(f"eco_picture: no cell {arguments.top} in both streams")

    # Changed wires, layer by layer
    added = db.Region()
    removed = db.Region()
    for key in ROUTING.values():
        old = wires(before, top_before, key)
        new = wires(after, top_after, key)
        added += new - old
        removed += old - new
    changed = added + removed
    if changed.is_empty():
        sys.exit("eco_picture: the streams do not differ on the routing layers")
    margin = int(arguments.margin / after.dbu)
    region = changed.bbox().enlarged(margin, margin)

    top_after.shapes(after.layer(*ADDED)).insert(added)
    top_after.shapes(after.layer(*REMOVED)).insert(removed)

    # Pale routing layers and outlines, bright changes
    view.add_missing_layers()
    colours = {ROUTING["M2"]: 0xC8D8F0, ROUTING["M3"]: 0xD8F0C8, ROUTING["M4"]: 0xF0E0C0,
               ROUTING["M5"]: 0xE8D0E8, OUTLINE: 0x808080, ADDED: 0xE01010, REMOVED: 0x1030E0}
    walker = view.begin_layers()
    while not walker.at_end():
        properties = walker.current()
        key = (properties.source_layer, properties.source_datatype)
        properties.visible = key in colours
        if key in colours:
            properties.fill_color = colours[key]
            properties.frame_color = colours[key]
            properties.dither_pattern = 0 if key in (ADDED, REMOVED) else 1
        view.set_layer_properties(walker, properties)
        walker.next()
    view.set_config("background-color", "#ffffff")
    view.max_hier()
    view.zoom_box(db.DBox(region.left * after.dbu, region.bottom * after.dbu,
                          region.right * after.dbu, region.top * after.dbu))
    height = int(arguments.width * region.height() / region.width())
    view.save_image(arguments.out, arguments.width, height)
    print(f"eco_picture: {arguments.out}, region ({region.left * after.dbu:.1f}, {region.bottom * after.dbu:.1f})"
          f" to ({region.right * after.dbu:.1f}, {region.top * after.dbu:.1f}) um,"
          f" {added.area() * after.dbu ** 2:.3f} um2 added, {removed.area() * after.dbu ** 2:.3f} um2 removed")


if __name__ == "__main__":
    main()
