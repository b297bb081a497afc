#!/usr/bin/env python3
"""Worst setup path of each path class, from the path lists that the timing sessions write."""

import argparse
import csv
import re
import sys
from pathlib import Path

# The first class whose rule matches a path takes it. A rule is a pair of patterns on the
# startpoint and the endpoint, either of which may be None for any.
SCAN = [("scan hop", r"(^|/)scan_(in|out)|scan_lockup", None), ("scan hop", None, r"(^|/)scan_(in|out)|/SI$")]
CLASSES = {
    "bfe_slice": SCAN + [
        ("SRAM read", r"^u_(neighbor_ram|mask_low|mask_high)\.u_macro/", None),
        ("find-first-set", None, r"^u_loop\.position"),
        ("mask fanout", r"^u_loop\.", r"^u_loop\.remaining|^u_output\."),
        ("bus segment", r"^(disp|lane|done|drain|credit)_in", None),
        ("bus segment", None, r"^(disp|lane|done|drain|credit)_out"),
        ("port path", r"^[a-z_]+(\[\d+\])?$", None),
        ("port path", None, r"^[a-z_]+(\[\d+\])?$"),
        ("queue and loop", r"^u_(queue|loop)\.", None),
    ],
    "bfe_copy": SCAN + [
        ("SRAM read", r"^u_label_ram\.u_macro/", None),
        ("arbiter", r"^u_arbiter\.", None),
        ("arbiter", None, r"^u_arbiter\."),
        ("bus segment", r"^(lane|table)_in", None),
        ("bus segment", None, r"^credit_out"),
        ("port path", r"^(copy_ready|core_rst_sync)", None),
        ("port path", None, r"^copy_"),
    ],
    "bfe_top": SCAN + [
        ("port path", r"^(hdr|copy|ahb)_", None),
        ("port path", None, r"^(hdr|copy|ahb)_"),
        ("bus segment", r"^u_(slice\d|copy)/", None),
        ("bus segment", None, r"^u_(slice\d|copy)/"),
        ("front end", r"^u_frontend\.", None),
        ("configuration", r"^u_(config|ahb_slave)\.", None),
    ],
}


def classify(level, start_clock, end_clock, start, end):
    if "-" not in (start_clock, end_clock) and start_clock != end_clock:
        return "crossing"
    for name, start_rule, end_rule in CLASSES[level]:
        if start_rule and not re.search(start_rule, start):
            continue
        if end_rule and not re.search(end_rule, end):
            continue
        return name
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--path-list", nargs=2, action="append", metavar=("LEVEL", "TSV"), required=True)
    args = parser.parse_args()

    print(f"{'level':10} {'class':16} {'ends':>6} {'worst':>7}  worst path")
    for level, path in args.path_list:
        if level not in CLASSES:
            sys.exit(f"path_classes: no classes for {level}")
        rows = list(csv.DictReader(Path(path).open(), delimiter="\t"))
        if not rows:
            sys.exit(f"path_classes: {path} lists no path")
        classes = {}
        for row in rows:
            name = classify(level, row["start_clock"], row["end_clock"], row["startpoint"], row["endpoint"])
            entry = classes.setdefault(name, [0, None])
            entry[0] += 1
            if entry[1] is None or float(row["slack_ps"]) < float(entry[1]["slack_ps"]):
                entry[1] = row
        for name, (count, worst) in sorted(classes.items(), key=lambda item: float(item[1][1]["slack_ps"])):
            print(f"{level:10} {name:16} {count:6d} {float(worst['slack_ps']):7.1f}  "
                  f"{worst['startpoint']} -> {worst['endpoint']}")
        print(f"{level:10} {'(all)':16} {len(rows):6d} {min(float(row['slack_ps']) for row in rows):7.1f}  "
              f"{len(rows)} endpoints listed")


if __name__ == "__main__":
    main()
