#!/usr/bin/env python3
"""Count the routed nets whose wires on one layer cross a vertical line within a band of y.

Reads a routed DEF. For each X it prints how many nets have a level segment on LAYER that
crosses x = X with y inside [--y-min, --y-max], how many of them touch an input or output port
buffer (instances named input* or output*), and, for each --group prefix, how many crossing nets
touch an instance of that group, with where their other instances stand (west of --west, in
[--channel], or elsewhere).

Usage: wire_crossings.py DEF --layer M6 --x 34.0 --x 61.0 --y-min 43.97 --y-max 127.97
       [--group u_mask_low ...] [--west UM] [--channel UM UM]
Fails on a DEF without nets or placement, or when no net crosses any X.
"""
import argparse
import collections
import sys
from pathlib import Path


def read(def_path, layer):
    places, nets = {}, {}
    section, net = None, None
    dbu = None
    with def_path.open() as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
                continue
            for name in ("COMPONENTS", "NETS"):
                if line.startswith(name + " "):
                    section = name
                elif line.startswith("END " + name):
                    section = None
            words = line.split()
            if not words or section is None:
                continue
            if section == "COMPONENTS" and words[0] == "-":
                for key in ("PLACED", "FIXED"):
                    if key in words:
                        at = words.index(key)
                        places[words[1]] = int(words[at + 2]) / dbu
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1]
                    nets[net] = {"cells": [], "segments": []}
                    words = words[2:]
                if net is None or not words:
                    continue
                if words[0] == "(" and not {"ROUTED", "NEW"} & set(words):
                    for i in range(len(words) - 3):
                        if words[i] == "(" and words[i + 3] == ")" and words[i + 1] != "PIN":
                            nets[net]["cells"].append(words[i + 1])
                elif layer in words:
                    at = words.index(layer)
                    try:
                        first = words.index("(", at)
                        second = words.index("(", first + 1)
                    except ValueError:
                        continue
                    x0, y0 = words[first + 1], words[first + 2]
                    x1, y1 = words[second + 1], words[second + 2]
                    if x1 != "*" and y1 == "*" and x0.lstrip("-").isdigit():
                        nets[net]["segments"].append((int(x0) / dbu, int(x1) / dbu, int(y0) / dbu))
    if dbu is None or not places or not nets:
        raise SystemExit(f"wire_crossings: {def_path} has no units, placement or nets")
    return places, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path", type=Path)
    parser.add_argument("--layer", required=True)
    parser.add_argument("--x", type=float, action="append", required=True)
    parser.add_argument("--y-min", type=float, required=True)
    parser.add_argument("--y-max", type=float, required=True)
    parser.add_argument("--group", action="append", default=[])
    parser.add_argument("--west", type=float, default=0.0)
    parser.add_argument("--channel", type=float, nargs=2, default=(0.0, 0.0))
    args = parser.parse_args()
    places, nets = read(args.def_path, args.layer)
    crossed_any = False
    for x in args.x:
        crossing = [name for name, net in nets.items()
                    if any(min(a, b) < x < max(a, b) and args.y_min < y < args.y_max for a, b, y in net["segments"])]
        crossed_any |= bool(crossing)
        kinds = collections.Counter()
        for name in crossing:
            cells = nets[name]["cells"]
            kind = ("input " if any(c.startswith("input") for c in cells) else "") + \
                   ("output" if any(c.startswith("output") for c in cells) else "")
            kinds[kind.strip() or "internal"] += 1
        print(f"{args.layer} at x = {x:g} um, y {args.y_min:g} to {args.y_max:g}: {len(crossing)} nets "
              f"({', '.join(f'{k} {v}' for k, v in sorted(kinds.items()))})")
        for group in args.group:
            touched = [n for n in crossing if any(c.startswith(group) for c in nets[n]["cells"])]
            ends = [places[c] for n in touched for c in nets[n]["cells"] if not c.startswith(group) and c in places]
            west = sum(1 for e in ends if e < args.west)
            channel = sum(1 for e in ends if args.channel[0] <= e < args.channel[1])
            print(f"  {group}: {len(touched)} nets; other instances {len(ends)}: {west} west of {args.west:g} um, "
                  f"{channel} in {args.channel[0]:g} to {args.channel[1]:g} um, {len(ends) - west - channel} elsewhere")
    if not crossed_any:
        raise SystemExit(f"wire_crossings: no net on {args.layer} crosses any of x = {args.x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
