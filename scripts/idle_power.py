#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import power_breakdown as breakdown  # noqa: E402
from scan_shift_check import MACRO_MODELS, module_ports  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
BENCH_TOP = "idle_tb"
VCD_NAME = "idle.vcd"
LOG_NAME = "idle.log"

# BENCH TIMING
RESET_CYCLES = 24    # core cycles with every reset pin low
READY_LIMIT = 200    # core cycles from the release to both ready outputs
SETTLE_CYCLES = 64   # core cycles from ready to the start of the window
STRAY_SHOWN = 5

# Inputs held high in the idle stretch. Every other input is held low, and each reset pin
# (NAME_rst_n) is released on an edge of its own clock (NAME_clk).
CORE_CLOCK = "core_clk"
HIGH_INPUTS = ("copy_ready", "ahb_hready")
READY_OUTPUTS = ("hdr_ready", "ahb_hreadyout")
QUIET_OUTPUTS = ("copy_valid",)

# POWER SESSION
UNANNOTATED_LIMIT = 1.0  # percent of the connected pins of one scope
DRIVER_LIMIT = 10        # drivers with loads but without parasitics in one level
ORIGIN = "vcd"
TOLERANCE_MW = 1e-3
GROUPS = (breakdown.RAMS, breakdown.CLOCK, breakdown.REGISTERS, breakdown.OTHER, breakdown.FILL)
KINDS = ("internal", "switching", "leakage")

CLOCK = re.compile(r"^\s*create_clock\s+-name\s+(\S+)\s+-period\s+(\[dict get \{[^}]*\} \$mode\]|\S+)", re.M)
PERIOD_TABLE = re.compile(r"\{([^}]*)\}")
TOOL_TOTAL = re.compile(r"^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", re.M)
ANNOTATED = re.compile(r"^Annotated (\d+) pin activities\.", re.M)
FINISHED = "IDLE SESSION FINISHED"
WINDOW_LINE = re.compile(r"^IDLE WINDOW (\S+) (\S+) ns, (\d+) core cycles$", re.M)


class Failure(Exception):
    pass


def need(path):
    if not Path(path).is_file():
        raise Failure(f"{path}: file missing")
    return Path(path)


# CONSTRAINTS
def clock_periods(sdc, mode="func"):
    """Periods of the clocks of a level's constraints for one mode, in ps, the kit's time unit."""
    periods = {}
    for name, period in CLOCK.findall(need(sdc).read_text()):
        table = PERIOD_TABLE.search(period)
        if table:
            words = table[1].split()
            values = dict(zip(words[::2], words[1::2]))
            if mode not in values:
                raise Failure(f"{sdc}: clock {name} has no period for mode {mode}")
            period = values[mode]
        try:
            periods[name] = float(period)
        except ValueError:
            raise Failure(f"{sdc}: clock {name} has a period that is not a number ({period})") from None
    if not periods:
        raise Failure(f"{sdc}: no create_clock")
    return periods


# NETLISTS
def module_name(netlist):
    match = re.search(r"^module\s+(\w+)", need(netlist).read_text(), re.M)
    if not match:
        raise Failure(f"{netlist}: no module")
    return match[1]


def partition_instances(netlist, modules):
    """Instances of the partition modules in the top netlist, by name."""
    pattern = re.compile(rf"^\s*({'|'.join(map(re.escape, modules))})\s+\\?(\S+)\s*\(", re.M)
    return {name: module for module, name in pattern.findall(need(netlist).read_text())}


# TESTBENCH
def half_periods(period_ps):
    high = int(period_ps) // 2
    return high / 1000, (period_ps - high) / 1000


def write_bench(path, top, ports, clocks, scopes, cycles):
    names = {name for _, name, _ in ports}
    resets = [name for direction, name, _ in ports if direction == "input" and name.endswith("_rst_n")]
    for reset in resets:
        if reset.replace("_rst_n", "_clk") not in clocks:
            raise Failure(f"reset {reset} has no clock {reset.replace('_rst_n', '_clk')} in the constraints")
    for name in clocks:
        if name not in names:
            raise Failure(f"clock {name} of the constraints is no port of {top}")
    for name in READY_OUTPUTS + QUIET_OUTPUTS:
        if name not in names:
            raise Failure(f"{name} is no port of {top}")
    if CORE_CLOCK not in clocks:
        raise Failure(f"the constraints have no clock {CORE_CLOCK}")
    core = CORE_CLOCK

    lines = ["`timescale 1ns/1ps", f"module {BENCH_TOP};", ""]
    lines += [f"  localparam int RESET_CYCLES = {RESET_CYCLES};",
              f"  localparam int READY_LIMIT = {READY_LIMIT};",
              f"  localparam int SETTLE_CYCLES = {SETTLE_CYCLES};",
              f"  localparam int CYCLES = {cycles};", "", "  // PORTS"]
    connections = []
    for direction, name, msb in ports:
        width = f"[{msb}:0] " if msb is not None else ""
        if direction == "output":
            lines.append(f"  wire {width}{name};")
        else:
            value = "'1" if name in HIGH_INPUTS else "'0"
            lines.append(f"  reg {width}{name} = {value};")
        connections.append(f"    .{name}({name})")
    lines += ["", f"  {top} dut (", ",\n".join(connections), "  );", "", "  // CLOCKS"]
    for name, period in clocks.items():
        high, low = half_periods(period)
        lines += ["  always begin", f"    #{high:g} {name} = 1'b1;", f"    #{low:g} {name} = 1'b0;", "  end", ""]

    ready = " && ".join(f"{name} === 1'b1" for name in READY_OUTPUTS)
    lines += [
        "  // IDLE MONITOR",
        "  // Once the window opens, the ready outputs must stay high and the valid outputs low.",
        "  bit recording = 1'b0;",
        "  int stray = 0;",
        "",
        f"  always @(negedge {core}) begin",
        "    if (recording) begin",
    ]
    for name in READY_OUTPUTS:
        lines += [f"      if ({name} !== 1'b1) begin", "        stray++;",
                  f"        if (stray <= {STRAY_SHOWN}) $display(\"IDLE FAIL at %0.3f ns: {name} is %b\", $realtime, {name});",
                  "      end"]
    for name in QUIET_OUTPUTS:
        lines += [f"      if ({name} !== 1'b0) begin", "        stray++;",
                  f"        if (stray <= {STRAY_SHOWN}) $display(\"IDLE FAIL at %0.3f ns: {name} is %b\", $realtime, {name});",
                  "      end"]
    lines += ["    end", "  end", "", "  // SEQUENCE", "  int cycle;", "  realtime start;", "", "  initial begin",
              f"    repeat (RESET_CYCLES) @(posedge {core});"]
    for reset in resets:
        lines += [f"    @(posedge {reset.replace('_rst_n', '_clk')});", "    #0.1;", f"    {reset} = 1'b1;"]
    lines += [
        "    cycle = 0;",
        f"    while (!({ready}) && cycle < READY_LIMIT) begin",
        f"      @(posedge {core});",
        "      cycle++;",
        "    end",
        "    if (cycle == READY_LIMIT) begin",
        f"      $display(\"IDLE FAIL: {' and '.join(READY_OUTPUTS)} not high %0d core cycles after the resets\", READY_LIMIT);",
        "      $error(\"idle bench failed\");",
        "      $finish;",
        "    end",
        "    $display(\"IDLE READY after %0d core cycles\", cycle);",
        f"    repeat (SETTLE_CYCLES) @(posedge {core});",
        "",
        f"    $dumpfile(\"{VCD_NAME}\");",
        "    $dumpvars(2, dut);",
    ]
    # Each level and its cells' ports are dumped, because the power tool matches a VCD name to a
    # pin (INSTANCE/PIN), not to a net.
    lines += [f"    $dumpvars(2, dut.{scope});" for scope in scopes]
    lines += [
        "    start = $realtime;",
        "    recording = 1'b1;",
        f"    repeat (CYCLES) @(posedge {core});",
        "    recording = 1'b0;",
        "    $dumpflush;",
        "    $display(\"IDLE WINDOW %0.3f %0.3f ns, %0d core cycles\", start, $realtime, CYCLES);",
        "    if (stray > 0) begin",
        "      $display(\"IDLE FAIL: %0d samples off the idle values\", stray);",
        "      $error(\"idle bench failed\");",
        "    end else begin",
        "      $display(\"IDLE PASS\");",
        "    end",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


def bench(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    top = module_name(args.top_netlist)
    modules = [module_name(netlist) for netlist in args.netlist]
    scopes = partition_instances(args.top_netlist, modules)
    missing = set(modules) - set(scopes.values())
    if missing:
        raise Failure(f"{args.top_netlist}: no instance of {', '.join(sorted(missing))}")
    clocks = clock_periods(args.sdc)
    ports = module_ports(args.top_netlist, top)
    write_bench(out / f"{BENCH_TOP}.sv", top, ports, clocks, scopes, args.cycles)

    sources = [Path(args.models).resolve()] + [ROOT / "tb/models" / f"{macro}.v" for macro in MACRO_MODELS]
    sources += [Path(netlist).resolve() for netlist in [args.top_netlist] + args.netlist]
    sources.append((out / f"{BENCH_TOP}.sv").resolve())
    for path in sources:
        need(path)
    (out / "sources.f").write_text("".join(f"{path}\n" for path in sources))
    (out / "bench.json").write_text(json.dumps({
        "top": top, "root": f"{BENCH_TOP}/dut", "clocks_ps": clocks, "cycles": args.cycles,
        "instances": scopes, "vcd": str((out / VCD_NAME).resolve())}, indent=1) + "\n")
    print(f"idle bench: {top} with {len(scopes)} partition instances, "
          + ", ".join(f"{name} {period:g} ps" for name, period in clocks.items()) + f", {args.cycles} core cycles")


# POWER SESSION
# The session reads what the level's sign-off power run read: its Liberty list, database and
# typical SPEF from power/power.tcl, and its port loads and drivers from power/ports.sdc.
def signoff_inputs(folder):
    script = need(Path(folder) / "power" / "power.tcl").read_text()
    found = {}
    for key in ("odb", "spef"):
        match = re.search(rf"^set ::so::{key} \"([^\"]+)\"$", script, re.M)
        if not match:
            raise Failure(f"{folder}/power/power.tcl: no {key}")
        found[key] = str(need(match[1]))
    match = re.search(r"^set ::so::libs \[list (.*)\]$", script, re.M)
    if not match:
        raise Failure(f"{folder}/power/power.tcl: no list of Liberty files")
    found["libs"] = [str(need(path)) for path in re.findall(r"\"([^\"]+)\"", match[1])]
    found["ports"] = str(need(Path(folder) / "power" / "ports.sdc").resolve())
    return found


def tcl_list(items):
    return "[list " + " ".join(f"{{{item}}}" for item in items) + "]"


SESSION = """\
if {{[catch {{

foreach library {libs} {{
  read_liberty $library
}}
read_db {{{odb}}}
read_spef {{{spef}}}

# DRIVERS WITHOUT PARASITICS
# Each with the count of the pins and ports that it drives, since an output left open has no
# wire, or -1 where the name is found neither as a pin nor as a port.
with_output_to_variable parasitics {{ report_parasitic_annotation -report_unannotated }}
set missing [open no_parasitics.txt w]
foreach name [split $parasitics \\n] {{
  set name [string trim $name]
  if {{$name eq "" || [string match "Found *" $name]}} continue
  set loads -1
  set net ""
  if {{[set pin [get_pins -quiet $name]] ne ""}} {{
    set loads 0
    set net [get_nets -quiet -of_objects $pin]
  }} elseif {{[get_ports -quiet $name] ne ""}} {{
    set net [get_nets -quiet $name]
  }}
  if {{$net ne "" && $net ne "NULL"}} {{
    set loads [expr {{[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}}]
  }}
  puts $missing "$name\\t$loads"
}}
close $missing

set_cmd_units -time ns -capacitance pF -resistance kOhm
source {{{ports}}}

# The VCD reader needs a clock, and warns where the simulated period differs from it.
{clocks}

read_vcd -scope {{{scope}}} {{{vcd}}}

# The clocks are deleted once the activity is read. With a clock defined the timer gives every
# pin that the clock reaches the clock's activity over the simulated one, and the RAM views'
# combinational arcs from clk to rd_out carry the clock onto read data nets that stay still.
delete_clock [all_clocks]
report_power -digits 6

# INSTANCES
set table [open instances.tsv w]
puts $table "instance\\tcell\\tinternal_w\\tswitching_w\\tleakage_w\\ttotal_w"
foreach instance [sta::network_leaf_instances] {{
  set name [string map {{\\\\ {{}}}} [get_full_name $instance]]
  puts $table [join [list $name [get_property $instance ref_name] {{*}}[sta::instance_power $instance [sta::cmd_scene]]] \\t]
}}
close $table

# PINS WITHOUT SIMULATED ACTIVITY
set left [open unannotated.txt w]
set pins 0
foreach instance [sta::network_leaf_instances] {{
  if {{[$instance liberty_cell] eq "NULL"}} continue
  foreach pin [get_pins -quiet -of_objects $instance] {{
    if {{[$pin is_pwr_gnd] || [$pin net] eq "NULL"}} continue
    incr pins
    set activity [get_property $pin activity]
    if {{[lindex $activity 2] ne "{origin}"}} {{
      puts $left "[get_full_name $pin]\\t[lindex $activity 2]"
    }}
  }}
}}
close $left
puts "PINS $pins"

}} message]}} {{
  puts "Error: $message"
  exit 1
}}
puts "{finished}"
"""


SESSION_OUTPUTS = ("power.log", "power.status", "instances.tsv", "unannotated.txt", "no_parasitics.txt")


def session(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in SESSION_OUTPUTS:
        (out / name).unlink(missing_ok=True)
    setup = json.loads(need(Path(args.bench) / "bench.json").read_text())
    inputs = signoff_inputs(args.signoff)
    report = json.loads(need(Path(args.signoff) / "report.json").read_text())
    scope = setup["root"] if args.instance == setup["top"] else f"{setup['root']}/{args.instance}"
    if args.scope:
        scope = args.scope
    ports = {name for _, name, _ in module_ports(args.netlist, module_name(args.netlist))}
    clocks = "\n".join(f"create_clock -name {name} -period {period / 1000:g} [get_ports {name}]"
                       for name, period in setup["clocks_ps"].items() if name in ports)
    if not clocks:
        raise Failure(f"{args.netlist}: none of the clocks {', '.join(setup['clocks_ps'])} is a port")
    (out / "power.tcl").write_text(SESSION.format(
        libs=tcl_list(inputs["libs"]), odb=inputs["odb"], spef=inputs["spef"], ports=inputs["ports"], clocks=clocks,
        scope=scope, vcd=setup["vcd"], origin=ORIGIN, finished=FINISHED))
    (out / "session.json").write_text(json.dumps({
        "instance": args.instance, "level": report.get("name") or Path(args.signoff).name,
        "signoff": str(Path(args.signoff).resolve()), "scope": scope, "vcd": setup["vcd"], "inputs": inputs}, indent=1) + "\n")


# BENCH VERDICT
def read_bench(folder):
    folder = Path(folder)
    setup = json.loads(need(folder / "bench.json").read_text())
    problems = []
    log_path = folder / LOG_NAME
    status_path = folder / f"{LOG_NAME}.status"
    if not log_path.is_file() or not status_path.is_file():
        raise Failure(f"{folder}: the idle simulation left no log or exit status")
    log = log_path.read_text(errors="replace")
    status = status_path.read_text().strip()
    problems += [line for line in log.splitlines() if line.startswith("IDLE FAIL")][:STRAY_SHOWN + 1]
    if status != "0" or "IDLE PASS" not in log:
        problems.append(f"the idle simulation ended with status {status} and no IDLE PASS line ({log_path})")
    window = WINDOW_LINE.search(log)
    if window:
        setup["window_ns"] = [float(window[1]), float(window[2])]
    elif not problems:
        problems.append(f"{log_path}: no IDLE WINDOW line")
    return setup, problems


# VCD
def scan_vcd(path):
    """Signal bits of the VCD, the bits that hold an unknown value from the first dump to the end,
    and the value changes that go to or from an unknown value."""
    widths, initial, changed = {}, {}, set()
    changes = unknown_changes = 0
    section = "header"
    with open(need(path), errors="replace") as stream:
        for line in stream:
            if section == "header":
                if line.startswith("$var"):
                    words = line.split()
                    widths[words[3]] = int(words[2])
                elif line.startswith("$enddefinitions"):
                    section = "changes"
                continue
            if line.startswith("$dumpvars"):
                section = "initial"
                continue
            if line.startswith("$end"):
                section = "changes"
                continue
            if not line.strip() or line[0] in "#$":
                continue
            if line[0] in "bB":
                value, identifier = line[1:].split()
            else:
                value, identifier = line[0], line[1:].strip()
            if section == "initial":
                initial[identifier] = value.lower()
                continue
            changes += 1
            changed.add(identifier)
            if "x" in value.lower() or "z" in value.lower():
                unknown_changes += 1
    still = 0
    for identifier, value in initial.items():
        if identifier in changed:
            continue
        width = widths.get(identifier, len(value))
        padding = value[0] if value[0] in "xz" else "0"
        still += sum(bit in "xz" for bit in value.rjust(width, padding))
    return {"bits": sum(widths.values()), "unknown_still": still, "changes": changes,
            "unknown_changes": unknown_changes}


# SESSIONS
def number(text):
    try:
        return float(text)
    except ValueError:
        return 0.0


class Session:
    def __init__(self, folder):
        self.folder = Path(folder)
        self.meta = json.loads(need(self.folder / "session.json").read_text())
        self.instance = self.meta["instance"]
        self.level = self.meta["level"]
        status = self.folder / "power.status"
        log = self.folder / "power.log"
        self.status = status.read_text().strip() if status.is_file() else None
        self.log = log.read_text(errors="replace") if log.is_file() else ""
        match = ANNOTATED.search(self.log)
        self.annotated = int(match[1]) if match else None
        match = re.search(r"^PINS (\d+)$", self.log, re.M)
        self.pins = int(match[1]) if match else None
        drivers = self.folder / "no_parasitics.txt"
        self.drivers = [line.split("\t") + [""] for line in drivers.read_text().splitlines()] if drivers.is_file() else None
        match = TOOL_TOTAL.search(self.log)
        self.tool_total_mw = float(match[4]) * 1e3 if match else None
        left = self.folder / "unannotated.txt"
        self.unannotated = [line.split("\t") for line in left.read_text().splitlines()] if left.is_file() else None
        table = self.folder / "instances.tsv"
        self.rows = [line.split("\t") for line in table.read_text().splitlines()[1:]] if table.is_file() else []

    def judge(self, pin_limit, driver_limit):
        problems = []
        where = f"{self.instance} ({self.level}, {self.folder})"
        if self.status != "0" or FINISHED not in self.log:
            errors = [line for line in self.log.splitlines() if line.startswith(("Error", "[ERROR"))][:3]
            problems.append(f"{where}: the power session ended with status {self.status} before its last line"
                            + (f": {'; '.join(errors)}" if errors else ""))
            return problems
        if not self.annotated:
            problems.append(f"{where}: the VCD scope {self.meta['scope']} matches no pin of {self.level} "
                            f"(Annotated {self.annotated} pin activities)")
        if not self.pins or self.unannotated is None:
            problems.append(f"{where}: the session counted no connected pins")
        else:
            share = 100 * len(self.unannotated) / self.pins
            if share > pin_limit:
                origins = Counter(origin for _, origin in self.unannotated)
                problems.append(f"{where}: {len(self.unannotated)} of {self.pins} connected pins ({share:.2f}%) have no "
                                f"simulated activity, over the limit of {pin_limit:g}% ("
                                + ", ".join(f"{count} {origin}" for origin, count in origins.most_common()) + ")")
        loaded = [name for name, loads, *_ in self.drivers if loads != "0"] if self.drivers is not None else None
        if loaded is None:
            problems.append(f"{where}: no list of drivers without parasitics")
        elif len(loaded) > driver_limit:
            problems.append(breakdown.listed(f"{where}: drivers with loads but without parasitics, over the limit of "
                                             f"{driver_limit}", loaded))
        for warning in re.findall(r"^.*STA-145[23].*$", self.log, re.M)[:3]:
            problems.append(f"{where}: {warning.strip()}")
        if self.tool_total_mw is None:
            problems.append(f"{where}: no total in the power report")
        else:
            listed = sum(number(row[5]) for row in self.rows if len(row) == 6) * 1e3
            if abs(listed - self.tool_total_mw) > TOLERANCE_MW:
                problems.append(f"{where}: the instances add up to {listed:.6f} mW, the power report gives "
                                f"{self.tool_total_mw:.6f} mW")
        return problems


# GROUPS
# The cells of a level fall into the groups of the sign-off power breakdown, from the sign-off
# folder's Liberty list, layout and clock session. The partitions at the top are counted in
# their own sessions.
class LevelCells:
    def __init__(self, folder, config, library):
        folder = Path(folder)
        self.cells, self.macros = breakdown.libraries_of(folder, library)
        self.components, self.connected, _ = breakdown.read_def(folder / "layout" / "final.def")
        groups = {"clock": set(), "sequential": set()}
        for kind, name in breakdown.GROUP_LINE.findall(need(folder / "power" / "clocks.log").read_text()):
            groups.setdefault(kind, set()).add(name)
        self.clock = groups["clock"]
        self.sequential = groups["sequential"]
        report = json.loads(need(folder / "report.json").read_text())
        self.name = report.get("name") or folder.name
        self.stated = breakdown.stated_power(Path(config), self.name)
        self.signoff_mw = report.get("figures", {}).get("power_mw")


def classify(session, cells, library, partitions):
    """mW by group (cells, internal, switching, leakage, total, stated) and the faults found."""
    groups = {group: [0] + [0.0] * 5 for group in GROUPS}
    problems = []
    names = set()
    placed = Counter(cells.components.values())
    for master in cells.stated:
        if not placed[master] or master not in cells.macros:
            problems.append(f"{session.level}: power.macro_mw gives {master}, which is not a placed macro of this level")
    for number, row in enumerate(session.rows, 2):
        if len(row) != 6:
            problems.append(f"{session.folder}/instances.tsv line {number} has {len(row)} fields, not 6")
            continue
        name, master = row[0], row[1]
        names.add(name)
        try:
            values = [float(value) * 1e3 for value in row[2:6]]
        except ValueError:
            problems.append(f"{session.folder}/instances.tsv: the power of {name} is not a number")
            continue
        if name in partitions:
            if any(values):
                problems.append(f"{session.level}: the view of {name} gives {values[3]:.6f} mW, which its own session counts")
            continue
        stated = 0.0
        if master in cells.macros:
            group = breakdown.RAMS
            stated = cells.stated.get(master, 0.0)
        elif name in cells.clock:
            group = breakdown.CLOCK
        elif name in cells.sequential:
            group = breakdown.REGISTERS
        elif master not in cells.cells and name not in cells.connected:
            group = breakdown.FILL
        elif master in cells.cells:
            group = breakdown.OTHER
            if master in library.storage and master not in library.gates:
                problems.append(f"{session.level}: {name} ({master}) stores state but is not among the timer's registers")
        else:
            problems.append(f"{session.level}: {name} ({master}) cannot be classified")
            continue
        row_sums = groups[group]
        row_sums[0] += 1
        for index, value in enumerate(values[:3] + [values[3], stated], 1):
            row_sums[index] += value
    missing = cells.components.keys() - names
    if missing:
        problems.append(breakdown.listed(f"{session.level}: instances of the layout without a line in "
                                         f"{session.folder}/instances.tsv", missing))
    extra = names - cells.components.keys()
    if extra:
        problems.append(breakdown.listed(f"{session.level}: lines of {session.folder}/instances.tsv for instances "
                                         "that the layout lacks", extra))
    return groups, problems


# REPORT
def column_sum(groups, index):
    return sum(row[index] for row in groups.values())


def report(args):
    setup, problems = read_bench(args.bench)
    sessions = [Session(folder) for folder in args.session]
    for session in sessions:
        problems += session.judge(args.pin_limit, args.driver_limit)
        if session.meta["vcd"] != setup["vcd"]:
            problems.append(f"{session.folder}: the session read {session.meta['vcd']}, not the bench's {setup['vcd']}")

    # COVERAGE
    # The top's own cells and every partition instance, each exactly once, so that the sum is
    # the whole design.
    wanted = {setup["top"]: setup["top"], **setup["instances"]}
    found = Counter(session.instance for session in sessions)
    for instance, module in wanted.items():
        if not found[instance]:
            problems.append(f"no power session for {instance} ({module}), so the design is not covered")
    for instance, count in found.items():
        if instance not in wanted:
            problems.append(f"the session of {instance} is no instance of {setup['top']}")
        elif count > 1:
            problems.append(f"{instance} has {count} sessions")
    for session in sessions:
        module = wanted.get(session.instance)
        if module and session.level.split("-")[0] != module:
            problems.append(f"{session.instance} is a {module}, but its session reads the sign-off folder of {session.level}")

    activity = scan_vcd(setup["vcd"])
    if activity["unknown_changes"]:
        problems.append(f"{activity['unknown_changes']} value changes in the window go to or from an unknown value, "
                        "which the power tool counts as half transitions")

    library = breakdown.Library()
    levels, results = {}, {}
    for session in sessions:
        if session.instance not in wanted or session.status != "0":
            continue
        folder = session.meta["signoff"]
        if folder not in levels:
            levels[folder] = LevelCells(folder, args.config, library)
        partitions = set(setup["instances"]) if session.instance == setup["top"] else set()
        groups, faults = classify(session, levels[folder], library, partitions)
        results[session.instance] = groups
        problems += faults

    # TABLES
    order = [instance for instance in wanted if instance in results]
    left_out = [instance for instance in wanted if instance not in results]
    if left_out:
        problems.append(f"the sums leave out {', '.join(left_out)}, so they are not the design's")
    window = setup.get("window_ns", [0.0, 0.0])
    print(f"Idle power at TT of {setup['top']} with every partition instance, from {setup['cycles']} core cycles "
          f"({window[1] - window[0]:.3f} ns) of an idle stretch after reset")
    print(f"  activity: {setup['vcd']}, {activity['bits']} signal bits, {activity['changes']} value changes, "
          f"{activity['unknown_still']} bits unknown through the window")
    for session in sessions:
        if session.pins:
            left = len(session.unannotated or [])
            open_drivers = sum(loads == "0" for _, loads, *_ in session.drivers or [])
            print(f"  {session.instance}: {session.level}, scope {session.meta['scope']}, {session.annotated} pins annotated, "
                  f"{left} of {session.pins} connected pins ({100 * left / session.pins:.2f}%) without simulated activity, "
                  f"{len(session.drivers or [])} drivers without parasitics ({open_drivers} drive nothing)")
    print()
    if order:
        names = [f"{instance} own" if instance == setup["top"] else instance for instance in order]
        rows = []
        for group in GROUPS:
            values = [results[instance][group][4] for instance in order]
            rows.append([group] + [breakdown.show(value) for value in values] + [breakdown.show(sum(values))])
        totals = [column_sum(results[instance], 4) for instance in order]
        stated = [column_sum(results[instance], 5) for instance in order]
        rows.append(["sum, Liberty only"] + [breakdown.show(value) for value in totals] + [breakdown.show(sum(totals))])
        for index, kind in enumerate(KINDS, 1):
            values = [column_sum(results[instance], index) for instance in order]
            rows.append([f"  of which {kind}"] + [breakdown.show(value) for value in values] + [breakdown.show(sum(values))])
        rows.append(["stated macro power"] + [breakdown.show(value) for value in stated] + [breakdown.show(sum(stated))])
        rows.append(["sum with stated"] + [breakdown.show(a + b) for a, b in zip(totals, stated)]
                    + [breakdown.show(sum(totals) + sum(stated))])
        print("Idle power by group, mW")
        print(breakdown.table(["group"] + names + ["design"], rows))
        print()
        design = sum(totals)
        leakage = sum(column_sum(results[instance], 3) for instance in order)
        print(f"Design, Liberty only: {design:.3f} mW, of which leakage {leakage:.3f} mW")
        for group in GROUPS:
            value = sum(results[instance][group][4] for instance in order)
            print(f"  {group}: {value:.3f} mW ({100 * value / design if design else 0:.1f}%)")
        print(f"Stated macro power (power.macro_mw, a full-rate figure per macro, added as the sign-off adds it): "
              f"{sum(stated):.3f} mW")
        print(f"Design with the stated macro power: {design + sum(stated):.3f} mW")
        top_folder = next((session.meta["signoff"] for session in sessions if session.instance == setup["top"]), None)
        if top_folder in levels and levels[top_folder].signoff_mw is not None:
            print(f"Sign-off power of the design on the bench workload, with the stated macro power: "
                  f"{levels[top_folder].signoff_mw:.3f} mW ({levels[top_folder].name})")
        if args.out:
            write_table(Path(args.out), order, results, sessions)
            print(f"table: {args.out}")

    print()
    for problem in problems:
        print(f"FAIL: {problem}")
    print(f"idle-power: {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


def write_table(path, order, results, sessions):
    levels = {session.instance: session.level for session in sessions}
    lines = ["instance\tlevel\tgroup\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\tstated_mw"]
    for instance in order:
        for group in GROUPS:
            row = results[instance][group]
            lines.append("\t".join([instance, levels[instance], group, str(row[0])] + [f"{value:.6f}" for value in row[1:]]))
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")


def check(args):
    """One session alone, for a bad input that must fail."""
    session = Session(args.session)
    problems = session.judge(args.pin_limit, args.driver_limit)
    for problem in problems:
        print(f"FAIL: {problem}")
    print(f"idle-power session {session.instance}: {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description="Power of the whole design in an idle stretch, from a gate-level "
                                                 "simulation of the final netlists and the sign-off databases.")
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("bench", help="write the idle testbench and its source list")
    setup.add_argument("--out", required=True)
    setup.add_argument("--sdc", required=True, help="the top's constraints, for the clock periods")
    setup.add_argument("--models", required=True, help="cell models for simulation")
    setup.add_argument("--top-netlist", required=True)
    setup.add_argument("--netlist", action="append", default=[], help="a partition's netlist")
    setup.add_argument("--cycles", type=int, default=2000, help="core cycles recorded")
    run = commands.add_parser("session", help="write the power session of one instance of a level")
    run.add_argument("instance", help="a partition instance of the top, or the top's module for its own cells")
    run.add_argument("--out", required=True)
    run.add_argument("--bench", required=True, help="folder of the idle bench (bench.json)")
    run.add_argument("--signoff", required=True, help="the level's sign-off folder")
    run.add_argument("--netlist", required=True, help="the level's final netlist, for its clock ports")
    run.add_argument("--scope", help="VCD scope in place of the instance's own")
    summary = commands.add_parser("report", help="judge the runs and sum the power by group")
    summary.add_argument("--bench", required=True)
    summary.add_argument("--session", action="append", required=True, help="a session's folder")
    summary.add_argument("--config", default="signoff", help="folder of the sign-off configurations (power.macro_mw)")
    summary.add_argument("--out", help="table of the groups by instance")
    one = commands.add_parser("check", help="judge one session alone")
    one.add_argument("session")
    for command in (summary, one):
        command.add_argument("--pin-limit", type=float, default=UNANNOTATED_LIMIT,
                             help="percent of a level's connected pins that may lack simulated activity")
        command.add_argument("--driver-limit", type=int, default=DRIVER_LIMIT,
                             help="drivers with loads of a level that may lack parasitics")
    args = parser.parse_args()
    try:
        if args.command == "bench":
            bench(args)
        elif args.command == "session":
            session(args)
        elif args.command == "report":
            return report(args)
        else:
            return check(args)
    except Failure as failure:
        print(f"idle-power: FAIL\n{failure}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
