import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).with_name("path_classes.py")


def run(tmp_path, text):
    paths = tmp_path / "paths.txt"
    paths.write_text(text)
    return subprocess.run([sys.executable, str(SCRIPT), str(paths)], capture_output=True, text=True)


def test_classes_and_counts(tmp_path):
    result = run(tmp_path, "u_mac_array.weight_operand[3]/CLK u_mac_array.g_lane[0].u_lane.product[15]/D -2.5\n"
                           "root_tvalid u_root_in.u_staged_gate.u_icg/ENA 10.0\n"
                           "u_combiner.a/CLK u_combiner.b/D 90.0\n")
    assert result.returncode == 0
    rows = {line[:28].strip(): line[28:].split() for line in result.stdout.splitlines()}
    assert rows["operand to product"][:3] == ["1", "1", "-2.5"]
    assert rows["stream inputs"][:3] == ["1", "0", "10.0"]
    assert rows["other"][:2] == ["0", "0"]
    assert rows["all"] == ["2", "1"]


def test_unreadable_line_fails(tmp_path):
    result = run(tmp_path, "u_a/CLK u_b/D\n")
    assert result.returncode != 0
    assert "cannot read" in result.stderr
