#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
BENCH = ROOT / "scripts/xcheck/bfe_xcheck_tb.sv"
MACRO_MODELS = ("fakeram_256x64", "fakeram_256x128", "fakeram7_256x32", "fakeram7_256x256")
CLOCK_GATE_MODEL = "ICGx1_ASAP7_75t_R"


# SOURCES
# The RTL run takes the top's file list from its design file, with the macro and clock gate
# models of the testbench. A netlist run takes the cell models in place of the clock gate model,
# and keeps the package, which the bench imports.
def prepare(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    design = json.loads((ROOT / "designs/bfe_top.json").read_text())
    replaced = {}
    for item in arguments.replace:
        original, copy = item.split("=", 1)
        replaced[original] = Path(copy).resolve()
    unused = set(replaced) - set(design["files"])
    if unused:
        sys.exit(f"xcheck: {', '.join(sorted(unused))} is no source of the design")

    files = [ROOT / "tb/models" / f"{macro}.v" for macro in MACRO_MODELS]
    if arguments.netlist:
        files = [Path(arguments.models).resolve()] + files
        files.append(ROOT / "rtl/bfe_pkg.sv")
        files += [Path(netlist).resolve() for netlist in arguments.netlist]
    else:
        files.append(ROOT / "tb/models" / f"{CLOCK_GATE_MODEL}.v")
        files += [replaced.get(name, ROOT / name) for name in design["files"]]
    files.append(BENCH)
    missing = [str(path) for path in files if not path.exists()]
    if missing:
        sys.exit(f"xcheck: missing {', '.join(missing)}")
    (out / "sources.f").write_text("".join(f"{path}\n" for path in files))


# VERDICT
# Only the bench's own lines are read. A run passes with exit status 0, an XCHECK PASS line and
# no XCHECK FAIL line. A run that must fail passes only when the bench itself reports the
# unknown output, so that a compile error or a crash is never taken for the expected failure.
def judge_log(log, expect_fail):
    status_file = Path(f"{log}.status")
    if not log.exists() or not status_file.exists():
        print(f"{log}: FAIL, no log or exit status")
        return False
    status = status_file.read_text().strip()
    lines = log.read_text(errors="replace").splitlines()
    failures = [line for line in lines if line.startswith("XCHECK FAIL")]
    verdicts = [line for line in lines if line.startswith(("XCHECK PASS", "XCHECK NOTE"))]
    for line in failures[:12] + verdicts:
        print(f"  {line}")
    if expect_fail:
        if any("is unknown" in line for line in failures):
            print(f"{log}: failed as expected, with status {status}")
            return True
        print(f"{log}: FAIL, expected the bench to report an unknown output (status {status})")
        return False
    if status == "0" and any(line.startswith("XCHECK PASS") for line in lines) and not failures:
        print(f"{log}: PASS")
        return True
    if failures:
        print(f"{log}: FAIL (status {status})")
    else:
        print(f"{log}: FAIL, the run ended with status {status} before the bench's verdict")
    return False


def judge(arguments):
    results = [judge_log(Path(log), arguments.expect_fail) for log in arguments.logs]
    return 0 if all(results) else 1


def main():
    parser = argparse.ArgumentParser(description="Four-state reset check of the top: sources and verdict.")
    commands = parser.add_subparsers(dest="command", required=True)
    sources = commands.add_parser("prepare", help="write sources.f for a run")
    sources.add_argument("--out", required=True)
    sources.add_argument("--netlist", action="append", default=[],
                         help="gate netlist, partitions first; the RTL is taken when none is given")
    sources.add_argument("--models", help="cell models for a netlist run")
    sources.add_argument("--replace", action="append", default=[], metavar="RTL=COPY",
                         help="simulate COPY in place of the design's file RTL")
    verdict = commands.add_parser("judge", help="judge a run's log")
    verdict.add_argument("logs", nargs="+")
    verdict.add_argument("--expect-fail", action="store_true")
    arguments = parser.parse_args()
    if arguments.command == "prepare":
        if arguments.netlist and not arguments.models:
            parser.error("a netlist run needs --models")
        prepare(arguments)
        return 0
    return judge(arguments)


if __name__ == "__main__":
    sys.exit(main())
