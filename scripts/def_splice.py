#!/usr/bin/env python3
"""Puts the wiring of the rerouted nets from the router's scratch DEF into the base DEF.

The scratch session held every other net as a special net, so the only wired entries of its NETS
section are the rerouted nets, with their new connections. Each replaces its entry in the base DEF, and a net that
the base lacks is added at the end. Every other line of the base DEF is kept as it is.
"""

import argparse
import re
import sys


def net_entries(lines):
    """(start, end, name) of each entry of the NETS section, as line indices."""
    entries = []
    inside = False
    start = name = None
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            header = index
            continue
        if line.startswith("END NETS"):
            return header, index, entries
        if not inside:
            continue
        if line.startswith("    - "):
            start = index
            name = line.split()[1]
        if start is not None and line.rstrip().endswith(";"):
            entries.append((start, index + 1, name))
            start = None
    sys.exit("def_splice: no END NETS")


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--routed", required=True, help="DEF of the scratch session")
    parser.add_argument("--report", required=True, help="the metal stage's report, with a 'rerouted NET' line a net")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    rerouted = []
    with open(arguments.report) as handle:
        for line in handle:
            match = re.match(r"rerouted (\S+)$", line.strip())
            if match:
                rerouted.append(match.group(1))
    if not rerouted:
        sys.exit("def_splice: the report names no rerouted net")

    with open(arguments.routed) as handle:
        routed_lines = handle.readlines()
    _, _, routed_entries = net_entries(routed_lines)
    # The held nets are listed there too, with their connections alone.
    entries = {plain(name): "".join(routed_lines[start:end]) for start, end, name in routed_entries}
    missing = [name for name in rerouted if name not in entries]
    wired = [name for name, text in entries.items() if name not in rerouted and "+ ROUTED" in text]
    if missing or wired:
        sys.exit(f"def_splice: the scratch DEF's wired nets are not the rerouted ones "
                 f"(missing {missing[:5]}, others wired {wired[:5]})")
    routed = {name: entries[name] for name in rerouted}

    with open(arguments.base) as handle:
        lines = handle.readlines()
    header, end, entries = net_entries(lines)
    replaced = set()
    output = lines[:header + 1]
    position = header + 1
    for start, stop, name in entries:
        output.extend(lines[position:start])
        if plain(name) in routed:
            output.append(routed[plain(name)])
            replaced.add(plain(name))
        else:
            output.extend(lines[start:stop])
        position = stop
    output.extend(lines[position:end])
    added = [name for name in rerouted if name not in replaced]
    for name in added:
        output.append(routed[name])
    output.extend(lines[end:])
    count = len(entries) + len(added)
    output[header] = re.sub(r"NETS \d+ ;", f"NETS {count} ;", output[header])
    with open(arguments.output, "w") as handle:
        handle.writelines(output)
    print(f"def_splice: {len(replaced)} nets replaced, {len(added)} added, {count} nets")


if __name__ == "__main__":
    main()
