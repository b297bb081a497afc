#!/usr/bin/env python3
"""Design description of a level of a speed grade, with its sources taken from the patched copy."""

import argparse
import json
import sys
from pathlib import Path

from eco_design import moved


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True, help="the patched copy of the sources")
    parser.add_argument("--level", required=True)
    parser.add_argument("--period", type=float, required=True, help="core clock period, ns")
    parser.add_argument("--sdc", required=True, help="the grade's functional constraints of the level")
    parser.add_argument("-o", "--output", type=Path, required=True)
    args = parser.parse_args()

    source = args.source
    design = json.loads(Path(f"{source}/designs/{args.level}.json").read_text())
    top = json.loads(Path(f"{source}/designs/bfe_top.json").read_text())

    design["files"] = [moved(path, source) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [moved(path, source) for path in bench["files"]]
    bench["data"] = [moved(path, source) for path in bench.get("data", [])]
    # A partition is tested where it stands, by the top's bench, with every run of the release.
    bench["plusargs"] = top["bench"]["plusargs"]
    if design.get("model"):
        design["model"] = moved(design["model"], source)

    clocks = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
    if len(clocks) != 1:
        sys.exit(f"grade_design: {args.level} has no single core_clk")
    clocks[0]["period_ns"] = args.period
    clocks[0]["target_ns"] = args.period
    design["flow"]["sdc"] = [args.sdc]

    for path in design["files"] + bench["files"] + bench["data"] + design["flow"]["sdc"]:
        if not Path(path).is_file():
            sys.exit(f"grade_design: {path} does not exist")
    args.output.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
