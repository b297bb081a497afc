#!/usr/bin/env python3
"""Shapes of each metal and via layer that differ between two routed DEFs of one design.

Each net's wiring is read as a set of shapes: a wire segment (layer, ends, patches) or a via (its
cut layers at a point). A shape counts as removed when only the base has it on that net, and as
added when only the new DEF has it. Components, special nets and the rest must be equal.
"""

import argparse
import re
import sys
from collections import Counter

VIA_LAYERS = {"VIA12": ["V1"], "VIA23": ["V2"], "VIA34": ["V3"], "VIA45": ["V4"], "VIA56": ["V5"],
              "VIA67": ["V6"], "VIA78": ["V7"], "VIA89": ["V8"], "VIA9Pad": ["V9"]}


def sections(path):
    """The DEF's text outside the NETS section, and each net's wiring as a list of shapes."""
    other = []
    nets = {}
    inside = False
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                inside = False
                continue
            if not inside:
                other.append(line)
                continue
            if line.startswith("    - "):
                current = line.split()[1]
                nets[current] = []
            nets[current].append(line)
    return other, {name: shapes("".join(lines)) for name, lines in nets.items()}


def shapes(text):
    found = Counter()
    for statement in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
        statement = statement.strip().rstrip(";").strip()
        match = re.match(r"(M\d+|Pad)\s+(.*)$", statement, re.S)
        if not match:
            continue
        layer, rest = match.groups()
        rest = " ".join(rest.split())
        via = re.search(r"\b(VIA\w+)\b", rest)
        points = re.findall(r"\(([^)]*)\)", rest)
        if len(points) > 1 or "RECT" in rest:
            found[(layer, rest if not via else re.sub(r"\s*\b" + via.group(1) + r"\b.*$", "", rest))] += 1
        if via:
            for cut in VIA_LAYERS.get(via.group(1), [via.group(1)]):
                found[(cut, f"{via.group(1)} at {points[-1] if points else rest}")] += 1
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--held", nargs="*", default=[], help="layers that must not change")
    parser.add_argument("-o", "--output", required=True, help="table of shapes added and removed by layer")
    arguments = parser.parse_args()

    base_other, base_nets = sections(arguments.base)
    new_other, new_nets = sections(arguments.new)
    strip = lambda lines: [line for line in lines if not line.startswith(("#", "VERSION"))]
    if strip(base_other) != strip(new_other):
        sys.exit("mask_changes: the DEFs differ outside their NETS sections")

    layers = [f"{kind}{index}" for index in range(1, 10) for kind in ("M", "V")]
    added = Counter()
    removed = Counter()
    total = Counter()
    changed_nets = set()
    for name in set(base_nets) | set(new_nets):
        before = base_nets.get(name, Counter())
        after = new_nets.get(name, Counter())
        for (layer, _), count in before.items():
            total[layer] += count
        if before == after:
            continue
        changed_nets.add(name)
        for (layer, _), count in (before - after).items():
            removed[layer] += count
        for (layer, _), count in (after - before).items():
            added[layer] += count
    with open(arguments.output, "w") as handle:
        handle.write(f"nets whose wiring differs: {len(changed_nets)}\n")
        handle.write("layer  base_shapes  removed  added  changed\n")
        for layer in layers:
            changed = "yes" if added[layer] or removed[layer] else "no"
            handle.write(f"{layer:<6} {total[layer]:>11}  {removed[layer]:>7}  {added[layer]:>5}  {changed}\n")
        handle.write("nets: " + " ".join(sorted(changed_nets)) + "\n")
    print(open(arguments.output).read().rstrip())
    broken = [layer for layer in arguments.held if added[layer] or removed[layer]]
    if broken:
        sys.exit(f"mask_changes: a held layer changed: {' '.join(broken)}")
    if arguments.held:
        print(f"mask_changes: the held layers are unchanged ({' '.join(arguments.held)})")


if __name__ == "__main__":
    main()
