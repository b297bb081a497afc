import importlib.util
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SPEC = importlib.util.spec_from_file_location("bus_plan", ROOT / "scripts/bus_plan.py")
bus_plan = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(bus_plan)


def write_def(path, slices):
    lines = ["VERSION 5.8 ;", "UNITS DISTANCE MICRONS 1000 ;", f"COMPONENTS {len(slices) + 1} ;",
             "    - u_copy bfe_copy + FIXED ( 381024 3840 ) N ;"]
    for name, master, y, orientation in slices:
        lines.append(f"    - {name} {master}")
        lines.append(f"      + FIXED ( {25056 + 88992 * int(name[-1])} {y} ) {orientation} ;")
    lines += ["END COMPONENTS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")
    return path


def four(changed=None):
    slices = [(f"u_slice{index}", "bfe_slice", 3840, "N") for index in range(4)]
    if changed:
        slices[2] = changed
    return slices


def test_identical_slices_pass(tmp_path):
    placements, rows = bus_plan.check_slices(write_def(tmp_path / "top.def", four()), 1000)
    assert {placement["orientation"] for placement in placements.values()} == {"N"}
    assert rows[1] == ["u_slice1", "bfe_slice", "FIXED", "114.048", "3.840", "N"]


@pytest.mark.parametrize("changed, message", [
    (("u_slice2", "bfe_slice", 3840, "FN"), "orientation u_slice0 N, u_slice1 N, u_slice2 FN"),
    (("u_slice2", "bfe_slice", 4110, "N"), "row at y um u_slice0 3.840, u_slice1 3.840, u_slice2 4.110"),
    (("u_slice2", "bfe_slice_b", 3840, "N"), "master u_slice0 bfe_slice, u_slice1 bfe_slice, u_slice2 bfe_slice_b"),
])
def test_slice_that_differs_fails(tmp_path, changed, message):
    with pytest.raises(bus_plan.PlanError, match="are not one layout") as error:
        bus_plan.check_slices(write_def(tmp_path / "top.def", four(changed)), 1000)
    assert message in str(error.value)


def test_missing_slice_fails(tmp_path):
    with pytest.raises(bus_plan.PlanError, match="u_slice3 not in the COMPONENTS"):
        bus_plan.check_slices(write_def(tmp_path / "top.def", four()[:3]), 1000)
