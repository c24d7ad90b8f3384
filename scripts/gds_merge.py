#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds_merge.py : routed DEF merged with the kit's cell layouts
# ----------------------------------------------------------------------------
"""Streams a routed DEF to GDS with the cells' own layouts."""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

PIN_DATATYPE = 251
DRAWN_DATATYPE = 0


def layer_map(technology):
    """The LEF/DEF layer map of a KLayout technology file."""
    root = ElementTree.parse(technology).getroot()
    text = root.find("reader-options/lefdef/layer-map")
    if text is None or not text.text:
        sys.exit(f"{technology} has no LEF/DEF layer map")
    mapping = db.LayerMap()
    for index, entry in enumerate(re.findall(r"'([^']+)'", text.text)):
        mapping.map(entry, index)
    return mapping


def read_def(arguments):
    config = db.LEFDEFReaderConfiguration()
    config.layer_map = layer_map(arguments.layers)
    config.create_other_layers = False
    config.dbu = arguments.dbu
    config.lef_files = [arguments.tech_lef] + arguments.lef
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    # Cells come from their layouts alone; a macro with no layout is left
    # empty rather than drawn from its LEF abstract
    config.macro_layout_files = arguments.gds
    config.macro_resolution_mode = 2
    config.produce_pins = True
    config.pins_suffix = ".PIN"
    config.pins_datatype = PIN_DATATYPE
    config.produce_labels = True
    config.labels_suffix = ".LABEL"
    config.labels_datatype = 2
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_cell_outlines = True
    config.cell_outline_layer = "DIEAREA"
    config.produce_placement_blockages = False
    config.produce_regions = False

    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    return layout


def top_cell(layout, name):
    cell = layout.cell(name)
    if cell is None:
        sys.exit(f"the DEF has no cell {name}")
    return cell


def check_cells(layout, top, allowed_empty):
    """Every placed cell must have a layout, except the allowed macros."""
    empty = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.name.startswith("VIA") or not cell.bbox().empty():
            continue
        if not any(re.fullmatch(pattern, cell.name) for pattern in allowed_empty):
            empty.append(cell.name)
    if empty:
        sys.exit(f"cells without a layout: {', '.join(sorted(empty)[:10])}")


def copy_pins(layout, top):
    """Adds each pin shape of the top cell on its layer's drawing datatype.

    The layer map puts port shapes on datatype 251, and the rule decks read
    metal on datatype 0 alone, so a wire that ends on a port would otherwise
    seem to stop short of it.
    """
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != PIN_DATATYPE:
            continue
        target = layout.layer(info.layer, DRAWN_DATATYPE)
        shapes = top.shapes(index)
        for shape in shapes.each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(target).insert(shape)
                copied += 1
    return copied


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--tech-lef", required=True, help="technology LEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--layers", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--gds", nargs="+", required=True, help="GDS files of the cells")
    parser.add_argument("--top", required=True, help="name of the design")
    parser.add_argument("--out", required=True, help="GDS to write")
    parser.add_argument("--dbu", type=float, default=0.00025, help="database unit in um")
    parser.add_argument("--empty", nargs="*", default=["fakeram.*"],
                        help="cell names that may have no layout (regular expressions)")
    arguments = parser.parse_args()

    layout = read_def(arguments)
    top = top_cell(layout, arguments.top)
    check_cells(layout, top, arguments.empty)
    pins = copy_pins(layout, top)

    # Cells that nothing places, such as the rest of the kit's libraries
    used = set(top.called_cells()) | {top.cell_index()}
    for cell in list(layout.each_cell()):
        if cell.cell_index() not in used:
            layout.delete_cell(cell.cell_index())

    layout.write(arguments.out)
    print(f"{arguments.out}: {len(used) - 1} cells under {arguments.top}, {pins} pin shapes on datatype {DRAWN_DATATYPE}")


if __name__ == "__main__":
    main()
