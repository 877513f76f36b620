import subprocess
import sys
from pathlib import Path

import pytest

SCRIPTS = Path(__file__).parent

# an L of 20 x 10 um with the notch from (10, 5), in the form the router writes
OUTLINE = ["--die", "20", "10", "--notch", "10", "5"]
PINS = {
    "bus_in": ("SIGNAL", "M5", (3.0, 0.0, 3.024, 0.384)),
    "feature": ("SIGNAL", "M4", (9.616, 7.0, 10.0, 7.024)),
    "ready": ("SIGNAL", "M5", (14.0, 4.616, 14.024, 5.0)),
    "VDD": ("POWER", "M9", (2.0, 0.5, 3.6, 9.5)),
    "VSS": ("GROUND", "M9", (6.0, 0.5, 7.6, 9.5)),
}
FULL = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


def lef(pins=PINS, obstructions=None):
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "UNITS", "    DATABASE MICRONS 1000 ;",
             "END UNITS", "", "MACRO block", "  FOREIGN block 0 0 ;", "  CLASS BLOCK ;", "  SIZE 20 BY 10 ;"]
    for name, (use, layer, rect) in pins.items():
        lines += [f"  PIN {name}", "    DIRECTION INPUT ;", f"    USE {use} ;", "    PORT", f"      LAYER {layer} ;",
                  "        RECT {} {} {} {} ;".format(*rect), "    END", f"  END {name}"]
    lines.append("  OBS")
    for layer, rects in (obstructions if obstructions is not None else [(layer, [(0, 0, 20, 10)]) for layer in FULL]):
        lines.append(f"    LAYER {layer} ;")
        lines += ["      RECT {} {} {} {} ;".format(*rect) for rect in rects]
    lines += ["  END", "END block", "", "END LIBRARY"]
    return "\n".join(lines) + "\n"


def run(script, *args):
    result = subprocess.run([sys.executable, str(SCRIPTS / script), *map(str, args)], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def abstract(tmp_path, pins=PINS):
    written = tmp_path / "written.lef"
    written.write_text(lef(pins))
    fixed = tmp_path / "abstract.lef"
    status, output = run("abstract_lef.py", written, fixed, *OUTLINE, "--clearance", "0.072",
                         "--free-layers", "M8", "M9")
    assert status == 0, output
    return fixed


def check(path, *extra):
    return run("check_abstract.py", path, *OUTLINE, *extra)


def test_abstract_over_the_l_passes(tmp_path):
    status, output = check(abstract(tmp_path, dict(PINS, feature=("SIGNAL", "M4", (9.616, 7.0, 10.0, 7.024)))))
    assert status == 0, output
    assert output.rstrip().endswith("check-abstract: PASS")


def test_written_abstract_blocks_the_notch(tmp_path):
    written = tmp_path / "written.lef"
    written.write_text(lef())
    status, output = check(written)
    assert status == 1
    assert "obstruction on M1 at 0.000 0.000 20.000 10.000 enters the notch" in output
    assert "signal pin bus_in is covered by an obstruction on M5" in output


def test_obstruction_in_the_notch_fails(tmp_path):
    text = abstract(tmp_path).read_text().replace("  OBS\n", "  OBS\n    LAYER M3 ;\n      RECT 12 6 13 7 ;\n")
    bad = tmp_path / "notch.lef"
    bad.write_text(text)
    status, output = check(bad)
    assert status == 1
    assert "obstruction on M3 at 12.000 6.000 13.000 7.000 enters the notch" in output


def test_pin_off_its_edge_fails(tmp_path):
    inset = dict(PINS, feature=("SIGNAL", "M4", (9.52, 7.0, 9.904, 7.024)))
    status, output = check(abstract(tmp_path, inset))
    assert status == 1
    assert "signal pin feature lies 0.096 um off the notch vertical edge" in output


def test_signal_pin_above_m7_fails(tmp_path):
    high = dict(PINS, bus_in=("SIGNAL", "M8", (3.0, 0.0, 3.04, 0.384)))
    status, output = check(abstract(tmp_path, high))
    assert status == 1
    assert "signal pin bus_in is on M8, above M7" in output


def test_supply_pin_without_m9_fails(tmp_path):
    low = dict(PINS, VSS=("GROUND", "M7", (6.0, 0.5, 7.6, 9.5)))
    status, output = check(abstract(tmp_path, low))
    assert status == 1
    assert "supply pin VSS has no shape on M9" in output


def test_pin_on_another_edge_fails(tmp_path):
    status, output = check(abstract(tmp_path), "--edge", "ready=notch vertical edge", "--edge", "*=bottom edge")
    assert status == 1
    assert "signal pin ready sits on the notch horizontal edge, not the notch vertical edge" in output
    assert "signal pin feature sits on the notch vertical edge, not the bottom edge" in output


def test_outline_from_def(tmp_path):
    layout = tmp_path / "block.def"
    layout.write_text("VERSION 5.8 ;\nDESIGN block ;\nUNITS DISTANCE MICRONS 2000 ;\n"
                      "DIEAREA ( 0 0 ) ( 0 20000 ) ( 20000 20000 ) ( 20000 10000 ) ( 40000 10000 ) ( 40000 0 ) ;\n")
    status, output = run("check_abstract.py", abstract(tmp_path), "--def", layout)
    assert status == 0, output


@pytest.mark.parametrize("args", [["--def", "missing.def"], []])
def test_no_outline_fails(tmp_path, args):
    status, output = run("check_abstract.py", abstract(tmp_path), *args)
    assert status == 1
    assert "check-abstract: FAIL cannot check" in output
