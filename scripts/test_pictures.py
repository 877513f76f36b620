import subprocess
import sys
from pathlib import Path

import pytest

SCRIPTS = Path(__file__).resolve().parent
sys.path.insert(0, str(SCRIPTS))

from congestion_image import GcellError, figures, read_gcells, within  # noqa: E402
from layout_image import free_corner, outward, reflex_corner  # noqa: E402

L_OUTLINE = [(0, 0), (0, 2000), (1000, 2000), (1000, 1000), (2000, 1000), (2000, 0)]


def gcells(path, rows, header="x0,y0,x1,y1,M2_capacity,M2_usage,M3_capacity,M3_usage"):
    lines = ["# dbu 1000", "# die " + " ".join(f"{x} {y}" for x, y in L_OUTLINE),
             "# macro m0 0 0 500 500", header]
    path.write_text("\n".join(lines + [",".join(map(str, row)) for row in rows]) + "\n")
    return path


def test_figures_of_a_window(tmp_path):
    rows = [(0, 0, 500, 500, 10, 5, 10, 11),
            (500, 0, 1000, 500, 10, 9, 10, 4),
            (1500, 0, 2000, 500, 10, 12, 0, 0),
            (500, 500, 1000, 1000, 0, 1, 10, 10),
            (1500, 1500, 2000, 2000, 10, 20, 10, 20),
            (900, 900, 1100, 1100, 10, 14, 10, 10)]
    dbu, die, macros, layers, read = read_gcells(gcells(tmp_path / "g.csv", rows))
    assert (dbu, die, layers) == (1000, L_OUTLINE, ["M2", "M3"])
    assert macros == [("m0", 0, 0, 500, 500)]
    inside = figures(list(within(read, die, [0, 0, 1000, 1000])), layers)
    assert inside["M2"][0] == pytest.approx(0.9) and inside["M2"][2] == 1
    assert inside["M3"][0] == pytest.approx(1.1) and inside["M3"][1] == (250, 250) and inside["M3"][2] == 1
    whole = figures(list(within(read, die)), layers)
    assert whole["M2"][2] == 3 and whole["M2"][0] == pytest.approx(1.4)


def test_gcell_line_of_another_width_fails(tmp_path):
    path = gcells(tmp_path / "g.csv", [(0, 0, 500, 500, 10, 5, 10)])
    with pytest.raises(GcellError, match="has 7 fields"):
        read_gcells(path)


def test_header_without_pairs_fails(tmp_path):
    path = gcells(tmp_path / "g.csv", [(0, 0, 500, 500, 10, 5)], header="x0,y0,x1,y1,M2_capacity,M3_usage")
    with pytest.raises(GcellError, match="no capacity and usage pair"):
        read_gcells(path)


def test_congestion_picture_of_an_outline_without_corner_fails(tmp_path):
    path = tmp_path / "g.csv"
    path.write_text("# dbu 1000\n# die 0 0 0 1000 1000 1000 1000 0\nx0,y0,x1,y1,M2_capacity,M2_usage\n0,0,500,500,10,5\n")
    result = subprocess.run([sys.executable, str(SCRIPTS / "congestion_image.py"), str(path), str(tmp_path / "c.png")],
                            capture_output=True, text=True, timeout=60)
    assert result.returncode == 1
    assert "no inner corner" in result.stdout


def test_outline_corner_and_normals():
    assert reflex_corner(L_OUTLINE) == (1000, 1000)
    assert free_corner(L_OUTLINE) == (1000, 1000, 2000, 2000)
    assert outward(L_OUTLINE, 500, 0) == (0, -1)
    assert outward(L_OUTLINE, 1000, 1500) == (1, 0)
    assert outward(L_OUTLINE, 1500, 1000) == (0, 1)
    assert outward(list(reversed(L_OUTLINE)), 0, 700) == (-1, 0)
