#!/usr/bin/env python3
"""Congestion panels of a layout in one picture, with the die and its macros outlined."""

import argparse
import math
import struct
from pathlib import Path

import klayout.lay as lay

WHITE = b"\xff\xff\xff\xff"
GREY = b"\xa0\xa0\xa0\xff"
BLACK = b"\x00\x00\x00\xff"
GAP = 12


def read_table(path):
    area, boxes, panels = None, [], []
    for line in open(path):
        kind, *fields = line.rstrip("\n").split("\t")
        if kind == "panel" and len(fields) == 1:
            panels.append(path.parent / fields[0])
        elif kind in ("area", "die", "macro") and len(fields) == 4:
            box = tuple(float(field) for field in fields)
            if kind == "area":
                area = box
            else:
                boxes.append((kind, box))
        else:
            raise SystemExit(f"congestion picture: unparsed line in {path}: {line.rstrip()}")
    if area is None or not panels or not any(kind == "die" for kind, _ in boxes):
        raise SystemExit(f"congestion picture: {path} lacks the area, the die or the panels")
    return area, boxes, panels


def draw_box(pixels, width, height, box, colour, thickness=2):
    left, bottom, right, top = box
    for x in range(max(left, 0), min(right + 1, width)):
        for offset in range(thickness):
            for y in (top + offset, bottom - offset):
                if 0 <= y < height:
                    pixels[4 * (y * width + x):4 * (y * width + x) + 4] = colour
    for y in range(max(top, 0), min(bottom + 1, height)):
        for offset in range(thickness):
            for x in (left + offset, right - offset):
                if 0 <= x < width:
                    pixels[4 * (y * width + x):4 * (y * width + x) + 4] = colour


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--panels", required=True, type=Path,
                        help="table of the picture area, die and macro boxes in um, and the panel files")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    (area_left, area_bottom, area_right, area_top), boxes, paths = read_table(args.panels)

    panels = []
    for path in paths:
        data = lay.PixelBuffer.read_png(str(path)).to_bytes()
        width, height = struct.unpack("<II", data[:8])
        pixels = bytearray(data[8:])
        if width == 0 or height == 0 or len(pixels) != 4 * width * height:
            raise SystemExit(f"congestion picture: {path} is no picture")
        scale_x = width / (area_right - area_left)
        scale_y = height / (area_top - area_bottom)
        for kind, (left, bottom, right, top) in boxes:
            box = (math.floor((left - area_left) * scale_x), math.floor((area_top - bottom) * scale_y),
                   math.floor((right - area_left) * scale_x), math.floor((area_top - top) * scale_y))
            draw_box(pixels, width, height, box, GREY if kind == "die" else WHITE)
        panels.append((width, height, pixels))

    # Panels of a tall die stand side by side, those of a wide one above each other.
    side_by_side = panels[0][1] >= panels[0][0]
    if side_by_side:
        height = max(panel[1] for panel in panels)
        width = sum(panel[0] for panel in panels) + GAP * (len(panels) - 1)
    else:
        width = max(panel[0] for panel in panels)
        height = sum(panel[1] for panel in panels) + GAP * (len(panels) - 1)
    picture = bytearray(BLACK * (width * height))
    offset_x = offset_y = 0
    for panel_width, panel_height, pixels in panels:
        for row in range(panel_height):
            start = 4 * ((offset_y + row) * width + offset_x)
            picture[start:start + 4 * panel_width] = pixels[4 * row * panel_width:4 * (row + 1) * panel_width]
        if side_by_side:
            offset_x += panel_width + GAP
        else:
            offset_y += panel_height + GAP

    lay.PixelBuffer.from_bytes(struct.pack("<II", width, height) + bytes(picture)).write_png(args.output)
    print(f"picture: {args.output}, {len(panels)} panels of {panels[0][0]} x {panels[0][1]} pixels")


if __name__ == "__main__":
    main()
