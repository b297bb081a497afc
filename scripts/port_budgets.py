#!/usr/bin/env python3
import argparse
import re
import sys
import tkinter
from pathlib import Path

MODES = ("func", "shift")
LEVEL_NAMES = {"slice": ["bfe_slice"], "u_copy": ["bfe_copy"], "slice and u_copy": ["bfe_slice", "bfe_copy"]}

# The constraints are read by plain Tcl, in which the timing commands only record their arguments.
RECORDER = r"""
set ::calls {}
set ::sourced {}
rename source ::tcl_source
proc source {path} {
  lappend ::sourced [file normalize $path]
  uplevel #0 [list ::tcl_source $path]
}
foreach command {create_clock set_clock_uncertainty set_input_delay set_output_delay set_driving_cell set_load} {
  proc $command {args} "lappend ::calls \[list $command {*}\$args\]"
}
foreach command {set_timing_derate set_case_analysis set_max_delay set_false_path} {
  proc $command {args} {}
}
proc get_ports {args} { concat ports {*}$args }
proc get_clocks {args} { concat clocks {*}$args }
proc get_lib_cells {args} { concat lib_cells {*}$args }
proc all_inputs {} { return all_inputs }
proc all_outputs {} { return all_outputs }
"""


def number(text):
    value = float(text)
    return int(value) if value == int(value) else value


# CONSTRAINTS
def read_mode(sdc_dir, level, mode, suffix=""):
    """Clock figures and {(direction, pattern, side): value} of one mode file."""
    tcl = tkinter.Tcl()
    tcl.eval(RECORDER)
    path = sdc_dir / f"{level}{suffix}.{mode}.sdc"
    tcl.eval(f"source {{{path}}}")
    outside = [name for name in tcl.splitlist(tcl.eval("set ::sourced"))
               if Path(name).parent != sdc_dir.resolve()]
    clocks = {}
    delays = {}
    for call in tcl.splitlist(tcl.eval("set ::calls")):
        words = list(tcl.splitlist(call))
        command, arguments = words[0], words[1:]
        if command == "create_clock":
            clocks["period"] = number(arguments[arguments.index("-period") + 1])
            clocks["clock"] = arguments[arguments.index("-name") + 1]
        elif command == "set_clock_uncertainty":
            clocks[arguments[0].lstrip("-")] = number(arguments[1])
        elif command in ("set_driving_cell", "set_load"):
            clocks[command] = " ".join(arguments[:-1]) + f" [{arguments[-1]}]"
        elif command in ("set_input_delay", "set_output_delay"):
            side = "max" if "-max" in arguments else "min"
            objects = tcl.splitlist(arguments[-1])
            value = number(arguments[-2])
            clock = arguments[arguments.index("-clock") + 1]
            for pattern in objects[1:]:
                delays[(command.split("_")[1], pattern, side)] = (value, clock)
    return clocks, delays, outside


def read_level(sdc_dir, level, suffix=""):
    modes = {mode: read_mode(sdc_dir, level, mode, suffix) for mode in MODES}
    outside = sorted({name for _, _, names in modes.values() for name in names})
    return modes, outside


def figure(values):
    if len(set(values.values())) == 1:
        return str(values[MODES[0]])
    return "[dict get {" + " ".join(f"{mode} {values[mode]}" for mode in MODES) + "} $mode]"


def budget_sdc(level, modes):
    clocks = {mode: modes[mode][0] for mode in MODES}
    clock = clocks[MODES[0]]["clock"]
    lines = [
        f"# Port budgets of {level}, written by make handoff from the constraints of {level}.",
        "if {![info exists mode]} {",
        "  set mode func",
        "}",
        "",
        "# CLOCK",
        f"create_clock -name {clock} -period {figure({m: clocks[m]['period'] for m in MODES})} [get_ports {clock}]",
        f"set_clock_uncertainty -setup {figure({m: clocks[m]['setup'] for m in MODES})} [get_clocks {clock}]",
        f"set_clock_uncertainty -hold {figure({m: clocks[m]['hold'] for m in MODES})} [get_clocks {clock}]",
        "",
        "# PORT DRIVE AND LOAD",
        f"set_driving_cell {clocks[MODES[0]]['set_driving_cell']}",
        f"set_load {clocks[MODES[0]]['set_load']}",
        "",
        "# PORT BUDGETS",
        "# Times count from the mean clock arrival at the partition's port registers, which its timing",
        "# views carry as the clock pin's tree path.",
    ]
    ports = list(dict.fromkeys(key[:2] for mode in MODES for key in modes[mode][1]))
    for direction in ("input", "output"):
        for key in [(direction, pattern, side) for way, pattern in ports if way == direction for side in ("max", "min")]:
            _, pattern, side = key
            found = {mode: modes[mode][1].get(key) for mode in MODES}
            if None in found.values():
                sys.exit(f"port-budgets: {level}: {pattern} has a {direction} {side} delay in one mode only")
            values = {mode: value for mode, (value, _) in found.items()}
            clock_name = found[MODES[0]][1]
            lines.append(f"set_{direction}_delay -clock {clock_name} -{side} {figure(values)} [get_ports {{{pattern}}}]")
    return "\n".join(lines) + "\n"


# BUDGET NOTE
def list_tables(text):
    """Each list-table of the note as a list of rows of cell texts, the header row first."""
    tables = []
    lines = text.splitlines()
    at = 0
    while at < len(lines):
        if not lines[at].strip().startswith(".. list-table::"):
            at += 1
            continue
        title = lines[at].split("::", 1)[1].strip()
        rows = []
        at += 1
        while at < len(lines) and (not lines[at].strip() or lines[at].startswith(" ")):
            line = lines[at].strip()
            if line.startswith("* - "):
                rows.append([line[4:]])
            elif line.startswith("- ") and rows:
                rows[-1].append(line[2:])
            elif line and rows and not line.startswith(":"):
                rows[-1][-1] += " " + line
            at += 1
        tables.append((title, rows))
    return tables


def simple_table_figure(text, label):
    match = re.search(rf"^{re.escape(label)}\s+(-?\d+)\s*$", text, re.M)
    return int(match.group(1)) if match else None


def find_table(tables, first_header, what):
    for title, rows in tables:
        if rows and rows[0][0] == first_header:
            return title, rows
    sys.exit(f"port-budgets: the budget note has no table {what} (first column '{first_header}')")


def doc_figures(text):
    """[(level, port, side, value, where)] from the tables of the budget note, in ps."""
    tables = list_tables(text)
    figures = []

    _, rows = find_table(tables, "Partition and group", "of port groups")
    for row in rows[1:]:
        group, ports, outside, inside = row[0], row[1], row[2], row[3]
        owner = group.split(",")[0].strip()
        if owner not in LEVEL_NAMES:
            sys.exit(f"port-budgets: unknown partition '{owner}' in the port group table")
        names = [name.strip() for name in ports.split(",")]
        parts = [part.strip() for part in outside.split(",")]
        where = f"port groups, {group}"
        for level in LEVEL_NAMES[owner]:
            for name in names:
                figures.append((level, name, "max", int(parts[0]), where))
                figures.append((level, name, "inside", int(inside), where))
            for part in parts[1:]:
                match = re.fullmatch(r"(-?\d+)(?:\s*\((\w+)\))?", part)
                if not match:
                    sys.exit(f"port-budgets: cannot read '{part}' in the port group table")
                for name in [match.group(2)] if match.group(2) else names:
                    figures.append((level, name, "min", int(match.group(1)), where))

    _, rows = find_table(tables, "Driver's outputs", "of hold shares")
    header = rows[0]
    share = header.index("Share, driver's -min")
    receiver = header.index("Receiver's -min")
    receivers = header.index("Receivers")
    for row in rows[1:]:
        owner, port = row[0].rsplit(" ", 1)
        where = f"launch at FF, {row[0]}"
        figures.append((LEVEL_NAMES[owner][0], port, "min", int(row[share]), where))
        for target in row[receivers].split(","):
            match = re.fullmatch(r"(.+)'s (\w+)", target.strip())
            if not match:
                sys.exit(f"port-budgets: cannot read the receiver '{target.strip()}'")
            level = "bfe_copy" if match.group(1) == "u_copy" else "bfe_slice"
            figures.append((level, match.group(2), "min", int(row[receiver]), where))
            figures.append((level, match.group(2), "share", int(row[share]), where))
    return figures


def check(level, modes, figures, text):
    clocks, delays, _ = modes["func"]
    failures = []
    compared = 0
    for label, key in (("period", "period"), ("setup uncertainty", "setup")):
        value = simple_table_figure(text, label)
        if value is None:
            failures.append(f"the path table gives no {label}")
        elif value != clocks[key]:
            failures.append(f"{label} is {clocks[key]} ps in the constraints and {value} ps in the path table")
        compared += 1
    patterns = {}
    for direction, pattern, _ in delays:
        patterns.setdefault(pattern.rstrip("*"), (direction, pattern))
    seen = set()
    for owner, name, side, value, where in figures:
        if owner != level:
            continue
        if name not in patterns:
            failures.append(f"{name} ({where}) has no budget in the constraints")
            continue
        direction, pattern = patterns[name]
        seen.add(pattern)
        if side == "inside":
            have = clocks["period"] - clocks["setup"] - delays[(direction, pattern, "max")][0]
        elif side == "share":
            have = delays[(direction, pattern, "min")][0] - clocks["hold"]
            value = -value
        else:
            have = delays[(direction, pattern, side)][0]
        compared += 1
        if have != value:
            failures.append(f"{pattern} {direction} {side} is {have} ps in the constraints and {value} ps "
                            f"in the budget note ({where})")
    left = sorted({pattern for _, pattern, _ in delays} - seen)
    return failures, compared, left


def main():
    parser = argparse.ArgumentParser(description="Write each partition's port budgets as SDC from its constraints, and hold them to the budget note.")
    parser.add_argument("levels", nargs="+")
    parser.add_argument("--sdc-dir", type=Path, required=True, help="folder of LEVEL.MODE.sdc and the files that they source")
    parser.add_argument("--doc", type=Path, required=True, help="the budget note with the port group and launch tables")
    parser.add_argument("--out", type=Path, help="folder for LEVEL.sdc")
    parser.add_argument("--suffix", default="", help="the constraints are LEVEL<suffix>.MODE.sdc, as a speed grade's")
    parser.add_argument("--section", help="read the tables of this section of the note alone, to its end")
    parser.add_argument("--level-suffix", action="append", default=[], metavar="LEVEL=SUFFIX",
                        help="this level's constraints alone are LEVEL<SUFFIX>.MODE.sdc, as the memory derivative's slice")
    args = parser.parse_args()
    level_suffixes = dict(item.split("=", 1) for item in args.level_suffix)

    text = args.doc.read_text()
    if args.section:
        match = re.search(rf"^{re.escape(args.section)}\n[=-]+\n", text, re.M)
        if not match:
            sys.exit(f"port-budgets: the budget note has no section '{args.section}'")
        text = text[match.end():]
    figures = doc_figures(text)
    failed = False
    for level in args.levels:
        modes, outside = read_level(args.sdc_dir, level, level_suffixes.get(level, args.suffix))
        for name in outside:
            print(f"FAIL: {level}: the constraints read {name}, outside {args.sdc_dir}")
            failed = True
        failures, compared, left = check(level, modes, figures, text)
        for failure in failures:
            print(f"FAIL: {level}: {failure}")
        failed |= bool(failures)
        print(f"port-budgets: {level}: {compared} figures compared with {args.doc}, {len(failures)} differ; "
              f"not in its tables: {', '.join(left) or 'none'}")
        if args.out and not failures and not outside:
            args.out.mkdir(parents=True, exist_ok=True)
            (args.out / f"{level}.sdc").write_text(budget_sdc(level, modes))
            print(f"port-budgets: {args.out / f'{level}.sdc'}")
    if failed:
        print("port-budgets: FAIL")
        sys.exit(1)
    print("port-budgets: PASS")


if __name__ == "__main__":
    main()
