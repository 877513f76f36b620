import os
import subprocess
import sys

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, "check_floorplan.py")
CONFIG = os.path.join(HERE, "..", "flow", "config.mk")

WIDTH = 331128
HEIGHT = 236520
CHAINS = 16
CHAIN_LENGTH = 1771

# pair, inner and outer origin, orientation (taken from a floorplan of this outline)
MACROS = [
    ("u_distance_transform.u_pair1", (73712, 1080), (95432, 1080), "FS"),
    ("u_filter_memory.u_pair0", (168064, 1080), (146344, 1080), "S"),
    ("u_filter_memory.u_pair1", (218976, 1080), (240696, 1080), "FS"),
    ("u_feature_buffer.u_root_pair", (291608, 1080), (313328, 1080), "FS"),
    ("u_distance_transform.u_pair0", (22800, 50856), (1080, 50856), "S"),
    ("u_feature_buffer.u_part_pair1", (22800, 151440), (1080, 151440), "FN"),
    ("u_feature_buffer.u_part_pair0", (85282, 151440), (63562, 151440), "FN"),
]


def layout(**changes):
    design = {
        "macros": {f"{pair}.{half}.u_macro": (origin, orient)
                   for pair, inner, outer, orient in MACROS
                   for half, origin in (("u_lower", inner), ("u_upper", outer))},
        "cell_place": (120000, 100000),
        "pins": {"part_tdata[0]": ("M4", (165372, 150000), "vertical"),
                 "root_tdata[0]": ("M5", (200000, 118068), "horizontal"),
                 "detect_tvalid": ("M5", (5772, 192), "horizontal"),
                 "scan_en": ("M7", (120000, 192), "horizontal"),
                 "core_clk": ("M5", (110000, 192), "horizontal"),
                 "fabric_clk": ("M7", (112000, 192), "horizontal")},
        "chains": [[f"chain{chain}.flop{index}" for index in range(CHAIN_LENGTH)] for chain in range(CHAINS)],
        "fabric_flops": 10,
        "lockup": True,
        "enable_tree": True,
        "signal_layer": None,
        "extra": "",
    }
    design.update(changes)
    for chain in range(CHAINS):
        design["pins"].setdefault(f"scan_in[{chain}]", ("M5", (130000 + 1500 * chain, 192), "horizontal"))
        design["pins"].setdefault(f"scan_out[{chain}]", ("M7", (160000 + 1500 * chain, 192), "horizontal"))
    return design


def enable_tree(flops, buffered, fanout=24):
    loads = [f"( {flop} SE )" for flop in flops]
    nets = []
    buffers = []
    level = 0
    while buffered and len(loads) > fanout:
        upper = []
        for group in range(0, len(loads), fanout):
            buffer = f"enable_buffer_{level}_{group // fanout}"
            buffers.append(buffer)
            nets.append(f"- {buffer}_net ( {buffer} Y ) {' '.join(loads[group:group + fanout])} + USE SIGNAL ;")
            upper.append(f"( {buffer} A )")
        loads = upper
        level += 1
    nets.append(f"- scan_en ( PIN scan_en ) {' '.join(loads)} + USE SIGNAL ;")
    return nets, buffers


def write_def(path, design):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN dpm_scorer ;",
             "UNITS DISTANCE MICRONS 1000 ;",
             f"DIEAREA ( 0 0 ) ( 0 {HEIGHT} ) ( {WIDTH // 2} {HEIGHT} ) ( {WIDTH // 2} {HEIGHT // 2} ) "
             f"( {WIDTH} {HEIGHT // 2} ) ( {WIDTH} 0 ) ;",
             "ROW ROW_0 asap7sc7p5t 50000 50000 N DO 1000 BY 1 STEP 54 0 ;"]
    lines.append(design["extra"])

    flops = [flop for chain in design["chains"] for flop in chain]
    components = [f"- {name} fakeram_256x128 + FIXED ( {x} {y} ) {orient} ;"
                  for name, ((x, y), orient) in design["macros"].items()]
    x, y = design["cell_place"]
    components += [f"- {flop} SDFHx1_ASAP7_75t_R + PLACED ( {x} {y} ) N ;" for flop in flops]
    components += [f"- out_buffer{chain} BUFx2_ASAP7_75t_R + PLACED ( {x} {y} ) N ;" for chain in range(CHAINS)]
    enable_nets, enable_buffers = enable_tree(flops, design["enable_tree"])
    components += [f"- {buffer} BUFx4_ASAP7_75t_R + PLACED ( {x} {y} ) N ;" for buffer in enable_buffers]
    if design["lockup"]:
        components.append(f"- lockup0 DLLx1_ASAP7_75t_R + PLACED ( {x} {y} ) N ;")
    lines += [f"COMPONENTS {len(components)} ;"] + components + ["END COMPONENTS"]

    pins = []
    for name, (layer, (px, py), direction) in design["pins"].items():
        shape = "( -12 -192 ) ( 12 192 )" if direction == "horizontal" else "( -192 -12 ) ( 192 12 )"
        pins.append(f"- {name} + NET {name} + DIRECTION INPUT + USE SIGNAL + PORT + LAYER {layer} {shape} "
                    f"+ FIXED ( {px} {py} ) N ;")
    pins += [f"- {net} + NET {net} + SPECIAL + DIRECTION INOUT + USE {use} + PORT + LAYER M9 ( -800 -800 ) ( 800 800 ) "
             f"+ FIXED ( 10000 10000 ) N ;" for net, use in (("VDD", "POWER"), ("VSS", "GROUND"))]
    lines += [f"PINS {len(pins)} ;"] + pins + ["END PINS"]

    special = [f"- {net} ( PIN {net} ) + ROUTED M8 1600 + SHAPE STRIPE ( 2000 2000 ) ( 100000 2000 ) "
               f"NEW M9 1600 + SHAPE STRIPE ( 2000 2000 ) ( 2000 100000 ) + USE {use} ;"
               for net, use in (("VDD", "POWER"), ("VSS", "GROUND"))]
    lines += [f"SPECIALNETS {len(special)} ;"] + special + ["END SPECIALNETS"]

    nets = []
    routing = f" + ROUTED {design['signal_layer']} ( 1000 1000 ) ( 5000 * )" if design["signal_layer"] else ""
    fabric = set(design["chains"][0][:design["fabric_flops"]])
    for index, chain in enumerate(design["chains"]):
        name = f"scan_in[{index}]"
        previous = f"( PIN scan_in[{index}] )"
        for position, flop in enumerate(chain):
            if index == 0 and position == design["fabric_flops"] and design["lockup"]:
                nets.append(f"- {name} {previous} ( lockup0 D ) + USE SIGNAL ;")
                name = "lockup0_q"
                previous = "( lockup0 Q )"
            nets.append(f"- {name} {previous} ( {flop} SI ){routing} + USE SIGNAL ;")
            name = f"net_{flop}_qn"
            previous = f"( {flop} QN )"
        nets.append(f"- net_chain{index}_tail {previous} ( out_buffer{index} A ) + USE SIGNAL ;")
        nets.append(f"- scan_out[{index}] ( out_buffer{index} Y ) ( PIN scan_out[{index}] ) + USE SIGNAL ;")
    nets += enable_nets
    lockup_clock = " ( lockup0 CLK )" if design["lockup"] else ""
    nets.append("- fabric_clk ( PIN fabric_clk )" + "".join(f" ( {flop} CLK )" for flop in sorted(fabric))
                + lockup_clock + " + USE CLOCK ;")
    nets.append("- core_clk ( PIN core_clk )" + "".join(f" ( {flop} CLK )" for flop in flops if flop not in fabric)
                + " + USE CLOCK ;")
    lines += [f"NETS {len(nets)} ;"] + nets + ["END NETS", "END DESIGN"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run_check(tmp_path, design, placed_text=None):
    floorplan = tmp_path / "floorplan.def"
    placed = tmp_path / "placed.def"
    write_def(floorplan, layout())
    write_def(placed, design)
    if placed_text is not None:
        placed.write_text(placed_text(placed.read_text()))
    result = subprocess.run([sys.executable, CHECK, "--config", CONFIG, "--floorplan", str(floorplan),
                             "--placed", str(placed)], capture_output=True, text=True)
    return result.returncode, result.stdout


def failures(output):
    return [line for line in output.splitlines() if line.startswith("FAIL")]


def test_good_layout_passes(tmp_path):
    code, output = run_check(tmp_path, layout())
    assert code == 0, output
    assert not failures(output)


def test_die_off_the_hand_off_outline_fails(tmp_path):
    def shrink(text):
        return text.replace(f"( {WIDTH} {HEIGHT // 2} ) ( {WIDTH} 0 )", f"( {WIDTH - 216} {HEIGHT // 2} ) ( {WIDTH - 216} 0 )")

    code, output = run_check(tmp_path, layout(), placed_text=shrink)
    floorplan = tmp_path / "floorplan.def"
    floorplan.write_text(shrink(floorplan.read_text()))
    result = subprocess.run([sys.executable, CHECK, "--config", CONFIG, "--floorplan", str(floorplan),
                             "--placed", str(tmp_path / "placed.def")], capture_output=True, text=True)
    assert result.returncode == 1
    assert any("hand-off outline" in line for line in failures(result.stdout)), result.stdout


def test_moved_macro_fails(tmp_path):
    design = layout()
    design["macros"]["u_filter_memory.u_pair0.u_lower.u_macro"] = ((120000, 60000), "FE")
    code, output = run_check(tmp_path, design)
    assert code == 1
    assert any("filter0 pair" in line for line in failures(output)), output


def test_macro_turned_outward_fails(tmp_path):
    design = layout()
    for half in ("u_lower", "u_upper"):
        origin, _ = design["macros"][f"u_feature_buffer.u_root_pair.{half}.u_macro"]
        design["macros"][f"u_feature_buffer.u_root_pair.{half}.u_macro"] = (origin, "FN")
    code, output = run_check(tmp_path, design)
    assert code == 1
    assert any("root orientation" in line for line in failures(output)), output


def test_macro_past_core_edge_fails(tmp_path):
    design = layout()
    for half, x in (("u_lower", 22800), ("u_upper", 1080)):
        design["macros"][f"u_feature_buffer.u_part_pair1.{half}.u_macro"] = ((x, 151464), "FN")
    code, output = run_check(tmp_path, design)
    assert code == 1
    assert any("part1 in core" in line for line in failures(output)), output


def test_cell_in_notch_fails(tmp_path):
    code, output = run_check(tmp_path, layout(cell_place=(250000, 200000)))
    assert code == 1
    assert any("notch keep-out" in line for line in failures(output)), output


def test_cell_in_channel_fails(tmp_path):
    code, output = run_check(tmp_path, layout(cell_place=(92000, 19000)))
    assert code == 1
    assert any("macro halos" in line for line in failures(output)), output


def test_feature_pin_on_bottom_fails(tmp_path):
    design = layout()
    design["pins"]["part_tdata[0]"] = ("M5", (90000, 192), "horizontal")
    code, output = run_check(tmp_path, design)
    assert code == 1
    assert any("pin sides" in line for line in failures(output)), output


def test_signal_on_m8_fails(tmp_path):
    code, output = run_check(tmp_path, layout(signal_layer="M8"))
    assert code == 1
    assert any("M8 and M9 signal-free" in line for line in failures(output)), output


def test_unbalanced_chains_fail(tmp_path):
    design = layout()
    moved = design["chains"][0][-60:]
    design["chains"][0] = design["chains"][0][:-60]
    design["chains"][1] = design["chains"][1] + moved
    code, output = run_check(tmp_path, design)
    assert code == 1
    assert any("scan balance" in line for line in failures(output)), output


def test_chain_ending_on_synchronizer_fails(tmp_path):
    design = layout()
    design["chains"][3][-1] = "u_config_sync.u_request_sync.first_stage"
    code, output = run_check(tmp_path, design)
    assert code == 1
    assert any("synchronizer" in line for line in failures(output)), output


def test_chain_ending_on_other_sync_register_passes(tmp_path):
    design = layout()
    design["chains"][3][-1] = "u_config_sync.cfg_cost[219]"
    code, output = run_check(tmp_path, design)
    assert not any("synchronizer" in line for line in failures(output)), output


def test_unbuffered_scan_enable_fails(tmp_path):
    code, output = run_check(tmp_path, layout(enable_tree=False))
    assert code == 1
    assert any("scan enable tree" in line for line in failures(output)), output


def test_domain_crossing_without_lockup_fails(tmp_path):
    code, output = run_check(tmp_path, layout(lockup=False))
    assert code == 1
    assert any("fabric_clk > core_clk" in line for line in failures(output)), output


def test_unreadable_statement_fails(tmp_path):
    code, output = run_check(tmp_path, layout(), lambda text: text.replace("DESIGN dpm_scorer ;", "DESIGN dpm_scorer ;\nBOGUS 1 ;"))
    assert code == 2
    assert "cannot read statement" in output


def test_missing_def_fails(tmp_path):
    floorplan = tmp_path / "floorplan.def"
    write_def(floorplan, layout())
    result = subprocess.run([sys.executable, CHECK, "--config", CONFIG, "--floorplan", str(floorplan),
                             "--placed", str(tmp_path / "absent.def")], capture_output=True, text=True)
    assert result.returncode == 2
    assert "no DEF" in result.stdout
