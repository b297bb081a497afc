#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

import klayout.db as db

# DEF orientations as KLayout rotation codes and mirror flags
ORIENTATIONS = {"N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False), "FS": (0, True), "FN": (2, True)}
NAME_PROPERTY = 1  # the DEF reader keeps each instance's name under this key

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*?\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


def pairs(values, what):
    found = {}
    for value in values:
        name, _, path = value.partition("=")
        if not path:
            sys.exit(f"handoff-gds: {what} takes LEVEL=PATH, not {value}")
        found[name] = Path(path)
    return found


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


# NETLIST AND DEF
def block_instances(netlist, masters):
    found = []
    for line in Path(netlist).read_text().splitlines():
        match = INSTANCE.match(line)
        if match and match.group(1) in masters:
            found.append((match.group(2).lstrip("\\"), match.group(1)))
    return found


def placements(def_file, names):
    found = {}
    units = 1000.0
    statement = ""
    inside = False
    with open(def_file) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and "MICRONS" in words:
                units = float(words[words.index("MICRONS") + 1])
            elif words[0] == "COMPONENTS":
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif inside:
                statement += line
                if ";" not in line:
                    continue
                match = COMPONENT.match(statement.strip())
                statement = ""
                if match and match.group(1).replace("\\", "") in names:
                    name, master, x, y, orient = match.groups()
                    found[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
    return found


def expected_trans(master, x, y, orient, sizes):
    rotation, mirror = ORIENTATIONS[orient]
    trans = db.DTrans(rotation, mirror, 0.0, 0.0)
    width, height = sizes[master]
    box = trans * db.DBox(0, 0, width, height)
    return db.DTrans(rotation, mirror, x - box.left, y - box.bottom)


def same_trans(one, other, tolerance):
    return (one.rot == other.rot and one.is_mirror() == other.is_mirror()
            and abs(one.disp.x - other.disp.x) <= tolerance and abs(one.disp.y - other.disp.y) <= tolerance)


# CHECK
def check(args):
    failures = []
    layout = db.Layout()
    try:
        layout.read(str(args.gds))
    except RuntimeError as error:
        # The reader refuses a stream that defines one cell name twice, so this is also the check
        # for unique cell names.
        print(f"FAIL: {args.gds} cannot be read: {str(error).splitlines()[0]}")
        return 1

    tops = [cell.name for cell in layout.top_cells()]
    if len(tops) != 1:
        failures.append(f"{len(tops)} top cells: {', '.join(sorted(tops)[:10])}")
    elif tops[0] != args.top:
        failures.append(f"the top cell is {tops[0]}, not {args.top}")

    netlists = pairs(args.netlist, "--netlist")
    defs = pairs(args.def_file, "--def")
    sizes = lef_sizes(args.lef)
    levels = set(netlists)
    memories = set(sizes) - levels
    tolerance = layout.dbu / 2
    top = layout.cell(args.top)

    resolved = Counter()
    for level, netlist in netlists.items():
        parent = layout.cell(level)
        if parent is None:
            failures.append(f"no cell {level}")
            continue
        if top is not None and parent.cell_index() != top.cell_index() and parent.cell_index() not in top.called_cells():
            failures.append(f"cell {level} is not under {args.top}")
        instances = block_instances(netlist, set(sizes))
        placed = placements(defs[level], {name for name, _ in instances})
        block_cells = set(sizes) | {f"{level}_{master}" for master in sizes}
        children = [inst for inst in parent.each_inst() if inst.cell.name in block_cells]
        for name, master in instances:
            if name not in placed:
                failures.append(f"{level}: {name} ({master}) is not placed in {defs[level]}")
                continue
            _, x, y, orient = placed[name]
            if orient not in ORIENTATIONS:
                failures.append(f"{level}: {name} has orientation {orient}, which this check does not handle")
                continue
            want = expected_trans(master, x, y, orient, sizes)
            cells = {master} | ({f"{level}_{master}"} if level != args.top else set())
            hits = [inst for inst in children if inst.cell.name in cells and same_trans(inst.dtrans, want, tolerance)
                    and inst.property(NAME_PROPERTY) in (None, name)]
            if len(hits) != 1:
                failures.append(f"{level}: {name} ({master}) at {x:.3f} {y:.3f} {orient} matches "
                                f"{len(hits)} instances of {' or '.join(sorted(cells))}")
                continue
            resolved[(level, master)] += 1

    # Partitions must hold their layouts, and only RAM cells may be empty.
    empty = []
    for index in (top.called_cells() if top is not None else []):
        cell = layout.cell(index)
        if not cell.is_empty():
            continue
        bases = {cell.name} | {cell.name[len(level) + 1:] for level in levels if cell.name.startswith(f"{level}_")}
        if bases & memories:
            empty.append(cell.name)
        else:
            failures.append(f"cell {cell.name} is empty")

    for failure in failures:
        print(f"FAIL: {failure}")
    uses = Counter()
    if top is not None:
        for inst in top.each_inst():
            uses[inst.cell.name] += 1
    uses[args.top] = 1
    partitions = sum(count for (level, master), count in resolved.items() if master in levels)
    memories_placed = sum(count * uses[level] for (level, master), count in resolved.items() if master in memories)
    print(f"handoff-gds: {args.gds}: {'top cell ' + tops[0] if len(tops) == 1 else f'{len(tops)} top cells'}, {layout.cells()} cells, "
          f"{partitions} partition instances and {memories_placed} SRAM macros resolved, "
          f"empty RAM cells {', '.join(sorted(empty)) or 'none'}")
    if failures:
        print(f"handoff-gds: FAIL ({len(failures)} problems)")
        return 1
    print("handoff-gds: PASS")
    return 0


# BAD INPUT
def cut(args):
    layout = db.Layout()
    layout.read(str(args.gds))
    cell = layout.cell(args.cell)
    if cell is None:
        sys.exit(f"handoff-gds: no cell {args.cell} in {args.gds}")
    layout.delete_cell(cell.cell_index())
    layout.write(str(args.output))
    print(f"handoff-gds: {args.output}: {args.gds} without cell {args.cell}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Read the assembled GDS back and resolve every block instance of the netlists in it.")
    commands = parser.add_subparsers(dest="command", required=True)
    checking = commands.add_parser("check")
    checking.add_argument("gds", type=Path)
    checking.add_argument("--top", required=True)
    checking.add_argument("--netlist", action="append", default=[], help="LEVEL=final gate netlist")
    checking.add_argument("--def", dest="def_file", action="append", default=[], help="LEVEL=final DEF")
    checking.add_argument("--lef", action="append", default=[], help="LEF of every block master: SRAMs and partitions")
    cutting = commands.add_parser("cut")
    cutting.add_argument("gds", type=Path)
    cutting.add_argument("--cell", required=True)
    cutting.add_argument("-o", "--output", type=Path, required=True)
    args = parser.parse_args()
    if args.command == "check" and set(pairs(args.netlist, "--netlist")) != set(pairs(args.def_file, "--def")):
        sys.exit("handoff-gds: every --netlist level needs a --def")
    sys.exit(check(args) if args.command == "check" else cut(args))


if __name__ == "__main__":
    main()
