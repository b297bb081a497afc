import json
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts/idle_power.py"
sys.path.insert(0, str(ROOT / "scripts"))
import idle_power  # noqa: E402

CELLS_LIB = """library (cells) {
  cell (BUFx2) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "A"; }
  }
  cell (INVx1) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "!A"; }
  }
  cell (DFFx1) {
    ff (IQ, IQN) { clocked_on : "CLK"; next_state : "D"; }
    pin (CLK) { direction : input; }
    pin (D) { direction : input; }
    pin (QN) { direction : output; function : "IQN"; }
  }
}
"""
RAM_LIB = """library (ram) {
  cell (ram) {
    pin (clk) { direction : input; }
    bus (rd_out) { direction : output; }
  }
}
"""
PART_LIB = """library (part) {
  cell ("part") {
    pin (clk) { direction : input; }
    pin (q) { direction : output; }
  }
}
"""
RUN = "SCRIPT FINISHED\n"


def run(*arguments):
    return subprocess.run([sys.executable, SCRIPT, *map(str, arguments)], capture_output=True, text=True, cwd=ROOT)


# FIXTURES
# A top with one buffer of its own and one partition instance, and a partition with a RAM
# (stated at 2 mW), a clock buffer, a register, an inverter and a filler.
def signoff_folder(base, name, libraries, components, nets, clocks, sequential):
    folder = base / name
    (folder / "power").mkdir(parents=True)
    (folder / "layout").mkdir()
    paths = []
    for index, (kind, text) in enumerate(libraries):
        path = folder / "power" / f"macro{index}.lib" if kind == "macro" else base / f"{name}_cells.lib"
        path.write_text(text)
        paths.append(f'"{path}"')
    (folder / "power" / "power.tcl").write_text(
        f"set ::so::libs [list {' '.join(paths)}]\n"
        f'set ::so::odb "{folder}/layout/final.odb"\nset ::so::spef "{folder}/TT.spef"\n')
    (folder / "power" / "ports.sdc").write_text("")
    (folder / "layout" / "final.odb").write_text("")
    (folder / "TT.spef").write_text("")
    lines = [f"COMPONENTS {len(components)} ;"] + [f"  - {inst} {master} + PLACED ( 0 0 ) N ;" for inst, master in components]
    lines += ["END COMPONENTS", f"NETS {len(nets)} ;"] + [f"  - {net} {pins} ;" for net, pins in nets]
    lines.append("END NETS")
    (folder / "layout" / "final.def").write_text("\n".join(lines) + "\n")
    groups = [f"GROUP clock {inst}" for inst in clocks] + [f"GROUP sequential {inst}" for inst in sequential]
    (folder / "power" / "clocks.log").write_text("\n".join(groups) + "\n" + RUN)
    (folder / "report.json").write_text(json.dumps({"name": name, "figures": {"power_mw": 5.0}}))
    return folder


def session_folder(base, instance, folder, scope, vcd, rows, annotated=100, pins=50, unannotated=(),
                   drivers=(), status="0", total_w=None):
    out = base / "idle" / instance
    out.mkdir(parents=True)
    (out / "session.json").write_text(json.dumps({
        "instance": instance, "level": json.loads((folder / "report.json").read_text())["name"],
        "signoff": str(folder), "scope": scope, "vcd": str(vcd)}))
    total = sum(row[5] for row in rows) if total_w is None else total_w
    (out / "power.log").write_text(
        f"Annotated {annotated} pin activities.\n"
        f"Total                1.0e-03 1.0e-04 1.0e-05 {total:.9e} 100.0%\n"
        f"PINS {pins}\n{idle_power.FINISHED}\n")
    (out / "power.status").write_text(status + "\n")
    table = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    table += ["\t".join(str(value) for value in row) for row in rows]
    (out / "instances.tsv").write_text("\n".join(table) + "\n")
    (out / "unannotated.txt").write_text("".join(f"{pin}\tpropagated\n" for pin in unannotated))
    (out / "no_parasitics.txt").write_text("".join(f"{name}\t{loads}\n" for name, loads in drivers))
    return out


VCD = """$timescale 1 ps $end
$scope module idle_tb $end
$scope module dut $end
$var wire 1 ! clk $end
$var wire 4 " data [3:0] $end
$var wire 1 # still $end
$upscope $end
$upscope $end
$enddefinitions $end
#100
$dumpvars
0!
bx01x "
x#
$end
#200
1!
#300
0!
"""


@pytest.fixture
def design(tmp_path):
    config = tmp_path / "config"
    config.mkdir()
    (config / "part.toml").write_text("[power]\nmacro_mw = { ram = 2.0 }\n")
    (config / "top.toml").write_text('name = "top"\n')
    part = signoff_folder(tmp_path / "signoff", "part", [("cells", CELLS_LIB), ("macro", RAM_LIB)],
                          [("u_ram", "ram"), ("clkbuf1", "BUFx2"), ("reg1", "DFFx1"), ("inv1", "INVx1"),
                           ("FILLER_1", "FILLER_ASAP7_75t_R")],
                          [("clk", "( PIN clk ) ( clkbuf1 A ) + USE CLOCK"), ("clk_leaf", "( clkbuf1 Y ) ( u_ram clk ) ( reg1 CLK ) + USE CLOCK"),
                           ("q", "( reg1 QN ) ( inv1 A )")],
                          ["clkbuf1"], ["reg1"])
    top = signoff_folder(tmp_path / "signoff", "top", [("cells", CELLS_LIB), ("macro", PART_LIB)],
                         [("u_part", "part"), ("clkbuf0", "BUFx2")],
                         [("clk", "( PIN clk ) ( clkbuf0 A )"), ("clk_part", "( clkbuf0 Y ) ( u_part clk )")],
                         ["clkbuf0"], [])
    bench = tmp_path / "bench"
    bench.mkdir()
    vcd = bench / "idle.vcd"
    vcd.write_text(VCD)
    (bench / "bench.json").write_text(json.dumps({
        "top": "top", "root": "idle_tb/dut", "clocks_ps": {"core_clk": 889.0}, "cycles": 10,
        "instances": {"u_part": "part"}, "vcd": str(vcd)}))
    (bench / "idle.log").write_text("IDLE READY after 3 core cycles\nIDLE WINDOW 100.000 108.890 ns, 10 core cycles\nIDLE PASS\n")
    (bench / "idle.log.status").write_text("0\n")
    sessions = {
        "top": session_folder(tmp_path, "top", top, "idle_tb/dut", vcd,
                              [("u_part", "part", 0.0, 0.0, 0.0, 0.0), ("clkbuf0", "BUFx2", 6e-5, 3e-5, 1e-5, 1e-4)]),
        "u_part": session_folder(tmp_path, "u_part", part, "idle_tb/dut/u_part", vcd,
                                 [("u_ram", "ram", 1.9e-3, 0.0, 1e-4, 2e-3), ("clkbuf1", "BUFx2", 2e-4, 9e-5, 1e-5, 3e-4),
                                  ("reg1", "DFFx1", 1.9e-4, 0.0, 1e-5, 2e-4), ("inv1", "INVx1", 0.0, 0.0, 1e-4, 1e-4),
                                  ("FILLER_1", "FILLER_ASAP7_75t_R", 0.0, 0.0, 0.0, 0.0)],
                                 drivers=[("inv1/Y", "0")]),
    }
    return {"config": config, "bench": bench, "sessions": sessions, "top": top, "part": part, "vcd": vcd}


def report(design, *extra):
    arguments = ["report", "--bench", design["bench"], "--config", design["config"]]
    for folder in design["sessions"].values():
        arguments += ["--session", folder]
    return run(*arguments, *extra)


# CONSTRAINTS
def test_clock_periods_by_mode(tmp_path):
    sdc = tmp_path / "top.sdc"
    sdc.write_text("create_clock -name core_clk -period [dict get {func 889 shift 10000} $mode] [get_ports core_clk]\n"
                   "create_clock -name fabric_clk -period 1667 [get_ports fabric_clk]\n")
    assert idle_power.clock_periods(sdc) == {"core_clk": 889.0, "fabric_clk": 1667.0}
    assert idle_power.clock_periods(sdc, "shift")["core_clk"] == 10000.0
    with pytest.raises(idle_power.Failure, match="no period for mode scan"):
        idle_power.clock_periods(sdc, "scan")


def test_half_periods_split_an_odd_period():
    assert idle_power.half_periods(889.0) == (0.444, 0.445)


# BENCH
def test_bench_dumps_every_partition(tmp_path):
    top = tmp_path / "top.v"
    top.write_text("module bfe_top (core_clk, core_rst_n, hdr_ready, ahb_hreadyout, copy_valid, copy_ready, ahb_hready, hdr_data);\n"
                   " input core_clk;\n input core_rst_n;\n output hdr_ready;\n output ahb_hreadyout;\n output copy_valid;\n"
                   " input copy_ready;\n input ahb_hready;\n input [7:0] hdr_data;\n"
                   " bfe_slice u_slice0 (.core_clk(core_clk));\n bfe_slice \\u_slice1  (.core_clk(core_clk));\nendmodule\n")
    part = tmp_path / "slice.v"
    part.write_text("module bfe_slice (core_clk);\n input core_clk;\nendmodule\n")
    sdc = tmp_path / "top.sdc"
    sdc.write_text("create_clock -name core_clk -period [dict get {func 889 shift 10000} $mode] [get_ports core_clk]\n")
    models = tmp_path / "cells.v"
    models.write_text("")
    result = run("bench", "--out", tmp_path / "bench", "--sdc", sdc, "--models", models, "--top-netlist", top,
                 "--netlist", part, "--cycles", 30)
    assert result.returncode == 0, result.stderr
    bench = (tmp_path / "bench" / "idle_tb.sv").read_text()
    for line in ("$dumpvars(2, dut);", "$dumpvars(2, dut.u_slice0);", "$dumpvars(2, dut.u_slice1);",
                 "#0.444 core_clk = 1'b1;", "reg copy_ready = '1;", "reg [7:0] hdr_data = '0;", "localparam int CYCLES = 30;"):
        assert line in bench
    setup = json.loads((tmp_path / "bench" / "bench.json").read_text())
    assert setup["instances"] == {"u_slice0": "bfe_slice", "u_slice1": "bfe_slice"}
    assert setup["root"] == "idle_tb/dut"
    assert (tmp_path / "bench" / "sources.f").read_text().splitlines()[-1].endswith("idle_tb.sv")


def test_bench_needs_a_clock_for_each_reset(tmp_path):
    top = tmp_path / "top.v"
    top.write_text("module bfe_top (core_clk, fabric_rst_n);\n input core_clk;\n input fabric_rst_n;\nendmodule\n")
    sdc = tmp_path / "top.sdc"
    sdc.write_text("create_clock -name core_clk -period 889 [get_ports core_clk]\n")
    models = tmp_path / "cells.v"
    models.write_text("")
    result = run("bench", "--out", tmp_path / "bench", "--sdc", sdc, "--models", models, "--top-netlist", top)
    assert result.returncode == 1
    assert "reset fabric_rst_n has no clock fabric_clk" in result.stderr


# VCD
def test_scan_vcd_counts_unknown_bits(tmp_path):
    path = tmp_path / "idle.vcd"
    path.write_text(VCD)
    assert idle_power.scan_vcd(path) == {"bits": 6, "unknown_still": 3, "changes": 2, "unknown_changes": 0}
    path.write_text(VCD + "#400\nx!\n")
    assert idle_power.scan_vcd(path)["unknown_changes"] == 1


# SUMS
def test_report_sums_the_groups(design, tmp_path):
    result = report(design, "--out", tmp_path / "idle_power.tsv")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "idle-power: PASS" in result.stdout
    assert "Design, Liberty only: 2.700 mW, of which leakage 0.230 mW" in result.stdout
    assert "  RAMs: 2.000 mW (74.1%)" in result.stdout
    assert "  clock network: 0.400 mW (14.8%)" in result.stdout
    assert "  registers: 0.200 mW (7.4%)" in result.stdout
    assert "  other logic: 0.100 mW (3.7%)" in result.stdout
    assert "Stated macro power (power.macro_mw, a full-rate figure per macro, added as the sign-off adds it): 2.000 mW" in result.stdout
    assert "Design with the stated macro power: 4.700 mW" in result.stdout
    assert "10 core cycles (8.890 ns)" in result.stdout
    assert "3 bits unknown through the window" in result.stdout
    rows = [line.split("\t") for line in (tmp_path / "idle_power.tsv").read_text().splitlines()]
    filler = next(row for row in rows if row[0] == "u_part" and row[2] == "fill/tap")
    assert filler[3] == "1"
    ram = next(row for row in rows if row[0] == "u_part" and row[2] == "RAMs")
    assert (ram[7], ram[8]) == ("2.000000", "2.000000")


def test_report_needs_every_partition_instance(design):
    del design["sessions"]["u_part"]
    result = report(design)
    assert result.returncode == 1
    assert "FAIL: no power session for u_part (part), so the design is not covered" in result.stdout
    assert "FAIL: the sums leave out u_part, so they are not the design's" in result.stdout


def test_report_refuses_power_in_a_partition_view(design):
    table = design["sessions"]["top"] / "instances.tsv"
    table.write_text(table.read_text().replace("u_part\tpart\t0.0\t0.0\t0.0\t0.0", "u_part\tpart\t0.0\t0.0\t1e-3\t1e-3"))
    result = report(design)
    assert result.returncode == 1
    assert "the view of u_part gives 1.000000 mW, which its own session counts" in result.stdout


def test_report_fails_a_failed_bench(design):
    (design["bench"] / "idle.log").write_text("IDLE FAIL: hdr_ready and ahb_hreadyout not high 200 core cycles after the resets\n")
    (design["bench"] / "idle.log.status").write_text("1\n")
    result = report(design)
    assert result.returncode == 1
    assert "the idle simulation ended with status 1 and no IDLE PASS line" in result.stdout


# SESSION CHECKS
def test_scope_without_pins_fails(design):
    folder = design["sessions"]["u_part"]
    log = folder / "power.log"
    log.write_text(log.read_text().replace("Annotated 100 pin", "Annotated 0 pin"))
    (folder / "unannotated.txt").write_text("".join(f"pin{index}/A\tpropagated\n" for index in range(50)))
    result = run("check", folder)
    assert result.returncode == 1
    assert "the VCD scope idle_tb/dut/u_part matches no pin of part (Annotated 0 pin activities)" in result.stdout
    assert "50 of 50 connected pins (100.00%) have no simulated activity, over the limit of 1%" in result.stdout


def test_unannotated_share_against_the_limit(design):
    folder = design["sessions"]["u_part"]
    (folder / "unannotated.txt").write_text("inv1/A\tpropagated\n")
    assert run("check", folder).returncode == 1
    assert run("check", folder, "--pin-limit", 2).returncode == 0


def test_loaded_drivers_without_parasitics(design):
    folder = design["sessions"]["u_part"]
    (folder / "no_parasitics.txt").write_text("".join(f"cell{index}/Y\t2\n" for index in range(11)) + "open/Y\t0\n")
    result = run("check", folder)
    assert result.returncode == 1
    assert "drivers with loads but without parasitics, over the limit of 10 (11)" in result.stdout
    assert run("check", folder, "--driver-limit", 11).returncode == 0


def test_instances_must_add_up_to_the_tool_total(design):
    folder = design["sessions"]["u_part"]
    log = folder / "power.log"
    log.write_text(log.read_text().replace("2.600000000e-03", "2.800000000e-03"))
    result = run("check", folder)
    assert result.returncode == 1
    assert "the instances add up to 2.600000 mW, the power report gives 2.800000 mW" in result.stdout


def test_failed_session_fails(design):
    folder = design["sessions"]["top"]
    (folder / "power.status").write_text("1\n")
    (folder / "power.log").write_text("Error: no such file\n")
    result = run("check", folder)
    assert result.returncode == 1
    assert "the power session ended with status 1 before its last line: Error: no such file" in result.stdout
