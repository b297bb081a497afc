#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

HOLD_CELL = re.compile(r"^\s*\w+\s+(hold\d+)\s*\(", re.M)


# INSTANCES
def chain_flop(chains, place):
    chain, position = (int(word) for word in place.split(":"))
    with open(chains) as table:
        flops = [row for row in csv.DictReader(table, delimiter="\t")
                 if row["kind"] == "flop" and int(row["chain"]) == chain]
    flops.sort(key=lambda row: int(row["position"]))
    if not 0 < position <= len(flops):
        sys.exit(f"{chains}: chain {chain} has no flop {position}")
    return flops[position - 1]["name"]


def statement(text, instance):
    for name in (f"\\{instance} ", f" {instance} "):
        start = text.find(name)
        if start >= 0:
            return start, text.index(";", start)
    sys.exit(f"no instance {instance}")


def main():
    parser = argparse.ArgumentParser(description="Connect one pin of one instance of a gate netlist to another net.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("pin")
    parser.add_argument("net", help="a constant such as 1'b0, or a new net name, which nothing drives")
    chosen = parser.add_mutually_exclusive_group(required=True)
    chosen.add_argument("--instance")
    chosen.add_argument("--chain-flop", nargs=2, metavar=("CHAINS", "CHAIN:FLOP"),
                        help="the flop at a place in a chain of the layout's chain report")
    chosen.add_argument("--first-hold-cell", action="store_true")
    arguments = parser.parse_args()

    text = arguments.netlist.read_text()
    if arguments.chain_flop:
        instance = chain_flop(*arguments.chain_flop)
    elif arguments.first_hold_cell:
        found = HOLD_CELL.search(text)
        if not found:
            sys.exit(f"{arguments.netlist}: no hold cell")
        instance = found.group(1)
    else:
        instance = arguments.instance

    start, end = statement(text, instance)
    edited, count = re.subn(rf"\.{re.escape(arguments.pin)}\([^()]*\)", f".{arguments.pin}({arguments.net})",
                            text[start:end])
    if count != 1:
        sys.exit(f"{instance} has {count} pins {arguments.pin}")
    arguments.netlist.write_text(text[:start] + edited + text[end:])
    print(f"{arguments.netlist}: {instance} {arguments.pin} now on {arguments.net}")


if __name__ == "__main__":
    main()
