import gzip
import subprocess
import sys
from pathlib import Path

import pytest

SCRIPTS = Path(__file__).resolve().parent


def run(script, *arguments):
    result = subprocess.run([sys.executable, str(SCRIPTS / script), *map(str, arguments)],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def netlist(cells):
    lines = ["module top (a, y);", "  input a;", "  output y;", "  wire n;"]
    for index, master in enumerate(cells):
        lines.append(f"  {master} \\cell{index}$x  (.A(a), .Y(n));")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def cells(slvt, lvt):
    return ["INVx1_ASAP7_75t_SL"] * slvt + ["INVx1_ASAP7_75t_L"] * lvt


# slvt share

def test_slvt_over_limit_fails(tmp_path):
    path = tmp_path / "over.v"
    path.write_text(netlist(cells(29, 71)))
    status, output = run("check_slvt.py", path)
    assert status == 1
    assert "29.00% is over 28%" in output


def test_slvt_at_limit_passes(tmp_path):
    path = tmp_path / "limit.v"
    path.write_text(netlist(cells(28, 72) + ["fakeram_256x128"]))
    status, output = run("check_slvt.py", path)
    assert status == 0, output
    assert "28 SLVT of 100 standard cells" in output


def test_slvt_taps_and_fill_are_not_counted(tmp_path):
    components = [f"- c{index} INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;" for index in range(28)]
    components += [f"- d{index} INVx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;" for index in range(72)]
    components += [f"- t{index} TAPCELL_ASAP7_75t_L + FIXED ( 0 0 ) N ;" for index in range(30)]
    components += ["- f0 FILLERxp5_ASAP7_75t_R\n  + PLACED ( 0 0 ) N ;"]
    path = tmp_path / "placed.def"
    path.write_text(f"DESIGN top ;\nCOMPONENTS {len(components)} ;\n" + "\n".join(components)
                    + "\nEND COMPONENTS\nEND DESIGN\n")
    status, output = run("check_slvt.py", path)
    assert status == 0, output
    assert "31 tap, fill and decap cells" in output


def test_slvt_def_with_a_wrong_count_fails(tmp_path):
    path = tmp_path / "short.def"
    path.write_text("COMPONENTS 3 ;\n- c0 INVx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;\nEND COMPONENTS\n")
    status, output = run("check_slvt.py", path)
    assert status == 1
    assert "1 components read, 3 declared" in output


def test_slvt_unknown_master_fails(tmp_path):
    path = tmp_path / "unknown.v"
    path.write_text(netlist(cells(1, 9) + ["mystery_block"]))
    status, output = run("check_slvt.py", path)
    assert status == 1
    assert "mystery_block" in output


def test_slvt_unreadable_statement_fails(tmp_path):
    path = tmp_path / "broken.v"
    path.write_text(netlist(cells(1, 9)).replace("endmodule", "always @(a) y = a;\nendmodule"))
    status, output = run("check_slvt.py", path)
    assert status == 1
    assert "FAIL" in output


def test_slvt_missing_file_fails(tmp_path):
    status, output = run("check_slvt.py", tmp_path / "absent.v")
    assert status == 1
    assert "missing" in output


def test_slvt_empty_netlist_fails(tmp_path):
    path = tmp_path / "empty.v"
    path.write_text(netlist([]))
    status, output = run("check_slvt.py", path)
    assert status == 1
    assert "no standard cells" in output


def test_netlist_reader_takes_buses_and_escaped_names(tmp_path):
    sys.path.insert(0, str(SCRIPTS))
    from check_netlist import read_verilog, top_module

    path = tmp_path / "bus.v"
    path.write_text("module top (q, a);\n  output [1:0] q;\n  input [7:0] a;\n"
                    "  fakeram_256x128 \\u_ram.u_macro  (.addr_in({ a[7:1], 1'b0 }), .rd_out(q[1:0]));\n"
                    "  assign q[0] = a[3];\nendmodule\n")
    top = top_module(read_verilog(path))
    instance = top.instances[0]
    assert instance.name == "u_ram.u_macro"
    assert instance.pins["addr_in"] == [f"a[{bit}]" for bit in range(7, 0, -1)] + ["const:1'b0"]
    assert instance.pins["rd_out"] == ["q[1]", "q[0]"]
    assert top.assigns == [("q[0]", "a[3]")]


# withdrawn macro

def gds(path, names):
    import klayout.db

    layout = klayout.db.Layout()
    layer = layout.layer(1, 0)
    for name in names:
        layout.create_cell(name).shapes(layer).insert(klayout.db.Box(0, 0, 100, 100))
    layout.write(str(path))


@pytest.fixture
def clean_build(tmp_path):
    (tmp_path / "lef").mkdir()
    (tmp_path / "lef" / "fakeram_256x128.lef").write_text("MACRO fakeram_256x128\nEND fakeram_256x128\n")
    (tmp_path / "lib").mkdir()
    with gzip.open(tmp_path / "lib" / "cells.lib.gz", "wt") as handle:
        handle.write("library (cells) { cell (INVx1_ASAP7_75t_L) { } }\n")
    (tmp_path / "net.v").write_text(netlist(cells(1, 1) + ["fakeram_256x128"]))
    gds(tmp_path / "block.gds", ["block", "fakeram_256x128"])
    return tmp_path


def withdrawn(build, *extra):
    return run("check_withdrawn_macro.py", "--require", build / "lef", "--require", build / "lib",
               "--require", build / "net.v", "--require", build / "block.gds", *extra)


def test_withdrawn_clean_build_passes(clean_build):
    status, output = withdrawn(clean_build)
    assert status == 0, output
    assert "1 layouts scanned" in output


def test_withdrawn_in_netlist_fails(clean_build):
    (clean_build / "net.v").write_text(netlist(cells(1, 1) + ["fakeram7_256x256"]))
    status, output = withdrawn(clean_build)
    assert status == 1
    assert "net.v: fakeram7_256x256 at line 7" in output


def test_withdrawn_in_compressed_liberty_fails(clean_build):
    with gzip.open(clean_build / "lib" / "old.lib.gz", "wt") as handle:
        handle.write("library (old) {\n cell (FAKERAM7_256X256) { }\n}\n")
    status, output = withdrawn(clean_build)
    assert status == 1
    assert "old.lib.gz: fakeram7_256x256 at line 2" in output


def test_withdrawn_in_searched_def_fails(clean_build, tmp_path_factory):
    folder = tmp_path_factory.mktemp("results")
    (folder / "3_place.def").write_text("COMPONENTS 1 ;\n- m0 fakeram7_256x256 + FIXED ( 0 0 ) N ;\n")
    status, output = withdrawn(clean_build, "--search", folder)
    assert status == 1
    assert "3_place.def" in output


def test_withdrawn_gds_cell_fails(clean_build):
    gds(clean_build / "block.gds", ["block", "fakeram7_256x256"])
    status, output = withdrawn(clean_build)
    assert status == 1
    assert "cell fakeram7_256x256" in output


def test_withdrawn_missing_file_fails(clean_build):
    status, output = withdrawn(clean_build, "--require", clean_build / "final.gds")
    assert status == 1
    assert "final.gds: missing" in output


def test_withdrawn_empty_folder_fails(clean_build):
    (clean_build / "gds").mkdir()
    status, output = withdrawn(clean_build, "--require", clean_build / "gds")
    assert status == 1
    assert "holds no netlist" in output


def test_withdrawn_unreadable_gds_fails(clean_build):
    (clean_build / "block.gds").write_bytes(b"\x00\x06\x00\x02\x02\x58 not a layout")
    status, output = withdrawn(clean_build)
    assert status == 1
    assert "cannot be read" in output


# scan chains

FLOP = "  SDFHx1_ASAP7_75t_L {name} (.CLK(clk), .D(d), .SE(se), .SI({si}), .QN({qn}));"


def chain_netlist(broken=False, extra_inverter=False, fork=False, plain_flop=False, spare_flop=False):
    lines = ["module top (clk, d, se, scan_in, scan_out);", "  input clk;", "  input d;", "  input se;",
             "  input [1:0] scan_in;", "  output [1:0] scan_out;",
             "  wire a0, a1, a2, b0, b1, b2, bb, bi, bj, o1, low, high;"]
    lines.append(FLOP.format(name="\\f0.q[0]$_DFF_P_", si="scan_in[0]", qn="a0"))
    lines.append(FLOP.format(name="\\f0.q[1]$_DFF_P_", si="1'b0" if broken else "a0", qn="a1"))
    lines.append(FLOP.format(name="\\f0.q[2]$_DFF_P_", si="a1", qn="a2"))
    lines.append("  BUFx2_ASAP7_75t_L out0 (.A(a2), .Y(o1));")
    lines.append("  assign scan_out[0] = o1;")
    lines.append(FLOP.format(name="\\f1.q[0]$_DFF_P_", si="scan_in[1]", qn="b0"))
    lines.append("  DLLx1_ASAP7_75t_L lockup (.CLK(clk), .D(b0), .Q(bb));")
    lines.append("  INVx1_ASAP7_75t_L inv0 (.A(bb), .Y(bi));")
    lines.append("  INVx1_ASAP7_75t_L inv1 (.A(bi), .Y(bj));" if not extra_inverter
                 else "  BUFx2_ASAP7_75t_L inv1 (.A(bi), .Y(bj));")
    lines.append(FLOP.format(name="\\f1.q[1]$_DFF_P_", si="bj", qn="b1"))
    lines.append(FLOP.format(name="\\f1.q[2]$_DFF_P_", si="b1", qn="scan_out[1]"))
    if fork:
        lines.append(FLOP.format(name="\\f1.q[3]$_DFF_P_", si="b1", qn="b2"))
    if plain_flop:
        lines.append("  DFFHQNx1_ASAP7_75t_L plain (.CLK(clk), .D(d), .QN(b2));")
    if spare_flop:
        lines.append("  TIELOx1_ASAP7_75t_L spare_0_tie_low (.L(low));")
        lines.append("  TIEHIx1_ASAP7_75t_L spare_0_tie_high (.H(high));")
        lines.append("  DFFASRHQNx1_ASAP7_75t_L spare_0_flop (.CLK(low), .D(low), .RESETN(high), .SETN(high));")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


REPORT = """chain 0 length 3 lockups 0 head f0.q\\[0\\]$_DFF_P_ tail f0.q\\[2\\]$_DFF_P_
chain 1 length 3 lockups 1 head f1.q\\[0\\]$_DFF_P_ tail f1.q\\[2\\]$_DFF_P_
flops 6 mean 3.0 spread 0.0000
"""


def chains(tmp_path, report=REPORT, unscanned=(), **netlist_options):
    (tmp_path / "net.v").write_text(chain_netlist(**netlist_options))
    (tmp_path / "scan.rpt").write_text(report)
    listed = [word for pattern in unscanned for word in ("--unscanned", pattern)]
    return run("check_scan_chains.py", "--netlist", tmp_path / "net.v", "--report", tmp_path / "scan.rpt",
               "--plusargs", tmp_path / "scan.args", *listed)


def test_chains_good_netlist_passes(tmp_path):
    status, output = chains(tmp_path)
    assert status == 0, output
    assert "chain 1: 3 flops, 1 lockup latches, 5 inversions" in output
    assert (tmp_path / "scan.args").read_text().split() == [
        "+chains=2", "+chain_length_0=3", "+chain_invert_0=1", "+chain_length_1=3", "+chain_invert_1=1"]


def test_chains_retied_scan_input_fails(tmp_path):
    status, output = chains(tmp_path, broken=True)
    assert status == 1
    assert "chain 0 breaks after 1 flops, at net a0" in output
    assert "scan flops are on no chain" in output
    assert (tmp_path / "scan.args").exists()


def test_chains_odd_inverter_fails(tmp_path):
    status, output = chains(tmp_path, extra_inverter=True)
    assert status == 1
    assert "inverters besides its flops" in output


def test_chains_fork_fails(tmp_path):
    status, output = chains(tmp_path, fork=True)
    assert status == 1
    assert "chain 1 forks" in output


def test_chains_plain_flop_fails(tmp_path):
    status, output = chains(tmp_path, plain_flop=True)
    assert status == 1
    assert "1 flops are not scan flops, first plain" in output


def test_chains_listed_unscanned_flop_passes(tmp_path):
    status, output = chains(tmp_path, spare_flop=True, unscanned=["spare_*"])
    assert status == 0, output
    assert "1 flops left unscanned as spare_*" in output


def test_chains_unlisted_unscanned_flop_fails(tmp_path):
    status, output = chains(tmp_path, spare_flop=True, plain_flop=True, unscanned=["spare_*"])
    assert status == 1
    assert "1 flops are not scan flops, first plain" in output


def test_chains_unscanned_flop_without_the_option_fails(tmp_path):
    status, output = chains(tmp_path, spare_flop=True)
    assert status == 1
    assert "1 flops are not scan flops, first spare_0_flop" in output


def test_chains_unscanned_pattern_that_names_no_flop_fails(tmp_path):
    status, output = chains(tmp_path, unscanned=["spare_*", "unused_*"])
    assert status == 1
    assert "no plain flop is named spare_*" in output
    assert "no plain flop is named unused_*" in output


def test_chains_length_differs_from_report_fails(tmp_path):
    report = REPORT.replace("chain 0 length 3", "chain 0 length 4").replace("flops 6", "flops 7")
    status, output = chains(tmp_path, report=report)
    assert status == 1
    assert "chain 0 has 3 flops, the report 4" in output


def test_chains_unreadable_report_line_fails(tmp_path):
    status, output = chains(tmp_path, report=REPORT + "chain 2 is odd\n")
    assert status == 1
    assert "cannot read" in output


def test_chains_missing_report_fails(tmp_path):
    (tmp_path / "net.v").write_text(chain_netlist())
    status, output = run("check_scan_chains.py", "--netlist", tmp_path / "net.v", "--report", tmp_path / "none.rpt")
    assert status == 1
    assert "FAIL" in output
