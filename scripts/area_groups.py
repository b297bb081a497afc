#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import read_def, read_lef_sizes  # noqa: E402
from check_targets import PARTITIONS  # noqa: E402
from hold_cells import HOLD, RAM  # noqa: E402

# GROUPS
REGISTERS = "registers"
CLOCK_GATES = "clock gates"
LOGIC = "logic"
CLOCK_TREE = "clock tree"
REPAIR = "repair buffers"
HOLD_CELLS = "hold cells"
SPARES = "spares"
TAPS = "tap cells"
FILL = "fill and decap"
MACROS = "SRAM macros"
BLOCKS = "partitions"
CELL_GROUPS = (REGISTERS, CLOCK_GATES, LOGIC, CLOCK_TREE, REPAIR, HOLD_CELLS, SPARES, TAPS, FILL)
DESIGN = "design"

# The first rule that matches a component takes it. Spares come before registers and hold cells
# before the rest, so that a spare flop or a buffer that hold repair added is never counted as
# logic or repair. Gates that timing repair remapped (remapN) carry the function and stay logic.
RULES = (
    (BLOCKS, "partition instances", "master", None),
    (MACROS, "fakeram*", "master", RAM),
    (FILL, "FILLER*, DECAP*", "master", re.compile(r"^(FILLER|DECAP)")),
    (TAPS, "TAPCELL*", "master", re.compile(r"^TAPCELL")),
    (SPARES, "spare_N_*", "name", re.compile(r"^spare_\d+_")),
    (HOLD_CELLS, "holdN", "name", HOLD),
    (CLOCK_TREE, "clkbuf*, clkload*", "name", re.compile(r"^clk(buf|load)")),
    (CLOCK_TREE, "*_clock_delayN", "name", re.compile(r"_clock_delay\d*$")),
    (CLOCK_TREE, "*_clock_buffer", "name", re.compile(r"_clock_buffer$")),
    (REPAIR, "inputN, outputN, scan_inputN", "name", re.compile(r"^(input|output|scan_input)\d*$")),
    (REPAIR, "load_slewN, rebufferN", "name", re.compile(r"^(load_slew|rebuffer)\d+$")),
    (CLOCK_GATES, "ICG*", "master", re.compile(r"^ICG")),
    (REGISTERS, "DFF*, SDF*, DHL*, DLL*", "master", re.compile(r"^(DFF|SDF|DHL|DLL)")),
    (LOGIC, "any other cell", "master", re.compile("")),
)
REQUIRED = (
    ("UNITS statement", r"^UNITS DISTANCE MICRONS \d+"),
    ("DIEAREA statement", r"^DIEAREA "),
    ("ROW statements", r"^ROW "),
    ("COMPONENTS section", r"^COMPONENTS \d+ ;.*?^END COMPONENTS"),
    ("PINS section", r"^PINS \d+ ;.*?^END PINS"),
)
COLUMNS = ("level", "group", "cells", "area um2", "share %")


class Failure(Exception):
    pass


def classify(name, master):
    if master in PARTITIONS:
        return RULES[0]
    for rule in RULES[1:]:
        if rule[3].search(name if rule[2] == "name" else master):
            return rule


# LEVELS
def read_level(level, path, sizes):
    if not path.is_file():
        raise Failure(f"{level}: no routed DEF at {path}")
    text = path.read_text()
    for what, pattern in REQUIRED:
        if not re.search(pattern, text, re.M | re.S):
            raise Failure(f"{level}: {path} has no {what}")
    listed = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M).group(1))
    design = read_def(path)
    components = design["components"]
    if len(components) != listed:
        raise Failure(f"{level}: {path} lists {listed} components and {len(components)} were read")

    unsized = Counter()
    unplaced = []
    for name, component in components.items():
        if component["master"] not in sizes:
            unsized[component["master"]] += 1
        if component["status"] == "UNPLACED":
            unplaced.append(name)
    if unsized:
        raise Failure("\n".join(f"{level}: no LEF size for master {master} "
                                f"({count} component{'s' if count > 1 else ''})"
                                for master, count in sorted(unsized.items())))
    if unplaced:
        raise Failure(f"{level}: {len(unplaced)} components are not placed (first {unplaced[0]})")

    result = {"cells": Counter(), "area": Counter(), "rules": Counter(), "instances": Counter()}
    for name, component in components.items():
        master = component["master"]
        group, label, _, _ = classify(name, master)
        width, height = sizes[master]
        result["cells"][group] += 1
        result["area"][group] += width * height
        result["rules"][label] += 1
        if group == BLOCKS:
            result["instances"][master] += 1

    x0, y0, x1, y1 = design["die"]
    rows = design["rows"]
    core = (max(row[2] for row in rows) - min(row[0] for row in rows)) * \
           (max(row[3] for row in rows) - min(row[1] for row in rows))
    result["die"] = (x1 - x0) * (y1 - y0)
    result["core"] = core
    result["placed"] = sum(area for group, area in result["area"].items() if group != FILL)
    result["placed cells"] = sum(count for group, count in result["cells"].items() if group != FILL)
    return result


# The top's own cells with every partition instance's cells added, die and core of the top.
def whole_design(results):
    tops = [level for level, result in results.items() if result["instances"]]
    if len(tops) != 1:
        return None
    top = results[tops[0]]
    if any(master not in results for master in top["instances"]):
        return None
    design = {"cells": Counter(), "area": Counter(), "die": top["die"], "core": top["core"]}
    for level, copies in [(tops[0], 1)] + list(top["instances"].items()):
        for group in CELL_GROUPS + (MACROS,):
            design["cells"][group] += copies * results[level]["cells"][group]
            design["area"][group] += copies * results[level]["area"][group]
    design["placed"] = sum(area for group, area in design["area"].items() if group != FILL)
    design["placed cells"] = sum(count for group, count in design["cells"].items() if group != FILL)
    return design


# TABLES
def table_rows(level, result):
    cell_area = sum(result["area"][group] for group in CELL_GROUPS)
    cell_count = sum(result["cells"][group] for group in CELL_GROUPS)
    rows = []
    for group in CELL_GROUPS:
        share = 100.0 * result["area"][group] / cell_area if cell_area else 0.0
        rows.append([level, group, str(result["cells"][group]), f"{result['area'][group]:.1f}", f"{share:.1f}"])
    rows.append([level, "standard cells", str(cell_count), f"{cell_area:.1f}", "100.0"])
    for group in (MACROS,) if level == DESIGN else (MACROS, BLOCKS):
        rows.append([level, group, str(result["cells"][group]), f"{result['area'][group]:.1f}", ""])
    rows.append([level, "die", "", f"{result['die']:.1f}", ""])
    rows.append([level, "core", "", f"{result['core']:.1f}", ""])
    utilization = "" if level == DESIGN else f"{100.0 * result['placed'] / result['core']:.1f}"
    rows.append([level, "placed", str(result["placed cells"]), f"{result['placed']:.1f}", utilization])
    return rows


def print_table(header, rows, left=1):
    widths = [max(len(row[index]) for row in [header] + rows) for index in range(len(header))]
    for row in [header] + rows:
        print("  ".join(value.ljust(widths[index]) if index < left else value.rjust(widths[index])
                        for index, value in enumerate(row)).rstrip())


def main():
    parser = argparse.ArgumentParser(description="Cell area of routed layouts by group of cells.")
    parser.add_argument("--def", dest="defs", action="append", default=[], required=True,
                        metavar="LEVEL=FILE", help="routed DEF of a level")
    parser.add_argument("--lef", action="append", default=[], required=True, type=Path, metavar="FILE",
                        help="LEF with the sizes of cells, macros and partitions")
    parser.add_argument("--out", type=Path, metavar="FILE", help="write the tables also as TSV")
    arguments = parser.parse_args()

    failures = [f"no LEF at {path}" for path in arguments.lef if not path.is_file()]
    sizes = read_lef_sizes([path for path in arguments.lef if path.is_file()])

    results = {}
    paths = {}
    for item in arguments.defs:
        level, separator, path = item.partition("=")
        if not separator or not level or not path:
            parser.error(f"--def takes LEVEL=FILE, not {item}")
        paths[level] = Path(path)
        try:
            results[level] = read_level(level, Path(path), sizes)
        except (OSError, UnicodeDecodeError, Failure) as error:
            failures += str(error).splitlines()

    # LEVEL TABLES
    rows = []
    for level, result in results.items():
        level_rows = table_rows(level, result)
        rows += level_rows
        print(f"Cell area by group, {level} ({paths[level]})")
        print_table(COLUMNS[1:], [row[1:] for row in level_rows])
        print()
    design = whole_design(results)
    if design:
        design_rows = table_rows(DESIGN, design)
        rows += design_rows
        print("Cell area by group, whole design (the top with every partition instance)")
        print_table(COLUMNS[1:], [row[1:] for row in design_rows])
        print()

    # NOTE AND RULES
    if results:
        print("Shares are of the standard-cell area, fill and taps included. The placed area counts every cell")
        print("but fill and decap, with macros and partitions, and its share is the utilization of the core, as")
        print("the flow reports it before fill.")
        print()
        print("Cells by rule, in order of precedence")
        levels = list(results)
        print_table(["group", "rule"] + levels,
                    [[group, label] + [str(results[level]["rules"][label]) for level in levels]
                     for group, label, _, _ in RULES], left=2)
        print()

    # A failed run leaves no table, so that an earlier one is never taken for its result.
    if arguments.out and failures:
        arguments.out.unlink(missing_ok=True)
    elif arguments.out:
        arguments.out.parent.mkdir(parents=True, exist_ok=True)
        with open(arguments.out, "w", newline="") as out:
            writer = csv.writer(out, delimiter="\t", lineterminator="\n")
            writer.writerow(COLUMNS)
            writer.writerows(rows)

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print("area-groups: FAIL")
        return 1
    print("area-groups: PASS" + (f", table in {arguments.out}" if arguments.out else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
