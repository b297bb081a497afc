import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

LIBERTY = """
library (small) {
  cell (AND2x2_ASAP7_75t_R) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "(A * B)"; }
  }
  cell (OR2x2_ASAP7_75t_R) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "(A) + (B)"; }
  }
  cell (INVx1_ASAP7_75t_R) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "(!A)"; }
  }
  cell (BUFx2_ASAP7_75t_R) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "(A)"; }
  }
  cell (NAND2x1_ASAP7_75t_R) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "!(A * B)"; }
  }
  cell (NOR2x1_ASAP7_75t_R) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "!((A) + (B))"; }
  }
  cell (DFFHQNx1_ASAP7_75t_R) {
    ff (IQN, IQNN) { clocked_on : "CLK"; next_state : "!D"; }
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (QN) { direction : output; function : "IQN"; }
  }
  cell (SDFHx1_ASAP7_75t_R) {
    ff (IQN, IQNN) { clocked_on : "CLK"; next_state : "!((D * !SE) + (SI * SE))"; }
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (SE) { direction : input; }
    pin (SI) { direction : input; }
    pin (QN) { direction : output; function : "IQN"; }
  }
}
"""

# Register r takes a AND b; its QN also feeds the scan input of register s. The new design adds
# a cause held in a new register n, so that r takes (a AND b) OR n.
BASE = """
module top(clk, a, b, se, y);
  input clk; input a; input b; input se; output y;
  wire ab; wire ab_buf; wire r_qn; wire s_qn;
  AND2x2_ASAP7_75t_R g1 (.A(a), .B(b), .Y(ab));
  BUFx2_ASAP7_75t_R g2 (.A(ab), .Y(ab_buf));
  SDFHx1_ASAP7_75t_R r (.CLK(clk), .D(ab_buf), .SE(se), .SI(1'b0), .QN(r_qn));
  SDFHx1_ASAP7_75t_R s (.CLK(clk), .D(r_qn), .SE(se), .SI(r_qn), .QN(s_qn));
  INVx1_ASAP7_75t_R g3 (.A(s_qn), .Y(y));
endmodule
"""

NEW = """
module top(clk, a, b, se, y);
  input clk; input a; input b; input se; output y;
  wire ab; wire d; wire r_qn; wire s_qn; wire n_qn; wire n_q; wire n_d;
  AND2x2_ASAP7_75t_R g1 (.A(a), .B(b), .Y(ab));
  INVx1_ASAP7_75t_R g4 (.A(n_qn), .Y(n_q));
  OR2x2_ASAP7_75t_R g5 (.A(ab), .B(n_q), .Y(d));
  AND2x2_ASAP7_75t_R g6 (.A(a), .B(se), .Y(n_d));
  DFFHQNx1_ASAP7_75t_R n (.CLK(clk), .D(n_d), .QN(n_qn));
  DFFHQNx1_ASAP7_75t_R r (.CLK(clk), .D(d), .QN(r_qn));
  DFFHQNx1_ASAP7_75t_R s (.CLK(clk), .D(r_qn), .QN(s_qn));
  INVx1_ASAP7_75t_R g3 (.A(s_qn), .Y(y));
endmodule
"""


# Release 1.1's netlist with spare cells, and a new design in which r takes (a AND b) AND NOT c:
# a change that spares alone can make.
SPARE_BASE = """
module top(clk, a, b, c, se, y);
  input clk; input a; input b; input c; input se; output y;
  wire ab; wire ab_buf; wire r_qn; wire s_qn; wire low; wire open0; wire open1; wire open2; wire open3;
  AND2x2_ASAP7_75t_R g1 (.A(a), .B(b), .Y(ab));
  BUFx2_ASAP7_75t_R g2 (.A(ab), .Y(ab_buf));
  SDFHx1_ASAP7_75t_R r (.CLK(clk), .D(ab_buf), .SE(se), .SI(c), .QN(r_qn));
  SDFHx1_ASAP7_75t_R s (.CLK(clk), .D(r_qn), .SE(se), .SI(r_qn), .QN(s_qn));
  INVx1_ASAP7_75t_R g3 (.A(s_qn), .Y(y));
  NAND2x1_ASAP7_75t_R spare_0_nand2_0 (.A(low), .B(low), .Y(open0));
  NOR2x1_ASAP7_75t_R spare_0_nor2_1 (.A(low), .B(low), .Y(open1));
  INVx1_ASAP7_75t_R spare_0_inv_2 (.A(low), .Y(open2));
  INVx1_ASAP7_75t_R spare_0_inv_3 (.A(low), .Y(open3));
endmodule
"""

SPARE_NEW = """
module top(clk, a, b, c, se, y);
  input clk; input a; input b; input c; input se; output y;
  wire ab; wire c_n; wire d; wire r_qn; wire s_qn;
  AND2x2_ASAP7_75t_R g1 (.A(a), .B(b), .Y(ab));
  INVx1_ASAP7_75t_R g7 (.A(c), .Y(c_n));
  AND2x2_ASAP7_75t_R g8 (.A(ab), .B(c_n), .Y(d));
  DFFHQNx1_ASAP7_75t_R r (.CLK(clk), .D(d), .QN(r_qn));
  DFFHQNx1_ASAP7_75t_R s (.CLK(clk), .D(r_qn), .QN(s_qn));
  INVx1_ASAP7_75t_R g3 (.A(s_qn), .Y(y));
endmodule
"""

# ab_buf runs on M5 in the routed DEF, so a metal-only patch must leave it alone.
HELD_DEF = """NETS 1 ;
    - ab_buf ( g2 Y ) ( r D ) + USE SIGNAL
      + ROUTED M2 ( 0 0 ) ( 100 * )
      NEW M5 ( 100 0 ) ( * 900 ) ;
END NETS
"""

SPARE_MASTERS = {"INVx1_ASAP7_75t_R", "NAND2x1_ASAP7_75t_R", "NOR2x1_ASAP7_75t_R", "AOI21x1_ASAP7_75t_R",
                 "OAI21x1_ASAP7_75t_R", "AO22x1_ASAP7_75t_R", "XOR2x1_ASAP7_75t_R"}


def run_patch(tmp_path, base, new, *options):
    (tmp_path / "cells.lib").write_text(LIBERTY)
    (tmp_path / "base.v").write_text(base)
    (tmp_path / "new.v").write_text(new)
    return subprocess.run(
        [sys.executable, str(ROOT / "scripts/eco_patch.py"), "--top", "top", "--base", str(tmp_path / "base.v"),
         "--new", str(tmp_path / "new.v"), "--lib", str(tmp_path / "cells.lib"),
         "--patch", str(tmp_path / "patch.tsv"), "--report", str(tmp_path / "patch.rpt"), *options],
        capture_output=True, text=True)


def test_new_cause_is_one_gate_and_a_register(tmp_path):
    result = run_patch(tmp_path, BASE, NEW)
    assert result.returncode == 0, result.stderr
    edits = [line.split("\t") for line in (tmp_path / "patch.tsv").read_text().splitlines()]
    assert ["register", "n", "SDFHx1_ASAP7_75t_R", "clk"] in edits
    cells = [edit for edit in edits if edit[0] == "cell"]
    moved = [edit for edit in edits if edit[0] == "move_pins"]
    # One gate on the old cause net takes the new register, and the new register's input is
    # copied: AND2 for the new cause, the rest reused.
    assert len(moved) == 1
    assert not any(pin.endswith("/SI") for pin in moved[0][3:])
    assert len(cells) <= 3
    assert "agrees" in (tmp_path / "patch.rpt").read_text()


def test_scan_input_is_never_moved(tmp_path):
    run_patch(tmp_path, BASE, NEW)
    for line in (tmp_path / "patch.tsv").read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "move_pins":
            assert "s/SI" not in fields[3:]


def test_base_with_a_register_the_new_design_lacks_fails(tmp_path):
    result = run_patch(tmp_path, BASE.replace(" s (", " renamed ("), NEW)
    assert result.returncode != 0
    assert "missing from the new one" in result.stderr


def test_metal_only_patch_uses_spare_masters_and_leaves_held_nets(tmp_path):
    (tmp_path / "held.def").write_text(HELD_DEF)
    result = run_patch(tmp_path, SPARE_BASE, SPARE_NEW, "--spares", "--prefix", "metal",
                       "--held-def", str(tmp_path / "held.def"))
    assert result.returncode == 0, result.stderr
    edits = [line.split("\t") for line in (tmp_path / "patch.tsv").read_text().splitlines()]
    cells = [edit for edit in edits if edit[0] == "cell"]
    assert cells and all(edit[2] in SPARE_MASTERS for edit in cells)
    assert all(edit[1].startswith("metal_") for edit in cells)
    assert not any(edit[0] == "register" for edit in edits)
    assert not any("ab_buf" in field for edit in edits for field in edit[1:])
    assert "agrees" in (tmp_path / "patch.rpt").read_text()


def test_new_name_taken_in_the_base_fails(tmp_path):
    result = run_patch(tmp_path, SPARE_BASE.replace("spare_0_nand2_0", "metal_cell_1"), SPARE_NEW,
                       "--spares", "--prefix", "metal")
    assert result.returncode != 0
    assert "is taken in the base netlist" in result.stderr
