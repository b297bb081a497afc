#!/usr/bin/env python3
import argparse
import csv
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Leave one flop out of a layout's chain report.")
    parser.add_argument("chains", type=Path)
    parser.add_argument("place", metavar="CHAIN:FLOP")
    arguments = parser.parse_args()

    chain, position = (int(word) for word in arguments.place.split(":"))
    with open(arguments.chains, newline="") as table:
        reader = csv.DictReader(table, delimiter="\t")
        fields = reader.fieldnames
        rows = list(reader)
    flops = sorted((row for row in rows if row["kind"] == "flop" and int(row["chain"]) == chain),
                   key=lambda row: int(row["position"]))
    if not 0 < position <= len(flops):
        sys.exit(f"{arguments.chains}: chain {chain} has no flop {position}")
    dropped = flops[position - 1]
    rows.remove(dropped)

    with open(arguments.chains, "w", newline="") as table:
        writer = csv.DictWriter(table, fields, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    print(f"{arguments.chains}: {dropped['name']} left out of chain {chain}")


if __name__ == "__main__":
    main()
