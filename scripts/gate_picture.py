#!/usr/bin/env python3
"""Picture of a partition's RAMs with the clock gates that drive their clock pins."""

import argparse
import re

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
MACRO_SIZE = re.compile(r"^MACRO (\S+)\s.*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", re.M | re.S)


def sizes(lefs):
    found = {}
    for path in lefs:
        for name, width, height in MACRO_SIZE.findall(open(path).read()):
            found[name] = (float(width), float(height))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--area", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"), help="um")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    cell_sizes = sizes(args.lef)

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("picture")
    layers = {kind: layout.layer(index, 0) for index, kind in enumerate(("cell", "ram", "gate", "wire", "label"), 1)}

    rams, gates = {}, {}
    for name, master, x, y, orient in COMPONENT.findall(text):
        if master not in cell_sizes or master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        width, height = cell_sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(int(x), int(y), int(x) + round(width * units), int(y) + round(height * units))
        if master.startswith("fakeram"):
            rams[name.replace("\\", "")] = box
            top.shapes(layers["ram"]).insert(box)
        elif master.startswith("ICG") and "u_clock_gate" in name:
            gates[name.replace("\\", "")] = box
            top.shapes(layers["gate"]).insert(box.enlarged(db.Vector(units // 2, units // 2)))
        else:
            top.shapes(layers["cell"]).insert(box)

    # Each gate joins its RAM by a line to the RAM's nearer edge, with its name beside it.
    for order, (name, box) in enumerate(sorted(gates.items())):
        owner = name.split(".u_clock_gate")[0]
        ram = next(box for ram_name, box in rams.items() if ram_name.startswith(owner + "."))
        edge = ram.left if abs(ram.left - box.center().x) < abs(ram.right - box.center().x) else ram.right
        top.shapes(layers["wire"]).insert(db.Path([box.center(), db.Point(edge, box.center().y)], units // 3))
        top.shapes(layers["label"]).insert(db.Text(owner + " clock gate", box.left, box.bottom - (2 + 2 * order) * units))
    for name, box in rams.items():
        top.shapes(layers["label"]).insert(db.Text(name, box.left + units, box.center().y))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", "1.2")
    view.set_config("text-lazy-rendering", "false")
    index = view.load_layout_from(layout) if hasattr(view, "load_layout_from") else None
    if index is None:
        index = view.create_layout(False)
        view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().cell("picture")
    colors = {"cell": 0xc8c8c8, "ram": 0x9fd38a, "gate": 0xd62728, "wire": 0xd62728, "label": 0x000000}
    for kind, layer in layers.items():
        props = lay.LayerPropertiesNode()
        props.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        props.fill_color = props.frame_color = colors[kind]
        props.dither_pattern = 0 if kind in ("gate", "wire", "ram") else 1
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    if args.area:
        view.zoom_box(db.DBox(*args.area))
    else:
        view.zoom_fit()
    view.save_image(args.output, 1400, 1000)
    print(f"gate picture: {args.output}, {len(gates)} clock gates beside {len(rams)} RAMs")


if __name__ == "__main__":
    main()
