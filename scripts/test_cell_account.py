import subprocess
import sys
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent

CELLS = {
    "INVx1_ASAP7_75t_L": ("CORE", {"A": "INPUT", "Y": "OUTPUT"}),
    "INVx2_ASAP7_75t_L": ("CORE", {"A": "INPUT", "Y": "OUTPUT"}),
    "BUFx2_ASAP7_75t_L": ("CORE", {"A": "INPUT", "Y": "OUTPUT"}),
    "HB1xp67_ASAP7_75t_L": ("CORE", {"A": "INPUT", "Y": "OUTPUT"}),
    "NAND2xp5_ASAP7_75t_L": ("CORE", {"A": "INPUT", "B": "INPUT", "Y": "OUTPUT"}),
    "DFFHQNx1_ASAP7_75t_L": ("CORE", {"CLK": "INPUT", "D": "INPUT", "QN": "OUTPUT"}),
    "SDFHx1_ASAP7_75t_L": ("CORE", {"CLK": "INPUT", "D": "INPUT", "SE": "INPUT", "SI": "INPUT", "QN": "OUTPUT"}),
    "ICGx1_ASAP7_75t_R": ("CORE", {"CLK": "INPUT", "ENA": "INPUT", "SE": "INPUT", "GCLK": "OUTPUT"}),
    "TIELOx1_ASAP7_75t_L": ("CORE", {"L": "OUTPUT"}),
    "TAPCELL_ASAP7_75t_L": ("CORE WELLTAP", {}),
    "FILLERxp5_ASAP7_75t_L": ("CORE SPACER", {}),
    "fakeram_256x128": ("BLOCK", {"clk": "INPUT", "rd_out[0]": "OUTPUT", "rd_out[1]": "OUTPUT"}),
}

SYNTHESIZED = """module top (clk, a, y, z);
  input clk;
  input a;
  output y;
  output [1:0] z;
  wire g, n1, n2, q1, q2;
  ICGx1_ASAP7_75t_R \\u_unit.u_icg  (.CLK(clk), .ENA(a), .SE(n2), .GCLK(g));
  DFFHQNx1_ASAP7_75t_L \\u_unit.first$_DFF_P_  (.CLK(g), .D(n1), .QN(q1));
  DFFHQNx1_ASAP7_75t_L \\u_unit.second$_DFF_P_  (.CLK(clk), .D(q1), .QN(q2));
  INVx1_ASAP7_75t_L _1_ (.A(q2), .Y(n1));
  BUFx2_ASAP7_75t_L _2_ (.A(q1), .Y(y));
  TIELOx1_ASAP7_75t_L _3_ (.L(n2));
  fakeram_256x128 \\u_unit.u_macro  (.clk(clk), .rd_out({z[1], z[0]}));
endmodule
"""

# instance, master, connections of the routed netlist
ROUTED = [
    ("clkbuf_0_clk", "BUFx2_ASAP7_75t_L", ".A(clk), .Y(clknet)"),
    ("u_unit.u_icg", "ICGx1_ASAP7_75t_R", ".CLK(clknet), .ENA(a), .SE(n2), .GCLK(g)"),
    ("u_unit.first$_DFF_P_", "SDFHx1_ASAP7_75t_L", ".CLK(g), .D(n1), .SE(a), .SI(a), .QN(q1)"),
    ("u_unit.second$_DFF_P_", "SDFHx1_ASAP7_75t_L", ".CLK(clknet), .D(h), .SE(a), .SI(q1), .QN(q2)"),
    ("hold1", "HB1xp67_ASAP7_75t_L", ".A(q1), .Y(h)"),
    ("_1_", "INVx2_ASAP7_75t_L", ".A(q2), .Y(n1)"),
    ("u_unit.u_icg_1", "TIELOx1_ASAP7_75t_L", ".L(n2)"),
    ("u_unit.u_macro", "fakeram_256x128", ".clk(clknet), .rd_out({z[1], z[0]})"),
]
PHYSICAL = [("TAP_TAPCELL_ROW_0_1", "TAPCELL_ASAP7_75t_L"), ("FILLER_0_2", "FILLERxp5_ASAP7_75t_L")]


def lef_text():
    lines = ["VERSION 5.8 ;", "PROPERTYDEFINITIONS", "  MACRO width INTEGER ;", "END PROPERTYDEFINITIONS"]
    for name, (cell_class, pins) in CELLS.items():
        lines += [f"MACRO {name}", f"  CLASS {cell_class} ;", "  SIZE 0.216 BY 0.27 ;"]
        for pin, direction in pins.items():
            lines += [f"  PIN {pin}", f"    DIRECTION {direction} ;", "    PORT", "    END", f"  END {pin}"]
        lines.append(f"END {name}")
    return "\n".join(lines + ["END LIBRARY"]) + "\n"


def def_text(cells):
    components = [f"    - {name.replace('[', chr(92) + '[').replace(']', chr(92) + ']')} {master} "
                  f"+ PLACED ( 0 0 ) N ;" for name, master in cells]
    return (f"VERSION 5.8 ;\nDESIGN top ;\nUNITS DISTANCE MICRONS 1000 ;\nCOMPONENTS {len(components)} ;\n"
            + "\n".join(components) + "\nEND COMPONENTS\nEND DESIGN\n")


def netlist_text(cells):
    lines = ["module top (clk, a, y, z);", "  input clk;", "  input a;", "  output y;", "  output [1:0] z;",
             "  wire clknet, g, h, n1, n2, q1, q2;"]
    for name, master, pins in cells:
        lines.append(f"  {master} \\{name}  ({pins});")
    lines += ["  assign y = q1;", "endmodule"]
    return "\n".join(lines) + "\n"


def write_case(folder, routed=ROUTED, physical=PHYSICAL, stage=None):
    (folder / "cells.lef").write_text(lef_text())
    (folder / "synth.v").write_text(SYNTHESIZED)
    (folder / "final.v").write_text(netlist_text(routed))
    (folder / "final.def").write_text(def_text([(name, master) for name, master, _ in routed] + physical))
    if stage is not None:
        (folder / "stage.def").write_text(def_text(stage))


def account(folder, *extra):
    command = [sys.executable, str(SCRIPTS / "cell_account.py"), "--synth", folder / "synth.v",
               "--layout", folder / "final.def", "--netlist", folder / "final.v",
               "--lef", folder / "cells.lef", "--clock", "clk", *extra]
    result = subprocess.run(list(map(str, command)), capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def row(output, kind, recognized):
    for line in output.splitlines():
        if line.startswith(kind) and recognized in line:
            return line.split()[-1]
    raise AssertionError(f"no row {kind}, {recognized} in\n{output}")


def test_account_of_a_known_layout(tmp_path):
    write_case(tmp_path)
    status, output = account(tmp_path, "--output", tmp_path / "account.rst")
    assert status == 0, output
    assert row(output, "synthesized", "netlist") == "6"
    assert row(output, "hold buffers", "hold") == "+1"
    assert row(output, "clock-tree buffers", "clkbuf") == "+1"
    assert row(output, "setup repair", "taken out") == "-1"
    assert row(output, "tie cells", "TIELO") == "0"
    assert row(output, "placed", "layout") == "7"
    assert row(output, "taps, apart", "TAPCELL") == "1"
    assert row(output, "fill, apart", "FILLER") == "1"
    assert row(output, "macros, apart", "BLOCK") == "1"
    assert "0 (2 replaced)" in output
    assert "0 (1 synthesized cells)" in output
    assert "clk     synthesized  1            2      1              50.0%" in output
    assert (tmp_path / "account.rst").read_text() == output


def test_stages_count_what_each_step_adds_and_takes(tmp_path):
    stage = [("u_unit.u_icg", "ICGx1_ASAP7_75t_R"), ("u_unit.first$_DFF_P_", "SDFHx1_ASAP7_75t_L"),
             ("u_unit.second$_DFF_P_", "SDFHx1_ASAP7_75t_L"), ("_1_", "INVx1_ASAP7_75t_L"),
             ("_2_", "BUFx2_ASAP7_75t_L"), ("u_unit.u_icg_1", "TIELOx1_ASAP7_75t_L"),
             ("rebuffer5", "BUFx2_ASAP7_75t_L"), ("u_unit.u_macro", "fakeram_256x128")]
    write_case(tmp_path, stage=stage)
    status, output = account(tmp_path, "--stage", f"placement={tmp_path / 'stage.def'}", "--label", "route")
    assert status == 0, output
    lines = [line for line in output.splitlines() if "rebuffer" in line]
    assert lines and lines[0].split()[-3:] == ["+1", "-1", "0"], output
    assert "kind" in output and "placement" in output and "route" in output


def test_unknown_inserted_cell_fails(tmp_path):
    routed = ROUTED + [("mystery7", "BUFx2_ASAP7_75t_L", ".A(q1), .Y(y)")]
    write_case(tmp_path, routed=routed)
    status, output = account(tmp_path)
    assert status == 1
    assert "cell_account: FAIL" in output
    assert "mystery7 (BUFx2_ASAP7_75t_L), new in final" in output


def test_known_name_with_a_foreign_master_fails(tmp_path):
    routed = ROUTED + [("hold2", "NAND2xp5_ASAP7_75t_L", ".A(q1), .B(a), .Y(y)")]
    write_case(tmp_path, routed=routed)
    status, output = account(tmp_path)
    assert status == 1
    assert "hold2 (NAND2xp5_ASAP7_75t_L)" in output


def test_synthesized_cell_of_another_function_fails(tmp_path):
    routed = [entry if entry[0] != "_1_" else ("_1_", "NAND2xp5_ASAP7_75t_L", ".A(q2), .B(q2), .Y(n1)")
              for entry in ROUTED]
    write_case(tmp_path, routed=routed)
    status, output = account(tmp_path)
    assert status == 1
    assert "_1_ changed from INVx1_ASAP7_75t_L to NAND2xp5_ASAP7_75t_L" in output


def test_netlist_that_differs_from_the_layout_fails(tmp_path):
    write_case(tmp_path)
    (tmp_path / "final.v").write_text(netlist_text(ROUTED[:-2] + ROUTED[-1:]))
    status, output = account(tmp_path)
    assert status == 1
    assert "1 cells only in the DEF" in output


def test_clock_through_logic_fails(tmp_path):
    routed = [entry if entry[0] != "clkbuf_0_clk" else ("clkbuf_0_clk", "BUFx2_ASAP7_75t_L", ".A(clk), .Y(k)")
              for entry in ROUTED]
    routed.append(("remap3", "NAND2xp5_ASAP7_75t_L", ".A(k), .B(a), .Y(clknet)"))
    write_case(tmp_path, routed=routed)
    status, output = account(tmp_path)
    assert status == 1
    assert "clock net clknet is driven by remap3 (NAND2xp5_ASAP7_75t_L)" in output


def test_unlisted_clock_port_fails(tmp_path):
    write_case(tmp_path)
    command = [sys.executable, str(SCRIPTS / "cell_account.py"), "--synth", tmp_path / "synth.v",
               "--layout", tmp_path / "final.def", "--netlist", tmp_path / "final.v",
               "--lef", tmp_path / "cells.lef", "--clock", "core_clk"]
    result = subprocess.run(list(map(str, command)), capture_output=True, text=True, timeout=60)
    assert result.returncode == 1
    assert "input clk, which is not a listed clock" in result.stdout


def test_missing_layout_fails(tmp_path):
    write_case(tmp_path)
    (tmp_path / "final.def").unlink()
    status, output = account(tmp_path)
    assert status == 1
    assert "final.def: missing" in output or "No such file" in output
