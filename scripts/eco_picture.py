#!/usr/bin/env python3
"""Close-up of an ECO: the cells of a routed DEF as boxes, the start cells in grey, the ECO's own
cells in red, its new registers in orange and the spare cells in blue, over the area that the
added cells span. Fillers and wires are left out."""

import argparse
import re

import klayout.db as db
import klayout.lay as lay


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def components(def_path):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
    for statement in section.split(";"):
        match = pattern.search(statement)
        if match:
            name, master, x, y, orient = match.groups()
            yield name.replace("\\", ""), master, int(x) / units, int(y) / units, orient


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--report", required=True, help="the ECO stage's report (added cells)")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--margin", type=float, default=4.0)
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    added = {}
    for line in open(arguments.report):
        words = line.split()
        if len(words) == 3 and words[0] == "added":
            added[words[1]] = words[2]
    sizes = macro_sizes(arguments.lef)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco")
    numbers = {kind: number for number, kind in enumerate(("start", "logic", "register", "spare"), 1)}
    layers = {kind: layout.layer(number, 0) for kind, number in numbers.items()}
    box = None
    cells = list(components(arguments.def_path))
    for name, master, x, y, orient in cells:
        if master.startswith(("FILLER", "TAPCELL")) or master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        shape = db.DBox(x, y, x + width, y + height)
        if name in added:
            kind = "spare" if name.startswith("spare_") else "register" if master.startswith("SDFH") else "logic"
            box = shape if box is None else box + shape
        else:
            kind = "start"
        top.shapes(layers[kind]).insert(shape)
    if box is None:
        raise SystemExit("eco_picture: the report lists no placed cell")

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    colours = {"start": 0x505050, "logic": 0xff2020, "register": 0xffa000, "spare": 0x3080ff}
    for kind, number in numbers.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.fill_color = colours[kind]
        properties.frame_color = colours[kind]
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    area = box.enlarged(arguments.margin, arguments.margin)
    view.zoom_box(area)
    height = 1200
    width = max(200, int(height * area.width() / area.height()))
    view.save_image(arguments.output, width, height)
    print(f"eco picture: {sum(1 for name in added)} added cells, {area.width():.1f} x {area.height():.1f} um")


if __name__ == "__main__":
    main()
