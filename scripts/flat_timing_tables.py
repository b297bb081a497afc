#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

SIDES = ("setup", "hold")
KINDS = ("partition_internal", "top_internal", "partition_to_partition", "port")


def read_tsv(path):
    with open(path) as table:
        return list(csv.DictReader(table, delimiter="\t"))


def number(text):
    return None if text in ("", "untimed") else float(text)


def worst(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def shown(value):
    return "untimed" if value is None else f"{value:.1f}"


# SESSIONS
# A session passes when its exit status is 0 and it wrote an empty problems.txt. Any other
# outcome, a crash included, is a failure.
def read_session(folder, run):
    session = folder / run
    failures = []
    status_file = folder / f"{run}.status"
    if not status_file.exists():
        return None, [f"{run}: the session did not run ({status_file} is missing)"]
    status = status_file.read_text().strip()
    problems_file = session / "problems.txt"
    if not problems_file.exists():
        return None, [f"{run}: the session ended with status {status} before its verdict (see {run}.log)"]
    failures += [f"{run}: {line}" for line in problems_file.read_text().splitlines() if line.strip()]
    if status != "0" and not failures:
        failures.append(f"{run}: the session ended with status {status} (see {run}.log)")
    summary_file = session / "summary.tsv"
    segments_file = session / "segments.tsv"
    if not summary_file.exists() or not segments_file.exists():
        return None, failures or [f"{run}: no summary.tsv or segments.tsv"]
    kinds_file = session / "kinds.tsv"
    kinds = {}
    if kinds_file.exists():
        kinds = {row["kind"]: row for row in read_tsv(kinds_file)}
    elif not failures:
        failures.append(f"{run}: no kinds.tsv")
    return {"summary": read_tsv(summary_file)[0], "segments": read_tsv(segments_file), "kinds": kinds,
            "folder": session}, failures


# BUS SEGMENT TABLES
# One table per segment, one row per bit, with the slack of every run side by side.
def write_segment_tables(folder, sessions):
    names = []
    for session in sessions.values():
        for row in session["segments"]:
            if row["segment"] not in names:
                names.append(row["segment"])
    overview = []
    for name in names:
        bits = {}
        columns = []
        for run, session in sessions.items():
            path = session["folder"] / "segments" / f"{name}.tsv"
            if not path.exists():
                continue
            for side in SIDES:
                columns.append(f"{side}_{run}_ps")
            for row in read_tsv(path):
                entry = bits.setdefault(row["bit"], {"bit": row["bit"]})
                for side in SIDES:
                    entry[f"{side}_{run}_ps"] = row[f"{side}_ps"]
                    if run == next(iter(sessions)):
                        entry[f"{side}_from"] = row[f"{side}_from"]
                        entry[f"{side}_to"] = row[f"{side}_to"]
        fields = ["bit"] + columns + ["setup_from", "setup_to", "hold_from", "hold_to"]
        with open(folder / f"{name}.tsv", "w", newline="") as table:
            writer = csv.DictWriter(table, fields, delimiter="\t", restval="", extrasaction="ignore")
            writer.writeheader()
            for entry in sorted(bits.values(), key=lambda entry: natural_key(entry["bit"])):
                writer.writerow(entry)
        figures = {"segment": name, "bits": len(bits)}
        for column in columns:
            figures[column] = worst(number(entry.get(column, "")) for entry in bits.values())
        figures["timed"] = sum(any(number(entry.get(column, "")) is not None for column in columns)
                               for entry in bits.values())
        overview.append((figures, columns))
    return overview


# PATH KINDS
# One row per kind with the slack of every run, and the worst path of each kind and side over
# the runs. A functional run must time every kind both ways.
def write_kinds(folder, sessions):
    fields = ["kind"] + [f"{side}_{run}_{column}" for run in sessions for side in SIDES
                         for column in ("ps", "from", "to")]
    failures = []
    worst_paths = []
    with open(folder / "kinds.tsv", "w", newline="") as table:
        writer = csv.DictWriter(table, fields, delimiter="\t")
        writer.writeheader()
        for kind in KINDS:
            entry = {"kind": kind}
            for side in SIDES:
                found = []
                for run, session in sessions.items():
                    row = session["kinds"].get(kind, {})
                    value = number(row.get(f"{side}_ps", ""))
                    entry[f"{side}_{run}_ps"] = shown(value)
                    entry[f"{side}_{run}_from"] = row.get(f"{side}_from", "")
                    entry[f"{side}_{run}_to"] = row.get(f"{side}_to", "")
                    if value is None and session["summary"]["mode"] == "func":
                        failures.append(f"kinds: no {side} path of kind {kind} in {run}")
                    if value is not None:
                        found.append((value, run, row[f"{side}_from"], row[f"{side}_to"]))
                if found:
                    worst_paths.append((kind, side) + min(found))
            writer.writerow(entry)
    return worst_paths, failures


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def main():
    parser = argparse.ArgumentParser(description="Join the flat timing sessions into tables and judge them.")
    parser.add_argument("folder", type=Path)
    parser.add_argument("runs", nargs="+", help="session names, such as func_ss")
    parser.add_argument("--expect-fail", metavar="PATTERN",
                        help="pass only if the sessions fail with a message that matches PATTERN")
    arguments = parser.parse_args()

    failures = []
    sessions = {}
    for run in arguments.runs:
        session, found = read_session(arguments.folder, run)
        failures += found
        if session:
            sessions[run] = session

    # WHOLE DESIGN
    for old in arguments.folder.glob("*.tsv"):
        old.unlink()
    if sessions:
        rows = [session["summary"] for session in sessions.values()]
        with open(arguments.folder / "summary.tsv", "w", newline="") as table:
            writer = csv.DictWriter(table, list(rows[0]), delimiter="\t")
            writer.writeheader()
            writer.writerows(rows)
        print(f"{'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>10} {'hold TNS':>10}")
        for row in rows:
            print(f"{row['mode']:6} {row['corner']:6} {float(row['setup_wns_ps']):10.1f} "
                  f"{float(row['setup_tns_ps']):10.1f} {float(row['hold_wns_ps']):10.1f} "
                  f"{float(row['hold_tns_ps']):10.1f}")

        # SEGMENTS
        overview = write_segment_tables(arguments.folder, sessions)
        columns = [f"{side}_{run}_ps" for run in sessions for side in SIDES]
        with open(arguments.folder / "segments.tsv", "w", newline="") as table:
            writer = csv.writer(table, delimiter="\t")
            writer.writerow(["segment", "bits", "timed"] + columns)
            for figures, _ in overview:
                writer.writerow([figures["segment"], figures["bits"], figures["timed"]]
                                + [shown(figures.get(column)) for column in columns])
        print()
        print(f"{'segment':24} {'bits':>5} {'timed':>5} " + " ".join(f"{column[:-3]:>14}" for column in columns))
        for figures, _ in overview:
            print(f"{figures['segment']:24} {figures['bits']:5} {figures['timed']:5} "
                  + " ".join(f"{shown(figures.get(column)):>14}" for column in columns))
            if figures["timed"] == 0 and len(sessions) == len(arguments.runs):
                failures.append(f"segments: no path crosses {figures['segment']} in any run")
        print("slack in ps, worst bit of each segment; per-bit tables in", arguments.folder)

        # KINDS
        worst_paths, found = write_kinds(arguments.folder, sessions)
        failures += found
        columns = [(run, side) for run in sessions for side in SIDES]
        print()
        print(f"{'kind':24} " + " ".join(f"{side + '_' + run:>14}" for run, side in columns))
        for kind in KINDS:
            print(f"{kind:24} " + " ".join(
                f"{shown(number(sessions[run]['kinds'].get(kind, {}).get(f'{side}_ps', ''))):>14}"
                for run, side in columns))
        print("slack in ps, worst path of each kind; the worst of each over the runs:")
        for kind, side, value, run, start, end in worst_paths:
            print(f"  {kind} {side} {value:.1f} ({run}): {start} to {end}")

    print()
    for failure in failures:
        print(f"FAIL: {failure}")
    if arguments.expect_fail:
        matched = [failure for failure in failures if re.search(arguments.expect_fail, failure)]
        if matched:
            print(f"flat timing: failed as expected ({matched[0]})")
            return 0
        print(f"flat timing: expected a failure matching '{arguments.expect_fail}', found none")
        return 1
    print(f"flat timing: {'FAIL' if failures else 'PASS'} ({len(failures)} failures)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
