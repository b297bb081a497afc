#!/usr/bin/env python3
"""Trace a top's worst static IR-drop node to its supply landings and local current.

Reads what the sign-off command left in a run's folder: ir/NET.tcl (the instance powers and
the source points it was given), ir/NET.voltage.csv (each terminal's voltage) and
layout/final.def (placement). For VDD and VSS it prints the worst node, its distance to the
nearest source landing of its own net and of the other net, and the cell power around it;
then the front-end region's power per um2 (cells west of --front-end-width).

Usage: ir_trace.py SIGNOFF_RUN_DIR --front-end-width UM [--radius UM] [--supply V]
Fails on a missing file, a missing list in the scripts, or a DEF without placement.
"""
import argparse
import csv
import math
import sys
from pathlib import Path


def tcl_list(path, name):
    """Return the words of the Tcl list that 'set ::so::NAME [list ...]' assigns."""
    key = f"set ::so::{name} [list "
    for line in path.open():
        if line.startswith(key):
            body = line[len(key):].rstrip().removesuffix("]")
            return body
    raise SystemExit(f"ir_trace: {path} sets no ::so::{name} list")


def powers(path):
    words = tcl_list(path, "watts").replace('"', " ").split()
    if len(words) % 2:
        raise SystemExit(f"ir_trace: {path}: odd number of words in ::so::watts")
    return {words[i]: float(words[i + 1]) for i in range(0, len(words), 2)}


def sources(path):
    """Landing points as (x, y) in um: each source is a box on a layer in DEF units."""
    body = tcl_list(path, "sources")
    points = []
    for chunk in body.split('[list "')[1:]:
        numbers = [w for w in chunk.replace('"', " ").replace("[", " ").replace("]", " ").split()
                   if w.lstrip("-").isdigit()]
        if len(numbers) >= 4:
            x0, y0, x1, y1 = (int(n) for n in numbers[:4])
            points.append(((x0 + x1) / 2000.0, (y0 + y1) / 2000.0))
    if not points:
        raise SystemExit(f"ir_trace: {path} has no source points")
    return points


def placement(def_path):
    places = {}
    dbu = None
    in_components = False
    with def_path.open() as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and line.lstrip().startswith("- "):
                words = line.split()
                for key in ("PLACED", "FIXED"):
                    if key in words:
                        at = words.index(key)
                        places[words[1].replace("\\", "")] = (words[2], int(words[at + 2]), int(words[at + 3]))
                        break
    if dbu is None or not places:
        raise SystemExit(f"ir_trace: {def_path} has no units or no placed components")
    return {name: (master, x / dbu, y / dbu) for name, (master, x, y) in places.items()}


def straps(def_path, layers=("M7", "M8", "M9")):
    """Each supply net's straps on LAYERS: (net, layer) -> sorted x of upright or y of level straps."""
    found = {}
    inside = False
    net = None
    with def_path.open() as stream:
        for line in stream:
            if line.startswith("SPECIALNETS"):
                inside = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not inside:
                continue
            words = line.split()
            if words and words[0] == "-":
                net = words[1]
            if "STRIPE" not in words:
                continue
            at = words.index("STRIPE")
            if len(words) < at + 9 or words[at + 5] != "(" or words[at - 4] not in layers:
                continue
            x0, y0, x1, y1 = (int(words[at + k]) for k in (2, 3, 6, 7))
            axis = "x" if x0 == x1 else "y"
            found.setdefault((net, words[at - 4]), (axis, set()))[1].add((x0 if axis == "x" else y0) / 1000.0)
    if not found:
        raise SystemExit(f"ir_trace: {def_path} has no straps on {', '.join(layers)}")
    return {key: (axis, sorted(values)) for key, (axis, values) in found.items()}


def worst(path, net, supply):
    best = None
    with path.open() as stream:
        for row in csv.DictReader(stream):
            volts = float(row["Voltage"])
            drop = volts if net == "VSS" else supply - volts
            if best is None or drop > best[0]:
                best = (drop, row["Instance"], float(row["X location"]), float(row["Y location"]))
    if best is None:
        raise SystemExit(f"ir_trace: {path} has no rows")
    return best


def nearest(points, x, y):
    return min((math.hypot(px - x, py - y), px, py) for px, py in points)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=Path)
    parser.add_argument("--front-end-width", type=float, required=True)
    parser.add_argument("--radius", type=float, default=20.0)
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--corner-box", type=float, nargs=2, default=(41.0, 40.0),
                        help="width and height of the box at the die's SW corner")
    args = parser.parse_args()
    ir = args.run / "ir"
    for name in ("VDD.tcl", "VSS.tcl", "VDD.voltage.csv", "VSS.voltage.csv"):
        if not (ir / name).is_file():
            raise SystemExit(f"ir_trace: missing {ir / name}")
    places = placement(args.run / "layout" / "final.def")
    watts = powers(ir / "VSS.tcl")
    landings = {net: sources(ir / f"{net}.tcl") for net in ("VDD", "VSS")}
    die_height = max(y for _, _, y in places.values())
    grid = straps(args.run / "layout" / "final.def")

    # Cells only: a partition's power enters over its own straps, not at its origin.
    cells = {n: p for n, p in places.items() if not p[0].startswith("bfe_") and not p[0].startswith("fakeram")}
    print(f"run {args.run}")
    for net in ("VDD", "VSS"):
        drop, inst, x, y = worst(ir / f"{net}.voltage.csv", net, args.supply)
        own = nearest(landings[net], x, y)
        other = nearest(landings["VSS" if net == "VDD" else "VDD"], x, y)
        box = [n for n, (_, cx, cy) in cells.items() if abs(cx - x) <= args.radius and abs(cy - y) <= args.radius]
        near = sum(watts.get(n, 0.0) for n in box)
        clock = sum(watts.get(n, 0.0) for n in box if n.startswith(("clkbuf", "clkload")))
        print(f"{net}: worst {drop * 1000:.2f} mV ({100 * drop / args.supply:.2f}%) at {inst} ({x:.2f}, {y:.2f}); "
              f"own landing {own[0]:.1f} um at ({own[1]:.1f}, {own[2]:.1f}); other net's {other[0]:.1f} um")
        print(f"{net}: cell power within {args.radius:g} um of the node {near * 1000:.3f} mW, "
              f"of it clock buffers {clock * 1000:.3f} mW; {len(landings[net])} source points")
        for layer in ("M7", "M8", "M9"):
            if (net, layer) in grid:
                axis, where = grid[(net, layer)]
                at = x if axis == "x" else y
                gap, strap = min((abs(v - at), v) for v in where)
                print(f"{net}: nearest {layer} strap at {axis} = {strap:.3f} um, {gap:.2f} um from the node "
                      f"({len(where)} straps)")
    def clock(names):
        return [n for n in names if n.startswith(("clkbuf", "clkload"))]

    def leaves(names):
        return [n for n in names if n.startswith("clkbuf_leaf")]

    width, height = args.corner_box
    corner = [n for n, (_, cx, cy) in cells.items() if cx < width and cy < height]
    print(f"SW corner box {width:g} x {height:g} um: {sum(watts.get(n, 0.0) for n in corner) * 1000:.3f} mW, "
          f"of it clock buffers {sum(watts.get(n, 0.0) for n in clock(corner)) * 1000:.3f} mW; "
          f"{len(leaves(corner))} clock leaf buffers")
    front = [n for n, (_, cx, _) in cells.items() if cx < args.front_end_width and watts.get(n, 0.0) > 0]
    print(f"front end: {len(leaves(front))} clock leaf buffers, clock buffers "
          f"{sum(watts.get(n, 0.0) for n in clock(front)) * 1000:.3f} mW")
    front_w = sum(watts.get(n, 0.0) for n in front)
    area = args.front_end_width * die_height
    print(f"front end: {len(front)} cells with power west of {args.front_end_width} um, {front_w * 1000:.3f} mW, "
          f"{front_w * 1e6 / area:.3f} uW/um2, {front_w / args.supply * 1e6 / area:.3f} uA/um2 over {area:.0f} um2 "
          f"(cell origins up to {die_height:.2f} um)")
    own = sum(watts.get(n, 0.0) for n in cells)
    print(f"top's own cells: {own * 1000:.3f} mW, {100 * front_w / own:.1f}% of it in the front end")
    return 0


if __name__ == "__main__":
    sys.exit(main())
