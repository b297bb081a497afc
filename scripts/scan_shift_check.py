#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys
from pathlib import Path

# Bits compared after the first bit of a pattern reaches scan_out. A wrong length or polarity
# matches a random window of this size with a chance of 2^-256.
WINDOW = 256
PERIOD_NS = 10
# Cycles with scan_en low after the shift, in which every gated scan output must read 0.
HOLD_CYCLES = 4
CELL_MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
VTS = ("R", "L", "SL")
MACRO_MODELS = ("fakeram_256x64", "fakeram_256x128", "fakeram7_256x32", "fakeram7_256x256")
ROOT = Path(__file__).resolve().parent.parent


# CELL MODELS
# The kit ships models for its RVT cells only. The LVT and SLVT cells have the same logic, so
# each model is repeated under their names. Every model file carries the same primitives,
# which are kept once.
def write_models(out):
    primitive = re.compile(r"^primitive\s+(\w+).*?^endprimitive\s*$", re.S | re.M)
    seen = set()
    parts = []
    for path in sorted(CELL_MODELS.glob("asap7sc7p5t_*_RVT_*.v")):
        text = path.read_text()
        for match in primitive.finditer(text):
            if match.group(1) not in seen:
                seen.add(match.group(1))
                parts.append(match.group(0))
        cells = primitive.sub("", text)
        for vt in VTS:
            parts.append(cells.replace("_ASAP7_75t_R", f"_ASAP7_75t_{vt}"))
    if not parts:
        sys.exit(f"no cell models under {CELL_MODELS}")
    Path(out).parent.mkdir(parents=True, exist_ok=True)
    Path(out).write_text("\n".join(parts) + "\n")


# NETLIST
def module_ports(netlist, module):
    text = Path(netlist).read_text()
    match = re.search(rf"^module\s+{module}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        sys.exit(f"{netlist}: no module {module}")
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);",
                                              match.group(2), re.M):
        for name in names.split(","):
            msb = int(width[1:].split(":")[0]) if width else None
            ports.append((direction, name.strip(), msb))
    return ports


def count_cells(netlist, pattern, spares=False):
    """Cells of a kind; spare cells (named spare_*) are counted apart, since they stay out of the
    chains by design."""
    names = re.findall(rf"^\s*{pattern}\w*_ASAP7_75t_\w+\s+\\?(\S+)", Path(netlist).read_text(), re.M)
    return sum(name.startswith("spare_") == spares for name in names)


def cut_link(netlist, out, instance):
    text = Path(netlist).read_text()
    start = text.find(f"\\{instance} ")
    if start < 0:
        start = text.find(f" {instance} ")
    if start < 0:
        sys.exit(f"{netlist}: no instance {instance}")
    end = text.index(";", start)
    statement, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", text[start:end])
    if count != 1:
        sys.exit(f"{netlist}: {instance} has no SI pin")
    Path(out).write_text(text[:start] + statement + text[end:])


# CHAINS
def read_chains(path):
    chains = {}
    unscanned = []
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            if row["kind"] == "unscanned":
                unscanned.append(row)
            else:
                chains.setdefault(int(row["chain"]), []).append(row)
    for rows in chains.values():
        rows.sort(key=lambda row: int(row["position"]))
    return chains, unscanned


# Each chain's flops level by level, with the partitions expanded in order.
def predict(level, tables):
    chains, _ = tables[level]
    predicted = {}
    for chain, rows in sorted(chains.items()):
        segments = [(level, sum(row["kind"] == "flop" for row in rows))]
        for row in rows:
            if row["kind"] == "partition":
                part_rows = tables[row["cell"]][0][chain]
                segments.append((row["name"], sum(part["kind"] == "flop" for part in part_rows)))
        flops = sum(count for _, count in segments)
        predicted[chain] = {
            "scan_in": rows[0]["name"],
            "scan_out": rows[-1]["name"],
            "segments": segments,
            "flops": flops,
            "inverted": flops % 2 == 1,
            "gated": any(row["kind"] == "gate" for row in rows),
        }
    return predicted


# TESTBENCH
# Every clock runs at the shift period, scan_en is high, resets are held inactive and the other
# inputs low. Between two rising edges, after the lockup latches have opened, the bench drives
# the next pattern bit and prints it with scan_out, so that a chain of n flops shows the bit n
# lines later. Then scan_en goes low for a few cycles, and the bench prints scan_out alone.
def write_bench(path, level, ports, clocks, cycles):
    lines = ["`timescale 1ns/1ps", "module scan_tb;"]
    connections = []
    scan_width = None
    for direction, name, msb in ports:
        width = f"[{msb}:0] " if msb is not None else ""
        if direction == "output":
            lines.append(f"  wire {width}{name};")
        elif name in clocks:
            lines.append(f"  reg {name} = 1'b0;")
        elif name == "scan_en":
            lines.append(f"  reg {name} = 1'b1;")
        elif name == "scan_in":
            lines.append(f"  reg {width}{name} = '0;")
            scan_width = msb + 1
        elif name.endswith("_n"):
            lines.append(f"  reg {width}{name} = '1;")
        else:
            lines.append(f"  reg {width}{name} = '0;")
        connections.append(f".{name}({name})")
    lines.append(f"  {level} dut ({', '.join(connections)});")
    lines.append("")
    for clock in clocks:
        lines.append(f"  always #{PERIOD_NS // 2} {clock} = ~{clock};")
    lines += [
        "",
        f"  reg [31:0] state [{scan_width}];",
        "  integer cycle;",
        "  integer chain;",
        "  initial begin",
        f"    for (chain = 0; chain < {scan_width}; chain = chain + 1)",
        "      state[chain] = 32'h9e3779b9 ^ (chain * 32'h01000193);",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        f"      @(negedge {clocks[0]});",
        "      #2;",
        f"      for (chain = 0; chain < {scan_width}; chain = chain + 1) begin",
        "        state[chain] = state[chain] ^ (state[chain] << 13);",
        "        state[chain] = state[chain] ^ (state[chain] >> 17);",
        "        state[chain] = state[chain] ^ (state[chain] << 5);",
        "        scan_in[chain] = state[chain][0];",
        "      end",
        '      $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);',
        "    end",
        "    scan_en = 1'b0;",
        f"    for (cycle = 0; cycle < {HOLD_CYCLES}; cycle = cycle + 1) begin",
        f"      @(negedge {clocks[0]});",
        "      #2;",
        '      $display("HOLD %0d %b", cycle, scan_out);',
        "    end",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


def bench(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    netlists = {}
    tables = {}
    for item in args.level_files:
        name, files = item.split("=", 1)
        netlist, chains = files.split(",")
        netlists[name] = netlist
        tables[name] = read_chains(chains)
    level = args.level
    predicted = predict(level, tables)

    coverage = []
    for name, netlist in netlists.items():
        chains, unscanned = tables[name]
        rows = [row for rows in chains.values() for row in rows]
        coverage.append({
            "level": name,
            "scan_flops": count_cells(netlist, "SDFH"),
            "spare_flops": count_cells(netlist, "SDFH", spares=True),
            "in_chains": sum(row["kind"] == "flop" for row in rows),
            "plain_flops": count_cells(netlist, "(?:DFF|ASYNC_DFF)"),
            "unscanned": len(unscanned),
            "latches": count_cells(netlist, "DLL"),
            "lockups": sum(row["kind"] == "lockup" for row in rows),
        })

    if args.cut:
        chain, position = (int(word) for word in args.cut.split(":"))
        flops = [row for row in tables[level][0][chain] if row["kind"] == "flop"]
        instance = flops[position - 1]["name"]
        cut = out / f"{level}_cut.v"
        cut_link(netlists[level], cut, instance)
        netlists[level] = str(cut)
        print(f"scan: the scan input of {instance} (chain {chain}, flop {position}) is tied low in {cut}")

    ports = module_ports(netlists[level], level)
    clocks = [name for direction, name, _ in ports if direction == "input" and name.endswith("_clk")]
    cycles = max(chain["flops"] for chain in predicted.values()) + WINDOW + 8
    write_bench(out / "scan_tb.sv", level, ports, clocks, cycles)

    sources = [str(Path(args.models).resolve())]
    sources += [str(ROOT / "tb/models" / f"{macro}.v") for macro in MACRO_MODELS]
    sources += [str(Path(netlist).resolve()) for netlist in netlists.values()]
    sources.append(str((out / "scan_tb.sv").resolve()))
    (out / "sources.f").write_text("\n".join(sources) + "\n")
    (out / "expected.json").write_text(json.dumps(
        {"level": level, "cycles": cycles, "chains": predicted, "coverage": coverage}, indent=1))


# JUDGING
def judge(args):
    out = Path(args.out)
    for name in ("expected.json", "shift.log"):
        if not (out / name).exists():
            print(f"FAIL: {out / name} is missing")
            print("scan shift check: FAIL")
            return 1
    expected = json.loads((out / "expected.json").read_text())
    log = (out / "shift.log").read_text().splitlines()
    inputs = []
    outputs = []
    held = []
    for line in log:
        words = line.split()
        if len(words) == 4 and words[0] == "SHIFT":
            inputs.append(words[2])
            outputs.append(words[3])
        elif len(words) == 3 and words[0] == "HOLD":
            held.append(words[2])
    failures = []
    if len(outputs) != expected["cycles"]:
        failures.append(f"the log has {len(outputs)} of {expected['cycles']} cycles")
    if len(held) != HOLD_CYCLES:
        failures.append(f"the log has {len(held)} of {HOLD_CYCLES} cycles with scan_en low")

    for item in expected["coverage"]:
        if item["scan_flops"] != item["in_chains"]:
            failures.append(f"{item['level']}: {item['scan_flops']} scan flops in the netlist, "
                            f"{item['in_chains']} in the chains")
        if item["plain_flops"] != item["unscanned"]:
            failures.append(f"{item['level']}: {item['plain_flops']} flops without scan, "
                            f"{item['unscanned']} listed")
        if item["latches"] != item["lockups"]:
            failures.append(f"{item['level']}: {item['latches']} latches in the netlist, "
                            f"{item['lockups']} lockup latches in the chains")

    print(f"Scan shift check of {expected['level']}, {len(outputs)} cycles")
    print()
    width = max(len(segment_text(item)) for item in expected["chains"].values())
    print(f"{'chain':<6} {'flops by level':<{width}} {'flops':>6} {'measured':>9} {'inverted':>9} "
          f"{'held at 0':>9}  result")
    for chain, item in sorted(expected["chains"].items(), key=lambda pair: int(pair[0])):
        bit = len(outputs[0]) - 1 - int(chain) if outputs else 0
        stream_in = "".join(word[bit] for word in inputs)
        stream_out = "".join(word[bit] for word in outputs)
        measured, inverted, problem = measure(stream_in, stream_out, item["flops"])
        passed = problem is None and measured == item["flops"] and inverted == item["inverted"]
        if problem is None and not passed:
            problem = (f"{item['scan_out']} shows scan_in after {measured} cycles"
                       f"{', inverted' if inverted else ''}; expected {item['flops']}"
                       f"{', inverted' if item['inverted'] else ''}")
        if not passed:
            failures.append(f"chain {chain}: {problem}")

        # A gated output must read 0 in every cycle with scan_en low.
        hold = "-"
        if item.get("gated"):
            hold_bits = "".join(word[bit] for word in held)
            hold = "yes" if held and set(hold_bits) == {"0"} else "no"
            if hold == "no":
                passed = False
                failures.append(f"chain {chain}: {item['scan_out']} reads {hold_bits or 'nothing'} "
                                f"with scan_en low, not 0")
        print(f"{chain:<6} {segment_text(item):<{width}} {item['flops']:>6} "
              f"{measured if measured is not None else '-':>9} "
              f"{('yes' if inverted else 'no') if inverted is not None else '-':>9} "
              f"{hold:>9}  {'PASS' if passed else 'FAIL'}")
    print()
    for item in expected["coverage"]:
        spares = item.get("spare_flops", 0)
        print(f"{item['level']}: {item['in_chains']} of {item['scan_flops']} scan flops in chains, "
              f"{item['lockups']} lockup latches, {item['unscanned']} flops without scan"
              f"{f', {spares} spare scan flops outside the chains' if spares else ''}")
    for failure in failures:
        print(f"FAIL: {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"scan shift check: {verdict}")
    return 1 if failures else 0


def segment_text(item):
    return " + ".join(f"{name} {count}" for name, count in item["segments"])


# The delay at which the last WINDOW bits of scan_out repeat scan_in, straight or inverted, and
# whether every known bit from there on agrees.
def measure(stream_in, stream_out, flops):
    cycles = len(stream_out)
    if cycles < WINDOW + 1:
        return None, None, "too few cycles"
    tail = stream_out[-WINDOW:]
    if any(bit not in "01" for bit in tail):
        return None, None, f"scan_out is unknown in the last {WINDOW} cycles"
    flipped = tail.translate(str.maketrans("01", "10"))
    candidates = []
    for inverted, window in ((False, tail), (True, flipped)):
        start = stream_in.find(window)
        while start >= 0:
            candidates.append((cycles - WINDOW - start, inverted))
            start = stream_in.find(window, start + 1)
    if not candidates:
        first = next((cycle for cycle, bit in enumerate(stream_out) if bit in "01"), None)
        return None, None, (f"scan_out never repeats scan_in (first known bit at cycle {first}, "
                            f"last bits {tail[-16:]})")
    delay, inverted = min(candidates, key=lambda pair: abs(pair[0] - flops))
    for cycle in range(delay, cycles):
        expected = stream_in[cycle - delay]
        if inverted:
            expected = "1" if expected == "0" else "0"
        if stream_out[cycle] != expected:
            return delay, inverted, f"bit at cycle {cycle} is {stream_out[cycle]}, not {expected}"
    return delay, inverted, None


def main():
    parser = argparse.ArgumentParser(
        description="Shift a pattern through every scan chain of a placed netlist and compare "
                    "each scan output with the chain's predicted length and polarity.")
    commands = parser.add_subparsers(dest="command", required=True)
    models = commands.add_parser("models", help="write the cell models for simulation")
    models.add_argument("out")
    setup = commands.add_parser("bench", help="write the testbench, source list and prediction")
    setup.add_argument("level")
    setup.add_argument("--out", required=True)
    setup.add_argument("--models", required=True)
    setup.add_argument("--level-files", action="append", required=True, metavar="LEVEL=NETLIST,CHAINS")
    setup.add_argument("--cut", metavar="CHAIN:FLOP", help="tie low the scan input of one flop")
    result = commands.add_parser("judge", help="compare the simulation log with the prediction")
    result.add_argument("out")
    result.add_argument("--expect-fail", action="store_true",
                        help="pass only if the check fails, for a netlist with a link cut on purpose")
    args = parser.parse_args()

    if args.command == "models":
        write_models(args.out)
    elif args.command == "bench":
        bench(args)
    else:
        status = judge(args)
        if args.expect_fail:
            print("the cut link was " + ("caught" if status else "NOT caught"))
            status = 0 if status else 1
        sys.exit(status)


if __name__ == "__main__":
    main()
