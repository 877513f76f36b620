import sys
from pathlib import Path

import pytest

SCRIPTS = Path(__file__).resolve().parent
sys.path.insert(0, str(SCRIPTS))

import macro_map_pictures  # noqa: E402
import model_first_entries  # noqa: E402
import pin_table  # noqa: E402
from layout_image import DefError  # noqa: E402

L_DIE = "DIEAREA ( 0 0 ) ( 0 236520 ) ( 165564 236520 ) ( 165564 118260 ) ( 331128 118260 ) ( 331128 0 ) ;"
L_OUTLINE = [(0, 0), (0, 236.52), (165.564, 236.52), (165.564, 118.26), (331.128, 118.26), (331.128, 0)]
PAIRS = ["u_feature_buffer.u_part_pair0", "u_feature_buffer.u_part_pair1", "u_feature_buffer.u_root_pair",
         "u_filter_memory.u_pair0", "u_filter_memory.u_pair1", "u_distance_transform.u_pair0",
         "u_distance_transform.u_pair1"]
MACRO_LEF = """MACRO fakeram_256x128
  CLASS BLOCK ;
  SIZE 16.720 BY 84.000 ;
  PIN clk
    DIRECTION INPUT ;
  END clk
END fakeram_256x128
"""


def write_def(path, components, pins=""):
    lines = ["VERSION 5.8 ;", "DESIGN dpm_scorer ;", "UNITS DISTANCE MICRONS 1000 ;", L_DIE,
             f"COMPONENTS {len(components)} ;"] + components + ["END COMPONENTS"]
    if pins:
        lines += [f"PINS {pins.count('- ')} ;", pins, "END PINS"]
    path.write_text("\n".join(lines + ["END DESIGN", ""]))
    return path


def macros(count):
    rows = []
    for index, pair in enumerate(PAIRS):
        for member, offset in (("u_lower", 21720), ("u_upper", 0)):
            rows.append(f"- {pair}.{member}.u_macro fakeram_256x128 + FIXED ( {1080 + offset} {1080 + 40000 * index} ) FS ;")
    return rows[:count]


def test_pin_on_each_edge():
    assert pin_table.edge_of((10.0, 0.0, 10.024, 0.384), L_OUTLINE)[0] == ("horizontal", 0)
    edge, along, inside = pin_table.edge_of((165.084, 124.0, 165.468, 124.024), L_OUTLINE)
    assert edge == ("vertical", 165.564) and along == pytest.approx(124.012) and inside == pytest.approx(0.096)
    assert pin_table.edge_name(edge, L_OUTLINE) == "notch, vertical"
    assert pin_table.edge_name(("horizontal", 118.26), L_OUTLINE) == "notch, horizontal"


def test_pin_off_every_edge_fails():
    with pytest.raises(DefError, match="lies on no edge"):
        pin_table.edge_of((100.0, 100.0, 100.024, 100.384), L_OUTLINE)


def test_pin_table_of_a_layout_without_pins_fails(tmp_path, capsys, monkeypatch):
    path = write_def(tmp_path / "no_pins.def", macros(14))
    monkeypatch.setattr(sys, "argv", ["pin_table.py", str(path), "--run", "test"])
    assert pin_table.main() == 1
    assert "no PINS section" in capsys.readouterr().out


def test_pin_table_groups_by_interface(tmp_path, capsys, monkeypatch):
    pins = "\n".join([
        "- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M7 ( -16 -192 ) ( 16 192 ) + FIXED ( 112336 192 ) N ;",
        "- part_tdata[0] + NET part_tdata[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -192 -12 ) ( 192 12 ) + FIXED ( 165276 124044 ) N ;",
        "- part_tdata[1] + NET part_tdata[1] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -192 -16 ) ( 192 16 ) + FIXED ( 165276 125600 ) N ;",
    ])
    path = write_def(tmp_path / "pins.def", macros(14), pins)
    monkeypatch.setattr(sys, "argv", ["pin_table.py", str(path), "--run", "test"])
    assert pin_table.main() == 0
    rows = {line.split()[0]: line for line in capsys.readouterr().out.splitlines() if line.startswith(("clocks", "part"))}
    assert "124.044 to 125.600" in rows["part"] and "M4 and M6" in rows["part"] and rows["part"].rstrip().endswith("96")
    assert "bottom" in rows["clocks,"]


def test_layout_with_a_missing_macro_fails(tmp_path):
    lef = tmp_path / "fakeram.lef"
    lef.write_text(MACRO_LEF)
    path = write_def(tmp_path / "thirteen.def", macros(13))
    with pytest.raises(DefError, match="13 macros"):
        macro_map_pictures.layout_macros(str(path), [lef])


def test_pin_side_follows_orientation(tmp_path):
    lef = tmp_path / "fakeram.lef"
    lef.write_text(MACRO_LEF)
    outline, found = macro_map_pictures.layout_macros(str(write_def(tmp_path / "all.def", macros(14))), [lef])
    assert [value for point in outline for value in point] == pytest.approx([value for point in L_OUTLINE for value in point])
    assert {macro_map_pictures.PIN_SIDE[orientation] for *_, orientation in found} == {"left"}
    assert macro_map_pictures.PIN_SIDE["S"] == "right" and macro_map_pictures.PIN_SIDE["FN"] == "right"


def test_rectangle_has_no_notch():
    with pytest.raises(DefError, match="not an L"):
        macro_map_pictures.notch_box([(0, 0), (0, 10), (20, 10), (20, 0)])


def arc_model(tmp_path, name, scan_out=True, unit="1ps"):
    def pin(pin_name, kind, clock, values):
        table = "rise_constraint" if kind != "rising_edge" else "cell_rise"
        return (f'  pin ("{pin_name}") {{\n    timing () {{\n      related_pin : "{clock}";\n'
                f'      timing_type : {kind};\n      {table} (table) {{\n        index_1 ("1, 2");\n'
                f'        values ("{values}");\n      }}\n    }}\n  }}\n')
    pins = [pin("core_rst_n", "setup_rising", "core_clk", "-10.0, -20.0"),
            pin("core_rst_n", "hold_rising", "core_clk", "150.0, 160.5"),
            pin("fabric_rst_n", "setup_rising", "core_clk", "-5.0, -6.0"),
            pin("fabric_rst_n", "setup_rising", "fabric_clk", "-7.0, -8.0"),
            pin("fabric_rst_n", "hold_rising", "core_clk", "140.0, 141.0"),
            pin("fabric_rst_n", "hold_rising", "fabric_clk", "130.0, 131.0"),
            pin("scan_in[0]", "setup_rising", "fabric_clk", "-1.0, -2.0"),
            pin("scan_in[1]", "setup_rising", "core_clk", "-3.0, 4.0"),
            pin("scan_in[15]", "setup_rising", "core_clk", "-9.0, 1.0")]
    if scan_out:
        pins.append(pin("scan_out[0]", "rising_edge", "core_clk", "300.0, 310.0"))
    text = f'library (x) {{\n  time_unit : "{unit}";\ncell (dpm_scorer) {{\n' + "".join(pins) + "}\n}\n"
    path = tmp_path / name
    path.write_text(text)
    return path


def test_arc_ranges_cover_whole_tables(tmp_path):
    ranges = model_first_entries.arc_ranges(arc_model(tmp_path, "ff.lib"))
    table = {(label, kind, clock): (low, high) for label, kind, clock, low, high in ranges}
    assert table[("core_rst_n", "hold", "core_clk")] == (150.0, 160.5)
    assert table[("scan_in[15:1]", "setup", "core_clk")] == (-9.0, 4.0)
    assert table[("scan_out", "rising_edge", "core_clk")] == (300.0, 310.0)


def test_arc_ranges_fail_on_a_missing_arc(tmp_path):
    with pytest.raises(SystemExit, match="no rising_edge arc of scan_out"):
        model_first_entries.arc_ranges(arc_model(tmp_path, "bad.lib", scan_out=False))


def test_arc_ranges_fail_on_a_model_not_in_ps(tmp_path):
    with pytest.raises(SystemExit, match="not in ps"):
        model_first_entries.arc_ranges(arc_model(tmp_path, "ns.lib", unit="1ns"))
