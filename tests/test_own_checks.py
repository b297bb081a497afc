import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests/cases"


def run(*arguments):
    return subprocess.run([sys.executable, *map(str, arguments)], capture_output=True, text=True, cwd=ROOT)


def test_targets_missed_on_bad_layouts():
    # Each case misses one target: an SLVT-heavy slice, no label RAM in the copy builder, a
    # nearly empty floorplan, a missing one, a 2:1 top with a 14 um channel, a clock report with
    # the top alone, and one with slice 2 clocked 25 ps after the top.
    result = run(ROOT / "scripts/check_targets.py",
                 "--netlist", f"bfe_top={CASES / 'targets_top.v'}",
                 "--netlist", f"bfe_slice={CASES / 'targets_slice.v'}",
                 "--netlist", f"bfe_copy={CASES / 'targets_copy.v'}",
                 "--floorplan", f"bfe_slice={CASES / 'targets_slice_floorplan.def'}",
                 "--floorplan", f"bfe_copy={CASES / 'targets_no_floorplan.def'}",
                 "--top-def", CASES / "targets_top.def",
                 "--partition-lef", CASES / "targets_partitions.lef",
                 "--flat", CASES / "targets_flat")
    assert result.returncode == 1, result.stdout + result.stderr
    expected = [
        "FAIL: cells: SLVT is 78.3% of all cells, at most 32.0%",
        "FAIL: cells: 12 SRAM macros, not 13",
        "FAIL: utilization: bfe_slice starts at 1.5%, target 56.0% within 1.0",
        "FAIL: utilization: cannot read the floorplan of bfe_copy",
        "FAIL: outline: the top is 2.00:1",
        "FAIL: outline: the channel between u_slice3 and u_copy is 14.000 um, at most 10.0",
        "lists 1 instances, not the top and its 5 partitions",
        "FAIL: clocks: u_slice2 registers arrive +25.0 ps from the top's at FF, at most 10",
    ]
    for line in expected:
        assert line in result.stdout, result.stdout
    assert "targets: FAIL (8 failures)" in result.stdout, result.stdout
    assert "die area" not in result.stdout, result.stdout


def test_compact_part_targets():
    # The same cases against the compact part's outline targets, where the 420 x 210 um top also
    # exceeds the die area.
    result = run(ROOT / "scripts/check_targets.py", "--part", "compact",
                 "--floorplan", f"bfe_slice={CASES / 'targets_slice_floorplan.def'}",
                 "--top-def", CASES / "targets_top.def",
                 "--partition-lef", CASES / "targets_partitions.lef",
                 "--flat", CASES / "targets_flat")
    assert result.returncode == 1, result.stdout + result.stderr
    expected = [
        "FAIL: utilization: bfe_slice starts at 1.5%, target 66.0% within 1.0",
        "FAIL: outline: the top is 2.00:1, wanted about 3:1 (2.6 to 3.4)",
        "FAIL: outline: the top's die area is 88200.0 um2, at most 58500",
    ]
    for line in expected:
        assert line in result.stdout, result.stdout


def test_flat_session_without_verdict_fails(tmp_path):
    # A session that crashed leaves an exit status and no problems.txt. That is a failure, and
    # never the failure that a bad-input run expects.
    (tmp_path / "func_ss").mkdir()
    (tmp_path / "func_ss.status").write_text("1\n")
    result = run(ROOT / "scripts/flat_timing_tables.py", tmp_path, "func_ss")
    assert result.returncode == 1, result.stdout
    assert "ended with status 1 before its verdict" in result.stdout, result.stdout
    result = run(ROOT / "scripts/flat_timing_tables.py", tmp_path, "func_ss", "--expect-fail", "setup: WNS -")
    assert result.returncode == 1, result.stdout


def test_flat_session_that_never_ran_fails(tmp_path):
    result = run(ROOT / "scripts/flat_timing_tables.py", tmp_path, "func_ss", "func_ff")
    assert result.returncode == 1, result.stdout
    assert "func_ff: the session did not run" in result.stdout, result.stdout


def write_flat_session(folder, run, mode, kinds):
    session = folder / run
    session.mkdir()
    (folder / f"{run}.status").write_text("0\n")
    (session / "problems.txt").write_text("")
    (session / "summary.tsv").write_text("mode\tcorner\tsetup_wns_ps\tsetup_tns_ps\thold_wns_ps\thold_tns_ps\n"
                                         f"{mode}\tSS\t52.3\t0.0\t29.4\t0.0\n")
    (session / "segments.tsv").write_text("segment\tbits\ttimed_setup\ttimed_hold\tsetup_ps\thold_ps\n")
    rows = ["kind\tsetup_ps\tsetup_from\tsetup_to\thold_ps\thold_from\thold_to"]
    for kind, hold in kinds:
        hold_path = "\thdr_data[0]\tu_frontend/D" if hold != "untimed" else "\t\t"
        rows.append(f"{kind}\t60.0\ta/Q\tb/D\t{hold}{hold_path}")
    (session / "kinds.tsv").write_text("\n".join(rows) + "\n")


def test_flat_kind_without_path_fails_in_func_mode(tmp_path):
    # The same untimed port hold fails the functional session and passes the shift session.
    kinds = [("partition_internal", "35.0"), ("top_internal", "29.4"), ("partition_to_partition", "55.4"),
             ("port", "untimed")]
    write_flat_session(tmp_path, "func_ss", "func", kinds)
    write_flat_session(tmp_path, "shift_ss", "shift", kinds)
    result = run(ROOT / "scripts/flat_timing_tables.py", tmp_path, "func_ss", "shift_ss")
    assert result.returncode == 1, result.stdout
    assert "FAIL: kinds: no hold path of kind port in func_ss" in result.stdout, result.stdout
    failures = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
    assert not any("shift_ss" in line for line in failures), result.stdout
    result = run(ROOT / "scripts/flat_timing_tables.py", tmp_path, "shift_ss")
    assert result.returncode == 0, result.stdout
    assert "flat timing: PASS" in result.stdout, result.stdout


def test_flat_session_without_kinds_fails(tmp_path):
    write_flat_session(tmp_path, "func_ss", "func", [])
    (tmp_path / "func_ss" / "kinds.tsv").unlink()
    result = run(ROOT / "scripts/flat_timing_tables.py", tmp_path, "func_ss")
    assert result.returncode == 1, result.stdout
    assert "FAIL: func_ss: no kinds.tsv" in result.stdout, result.stdout


def test_xcheck_needs_the_bench_verdict(tmp_path):
    # A run that stopped before the bench printed anything fails, also where a failure is expected.
    log = tmp_path / "xcheck.log"
    log.write_text("error: no module named bfe_top\n")
    (tmp_path / "xcheck.log.status").write_text("1\n")
    result = run(ROOT / "scripts/xcheck/xcheck.py", "judge", log)
    assert result.returncode == 1, result.stdout
    assert "before the bench's verdict" in result.stdout, result.stdout
    result = run(ROOT / "scripts/xcheck/xcheck.py", "judge", "--expect-fail", log)
    assert result.returncode == 1, result.stdout


def test_xcheck_unknown_output_fails(tmp_path):
    log = tmp_path / "xcheck.log"
    log.write_text("XCHECK FAIL at 48.895 ns, core cycle 55: hdr_ready is unknown (x)\n"
                   "XCHECK FAIL: stopped after 10 unknown outputs\n")
    (tmp_path / "xcheck.log.status").write_text("1\n")
    result = run(ROOT / "scripts/xcheck/xcheck.py", "judge", log)
    assert result.returncode == 1, result.stdout
    result = run(ROOT / "scripts/xcheck/xcheck.py", "judge", "--expect-fail", log)
    assert result.returncode == 0, result.stdout
