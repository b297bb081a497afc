#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_breakdown import (  # noqa: E402
    CLOCK, FILL, GROUPS, OTHER, PARTITIONS, RAMS, REGISTERS, TOLERANCE_MW, Failure, Library, GROUP_LINE,
    is_output, libraries_of, load_set, need, plain, show, stated_power, table)

KINDS = ("internal", "switching", "leakage", "total")
FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
VT_ROWS = ("RVT", "LVT", "SLVT", "macros", "hardened partitions", "fill/tap")
CLOCK_ROWS = {"gate": "clock gates (ICG)", "buffer": "tree buffers", "inverter": "tree inverters"}
ENABLE_PIN = "ce_in"

PIN_TOKEN = re.compile(
    r"\b(cell|pin|bus|pg_pin)\s*\(\s*\"?([^\"\)]+?)\"?\s*\)|\bdirection\s*:\s*\"?(\w+)|"
    r"\bfunction\s*:\s*\"([^\"]*)\"|\bclock\s*:\s*(true)\b")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
DEF_PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


# LIBERTY
# Inputs, output functions and clock pins on top of what the breakdown reads.
class Cells(Library):
    def __init__(self):
        super().__init__()
        self.inputs = defaultdict(set)
        self.functions = {}
        self.clock_pins = defaultdict(set)
        self.scanned = set()

    def load(self, path):
        if path not in self.scanned:
            self.scanned.add(path)
            opener = gzip.open if path.suffix == ".gz" else open
            with opener(need(path), "rt", errors="replace") as stream:
                self.scan(stream.read())
        return super().load(path)

    def scan(self, text):
        cell, pin = None, None
        for match in PIN_TOKEN.finditer(text):
            kind, name, direction, function, clock = match.groups()
            if kind == "cell":
                cell, pin = name.strip(), None
            elif kind == "pg_pin":
                pin = None
            elif kind:
                pin = name.strip()
            elif direction and cell and pin:
                if direction == "input":
                    self.inputs[cell].add(pin)
            elif function is not None and cell and pin:
                self.functions[(cell, pin)] = function
            elif clock and cell and pin:
                self.clock_pins[cell].add(pin)

    def kind(self, master):
        """gate, buffer or inverter for a cell that passes a clock on, else None."""
        if master in self.gates:
            return "gate"
        inputs, outputs = self.inputs.get(master, set()), self.outputs.get(master, set())
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        (source,), (output,) = inputs, outputs
        function = re.sub(r"[\s()]", "", self.functions.get((master, output), ""))
        return {source: "buffer", f"!{source}": "inverter"}.get(function)

    def clock_pin(self, master):
        pins = self.clock_pins.get(master, set())
        if len(pins) != 1:
            raise Failure(f"{master} has {len(pins)} clock pins in its Liberty view, not 1")
        return next(iter(pins))


# DEF
def read_layout(path):
    text = need(path).read_text()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise Failure(f"{path}: no COMPONENTS section")
    components = {plain(name): master for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section[1], re.M)}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise Failure(f"{path}: no NETS section")
    net_of, pins_of = {}, {}
    for entry in section[1].split(";")[:-1]:
        head = entry.partition("+")[0]
        match = re.match(r"\s*-\s+(\S+)", head)
        if not match:
            raise Failure(f"{path}: a net entry that does not start with its name: {entry.strip()[:80]}")
        name = plain(match[1])
        pins = [(plain(inst), plain(pin)) for inst, pin in DEF_PIN.findall(head[match.end():])]
        pins_of[name] = pins
        for pin in pins:
            net_of[pin] = name
    return components, net_of, pins_of


# CLOCK PATHS
# A clock pin is followed back through buffers and inverters to a port. Each clock gate on the
# way is counted, and any other driver fails.
class Tracer:
    def __init__(self, path, components, net_of, pins_of, cells):
        self.path, self.components, self.net_of, self.pins_of, self.cells = path, components, net_of, pins_of, cells
        self.roots = {}

    def driver(self, net):
        pins = self.pins_of[net]
        if unknown := [inst for inst, _ in pins if inst != "PIN" and inst not in self.components]:
            raise Failure(f"{self.path}: net {net} connects {unknown[0]}, which is not a component")
        drivers = [(inst, pin) for inst, pin in pins if inst != "PIN" and is_output(self.cells, self.components[inst], pin)]
        ports = [pin for inst, pin in pins if inst == "PIN"]
        if len(drivers) > 1:
            raise Failure(f"{self.path}: net {net} has {len(drivers)} drivers")
        if drivers:
            return drivers[0]
        if len(ports) == 1:
            return ("PIN", ports[0])
        raise Failure(f"{self.path}: net {net} has no driver and {len(ports)} ports")

    def net(self, instance, pin):
        net = self.net_of.get((instance, pin))
        if net is None:
            raise Failure(f"{self.path}: no net on the clock pin {instance}/{pin}")
        return net

    def root(self, instance, pin):
        """(port, clock gates on the way) of a clock pin."""
        return self.net_root(self.net(instance, pin), f"{instance}/{pin}", ())

    def net_root(self, net, start, visited):
        if net in self.roots:
            return self.roots[net]
        if net in visited:
            raise Failure(f"{self.path}: the clock of {start} runs in a loop through net {net}")
        source, output = self.driver(net)
        if source == "PIN":
            self.roots[net] = (output, 0)
            return self.roots[net]
        master = self.components[source]
        kind = self.cells.kind(master)
        if kind is None:
            raise Failure(f"{self.path}: the clock of {start} comes from {source} ({master}), "
                          "which is neither a buffer, an inverter nor a clock gate")
        through = self.cells.clock_pin(master) if kind == "gate" else next(iter(self.cells.inputs[master]))
        port, gates = self.net_root(self.net(source, through), start, visited + (net,))
        self.roots[net] = (port, gates + (kind == "gate"))
        return self.roots[net]


# ACTIVITY
def read_activity(path):
    activity = {}
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        if not line.startswith("set "):
            continue
        match = ACTIVITY.match(line)
        try:
            if not match:
                raise ValueError
            activity[match[1].replace("\\", "")] = (float(match[2]), float(match[3]))
        except ValueError:
            raise Failure(f"{path} line {number}: not a toggle rate and duty: {line[:80]}") from None
    return activity


def pin_activity(activity, path, instance, pin):
    found = activity.get(f"{instance}.{pin}")
    if found is None:
        raise Failure(f"{path}: no activity for {instance}/{pin}")
    return found


# ONE LEVEL
class Detail:
    def __init__(self, level, config, cells):
        self.level, self.name, self.folder = level, level.name, level.folder
        self.members = defaultdict(list)  # group: [(name, master, [mW by KINDS])]
        self.rams, self.clock, self.registers, self.leakage, self.free_blocks = [], {}, {}, {}, {}
        self.read(config, cells)

    def read(self, config, cells):
        folder = self.folder
        _, macros = libraries_of(folder, cells)
        components, net_of, pins_of = read_layout(folder / "layout" / "final.def")
        tracer = Tracer(folder / "layout" / "final.def", components, net_of, pins_of, cells)
        self.tracer = tracer
        timer = defaultdict(set)
        for kind, name in GROUP_LINE.findall(need(folder / "power" / "clocks.log").read_text()):
            timer[kind].add(name)
        connected = {inst for pins in pins_of.values() for inst, _ in pins}
        path = need(folder / "power" / "instances.tsv")
        lines = path.read_text().splitlines()
        if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure(f"{path}: not the power run's table of instances")

        # GROUPS, AS THE BREAKDOWN MAKES THEM
        for number, line in enumerate(lines[1:], 2):
            row = line.split("\t")
            try:
                name, master, values = row[0], row[1], [float(value) * 1e3 for value in row[2:6]]
                if len(row) != 6:
                    raise ValueError
            except (ValueError, IndexError):
                raise Failure(f"{path} line {number}: not an instance with four powers") from None
            if master in self.level.blocks:
                group = PARTITIONS
            elif master in macros:
                group = RAMS
            elif name in timer["clock"]:
                group = CLOCK
            elif name in timer["sequential"]:
                group = REGISTERS
            elif master not in cells.outputs and name not in connected:
                group = FILL
            else:
                group = OTHER
            self.members[group].append((name, master, values))
        for group in GROUPS:
            if group != PARTITIONS:
                rows = ([1] + values for _, _, values in self.members[group])
                close(f"{self.name} {group}, instance by instance", rows, group_row(self.level, group, False), KINDS)

        # RAM MACROS
        activity_path = folder / "activity" / "activity.tcl"
        activity = read_activity(activity_path)
        stated = stated_power(config, self.name)
        for name, master, values in sorted(self.members[RAMS]):
            clock = cells.clock_pin(master)
            if ENABLE_PIN not in cells.inputs.get(master, ()):
                raise Failure(f"{master} has no input {ENABLE_PIN} in its Liberty view")
            clock_rate, clock_duty = pin_activity(activity, activity_path, name, clock)
            enable_rate, enable_duty = pin_activity(activity, activity_path, name, ENABLE_PIN)
            if clock_rate <= 0:
                raise Failure(f"{activity_path}: the clock of {name} does not toggle")
            driver, _ = tracer.driver(tracer.net(name, clock))
            port, gates = tracer.root(name, clock)
            extra = stated.get(master, 0.0)
            self.rams.append({
                "name": name, "master": master, "values": values[:3] + [extra, values[3] + extra],
                "clock": (clock_rate, clock_duty), "enable": (enable_rate, enable_duty),
                "edge_pj": values[0] * 1e-3 / clock_rate * 1e12,
                "driver": driver if driver == "PIN" else f"{driver} ({components[driver]})",
                "root": port + (f", {gates} gate{'s' * (gates > 1)}" if gates else ", free-running")})

        # CLOCK NETWORK
        for name, master, values in self.members[CLOCK]:
            kind = cells.kind(master)
            if kind is None:
                raise Failure(f"{self.name}: clock network cell {name} ({master}) is neither a buffer, "
                              "an inverter nor a clock gate")
            add_row(self.clock, CLOCK_ROWS[kind], values)

        # REGISTERS BY CLOCK
        for name, master, values in self.members[REGISTERS]:
            port, gates = tracer.root(name, cells.clock_pin(master))
            add_row(self.registers, (bool(gates), port), values)
            if not gates:
                add_row(self.free_blocks, re.split(r"[.\[$]", name)[0], values)

        # LEAKAGE BY THRESHOLD VOLTAGE
        for group, members in self.members.items():
            for name, master, values in members:
                if group == RAMS:
                    row = "macros"
                elif group == PARTITIONS:
                    row = "hardened partitions"
                elif group == FILL:
                    row = "fill/tap"
                elif found := FLAVOR.search(master):
                    row = FLAVORS[found[1]]
                else:
                    raise Failure(f"{self.name}: {name} ({master}) has no threshold voltage suffix")
                add_row(self.leakage, row, values)


def add_row(rows, key, values):
    row = rows.setdefault(key, [0] + [0.0] * len(values))
    row[0] += 1
    for index, value in enumerate(values, 1):
        row[index] += value


def merge(rows, key, row, count=1):
    """Adds count copies of a row of cells and powers."""
    into = rows.setdefault(key, [0] + [0.0] * (len(row) - 1))
    for index, value in enumerate(row):
        into[index] += count * value


def close(label, rows, expected, columns):
    """Fails unless the rows add up to the expected count and powers."""
    rows = list(rows)
    sums = [sum(row[index] for row in rows) for index in range(len(expected))]
    if sums[0] != expected[0]:
        raise Failure(f"{label}: the rows count {sums[0]} cells, the total is {expected[0]}")
    for index, name in enumerate(columns, 1):
        if abs(sums[index] - expected[index]) > TOLERANCE_MW:
            raise Failure(f"{label}: the rows give {sums[index]:.6f} mW of {name}, the total is {expected[index]:.6f} mW")


def group_row(level, group, stated=True):
    """Cells and mW by KINDS of a group of the breakdown, with or without the stated macro power."""
    cells, internal, switching, leakage, extra, total = level.groups[group]
    return [cells, internal, switching, leakage, total if stated else total - extra]


def close_leakage(label, rows, cells, leakage):
    rows = list(rows)
    if sum(row[0] for row in rows) != cells:
        raise Failure(f"{label}: the rows count {sum(row[0] for row in rows)} cells, the total is {cells}")
    if abs(sum(row[3] for row in rows) - leakage) > TOLERANCE_MW:
        raise Failure(f"{label}: the rows give {sum(row[3] for row in rows):.6f} mW of leakage, the total is {leakage:.6f} mW")


def check(detail):
    level = detail.level
    close(f"{detail.name} RAMs", ([1] + ram["values"] for ram in detail.rams), level.groups[RAMS],
          ("internal", "switching", "leakage", "stated", "total"))
    close(f"{detail.name} clock network", detail.clock.values(), group_row(level, CLOCK), KINDS)
    close(f"{detail.name} registers", detail.registers.values(), group_row(level, REGISTERS), KINDS)
    free = [row for (gated, _), row in detail.registers.items() if not gated]
    close(f"{detail.name} free-running registers", detail.free_blocks.values(),
          [sum(row[index] for row in free) for index in range(5)], KINDS)
    if "leakage_power_mw" not in level.figures:
        raise Failure(f"{detail.name}: report.json has no figure leakage_power_mw")
    close_leakage(f"{detail.name} leakage", detail.leakage.values(), sum(row[0] for row in level.groups.values()),
                  level.figures["leakage_power_mw"])


# DESIGN
def block_detail(details, master):
    """A hardened block's run, by its module: a part's configurations carry a suffix (bfe_slice-lp)."""
    return details.get(master) or next(
        (detail for detail in details.values() if detail.level.report.get("top") == master), None)


# The top's own cells and each partition instance with the figures of its own run.
class Design:
    def __init__(self, top, details):
        self.top = top
        self.parts = [(top, 1)]
        for master, (count, _) in top.level.blocks.items():
            detail = block_detail(details, master)
            if detail is None:
                raise Failure(f"{top.name}: {master} counts with its own run; give its sign-off folder too")
            self.parts.append((detail, count))
        self.rams = [(detail, ram, count) for detail, count in self.parts for ram in detail.rams]
        self.clock, self.leakage, self.registers = {}, {}, {}
        for detail, count in self.parts:
            for key, row in detail.clock.items():
                merge(self.clock, key, row, count)
            for key, row in detail.leakage.items():
                if key != "hardened partitions":
                    merge(self.leakage, key, row, count)
        self.trace_registers(details)
        self.check()

    def trace_registers(self, details):
        """Registers by the top's clock port, gated when an ICG lies at either level."""
        for key, row in self.top.registers.items():
            merge(self.registers, key, row)
        for name, master, _ in self.top.members[PARTITIONS]:
            for (gated, port), row in block_detail(details, master).registers.items():
                top_port, gates = self.top.tracer.root(name, port)
                merge(self.registers, (gated or gates > 0, top_port), row)

    def check(self):
        level = self.top.level
        parts = self.parts

        def whole(group):
            return [sum(count * group_row(detail.level, group)[index] for detail, count in parts) for index in range(5)]

        rams = [sum(count * ([1] + ram["values"])[index] for _, ram, count in self.rams) for index in range(6)]
        expected = [sum(count * detail.level.groups[RAMS][index] for detail, count in parts) for index in range(6)]
        close(f"{self.top.name} design RAMs", [rams], expected, ("internal", "switching", "leakage", "stated", "total"))
        close(f"{self.top.name} design clock network", self.clock.values(), whole(CLOCK), KINDS)
        close(f"{self.top.name} design registers", self.registers.values(), whole(REGISTERS), KINDS)
        cells = sum(count * sum(row[0] for key, row in detail.leakage.items() if key != "hardened partitions")
                    for detail, count in parts)
        close_leakage(f"{self.top.name} design leakage", self.leakage.values(), cells, level.column(3))


# TABLES
def milliwatts(values, digits=3):
    return [f"{value:.{digits}f}" for value in values]


def kind_table(first, rows, order):
    lines = [[label, rows[key][0]] + milliwatts(rows[key][1:]) for key, label in order if key in rows]
    sums = [sum(rows[key][index] for key, _ in order if key in rows) for index in range(5)]
    lines.append(["sum", sums[0]] + milliwatts(sums[1:]))
    return table([first, "cells"] + list(KINDS), lines)


def register_order(rows):
    ports = sorted({port for _, port in rows})
    return [((gated, port), f"{'gated' if gated else 'free-running'}, {port}") for port in ports for gated in (True, False)]


def free_table(rows, shown=6):
    """Free-running registers by the first part of their names, the largest first."""
    order = sorted(rows, key=lambda key: -rows[key][4])
    lines = [[key, rows[key][0], show(rows[key][4])] for key in order[:shown]]
    if len(order) > shown:
        rest = order[shown:]
        lines.append([f"{len(rest)} others", sum(rows[key][0] for key in rest), show(sum(rows[key][4] for key in rest))])
    lines.append(["sum", sum(row[0] for row in rows.values()), show(sum(row[4] for row in rows.values()))])
    return table(["name", "registers", "total"], lines)


def leakage_table(rows):
    standard = sum(rows[flavor][0] for flavor in FLAVORS.values() if flavor in rows)
    total = sum(row[3] for row in rows.values())
    lines = []
    for key in VT_ROWS:
        if key not in rows:
            continue
        cells, leakage = rows[key][0], rows[key][3]
        share = f"{100 * cells / standard:.1f}" if key in FLAVORS.values() and standard else ""
        lines.append([key, cells, share, f"{leakage:.4f}", f"{100 * leakage / total:.1f}" if total else ""])
    lines.append(["sum", sum(row[0] for row in rows.values()), "", f"{total:.4f}", ""])
    return table(["flavor", "cells", "% of std cells", "leakage", "% of leakage"], lines)


def ram_power_table(entries):
    lines = [[label, ram["master"], count] + milliwatts([count * value for value in ram["values"]])
             for label, ram, count in entries]
    sums = [sum(count * ram["values"][index] for _, ram, count in entries) for index in range(5)]
    lines.append(["sum", "", sum(count for _, _, count in entries)] + milliwatts(sums))
    return table(["instance", "cell", "copies", "internal", "switching", "leakage", "stated", "total"], lines)


def ram_activity_table(entries):
    lines = []
    for label, ram, _ in entries:
        (clock_rate, clock_duty), (enable_rate, enable_duty) = ram["clock"], ram["enable"]
        lines.append([label, f"{clock_rate * 1e-9:.4f}", f"{clock_duty:.3f}", f"{enable_rate * 1e-9:.4f}",
                      f"{enable_duty:.4f}", f"{100 * enable_duty:.1f}", f"{ram['edge_pj']:.4f}",
                      show(ram["values"][0] * enable_duty), ram["driver"], ram["root"]])
    return table(["instance", "clk /ns", "clk duty", "ce_in /ns", "ce_in duty", "ce_in high %", "pJ/edge",
                  "at ce_in duty", "clk driven by", "clock from"], lines)


def main():
    parser = argparse.ArgumentParser(
        description="RAM macros with their clock and ce_in activity, the clock network, registers by clock gating and "
                    "leakage by threshold voltage, from the sign-off power runs.")
    parser.add_argument("folders", nargs="+", help="sign-off folders, one per level (power/, activity/, layout/, report.json)")
    parser.add_argument("--config", default="signoff", help="folder of the sign-off configurations (power.macro_mw)")
    args = parser.parse_args()

    cells = Cells()
    config = Path(args.config)
    try:
        levels = load_set(args.folders, config, cells, "current")
        details = {name: Detail(level, config, cells) for name, level in levels.items()}
        for detail in details.values():
            check(detail)
        designs = [Design(detail, details) for detail in details.values() if detail.level.blocks]
    except Failure as failure:
        print(f"power-detail: FAIL\n{failure}", file=sys.stderr)
        return 1

    for detail in sorted(details.values(), key=lambda detail: bool(detail.level.blocks)):
        print(f"{detail.name}: {detail.level.run}")
        print(f"  from {detail.folder}")
        if detail.rams:
            entries = [(ram["name"], ram, 1) for ram in detail.rams]
            print("\nRAM macros, mW")
            print(ram_power_table(entries))
            print("\nRAM clock and ce_in: toggles per ns, duty, energy per clock edge, and the internal power (mW) "
                  "at the ce_in duty")
            print(ram_activity_table(entries))
        print("\nClock network, mW")
        print(kind_table("cells", detail.clock, [(label, label) for label in CLOCK_ROWS.values()]))
        print("\nRegisters by clock, mW (gated: an ICG lies between the port and the clock pin)")
        print(kind_table("registers", detail.registers, register_order(detail.registers)))
        print("\nFree-running registers by name, mW")
        print(free_table(detail.free_blocks))
        print("\nLeakage by threshold voltage, mW")
        print(leakage_table(detail.leakage))
        print()

    for design in designs:
        print(f"{design.top.name} with each partition instance opened")
        print("\nRAM macros, every instance, mW")
        print(ram_power_table([(f"{detail.name}/{ram['name']}", ram, count) for detail, ram, count in design.rams]))
        print("\nClock network, mW")
        print(kind_table("cells", design.clock, [(label, label) for label in CLOCK_ROWS.values()]))
        print("\nRegisters by clock port of the top, mW (gated: an ICG lies at either level)")
        print(kind_table("registers", design.registers, register_order(design.registers)))
        print("\nLeakage by threshold voltage, mW")
        print(leakage_table(design.leakage))
        print()

    print("Toggle rates and duties are those of activity/activity.tcl, which the power run read. The energy per clock "
          "edge is the macro's internal power over its clock's toggle rate. 'at ce_in duty' is that internal power "
          "if the clock toggled only in the cycles with ce_in high.")
    print(f"Every split adds up to its group of the breakdown and to the report within {TOLERANCE_MW:g} mW.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
