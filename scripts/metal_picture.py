#!/usr/bin/env python3
"""Close-up of a metal-only ECO: the cells of the routed DEF as boxes (the used spares in red,
the spares left in blue, every other cell in grey) and the new wiring of the rerouted nets, each
routing layer in its own colour, over the area that the rerouted nets span."""

import argparse
import re

import klayout.db as db
import klayout.lay as lay

from eco_picture import components, macro_sizes

WIRE_COLOURS = {"M1": 0xa0a0a0, "M2": 0x30d030, "M3": 0xffe000, "M4": 0x00d0ff, "M5": 0xff60ff}


def routes(def_path, names):
    """(layer, box) of every wire segment and via of the named nets, in um."""
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nNETS "):text.index("END NETS")]
    for statement in section.split(";"):
        match = re.match(r"\s*-\s+(\S+)", statement)
        if not match or match.group(1).replace("\\", "") not in names or "+ ROUTED" not in statement:
            continue
        wiring = statement[statement.index("+ ROUTED") + len("+ ROUTED"):]
        for part in re.split(r"\bNEW\b", wiring):
            layer_match = re.match(r"\s*(M\d+)\s+(.*)$", part, re.S)
            if not layer_match:
                continue
            layer, rest = layer_match.groups()
            points = []
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest.split("RECT")[0]):
                previous = points[-1] if points else (0, 0)
                points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
            half = 0.02
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                yield layer, db.DBox(min(x1, x2) / units - half, min(y1, y2) / units - half,
                                     max(x1, x2) / units + half, max(y1, y2) / units + half)
            if re.search(r"\bVIA\w+", rest) and points:
                x, y = points[-1]
                yield "via", db.DBox(x / units - 0.03, y / units - 0.03, x / units + 0.03, y / units + 0.03)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--report", required=True, help="the metal stage's report (spares and rerouted nets)")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--margin", type=float, default=2.0)
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    used = set()
    rerouted = set()
    for line in open(arguments.report):
        words = line.split()
        if len(words) >= 3 and words[0] == "spare":
            used.add(words[1])
        elif len(words) == 2 and words[0] == "rerouted":
            rerouted.add(words[1])
    if not used or not rerouted:
        raise SystemExit("metal_picture: the report names no used spare or no rerouted net")
    sizes = macro_sizes(arguments.lef)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("metal")
    kinds = ["start", "spare", "used", "via"] + list(WIRE_COLOURS)
    layers = {kind: layout.layer(number, 0) for number, kind in enumerate(kinds, 1)}
    for name, master, x, y, orient in components(arguments.def_path):
        if master.startswith(("FILLER", "TAPCELL")) or master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        kind = "used" if name in used else "spare" if name.startswith("spare_") else "start"
        top.shapes(layers[kind]).insert(db.DBox(x, y, x + width, y + height))
    box = None
    segments = 0
    for layer, shape in routes(arguments.def_path, rerouted):
        top.shapes(layers.get(layer, layers["M5"])).insert(shape)
        segments += 1
        if layer != "via":
            box = shape if box is None else box + shape
    if box is None:
        raise SystemExit("metal_picture: the rerouted nets have no wires in the DEF")

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    colours = {"start": 0x404040, "spare": 0x3080ff, "used": 0xff2020, "via": 0xffffff, **WIRE_COLOURS}
    for number, kind in enumerate(kinds, 1):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.fill_color = colours[kind]
        properties.frame_color = colours[kind]
        properties.dither_pattern = 0 if kind in ("start", "spare", "used") else 0
        properties.transparent = kind in ("start",)
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    area = box.enlarged(arguments.margin, arguments.margin)
    view.zoom_box(area)
    height = 1400
    width = max(300, int(height * area.width() / area.height()))
    view.save_image(arguments.output, width, height)
    print(f"metal picture: {len(used)} spares used, {len(rerouted)} nets with {segments} shapes, "
          f"{area.width():.1f} x {area.height():.1f} um")


if __name__ == "__main__":
    main()
