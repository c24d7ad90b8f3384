#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gate_picture.py : slice picture with the memory clock gates marked
# ----------------------------------------------------------------------------
"""Draws a placed or routed slice from its DEF: the die, the memory macros
with their names, the standard cells in grey, and each memory's clock gate
in red with a line to its macro's clock pin."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

DIE = (1, 0)
MACRO = (2, 0)
CELL = (3, 0)
GATE = (4, 0)
LINK = (5, 0)
TEXT = (6, 0)


def fail(message):
    sys.exit(f"gate_picture: FAIL  {message}")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    if not sizes:
        fail("no cell sizes in the LEF files")
    return sizes


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not die or not section:
        fail(f"{path} has no units, die area or components")
    scale = 1.0 / int(units.group(1))
    components = []
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section.group(1), re.M):
        components.append((name.replace("\\", ""), master, int(x) * scale, int(y) * scale, orient))
    if not components:
        fail(f"no placed components in {path}")
    box = [int(value) * scale for value in die.groups()]
    return box, components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    box, components = read_def(arguments.def_file)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("slice")
    layers = {key: layout.layer(*key) for key in (DIE, MACRO, CELL, GATE, LINK, TEXT)}
    top.shapes(layers[DIE]).insert(db.DBox(*box))

    macros = {}
    gates = []
    for name, master, x, y, orient in components:
        if master not in sizes:
            fail(f"no size of {master} in the LEF files")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        shape = db.DBox(x, y, x + width, y + height)
        if master.startswith("fakeram"):
            macros[name] = shape
            top.shapes(layers[MACRO]).insert(shape)
            label = db.DText(name.split(".")[0], shape.left + 1.0, shape.center().y)
            label.size = 2.5
            top.shapes(layers[TEXT]).insert(label)
        elif master.startswith("ICG") and ".u_clock_gate." in name:
            gates.append((name, shape))
        elif not master.startswith(("FILLER", "DECAP", "TAPCELL")):
            top.shapes(layers[CELL]).insert(shape)

    # Each gate, enlarged to be seen, and a line to its own macro
    if len(gates) != len(macros):
        fail(f"{len(gates)} memory clock gates for {len(macros)} macros")
    for name, shape in gates:
        macro = macros.get(name.replace(".u_clock_gate.u_icg", ".u_macro"))
        if macro is None:
            fail(f"no macro for the gate {name}")
        top.shapes(layers[GATE]).insert(shape.enlarged(1.5, 1.5))
        pin = db.DPoint(macro.left, shape.center().y) if shape.center().x < macro.center().x \
            else db.DPoint(macro.right, shape.center().y)
        top.shapes(layers[LINK]).insert(db.DPath([shape.center(), pin], 0.6))

    view = lay.LayoutView()
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "slice"
    view.add_missing_layers()
    colours = {DIE: 0x000000, MACRO: 0x9FB8D8, CELL: 0xC8C8C8, GATE: 0xE01010, LINK: 0xE01010, TEXT: 0x202020}
    walker = view.begin_layers()
    while not walker.at_end():
        properties = walker.current()
        key = (properties.source_layer, properties.source_datatype)
        properties.fill_color = colours[key]
        properties.frame_color = colours[key]
        properties.dither_pattern = 0 if key in (MACRO, GATE, LINK) else 1
        properties.transparent = key == DIE
        view.set_layer_properties(walker, properties)
        walker.next()
    view.set_config("background-color", "#ffffff")
    view.set_config("text-font", "1")
    view.max_hier()
    view.zoom_box(db.DBox(*box).enlarged(2.0, 2.0))
    height = int(arguments.width * (box[3] - box[1] + 4.0) / (box[2] - box[0] + 4.0))
    view.save_image(arguments.out, arguments.width, height)
    print(f"gate_picture: {arguments.out}, {len(macros)} macros and {len(gates)} clock gates")


if __name__ == "__main__":
    main()
