import subprocess
import sys
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent

CELLS = [
    "- spare_10_inverter_0 INVx1_ASAP7_75t_L + PLACED ( 5400 1350 ) FS ;",
    "- _012345_ NAND2x1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;",
    "- spare_2_flop DFFASRHQNx1_ASAP7_75t_L\n    + PLACED ( 2160 1080 ) N ;",
    "- FILLER_0_1 FILLERxp5_ASAP7_75t_L + PLACED ( 1026 1080 ) N ;",
    "- spare_2_tie_low TIELOx1_ASAP7_75t_L + PLACED ( 3780 1080 ) N ;",
]


def write_def(path, components):
    text = ["VERSION 5.8 ;", "DESIGN top ;", "UNITS DISTANCE MICRONS 1000 ;",
            "DIEAREA ( 0 0 ) ( 20000 20000 ) ;", f"COMPONENTS {len(components)} ;"]
    text += [f"    {component}" for component in components]
    text += ["END COMPONENTS", "END DESIGN"]
    path.write_text("\n".join(text) + "\n")
    return path


def run(def_file, out):
    result = subprocess.run([sys.executable, str(SCRIPTS / "spare_cells.py"), str(def_file), str(out),
                             "--layout", "abc1234"], capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def test_spares_are_listed_by_group(tmp_path):
    out = tmp_path / "spares.txt"
    status, output = run(write_def(tmp_path / "a.def", CELLS), out)
    assert status == 0, output
    lines = out.read_text().splitlines()
    assert lines[1] == "# Written by scripts/spare_cells.py from the layout of abc1234."
    assert lines[2] == "# 3 cells in 2 groups, tie cells included."
    assert lines[3].split() == ["instance", "cell", "x_um", "y_um", "orientation", "group"]
    assert [line.split() for line in lines[4:]] == [
        ["spare_2_flop", "DFFASRHQNx1_ASAP7_75t_L", "2.160", "1.080", "N", "2"],
        ["spare_2_tie_low", "TIELOx1_ASAP7_75t_L", "3.780", "1.080", "N", "2"],
        ["spare_10_inverter_0", "INVx1_ASAP7_75t_L", "5.400", "1.350", "FS", "10"],
    ]


def test_layout_without_spares_fails(tmp_path):
    out = tmp_path / "spares.txt"
    out.write_text("from an earlier run\n")
    status, output = run(write_def(tmp_path / "a.def", CELLS[1:2] + CELLS[3:4]), out)
    assert status == 1
    assert "no spare cells" in output
    assert not out.exists()


def test_spare_outside_the_naming_fails(tmp_path):
    status, output = run(write_def(tmp_path / "a.def", CELLS + ["- spare_cell INVx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;"]),
                         tmp_path / "spares.txt")
    assert status == 1
    assert "spare_cell is named spare_ but not spare_<group>_<kind>" in output


def test_unplaced_spare_fails(tmp_path):
    status, output = run(write_def(tmp_path / "a.def", CELLS + ["- spare_3_nand_0 NAND2x1_ASAP7_75t_L ;"]),
                         tmp_path / "spares.txt")
    assert status == 1
    assert "spare_3_nand_0 is not placed" in output
