import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def test_bad_slice_floorplan_fails():
    # tests/cases/bad_slice_floorplan.def breaks one target of each kind on purpose, and
    # bad_slice_chains.tsv leaves out of the chains one flop that may stay out and two that may not.
    result = subprocess.run(
        [sys.executable, str(ROOT / "scripts/check_floorplan.py"), "bfe_slice",
         str(ROOT / "tests/cases/bad_slice_floorplan.def"), "--floorplan",
         "--chains", str(ROOT / "tests/cases/bad_slice_chains.tsv")],
        capture_output=True, text=True, cwd=ROOT)
    assert result.returncode == 1, result.stdout + result.stderr
    expected = [
        "FAIL: utilization: starting utilization",
        "FAIL: macros: u_mask_high/u_macro has orientation S",
        "FAIL: macros: the mask halves do not face each other",
        "FAIL: keep-outs: a row at y 62.10 um runs into the halo of a macro",
        "FAIL: keep-outs: an M6 strap at y 5.55 um enters a pin band",
        "FAIL: pins: lane_out[0] is on the west edge, not the east edge",
        "FAIL: pins: lane_in[0] is on M4 inside the macro band",
        "FAIL: pins: disp_in[0] and disp_out[0] are not at the same height and layer",
        "FAIL: chains: flop disp_station_0 is not a scan flop",
        "FAIL: chains: flop u_reset.chain\\[0\\] is not a scan flop",
        "FAIL: chains: flop u_sync.stage\\[1\\] is left out for 'synchronizer first stage' but is a DFFASRHQNx1",
        "FAIL: chains: flop held_credit is left out of the chains for a reason not accepted: short path",
        "FAIL: chains: scan flop lane_station_0 has an open SE or SI",
        "FAIL: layers: a supply pin is on M7, not M6",
    ]
    for line in expected:
        assert line in result.stdout, result.stdout
    assert "u_sync.stage\\[0\\]" not in result.stdout, result.stdout
    assert "1 left out of the chains by the stitch" in result.stdout, result.stdout


def test_missing_chain_report_fails():
    result = subprocess.run(
        [sys.executable, str(ROOT / "scripts/check_floorplan.py"), "bfe_slice",
         str(ROOT / "tests/cases/bad_slice_floorplan.def"), "--chains", str(ROOT / "tests/cases/no_such_chains.tsv")],
        capture_output=True, text=True, cwd=ROOT)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL: chains: no chain report at" in result.stdout, result.stdout
