import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).with_name("eco_patch.py")

LIBERTY = """
library (small) {
  cell (AND2) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "(A * B)"; }
  }
  cell (OR2) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "(A + B)"; }
  }
  cell (NAND2) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "!(A * B)"; }
  }
  cell (INV) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "!A"; }
  }
  cell (BUF) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "A"; }
  }
  cell (DFF) {
    ff (IQ, IQN) { clocked_on : "CLK"; next_state : "D"; }
    pin (CLK) { direction : input; }
    pin (D) { direction : input; }
    pin (QN) { direction : output; function : "IQN"; }
  }
}
"""

# routed: q takes a AND b through a nand and an inverter, with a buffer on b
ROUTED = """
module top(clk, d);
  input clk;
  input d;
  wire a_n, b_n, b_buffered, nand_out, and_out, q_n, leaf;
  BUF root (.A(clk), .Y(leaf));
  DFF \\a$_DFF_P_  (.CLK(leaf), .D(d), .QN(a_n));
  DFF \\b$_DFF_P_  (.CLK(leaf), .D(d), .QN(b_n));
  BUF buffer (.A(b_n), .Y(b_buffered));
  NAND2 gate_1 (.A(b_buffered), .B(a_n), .Y(nand_out));
  INV gate_2 (.A(nand_out), .Y(and_out));
  DFF \\q$_DFF_P_  (.CLK(leaf), .D(and_out), .QN(q_n));
endmodule
"""

# synthesized: the same registers, q now takes a OR b, and r is new
SYNTH = """
module top(clk, d);
  input clk;
  input d;
  wire a_n, b_n, or_out, q_n, r_n;
  DFF \\a$_DFF_P_  (.CLK(clk), .D(d), .QN(a_n));
  DFF \\b$_DFF_P_  (.CLK(clk), .D(d), .QN(b_n));
  OR2 _1_ (.A(a_n), .B(b_n), .Y(or_out));
  DFF \\q$_DFF_P_  (.CLK(clk), .D(or_out), .QN(q_n));
  DFF \\r$_DFF_P_  (.CLK(clk), .D(q_n), .QN(r_n));
endmodule
"""

DEF = """VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 7 ;
    - root BUF + PLACED ( 0 0 ) N ;
    - a$_DFF_P_ DFF + PLACED ( 1000 1000 ) N ;
    - b$_DFF_P_ DFF + PLACED ( 3000 1000 ) N ;
    - buffer BUF + PLACED ( 3000 2000 ) N ;
    - gate_1 NAND2 + PLACED ( 2000 2000 ) N ;
    - gate_2 INV + PLACED ( 2000 3000 ) N ;
    - q$_DFF_P_ DFF + PLACED ( 2000 4000 ) N ;
END COMPONENTS
END DESIGN
"""


def run(tmp_path, routed=ROUTED, synth=SYNTH, expect=("q", "r")):
    (tmp_path / "small.lib").write_text(LIBERTY)
    (tmp_path / "routed.v").write_text(routed)
    (tmp_path / "synth.v").write_text(synth)
    (tmp_path / "routed.def").write_text(DEF)
    command = [sys.executable, str(SCRIPT), "--routed", str(tmp_path / "routed.v"),
               "--def", str(tmp_path / "routed.def"), "--synth", str(tmp_path / "synth.v"),
               "--liberty", str(tmp_path / "small.lib"), "--tcl", str(tmp_path / "patch.tcl"),
               "--report", str(tmp_path / "patch.rpt")]
    for name in expect:
        command += ["--expect", name]
    return subprocess.run(command, capture_output=True, text=True)


def test_patch_for_the_planned_registers(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0, result.stderr
    report = (tmp_path / "patch.rpt").read_text()
    assert "q$_DFF_P_/D: and_out -> eco_net_" in report
    assert "r$_DFF_P_" in report
    # the or gate and the new register are added, the nand and inverter swept
    assert "cells added 2" in report
    assert "cells removed 2" in report
    tcl = (tmp_path / "patch.tcl").read_text()
    assert "eco_master" not in tcl
    assert "findMaster OR2" in tcl
    assert "dbInst_destroy [eco_find Inst {gate_1}]" in tcl
    assert "dbInst_destroy [eco_find Inst {gate_2}]" in tcl
    # inputs come from the routed nets of equal value, nearest first, and the new
    # register takes the clock leaf of a routed register
    assert "connect [eco_find Net {leaf}]" in tcl
    assert "{a_n}" in tcl and ("{b_n}" in tcl or "{b_buffered}" in tcl)


def test_unplanned_change_fails(tmp_path):
    result = run(tmp_path, expect=("r",))
    assert result.returncode == 1
    assert "differ from the plan: unplanned [q]" in result.stderr


def test_planned_register_left_unchanged_fails(tmp_path):
    result = run(tmp_path, expect=("q", "r", "a"))
    assert result.returncode == 1
    assert "unchanged [a]" in result.stderr


def test_equal_function_of_another_structure_is_no_change(tmp_path):
    synth = SYNTH.replace("OR2 _1_ (.A(a_n), .B(b_n), .Y(or_out));", "AND2 _1_ (.A(b_n), .B(a_n), .Y(or_out));")
    result = run(tmp_path, synth=synth, expect=("r",))
    assert result.returncode == 0, result.stderr
    assert "changed register inputs 0" in (tmp_path / "patch.rpt").read_text()


def test_missing_register_fails(tmp_path):
    synth = SYNTH.replace("  DFF \\b$_DFF_P_  (.CLK(clk), .D(d), .QN(b_n));\n", "").replace(".B(b_n)", ".B(d)")
    result = run(tmp_path, synth=synth)
    assert result.returncode == 1
    assert "missing from the new one: b" in result.stderr


def test_unparsed_netlist_fails(tmp_path):
    result = run(tmp_path, routed=ROUTED.replace("INV gate_2", "INV gate_2 junk"))
    assert result.returncode == 1
    assert "routed.v:11: expected (, found 'junk'" in result.stderr


def wide_and(prefix, inputs, out):
    lines, level, count = [], list(inputs), 0
    while len(level) > 1:
        following = []
        for index in range(0, len(level), 2):
            count += 1
            net = out if len(level) == 2 else f"{prefix}_{count}"
            lines.append(f"  AND2 {prefix}_gate_{count} (.A({level[index]}), .B({level[index + 1]}), .Y({net}));")
            following.append(net)
        level = following
    return "\n".join(lines)


def test_low_information_net_is_copied_not_matched(tmp_path):
    registers = [f"w{index}" for index in range(8)]
    flops = "\n".join(f"  DFF \\{name}$_DFF_P_  (.CLK(clk), .D(d), .QN({name}_n));" for name in registers)
    wires = ", ".join(f"{name}_n" for name in registers)
    routed = f"""
module top(clk, d);
  input clk;
  input d;
  wire {wires}, all_ones, q_n, z_n, r_n;
{flops}
  DFF \\r$_DFF_P_  (.CLK(clk), .D(d), .QN(r_n));
{wide_and("old", [f"{name}_n" for name in registers], "all_ones")}
  DFF \\z$_DFF_P_  (.CLK(clk), .D(all_ones), .QN(z_n));
  DFF \\q$_DFF_P_  (.CLK(clk), .D(r_n), .QN(q_n));
endmodule
"""
    synth = routed.replace("module top", "module top").replace(
        "  DFF \\q$_DFF_P_  (.CLK(clk), .D(r_n), .QN(q_n));",
        f"{wide_and('new', [f'{name}_n' for name in registers], 'copy')}\n"
        "  AND2 gate_q (.A(r_n), .B(copy), .Y(q_d));\n"
        "  DFF \\q$_DFF_P_  (.CLK(clk), .D(q_d), .QN(q_n));").replace("wire ", "wire copy, q_d, new_1, new_2, new_3, new_4, new_5, new_6, ")
    placed = "\n".join(f"    - {name}$_DFF_P_ DFF + PLACED ( {1000 * index} 0 ) N ;" for index, name in enumerate(registers + ["r", "z", "q"]))
    (tmp_path / "small.lib").write_text(LIBERTY)
    (tmp_path / "routed.v").write_text(routed)
    (tmp_path / "synth.v").write_text(synth)
    (tmp_path / "routed.def").write_text(f"UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 20000 20000 ) ;\nCOMPONENTS 11 ;\n{placed}\nEND COMPONENTS\n")
    result = subprocess.run([sys.executable, str(SCRIPT), "--routed", str(tmp_path / "routed.v"),
                             "--def", str(tmp_path / "routed.def"), "--synth", str(tmp_path / "synth.v"),
                             "--liberty", str(tmp_path / "small.lib"), "--tcl", str(tmp_path / "patch.tcl"),
                             "--report", str(tmp_path / "patch.rpt"), "--expect", "q", "--width", "16",
                             "--least-ones", "2"], capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    # the eight-input AND reads zero on nearly every pattern, so its top gate is copied
    # with the two four-input ANDs below it, down to nets whose words say enough
    report = (tmp_path / "patch.rpt").read_text()
    assert "cells added 4" in report
    assert "{all_ones}" not in (tmp_path / "patch.tcl").read_text()
