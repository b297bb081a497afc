import csv
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests/cases"
SCRIPT = ROOT / "scripts/hold_cells.py"


def run(*arguments):
    return subprocess.run([sys.executable, SCRIPT, *map(str, arguments)], capture_output=True, text=True, cwd=ROOT)


def read_table(path):
    with open(path) as table:
        return {row["level"]: row for row in csv.DictReader(table, delimiter="\t")}


def test_slice_classes(tmp_path):
    # Hold cells 1 to 3 sit behind disp_in and hold11 behind scan_in, before or after the port
    # buffers. Hold cells 6 and 7 reach two SI pins and one D pin, and hold9 one SI pin and one
    # gate pin, so both trees are mixed and go to scan input.
    out = tmp_path / "hold_cells.tsv"
    result = run("--netlist", f"bfe_slice={CASES / 'hold_slice.v'}", "--limit", 60, "--out", out)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "hold-cells: PASS" in result.stdout
    row = read_table(out)["bfe_slice"]
    assert row["placed cells"] == "21"
    assert row["hold cells"] == "11"
    assert row["share %"] == "52.4"
    assert row["port input"] == "4"
    assert row["scan input"] == "4"
    assert row["RAM input"] == "1"
    assert row["block input"] == "0"
    assert row["port output"] == "1"
    assert row["internal functional"] == "1"
    assert row["hold trees"] == "9"
    assert row["mixed trees"] == "2"


def test_top_block_input(tmp_path):
    out = tmp_path / "hold_cells.tsv"
    result = run("--netlist", f"bfe_top={CASES / 'hold_top.v'}", "--modules", CASES / "hold_slice.v",
                 "--limit", 50, "--out", out)
    assert result.returncode == 0, result.stdout + result.stderr
    row = read_table(out)["bfe_top"]
    assert (row["placed cells"], row["hold cells"]) == ("6", "2")
    assert (row["block input"], row["internal functional"], row["port input"]) == ("1", "1", "0")


def test_over_the_limit_still_writes_the_table(tmp_path):
    out = tmp_path / "hold_cells.tsv"
    result = run("--netlist", f"bfe_slice={CASES / 'hold_slice.v'}",
                 "--netlist", f"bfe_top={CASES / 'hold_top.v'}", "--out", out)
    assert result.returncode == 1, result.stdout
    assert "FAIL: bfe_slice: 52.4% of placed cells are hold cells, over the limit of 5%" in result.stdout
    assert "FAIL: bfe_top: 33.3% of placed cells are hold cells, over the limit of 5%" in result.stdout
    assert "hold-cells: FAIL (2 failures, at bfe_slice bfe_top)" in result.stdout
    assert set(read_table(out)) == {"bfe_slice", "bfe_top"}


def test_partition_without_a_module():
    result = run("--netlist", f"bfe_top={CASES / 'hold_top.v'}", "--limit", 100)
    assert result.returncode == 1, result.stdout
    assert "FAIL: bfe_top: cannot find module bfe_slice (1 instances)" in result.stdout


def test_undriven_input_and_no_load():
    result = run("--netlist", f"bfe_copy={CASES / 'hold_unresolved.v'}", "--limit", 100)
    assert result.returncode == 1, result.stdout
    assert "FAIL: bfe_copy: hold cell hold1 has an undriven input (pin A, net floating)" in result.stdout
    assert "FAIL: bfe_copy: hold cell hold2 drives nothing (net n2)" in result.stdout


def test_no_cells():
    result = run("--netlist", f"bfe_copy={CASES / 'hold_empty.v'}", "--limit", 100)
    assert result.returncode == 1, result.stdout
    assert "has no placed standard cells" in result.stdout


def test_missing_file_and_module(tmp_path):
    result = run("--netlist", f"bfe_copy={tmp_path / 'bfe_copy.v'}",
                 "--netlist", f"bfe_slice={CASES / 'hold_top.v'}", "--limit", 100)
    assert result.returncode == 1, result.stdout
    assert f"FAIL: bfe_copy: no netlist at {tmp_path / 'bfe_copy.v'}" in result.stdout
    assert "hold_top.v has no module bfe_slice" in result.stdout


def test_behavioral_text_is_not_parsed():
    result = run("--netlist", f"bfe_copy={CASES / 'hold_behavioral.v'}", "--limit", 100)
    assert result.returncode == 1, result.stdout
    assert "'reg' in bfe_copy has no place in a gate netlist" in result.stdout
