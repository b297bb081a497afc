#!/usr/bin/env python3
import argparse
import csv
import difflib
import hashlib
import re
import subprocess
import sys
import textwrap
from collections import Counter, defaultdict
from pathlib import Path

TOP = "bfe_top"
LEVELS = ("bfe_top", "bfe_slice", "bfe_copy")
INSTANCES = {"u_slice0": "bfe_slice", "u_slice1": "bfe_slice", "u_slice2": "bfe_slice",
             "u_slice3": "bfe_slice", "u_copy": "bfe_copy"}
RUNS = ("func_ss", "func_ff", "shift_ss", "shift_ff")
RUN_NAMES = {"func_ss": "func SS", "func_ff": "func FF", "shift_ss": "shift SS", "shift_ff": "shift FF"}
BEGIN_MARK = ".. bus-plan tables begin"
END_MARK = ".. bus-plan tables end"

# BUSES
# Each bus by the names of its flat timing segments, and its ports on each partition as
# (input ports, output ports).
BUSES = (
    ("ingress", r"^ingress$", {}),
    ("dispatch", r"^dispatch_", {"bfe_slice": (("disp_in",), ("disp_out",))}),
    ("table writes", r"^table_", {"bfe_copy": (("table_in",), ())}),
    ("copy lanes", r"^lanes_", {"bfe_slice": (("lane_in",), ("lane_out",)), "bfe_copy": (("lane_in",), ())}),
    ("done", r"^done_", {"bfe_slice": (("done_in",), ("done_out",))}),
    ("drain", r"^drain_", {"bfe_slice": (("drain_in",), ("drain_out",))}),
    ("credits", r"^credit_", {"bfe_slice": (("credit_in",), ("credit_out",)), "bfe_copy": ((), ("credit_out",))}),
    ("egress", r"^egress$", {"bfe_copy": (("copy_ready",), ("copy_valid", "copy_desc"))}),
    ("reset", r"^reset_", {"bfe_slice": (("core_rst_sync",), ()), "bfe_copy": (("core_rst_sync",), ())}),
    ("scan", r"^scan_", {"bfe_slice": (("scan_in",), ("scan_out",)), "bfe_copy": (("scan_in",), ("scan_out",))}),
)

# CELLS
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)")
HOLD = re.compile(r"^HB\d")
BUFFER = re.compile(r"^BUF")
INVERTER = re.compile(r"^INV")
TIE = re.compile(r"^TIE")
GATED = " (gated)"


class PlanError(Exception):
    pass


def repeater_kind(master):
    if HOLD.match(master):
        return "hold"
    if BUFFER.match(master):
        return "buffer"
    if INVERTER.match(master):
        return "inverter"
    return None


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def register_group(name):
    name = re.sub(r"\$_.*$", "", name)
    name = re.sub(r"_\d+$", "_*", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def layer_order(layer):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", layer)]


def pin_group(name):
    return re.sub(r"\[\d+\]$", "", name)


def existing(path, what):
    path = Path(path)
    if not path.is_file():
        raise PlanError(f"missing input: {what} {path}")
    return path


# NETLISTS
class Netlist:
    def __init__(self, path, module, boxes=None):
        text = existing(path, f"netlist of {module}").read_text()
        match = re.search(rf"^module\s+{module}\s*\((.*?)^endmodule", text, re.S | re.M)
        if not match:
            raise PlanError(f"cannot parse the netlist {path}: no module {module}")
        self.module = module
        self.path = path
        self.ports = {}
        self.wires = {}
        self.masters = {}
        self.connections = {}
        self.driver = {}
        self.loads = defaultdict(list)
        boxes = boxes or {}
        body = match.group(1).split(");", 1)[1]
        instance = re.compile(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", re.S)
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)$", statement)
            if declaration:
                kind, msb, lsb, name = declaration.groups()
                name = plain(name)
                bits = [name] if msb is None else [f"{name}[{bit}]" for bit in range(int(lsb), int(msb) + 1)]
                if kind in ("input", "output", "inout"):
                    self.ports[name] = (kind, bits)
                self.wires[name] = bits
                continue
            found = instance.match(statement)
            if not found:
                raise PlanError(f"cannot parse the netlist {path} near: {statement[:80]}")
            master, name, pins = found.groups()
            name = plain(name)
            self.masters[name] = master
            self.connections[name] = {}
            for pin, value in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s*|[^()\s]*)\s*\)", pins):
                items = value.strip("{} \n").split(",") if value.startswith("{") else [value]
                elements = [plain(item) for item in items if plain(item)]
                if len(elements) > 1 or (master in boxes and pin in boxes[master] and len(boxes[master][pin][1]) > 1):
                    if len(elements) == 1 and elements[0] in self.wires:
                        elements = list(reversed(self.wires[elements[0]]))
                    width = len(elements)
                    bits = [(f"{pin}[{width - 1 - index}]", net) for index, net in enumerate(elements)]
                else:
                    bits = [(pin, elements[0])] if elements else []
                for bit, net in bits:
                    if re.match(r"^\d+'[bh]", net):
                        continue
                    self.connections[name][bit] = net
                    if master in boxes:
                        output = boxes[master][pin][0] == "output"
                    else:
                        output = pin in OUTPUT_PINS
                    if output:
                        self.driver[net] = (name, bit)
                    else:
                        self.loads[net].append((name, bit))
        if not self.masters:
            raise PlanError(f"cannot parse the netlist {path}: module {module} has no instances")
        for port, (kind, bits) in self.ports.items():
            for bit in bits:
                if kind == "input":
                    self.driver[bit] = ("", bit)
                else:
                    self.loads[bit].append(("", bit))

    def port_bits(self, port):
        if port not in self.ports:
            raise PlanError(f"{self.module} has no port {port} in {self.path}")
        return self.ports[port][1]

    def kind(self, instance):
        return repeater_kind(self.masters[instance]) if instance else None

    def single_output(self, instance):
        outputs = [net for pin, net in self.connections[instance].items() if pin in OUTPUT_PINS]
        return outputs[0] if len(outputs) == 1 else None

    # Back from a net through repeaters to the driver that is no repeater.
    def trace_back(self, net):
        nets = [net]
        repeaters = []
        driver = self.driver.get(net)
        while driver and self.kind(driver[0]):
            repeaters.append(driver[0])
            net = self.connections[driver[0]].get("A")
            if net is None:
                break
            nets.append(net)
            driver = self.driver.get(net)
        return driver, nets, repeaters

    # Forward from a net through repeaters to every load that is no repeater.
    def trace_forward(self, net):
        nets = [net]
        repeaters = []
        sinks = []
        depth = 0
        stack = [(net, 0)]
        while stack:
            current, level = stack.pop()
            depth = max(depth, level)
            for instance, pin in self.loads.get(current, []):
                if self.kind(instance) and self.single_output(instance):
                    repeaters.append(instance)
                    following = self.single_output(instance)
                    nets.append(following)
                    stack.append((following, level + 1))
                else:
                    sinks.append((instance, pin, current))
        return sinks, nets, repeaters, depth

    # Registers reached from a net through at most a few gates. Repeaters count as no gate.
    def registers_within(self, net, gates=3):
        found = set()
        frontier = [(net, 0)]
        seen = {net}
        while frontier:
            current, level = frontier.pop()
            for instance, pin in self.loads.get(current, []):
                if not instance:
                    continue
                if REGISTER.match(self.masters[instance]):
                    if pin not in ("CLK", "SE"):
                        found.add(instance)
                    continue
                output = self.single_output(instance)
                following = level if self.kind(instance) else level + 1
                if output and output not in seen and following <= gates:
                    seen.add(output)
                    frontier.append((output, following))
        return found

    # Registers that drive a net through at most a few gates.
    def registers_behind(self, net, gates=3):
        found = set()
        frontier = [(net, 0)]
        seen = {net}
        while frontier:
            current, level = frontier.pop()
            driver = self.driver.get(current)
            if not driver or not driver[0]:
                continue
            instance = driver[0]
            if REGISTER.match(self.masters[instance]):
                found.add(instance)
                continue
            following = level if self.kind(instance) else level + 1
            if following > gates:
                continue
            for pin, source in self.connections[instance].items():
                if pin not in OUTPUT_PINS and source not in seen:
                    seen.add(source)
                    frontier.append((source, following))
        return found

    def is_register(self, instance):
        return bool(instance) and bool(REGISTER.match(self.masters[instance]))


# ROUTED DEF
# Only the NETS section is read: the pins of each net and the length of its wires by layer.
# A wire's length is the distance between the points of one ROUTED or NEW element, in the
# element's layer. Patches (RECT) add no length.
class Routes:
    def __init__(self, path, level):
        path = existing(path, f"routed DEF of {level}")
        self.path = path
        self.nets = {}
        units = None
        section = None
        declared = None
        statement = []
        with open(path) as def_file:
            for line in def_file:
                if section is None:
                    if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                        units = float(line.split()[3])
                    match = re.match(r"^NETS (\d+) ;", line)
                    if match:
                        declared = int(match.group(1))
                        section = "nets"
                    continue
                if line.startswith("END NETS"):
                    section = "done"
                    break
                statement.append(line)
                if line.rstrip().endswith(";"):
                    try:
                        self.add_net(" ".join(statement))
                    except (ValueError, IndexError, TypeError):
                        raise PlanError(f"cannot parse {path}: net statement '{statement[0].strip()[:60]}'")
                    statement = []
        if units is None:
            raise PlanError(f"cannot parse {path}: no UNITS DISTANCE MICRONS line")
        if section is None:
            raise PlanError(f"cannot parse {path}: no NETS section")
        if section != "done":
            raise PlanError(f"cannot parse {path}: the NETS section has no END NETS (file cut short?)")
        if len(self.nets) != declared:
            raise PlanError(f"cannot parse {path}: NETS declares {declared} nets, {len(self.nets)} read")
        self.units = units
        self.digest = hashlib.sha256(path.read_bytes()).hexdigest()[:12]

    def add_net(self, text):
        tokens = text.replace("(", " ( ").replace(")", " ) ").split()
        if len(tokens) < 2 or tokens[0] != "-":
            raise PlanError(f"cannot parse a net of {self.path}: {text[:80]}")
        name = plain(tokens[1])
        pins = set()
        lengths = Counter()
        wires = []
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            close = tokens.index(")", index)
            if close - index != 3:
                raise PlanError(f"cannot parse the pins of net {name} in {self.path}")
            pins.add((plain(tokens[index + 1]) if tokens[index + 1] != "PIN" else "", plain(tokens[index + 2])))
            index = close + 1
        layer = None
        last = None
        after_via = False
        while index < len(tokens):
            token = tokens[index]
            if token in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer = tokens[index + 1]
                last = None
                after_via = False
                index += 2
            elif token == "(" and layer:
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if after_via:
                    raise PlanError(f"cannot parse net {name} in {self.path}: a wire continues after a via")
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if last is not None:
                    lengths[layer] += abs(x - last[0]) + abs(y - last[1])
                    wires.append((layer, last[0], last[1], x, y))
                last = (x, y)
                index = close + 1
            elif token == "RECT":
                index = tokens.index(")", index) + 1
            elif token in ("MASK", "STYLE", "TAPERRULE"):
                index += 2
            elif token in ("TAPER", ";"):
                index += 1
            elif token == "+":
                layer = None
                index += 1
            elif layer and re.match(r"^[A-Za-z]\w*$", token):
                after_via = True
                index += 1
            else:
                index += 1
        self.nets[name] = {"pins": pins, "lengths": lengths, "wires": wires}

    def net(self, name, pin):
        entry = self.nets.get(name)
        if entry is None:
            raise PlanError(f"net {name} of pin {'/'.join(filter(None, pin))} is not in {self.path}")
        if pin not in entry["pins"]:
            raise PlanError(f"net {name} in {self.path} does not connect {'/'.join(filter(None, pin))}")
        return entry

    # Lengths are summed in database units and in net order, so that the totals do not depend
    # on the order of a set.
    def microns(self, nets):
        total = Counter()
        for name in sorted(nets):
            entry = self.nets.get(name)
            if entry is None:
                raise PlanError(f"net {name} is not in {self.path}")
            for layer, length in entry["lengths"].items():
                total[layer] += length
        return Counter({layer: length / self.units for layer, length in total.items()})


# PARTITION PIN LAYERS
def read_lef_pins(path, macro):
    text = existing(path, f"abstract of {macro}").read_text()
    found = re.search(rf"^MACRO {macro}\b(.*?)^END {macro}\b", text, re.S | re.M)
    if not found:
        raise PlanError(f"cannot parse {path}: no MACRO {macro}")
    pins = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", found.group(1), re.S | re.M):
        layer = re.search(r"LAYER (\S+) ;", body)
        rect = re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", body)
        if layer and rect:
            x0, y0, x1, y1 = (float(value) for value in rect.groups())
            pins[name] = (layer.group(1), (x0 + x1) / 2, (y0 + y1) / 2)
    if not pins:
        raise PlanError(f"cannot parse {path}: {macro} has no pins")
    return pins


def read_top_pins(path):
    pins = {}
    section = False
    current = None
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("PINS "):
                section = True
                continue
            if line.startswith("END PINS"):
                break
            if not section:
                continue
            match = re.match(r"^\s*- (\S+) ", line)
            if match:
                current = plain(match.group(1))
            layer = re.search(r"\+ LAYER (\S+)", line)
            if current and layer and current not in pins:
                pins[current] = layer.group(1)
    if not pins:
        raise PlanError(f"cannot parse {path}: no pins in a PINS section")
    return pins


# SLICE INSTANCES
# The stations and feedthroughs of the four slices are one layout only if every instance is
# placed from the same master, in the same orientation and on the same row.
SLICES = ("u_slice0", "u_slice1", "u_slice2", "u_slice3")


def read_placements(path, names):
    placements = {}
    section = False
    statement = []
    with open(path) as def_file:
        for line in def_file:
            if not section:
                section = line.startswith("COMPONENTS ")
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            found = re.match(r"^\s*-\s+(\S+)\s+(\S+)", text)
            if not found or plain(found.group(1)) not in names:
                continue
            place = re.search(r"\+\s+(FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text)
            if not place:
                raise PlanError(f"{found.group(1)} is not placed in {path}")
            status, x, y, orientation = place.groups()
            placements[plain(found.group(1))] = {"master": found.group(2), "status": status, "x": int(x),
                                                 "y": int(y), "orientation": orientation}
    if not section:
        raise PlanError(f"cannot parse {path}: no COMPONENTS section")
    return placements


def check_slices(path, units):
    placements = read_placements(path, SLICES)
    missing = [name for name in SLICES if name not in placements]
    if missing:
        raise PlanError(f"slice instances: {', '.join(missing)} not in the COMPONENTS of {path}")
    differences = []
    for field, label in (("master", "master"), ("orientation", "orientation"), ("y", "row at y um")):
        values = {name: placements[name][field] for name in SLICES}
        if len(set(values.values())) > 1 or (field == "master" and set(values.values()) != {"bfe_slice"}):
            differences.append(f"{label} " + ", ".join(
                f"{name} {value / units:.3f}" if field == "y" else f"{name} {value}" for name, value in values.items()))
    if differences:
        raise PlanError(f"slice instances in {path} are not one layout: " + "; ".join(differences))
    rows = [[name, placements[name]["master"], placements[name]["status"], f"{placements[name]['x'] / units:.3f}",
             f"{placements[name]['y'] / units:.3f}", placements[name]["orientation"]] for name in SLICES]
    return placements, rows


# FLAT TIMING
def read_tsv(path):
    with open(existing(path, "flat timing table")) as table:
        return list(csv.DictReader(table, delimiter="\t"))


def slack(text):
    if text == "untimed":
        return None
    try:
        return float(text)
    except (TypeError, ValueError):
        raise PlanError(f"flat timing: slack '{text}' is not a number")


def read_flat(folder):
    overview = read_tsv(folder / "segments.tsv")
    if not overview:
        raise PlanError(f"flat timing: {folder / 'segments.tsv'} lists no segment")
    if not {"segment", "bits"} <= set(overview[0]):
        raise PlanError(f"flat timing: {folder / 'segments.tsv'} has no segment and bits columns")
    segments = {}
    for row in overview:
        name = row["segment"]
        bits = read_tsv(folder / f"{name}.tsv")
        if not bits:
            raise PlanError(f"flat timing: {name}.tsv has no bits")
        for column in ("bit", "hold_from", "hold_to"):
            if column not in bits[0]:
                raise PlanError(f"flat timing: {name}.tsv has no {column} column")
        for run in RUNS:
            for side in ("setup", "hold"):
                if f"{side}_{run}_ps" not in bits[0]:
                    raise PlanError(f"flat timing: {name}.tsv has no {side} column for {run}")
        if not row["bits"].isdigit() or len(bits) != int(row["bits"]):
            raise PlanError(f"flat timing: {name}.tsv has {len(bits)} bits, segments.tsv says {row['bits']}")
        for bit in bits:
            for run in RUNS:
                for side in ("setup", "hold"):
                    bit[f"{side}_{run}_ps"] = slack(bit[f"{side}_{run}_ps"])
        segments[name] = bits
    return segments


def worst(bits, column):
    values = [(bit[column], bit) for bit in bits if bit[column] is not None]
    return min(values, key=lambda item: item[0]) if values else (None, None)


# TOP SEGMENTS
def split_pin(name):
    return tuple(name.split("/", 1)) if "/" in name else ("", name)


def data_pin(pin):
    return pin not in ("CLK", "SE")


# The registers at a traced end, by group. A register that some end reaches only through gates
# is marked gated unless another end reaches it directly.
def far_ends(netlist, ends, forward):
    direct = {}
    gated = {}
    for instance, pin, net in ends:
        if not instance:
            direct[pin] = f"port {pin_group(pin)}"
        elif instance in INSTANCES:
            direct[f"{instance}/{pin}"] = f"{instance}/{pin_group(pin)}"
        elif netlist.is_register(instance) and (not forward or data_pin(pin)):
            direct[instance] = register_group(instance)
        elif TIE.match(netlist.masters[instance]):
            direct[instance] = "tied"
        elif not netlist.is_register(instance):
            reached = netlist.registers_within(net) if forward else netlist.registers_behind(net)
            for register in reached:
                gated[register] = register_group(register) + GATED
    return direct, gated


def merge_ends(found, direct, gated):
    for name, group in direct.items():
        found[name] = group
    for name, group in gated.items():
        found.setdefault(name, group)


def group_counts(found):
    return Counter(found.values())


def analyze_segment(name, bits, netlist, routes):
    nets = set()
    repeaters = set()
    sources = {}
    sinks = {}
    straight = 0
    deepest = 0
    for bit in bits:
        pin = split_pin(bit["bit"])
        if pin[0] and pin[0] not in INSTANCES:
            raise PlanError(f"{bit['bit']} is not a partition pin")
        net = netlist.connections.get(pin[0], {}).get(pin[1]) if pin[0] else pin[1]
        if net is None:
            raise PlanError(f"{bit['bit']} has no net in {netlist.path}")
        routes.net(net, pin)
        driver, back_nets, back_repeaters = netlist.trace_back(net)
        loads, forward_nets, forward_repeaters, depth = netlist.trace_forward(net)
        joined = set(back_nets) | set(forward_nets)
        nets |= joined
        repeaters |= set(back_repeaters) | set(forward_repeaters)
        deepest = max(deepest, len(back_repeaters) + depth)
        if driver:
            merge_ends(sources, *far_ends(netlist, [driver + (back_nets[-1],)], False))
        merge_ends(sinks, *far_ends(netlist, loads, True))
        wires = [wire for member in joined for wire in routes.nets[member]["wires"]]
        if len(joined) == 1 and len({wire[0] for wire in wires}) == 1 and all(wire[2] == wire[4] for wire in wires):
            straight += 1
    if not nets:
        raise PlanError(f"no nets found in {routes.path}")
    kinds = Counter(netlist.kind(instance) for instance in repeaters)
    return {"nets": nets, "microns": routes.microns(nets), "repeaters": kinds, "deepest": deepest,
            "sources": group_counts(sources), "sinks": group_counts(sinks), "straight": straight}


# PARTITION STATIONS
# The first register behind each input pin and the last before each output pin, through
# repeaters, or through a few gates where the pin feeds logic first.
def trace_port(netlist, routes, port, forward):
    bits = netlist.port_bits(port)
    found = {}
    repeaters = Counter()
    gated_bits = 0
    for bit in bits:
        routes.net(bit, ("", bit))
        if forward:
            ends, _, chain, _ = netlist.trace_forward(bit)
        else:
            driver, nets, chain = netlist.trace_back(bit)
            ends = [driver + (nets[-1],)] if driver else []
        repeaters.update(netlist.kind(instance) for instance in chain)
        direct, gated = far_ends(netlist, ends, forward)
        gated_bits += bool(gated) and not direct
        merge_ends(found, direct, gated)
    return {"bits": bits, "registers": group_counts(found), "gated": gated_bits, "repeaters": repeaters}


# FEEDTHROUGHS
# Pairs of slice pins, west to east for the east-bound buses and east to west for the others.
def feedthrough_pairs(slice_netlist):
    lane_width = len(slice_netlist.port_bits("lane_out")) // 4
    pairs = {"dispatch": [(f"disp_in[{bit}]", f"disp_out[{bit}]")
                          for bit in range(len(slice_netlist.port_bits("disp_in")))]}
    pairs["copy lanes"] = [(f"lane_in[{lane * lane_width + bit}]", f"lane_out[{(lane + 1) * lane_width + bit}]")
                           for lane in range(3) for bit in range(lane_width)]
    for bus, port in (("done", "done"), ("drain", "drain")):
        pairs[bus] = [(f"{port}_in[{lane}]", f"{port}_out[{lane + 1}]") for lane in range(3)]
    pairs["credits"] = [(f"credit_in[{lane + 1}]", f"credit_out[{lane}]") for lane in range(3)]
    return pairs, lane_width


def analyze_feedthroughs(netlist, routes, pins):
    pairs, lane_width = feedthrough_pairs(netlist)
    results = {}
    for bus, bus_pairs in pairs.items():
        nets = set()
        repeaters_in = Counter()
        repeaters_out = Counter()
        registered = 0
        same_height = 0
        west_layers = Counter()
        east_layers = Counter()
        for first, second in bus_pairs:
            for bit in (first, second):
                if bit not in pins:
                    raise PlanError(f"feedthroughs: no pin {bit} in the slice abstract")
            _, forward_nets, forward_repeaters, _ = netlist.trace_forward(first)
            driver, back_nets, back_repeaters = netlist.trace_back(second)
            for net, pin in ((first, ("", first)), (second, ("", second))):
                routes.net(net, pin)
            nets |= set(forward_nets) | set(back_nets)
            repeaters_in.update(netlist.kind(instance) for instance in forward_repeaters)
            repeaters_out.update(netlist.kind(instance) for instance in back_repeaters)
            if driver and driver[0] in netlist.registers_within(first):
                registered += 1
            west, east = (first, second) if bus in ("dispatch", "copy lanes") else (second, first)
            west_layers[pins[west][0]] += 1
            east_layers[pins[east][0]] += 1
            if abs(pins[west][2] - pins[east][2]) < 0.001:
                same_height += 1
        results[bus] = {"bits": len(bus_pairs), "registered": registered, "same_height": same_height,
                        "west": west_layers, "east": east_layers, "microns": routes.microns(nets),
                        "in": repeaters_in, "out": repeaters_out}
    return results, lane_width


# TABLES
def rst_table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", ""] if title else []
    indent = "   " if title else ""

    def line(row):
        return indent + "  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip()

    lines += [indent + rule, line(header), indent + rule]
    lines += [line(row) for row in rows]
    lines += [indent + rule, ""]
    return lines


def number(value, digits=1):
    return "untimed" if value is None else f"{value:.{digits}f}"


def counts(counter, limit=3):
    items = [f"{name[:-len(GATED)]} ({count}, gated)" if name.endswith(GATED) else f"{name} ({count})"
             for name, count in sorted(counter.items(), key=lambda item: (-item[1], item[0])) if name]
    if not items:
        return "none"
    if len(items) > limit:
        items = items[:limit] + [f"{len(items) - limit} more"]
    return ", ".join(items)


def repeater_text(counter):
    parts = [f"{counter[kind]} {label}" for kind, label in (("buffer", "buf"), ("inverter", "inv"), ("hold", "hold"))
             if counter[kind]]
    return ", ".join(parts) if parts else "none"


def per_bit(counter, bits):
    total = sum(counter[kind] for kind in ("buffer", "inverter", "hold"))
    return f"{total / bits:.2f}" if bits else "-"


def commit():
    try:
        return subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                              check=True, cwd=Path(__file__).resolve().parent).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        raise PlanError(f"cannot read the commit: {error}")


def bus_of(segment):
    for bus, pattern, _ in BUSES:
        if re.search(pattern, segment):
            return bus
    raise PlanError(f"segment {segment} belongs to no bus")


def lane_owner(pin, lane_width):
    instance, bit = split_pin(pin)
    index = int(re.search(r"\[(\d+)\]$", bit).group(1)) // lane_width
    if instance == "u_copy":
        return 3 - index
    return int(instance[-1]) - 1 - index


def build_tables(arguments):
    build = arguments.build
    flat = read_flat(arguments.flat)
    defs = {level: build / level / "pnr" / "final.def" for level in LEVELS}
    for item in arguments.defs:
        level, _, path = item.partition("=")
        if level not in defs:
            raise PlanError(f"--def names no level: {item}")
        defs[level] = Path(path)
    netlist_dir = build / "checks" / "netlists"
    slice_netlist = Netlist(netlist_dir / "bfe_slice.v", "bfe_slice")
    copy_netlist = Netlist(netlist_dir / "bfe_copy.v", "bfe_copy")
    boxes = {"bfe_slice": slice_netlist.ports, "bfe_copy": copy_netlist.ports}
    netlists = {"bfe_top": Netlist(netlist_dir / "bfe_top.v", TOP, boxes), "bfe_slice": slice_netlist,
                "bfe_copy": copy_netlist}
    routes = {level: Routes(path, level) for level, path in defs.items()}
    lef_pins = {level: read_lef_pins(build / level / "views" / f"{level}.lef", level)
                for level in ("bfe_slice", "bfe_copy")}
    top_pins = read_top_pins(defs[TOP])
    for instance, level in INSTANCES.items():
        if netlists[TOP].masters.get(instance) != level:
            raise PlanError(f"{TOP} has no instance {instance} of {level} in {netlists[TOP].path}")

    for name in flat:
        bus_of(name)
    segments = {}
    for name, bits in flat.items():
        try:
            segments[name] = analyze_segment(name, bits, netlists[TOP], routes[TOP])
        except PlanError as error:
            raise PlanError(f"segment {name}: {error}")
    layers = sorted({layer for result in segments.values() for layer in result["microns"]},
                    key=layer_order)
    lines = [BEGIN_MARK, ""]
    lines += [f"The tables are generated by scripts/bus_plan.py (``make bus-plan``) at commit {commit()}, from the "
              f"final netlists and routed DEFs in {build}/ (DEF sha256 "
              + ", ".join(f"{level} {routes[level].digest}" for level in LEVELS)
              + f") and the flat timing tables in {arguments.flat}/.", ""]

    # BUSES
    rows = []
    for bus, pattern, _ in BUSES:
        names = [name for name in flat if re.search(pattern, name)]
        if not names:
            raise PlanError(f"bus {bus}: no segment in the flat timing tables")
        repeaters = Counter()
        microns = 0.0
        for name in names:
            repeaters.update(segments[name]["repeaters"])
            microns += sum(segments[name]["microns"].values())
        # A bus that scan_en holds constant in func mode has no func path.
        setup = min(((worst(flat[name], "setup_func_ss_ps")[0], name) for name in names
                     if worst(flat[name], "setup_func_ss_ps")[0] is not None), default=None)
        hold = min(((worst(flat[name], "hold_func_ff_ps")[0], name) for name in names
                    if worst(flat[name], "hold_func_ff_ps")[0] is not None), default=None)
        rows.append([bus, len(names), sum(len(flat[name]) for name in names), f"{microns:.0f}",
                     repeater_text(repeaters),
                     f"{setup[0]:.1f}" if setup else "no path", setup[1] if setup else "-",
                     f"{hold[0]:.1f}" if hold else "no path", hold[1] if hold else "-"])
    lines += ["Buses", "~~~~~", ""]
    lines += ["Each bus over all its segments: the top's wire and repeaters, and the worst setup and hold "
              "slack in func mode with the segment where it falls.", ""]
    lines += rst_table("Buses in the top (wire in um, slack in ps)",
                       ["bus", "segments", "segment bits", "top wire", "top repeaters", "setup func SS", "segment",
                        "hold func FF", "segment"], rows)

    # SEGMENT TIMING
    rows = []
    for name, bits in flat.items():
        row = [name, len(bits)]
        for run in RUNS:
            for side in ("setup", "hold"):
                row.append(number(worst(bits, f"{side}_{run}_ps")[0]))
        rows.append(row)
    header = ["segment", "bits"] + [f"{side} {RUN_NAMES[run]}" for run in RUNS for side in ("setup", "hold")]
    never = sum(all(bit[f"{side}_{run}_ps"] is None for run in RUNS for side in ("setup", "hold"))
                for bits in flat.values() for bit in bits)
    lines += ["Timing by segment", "~~~~~~~~~~~~~~~~~", ""]
    lines += ["Worst slack over the bits of each segment, in ps, from the four flat timing sessions. A bit that "
              "no path crosses in a session is left out of that session's worst. In func mode these are the "
              "scan inputs, the lane bits that carry the registered tie-off of slice 0's lane_in, whose "
              f"clock gates stay off, and {never} pins that no path crosses in any session. The next table "
              "counts them.", ""]
    lines += rst_table("Worst setup and hold slack by segment, flat timing (ps)", header, rows)

    rows = []
    for name, bits in flat.items():
        value, bit = worst(bits, "hold_func_ff_ps")
        untimed = sum(all(bit[f"{side}_{run}_ps"] is None for run in ("func_ss", "func_ff")
                          for side in ("setup", "hold")) for bit in bits)
        if bit is None:
            rows.append([name, untimed, "untimed", "", ""])
            continue
        rows.append([name, untimed, f"{value:.1f}", bit["bit"], f"{bit['hold_from']} to {bit['hold_to']}"])
    rows.sort(key=lambda row: float(row[2]) if row[2] != "untimed" else float("inf"))
    lines += rst_table("Worst hold bit of each segment at func FF, smallest first (ps)",
                       ["segment", "untimed in func", "hold", "bit", "path"], rows)

    # TOP WIRING
    rows = []
    for name, result in segments.items():
        bits = len(flat[name])
        row = [name, bits, len(result["nets"])]
        row += [f"{result['microns'][layer]:.0f}" if result["microns"][layer] else "-" for layer in layers]
        total = sum(result["microns"].values())
        row += [f"{total:.0f}", f"{total / bits:.1f}", f"{result['straight']}",
                repeater_text(result["repeaters"]), result["deepest"]]
        rows.append(row)
    header = ["segment", "bits", "nets"] + [f"{layer} um" for layer in layers]
    header += ["total um", "um/bit", "straight", "repeaters", "max/bit"]
    lines += ["Top-level wiring by segment", "~~~~~~~~~~~~~~~~~~~~~~~~~~~", ""]
    lines += ["Wire length in the top's routed DEF, by layer, over every net that a bit's pin shares through "
              "repeaters (buffers, inverters and hold cells) up to the registers or partition pins at both ends. "
              "Straight counts the bits that are one net of one horizontal wire on one layer. max/bit is the "
              "largest number of repeaters in series on one bit.", ""]
    lines += rst_table("Top wiring and repeaters by segment", header, rows)

    rows = [[name, counts(result["sources"], 2), counts(result["sinks"], 2)] for name, result in segments.items()]
    lines += rst_table("Top-level ends of each segment (bits)", ["segment", "driven by", "received by"], rows)

    top_layers = Counter(layer for pin, layer in top_pins.items() if re.match(r"^(hdr_|copy_)", pin))
    if top_layers:
        lines += [f"The top's header and copy pins stand on {counts(top_layers)}.", ""]

    # SLICE INSTANCES
    placements, rows = check_slices(defs[TOP], routes[TOP].units)
    first = placements[SLICES[0]]
    lines += ["Slice instances", "~~~~~~~~~~~~~~~", ""]
    lines += [f"All four slice instances in the top's routed DEF are placed from the {first['master']} master, "
              f"in orientation {first['orientation']} and on the row at y = {first['y'] / routes[TOP].units:.3f} "
              "um, so the stations and feedthroughs below are the same layout in each of them.", ""]
    lines += rst_table("Slice instances in the top (um)", ["instance", "master", "status", "x", "y", "orientation"],
                       rows)

    # STATIONS
    rows = []
    for bus, _, ports in BUSES:
        for level, (inputs, outputs) in ports.items():
            for port, forward in [(port, True) for port in inputs] + [(port, False) for port in outputs]:
                traced = trace_port(netlists[level], routes[level], port, forward)
                bits = len(traced["bits"])
                rows.append([bus, level, f"{port} ({'in' if forward else 'out'})", bits,
                             counts(traced["registers"], 4), traced["gated"], repeater_text(traced["repeaters"]),
                             per_bit(traced["repeaters"], bits)])
    lines += ["Stations", "~~~~~~~~", ""]
    lines += ["The registers right behind each partition input pin and right before each output pin, from the "
              "partitions' final netlists, with the repeaters between pin and register. Registers are counted "
              "once each. Where a pin meets a gate first (the dispatch kind and hop fields, a clock-gate enable, "
              "a synchronous reset), the registers within three gates are listed as gated, and gated bits counts "
              "the pins that reach no register without a gate.", ""]
    lines += rst_table("Partition stations", ["bus", "level", "pins", "bits", "registers", "gated bits",
                                              "repeaters", "per bit"], rows)

    # FEEDTHROUGHS
    feedthroughs, lane_width = analyze_feedthroughs(slice_netlist, routes["bfe_slice"], lef_pins["bfe_slice"])
    slice_layers = sorted({layer for result in feedthroughs.values() for layer in result["microns"]},
                          key=layer_order)
    rows = []
    for bus, result in feedthroughs.items():
        row = [bus, result["bits"], result["registered"], result["same_height"], counts(result["west"]),
               counts(result["east"])]
        row += [f"{result['microns'][layer] / result['bits']:.1f}" if result["microns"][layer] else "-"
                for layer in slice_layers]
        row += [repeater_text(result["in"]), repeater_text(result["out"])]
        rows.append(row)
    total = sum(result["bits"] for result in feedthroughs.values())
    microns = Counter()
    for result in feedthroughs.values():
        microns.update(result["microns"])
    row = ["all", total, sum(result["registered"] for result in feedthroughs.values()),
           sum(result["same_height"] for result in feedthroughs.values()),
           counts(sum((result["west"] for result in feedthroughs.values()), Counter())),
           counts(sum((result["east"] for result in feedthroughs.values()), Counter()))]
    row += [f"{microns[layer] / total:.1f}" if microns[layer] else "-" for layer in slice_layers]
    row += [repeater_text(sum((result["in"] for result in feedthroughs.values()), Counter())),
            repeater_text(sum((result["out"] for result in feedthroughs.values()), Counter()))]
    rows.append(row)
    header = ["bus", "bits", "registered", "same height", "west pins", "east pins"]
    header += [f"{layer} um/bit" for layer in slice_layers] + ["repeaters pin to station", "station to pin"]
    lines += ["Feedthroughs", "~~~~~~~~~~~~", ""]
    lines += ["Bits that enter a slice on one edge and leave on the other, from the slice's netlist, abstract and "
              "routed DEF, which every instance shares. Registered counts the bits whose output pin is driven by "
              "a register that the input pin reaches. Wire length counts whole nets from each pin to its station, "
              "so a station output that also feeds the slice's own logic adds that logic's wire.", ""]
    lines += rst_table("Feedthroughs of one slice", header, rows)

    # COPY BUILDER WEST EDGE
    facing = 0
    pins = 0
    for pin, net in netlists[TOP].connections["u_copy"].items():
        if not re.match(r"^(lane_in|table_in|credit_out)\[", pin):
            continue
        ends = [end for end in netlists[TOP].loads.get(net, []) + [netlists[TOP].driver.get(net)]
                if end and end[0] == "u_slice3"]
        if not ends:
            continue
        pins += 1
        own = lef_pins["bfe_copy"].get(pin)
        other = lef_pins["bfe_slice"].get(ends[0][1])
        if own is None or other is None:
            raise PlanError(f"no abstract pin for u_copy/{pin} or u_slice3/{ends[0][1]}")
        facing += own[0] == other[0] and abs(own[2] - other[2]) < 0.001
    if pins == 0:
        raise PlanError("u_copy has no pin joined to u_slice3")
    lines += [f"Of u_copy's {pins} west pins, {facing} stand on the layer and at the height of "
              "the slice 3 pin that faces them.", ""]

    # COPY LANES
    rows = []
    for owner in range(4):
        hops = []
        for name, bits in flat.items():
            if not name.startswith("lanes_"):
                continue
            mine = [bit for bit in bits if lane_owner(bit["bit"], lane_width) == owner]
            if mine:
                hops.append((name, mine))
        stations = [name.split("_")[2] for name, _ in hops]
        row = [f"slice {owner}", ", ".join(stations[:-1]) or "none"]
        for run, side in (("func_ss", "setup"), ("func_ff", "hold")):
            found = [(worst(mine, f"{side}_{run}_ps")[0], name) for name, mine in hops]
            found = [item for item in found if item[0] is not None]
            if not found:
                raise PlanError(f"copy lane of slice {owner}: no timed bit")
            value, name = min(found)
            row += [f"{value:.1f}", name]
        rows.append(row)
    constant = sum(1 for name, bits in flat.items() if name.startswith("lanes_")
                   for bit in bits if lane_owner(bit["bit"], lane_width) < 0)
    lines += ["Copy lanes", "~~~~~~~~~~", ""]
    lines += [f"Each slice's copies by lane, from its own lane_out lane 0 to u_copy. Another {constant} lane bits "
              "between slices carry the registered tie-off of slice 0's lane_in and are left out.", ""]
    lines += rst_table("Copy lanes by slice (ps)", ["copies of", "stations in", "setup func SS", "segment",
                                                    "hold func FF", "segment"], rows)
    lines += [END_MARK]
    return lines


def wrapped(lines):
    result = []
    for line in lines:
        if line and not line.startswith((" ", ".", "=", "-")) and len(line) > 78:
            result += textwrap.wrap(line, 78, break_on_hyphens=False, break_long_words=False)
        else:
            result.append(line)
    return result


# COMMITTED DOCUMENT
def section(path):
    text = existing(path, "bus plan document").read_text()
    begin = text.find(BEGIN_MARK)
    end = text.find(END_MARK)
    if begin < 0 or end < begin:
        raise PlanError(f"{path} has no '{BEGIN_MARK}' and '{END_MARK}' lines")
    return text, begin, end + len(END_MARK)


def update(path, lines):
    text, begin, end = section(path)
    path.write_text(text[:begin] + "\n".join(lines) + text[end:])


# Only the commit id of the first paragraph is masked on both sides, because it moves on with
# every commit while the layouts stay. A wrap can put it on the next line.
COMMIT = re.compile(r"(at commit\s+)[0-9a-f]{4,40}\b")
DIFF_LINES = 40


def masked(lines):
    return COMMIT.sub(r"\1<commit>", "\n".join(lines), count=1).split("\n")


def compare(path, lines, generated="generated"):
    text, begin, end = section(path)
    committed = masked(text[begin:end].split("\n"))
    difference = list(difflib.unified_diff(committed, masked(lines), str(path), generated, n=1, lineterm=""))
    if not difference:
        return
    shown = difference[:DIFF_LINES]
    if len(difference) > DIFF_LINES:
        shown.append(f"... {len(difference) - DIFF_LINES} more diff lines")
    raise PlanError(f"the tables in {path} differ from the build's:\n" + "\n".join(shown))


def write(path, lines):
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Tables of the long buses from the layouts and flat timing.")
    parser.add_argument("--build", type=Path, default=Path("build"))
    parser.add_argument("--flat", type=Path, help="flat timing tables, by default BUILD/checks/flat")
    parser.add_argument("--def", dest="defs", action="append", default=[], metavar="LEVEL=PATH",
                        help="read this routed DEF for LEVEL instead of the build's")
    parser.add_argument("--out", type=Path, metavar="FILE", help="write the tables to FILE")
    document = parser.add_mutually_exclusive_group()
    document.add_argument("--compare", type=Path, metavar="RST",
                          help="fail unless the tables between the marks in RST equal these, commit id aside")
    document.add_argument("--update", type=Path, metavar="RST", help="write the tables between the marks in RST")
    arguments = parser.parse_args()
    arguments.flat = arguments.flat or arguments.build / "checks" / "flat"
    try:
        lines = wrapped(build_tables(arguments))
        if arguments.out:
            write(arguments.out, lines)
            print(f"bus plan: tables written to {arguments.out}")
        if arguments.compare:
            compare(arguments.compare, lines, str(arguments.out or "generated"))
            print(f"bus plan: the tables in {arguments.compare} match the build")
        elif arguments.update:
            update(arguments.update, lines)
            print(f"bus plan: tables written to {arguments.update}")
        elif not arguments.out:
            print("\n".join(lines))
    except PlanError as error:
        print(f"bus plan: FAIL: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
