#!/usr/bin/env python3
import argparse
import gzip
import json
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

RAMS = "RAMs"
CLOCK = "clock network"
REGISTERS = "registers"
PARTITIONS = "hardened partitions"
FILL = "fill/tap"
OTHER = "other logic"
GROUPS = (RAMS, CLOCK, REGISTERS, PARTITIONS, FILL, OTHER)
KINDS = ("internal", "switching", "leakage", "stated")
TOLERANCE_MW = 1e-6
SHOWN = 5

RULE = (
    f"{RAMS}: macros of the run's macro Liberty files that are not hardened partitions, with the "
    "power.macro_mw of the configuration as 'stated'. "
    f"{CLOCK}: cells with an output that carries a clock in the run's clock session (GROUP clock "
    "in clocks.log), held equal to the drivers of the DEF's USE CLOCK nets. "
    f"{REGISTERS}: the timer's registers (GROUP sequential) that are not in the clock network. "
    f"{PARTITIONS}: blocks that the report counts with the power of their own run. "
    f"{FILL}: cells with no Liberty view and no signal net. "
    f"{OTHER}: every other cell of the Liberty files."
)

NOTE_BLOCK = re.compile(r"^each (\S+) counts with the (\S+) mW of its own run$")
GROUP_LINE = re.compile(r"^GROUP (\w+) (\S+)$", re.M)
LIBRARY_TOKEN = re.compile(
    r"\b(cell|pin|bus)\s*\(\s*\"?([^\"\)]+?)\"?\s*\)|\bdirection\s*:\s*\"?(\w+)|\b(ff|latch|ff_bank|latch_bank)\s*\(|"
    r"\b(clock_gating_integrated_cell)\b")


class Failure(Exception):
    pass


def need(path):
    if not path.is_file():
        raise Failure(f"{path}: file missing")
    return path


def plain(name):
    return name.replace("\\", "")


def listed(text, names):
    return f"{text} ({len(names)}): {', '.join(sorted(names)[:SHOWN])}" + (" ..." if len(names) > SHOWN else "")


# LIBERTY
# Cell names, output pins and storage elements of the views that the power run read.
class Library:
    def __init__(self):
        self.outputs = {}
        self.storage = set()
        self.gates = set()
        self.read = {}

    def load(self, path):
        if path in self.read:
            return self.read[path]
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(need(path), "rt", errors="replace") as stream:
            text = stream.read()
        names, cell, pin = set(), None, None
        for match in LIBRARY_TOKEN.finditer(text):
            kind, name, direction, storage, gate = match.groups()
            if kind == "cell":
                cell, pin = name.strip(), None
                names.add(cell)
                self.outputs.setdefault(cell, set())
            elif kind:
                pin = name.strip()
            elif direction and cell and pin and direction == "output":
                self.outputs[cell].add(pin)
            elif storage and cell:
                self.storage.add(cell)
            elif gate and cell:
                self.gates.add(cell)
        self.read[path] = names
        return names


def is_output(library, master, pin):
    pins = library.outputs.get(master, ())
    return pin in pins or pin.split("[")[0] in pins


# DEF
def read_def(path):
    text = need(path).read_text()
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise Failure(f"{path}: no COMPONENTS section")
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", section[1], re.M):
        components[plain(match[1])] = match[2]
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise Failure(f"{path}: no NETS section")
    connected, clock_pins = set(), []
    for entry in section[1].split(";"):
        head, _, options = entry.partition("+")
        pins = [(plain(inst), plain(pin)) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head) if inst != "PIN"]
        connected.update(inst for inst, _ in pins)
        if re.search(r"\bUSE\s+CLOCK\b", options):
            clock_pins.extend(pins)
    return components, connected, clock_pins


# CONFIGURATION
def stated_power(config, name):
    """power.macro_mw of the level's configuration and the files that it includes."""
    # A variant's configuration (NAME-VARIANT) is the file NAME_VARIANT.toml.
    path = config / f"{name}.toml"
    if not path.is_file() and (config / f"{name.replace('-', '_')}.toml").is_file():
        path = config / f"{name.replace('-', '_')}.toml"
    stated, pending, seen = {}, [need(path)], set()
    while pending:
        path = pending.pop()
        if path in seen:
            continue
        seen.add(path)
        with open(path, "rb") as stream:
            data = tomllib.load(stream)
        stated |= data.get("power", {}).get("macro_mw", {})
        included = data.get("include", [])
        for other in [included] if isinstance(included, str) else included:
            candidates = (config.parent / other, config / Path(other).name)
            pending.append(next((candidate for candidate in candidates if candidate.is_file()), candidates[0]))
            need(pending[-1])
    return stated


# ONE LEVEL
class Level:
    def __init__(self, folder):
        self.folder = folder
        self.report = json.loads(need(folder / "report.json").read_text())
        self.name = self.report.get("name") or folder.name
        self.figures = self.report.get("figures", {})
        self.groups = {group: [0] + [0.0] * (len(KINDS) + 1) for group in GROUPS}  # cells, kinds, total
        self.masters = {group: Counter() for group in GROUPS}
        self.master_power = {group: Counter() for group in GROUPS}
        self.blocks = {}  # master: (count, mW in the report's note)
        self.problems = []
        power = self.report.get("checks", {}).get("power", {})
        self.run = next((item["text"] for item in power.get("items", []) if item.get("name") == "total"), "")
        for note in power.get("notes", []):
            if match := NOTE_BLOCK.match(note):
                self.blocks[match[1]] = (0, match[2])

    def add(self, group, master, values):
        row = self.groups[group]
        row[0] += 1
        for index, value in enumerate(values, 1):
            row[index] += value
        self.masters[group][master] += 1
        self.master_power[group][master] += values[-1]

    def total(self, group=None):
        rows = [self.groups[group]] if group else self.groups.values()
        return sum(row[-1] for row in rows)

    def column(self, index):
        return sum(row[index] for row in self.groups.values())


def libraries_of(folder, library):
    """The standard cell and macro Liberty files of the run, from power.tcl and the folder's macro copies."""
    script = need(folder / "power" / "power.tcl").read_text()
    match = re.search(r"^set ::so::libs \[list (.*)\]$", script, re.M)
    if not match:
        raise Failure(f"{folder / 'power' / 'power.tcl'}: no list of Liberty files")
    paths = re.findall(r"\"([^\"]+)\"", match[1])
    macro_names = [Path(path).name for path in paths if re.search(r"/power/macro\d+\.lib$", path)]
    cells, macros = set(), set()
    for path in paths:
        if Path(path).name not in macro_names:
            cells |= library.load(Path(path))
    for name in macro_names:
        macros |= library.load(folder / "power" / name)
    return cells, macros


def measure(folder, config, library):
    level = Level(folder)
    power = folder / "power"
    rows = [line.split("\t") for line in need(power / "instances.tsv").read_text().splitlines()[1:]]
    clock_log = need(power / "clocks.log").read_text()
    components, connected, clock_pins = read_def(folder / "layout" / "final.def")
    cells, macros = libraries_of(folder, library)
    stated = stated_power(config, level.name)

    # INSTANCES AGAINST THE LAYOUT
    names = set()
    for number, row in enumerate(rows, 2):
        if len(row) != 6:
            level.problems.append(f"instances.tsv line {number} has {len(row)} fields, not 6")
            continue
        names.add(row[0])
    if missing := components.keys() - names:
        level.problems.append(listed("instances of the layout without a line in instances.tsv", missing))
    if extra := names - components.keys():
        level.problems.append(listed("lines of instances.tsv for instances that the layout lacks", extra))

    # GROUPS OF THE CLOCK SESSION
    timer = defaultdict(set)
    for kind, name in GROUP_LINE.findall(clock_log):
        timer[kind].add(name)
    if unknown := (timer["clock"] | timer["sequential"]) - components.keys():
        level.problems.append(listed("instances in the groups of clocks.log that the layout lacks", unknown))
    if "SCRIPT FINISHED" not in clock_log:
        level.problems.append("clocks.log does not end with SCRIPT FINISHED")

    # The clock network is what the timer carries a clock through. The DEF's USE CLOCK nets must
    # name the same drivers, or the rule is in doubt.
    drivers = {inst for inst, pin in clock_pins if inst in components and is_output(library, components[inst], pin)}
    if drivers != timer["clock"]:
        level.problems.append(
            f"the clock session and the DEF's USE CLOCK nets disagree on the clock network: "
            f"{len(timer['clock'] - drivers)} cells only in clocks.log ({', '.join(sorted(timer['clock'] - drivers)[:SHOWN])}), "
            f"{len(drivers - timer['clock'])} only in the DEF ({', '.join(sorted(drivers - timer['clock'])[:SHOWN])})")

    # CLASSIFICATION
    count = Counter(components.values())
    for master, (_, milliwatts) in list(level.blocks.items()):
        level.blocks[master] = (count[master], milliwatts)
        if not count[master]:
            level.problems.append(f"the report counts {master} with its own run, but the layout places none")
    for master, milliwatts in stated.items():
        if not count[master] or master not in macros:
            level.problems.append(f"power.macro_mw gives {master}, which is not a placed macro of this level")
    faults = defaultdict(list)
    for row in rows:
        if len(row) != 6 or row[0] not in components:
            continue
        name, master = row[0], row[1]
        try:
            values = [float(value) * 1e3 for value in row[2:6]]
        except ValueError:
            faults["instances whose power in instances.tsv is not a number"].append(name)
            continue
        if abs(values[3] - sum(values[:3])) > TOLERANCE_MW:
            faults["instances whose total in instances.tsv is not the sum of its parts"].append(name)
        # The timer's total of an instance can differ from the sum of its parts in the last digits,
        # and the report adds the totals, so the total column is kept apart from the parts.
        parts, total = values[:3], values[3]
        if master != components[name]:
            faults["instances with another master in instances.tsv than in the layout"].append(f"{name} ({master}, {components[name]})")
        if master in level.blocks:
            level.add(PARTITIONS, master, parts + [0.0, total])
        elif master in macros:
            level.add(RAMS, master, parts + [stated.get(master, 0.0), total + stated.get(master, 0.0)])
        elif name in timer["clock"]:
            level.add(CLOCK, master, parts + [0.0, total])
        elif name in timer["sequential"]:
            level.add(REGISTERS, master, parts + [0.0, total])
        elif master not in cells and name not in connected:
            level.add(FILL, master, parts + [0.0, total])
            if any(values):
                faults["instances with no Liberty view and no signal net that draw power"].append(f"{name} ({master})")
        elif master in cells:
            level.add(OTHER, master, parts + [0.0, total])
            if master in library.storage and master not in library.gates:
                faults["instances that store state but are not among the timer's registers"].append(f"{name} ({master})")
        else:
            faults["instances that cannot be classified"].append(f"{name} ({master})")
    for text, names in faults.items():
        level.problems.append(listed(text, names))
    return level


# PARTITIONS AT THE TOP
def block_level(levels, master):
    """The run of a hardened block, by its module: a part's configurations carry a suffix (bfe_slice-lp)."""
    return levels.get(master) or next((level for level in levels.values() if level.report.get("top") == master), None)


def add_partitions(level, levels):
    for master, (count, milliwatts) in level.blocks.items():
        own = block_level(levels, master)
        if own is None:
            raise Failure(f"{level.name}: {master} counts with the power of its own run; give its sign-off folder too")
        if f"{own.total():.4g}" != milliwatts:
            level.problems.append(f"{master} counts with {milliwatts} mW in the report, but its folder {own.folder} gives {own.total():.4g} mW")
        row = level.groups[PARTITIONS]
        for index in range(1, len(KINDS) + 2):
            row[index] += count * own.column(index)


# CHECKS AGAINST THE REPORT
def judge(level):
    figures = level.figures
    own = {group: level.total(group) for group in GROUPS if group != PARTITIONS}
    expected = (
        ("power_mw", level.total()),
        ("internal_power_mw", level.column(1) - level.groups[PARTITIONS][1]),
        ("switching_power_mw", level.column(2) - level.groups[PARTITIONS][2]),
        ("leakage_power_mw", level.column(3) - level.groups[PARTITIONS][3]),
        ("clock_power_mw", own[CLOCK]),
        ("sequential_power_mw", own[REGISTERS]),
        ("macro_power_mw", own[RAMS] + level.total(PARTITIONS)),
        ("combinational_power_mw", own[FILL] + own[OTHER]),
    )
    for key, value in expected:
        if key not in figures:
            level.problems.append(f"report.json has no figure {key}")
        elif abs(figures[key] - value) > TOLERANCE_MW:
            words = "the groups add up to" if key == "power_mw" else "the breakdown gives"
            level.problems.append(f"{words} {value:.6f} mW, but the report's {key} is {figures[key]:.6f} mW")


# TABLES
def show(number):
    return f"{number:.3f}"


def change(before, after):
    return [show(before), show(after), f"{after - before:+.3f}"]


def table(header, rows):
    lines = [header] + rows
    widths = [max(len(str(line[column])) for line in lines) for column in range(len(header))]
    text = []
    for line in lines:
        cells = [str(line[0]).ljust(widths[0])] + [str(value).rjust(width) for value, width in zip(line[1:], widths[1:])]
        text.append("  ".join(cells).rstrip())
    return "\n".join(text)


def level_table(level):
    rows = [[group, level.groups[group][0]] + [show(value) for value in level.groups[group][1:]] for group in GROUPS]
    rows.append(["sum", sum(row[0] for row in level.groups.values())] + [show(level.column(index)) for index in range(1, len(KINDS) + 2)])
    return table(["group", "cells"] + list(KINDS) + ["total"], rows)


def expanded(top, levels):
    """mW by group with each partition instance opened, and the columns that make it up."""
    columns = [(f"{top.name} own", 1, top)]
    columns += [(f"{master} x{count}", count, block_level(levels, master)) for master, (count, _) in top.blocks.items()]
    values = {group: [count * level.total(group) for _, count, level in columns] for group in GROUPS if group != PARTITIONS}
    return [name for name, _, _ in columns], values


def design_table(top, levels):
    names, values = expanded(top, levels)
    rows = [[group] + [show(value) for value in values[group]] + [show(sum(values[group]))] for group in values]
    sums = [sum(values[group][index] for group in values) for index in range(len(names))]
    rows.append(["sum"] + [show(value) for value in sums] + [show(sum(sums))])
    return table(["group"] + names + ["design"], rows)


def masters_table(level, base, group):
    masters = sorted(level.masters[group].keys() | (base.masters[group].keys() if base else set()))
    rows = []
    for master in masters:
        if base:
            rows.append([master, base.masters[group][master], level.masters[group][master]]
                        + change(base.master_power[group][master], level.master_power[group][master]))
        else:
            rows.append([master, level.masters[group][master], show(level.master_power[group][master])])
    header = ["cell", "base cells", "cells", "base", "current", "change"] if base else ["cell", "cells", "total"]
    return table(header, rows)


# RUN
def load_set(folders, config, library, label):
    levels = {}
    for folder in folders:
        level = measure(Path(folder), config, library)
        if level.name in levels:
            raise Failure(f"{label}: {level.name} is given twice")
        levels[level.name] = level
    for level in levels.values():
        if level.blocks:
            add_partitions(level, levels)
        judge(level)
    problems = [f"{label} {level.name} ({level.folder}): {problem}" for level in levels.values() for problem in level.problems]
    if problems:
        raise Failure("\n".join(problems))
    return levels


def main():
    parser = argparse.ArgumentParser(description="Sign-off power of each level by group of cells. " + RULE)
    parser.add_argument("folders", nargs="+", help="sign-off folders, one per level (each holds power/ and report.json)")
    parser.add_argument("--config", default="signoff", help="folder of the sign-off configurations (power.macro_mw)")
    parser.add_argument("--base", nargs="+", default=[], help="an earlier run's sign-off folders, to print the change")
    parser.add_argument("--base-config", help="configurations of the earlier run (default: --config)")
    parser.add_argument("--masters", choices=GROUPS, help="also list the cells of this group by master")
    args = parser.parse_args()

    library = Library()
    try:
        levels = load_set(args.folders, Path(args.config), library, "current")
        bases = load_set(args.base, Path(args.base_config or args.config), library, "base") if args.base else {}
    except Failure as failure:
        print(f"power-breakdown: FAIL\n{failure}", file=sys.stderr)
        return 1

    order = sorted(levels.values(), key=lambda level: bool(level.blocks))
    for level in order:
        print(f"{level.name}: {level.run}")
        print(f"  from {level.folder}")
        print(level_table(level))
        if args.masters:
            print()
            print(masters_table(level, bases.get(level.name), args.masters))
        print()
    print("'stated' is the power that the configuration's power.macro_mw adds to each macro, not split by kind.")
    print(f"Every sum equals the report's power_mw within {TOLERANCE_MW:g} mW.")

    tops = [level for level in order if level.blocks]
    for top in tops:
        print()
        print(f"{top.name} with each partition instance opened, mW")
        print(design_table(top, levels))

    if bases:
        for level in order:
            # A variant (NAME-VARIANT) is compared with the base run of its level NAME.
            base = bases.get(level.name) or bases.get(level.name.split("-")[0])
            if not base:
                print(f"\n{level.name}: no base run given")
                continue
            rows = [[group, base.groups[group][0], level.groups[group][0]] + change(base.total(group), level.total(group))
                    for group in GROUPS]
            rows.append(["sum", sum(row[0] for row in base.groups.values()), sum(row[0] for row in level.groups.values())]
                        + change(base.total(), level.total()))
            print(f"\n{level.name}: change from {base.folder}, mW")
            print(table(["group", "base cells", "cells", "base", "current", "change"], rows))
        for top in tops:
            if top.name in bases and all(master in bases for master in top.blocks):
                names, after = expanded(top, levels)
                base_names, before = expanded(bases[top.name], bases)
                if names != base_names:
                    print(f"\n{top.name}: the partitions differ from the base run ({', '.join(base_names)}), so no design change is given")
                    continue
                rows = [[group] + change(sum(before[group]), sum(after[group])) for group in after]
                rows.append(["sum"] + change(sum(map(sum, before.values())), sum(map(sum, after.values()))))
                print(f"\n{top.name} design, partition instances opened: change in mW")
                print(table(["group", "base", "current", "change"], rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
