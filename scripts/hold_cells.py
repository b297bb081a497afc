#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import PLATFORM_LEF  # noqa: E402
from check_targets import read_netlist, vt_mix  # noqa: E402

LIMIT = 5.0  # percent of the placed cells of one level
PROBLEMS_SHOWN = 20

HOLD = re.compile(r"^hold\d+$")
BUFFER_MASTER = re.compile(r"^BUF")
BUFFER_NAME = re.compile(r"^input\d+$")
OUTPUT_BUFFER = re.compile(r"^output\d+$")
SCAN_FLOP = re.compile(r"^SDF[HL]")
RAM = re.compile(r"^fakeram")
DEFAULT_LEFS = ("asap7sc7p5t_28_*_1x_220121a.lef", "fakeram*.lef")

# Classes in order of precedence. The first comes from the source of a hold tree, the others
# from the pins that the tree drives.
PORT = "port input"
SCAN = "scan input"
MEMORY = "RAM input"
BLOCK = "block input"
OUTPUT = "port output"
INTERNAL = "internal functional"
CLASSES = (PORT, SCAN, MEMORY, BLOCK, OUTPUT, INTERNAL)
RULE = (
    "Every hold cell belongs to one hold tree: a hold cell whose input no hold cell drives, with "
    "all the hold cells that it drives through other hold cells. The tree takes one class, in this "
    f"order of precedence: '{PORT}' when the tree's input, traced back through hold cells and "
    f"plain buffers (BUF*, input*), comes from an input port of the level, then by the pins that "
    f"the tree finally drives: '{SCAN}' (SI pins of scan flops), '{MEMORY}' (SRAM macro pins), "
    f"'{BLOCK}' (pins of a partition instance, top only), '{OUTPUT}' (an output port, or an output "
    f"buffer output*) and '{INTERNAL}' (any other pin). A tree that drives pins of several kinds takes the kind of most of its pins, "
    "and a tie goes to the kind earlier in that order. Such trees are counted as mixed."
)
COLUMNS = ("level", "placed cells", "hold cells", "share %") + CLASSES + ("hold trees", "mixed trees")


class NetlistError(Exception):
    pass


# CELL PINS
# Pin directions and bus widths of the library cells and macros, from their LEF files.
def read_lef_pins(paths):
    cells = {}
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) < 2:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                cells[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                base, _, index = pin.partition("[")
                direction = words[1].lower()
                width = int(index.rstrip("]")) + 1 if index else 0
                known = cells[macro].get(base, (direction, 0))
                cells[macro][base] = (direction, max(known[1], width))
            elif words[0] == "END" and words[1] == macro:
                macro = None
                pin = None
    return cells


# VERILOG
TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(.)",
                   re.S)
CONSTANT = "<constant>"
BEHAVIORAL = {"reg", "logic", "always", "always_ff", "always_comb", "initial", "parameter", "localparam",
              "generate", "function", "task", "supply0", "supply1", "tri", "integer"}


def tokenize(text, path):
    tokens = []
    for match in TOKEN.finditer(text):
        escaped, name, number, other = match.groups()
        if escaped:
            tokens.append(("name", escaped[1:]))
        elif name:
            tokens.append(("name", name))
        elif number:
            tokens.append(("number", number))
        elif other:
            if other in "\\\"`":
                line = text.count("\n", 0, match.start()) + 1
                raise NetlistError(f"{path}:{line}: cannot parse '{other}'")
            tokens.append(("symbol", other))
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # name: (direction, bits, most significant first)
        self.vectors = {}      # declared name: bits, most significant first
        self.instances = {}    # name: (master, [(pin, bits)])
        self.assigns = []      # (left bits, right bits)


class Parser:
    def __init__(self, text, path):
        self.path = path
        self.tokens = tokenize(text, path)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ("end", "")

    def take(self, expected=None):
        kind, value = self.peek()
        if kind == "end":
            raise NetlistError(f"{self.path}: the file ends inside a module")
        if expected is not None and value != expected:
            raise NetlistError(f"{self.path}: expected '{expected}' and found '{value}' "
                               f"after {self.context()}")
        self.position += 1
        return value

    def context(self):
        return " ".join(value for _, value in self.tokens[max(0, self.position - 6):self.position])

    def name(self):
        kind, value = self.peek()
        if kind != "name":
            raise NetlistError(f"{self.path}: expected a name and found '{value}' after {self.context()}")
        self.position += 1
        return value

    def number(self):
        kind, value = self.peek()
        if kind != "number" or not value.isdigit():
            raise NetlistError(f"{self.path}: expected a number and found '{value}' after {self.context()}")
        self.position += 1
        return int(value)

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            self.take("module")
            module = self.module()
            found[module.name] = module
        return found

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    @staticmethod
    def expand(name, bounds):
        if bounds is None:
            return [name]
        msb, lsb = bounds
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    def declaration(self, module, kind):
        if self.peek()[1] == "wire":
            self.take()
        bounds = self.range()
        while True:
            name = self.name()
            bits = self.expand(name, bounds)
            module.vectors[name] = bits
            if kind != "wire":
                module.ports[name] = (kind, bits)
            if self.peek()[1] != ",":
                return
            self.take(",")
            if self.peek()[1] in ("input", "output", "inout"):
                return

    def module(self):
        module = Module(self.name())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                word = self.peek()[1]
                if word in ("input", "output", "inout"):
                    self.take()
                    self.declaration(module, word)
                else:
                    self.name()
                    if self.peek()[1] == ",":
                        self.take(",")
            self.take(")")
        self.take(";")

        while True:
            word = self.peek()[1]
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout", "wire"):
                self.take()
                self.declaration(module, word)
                self.take(";")
            elif word == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: assign of {len(right)} bits to {len(left)} bits "
                                       f"in {module.name}")
                module.assigns.append((left, right))
            elif word in BEHAVIORAL:
                raise NetlistError(f"{self.path}: '{word}' in {module.name} has no place in a gate netlist")
            elif self.peek()[0] == "name":
                self.instance(module)
            else:
                raise NetlistError(f"{self.path}: cannot parse '{word}' after {self.context()}")

    def instance(self, module):
        master = self.name()
        if self.peek()[1] == "#":
            raise NetlistError(f"{self.path}: parameters on {master} are not supported")
        name = self.name()
        self.take("(")
        pins = []
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                raise NetlistError(f"{self.path}: instance {name} connects by position")
            self.take(".")
            pin = self.name()
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            pins.append((pin, bits))
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in module.instances:
            raise NetlistError(f"{self.path}: instance {name} appears twice in {module.name}")
        module.instances[name] = (master, pins)

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek()[1] == "}":
                    self.take("}")
                    return bits
                self.take(",")
        if kind == "number":
            self.take()
            size = value.split("'")[0]
            return [CONSTANT] * (int(size) if "'" in value and size else 1)
        name = self.name()
        bounds = None
        if self.peek()[1] == "[":
            self.take("[")
            first = self.number()
            if self.peek()[1] == ":":
                self.take(":")
                bounds = (first, self.number())
            else:
                bounds = (first, first)
            self.take("]")
        if bounds is None:
            return module.vectors.get(name, [name])
        if bounds[0] == bounds[1]:
            return [f"{name}[{bounds[0]}]"]
        return self.expand(name, bounds)


def read_modules(path):
    path = Path(path)
    if not path.is_file():
        raise NetlistError(f"no netlist at {path}")
    return Parser(path.read_text(), path).modules()


# CONNECTIVITY
# Nets joined by assign statements are one net. Input ports drive their nets and output ports
# load them.
class Design:
    def __init__(self, module, library, cells):
        self.module = module
        self.masters = {}
        self.inputs = defaultdict(list)    # instance: [(pin bit, net)]
        self.outputs = defaultdict(list)
        self.drivers = defaultdict(list)   # net: [(instance, pin bit)], "" for a port
        self.loads = defaultdict(list)
        self.partitions = set()
        self.parent = {}

        for left, right in module.assigns:
            for a, b in zip(left, right):
                if CONSTANT not in (a, b):
                    self.parent[self.root(a)] = self.root(b)

        missing = Counter()
        for instance, (master, pins) in module.instances.items():
            self.masters[instance] = master
            if master in cells:
                directions = cells[master]
            elif master in library:
                self.partitions.add(master)
                directions = {port: (kind, 0 if bits == [port] else len(bits))
                              for port, (kind, bits) in library[master].ports.items()}
            else:
                missing[master] += 1
                continue
            for pin, bits in pins:
                if pin not in directions:
                    raise NetlistError(f"{instance} ({master}) has no pin {pin}")
                direction, width = directions[pin]
                if bits and len(bits) != max(width, 1):
                    raise NetlistError(f"{instance} connects {len(bits)} bits to "
                                       f"{master} pin {pin} of {max(width, 1)}")
                for offset, net in enumerate(bits):
                    bit = f"{pin}[{len(bits) - 1 - offset}]" if width else pin
                    self.connect(instance, bit, net, direction)
        if missing:
            listed = ", ".join(f"{master} ({count} instances)" for master, count in sorted(missing.items()))
            raise NetlistError(f"cannot find module {listed}")

        for port, (direction, bits) in module.ports.items():
            for bit in bits:
                self.connect("", bit, bit, "output" if direction == "input" else "input")

    def root(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

    def connect(self, instance, bit, net, direction):
        if net != CONSTANT:
            net = self.root(net)
        if direction == "output":
            self.outputs[instance].append((bit, net))
            self.drivers[net].append((instance, bit))
        else:
            self.inputs[instance].append((bit, net))
            self.loads[net].append((instance, bit))

    def driver(self, net):
        if net == CONSTANT:
            return CONSTANT
        found = self.drivers.get(net, [])
        if len(found) > 1:
            names = ", ".join(instance or f"port {bit}" for instance, bit in found)
            raise NetlistError(f"net {net} has {len(found)} drivers ({names})")
        return found[0] if found else None

    def single(self, instance, side):
        pins = self.inputs[instance] if side == "input" else self.outputs[instance]
        return pins[0] if len(pins) == 1 else None

    def is_hold(self, instance):
        return bool(instance) and bool(HOLD.match(instance))

    def is_buffer(self, instance):
        return bool(BUFFER_MASTER.match(self.masters[instance]) or BUFFER_NAME.match(instance))


# HOLD TREES
def hold_input(design, cell):
    connections = design.inputs[cell]
    if not connections:
        raise NetlistError(f"hold cell {cell} has an undriven input (no net on it)")
    if len(connections) > 1:
        raise NetlistError(f"hold cell {cell} has {len(connections)} inputs")
    pin, net = connections[0]
    if design.driver(net) is None:
        raise NetlistError(f"hold cell {cell} has an undriven input (pin {pin}, net {net})")
    return net


def hold_output(design, cell):
    connection = design.single(cell, "output")
    if connection is None or not design.loads.get(connection[1]):
        net = connection[1] if connection else "unconnected"
        raise NetlistError(f"hold cell {cell} drives nothing (net {net})")
    return connection[1]


def source_is_port(design, cell, net):
    seen = set()
    while net not in seen:
        seen.add(net)
        driver = design.driver(net)
        if driver is None:
            raise NetlistError(f"net {net} behind hold cell {cell} has no driver")
        if driver == CONSTANT:
            return False
        instance, _ = driver
        if not instance:
            return True
        if not (design.is_hold(instance) or design.is_buffer(instance)):
            return False
        connection = design.single(instance, "input")
        if connection is None:
            return False
        net = connection[1]
    raise NetlistError(f"the buffers behind hold cell {cell} form a loop")


def sink_kind(design, instance, bit):
    if not instance or OUTPUT_BUFFER.match(instance):
        return OUTPUT
    master = design.masters[instance]
    if SCAN_FLOP.match(master) and bit == "SI":
        return SCAN
    if RAM.match(master):
        return MEMORY
    if master in design.partitions:
        return BLOCK
    return INTERNAL


def classify(design):
    cells = [instance for instance in design.masters if design.is_hold(instance)]
    problems = []
    inputs = {}
    for cell in cells:
        try:
            inputs[cell] = hold_input(design, cell)
            hold_output(design, cell)
        except NetlistError as error:
            problems.append(str(error))
    if problems:
        return None, problems

    classes = Counter()
    trees = 0
    mixed = 0
    covered = set()
    roots = []
    for cell in cells:
        driver = design.driver(inputs[cell])
        if driver == CONSTANT or not design.is_hold(driver[0]):
            roots.append(cell)
    for root in roots:
        members = [root]
        sinks = Counter()
        stack = [hold_output(design, root)]
        while stack:
            net = stack.pop()
            for instance, bit in design.loads[net]:
                if design.is_hold(instance):
                    members.append(instance)
                    stack.append(hold_output(design, instance))
                else:
                    sinks[sink_kind(design, instance, bit)] += 1
        covered.update(members)
        trees += 1
        if source_is_port(design, root, inputs[root]):
            kind = PORT
        else:
            kind = max(CLASSES[1:], key=lambda name: (sinks[name], -CLASSES.index(name)))
            if len(sinks) > 1:
                mixed += 1
        classes[kind] += len(members)

    loose = [cell for cell in cells if cell not in covered]
    if loose:
        problems.append(f"{len(loose)} hold cells form a loop with no input "
                        f"(first {sorted(loose)[0]})")
        return None, problems
    return {"hold cells": len(cells), "hold trees": trees, "mixed trees": mixed, **classes}, []


# LEVELS
def count_level(level, path, library, cells):
    module = library.get(level)
    if module is None:
        raise NetlistError(f"{path} has no module {level}")
    if not module.instances:
        raise NetlistError(f"module {level} in {path} has no cells")
    placed = sum(vt_mix(read_netlist(path, level)).values())
    if placed == 0:
        raise NetlistError(f"module {level} in {path} has no placed standard cells")
    design = Design(module, library, cells)
    counts, problems = classify(design)
    if problems:
        shown = problems[:PROBLEMS_SHOWN]
        if len(problems) > PROBLEMS_SHOWN:
            shown.append(f"{len(problems) - PROBLEMS_SHOWN} more hold cells cannot be resolved")
        raise NetlistError("\n".join(shown))
    counts["placed cells"] = placed
    counts["share %"] = 100.0 * counts["hold cells"] / placed
    return counts


def table_row(level, counts):
    return [level] + [f"{counts.get(column, 0):.1f}" if column == "share %" else str(counts.get(column, 0))
                      for column in COLUMNS[1:]]


def main():
    parser = argparse.ArgumentParser(
        description="Count the hold cells of each level's final netlist by the pins that they serve, "
                    "and hold their share of the placed cells to a limit. Placed cells are the "
                    "standard cells as check_targets.py counts them: taps, fillers, decaps, SRAM "
                    "macros and partition instances are left out.",
        epilog=RULE)
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=FILE", required=True,
                        help="final netlist of a level; its other modules also serve as partitions")
    parser.add_argument("--modules", action="append", default=[], type=Path, metavar="FILE",
                        help="netlist read only for the modules that a level instantiates")
    parser.add_argument("--lef", action="append", default=[], type=Path, metavar="FILE",
                        help="cell LEF for pin directions (default the platform's cells and SRAM macros)")
    parser.add_argument("--limit", type=float, default=LIMIT, metavar="PERCENT",
                        help=f"largest share of hold cells in the placed cells of a level (default {LIMIT:g})")
    parser.add_argument("--out", type=Path, metavar="FILE", help="write the table also as TSV")
    arguments = parser.parse_args()

    failures = []
    levels = []
    for item in arguments.netlist:
        level, separator, path = item.partition("=")
        if not separator or not level or not path:
            parser.error(f"--netlist takes LEVEL=FILE, not {item}")
        levels.append((level, Path(path)))

    lefs = arguments.lef or sorted(path for pattern in DEFAULT_LEFS for path in PLATFORM_LEF.glob(pattern))
    cells = read_lef_pins(lefs) if lefs else {}
    if not cells:
        failures.append(f"no cell LEF found (looked in {PLATFORM_LEF})")

    library = {}
    for path in arguments.modules:
        try:
            library.update(read_modules(path))
        except (OSError, UnicodeDecodeError, NetlistError) as error:
            failures.append(f"cannot read {path}: {error}")
    readable = []
    for level, path in levels:
        try:
            library.update(read_modules(path))
            readable.append((level, path))
        except (OSError, UnicodeDecodeError, NetlistError) as error:
            failures.append(f"{level}: {error}")

    results = {}
    if cells:
        for level, path in readable:
            try:
                results[level] = count_level(level, path, library, cells)
            except (OSError, ValueError, NetlistError) as error:
                failures += [f"{level}: {line}" for line in str(error).splitlines()]

    # TABLE
    rows = [table_row(level, results[level]) for level, _ in levels if level in results]
    widths = [max(len(column), *(len(row[index]) for row in rows)) if rows else len(column)
              for index, column in enumerate(COLUMNS)]
    print("Hold cells by class, final netlists")
    print("  ".join(column.ljust(widths[0]) if index == 0 else column.rjust(widths[index])
                    for index, column in enumerate(COLUMNS)))
    for row in rows:
        print("  ".join(value.ljust(widths[0]) if index == 0 else value.rjust(widths[index])
                        for index, value in enumerate(row)))
    print("Placed cells leave out taps, fillers, decaps, SRAM macros and partition instances.")
    print(f"Classes in order of precedence: {', '.join(CLASSES)}. A mixed tree takes the kind of "
          "most of its sinks.")
    print()
    if arguments.out:
        arguments.out.parent.mkdir(parents=True, exist_ok=True)
        with open(arguments.out, "w", newline="") as out:
            writer = csv.writer(out, delimiter="\t", lineterminator="\n")
            writer.writerow(COLUMNS)
            writer.writerows(rows)

    # JUDGEMENT
    for level, _ in levels:
        if level in results:
            share = results[level]["share %"]
            verdict = "over" if share > arguments.limit else "within"
            line = f"{level}: {share:.1f}% of placed cells are hold cells, {verdict} the limit of {arguments.limit:g}%"
            if share > arguments.limit:
                failures.append(line)
            else:
                print(line)
    for failure in failures:
        print(f"FAIL: {failure}")
    failed = [level for level, _ in levels if any(failure.startswith(f"{level}:") for failure in failures)]
    if failures:
        count = f"{len(failures)} failure{'s' if len(failures) > 1 else ''}"
        print(f"hold-cells: FAIL ({count}{', at ' + ' '.join(failed) if failed else ''})")
        return 1
    print("hold-cells: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
