#!/usr/bin/env python3
"""Functional ECO patch of a routed netlist against a resynthesized one.

Both netlists are simulated on the same random values of their registers, ports and block
outputs, and every register input, block input and output port is compared. Where they differ,
the patch first looks for one net of the routed netlist whose loads can take a new function
(rectification at a single point), realized with a gate or two on that net. What is left is
copied from the new netlist, cone by cone, reusing every net of the routed netlist that already
has the function. New registers take the new netlist's names.

The patch is written as a list of edits for the layout's ECO stage:
  cell NAME MASTER            a new instance
  register NAME MASTER GATE   a new scan flop; GATE is the clock gate (or clock port) of its branch
  net NAME                    a new net
  connect INST PIN NETS       a pin onto a net; NETS may list copies of one net (a|b|c), of
                              which the layout takes the one whose driver is nearest
  move_pins FROM TO PINS...   the listed loads (INST/PIN) of net FROM go to net TO
"""

import argparse
import fnmatch
import gzip
import random
import re
import sys
from collections import defaultdict

WIDTH = 4096
MASK = (1 << WIDTH) - 1
# Ones (or zeros) below which a net's value counts as rare
RARE = 16


# LIBERTY
def groups(text, start, end):
    """(kind, name, body start, body end) of the groups directly inside text[start:end]."""
    found = []
    pattern = re.compile(r"(\w+)\s*\(\s*\"?([^\")]*?)\"?\s*\)\s*\{")
    position = start
    while True:
        match = pattern.search(text, position, end)
        if not match:
            return found
        depth = 1
        cursor = match.end()
        while depth and cursor < end:
            character = text[cursor]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
            cursor += 1
        found.append((match.group(1), match.group(2), match.end(), cursor - 1))
        position = cursor


def own_text(text, start, end):
    """The attributes of a group, without its inner groups."""
    parts = []
    position = start
    for kind, name, body_start, body_end in groups(text, start, end):
        header = text.rfind(kind, position, body_start)
        parts.append(text[position:header])
        position = body_end + 1
    parts.append(text[position:end])
    return "".join(parts)


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S)
    library = groups(text, 0, len(text))
    for kind, _, library_start, library_end in library:
        if kind != "library":
            continue
        for kind, name, start, end in groups(text, library_start, library_end):
            if kind != "cell" or name in cells:
                continue
            cell = {"pins": {}, "functions": {}, "sequential": False}
            inner = groups(text, start, end)
            for group_kind, pin_name, pin_start, pin_end in inner:
                if group_kind in ("ff", "latch", "ff_bank", "latch_bank", "statetable"):
                    cell["sequential"] = True
                if group_kind not in ("pin", "bus"):
                    continue
                attributes = own_text(text, pin_start, pin_end)
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", attributes)
                if direction:
                    cell["pins"][pin_name] = direction.group(1)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", attributes)
                if group_kind == "pin" and function and direction and direction.group(1) == "output":
                    cell["functions"][pin_name] = function.group(1)
            if re.search(r"clock_gating_integrated_cell", own_text(text, start, end)):
                cell["sequential"] = True
            cells[name] = cell


def compile_function(expression, inputs):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*+^&|()]", expression)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    # precedence, lowest first: + |, * &, ^, then ! and '
    def parse_or():
        left = parse_and()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {parse_and()})"
        return left

    def parse_and():
        left = parse_xor()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^", "'")):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {parse_xor()})"
        return left

    def parse_xor():
        left = parse_not()
        while peek() == "^":
            take()
            left = f"({left} ^ {parse_not()})"
        return left

    def parse_not():
        if peek() == "!":
            take()
            return f"(MASK ^ {parse_not()})"
        token = take()
        if token == "(":
            value = parse_or()
            take()
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "MASK"
        else:
            if token not in inputs:
                raise ValueError(f"function '{expression}' names unknown pin {token}")
            value = f"v[{inputs.index(token)}]"
        while peek() == "'":
            take()
            value = f"(MASK ^ {value})"
        return value

    code = parse_or()
    if position[0] != len(tokens):
        raise ValueError(f"function '{expression}' not fully read")
    return eval(f"lambda v: {code}", {"MASK": MASK})


# VERILOG
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|[\[\]{}(),;:.=#]")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def unescape(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, top):
        self.vectors = {}        # name -> (msb, lsb)
        self.ports = {}          # bit -> direction
        self.instances = {}      # name -> (cell, {pin: [bits, lsb first]})
        self.assigns = []        # (left bit, right bit)
        with open(path) as handle:
            tokens = TOKEN.findall(strip_comments(handle.read()))
        self.tokens = tokens
        self.position = 0
        self.parse(top)

    def peek(self, offset=0):
        return self.tokens[self.position + offset] if self.position + offset < len(self.tokens) else None

    def take(self, expected=None):
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            raise ValueError(f"expected {expected}, read {token} near token {self.position}")
        self.position += 1
        return token

    def parse(self, top):
        while self.peek() is not None:
            if self.take() == "module" and unescape(self.peek()) == top:
                break
        else:
            raise ValueError(f"module {top} not found")
        while self.take() != ";":
            pass
        while True:
            token = self.peek()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire", "reg", "tri"):
                self.declaration()
            elif token == "assign":
                self.assign()
            else:
                self.instance()

    def declaration(self):
        kind = self.take()
        vector = None
        if self.peek() in ("signed",):
            self.take()
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            vector = (msb, lsb)
        while True:
            name = unescape(self.take())
            if vector:
                self.vectors[name] = vector
            if kind in ("input", "output", "inout"):
                for bit in self.bits_of(name):
                    self.ports[bit] = kind
            token = self.take()
            if token == ";":
                return

    def bits_of(self, name):
        if name in self.vectors:
            msb, lsb = self.vectors[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def expression(self):
        """Bits of an expression, most significant first."""
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression()
                token = self.take()
                if token == "}":
                    return bits
        if re.match(r"\d*'", token):
            match = re.match(r"(\d*)'[sS]?([bhdoBHDO])(.*)", token)
            width = int(match.group(1)) if match.group(1) else 32
            digits = match.group(3).replace("_", "")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[match.group(2).lower()]
            value = int(digits, base) if not re.search(r"[xXzZ]", digits) else 0
            return ["1'b1" if value >> i & 1 else "1'b0" for i in range(width - 1, -1, -1)]
        if re.match(r"\d+$", token):
            value = int(token)
            return ["1'b1" if value >> i & 1 else "1'b0" for i in range(31, -1, -1)]
        name = unescape(token)
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            if self.peek() == ":":
                self.take()
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{i}]" for i in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return self.bits_of(name)

    def assign(self):
        self.take("assign")
        left = self.expression()
        self.take("=")
        right = self.expression()
        self.take(";")
        right = right[-len(left):] if len(right) >= len(left) else ["1'b0"] * (len(left) - len(right)) + right
        self.assigns += list(zip(left, right))

    def instance(self):
        cell = unescape(self.take())
        if self.peek() == "#":
            raise ValueError(f"parameters on {cell} are not read")
        name = unescape(self.take())
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = unescape(self.take())
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression()
            self.take(")")
            pins[pin] = list(reversed(bits))
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        self.instances[name] = (cell, pins)


# MODEL OF A NETLIST
class Model:
    """Signatures of every net, from random values at the leaves."""

    def __init__(self, netlist, cells, excluded):
        self.netlist = netlist
        self.cells = cells
        self.alias = {}
        for left, right in netlist.assigns:
            self.alias[left] = right
        self.driver = {}         # net -> (instance, pin)
        self.loads = defaultdict(list)
        self.gates = {}          # instance -> (function per output, inputs)
        self.gate_pins = {}      # instance -> input pin names, in the order of the inputs
        self.leaves = {}         # net -> key
        self.endpoints = {}      # key -> net
        self.registers = {}
        for bit, direction in netlist.ports.items():
            if direction == "input":
                self.leaves[bit] = "port:" + bit
            else:
                self.endpoints["port:" + bit] = self.resolve(bit)
        for name, (cell_name, pins) in netlist.instances.items():
            if re.match(r"(TAPCELL|FILLER|DECAP)", cell_name):
                continue
            cell = cells.get(cell_name)
            if cell is None:
                raise ValueError(f"no Liberty for {cell_name} ({name})")
            for pin, bits in pins.items():
                direction = cell["pins"].get(pin)
                if direction is None:
                    raise ValueError(f"{cell_name} has no pin {pin}")
                for index, bit in enumerate(bits):
                    net = self.resolve(bit)
                    if direction == "output":
                        self.driver[net] = (name, pin if len(bits) == 1 else f"{pin}[{index}]")
                    else:
                        self.loads[net].append((name, pin if len(bits) == 1 else f"{pin}[{index}]"))
            sequential = cell["sequential"] or not cell["functions"]
            if cell["sequential"] and "CLK" in pins and ("QN" in pins or "Q" in pins) and "GCLK" not in pins:
                self.registers[name] = cell_name
                state = self.random_value("reg:" + name)
                for pin in ("Q", "QN"):
                    if pin in pins and pins[pin]:
                        net = self.resolve(pins[pin][0])
                        self.leaves[net] = ("reg", name, pin)
                if "D" in pins and pins["D"]:
                    self.endpoints["reg:" + name] = self.resolve(pins["D"][0])
                continue
            if sequential:
                for pin, bits in pins.items():
                    direction = cell["pins"][pin]
                    for index, bit in enumerate(bits):
                        key = f"box:{name}/{pin}[{index}]"
                        if direction == "output":
                            self.leaves[self.resolve(bit)] = key
                        elif pin not in ("CLK", "SE", "SI"):
                            self.endpoints[key] = self.resolve(bit)
                continue
            inputs = [pin for pin in pins if cell["pins"][pin] == "input"]
            functions = {}
            for pin, expression in cell["functions"].items():
                if pin in pins and pins[pin]:
                    functions[self.resolve(pins[pin][0])] = compile_function(expression, inputs)
            self.gates[name] = (functions, [self.resolve(pins[pin][0]) if pins[pin] else "1'b0" for pin in inputs])
            self.gate_pins[name] = inputs
        for key in list(self.endpoints):
            if any(fnmatch.fnmatchcase(key, pattern) for pattern in excluded):
                del self.endpoints[key]

    def resolve(self, bit):
        seen = 0
        while bit in self.alias and seen < 100:
            bit = self.alias[bit]
            seen += 1
        return bit

    # Another set of patterns for each salt; salt 0 gives the first set.
    salt = 0

    @staticmethod
    def random_value(key):
        return random.Random(f"{Model.salt}:{key}" if Model.salt else key).getrandbits(WIDTH)

    def leaf_value(self, key):
        if isinstance(key, tuple):
            value = self.random_value("reg:" + key[1])
            return value if key[2] == "Q" else MASK ^ value
        return self.random_value(key)

    def order(self):
        """Gates in topological order."""
        pending = {}
        users = defaultdict(list)
        for name, (functions, inputs) in self.gates.items():
            count = 0
            for net in set(inputs):
                if net in self.driver and self.driver[net][0] in self.gates:
                    users[net].append(name)
                    count += 1
            pending[name] = count
        ready = [name for name, count in pending.items() if count == 0]
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for net in self.gates[name][0]:
                for user in users.get(net, []):
                    pending[user] -= 1
                    if pending[user] == 0:
                        ready.append(user)
        if len(order) != len(self.gates):
            raise ValueError(f"combinational loop: {len(self.gates) - len(order)} gates unordered")
        return order

    def simulate(self):
        values = {"1'b0": 0, "1'b1": MASK}
        for net, key in self.leaves.items():
            values[net] = self.leaf_value(key)
        for name in self.order():
            functions, inputs = self.gates[name]
            arguments = [values.get(net, 0) for net in inputs]
            for net, function in functions.items():
                values[net] = function(arguments)
        self.values = values
        return values


def main():
    global WIDTH, MASK
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--base", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="netlist synthesized from the new RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", default=[], help="Liberty file (cells, RAMs, partition views)")
    parser.add_argument("--exclude", action="append", default=[],
                        help="endpoints not compared, as port:NAME or box:INSTANCE/PIN[BIT] patterns (scan)")
    parser.add_argument("--scan-master", default="SDFH", help="scan twin of a new register's flop")
    parser.add_argument("--prefix", default="eco", help="first word of the names of new cells and nets")
    parser.add_argument("--spares", action="store_true",
                        help="realize the patch with the spare cells' masters only, for a metal-only change")
    parser.add_argument("--held-def", help="routed DEF of the base: with --spares, nets routed on --held-layer "
                        "or above are neither rewired nor given new loads, so that those masks stay as they are")
    parser.add_argument("--held-layer", default="M5")
    parser.add_argument("--slack", help="worst setup slack at each net of the base (NET, ps): with --spares, "
                        "a new gate goes where the nets that it joins have the most slack, up to --slack-cap")
    parser.add_argument("--slack-need", type=float, default=150.0,
                        help="slack in ps that two spare gates and their wires take: a place with less comes "
                        "after every place with as much, however many endpoints it mends")
    parser.add_argument("--slack-cap", type=float, default=250.0,
                        help="slack in ps beyond which a place counts as good as any other")
    parser.add_argument("--narrow", action="store_true",
                        help="when no single net mends every differing endpoint, try them one at a time, and "
                        "never build a new function on a net that the replaced net drives")
    parser.add_argument("--width", type=int, default=WIDTH, help="random patterns in a set")
    parser.add_argument("--pattern-sets", type=int, default=16,
                        help="with --narrow, the further sets of random patterns that the patch must hold on")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    WIDTH = arguments.width
    MASK = (1 << WIDTH) - 1

    cells = {}
    for path in arguments.lib:
        read_liberty(path, cells)
    base = Model(Netlist(arguments.base, arguments.top), cells, arguments.exclude)
    new = Model(Netlist(arguments.new, arguments.top), cells, arguments.exclude)
    Patch(base, new, cells, arguments).run()


def held_nets(path, lowest):
    """Nets of a routed DEF with a wire or via on the layer lowest or above."""
    level = int(lowest[1:])
    held = set()
    name = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            if line.startswith("    - "):
                name = line.split()[1].replace("\\", "")
            for layer in re.findall(r"(?:ROUTED|NEW) M(\d+)", line):
                if int(layer) >= level:
                    held.add(name)
    return held


class Patch:
    def __init__(self, base, new, cells, arguments):
        self.base = base
        self.new = new
        self.cells = cells
        self.arguments = arguments
        self.held = held_nets(arguments.held_def, arguments.held_layer) if arguments.held_def else set()
        self.slack = {}
        if arguments.slack:
            with open(arguments.slack) as handle:
                for line in handle:
                    net, slack = line.split()
                    self.slack[net.replace("\\", "")] = float(slack)
        self.edits = []
        self.report = []
        self.count = 0
        self.added_cells = []
        self.alternatives = {}
        self.excluded = set()

    def name(self, kind):
        self.count += 1
        name = f"{self.arguments.prefix}_{kind}_{self.count}"
        if name in self.base.netlist.instances or name in self.base.values:
            self.fail(f"the new name {name} is taken in the base netlist: give another --prefix")
        return name

    # MISMATCHES
    def compare(self):
        base_values = self.base.simulate()
        new_values = self.new.simulate()
        mismatches = []
        for key, new_net in self.new.endpoints.items():
            if key not in self.base.endpoints:
                continue
            if base_values.get(self.base.endpoints[key], 0) != new_values.get(new_net, 0):
                mismatches.append(key)
        return mismatches

    def run(self):
        base, new = self.base, self.new
        added = sorted(set(new.registers) - set(base.registers))
        removed = sorted(set(base.registers) - set(new.registers))
        removed = [name for name in removed if not name.startswith("scan_lockup")]
        if removed:
            self.fail(f"registers of the base netlist missing from the new one: {removed[:5]}")
        for key in sorted(set(new.endpoints) - set(base.endpoints)):
            if not key.startswith("reg:") or key[4:] not in added:
                self.fail(f"endpoint {key} exists only in the new netlist")

        # New registers become leaves of the base model at once, so that their fan-out can be
        # compared. Their data inputs are realized after the rest.
        self.register_nets = {}
        for name in added:
            cell_name, pins = new.netlist.instances[name]
            scan_master = self.scan_twin(cell_name)
            gate = self.clock_gate(name)
            self.edits.append(("register", name, scan_master, gate))
            self.added_cells.append((name, scan_master))
            output = "QN" if "QN" in pins else "Q"
            if output != "QN":
                self.fail(f"{name}: the scan twin has only QN, and the new register uses {output}")
            net = self.net_name(name)
            self.edits.append(("net", net))
            self.edits.append(("connect", name, "QN", net))
            base.leaves[net] = ("reg", name, "QN")
            base.registers[name] = scan_master
            self.register_nets[name] = net
            self.report.append(f"register {name}: {scan_master}, clocked from the branch of {gate}")

        mismatches = self.compare()
        self.report.append(f"endpoints that differ before the patch: {len(mismatches)}")
        for key in mismatches[:40]:
            self.report.append(f"  {key}")
        rounds = 0
        while True:
            # With --narrow each differing endpoint takes a copy of its logic in the new netlist,
            # which keeps the synthesized structure and its depth.
            while mismatches and rounds < 20 and not self.arguments.narrow:
                rounds += 1
                if self.arguments.spares and (self.rectify_pin(mismatches) or self.rectify_gate(mismatches)
                                              or self.rectify_gate_pin(mismatches)):
                    pass
                elif not self.rectify_one(mismatches) and not (
                        self.arguments.narrow and any(self.rectify_one(mismatches, [key]) for key in mismatches)):
                    break
                mismatches = self.compare()
                self.report.append(f"endpoints that differ after round {rounds}: {len(mismatches)}")
            for key in mismatches:
                self.report.append(f"cone copy for {key}")
                self.connect_endpoint(key)
            # A function that is rare on one set of patterns can pass for another. With --narrow
            # the patch must also hold on fresh sets, and is mended again where one shows a miss.
            if not self.arguments.narrow or Model.salt >= 64:
                break
            for trial in range(self.arguments.pattern_sets):
                Model.salt += 1
                mismatches = self.compare()
                if mismatches:
                    self.report.append(f"pattern set {Model.salt}: {len(mismatches)} endpoints differ ({mismatches[0]}), "
                                       f"mended again")
                    break
            if not mismatches:
                self.report.append(f"the patch also holds on pattern sets {Model.salt - self.arguments.pattern_sets + 1} "
                                   f"to {Model.salt}, {WIDTH} random patterns each")
                break
        for name in added:
            net = self.realize(new.values[new.endpoints["reg:" + name]], new.endpoints["reg:" + name])
            self.edits.append(("connect", name, "D", net))
            base.endpoints["reg:" + name] = net
            base.loads[net].append((name, "D"))
        mismatches = self.compare()
        missing = [key for key in new.endpoints if key not in base.endpoints]
        if mismatches or missing:
            self.fail(f"after the patch {len(mismatches)} endpoints still differ ({mismatches[:5]}), "
                      f"{len(missing)} are missing")
        self.report.append(f"after the patch every one of {len(new.endpoints)} endpoints agrees on {WIDTH} random patterns")
        if self.arguments.narrow:
            self.prune()
        self.report.append(f"cells added: {len(self.added_cells)}")
        for name, master in self.added_cells:
            self.report.append(f"  {name} {master}")
        new_instances = self.new_instances()
        with open(self.arguments.patch, "w") as handle:
            for edit in self.edits:
                # Copies matched by their patterns alone can close a loop, so --narrow lists none.
                if (edit[0] == "connect" and edit[1] in new_instances and edit[3] in self.alternatives
                        and not self.arguments.narrow):
                    edit = edit[:3] + ("|".join(self.alternatives[edit[3]]),)
                handle.write("\t".join(edit) + "\n")
        with open(self.arguments.report, "w") as handle:
            handle.write("\n".join(self.report) + "\n")
        print("\n".join(self.report[-len(self.added_cells) - 2:]))

    def fail(self, message):
        with open(self.arguments.report, "w") as handle:
            handle.write("\n".join(self.report + [f"failed: {message}"]) + "\n")
        print(f"eco_patch: {message}", file=sys.stderr)
        sys.exit(1)

    def scan_twin(self, cell_name):
        match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$", cell_name)
        if not match:
            self.fail(f"new register cell {cell_name} has no scan twin")
        drive = min(int(match.group(1)), 3)
        return f"{self.arguments.scan_master}x{drive}_ASAP7_75t_{match.group(2)}"

    def clock_gate(self, register):
        """Clock gate (or port) that drives a new register's clock in the new netlist."""
        net = self.new.resolve(self.new.netlist.instances[register][1]["CLK"][0])
        while True:
            if self.new.netlist.ports.get(net) == "input":
                return net
            driver = self.new.driver.get(net)
            if driver is None:
                self.fail(f"clock of {register} has no driver")
            instance, pin = driver
            cell_name = self.new.netlist.instances[instance][0]
            if cell_name.startswith("ICG"):
                return instance
            inputs = [p for p, bits in self.new.netlist.instances[instance][1].items()
                      if self.cells[cell_name]["pins"][p] == "input"]
            if len(inputs) != 1:
                self.fail(f"clock of {register} passes {instance}, not a buffer")
            net = self.new.resolve(self.new.netlist.instances[instance][1][inputs[0]][0])

    def net_name(self, register):
        return self.arguments.prefix + "_" + re.sub(r"[^A-Za-z0-9_]", "_", register.split("$")[0]) + "_q"

    # RECTIFICATION AT ONE PIN
    def rectify_pin(self, mismatches, levels=6):
        """A gate input or register input of the routed netlist that takes another net that
        exists: a change of metal alone. Of the pins that mend the most endpoints and break none,
        the nearest the endpoints is taken."""
        base, new = self.base, self.new
        self.base_order = base.order()
        position = {name: index for index, name in enumerate(self.base_order)}
        wanted = {key: new.values[new.endpoints[key]] for key in base.endpoints if key in new.endpoints}
        endpoints_of = defaultdict(list)
        for key, net in base.endpoints.items():
            if key in wanted:
                endpoints_of[net].append(key)
        depth = self.depths(base, [base.endpoints[key] for key in mismatches])
        pool = set()
        for key in mismatches:
            for net in self.fan_in(new, new.endpoints[key], limit=2000):
                value = new.values.get(net, 0)
                pool.update(self.base_nets_with(value))
                pool.update(self.base_nets_with(MASK ^ value))
        pool = sorted(net for net in pool if not net.startswith("1'b") and net not in self.held)
        users = self.users()

        best = None
        for key in mismatches:
            if not key.startswith("reg:") or base.endpoints[key] in self.held:
                continue
            for net in pool:
                if base.values[net] == wanted[key]:
                    best = ((1, 0), ("reg", key, net))
                    break
        gates = sorted((name for name, (functions, inputs) in base.gates.items()
                        if not name.startswith("scan_") and name not in self.new_instances()
                        and min((depth.get(output, 99) for output in functions), default=99) < levels),
                       key=lambda name: (min(depth.get(output, 99) for output in base.gates[name][0]), name))
        for gate in gates:
            functions, inputs = base.gates[gate]
            after = set()
            for output in functions:
                after.update(self.fan_out_gates(output, users))
            after = sorted(after, key=position.get)
            downstream = set(functions)
            for name in after:
                downstream.update(base.gates[name][0])
            endpoints = [key for net in downstream for key in endpoints_of.get(net, [])]
            if not any(key in mismatches for key in endpoints):
                continue
            gate_depth = min(depth.get(output, 99) for output in functions)
            for index, old_net in enumerate(inputs):
                if old_net in self.held:
                    continue
                for net in pool:
                    if net == old_net or net in downstream:
                        continue
                    changed = list(inputs)
                    changed[index] = net
                    values = {}
                    arguments = [base.values[n] for n in changed]
                    for output, function in functions.items():
                        values[output] = function(arguments)
                    lookup = lambda n: values[n] if n in values else base.values.get(n, 0)
                    for name in after:
                        name_functions, name_inputs = base.gates[name]
                        name_arguments = [lookup(n) for n in name_inputs]
                        for output, function in name_functions.items():
                            values[output] = function(name_arguments)
                    fixed = broken = 0
                    for key in endpoints:
                        agrees = lookup(base.endpoints[key]) == wanted[key]
                        if key in mismatches and agrees:
                            fixed += 1
                        elif key not in mismatches and not agrees:
                            broken += 1
                    score = (fixed, -gate_depth)
                    if broken == 0 and fixed > 0 and (best is None or score > best[0]):
                        best = (score, ("gate", gate, index, net))
        if best is None:
            self.report.append("no single pin takes an existing net")
            return False
        kind = best[1][0]
        if kind == "reg":
            key, net = best[1][1:]
            old_net = base.endpoints[key]
            pin = f"{key[4:]}/D"
            base.endpoints[key] = net
        else:
            gate, index, net = best[1][1:]
            functions, inputs = base.gates[gate]
            old_net = inputs[index]
            pin = f"{gate}/{base.gate_pins[gate][index]}"
            base.gates[gate] = (functions, inputs[:index] + [net] + inputs[index + 1:])
        self.edits.append(("move_pins", old_net, net, pin))
        self.report.append(f"pin {pin} moves from {old_net} to {net}, which mends {best[0][0]} endpoints")
        return True

    # RECTIFICATION BY ONE SPARE GATE
    def rectify_gate(self, mismatches, count=200):
        """A net of the routed netlist whose loads move behind a two-input spare gate on it and a
        net that exists, with an inverter after the gate or on the other input where needed. Of
        the gates that mend the most endpoints and break none, the cheapest is taken, and of
        equals the one nearest the endpoints."""
        base, new = self.base, self.new
        self.base_order = base.order()
        position = {name: index for index, name in enumerate(self.base_order)}
        wanted = {key: new.values[new.endpoints[key]] for key in base.endpoints if key in new.endpoints}
        endpoints_of = defaultdict(list)
        for key, net in base.endpoints.items():
            if key in wanted:
                endpoints_of[net].append(key)
        depth = self.depths(base, [base.endpoints[key] for key in mismatches])
        candidates = sorted((net for net in depth if net not in self.held and net not in base.netlist.ports
                             and not net.startswith("1'b") and net in base.values),
                            key=lambda net: (depth[net], net))[:count]
        pool = set()
        for key in mismatches:
            for net in self.depths(new, [new.endpoints[key]], limit=2000):
                value = new.values.get(net, 0)
                pool.update(self.base_nets_with(value))
                pool.update(self.base_nets_with(MASK ^ value))
        pool = sorted(net for net in pool if not net.startswith("1'b") and net not in self.held)
        users = self.users()

        best = None
        for candidate in candidates:
            after = sorted(self.fan_out_gates(candidate, users), key=position.get)
            downstream = {candidate}
            for name in after:
                downstream.update(base.gates[name][0])
            endpoints = [key for net in downstream for key in endpoints_of.get(net, [])]
            if not any(key in mismatches for key in endpoints):
                continue
            value = base.values[candidate]
            for other in pool:
                if other in downstream:
                    continue
                other_value = base.values[other]
                for inverted_other in (False, True):
                    operand = MASK ^ other_value if inverted_other else other_value
                    for kind, (master, inverted_output, function) in self.SPARE_GATES.items():
                        cost = 1 + inverted_output + inverted_other
                        values = {candidate: function(value, operand)}
                        lookup = lambda n: values[n] if n in values else base.values.get(n, 0)
                        for name in after:
                            name_functions, name_inputs = base.gates[name]
                            name_arguments = [lookup(n) for n in name_inputs]
                            for output, name_function in name_functions.items():
                                values[output] = name_function(name_arguments)
                        fixed = broken = 0
                        for key in endpoints:
                            agrees = lookup(base.endpoints[key]) == wanted[key]
                            if key in mismatches and agrees:
                                fixed += 1
                            elif key not in mismatches and not agrees:
                                broken += 1
                        room = min(self.slack.get(candidate, self.arguments.slack_cap),
                                   self.slack.get(other, self.arguments.slack_cap), self.arguments.slack_cap)
                        score = (room >= self.arguments.slack_need, fixed, room, -cost, -depth[candidate])
                        if broken == 0 and fixed > 0 and (best is None or score > best[0]):
                            best = (score, candidate, other, inverted_other, kind)
        if best is None or (self.slack and not best[0][0]):
            self.report.append("no spare gate on a single net serves" if best is None else
                               f"no spare gate on a single net has {self.arguments.slack_need:.0f} ps of slack")
            if best is None or self.rectify_gate_pin(mismatches):
                return best is not None
        (_, fixed, room, cost, _), candidate, other, inverted_other, kind = best
        if inverted_other:
            complement = self.existing(MASK ^ base.values[other], self.downstream(candidate))
            if complement:
                other, inverted_other = complement[0], False
        master, inverted_output, function = self.SPARE_GATES[kind]
        gate_function = self.SPARE_GATES[{"and": "nand", "or": "nor", "xnor": "xor"}.get(kind, kind)][2]
        source = other
        if inverted_other:
            source = self.add_cell("INVx1_ASAP7_75t_R", {"A": other}, "Y", lambda v: MASK ^ v[0])
        name = self.name("cell")
        output = self.name("net")
        self.edits.append(("cell", name, master))
        self.added_cells.append((name, master))
        self.edits.append(("net", output))
        self.edits.append(("connect", name, "A", candidate))
        self.edits.append(("connect", name, "B", source))
        self.edits.append(("connect", name, "Y", output))
        base.values[output] = gate_function(base.values[candidate], base.values[source])
        base.gates[name] = ({output: (lambda v, f=gate_function: f(v[0], v[1]))}, [candidate, source])
        base.gate_pins[name] = ["A", "B"]
        base.driver[output] = (name, "Y")
        self.keep_pin = f"{name}/A"
        if inverted_output:
            output = self.add_cell("INVx1_ASAP7_75t_R", {"A": output}, "Y", lambda v: MASK ^ v[0])
        moved = self.apply_move(candidate, output)
        self.edits.append(("move_pins", candidate, output, *moved))
        self.report.append(f"net {candidate} goes behind {kind} with "
                           f"{'~' if inverted_other else ''}{other} ({-cost} spare gates), which mends {fixed} endpoints"
                           + (f", on nets with {room:.1f} ps of setup slack" if self.slack else ""))
        self.report.append(f"  {len(moved)} loads moved: {' '.join(moved)}")
        return True

    # RECTIFICATION BY ONE SPARE GATE AT ONE PIN
    def rectify_gate_pin(self, mismatches, levels=6):
        """As rectify_gate, for one input pin of a gate: the pin moves behind a two-input spare
        gate on its net and another, so that the gate can go on an early input of a late gate."""
        base, new = self.base, self.new
        self.base_order = base.order()
        position = {name: index for index, name in enumerate(self.base_order)}
        wanted = {key: new.values[new.endpoints[key]] for key in base.endpoints if key in new.endpoints}
        endpoints_of = defaultdict(list)
        for key, net in base.endpoints.items():
            if key in wanted:
                endpoints_of[net].append(key)
        depth = self.depths(base, [base.endpoints[key] for key in mismatches])
        pool = set()
        for key in mismatches:
            for net in self.depths(new, [new.endpoints[key]], limit=2000):
                value = new.values.get(net, 0)
                pool.update(self.base_nets_with(value))
                pool.update(self.base_nets_with(MASK ^ value))
        pool = sorted(net for net in pool if not net.startswith("1'b") and net not in self.held)
        users = self.users()
        gates = sorted((name for name, (functions, inputs) in base.gates.items()
                        if not name.startswith("scan_") and name not in self.new_instances()
                        and min((depth.get(output, 99) for output in functions), default=99) < levels),
                       key=lambda name: (min(depth.get(output, 99) for output in base.gates[name][0]), name))
        cap = self.arguments.slack_cap
        best = None
        for gate in gates:
            functions, inputs = base.gates[gate]
            after = set()
            for output in functions:
                after.update(self.fan_out_gates(output, users))
            after = sorted(after, key=position.get)
            downstream = set(functions)
            for name in after:
                downstream.update(base.gates[name][0])
            endpoints = [key for net in downstream for key in endpoints_of.get(net, [])]
            if not any(key in mismatches for key in endpoints):
                continue
            gate_depth = min(depth.get(output, 99) for output in functions)
            for index, old_net in enumerate(inputs):
                if old_net in self.held or old_net.startswith("1'b"):
                    continue
                value = base.values[old_net]
                # Only the path through this pin slows, so the gate's output slack counts here.
                pin_slack = min((self.slack.get(output, cap) for output in functions), default=cap)
                for other in pool:
                    if other in downstream or other == old_net:
                        continue
                    room = min(pin_slack, self.slack.get(other, cap), cap)
                    other_value = base.values[other]
                    for inverted_other in (False, True):
                        operand = MASK ^ other_value if inverted_other else other_value
                        for kind, (master, inverted_output, function) in self.SPARE_GATES.items():
                            cost = 1 + inverted_output + inverted_other
                            changed = list(inputs)
                            arguments = [base.values[n] for n in changed]
                            arguments[index] = function(value, operand)
                            values = {}
                            for output, gate_function in functions.items():
                                values[output] = gate_function(arguments)
                            lookup = lambda n: values[n] if n in values else base.values.get(n, 0)
                            for name in after:
                                name_functions, name_inputs = base.gates[name]
                                name_arguments = [lookup(n) for n in name_inputs]
                                for output, name_function in name_functions.items():
                                    values[output] = name_function(name_arguments)
                            fixed = broken = 0
                            for key in endpoints:
                                agrees = lookup(base.endpoints[key]) == wanted[key]
                                if key in mismatches and agrees:
                                    fixed += 1
                                elif key not in mismatches and not agrees:
                                    broken += 1
                            score = (room >= self.arguments.slack_need, fixed, room, -cost, -gate_depth)
                            if broken == 0 and fixed > 0 and (best is None or score > best[0]):
                                best = (score, gate, index, other, inverted_other, kind)
        if best is None or (self.slack and not best[0][0]):
            self.report.append("no spare gate at a single pin serves" if best is None else
                               f"no spare gate at a single pin has {self.arguments.slack_need:.0f} ps of slack")
            if self.rectify_endpoint(mismatches) or best is None:
                return best is not None or False
        (_, fixed, room, cost, _), gate, index, other, inverted_other, kind = best
        functions, inputs = base.gates[gate]
        old_net = inputs[index]
        if inverted_other:
            complement = self.existing(MASK ^ base.values[other], self.downstream(old_net))
            if complement:
                other, inverted_other = complement[0], False
        master, inverted_output, function = self.SPARE_GATES[kind]
        gate_function = self.SPARE_GATES[{"and": "nand", "or": "nor", "xnor": "xor"}.get(kind, kind)][2]
        source = other
        if inverted_other:
            source = self.add_cell("INVx1_ASAP7_75t_R", {"A": other}, "Y", lambda v: MASK ^ v[0])
        name = self.name("cell")
        output = self.name("net")
        self.edits.append(("cell", name, master))
        self.added_cells.append((name, master))
        self.edits.append(("net", output))
        self.edits.append(("connect", name, "A", old_net))
        self.edits.append(("connect", name, "B", source))
        self.edits.append(("connect", name, "Y", output))
        base.values[output] = gate_function(base.values[old_net], base.values[source])
        base.gates[name] = ({output: (lambda v, f=gate_function: f(v[0], v[1]))}, [old_net, source])
        base.gate_pins[name] = ["A", "B"]
        base.driver[output] = (name, "Y")
        if inverted_output:
            output = self.add_cell("INVx1_ASAP7_75t_R", {"A": output}, "Y", lambda v: MASK ^ v[0])
        pin = f"{gate}/{base.gate_pins[gate][index]}"
        base.gates[gate] = (functions, inputs[:index] + [output] + inputs[index + 1:])
        self.edits.append(("move_pins", old_net, output, pin))
        self.report.append(f"pin {pin} goes behind {kind} of {old_net} and {'~' if inverted_other else ''}{other} "
                           f"({-cost} spare gates), which mends {fixed} endpoints"
                           + (f", on nets with {room:.1f} ps of setup slack" if self.slack else ""))
        return True

    # RECTIFICATION AT A REGISTER INPUT BY AN AO22
    def rectify_endpoint(self, mismatches):
        """A register's input moves behind a spare AO22 of its old net and three nets that exist,
        the one beside the old net through a spare inverter where need be, so that the gate sits
        at the end of the path."""
        base, new = self.base, self.new
        cap = self.arguments.slack_cap
        pool = set()
        for key in mismatches:
            for net in self.depths(new, [new.endpoints[key]], limit=2000):
                value = new.values.get(net, 0)
                pool.update(self.base_nets_with(value))
                pool.update(self.base_nets_with(MASK ^ value))
        pool = sorted(net for net in pool if not net.startswith("1'b") and net not in self.held)
        for key in mismatches:
            old_net = base.endpoints[key]
            if not key.startswith("reg:") or old_net in self.held or self.slack.get(old_net, cap) < self.arguments.slack_need:
                continue
            target = new.values[new.endpoints[key]]
            value = base.values[old_net]
            options = [(net, False) for net in pool] + [(net, True) for net in pool]
            found = None
            for partner, inverted in options:
                partner_value = MASK ^ base.values[partner] if inverted else base.values[partner]
                first = value & partner_value
                if first & ~target & MASK:
                    continue
                for second in pool:
                    for third in pool:
                        if first | (base.values[second] & base.values[third]) == target:
                            found = (partner, inverted, second, third)
                            break
                    if found:
                        break
                if found:
                    break
            if not found:
                continue
            partner, inverted, second, third = found
            if inverted:
                complement = self.existing(MASK ^ base.values[partner], {old_net})
                if complement:
                    partner, inverted = complement[0], False
                else:
                    partner = self.add_cell("INVx1_ASAP7_75t_R", {"A": partner}, "Y", lambda v: MASK ^ v[0])
            output = self.add_cell("AO22x1_ASAP7_75t_R", {"A1": old_net, "A2": partner, "B1": second, "B2": third},
                                   "Y", lambda v: (v[0] & v[1]) | (v[2] & v[3]))
            base.endpoints[key] = output
            self.edits.append(("move_pins", old_net, output, f"{key[4:]}/D"))
            self.report.append(f"register {key[4:]} takes AO22 of {old_net}, {'~' if inverted else ''}{partner}, "
                               f"{second} and {third} ({1 + inverted} spare gates)")
            return True
        self.report.append("no AO22 at a register input serves")
        return False

    # RECTIFICATION AT ONE NET
    def fan_in(self, model, net, limit=4000):
        """Nets in the transitive fan-in of a net, through gates."""
        seen = set()
        stack = [net]
        while stack and len(seen) < limit:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = model.driver.get(net)
            if driver and driver[0] in model.gates:
                stack.extend(model.gates[driver[0]][1])
        return seen

    def support(self, model, net):
        """Registers, ports and box pins that a net's function reads, by name."""
        leaves = set()
        for other in self.fan_in(model, net, limit=100000):
            key = model.leaves.get(other)
            if key is not None:
                leaves.add(key[1] if isinstance(key, tuple) else key)
        return leaves

    def within(self, base_net, new_net):
        """With --narrow, whether a base net reads nothing that the new net does not, so that a
        net of another clock domain, which the patterns could match, never joins the patch."""
        if not self.arguments.narrow:
            return True
        cache = self.__dict__.setdefault("_new_support", {})
        if new_net not in cache:
            cache[new_net] = self.support(self.new, new_net)
        return self.support(self.base, base_net) <= cache[new_net]

    def depths(self, model, nets, limit=4000):
        """Gate levels from the given nets back through their fan-in, nearest first."""
        depth = {net: 0 for net in nets}
        frontier = list(nets)
        while frontier and len(depth) < limit:
            following = []
            for net in frontier:
                driver = model.driver.get(net)
                if driver and driver[0] in model.gates:
                    for input_net in model.gates[driver[0]][1]:
                        if input_net not in depth:
                            depth[input_net] = depth[net] + 1
                            following.append(input_net)
            frontier = following
        return depth

    def fan_out_gates(self, net, users):
        """Gates in the transitive fan-out of a base net, in topological order."""
        base = self.base
        reached = set()
        stack = [net]
        while stack:
            current = stack.pop()
            for user in users.get(current, []):
                if user not in reached:
                    reached.add(user)
                    stack.extend(base.gates[user][0])
        return [name for name in self.base_order if name in reached]

    def users(self):
        users = defaultdict(list)
        for name, (functions, inputs) in self.base.gates.items():
            for input_net in set(inputs):
                users[input_net].append(name)
        return users

    def rectify_one(self, mismatches, focus=None):
        base, new = self.base, self.new
        focus = focus or mismatches
        self.base_order = base.order()
        base_values = base.values
        new_values = new.values
        wanted = {key: new_values[new.endpoints[key]] for key in base.endpoints if key in new.endpoints}

        # Candidate nets of the base: in the fan-in of most differing endpoints.
        coverage = defaultdict(int)
        for key in focus:
            for net in self.fan_in(base, base.endpoints[key]):
                coverage[net] += 1
        if self.arguments.spares:
            depth = self.depths(base, [base.endpoints[key] for key in focus])
            candidates = sorted(coverage, key=lambda net: (-coverage[net], depth.get(net, 99), net))[:200]
        else:
            candidates = sorted(coverage, key=lambda net: (-coverage[net], net))[:40]
        candidates = [net for net in candidates if net not in base.netlist.ports and not net.startswith("1'b")
                      and net not in self.held]

        # Target functions: nets of the new netlist that the base lacks.
        known = set(base_values.values())
        new_coverage = defaultdict(int)
        for key in focus:
            for net in self.fan_in(new, new.endpoints[key]):
                new_coverage[net] += 1
        targets = []
        for net in sorted(new_coverage, key=lambda net: (-new_coverage[net], net)):
            value = new_values.get(net, 0)
            if (value in known or (MASK ^ value) in known) and not self.arguments.spares:
                continue
            targets.append((net, value))
            if len(targets) >= (80 if self.arguments.spares else 40):
                break

        best = None
        users = self.users()
        for candidate in candidates:
            gates = self.fan_out_gates(candidate, users)
            touched = set()
            for name in gates:
                touched.update(base.gates[name][0])
            touched.add(candidate)
            endpoints = [key for key, net in base.endpoints.items() if net in touched and key in wanted]
            if not any(key in mismatches for key in endpoints):
                continue
            for net, value in targets:
                for polarity, target in (("", value), ("~", MASK ^ value)):
                    values = dict((net_name, base_values[net_name]) for net_name in touched if net_name in base_values)
                    values[candidate] = target
                    lookup = lambda n: values[n] if n in values else base_values.get(n, 0)
                    for name in gates:
                        functions, inputs = base.gates[name]
                        arguments = [lookup(n) for n in inputs]
                        for output, function in functions.items():
                            values[output] = function(arguments)
                    fixed = broken = 0
                    for key in endpoints:
                        agrees = lookup(base.endpoints[key]) == wanted[key]
                        if key in mismatches and agrees:
                            fixed += 1
                        elif key not in mismatches and not agrees:
                            broken += 1
                    # The most endpoints mended, and of equals the net nearest them. With spares,
                    # a net that exists already comes first, then its complement.
                    score = (fixed, -len(gates))
                    if self.arguments.spares:
                        score = (fixed, -self.spare_cost(target, candidate, touched), -len(gates))
                    if broken == 0 and fixed > 0 and (best is None or score > best[0]):
                        best = (score, candidate, net, polarity, target)
        if best is None:
            self.report.append("no single net takes the change; the rest is copied cone by cone")
            return False
        fixed, candidate, net, polarity, target = best[0][0], *best[1:]
        self.report.append(f"net {candidate} takes a new function ({polarity}{net} of the new netlist), "
                           f"which mends {fixed} endpoints")
        # The new function must not read a net that the candidate drives, or moving the
        # candidate's loads would close a loop.
        if self.arguments.narrow:
            self.excluded = {output for name in self.fan_out_gates(candidate, users) for output in base.gates[name][0]}
        realized = self.realize_on(candidate, target, net, polarity)
        self.excluded = set()
        moved = self.apply_move(candidate, realized)
        self.edits.append(("move_pins", candidate, realized, *moved))
        self.report.append(f"  {len(moved)} loads moved: {' '.join(moved)}")
        return True

    def apply_move(self, old_net, new_net):
        """Moves the functional loads of a net, and returns them as INST/PIN. Scan inputs, scan
        enables and the scan gates and latches stay: the patch changes no scan path."""
        base = self.base
        keep_instance = self.keep_pin.split("/")[0] if self.keep_pin != "-" else None
        moved = []
        for name, (functions, inputs) in list(base.gates.items()):
            if name == keep_instance or name in self.new_instances() or name.startswith("scan_"):
                continue
            if old_net in inputs:
                moved += [f"{name}/{pin}" for pin, net in zip(base.gate_pins[name], inputs) if net == old_net]
                base.gates[name] = (functions, [new_net if n == old_net else n for n in inputs])
        for key, net in list(base.endpoints.items()):
            if net != old_net:
                continue
            if key.startswith("reg:"):
                moved.append(f"{key[4:]}/D")
            elif key.startswith("box:"):
                instance, pin = re.match(r"box:(.*)/(.*)", key).groups()
                pin = re.sub(r"\[0\]$", "", pin)
                moved.append(f"{instance}/{pin}")
            else:
                self.fail(f"{old_net} drives the output {key}")
            base.endpoints[key] = new_net
        return moved

    def new_instances(self):
        return {name for name, master in self.added_cells}

    # REALIZATION
    GATES = {
        "and": ("AND2x2_ASAP7_75t_R", lambda a, b: a & b),
        "nand": ("NAND2xp5_ASAP7_75t_R", lambda a, b: MASK ^ (a & b)),
        "or": ("OR2x2_ASAP7_75t_R", lambda a, b: a | b),
        "nor": ("NOR2xp33_ASAP7_75t_R", lambda a, b: MASK ^ (a | b)),
        "xor": ("XOR2xp5_ASAP7_75t_R", lambda a, b: a ^ b),
        "xnor": ("XNOR2xp5_ASAP7_75t_R", lambda a, b: MASK ^ a ^ b),
    }

    # The spare cells' masters, and the two-input functions that one or two of them give: a gate
    # alone, or followed by an inverter.
    SPARE_MASTERS = ["INVx1_ASAP7_75t_R", "NAND2x1_ASAP7_75t_R", "NOR2x1_ASAP7_75t_R", "AOI21x1_ASAP7_75t_R",
                     "OAI21x1_ASAP7_75t_R", "AO22x1_ASAP7_75t_R", "XOR2x1_ASAP7_75t_R"]
    SPARE_GATES = {
        "nand": ("NAND2x1_ASAP7_75t_R", False, lambda a, b: MASK ^ (a & b)),
        "nor": ("NOR2x1_ASAP7_75t_R", False, lambda a, b: MASK ^ (a | b)),
        "xor": ("XOR2x1_ASAP7_75t_R", False, lambda a, b: a ^ b),
        "and": ("NAND2x1_ASAP7_75t_R", True, lambda a, b: a & b),
        "or": ("NOR2x1_ASAP7_75t_R", True, lambda a, b: a | b),
        "xnor": ("XOR2x1_ASAP7_75t_R", True, lambda a, b: MASK ^ a ^ b),
    }

    def downstream(self, candidate):
        """The candidate and the nets in its transitive fan-out, which must not feed it back."""
        nets = {candidate}
        for name in self.fan_out_gates(candidate, self.users()):
            nets.update(self.base.gates[name][0])
        return nets

    def existing(self, target, excluded):
        return sorted(net for net in self.base_nets_with(target)
                      if net not in excluded and net not in self.held and not net.startswith("1'b"))

    def spare_cost(self, target, candidate, touched):
        """Spare gates that a net with the target function takes, as far as a lookup shows."""
        if self.existing(target, touched):
            return 0
        if self.existing(MASK ^ target, touched):
            return 1
        return 2

    def realize_on_spares(self, candidate, target, new_net, polarity):
        """A net with the target function from the fewest spare gates: a net that exists, else
        an inverter on its complement, else a two-input gate on the candidate and a net that
        exists, in either polarity, with an inverter after it or on the other input where no
        net has that polarity."""
        base = self.base
        value = base.values[candidate]
        self.keep_pin = "-"
        excluded = self.downstream(candidate)
        same = self.existing(target, excluded)
        if same:
            self.report.append(f"  rewired to {same[0]}, which has the function already")
            return same[0]
        complement = self.existing(MASK ^ target, excluded)
        if complement:
            self.report.append(f"  realized as an inverter of {complement[0]}")
            return self.add_cell("INVx1_ASAP7_75t_R", {"A": complement[0]}, "Y", lambda v: MASK ^ v[0])
        pool = {}
        for net in self.depths(self.new, [new_net], limit=400):
            net_value = self.new.values.get(net, 0)
            for base_net in self.base_nets_with(net_value) + self.base_nets_with(MASK ^ net_value):
                pool.setdefault(base_net, base.values[base_net])
        for register, net in self.register_nets.items():
            pool[net] = base.values[net]
        pool = {net: net_value for net, net_value in pool.items() if net not in self.held}
        best = None
        for other, other_value in sorted(pool.items()):
            if other in excluded or other.startswith("1'b"):
                continue
            for inverted_candidate in (False, True):
                first = MASK ^ value if inverted_candidate else value
                for inverted_other in (False, True):
                    operand = MASK ^ other_value if inverted_other else other_value
                    for kind, (master, inverted_output, function) in self.SPARE_GATES.items():
                        if function(first, operand) != target:
                            continue
                        cost = 1 + inverted_output + inverted_other + inverted_candidate
                        if best is None or cost < best[0]:
                            best = (cost, other, inverted_other, inverted_candidate, kind)
        if best is None or best[0] > 1:
            found = self.three_input_spare(candidate, value, target, pool, excluded)
            if found and (best is None or found[0] < best[0]):
                return self.place_three_input(candidate, found)
        if best is None:
            self.report.append("  no two- or three-input spare gate serves; the new netlist's cone is copied")
            return self.realize(target, new_net, polarity=polarity)
        cost, other, inverted_other, inverted_candidate, kind = best
        master, inverted_output, function = self.SPARE_GATES[kind]
        first = candidate
        if inverted_candidate:
            first = self.add_cell("INVx1_ASAP7_75t_R", {"A": candidate}, "Y", lambda v: MASK ^ v[0])
            keep_pin = f"{self.added_cells[-1][0]}/A"
        source = other
        if inverted_other:
            source = self.add_cell("INVx1_ASAP7_75t_R", {"A": other}, "Y", lambda v: MASK ^ v[0])
        gate_function = self.SPARE_GATES[{"and": "nand", "or": "nor", "xnor": "xor"}.get(kind, kind)][2]
        name = self.name("cell")
        output = self.name("net")
        self.edits.append(("cell", name, master))
        self.added_cells.append((name, master))
        self.edits.append(("net", output))
        self.edits.append(("connect", name, "A", first))
        self.edits.append(("connect", name, "B", source))
        self.edits.append(("connect", name, "Y", output))
        base.values[output] = gate_function(base.values[first], base.values[source])
        base.gates[name] = ({output: (lambda v, f=gate_function: f(v[0], v[1]))}, [first, source])
        base.gate_pins[name] = ["A", "B"]
        base.driver[output] = (name, "Y")
        self.keep_pin = keep_pin if inverted_candidate else f"{name}/A"
        if inverted_output:
            output = self.add_cell("INVx1_ASAP7_75t_R", {"A": output}, "Y", lambda v: MASK ^ v[0])
        self.report.append(f"  realized as {kind} of {'~' if inverted_candidate else ''}{candidate} and "
                           f"{'~' if inverted_other else ''}{other} with {cost} spare gates")
        return output

    # Three-input spare gates with the candidate on one pin, as (master, pins of the candidate
    # and the two other nets, function of the three). A pin may repeat a net.
    SPARE_THREE = [
        ("AOI21x1_ASAP7_75t_R", ("A1", "A2", "B"), lambda a, x, y: MASK ^ ((a & x) | y)),
        ("AOI21x1_ASAP7_75t_R", ("B", "A1", "A2"), lambda a, x, y: MASK ^ ((x & y) | a)),
        ("OAI21x1_ASAP7_75t_R", ("A1", "A2", "B"), lambda a, x, y: MASK ^ ((a | x) & y)),
        ("OAI21x1_ASAP7_75t_R", ("B", "A1", "A2"), lambda a, x, y: MASK ^ ((x | y) & a)),
        ("AO22x1_ASAP7_75t_R", ("A1", "A2", "B1+B2"), lambda a, x, y: (a & x) | y),
        ("AO22x1_ASAP7_75t_R", ("A1+A2", "B1", "B2"), lambda a, x, y: a | (x & y)),
    ]

    def three_input_spare(self, candidate, value, target, pool, excluded):
        """The cheapest three-input spare gate, with an inverter after it if need be, on the
        candidate and two nets of the pool."""
        nets = [(net, net_value) for net, net_value in sorted(pool.items())
                if net not in excluded and not net.startswith("1'b")]
        for inverted_output in (False, True):
            wanted = MASK ^ target if inverted_output else target
            for master, pins, function in self.SPARE_THREE:
                for first, first_value in nets:
                    for second, second_value in nets:
                        if function(value, first_value, second_value) == wanted:
                            return (1 + inverted_output, master, pins, function, first, second, inverted_output)
        return None

    def place_three_input(self, candidate, found):
        cost, master, pins, function, first, second, inverted_output = found
        base = self.base
        name = self.name("cell")
        output = self.name("net")
        self.edits.append(("cell", name, master))
        self.added_cells.append((name, master))
        self.edits.append(("net", output))
        pin_names = []
        nets = []
        for pin_group, net in zip(pins, (candidate, first, second)):
            for pin in pin_group.split("+"):
                self.edits.append(("connect", name, pin, net))
                pin_names.append(pin)
                nets.append(net)
        self.edits.append(("connect", name, "Y", output))
        base.values[output] = function(base.values[candidate], base.values[first], base.values[second])
        positions = [pins.index(group) for group in pins for _ in group.split("+")]
        base.gates[name] = ({output: (lambda v, f=function, p=positions: f(*[v[p.index(k)] for k in range(3)]))}, nets)
        base.gate_pins[name] = pin_names
        base.driver[output] = (name, "Y")
        self.keep_pin = f"{name}/{pins[0].split('+')[0]}"
        if inverted_output:
            output = self.add_cell("INVx1_ASAP7_75t_R", {"A": output}, "Y", lambda v: MASK ^ v[0])
        self.report.append(f"  realized as {master} {name} on {candidate}, {first} and {second} "
                           f"with {cost} spare gates")
        return output

    def realize_on(self, candidate, target, new_net, polarity):
        """A net with the target function: a two-input gate on the candidate and one more net
        where that serves, else the new netlist's cone."""
        if self.arguments.spares:
            return self.realize_on_spares(candidate, target, new_net, polarity)
        base = self.base
        value = base.values[candidate]
        self.keep_pin = "-"
        pool = {}
        for net in self.fan_in(self.new, new_net, limit=400):
            net_value = self.new.values.get(net, 0)
            for base_net in self.base_nets_with(net_value):
                pool.setdefault(base_net, base.values[base_net])
        for register, net in self.register_nets.items():
            pool[net] = base.values[net]
        for other, other_value in sorted(pool.items()):
            if other == candidate or other in self.excluded:
                continue
            if self.arguments.narrow and min(bin(other_value).count("1"), bin(MASK ^ other_value).count("1")) < RARE:
                continue
            if not self.within(other, new_net):
                continue
            for inverted_other in (False, True):
                operand = MASK ^ other_value if inverted_other else other_value
                for kind, (master, function) in self.GATES.items():
                    if function(value, operand) == target:
                        source = other
                        if inverted_other:
                            source = self.add_cell("INVx1_ASAP7_75t_R", {"A": other}, "Y", lambda v: MASK ^ v[0])
                        name = self.name("cell")
                        output = self.name("net")
                        self.edits.append(("cell", name, master))
                        self.added_cells.append((name, master))
                        self.edits.append(("net", output))
                        self.edits.append(("connect", name, "A", candidate))
                        self.edits.append(("connect", name, "B", source))
                        self.edits.append(("connect", name, "Y", output))
                        base.values[output] = target
                        base.gates[name] = ({output: (lambda v, f=function: f(v[0], v[1]))}, [candidate, source])
                        base.gate_pins[name] = ["A", "B"]
                        base.driver[output] = (name, "Y")
                        self.keep_pin = f"{name}/A"
                        self.report.append(f"  realized as {master} {name} of {candidate} and "
                                           f"{'~' if inverted_other else ''}{other}")
                        return output
        self.report.append("  no two-input gate serves; the new netlist's cone is copied")
        return self.realize(target, new_net, polarity=polarity)

    def base_nets_with(self, value):
        if (not hasattr(self, "_by_value") or self._by_value_size != len(self.base.values)
                or self._by_value_salt != Model.salt):
            self._by_value = defaultdict(list)
            for net, net_value in self.base.values.items():
                self._by_value[net_value].append(net)
            self._by_value_size = len(self.base.values)
            self._by_value_salt = Model.salt
        return [net for net in self._by_value.get(value, []) if net not in self.excluded]

    def add_cell(self, master, inputs, output_pin, function):
        """A new cell; function takes the list of its input values."""
        name = self.name("cell")
        output = self.name("net")
        self.edits.append(("cell", name, master))
        self.added_cells.append((name, master))
        self.edits.append(("net", output))
        for pin, net in inputs.items():
            self.edits.append(("connect", name, pin, net))
        self.edits.append(("connect", name, output_pin, output))
        self.base.values[output] = function([self.base.values[net] for net in inputs.values()])
        self.base.gates[name] = ({output: function}, list(inputs.values()))
        self.base.gate_pins[name] = list(inputs.keys())
        self.base.driver[output] = (name, output_pin)
        return output

    def realize(self, value, new_net, polarity="", copy=False):
        """A base net with a value, reusing nets that have it, else copying the new netlist's
        driver of new_net (complemented by an inverter if polarity is '~'). With copy, the driver
        is copied whatever nets have its value."""
        # With --narrow a net that is rare on these patterns is copied, never matched, since it
        # could pass for another rare function or a constant.
        if new_net in ("1'b0", "1'b1"):
            return new_net
        if copy and self.new.driver.get(new_net, (None,))[0] not in self.new.gates:
            copy = False
        rare = copy or (self.arguments.narrow and min(bin(value).count("1"), bin(MASK ^ value).count("1")) < RARE)
        existing = [] if rare else [net for net in self.base_nets_with(value) if self.within(net, new_net)]
        if existing:
            return self.pick(existing)
        if polarity == "~":
            inner = self.realize(MASK ^ value, new_net)
            return self.add_cell("INVx1_ASAP7_75t_R", {"A": inner}, "Y", lambda v: MASK ^ v[0])
        complement = [] if rare else [net for net in self.base_nets_with(MASK ^ value) if self.within(net, new_net)]
        if complement:
            inner = self.pick(complement)
            return self.add_cell("INVx1_ASAP7_75t_R", {"A": inner}, "Y", lambda v: MASK ^ v[0])
        new = self.new
        driver = new.driver.get(new_net)
        if driver is None or driver[0] not in new.gates:
            self.fail(f"new net {new_net} has no combinational driver to copy")
        instance, pin = driver
        cell_name, pins = new.netlist.instances[instance]
        if self.arguments.spares and cell_name not in self.SPARE_MASTERS:
            self.fail(f"not metal-only: the cone of {new_net} needs {cell_name}, which no spare cell is")
        functions, inputs = new.gates[instance]
        input_pins = [p for p in pins if self.cells[cell_name]["pins"][p] == "input"]
        connections = {}
        for input_pin, input_net in zip(input_pins, inputs):
            connections[input_pin] = self.realize(new.values.get(input_net, 0), input_net)
        return self.add_cell(cell_name, {p: connections[p] for p in input_pins}, pin, functions[new_net])

    def pick(self, nets):
        """Of several nets with one function, the least loaded. The layout then takes the copy
        whose driver stands nearest the new cell, from the list kept here."""
        constants = [net for net in nets if net.startswith("1'b")]
        if constants:
            return constants[0]
        # With --narrow an input port's buffered copy comes before the port, whose wire is long.
        ports = self.base.netlist.ports if self.arguments.narrow else ()
        ordered = sorted(nets, key=lambda net: (net in ports, len(self.base.loads.get(net, [])), net))
        self.alternatives[ordered[0]] = ordered
        return ordered[0]

    def prune(self):
        """Drops the new cells that a later edit left without loads, and replays the load moves so
        that each starts from the net that its pins are on."""
        output_of = {}
        previous = None
        for edit in self.edits:
            if edit[0] == "net" and previous is not None and previous[0] == "cell":
                output_of[previous[1]] = edit[1]
            previous = edit
        pin_net = {}
        for edit in self.edits:
            if edit[0] == "connect":
                pin_net[f"{edit[1]}/{edit[2]}"] = edit[3]
            elif edit[0] == "move_pins":
                for pin in edit[3:]:
                    pin_net[pin] = edit[2]
        removed = set()
        while True:
            loaded = set()
            for pin, net in pin_net.items():
                instance = pin.rsplit("/", 1)[0]
                if instance in removed or output_of.get(instance) == net:
                    continue
                loaded.add(net)
            unused = {cell for cell, net in output_of.items() if cell not in removed and net not in loaded}
            if not unused:
                break
            removed |= unused
        if not removed:
            return
        dead_nets = {output_of[cell] for cell in removed}
        kept = []
        current = {}

        def net_of(pin, default):
            # the net that a pin is on when the kept edits are replayed
            if pin in current:
                return current[pin]
            instance, name = pin.rsplit("/", 1)
            if instance in self.base.netlist.instances:
                bits = self.base.netlist.instances[instance][1].get(name)
                if bits:
                    return self.base.resolve(bits[0])
            return default

        for edit in self.edits:
            if edit[0] == "cell" and edit[1] in removed:
                continue
            if edit[0] == "net" and edit[1] in dead_nets:
                continue
            if edit[0] == "connect":
                if edit[1] in removed or edit[3] in dead_nets:
                    continue
                current[f"{edit[1]}/{edit[2]}"] = edit[3]
                kept.append(edit)
                continue
            if edit[0] == "move_pins":
                if edit[2] in dead_nets:
                    for pin in edit[3:]:
                        current[pin] = net_of(pin, edit[1])
                    continue
                groups = defaultdict(list)
                for pin in edit[3:]:
                    groups[net_of(pin, edit[1])].append(pin)
                    current[pin] = edit[2]
                for source, pins in groups.items():
                    if source != edit[2]:
                        kept.append(("move_pins", source, edit[2], *pins))
                continue
            kept.append(edit)
        self.edits = kept
        self.alternatives = {net: [other for other in others if other not in dead_nets]
                             for net, others in self.alternatives.items() if net not in dead_nets}
        self.added_cells = [(name, master) for name, master in self.added_cells if name not in removed]
        self.report.append(f"cells that later edits left without loads, dropped: {len(removed)}")

    def port_buffer(self, key):
        """The buffer that drives an output port, if one does."""
        driver = self.base.driver.get(self.base.endpoints[key])
        if driver is None or driver[0] not in self.base.gates:
            return None
        instance = driver[0]
        if len(self.base.gate_pins[instance]) != 1 or not self.base.netlist.instances[instance][0].startswith("BUF"):
            return None
        return instance

    def connect_endpoint(self, key):
        new_net = self.new.endpoints[key]
        # With --narrow the endpoint's own driver is copied, since the net that the patterns
        # matched to it may differ from it where they did not reach.
        if key.startswith("port:") and self.arguments.narrow:
            self.excluded = {self.base.endpoints[key]}
        net = self.realize(self.new.values[new_net], new_net, copy=self.arguments.narrow)
        self.excluded = set()
        if key.startswith("reg:"):
            instance, pin = key[4:], "D"
        elif key.startswith("box:"):
            instance, pin = re.match(r"box:(.*)/(.*)", key).groups()
            pin = re.sub(r"\[0\]$", "", pin)
        elif self.arguments.narrow and self.port_buffer(key):
            # The port's output buffer takes the new function at its input.
            instance = self.port_buffer(key)
            pin = self.base.gate_pins[instance][0]
            functions = self.base.gates[instance][0]
            self.base.gates[instance] = (functions, [net])
            self.edits.append(("connect", instance, pin, net))
            return
        else:
            self.fail(f"output port {key} would need a new driver")
        self.edits.append(("connect", instance, pin, net))
        self.base.endpoints[key] = net


if __name__ == "__main__":
    main()
