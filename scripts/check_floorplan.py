#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys
import tomllib
from collections import namedtuple
from pathlib import Path

# TARGETS
# The outline targets of a part. Every part keeps the outlines of release 1.0 unless it has its
# own. Utilization is in percent, heights and the M4 pin top in um (M4 pins stay below the
# slice's macro band), the ratio is the top's width over its height, and the die area, in um2,
# is judged only where a part sets one.
Outline = namedtuple("Outline", "utilization partition_height m4_pin_top outline_ratio die_area")
RELEASE_OUTLINE = Outline(56.0, 144.99, 58.0, (2.5, 3.5), None)
PART_OUTLINES = {
    "compact": Outline(66.0, 128.25, 41.2, (2.6, 3.4), 58500.0),
    "m256": Outline(56.0, 144.99, 58.0, (2.5, 3.5), 65814.0),
}
UTILIZATION_TOLERANCE = 1.0
# Rows keep this far from a macro, in x and y.
MACRO_HALO = {"bfe_slice": (2.0, 2.0), "bfe_copy": (2.0, 2.0), "bfe_top": (1.0, 1.0)}
MAX_CHANNEL = 10.0
PIN_BAND = 2.0            # M6 straps stop at least this far from the west and east edges
ALLOWED_ORIENTATIONS = {"N", "FN"}

PIN_SIDES = {
    "bfe_slice": {
        "west": ["disp_in", "lane_in", "done_out", "drain_out", "credit_out"],
        "east": ["disp_out", "lane_out", "done_in", "drain_in", "credit_in"],
        "north": ["core_clk", "core_rst_sync", "scan_en", "scan_in", "scan_out"],
    },
    "bfe_copy": {
        "west": ["lane_in", "credit_out", "table_in"],
        "east": ["copy_valid", "copy_ready", "copy_desc"],
        "north": ["core_clk", "core_rst_sync", "scan_en", "scan_in", "scan_out"],
    },
    "bfe_top": {
        "west": ["hdr_valid", "hdr_ready", "hdr_data", "hdr_handle"],
        "east": ["copy_valid", "copy_ready", "copy_desc"],
        "north": ["core_clk", "fabric_clk", "core_rst_n", "fabric_rst_n", "scan_en", "scan_in",
                  "scan_out", "ahb_"],
    },
}

# Reasons for which the stitch may leave a flop out of the chains, with the cell that it keeps.
UNSCANNED_REASONS = {
    "asynchronous reset": re.compile(r"^DFFASRHQN"),
    "synchronizer first stage": re.compile(r"^DFFHQN"),
}
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
SCAN_FLOP = re.compile(r"^SDFH")

PLATFORM_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"


# LEF AND DEF READING
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "rows": [], "special": [], "nets": {}}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design["design"] = re.search(r"^DESIGN (\S+)", text, re.M).group(1)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) / units for value in die.groups())
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
        width = count_x * step_x if count_x > 1 else 0
        design["rows"].append((x / units, y / units, (x + width) / units, (y + 270) / units))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if place:
            status, x, y, orientation = place.groups()
            location = (int(x) / units, int(y) / units)
        else:
            status, location, orientation = "UNPLACED", None, None
        design["components"][name] = {"master": master, "status": status,
                                      "location": location, "orientation": orientation}

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+\+ NET (\S+)", entry)
        if not match:
            continue
        name = match.group(1)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        use = re.search(r"\+ USE (\S+)", entry)
        pin = {"use": use.group(1) if use else "SIGNAL", "layer": None, "center": None}
        if layer and place:
            x0, y0, x1, y1 = (int(value) for value in layer.groups()[1:])
            px, py = int(place.group(2)), int(place.group(3))
            pin["layer"] = layer.group(1)
            pin["center"] = ((px + (x0 + x1) / 2) / units, (py + (y0 + y1) / 2) / units)
        design["pins"][name] = pin

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        for wire in re.finditer(r"(?:ROUTED|NEW) (\S+) (\d+)[^(;]*?((?:\( [-\d*]+ [-\d*]+(?: [-\d]+)? \)\s*)+)", section.group(1)):
            layer, width, points = wire.groups()
            coordinates = re.findall(r"\( ([-\d*]+) ([-\d*]+)", points)
            if len(coordinates) < 2:
                continue
            (x0, y0), (x1, y1) = coordinates[0], coordinates[1]
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            design["special"].append((layer, int(width) / units, int(x0) / units, int(y0) / units,
                                      int(x1) / units, int(y1) / units))

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
            if match:
                pins = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
                design["nets"][match.group(1)] = pins
    return design


# Flops that the stitch's chain report lists as left out of the chains, with the reason.
def read_unscanned(path):
    unscanned = {}
    with open(path) as report:
        for row in csv.DictReader(report, delimiter="\t"):
            if row["kind"] == "unscanned":
                unscanned[row["name"]] = row["note"]
    return unscanned


def plain_name(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def layer_number(layer):
    match = re.match(r"M(\d+)$", layer or "")
    return int(match.group(1)) if match else 0


def bus_name(port):
    return re.sub(r"\[\d+\]$", "", port)


def bit(port):
    match = re.search(r"\[(\d+)\]$", port)
    return int(match.group(1)) if match else None


# CHECKS
class Checker:
    def __init__(self, level, design, sizes, root, floorplan, chains, outline=RELEASE_OUTLINE):
        self.level = level
        self.outline = outline
        self.design = design
        self.sizes = sizes
        self.root = root
        self.floorplan = floorplan
        self.chains = chains
        self.failures = []
        self.macros = {name: component for name, component in design["components"].items()
                       if component["master"] in sizes and sizes[component["master"]][1] > 10.0}

    def fail(self, message):
        self.failures.append(message)

    def core(self):
        rows = self.design["rows"]
        return (min(row[0] for row in rows), min(row[1] for row in rows),
                max(row[2] for row in rows), max(row[3] for row in rows))

    def macro_box(self, name):
        component = self.macros[name]
        width, height = self.sizes[component["master"]]
        if component["orientation"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = component["location"]
        return (x, y, x + width, y + height)

    def check_outline(self):
        x0, y0, x1, y1 = self.design["die"]
        height = self.outline.partition_height
        if self.level != "bfe_top" and abs((y1 - y0) - height) > 0.01:
            self.fail(f"outline: partition height {y1 - y0:.3f} um, not {height} um")
        if self.level == "bfe_top" and (x1 - x0) < self.outline.outline_ratio[0] * (y1 - y0):
            self.fail(f"outline: top {x1 - x0:.1f} x {y1 - y0:.1f} um is not about 3:1")

    def check_utilization(self):
        if not self.design["rows"]:
            self.fail("utilization: the layout has no rows")
            return
        cx0, cy0, cx1, cy1 = self.core()
        area = 0.0
        for name, component in self.design["components"].items():
            size = self.sizes.get(component["master"])
            if size is None:
                self.fail(f"utilization: no LEF size for {component['master']}")
                return
            area += size[0] * size[1]
        utilization = 100.0 * area / ((cx1 - cx0) * (cy1 - cy0))
        print(f"utilization: {utilization:.1f}%")
        target = self.outline.utilization
        if self.level != "bfe_top" and abs(utilization - target) > UTILIZATION_TOLERANCE:
            self.fail(f"utilization: starting utilization {utilization:.1f}%, target {target}%"
                      f" within {UTILIZATION_TOLERANCE}")

    def check_macros(self):
        core = self.core() if self.design["rows"] else self.design["die"]
        for name, component in self.macros.items():
            if component["status"] not in ("FIXED", "COVER"):
                self.fail(f"macros: {name} is {component['status']}, not FIXED")
                continue
            if component["orientation"] not in ALLOWED_ORIENTATIONS:
                self.fail(f"macros: {name} has orientation {component['orientation']}, allowed N or FN")
            x0, y0, x1, y1 = self.macro_box(name)
            die = self.design["die"]
            if x0 < die[0] or y0 < die[1] or x1 > die[2] or y1 > die[3]:
                self.fail(f"macros: {name} lies outside the die")
            if self.level != "bfe_top" and die[3] - y1 > 0.5:
                self.fail(f"macros: {name} is {die[3] - y1:.2f} um from the north edge")
        tables = [name for name, component in self.macros.items()
                  if component["master"] == "fakeram7_256x256"]
        if self.level == "bfe_slice" and tables:
            self.check_mask_table(tables)
        elif self.level == "bfe_slice":
            masks = [name for name, component in self.macros.items()
                     if component["master"] == "fakeram_256x128"]
            if len(masks) != 2:
                self.fail(f"macros: {len(masks)} mask halves, not 2")
                return
            west, east = sorted(masks, key=lambda name: self.macros[name]["location"][0])
            if (self.macros[west]["orientation"], self.macros[east]["orientation"]) != ("FN", "N"):
                self.fail("macros: the mask halves do not face each other (west FN, east N)")

    # A slice with one mask table: the table's pins (east in FN) and the neighbor RAM's (west in N)
    # face each other across the table channel, with the table to the west.
    def check_mask_table(self, tables):
        if len(tables) != 1:
            self.fail(f"macros: {len(tables)} mask tables, not 1")
            return
        neighbors = [name for name, component in self.macros.items()
                     if component["master"] == "fakeram_256x64"]
        if len(neighbors) != 1:
            self.fail(f"macros: {len(neighbors)} neighbor RAMs, not 1")
            return
        table, neighbor = tables[0], neighbors[0]
        if (self.macros[table]["orientation"], self.macros[neighbor]["orientation"]) != ("FN", "N"):
            self.fail("macros: the mask table and the neighbor RAM do not face each other (table FN, neighbor N)")
        elif self.macro_box(table)[2] > self.macro_box(neighbor)[0]:
            self.fail("macros: the mask table is not west of the neighbor RAM")
        else:
            print(f"macros: table channel {self.macro_box(neighbor)[0] - self.macro_box(table)[2]:.3f} um")

    def check_keepouts(self):
        boxes = [self.macro_box(name) for name in self.macros]
        halo_x, halo_y = MACRO_HALO[self.level]
        for row in self.design["rows"]:
            for x0, y0, x1, y1 in boxes:
                if row[0] < x1 + halo_x and x0 - halo_x < row[2] and row[1] < y1 + halo_y and y0 - halo_y < row[3]:
                    self.fail(f"keep-outs: a row at y {row[1]:.2f} um runs into the halo of a macro")
                    break
        if self.level == "bfe_top":
            self.check_channels(boxes)
        width = self.design["die"][2]
        for layer, _, x0, y0, x1, y1 in self.design["special"]:
            if layer == "M6" and self.level != "bfe_top" and y0 == y1 \
                    and (min(x0, x1) < PIN_BAND or max(x0, x1) > width - PIN_BAND):
                self.fail(f"keep-outs: an M6 strap at y {y0:.2f} um enters a pin band")
                break

    def check_channels(self, boxes):
        boxes = sorted(boxes)
        for west, east in zip(boxes, boxes[1:]):
            if east[0] - west[2] > MAX_CHANNEL:
                self.fail(f"keep-outs: a channel of {east[0] - west[2]:.2f} um at x {west[2]:.2f} um, at most {MAX_CHANNEL}")
            for row in self.design["rows"]:
                if row[0] >= west[2] - 0.01 and row[2] <= east[0] + 0.01:
                    self.fail(f"keep-outs: a row stands in the channel at x {west[2]:.2f} um")
                    break

    def check_pins(self):
        die = self.design["die"]
        sides = PIN_SIDES[self.level]
        for port, pin in self.design["pins"].items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            if pin["center"] is None:
                self.fail(f"pins: {port} is not placed")
                continue
            x, y = pin["center"]
            side = "west" if x < die[0] + 1 else "east" if x > die[2] - 1 else \
                "north" if y > die[3] - 1 else "south"
            wanted = [name for name, prefixes in sides.items()
                      if any(port.startswith(prefix) for prefix in prefixes)]
            if wanted and side not in wanted:
                self.fail(f"pins: {port} is on the {side} edge, not the {wanted[0]} edge")
            if side in ("west", "east"):
                if pin["layer"] not in ("M4", "M6"):
                    self.fail(f"pins: {port} is on {pin['layer']}, not M4 or M6")
                if self.level != "bfe_top" and pin["layer"] == "M4" and y > self.outline.m4_pin_top:
                    self.fail(f"pins: {port} is on M4 inside the macro band")
            if self.level == "bfe_top" and port.startswith("ahb_") and x > die[2] / 2:
                self.fail(f"pins: {port} is not in the west half of the north edge")
        if self.level == "bfe_top":
            clock = self.design["pins"].get("core_clk", {}).get("center")
            if clock and abs(clock[0] - die[2] / 2) > 5:
                self.fail("pins: core_clk is not at the middle of the north edge")
        if self.level == "bfe_slice":
            self.check_pairs()

    def check_pairs(self):
        pins = self.design["pins"]
        lane_width = len([port for port in pins if bus_name(port) == "lane_out"]) // 4
        pairs = []
        for port in pins:
            number = bit(port)
            name = bus_name(port)
            if name == "disp_in":
                pairs.append((port, f"disp_out[{number}]"))
            elif name == "lane_in" and lane_width:
                pairs.append((port, f"lane_out[{number + lane_width}]"))
            elif name in ("done_out", "drain_out") and number > 0:
                pairs.append((port, f"{name[:-4]}_in[{number - 1}]"))
            elif name == "credit_out":
                pairs.append((port, f"credit_in[{number + 1}]"))
        for west, east in pairs:
            if east not in pins or pins[west]["center"] is None or pins[east]["center"] is None:
                self.fail(f"pins: {west} has no partner {east}")
            elif abs(pins[west]["center"][1] - pins[east]["center"][1]) > 0.001 \
                    or pins[west]["layer"] != pins[east]["layer"]:
                self.fail(f"pins: {west} and {east} are not at the same height and layer")

    def check_scan(self):
        flops = [(name, component["master"]) for name, component in self.design["components"].items()
                 if FLOP.match(component["master"])]
        plain = [(name, master) for name, master in flops if not SCAN_FLOP.match(master)]
        scan = [name for name, master in flops if SCAN_FLOP.match(master)]

        # A flop without scan passes only where the stitch reports it as left out for one of the
        # accepted reasons and it is still the cell that the reason calls for.
        unscanned = {}
        if plain:
            if self.chains.exists():
                unscanned = read_unscanned(self.chains)
            else:
                self.fail(f"chains: no chain report at {self.chains} to account for {len(plain)} flops without scan")
        rejected = []
        kept_out = 0
        for name, master in plain:
            reason = unscanned.get(plain_name(name))
            if reason is None:
                rejected.append(f"chains: flop {name} is not a scan flop")
            elif reason not in UNSCANNED_REASONS:
                rejected.append(f"chains: flop {name} is left out of the chains for a reason not accepted: {reason}")
            elif not UNSCANNED_REASONS[reason].match(master):
                rejected.append(f"chains: flop {name} is left out for '{reason}' but is a {master}")
            else:
                kept_out += 1
        print(f"scan: {len(scan)} scan flops, {kept_out} left out of the chains by the stitch, "
              f"{len(rejected)} other flops")
        for message in rejected[:10]:
            self.fail(message)
        if len(rejected) > 10:
            self.fail(f"chains: {len(rejected) - 10} more flops are not scan flops")
        if not scan:
            self.fail("chains: the layout has no scan flops")
        connected = {}
        for net, pins in self.design["nets"].items():
            for instance, pin in pins:
                if pin in ("SE", "SI"):
                    connected.setdefault(instance, set()).add(pin)
        for name in scan:
            if connected.get(name) != {"SE", "SI"}:
                self.fail(f"chains: scan flop {name} has an open SE or SI")
                break

    def check_layers(self):
        limits = tomllib.loads((self.root / "signoff" / f"{self.level}.limits.toml").read_text())
        top_layer = layer_number(limits["routing"]["top_layer"])
        supply_layer = layer_number(limits["routing"]["top_supply_layer"])
        setup = (self.root / "flow" / self.level / "setup.tcl").read_text()
        match = re.search(r"^set signal_layers M(\d+)-M(\d+)", setup, re.M)
        if not match:
            self.fail("layers: the flow sets no signal layers")
        elif int(match.group(2)) != top_layer:
            self.fail(f"layers: signals route up to M{match.group(2)}, the target is M{top_layer}")
        for port, pin in self.design["pins"].items():
            if pin["layer"] and pin["use"] not in ("POWER", "GROUND") and layer_number(pin["layer"]) > top_layer:
                self.fail(f"layers: pin {port} is on {pin['layer']}, above M{top_layer}")
        supply_pins = [pin for pin in self.design["pins"].values() if pin["use"] in ("POWER", "GROUND")]
        if not supply_pins:
            self.fail("layers: the layout has no supply pins")
        for pin in supply_pins:
            if pin["layer"] and layer_number(pin["layer"]) != supply_layer:
                self.fail(f"layers: a supply pin is on {pin['layer']}, not M{supply_layer}")
                break
        for layer, *_ in self.design["special"]:
            if layer_number(layer) > supply_layer:
                self.fail(f"layers: supply wires on {layer}, above M{supply_layer}")
                break

    def run(self):
        self.check_outline()
        if self.floorplan:
            self.check_utilization()
        self.check_macros()
        self.check_keepouts()
        self.check_pins()
        self.check_scan()
        self.check_layers()
        return self.failures


def main():
    parser = argparse.ArgumentParser(
        description="Hold a layout and the flow's settings to the floorplan and scan targets. "
        "With --floorplan the DEF is the one written at the floorplan, and the starting utilization is checked too.")
    parser.add_argument("level", choices=sorted(PIN_SIDES))
    parser.add_argument("def_file")
    parser.add_argument("--floorplan", action="store_true")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--chains", type=Path,
                        help="chain report of the scan stitch (default: reports/scan_chains.tsv beside the DEF)")
    parser.add_argument("--root", default=Path(__file__).resolve().parent.parent, type=Path)
    parser.add_argument("--part", choices=sorted(PART_OUTLINES),
                        help="a part with outlines of its own (default: the outlines of release 1.0)")
    arguments = parser.parse_args()

    lefs = sorted(PLATFORM_LEF.glob("asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += [PLATFORM_LEF / f"{macro}.lef" for macro in ("fakeram_256x128", "fakeram_256x64", "fakeram7_256x32", "fakeram7_256x256")]
    lefs += [Path(path) for path in arguments.lef]
    missing = [str(path) for path in lefs if not path.exists()]
    if missing or not Path(arguments.def_file).exists():
        print(f"FAIL: cannot read {', '.join(missing) or arguments.def_file}")
        return 1

    chains = arguments.chains or Path(arguments.def_file).parent / "reports" / "scan_chains.tsv"
    design = read_def(arguments.def_file)
    outline = PART_OUTLINES.get(arguments.part, RELEASE_OUTLINE)
    failures = Checker(arguments.level, design, read_lef_sizes(lefs), arguments.root, arguments.floorplan,
                       chains, outline).run()
    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"{arguments.level}: {'FAIL' if failures else 'PASS'} ({len(failures)} failures)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
