import json
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts/power_detail.py"
sys.path.insert(0, str(ROOT / "scripts"))
import power_detail  # noqa: E402
from power_breakdown import Failure  # noqa: E402

STANDARD_CELLS = """library (cells) {
  cell (BUFx2_ASAP7_75t_R) {
    pg_pin (VDD) { direction : input; }
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "A"; }
  }
  cell (INVx1_ASAP7_75t_SL) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "(!A)"; }
  }
  cell (ICGx1_ASAP7_75t_R) {
    clock_gating_integrated_cell : latch_posedge_precontrol;
    pin (GCLK) { direction : output; state_function : "CLK & IQ"; }
    pin (CLK) { clock : true; direction : input; }
    pin (ENA) { direction : input; }
    pin (SE) { direction : input; }
  }
  cell (SDFHx1_ASAP7_75t_L) {
    ff (IQ, IQN) { clocked_on : "CLK"; next_state : "D"; }
    pin (QN) { direction : output; function : "IQN"; }
    pin (CLK) { clock : true; direction : input; }
    pin (D) { direction : input; }
  }
  cell (NAND2xp5_ASAP7_75t_R) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "!(A & B)"; }
  }
}
"""

RAM_VIEW = """library (ram) {
  cell (fakeram_test) {
    pin (clk) { direction : input; clock : true; }
    pin (ce_in) { direction : input; }
    bus (rd_out) { direction : output; }
  }
}
"""

PARTITION_VIEW = """library (part) {
  cell (bfe_part) {
    pin (core_clk) { direction : input; clock : true; }
  }
}
"""

# Partition: a buffer at the port feeds a free-running register, the RAM's clock buffer and two
# inverters that lead to a clock gate and its register.
PART_CELLS = [
    # name, master, group, internal, switching, leakage (mW)
    ("root_buf", "BUFx2_ASAP7_75t_R", "clock", 0.020, 0.030, 0.001),
    ("inv0", "INVx1_ASAP7_75t_SL", "clock", 0.010, 0.010, 0.002),
    ("inv1", "INVx1_ASAP7_75t_SL", "clock", 0.010, 0.010, 0.002),
    ("gate0", "ICGx1_ASAP7_75t_R", "clock", 0.004, 0.001, 0.001),
    ("ram_buf", "BUFx2_ASAP7_75t_R", "clock", 0.015, 0.020, 0.001),
    ("flop_gated", "SDFHx1_ASAP7_75t_L", "sequential", 0.002, 0.001, 0.0004),
    ("flop_free", "SDFHx1_ASAP7_75t_L", "sequential", 0.008, 0.001, 0.0004),
    ("nand0", "NAND2xp5_ASAP7_75t_R", "", 0.001, 0.003, 0.0002),
    ("u_ram", "fakeram_test", "", 2.600, 0.050, 0.120),
    ("fill0", "FILLER_ASAP7_75t_R", "", 0.0, 0.0, 0.0),
]
PART_NETS = """    - core_clk ( PIN core_clk ) ( root_buf A ) + USE CLOCK ;
    - clk_root ( root_buf Y ) ( inv0 A ) ( flop_free CLK )
      ( ram_buf A ) + USE CLOCK ;
    - clk_inv0 ( inv0 Y ) ( inv1 A ) + USE CLOCK ;
    - clk_inv1 ( inv1 Y ) ( gate0 CLK ) + USE CLOCK ;
    - clk_gated ( gate0 GCLK ) ( flop_gated CLK ) + USE CLOCK ;
    - ram_clk ( ram_buf Y ) ( u_ram clk ) + USE CLOCK ;
    - enable ( nand0 Y ) ( gate0 ENA ) ( u_ram ce_in ) + USE SIGNAL ;
    - d0 ( flop_free QN ) ( nand0 A ) ( flop_gated D ) + USE SIGNAL
      + ROUTED M2 ( 0 0 ) ( 10 * ) ;
    - d1 ( flop_gated QN ) ( nand0 B ) ( flop_free D ) + USE SIGNAL ;
"""
RAM_STATED_MW = 1.5

# Top: two partition instances, the second behind a clock gate of the top, and one register.
TOP_CELLS = [
    ("top_buf", "BUFx2_ASAP7_75t_R", "clock", 0.030, 0.040, 0.001),
    ("top_gate", "ICGx1_ASAP7_75t_R", "clock", 0.004, 0.001, 0.001),
    ("top_flop", "SDFHx1_ASAP7_75t_L", "sequential", 0.008, 0.002, 0.0004),
    ("top_nand", "NAND2xp5_ASAP7_75t_R", "", 0.001, 0.002, 0.0002),
    ("u_part0", "bfe_part", "", 0.0, 0.0, 0.0),
    ("u_part1", "bfe_part", "", 0.0, 0.0, 0.0),
]
TOP_NETS = """    - core_clk ( PIN core_clk ) ( top_buf A ) + USE CLOCK ;
    - clk_top ( top_buf Y ) ( top_gate CLK ) ( top_flop CLK ) ( u_part0 core_clk ) + USE CLOCK ;
    - clk_part1 ( top_gate GCLK ) ( u_part1 core_clk ) + USE CLOCK ;
    - enable ( top_nand Y ) ( top_gate ENA ) + USE SIGNAL ;
    - d0 ( top_flop QN ) ( top_nand A ) ( top_nand B ) ( top_flop D ) + USE SIGNAL ;
"""


def write_def(path, design, cells, nets):
    components = "".join(f"    - {name} {master} + PLACED ( 0 0 ) N ;\n" for name, master, *_ in cells)
    count = nets.count(" - ")
    path.write_text(f"VERSION 5.8 ;\nDESIGN {design} ;\nCOMPONENTS {len(cells)} ;\n{components}END COMPONENTS\n"
                    f"NETS {count} ;\n{nets}END NETS\nEND DESIGN\n")


def write_level(root, name, cells, nets, standard, views, notes=(), partitions=None, stated=None):
    """A sign-off folder with the files that the power breakdown and the detail read."""
    folder = root / name
    for sub in ("power", "activity", "layout"):
        (folder / sub).mkdir(parents=True)
    libraries = [str(standard)]
    for number, view in enumerate(views):
        (folder / "power" / f"macro{number}.lib").write_text(view)
        libraries.append(str(folder / "power" / f"macro{number}.lib"))
    (folder / "power" / "power.tcl").write_text(
        "set ::so::libs [list " + " ".join(f'"{path}"' for path in libraries) + "]\n")
    lines = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    for cell, master, _, *powers in cells:
        watts = [power / 1e3 for power in powers]
        lines.append("\t".join([cell, master] + [repr(value) for value in watts + [sum(watts)]]))
    (folder / "power" / "instances.tsv").write_text("\n".join(lines) + "\n")
    groups = [f"GROUP {group} {cell}" for cell, _, group, *_ in cells if group]
    (folder / "power" / "clocks.log").write_text("\n".join(groups) + "\nCLOCK core_clk 8.89e-10 2\nSCRIPT FINISHED\n")
    write_def(folder / "layout" / "final.def", name, cells, nets)
    (folder / "activity" / "activity.tcl").write_text(
        'set "::so::activity(core_clk)" {2e+09 0.5}\n'
        'set "::so::activity(u_ram.clk)" {2e+09 0.5}\n'
        'set "::so::activity(u_ram.ce_in)" {1e+08 0.25}\n'
        "foreach {objects setter} [list] {\n}\n")

    # FIGURES AS THE POWER RUN GIVES THEM
    def total(group, master=None):
        return sum(sum(powers) for _, cell_master, cell_group, *powers in cells
                   if cell_group == group and (master is None or cell_master == master))
    own = sum(sum(powers) for *_, powers in [(0, 0, 0, cell[3:]) for cell in cells])
    ram = total("", "fakeram_test") + (stated or 0.0)
    blocks = sum(count * milliwatts for count, milliwatts in (partitions or {}).values())
    figures = {
        "power_mw": own + (stated or 0.0) + blocks,
        "internal_power_mw": sum(cell[3] for cell in cells),
        "switching_power_mw": sum(cell[4] for cell in cells),
        "leakage_power_mw": sum(cell[5] for cell in cells),
        "clock_power_mw": total("clock"),
        "sequential_power_mw": total("sequential"),
        "macro_power_mw": ram + blocks,
        "combinational_power_mw": total("") - total("", "fakeram_test"),
    }
    report = {"name": name, "figures": figures,
              "checks": {"power": {"items": [{"name": "total", "text": f"{figures['power_mw']:.4g} mW"}],
                                   "notes": list(notes)}}}
    (folder / "report.json").write_text(json.dumps(report))
    return folder, figures


@pytest.fixture
def design(tmp_path):
    standard = tmp_path / "cells.lib"
    standard.write_text(STANDARD_CELLS)
    config = tmp_path / "signoff"
    config.mkdir()
    (config / "bfe_part.toml").write_text(f"[power]\nmacro_mw.fakeram_test = {RAM_STATED_MW}\n")
    (config / "bfe_tophat.toml").write_text("name = \"bfe_tophat\"\n")
    part, figures = write_level(tmp_path, "bfe_part", PART_CELLS, PART_NETS, standard, [RAM_VIEW], stated=RAM_STATED_MW)
    note = f"each bfe_part counts with the {figures['power_mw']:.4g} mW of its own run"
    top, _ = write_level(tmp_path, "bfe_tophat", TOP_CELLS, TOP_NETS, standard, [PARTITION_VIEW], notes=[note],
                         partitions={"bfe_part": (2, figures["power_mw"])})
    return {"part": part, "top": top, "config": config, "standard": standard}


def run(*arguments):
    return subprocess.run([sys.executable, SCRIPT, *map(str, arguments)], capture_output=True, text=True, cwd=ROOT)


def section(output, level, title):
    """Rows of the table under a title in a level's part of the output, by their first column."""
    lines = output.splitlines()
    start = next(index for index, line in enumerate(lines) if line.startswith(level))
    start = next(index for index in range(start, len(lines)) if lines[index].startswith(title))
    rows = {}
    for line in lines[start + 2:]:
        if not line.strip():
            break
        fields = re.split(r"\s{2,}", line.strip())
        rows[fields[0]] = fields[1:]
    return rows


# LIBERTY
def test_cells_tell_buffers_inverters_and_gates(tmp_path):
    path = tmp_path / "cells.lib"
    path.write_text(STANDARD_CELLS)
    cells = power_detail.Cells()
    cells.load(path)
    assert cells.kind("BUFx2_ASAP7_75t_R") == "buffer"
    assert cells.kind("INVx1_ASAP7_75t_SL") == "inverter"
    assert cells.kind("ICGx1_ASAP7_75t_R") == "gate"
    assert cells.kind("NAND2xp5_ASAP7_75t_R") is None
    assert cells.kind("SDFHx1_ASAP7_75t_L") is None
    assert cells.inputs["BUFx2_ASAP7_75t_R"] == {"A"}  # the supply pin is no input
    assert cells.clock_pin("SDFHx1_ASAP7_75t_L") == "CLK"
    assert cells.clock_pin("ICGx1_ASAP7_75t_R") == "CLK"
    with pytest.raises(Failure, match="0 clock pins"):
        cells.clock_pin("NAND2xp5_ASAP7_75t_R")


# DEF
def test_layout_nets_span_lines(tmp_path):
    path = tmp_path / "part.def"
    write_def(path, "bfe_part", PART_CELLS, PART_NETS)
    components, net_of, pins_of = power_detail.read_layout(path)
    assert components["u_ram"] == "fakeram_test"
    assert net_of[("ram_buf", "A")] == "clk_root"
    assert ("PIN", "core_clk") in pins_of["core_clk"]
    assert pins_of["d0"] == [("flop_free", "QN"), ("nand0", "A"), ("flop_gated", "D")]


def test_layout_without_nets_fails(tmp_path):
    path = tmp_path / "part.def"
    write_def(path, "bfe_part", PART_CELLS, PART_NETS)
    path.write_text(path.read_text().split("NETS")[0])
    with pytest.raises(Failure, match="no NETS section"):
        power_detail.read_layout(path)


# CLOCK PATHS
def tracer(tmp_path, nets):
    (tmp_path / "cells.lib").write_text(STANDARD_CELLS)
    (tmp_path / "ram.lib").write_text(RAM_VIEW)
    cells = power_detail.Cells()
    cells.load(tmp_path / "cells.lib")
    cells.load(tmp_path / "ram.lib")
    write_def(tmp_path / "part.def", "bfe_part", PART_CELLS, nets)
    return power_detail.Tracer(tmp_path / "part.def", *power_detail.read_layout(tmp_path / "part.def"), cells)


def test_trace_through_buffers_inverters_and_a_gate(tmp_path):
    trace = tracer(tmp_path, PART_NETS)
    assert trace.root("flop_gated", "CLK") == ("core_clk", 1)
    assert trace.root("flop_free", "CLK") == ("core_clk", 0)
    assert trace.root("u_ram", "clk") == ("core_clk", 0)
    assert trace.driver("ram_clk") == ("ram_buf", "Y")


def test_trace_fails_on_logic_a_loop_or_a_missing_net(tmp_path):
    trace = tracer(tmp_path, PART_NETS.replace("( inv1 Y ) ( gate0 CLK )", "( nand0 Y ) ( gate0 CLK )")
                   .replace("( nand0 Y ) ( gate0 ENA )", "( inv1 Y ) ( gate0 ENA )"))
    with pytest.raises(Failure, match=r"comes from nand0 \(NAND2xp5_ASAP7_75t_R\), which is neither"):
        trace.root("flop_gated", "CLK")
    trace = tracer(tmp_path, PART_NETS.replace("( PIN core_clk ) ( root_buf A )", "( PIN core_clk )")
                   .replace("( inv0 Y ) ( inv1 A )", "( inv0 Y ) ( inv1 A ) ( root_buf A )"))
    with pytest.raises(Failure, match="runs in a loop"):
        trace.root("flop_free", "CLK")
    trace = tracer(tmp_path, PART_NETS.replace("( flop_free CLK )\n", "\n"))
    with pytest.raises(Failure, match="no net on the clock pin flop_free/CLK"):
        trace.root("flop_free", "CLK")


# ACTIVITY
def test_activity_reads_escaped_names_and_fails_on_a_bad_line(tmp_path):
    path = tmp_path / "activity.tcl"
    path.write_text('set "::so::activity(u_ram.rd_out\\[3\\])" {1.5e+08 0.125}\nforeach x {} {\n}\n')
    assert power_detail.read_activity(path) == {"u_ram.rd_out[3]": (1.5e8, 0.125)}
    path.write_text('set "::so::activity(u_ram.clk)" {2e+09}\n')
    with pytest.raises(Failure, match="line 1: not a toggle rate and duty"):
        power_detail.read_activity(path)
    with pytest.raises(Failure, match="file missing"):
        power_detail.read_activity(tmp_path / "none.tcl")


def test_rows_that_do_not_add_up_fail():
    power_detail.close("x", [[1, 1.0, 2.0], [2, 0.5, 0.5]], [3, 1.5, 2.5], ("internal", "total"))
    with pytest.raises(Failure, match="the rows give 2.500000 mW of total, the total is 2.600000 mW"):
        power_detail.close("x", [[1, 1.0, 2.0], [2, 0.5, 0.5]], [3, 1.5, 2.6], ("internal", "total"))
    with pytest.raises(Failure, match="the rows count 3 cells, the total is 4"):
        power_detail.close("x", [[1, 1.0, 2.0], [2, 0.5, 0.5]], [4, 1.5, 2.5], ("internal", "total"))


# WHOLE RUN
def test_partition_and_top(design):
    result = run(design["part"], design["top"], "--config", design["config"])
    assert result.returncode == 0, result.stdout + result.stderr
    out = result.stdout

    rams = section(out, "bfe_part", "RAM clock and ce_in")
    # 2.6 mW over 2e9 edges per second, and a quarter of it with ce_in high a quarter of the cycles.
    assert rams["u_ram"][:7] == ["2.0000", "0.500", "0.1000", "0.2500", "25.0", "1.3000", "0.650"]
    assert rams["u_ram"][7:] == ["ram_buf (BUFx2_ASAP7_75t_R)", "core_clk, free-running"]
    assert section(out, "bfe_part", "RAM macros")["u_ram"][-2:] == ["1.500", "4.270"]

    clock = section(out, "bfe_part", "Clock network")
    assert clock["clock gates (ICG)"] == ["1", "0.004", "0.001", "0.001", "0.006"]
    assert clock["tree buffers"][0] == "2"
    assert clock["tree inverters"][0] == "2"
    assert clock["sum"] == ["5", "0.059", "0.071", "0.007", "0.137"]

    registers = section(out, "bfe_part", "Registers by clock")
    assert registers["gated, core_clk"][0] == "1"
    assert registers["free-running, core_clk"] == ["1", "0.008", "0.001", "0.000", "0.009"]

    leakage = section(out, "bfe_part", "Leakage by threshold voltage")
    assert leakage["RVT"] == ["4", "50.0", "0.0032", "2.5"]
    assert leakage["LVT"][:3] == ["2", "25.0", "0.0008"]
    assert leakage["SLVT"][:3] == ["2", "25.0", "0.0040"]
    assert leakage["macros"][:2] == ["1", "0.1200"]
    assert leakage["fill/tap"][:2] == ["1", "0.0000"]

    # The second partition instance sits behind the top's clock gate, so both its registers count
    # as gated in the design.
    registers = section(out, "bfe_tophat with each", "Registers by clock port")
    assert registers["gated, core_clk"] == ["3", "0.012", "0.003", "0.001", "0.016"]
    assert registers["free-running, core_clk"][0] == "2"
    assert section(out, "bfe_tophat with each", "RAM macros")["sum"][0] == "2"
    assert section(out, "bfe_tophat with each", "Clock network")["clock gates (ICG)"][0] == "3"
    leakage = section(out, "bfe_tophat with each", "Leakage by threshold voltage")
    assert leakage["macros"][:2] == ["2", "0.2400"]
    # The top has 3 RVT cells of its own and each partition 4.
    assert leakage["RVT"][:3] == ["11", "55.0", "0.0086"]
    assert leakage["sum"] == ["24", "0.2586"]


def test_register_without_clock_net_fails(design):
    path = design["part"] / "layout" / "final.def"
    path.write_text(path.read_text().replace("( flop_free CLK )\n", "\n"))
    result = run(design["part"], design["top"], "--config", design["config"])
    assert result.returncode == 1, result.stdout
    assert "power-detail: FAIL" in result.stderr
    assert "no net on the clock pin flop_free/CLK" in result.stderr, result.stderr


def test_missing_activity_fails(design):
    (design["part"] / "activity" / "activity.tcl").unlink()
    result = run(design["part"], design["top"], "--config", design["config"])
    assert result.returncode == 1, result.stdout
    assert "activity.tcl: file missing" in result.stderr, result.stderr


def test_ram_without_ce_in_activity_fails(design):
    path = design["part"] / "activity" / "activity.tcl"
    path.write_text(path.read_text().replace('set "::so::activity(u_ram.ce_in)" {1e+08 0.25}\n', ""))
    result = run(design["part"], "--config", design["config"])
    assert result.returncode == 1, result.stdout
    assert "no activity for u_ram/ce_in" in result.stderr, result.stderr
