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

    @staticmethod
    def random_value(key):
        return random.Random(key).getrandbits(WIDTH)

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
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--base", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="netlist synthesized from the new RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", default=[], help="Liberty file (cells, RAMs, partition views)")
    parser.add_argument("--exclude", action="append", default=[],
                        help="endpoints not compared, as port:NAME or box:INSTANCE/PIN[BIT] patterns (scan)")
    parser.add_argument("--scan-master", default="SDFH", help="scan twin of a new register's flop")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.lib:
        read_liberty(path, cells)
    base = Model(Netlist(arguments.base, arguments.top), cells, arguments.exclude)
    new = Model(Netlist(arguments.new, arguments.top), cells, arguments.exclude)
    Patch(base, new, cells, arguments).run()


class Patch:
    def __init__(self, base, new, cells, arguments):
        self.base = base
        self.new = new
        self.cells = cells
        self.arguments = arguments
        self.edits = []
        self.report = []
        self.count = 0
        self.added_cells = []
        self.alternatives = {}

    def name(self, kind):
        self.count += 1
        return f"eco_{kind}_{self.count}"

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
        while mismatches and rounds < 20:
            rounds += 1
            if not self.rectify_one(mismatches):
                break
            mismatches = self.compare()
            self.report.append(f"endpoints that differ after round {rounds}: {len(mismatches)}")
        for key in mismatches:
            self.report.append(f"cone copy for {key}")
            self.connect_endpoint(key)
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
        self.report.append(f"cells added: {len(self.added_cells)}")
        for name, master in self.added_cells:
            self.report.append(f"  {name} {master}")
        new_instances = self.new_instances()
        with open(self.arguments.patch, "w") as handle:
            for edit in self.edits:
                if edit[0] == "connect" and edit[1] in new_instances and edit[3] in self.alternatives:
                    edit = edit[:3] + ("|".join(self.alternatives[edit[3]]),)
                handle.write("\t".join(edit) + "\n")
        with open(self.arguments.report, "w") as handle:
            handle.write("\n".join(self.report) + "\n")
        print("\n".join(self.report[-len(self.added_cells) - 2:]))

    def fail(self, message):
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
        return "eco_" + re.sub(r"[^A-Za-z0-9_]", "_", register.split("$")[0]) + "_q"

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

    def rectify_one(self, mismatches):
        base, new = self.base, self.new
        self.base_order = base.order()
        base_values = base.values
        new_values = new.values
        wanted = {key: new_values[new.endpoints[key]] for key in base.endpoints if key in new.endpoints}

        # Candidate nets of the base: in the fan-in of most differing endpoints.
        coverage = defaultdict(int)
        for key in mismatches:
            for net in self.fan_in(base, base.endpoints[key]):
                coverage[net] += 1
        candidates = sorted(coverage, key=lambda net: (-coverage[net], net))[:40]
        candidates = [net for net in candidates if net not in base.netlist.ports and not net.startswith("1'b")]

        # Target functions: nets of the new netlist that the base lacks.
        known = set(base_values.values())
        new_coverage = defaultdict(int)
        for key in mismatches:
            for net in self.fan_in(new, new.endpoints[key]):
                new_coverage[net] += 1
        targets = []
        for net in sorted(new_coverage, key=lambda net: (-new_coverage[net], net)):
            value = new_values.get(net, 0)
            if value in known or (MASK ^ value) in known:
                continue
            targets.append((net, value))
            if len(targets) >= 40:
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
                    # The most endpoints mended, and of equals the net nearest them.
                    score = (fixed, -len(gates))
                    if broken == 0 and fixed > 0 and (best is None or score > best[0]):
                        best = (score, candidate, net, polarity, target)
        if best is None:
            self.report.append("no single net takes the change; the rest is copied cone by cone")
            return False
        (fixed, _), candidate, net, polarity, target = best
        self.report.append(f"net {candidate} takes a new function ({polarity}{net} of the new netlist), "
                           f"which mends {fixed} endpoints")
        realized = self.realize_on(candidate, target, net, polarity)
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

    def realize_on(self, candidate, target, new_net, polarity):
        """A net with the target function: a two-input gate on the candidate and one more net
        where that serves, else the new netlist's cone."""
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
            if other == candidate:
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
        if not hasattr(self, "_by_value") or self._by_value_size != len(self.base.values):
            self._by_value = defaultdict(list)
            for net, net_value in self.base.values.items():
                self._by_value[net_value].append(net)
            self._by_value_size = len(self.base.values)
        return self._by_value.get(value, [])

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

    def realize(self, value, new_net, polarity=""):
        """A base net with a value, reusing nets that have it, else copying the new netlist's
        driver of new_net (complemented by an inverter if polarity is '~')."""
        existing = self.base_nets_with(value)
        if existing:
            return self.pick(existing)
        if polarity == "~":
            inner = self.realize(MASK ^ value, new_net)
            return self.add_cell("INVx1_ASAP7_75t_R", {"A": inner}, "Y", lambda v: MASK ^ v[0])
        complement = self.base_nets_with(MASK ^ value)
        if complement:
            inner = self.pick(complement)
            return self.add_cell("INVx1_ASAP7_75t_R", {"A": inner}, "Y", lambda v: MASK ^ v[0])
        new = self.new
        driver = new.driver.get(new_net)
        if driver is None or driver[0] not in new.gates:
            self.fail(f"new net {new_net} has no combinational driver to copy")
        instance, pin = driver
        cell_name, pins = new.netlist.instances[instance]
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
        ordered = sorted(nets, key=lambda net: (len(self.base.loads.get(net, [])), net))
        self.alternatives[ordered[0]] = ordered
        return ordered[0]

    def connect_endpoint(self, key):
        new_net = self.new.endpoints[key]
        net = self.realize(self.new.values[new_net], new_net)
        if key.startswith("reg:"):
            instance, pin = key[4:], "D"
        elif key.startswith("box:"):
            instance, pin = re.match(r"box:(.*)/(.*)", key).groups()
            pin = re.sub(r"\[0\]$", "", pin)
        else:
            self.fail(f"output port {key} would need a new driver")
        self.edits.append(("connect", instance, pin, net))
        self.base.endpoints[key] = net


if __name__ == "__main__":
    main()
