#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import (PART_OUTLINES, PLATFORM_LEF, RELEASE_OUTLINE, UTILIZATION_TOLERANCE,  # noqa: E402
                             read_def, read_lef_sizes)

# TARGETS
# The outline targets (starting utilization, the top's width over height, about 3:1 with the long
# side east-west, and its die area) are the part's, from check_floorplan.py.
SLVT_SHARE = 32.0          # percent of the cells of all levels together
MAX_CHANNEL = 10.0         # um between neighbor partitions
SRAM_MACROS = 13
PART_SRAM_MACROS = {"m256": 9}   # the memory derivative's slices hold one mask table each
PLANNED_CELLS = 111000     # reported beside the count, not judged

TOP = "bfe_top"
PARTITIONS = ("bfe_slice", "bfe_copy")
MACROS = ("fakeram_256x128", "fakeram_256x64", "fakeram7_256x32", "fakeram7_256x256")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FILL = re.compile(r"^(FILLER|DECAP)")
CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FLAVOR_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CORNERS = ("ss", "ff")


class Report:
    def __init__(self):
        self.failures = []

    def fail(self, message):
        self.failures.append(message)
        print(f"FAIL: {message}")


# NETLISTS
# Standard cells by threshold flavor, macros and partition instances, from the leaf instances of
# each level's own module.
def read_netlist(path, module):
    text = Path(path).read_text()
    match = re.search(rf"^module\s+{module}\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise ValueError(f"{path} has no module {module}")
    masters = Counter(master for master, _ in CELL.findall(match.group(1))
                      if master not in ("module", "input", "output", "wire", "inout", "assign"))
    return masters


def vt_mix(masters):
    flavors = Counter()
    for master, count in masters.items():
        found = FLAVOR.search(master)
        if found and not PHYSICAL.match(master):
            flavors[FLAVOR_NAMES[found.group(1)]] += count
    return flavors


def check_cells(report, netlists, sram_macros=SRAM_MACROS):
    masters = {}
    for level, path in netlists.items():
        try:
            masters[level] = read_netlist(path, level)
        except (OSError, ValueError) as error:
            report.fail(f"cells: cannot read the netlist of {level}: {error}")
    if len(masters) != len(netlists):
        return
    copies = {level: masters[TOP].get(level, 0) for level in PARTITIONS}
    copies[TOP] = 1
    for level in PARTITIONS:
        if copies[level] == 0:
            report.fail(f"cells: {TOP} holds no instance of {level}")

    print("Threshold flavors of the standard cells, final netlists")
    print(f"{'level':10} {'copies':>6} {'cells':>8} {'RVT':>7} {'LVT':>7} {'SLVT':>7} {'SLVT %':>7}")
    total = Counter()
    for level in (TOP,) + PARTITIONS:
        flavors = vt_mix(masters[level])
        cells = sum(flavors.values())
        if cells == 0:
            report.fail(f"cells: the netlist of {level} has no standard cells")
            continue
        print(f"{level:10} {copies[level]:6} {cells:8} {flavors['RVT']:7} {flavors['LVT']:7} {flavors['SLVT']:7} "
              f"{100.0 * flavors['SLVT'] / cells:7.1f}")
        for name, count in flavors.items():
            total[name] += count * copies[level]
    cells = sum(total.values())
    if cells == 0:
        return
    share = 100.0 * total["SLVT"] / cells
    print(f"{'all':10} {'':6} {cells:8} {total['RVT']:7} {total['LVT']:7} {total['SLVT']:7} {share:7.1f}")
    if share > SLVT_SHARE:
        report.fail(f"cells: SLVT is {share:.1f}% of all cells, at most {SLVT_SHARE}%")

    macros = sum(masters[level].get(macro, 0) * copies[level] for level in (TOP,) + PARTITIONS for macro in MACROS)
    print(f"SRAM macros: {macros}, cells as placed: {cells} (planned about {PLANNED_CELLS})")
    if macros != sram_macros:
        report.fail(f"cells: {macros} SRAM macros, not {sram_macros}")
    print()


# STARTING UTILIZATION
# Every component of the floorplan DEF counts: synthesized cells after the scan flop swap, port
# buffers, taps and macros, over the core that the rows span.
def cell_lefs():
    lefs = sorted(PLATFORM_LEF.glob("asap7sc7p5t_28_*_1x_220121a.lef"))
    return lefs + [PLATFORM_LEF / f"{macro}.lef" for macro in MACROS]


def check_utilization(report, floorplans, outline):
    sizes = read_lef_sizes(cell_lefs())
    print("Starting utilization, floorplan databases")
    print(f"{'level':10} {'cells um2':>10} {'macros um2':>10} {'core um2':>10} {'util %':>7}")
    for level, path in floorplans.items():
        try:
            design = read_def(path)
        except (OSError, AttributeError) as error:
            report.fail(f"utilization: cannot read the floorplan of {level}: {error}")
            continue
        if not design["rows"]:
            report.fail(f"utilization: the floorplan of {level} has no rows")
            continue
        x0 = min(row[0] for row in design["rows"])
        y0 = min(row[1] for row in design["rows"])
        x1 = max(row[2] for row in design["rows"])
        y1 = max(row[3] for row in design["rows"])
        core = (x1 - x0) * (y1 - y0)
        cells = 0.0
        macros = 0.0
        unknown = set()
        for component in design["components"].values():
            size = sizes.get(component["master"])
            if size is None:
                unknown.add(component["master"])
            elif component["master"] in MACROS:
                macros += size[0] * size[1]
            else:
                cells += size[0] * size[1]
        if unknown:
            report.fail(f"utilization: no size for {', '.join(sorted(unknown))} in {level}")
            continue
        utilization = 100.0 * (cells + macros) / core
        print(f"{level:10} {cells:10.1f} {macros:10.1f} {core:10.1f} {utilization:7.1f}")
        if abs(utilization - outline.utilization) > UTILIZATION_TOLERANCE:
            report.fail(f"utilization: {level} starts at {utilization:.1f}%, target {outline.utilization}% "
                        f"within {UTILIZATION_TOLERANCE}")
    print()


# TOP OUTLINE AND CHANNELS
# Only the die and the partition instances are read from the top's DEF.
def read_top_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        raise ValueError(f"{path} has no DIEAREA")
    placed = []
    pattern = rf"^\s*-\s+(\S+)\s+({'|'.join(PARTITIONS)})\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
    for name, master, x, y, orientation in re.findall(pattern, text, re.M):
        placed.append((name, master, int(x) / units, int(y) / units, orientation))
    return tuple(int(value) / units for value in die.groups()), placed


def check_outline(report, top_def, partition_lefs, outline):
    try:
        die, placed = read_top_def(top_def)
        sizes = read_lef_sizes(partition_lefs)
    except (OSError, AttributeError, ValueError) as error:
        report.fail(f"outline: cannot read the top's layout: {error}")
        return
    width = die[2] - die[0]
    height = die[3] - die[1]
    ratio = width / height
    print(f"Top outline: {width:.2f} x {height:.2f} um, {ratio:.2f}:1")
    low, high = outline.outline_ratio
    if not low <= ratio <= high:
        report.fail(f"outline: the top is {ratio:.2f}:1, wanted about 3:1 "
                    f"({low} to {high}) with the long side east-west")
    if outline.die_area is not None:
        area = width * height
        print(f"Top die area: {area:.1f} um2, at most {outline.die_area:.0f}")
        if area > outline.die_area:
            report.fail(f"outline: the top's die area is {area:.1f} um2, at most {outline.die_area:.0f}")

    boxes = []
    for name, master, x, y, orientation in placed:
        if master not in sizes:
            report.fail(f"outline: no LEF size for {master}")
            return
        box_width, box_height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            box_width, box_height = box_height, box_width
        boxes.append((x, y, x + box_width, y + box_height, name))
    expected = 5
    if len(boxes) != expected:
        report.fail(f"outline: {len(boxes)} partition instances in the top's layout, not {expected}")
        return
    boxes.sort()
    print(f"{'west':10} {'east':10} {'channel um':>10}")
    for west, east in zip(boxes, boxes[1:]):
        channel = east[0] - west[2]
        print(f"{west[4]:10} {east[4]:10} {channel:10.3f}")
        if channel < 0:
            report.fail(f"outline: {west[4]} and {east[4]} overlap by {-channel:.3f} um")
        elif channel > MAX_CHANNEL:
            report.fail(f"outline: the channel between {west[4]} and {east[4]} is {channel:.3f} um, at most {MAX_CHANNEL}")
        if abs(west[1] - east[1]) > 0.001:
            report.fail(f"outline: {west[4]} and {east[4]} are not in one row")
    print(f"front end region {boxes[0][0] - die[0]:.2f} um wide, north strip {die[3] - max(box[3] for box in boxes):.2f} um")
    print()


# OUTLINE BY LEVEL
# Die and core of each level, with its utilization at the floorplan, counted as above, and as
# placed, where fill and decap cells are left out and the top counts its partition instances.
# Each partition's final DEF is read beside its floorplan DEF and the top's floorplan DEF beside
# its final DEF. The table is a report: a layout that it cannot read leaves dashes and a note, and
# fails nothing.
ROW_HEIGHT = 0.27
OUTLINE_SECTIONS = (
    ("UNITS statement", r"^UNITS DISTANCE MICRONS (\d+)"),
    ("DIEAREA statement", r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"),
    ("COMPONENTS section", r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS"),
)


def read_outline(path):
    text = Path(path).read_text()
    found = []
    for name, pattern in OUTLINE_SECTIONS:
        match = re.search(pattern, text, re.M | re.S)
        if not match:
            raise ValueError(f"{path} has no {name}")
        found.append(match)
    units_match, die_match, components_match = found
    units = int(units_match.group(1))
    die = [int(value) / units for value in die_match.groups()]
    rows = []
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M):
        x, y, count, step = (int(value) for value in row.groups())
        width = count * step if count > 1 else 0
        rows.append((x / units, y / units, (x + width) / units, y / units + ROW_HEIGHT))
    if not rows:
        raise ValueError(f"{path} has no rows")
    masters = Counter(re.findall(r"^\s*-\s+\S+\s+(\S+)", components_match.group(1), re.M))
    return die, rows, masters


# Die area, core area and utilization of one layout.
def measure_outline(path, sizes, placed):
    die, rows, masters = read_outline(path)
    unknown = sorted(master for master in masters if master not in sizes)
    if unknown:
        raise ValueError(f"no size for {', '.join(unknown)} in {path}")
    core = (max(row[2] for row in rows) - min(row[0] for row in rows)) * \
        (max(row[3] for row in rows) - min(row[1] for row in rows))
    area = sum(sizes[master][0] * sizes[master][1] * count for master, count in masters.items()
               if not (placed and FILL.match(master)))
    return (die[2] - die[0]) * (die[3] - die[1]), core, 100.0 * area / core


def report_outlines(floorplans, top_def, partition_lefs):
    sizes = read_lef_sizes(cell_lefs() + [path for path in partition_lefs if Path(path).exists()])
    layouts = {TOP: (Path(top_def).parent / "floorplan.def", Path(top_def))}
    for level in PARTITIONS:
        layouts[level] = (Path(floorplans[level]), Path(floorplans[level]).parent / "final.def")
    print("Outline by level, floorplan and final layouts")
    print(f"{'level':10} {'die um2':>10} {'core um2':>10} {'start %':>7} {'placed %':>8}")
    notes = []
    for level, (floorplan, final) in layouts.items():
        measured = {}
        for stage, path in (("floorplan", floorplan), ("final", final)):
            try:
                measured[stage] = measure_outline(path, sizes, stage == "final")
            except (OSError, ValueError) as error:
                notes.append(f"note: {level}, {stage} layout: {error}")
        die, core = (measured.get("final") or measured.get("floorplan") or (None, None))[:2]
        start = measured["floorplan"][2] if "floorplan" in measured else None
        placed = measured["final"][2] if "final" in measured else None
        columns = [(die, 10), (core, 10), (start, 7), (placed, 8)]
        print(f"{level:10} " + " ".join(f"{value:{width}.1f}" if value is not None else "-".rjust(width)
                                        for value, width in columns))
    for note in notes:
        print(note)
    print()


# CLOCK ARRIVALS
# The flat timing sessions give, for each level's instances, the mean clock arrival of all its
# registers, of its port registers and of each of its clock gates' branches. Every partition's
# registers must arrive within CLOCK_BALANCE of the top's own at each corner. Port skew and the
# spread of the gated branches are reported.
CLOCK_BALANCE = 10.0         # ps between a partition's mean register arrival and the top's


def check_clocks(report, flat):
    for corner in CORNERS:
        path = flat / f"func_{corner}" / "clocks.tsv"
        if not path.exists():
            report.fail(f"clocks: no clock report at {path} (run the flat timing first)")
            continue
        with open(path) as table:
            rows = list(csv.DictReader(table, delimiter="\t"))
        instances = {row["instance"] for row in rows}
        if TOP not in instances or len(instances) < 6:
            report.fail(f"clocks: {path} lists {len(instances)} instances, not the top and its 5 partitions")
            continue
        top_insertion = float(next(row for row in rows if row["instance"] == TOP)["insertion_ps"])
        print(f"Clock arrival at core_clk registers, func mode, {corner.upper()} (ps)")
        print(f"{'instance':10} {'registers':>9} {'insertion':>9} {'vs top':>7} {'pin':>7} {'own':>7} "
              f"{'port regs':>9} {'port mean':>9} {'port skew':>9} {'branches':>8} {'spread':>7}")
        for row in rows:
            insertion = float(row["insertion_ps"])
            pin = float(row["clock_pin_ps"])
            mean = float(row["port_mean_ps"])
            skew = float(row["port_max_ps"]) - float(row["port_min_ps"])
            branches = row.get("branches", "")
            spread = f"{float(row['branch_spread_ps']):7.1f}" if row.get("branch_spread_ps") else f"{'':7}"
            print(f"{row['instance']:10} {int(row['registers']):9} {insertion:9.1f} {insertion - top_insertion:7.1f} "
                  f"{pin:7.1f} {insertion - pin:7.1f} {int(row['port_registers']):9} {mean:9.1f} {skew:9.1f} "
                  f"{branches:>8} {spread}")
            if row["instance"] != TOP and abs(insertion - top_insertion) > CLOCK_BALANCE:
                report.fail(f"clocks: {row['instance']} registers arrive {insertion - top_insertion:+.1f} ps from "
                            f"the top's at {corner.upper()}, at most {CLOCK_BALANCE:.0f}")
        print()


def main():
    parser = argparse.ArgumentParser(description="Hold the final layouts to the targets that the sign-off command "
                                     "does not measure, and report the clock arrivals of flat timing.")
    parser.add_argument("--build", type=Path, default=Path("build"))
    parser.add_argument("--flat", type=Path, help="flat timing folder (default BUILD/checks/flat)")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=FILE")
    parser.add_argument("--floorplan", action="append", default=[], metavar="LEVEL=FILE")
    parser.add_argument("--top-def", type=Path)
    parser.add_argument("--partition-lef", action="append", default=[], type=Path)
    parser.add_argument("--part", choices=sorted(PART_OUTLINES),
                        help="a part with outlines of its own (default: the outlines of release 1.0)")
    parser.add_argument("--expect-fail", action="append", default=[], metavar="PATTERN",
                        help="pass only if, for each PATTERN, a failure matches it")
    arguments = parser.parse_args()

    build = arguments.build
    netlists = {level: build / level / "pnr" / "final.v" for level in (TOP,) + PARTITIONS}
    netlists.update(item.split("=", 1) for item in arguments.netlist)
    floorplans = {level: build / level / "pnr" / "floorplan.def" for level in PARTITIONS}
    floorplans.update(item.split("=", 1) for item in arguments.floorplan)
    top_def = arguments.top_def or build / TOP / "pnr" / "final.def"
    partition_lefs = arguments.partition_lef or [build / level / "views" / f"{level}.lef" for level in PARTITIONS]
    flat = arguments.flat or build / "checks" / "flat"

    outline = PART_OUTLINES.get(arguments.part, RELEASE_OUTLINE)
    report = Report()
    check_cells(report, netlists, PART_SRAM_MACROS.get(arguments.part, SRAM_MACROS))
    check_utilization(report, floorplans, outline)
    check_outline(report, top_def, partition_lefs, outline)
    report_outlines(floorplans, top_def, partition_lefs)
    check_clocks(report, flat)
    if arguments.expect_fail:
        missed = [pattern for pattern in arguments.expect_fail
                  if not any(re.search(pattern, failure) for failure in report.failures)]
        for pattern in missed:
            print(f"targets: expected a failure matching '{pattern}', found none")
        if not missed:
            print(f"targets: failed as expected ({len(report.failures)} failures)")
        return 1 if missed else 0
    print(f"targets: {'FAIL' if report.failures else 'PASS'} ({len(report.failures)} failures)")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
