#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

GATE = re.compile(r"^GATE (\S+) cycles (\d+) open (\d+) access (\d+)$")


def main():
    parser = argparse.ArgumentParser(description="Hold each RAM clock gate's open cycles to its RAM's access cycles in a bench run.")
    parser.add_argument("log", type=Path)
    parser.add_argument("--gates", type=int, required=True, help="the number of RAM clock gates in the design")
    parser.add_argument("--margin", type=float, default=0.05, help="open cycles allowed beyond the access cycles, as a share of them")
    args = parser.parse_args()

    text = args.log.read_text()
    failures = []
    if not re.search(r"^BENCH PASS", text, re.M) or re.search(r"^BENCH FAIL", text, re.M):
        failures.append("the bench run did not pass")
    gates = []
    for line in text.splitlines():
        if line.startswith("GATE "):
            match = GATE.match(line)
            if not match:
                failures.append(f"cannot read '{line}'")
                continue
            name = match.group(1).removeprefix("bfe_tb.dut.").removesuffix(".u_gate_activity")
            gates.append((name, *(int(value) for value in match.groups()[1:])))
    if len(gates) != args.gates:
        failures.append(f"{len(gates)} gates reported, {args.gates} expected")

    print(f"{'gate':32} {'cycles':>8} {'open':>8} {'access':>8} {'open %':>7}")
    for name, cycles, opened, access in gates:
        print(f"{name:32} {cycles:8} {opened:8} {access:8} {100 * opened / max(cycles, 1):7.1f}")
        if access == 0:
            failures.append(f"{name}: its RAM was never accessed")
        elif opened > access * (1 + args.margin):
            failures.append(f"{name}: open in {opened} cycles, {access} with an access, over {args.margin:.0%} more")
    for failure in failures:
        print(f"FAIL: {failure}")
    print("gate-activity: FAIL" if failures else "gate-activity: PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
