import re
import subprocess
import sys
from pathlib import Path

import pytest

SCRIPTS = Path(__file__).parent
VIEWS = SCRIPTS.parent / "views"
LEF = VIEWS / "dpm_scorer.lef"
CHAINS = VIEWS / "dpm_scorer_scan_chains.txt"
MODELS = sorted(VIEWS.glob("dpm_scorer_*_*.lib"))


def compare(kind, old, new, *extra):
    result = subprocess.run([sys.executable, str(SCRIPTS / "compare_views.py"), kind, str(old), str(new),
                             *map(str, extra)], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def planted(tmp_path, source, text, name=None):
    path = tmp_path / (name or source.name)
    path.write_text(text)
    return path


def replace_once(text, old, new):
    assert text.count(old) == 1, f"{old!r} occurs {text.count(old)} times"
    return text.replace(old, new)


def differences(output):
    match = re.search(r"compare-views: (\d+) differences?", output)
    assert match, output
    return int(match.group(1))


def test_release_views_are_committed():
    assert LEF.is_file() and CHAINS.is_file()
    assert len(MODELS) == 6, MODELS


# equal views

def test_abstract_equals_itself():
    status, output = compare("lef", LEF, LEF)
    assert status == 0, output
    assert "(340 pins, 642 obstruction rectangles)" in output
    assert output.rstrip().endswith("compare-views: lef EQUAL")


@pytest.mark.parametrize("model", MODELS, ids=lambda path: path.stem)
def test_model_equals_itself(model):
    status, output = compare("liberty", model, model)
    assert status == 0, output
    assert differences(output) == 0
    assert re.search(r"[1-9]\d* table entries compared", output), output
    assert output.rstrip().endswith("compare-views: liberty EQUAL")


def test_chains_equal_themselves():
    status, output = compare("scan", CHAINS, CHAINS)
    assert status == 0, output
    assert "(16 chains, 19446 flops)" in output


# abstracts with a planted change

def pin_rect(text, pin):
    block = re.search(rf"  PIN {re.escape(pin)}\n(.*?)\n  END {re.escape(pin)}\n", text, re.S)
    return re.search(r"RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", block.group(1))


def test_moved_pin_is_found(tmp_path):
    text = LEF.read_text()
    rect = pin_rect(text, "ahb_haddr[0]")
    x0, y0, x1, y1 = (float(value) for value in rect.groups())
    moved = rect.group(0).replace(rect.group(1), f"{x0 + 0.216:g}").replace(rect.group(3), f"{x1 + 0.216:g}")
    status, output = compare("lef", LEF, planted(tmp_path, LEF, replace_once(text, rect.group(0), moved)))
    assert status == 1, output
    assert f"changed pin ahb_haddr[0]: M7 ({x0:g} {y0:g} {x1:g} {y1:g}) -> M7 ({x0 + 0.216:g} {y0:g} {x1 + 0.216:g} {y1:g})" in output
    assert differences(output) == 1


def test_changed_obstruction_is_found(tmp_path):
    text = LEF.read_text()
    obstructions = text[text.index("\n  OBS\n"):]
    layer = re.findall(r"LAYER (\S+) ;", obstructions)[-1]
    last = re.findall(r"RECT [^;\n]+;", obstructions)[-1]
    lowered = re.sub(r" ([\d.]+) ;$", " 117 ;", last)
    status, output = compare("lef", LEF, planted(tmp_path, LEF, text[:text.rindex(last)] + lowered
                                                 + text[text.rindex(last) + len(last):]))
    assert status == 1, output
    x0, y0, x1, y1 = (f"{float(value):g}" for value in last.split()[1:5])
    assert f"changed obstruction on {layer}: {layer} ({x0} {y0} {x1} {y1}) -> {layer} ({x0} {y0} {x1} 117)" in output
    assert differences(output) == 1


def test_removed_obstruction_and_pin_are_found(tmp_path):
    text = LEF.read_text()
    last = re.findall(r"\n\s+RECT [^;\n]+;", text)[-1]
    text = text[:text.rindex(last)] + text[text.rindex(last) + len(last):]
    pin = re.search(r"  PIN ahb_haddr\[1\]\n.*?\n  END ahb_haddr\[1\]\n", text, re.S).group(0)
    text = replace_once(text, pin, "")
    status, output = compare("lef", LEF, planted(tmp_path, LEF, text))
    assert status == 1, output
    assert re.search(r"removed obstruction on \S+ shape", output)
    assert "removed pin ahb_haddr[1] (INPUT SIGNAL, M" in output
    assert "1 removed" not in output and "(2 removed)" in output


def test_changed_size_direction_and_added_pin_are_found(tmp_path):
    text = LEF.read_text()
    text = replace_once(text, "SIZE 331.128 BY 236.52 ;", "SIZE 331.128 BY 237 ;")
    block = re.search(r"  PIN ahb_hready\n.*?\n  END ahb_hready\n", text, re.S).group(0)
    turned = block.replace("DIRECTION INPUT", "DIRECTION OUTPUT")
    text = replace_once(text, block, turned + block.replace("ahb_hready", "ahb_hspare"))
    status, output = compare("lef", LEF, planted(tmp_path, LEF, text))
    assert status == 1, output
    assert "changed size: 331.128 x 236.52 -> 331.128 x 237 um" in output
    assert "changed pin ahb_hready direction: INPUT -> OUTPUT" in output
    assert "added pin ahb_hspare (INPUT SIGNAL" in output
    assert "(1 added, 2 changed)" in output


@pytest.mark.parametrize("case, edit, message", [
    ("cut short", lambda text: text[:len(text) // 2], "the file ends inside"),
    ("no END LIBRARY", lambda text: replace_once(text, "END LIBRARY", ""), "no END LIBRARY"),
    ("no macro", lambda text: text[:text.index("MACRO")] + "END LIBRARY\n", "0 macros"),
    ("three coordinates", lambda text: re.sub(r"RECT  ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", r"RECT \1 \2 \3 ;", text, count=1),
     "RECT needs four coordinates"),
    ("pin not closed", lambda text: text.replace("  END ahb_haddr[0]\n", "", 1), "END does not close PIN ahb_haddr[0]"),
    ("word for a number", lambda text: text.replace("SIZE 331.128 BY", "SIZE wide BY", 1), "is not a number"),
    ("unknown direction", lambda text: text.replace("DIRECTION INPUT ;", "DIRECTION SIDEWAYS ;", 1), "cannot read DIRECTION"),
    ("polygon pin", lambda text: re.sub(r"RECT  ([\d.]+ [\d.]+ [\d.]+ [\d.]+) ;", r"POLYGON \1 ;", text, count=1),
     "POLYGON shapes are not compared"),
])
def test_malformed_abstract_fails(tmp_path, case, edit, message):
    status, output = compare("lef", LEF, planted(tmp_path, LEF, edit(LEF.read_text())))
    assert status == 2, output
    assert "compare-views: FAIL cannot compare" in output and message in output, output


def test_missing_abstract_fails(tmp_path):
    status, output = compare("lef", LEF, tmp_path / "absent.lef")
    assert status == 2 and "cannot compare" in output


# timing models with a planted change

MODEL = VIEWS / "dpm_scorer_func_TT.lib"


def first_arc(text, pin):
    start = text.index(f'    pin("{pin}") {{')
    timing = text.index("timing() {", start)
    table = re.compile(r"(\w+)\(\w+\) \{\n values\(\"([^\"]+)\"").search(text, timing)
    return table


def test_changed_arc_value_is_found(tmp_path):
    text = MODEL.read_text()
    table = first_arc(text, "ahb_hready")
    first = table.group(2).split(",")[0]
    raised = f"{float(first) + 2:g}"
    changed = planted(tmp_path, MODEL, text[:table.start(2)] + raised + text[table.start(2) + len(first):])

    status, output = compare("liberty", MODEL, changed, "--tolerance-ps", "1")
    assert status == 1, output
    assert re.search(rf"changed pin ahb_hready arc from \S+ \w+ {table.group(1)} value \[0\]\[0\] at "
                     rf"related_pin_transition 0, constrained_pin_transition 0: {first} -> {raised} ps \(\+2\)", output), output
    assert differences(output) == 1
    assert "largest time difference +2 ps at pin ahb_hready" in output

    status, output = compare("liberty", MODEL, changed, "--tolerance-ps", "3")
    assert status == 0, output
    assert "largest time difference +2 ps" in output


def test_changed_capacitance_is_found(tmp_path):
    text = MODEL.read_text()
    start = text.index('    pin("ahb_hready") {')
    line = re.compile(r"      capacitance : ([\d.]+);").search(text, start)
    value = float(line.group(1))
    changed = planted(tmp_path, MODEL, text[:line.start(1)] + f"{value * 1.03:.4f}" + text[line.end(1):])
    status, output = compare("liberty", MODEL, changed, "--capacitance-tolerance", "0.01")
    assert status == 1, output
    assert "changed pin ahb_hready capacitance:" in output and "(+2.9" in output
    status, output = compare("liberty", MODEL, changed, "--capacitance-tolerance", "0.05")
    assert status == 0, output


def test_changed_index_and_removed_arc_are_found(tmp_path):
    text = MODEL.read_text()
    table = first_arc(text, "ahb_hready")
    template = re.search(r"\((\w+)\) \{", text[table.start():]).group(1)
    block = re.search(rf"  lu_table_template\({template}\) \{{\n(.*?)\n  \}}", text, re.S)
    index = re.search(r'index_1\("([^"]+)"\)', block.group(1))
    values = index.group(1).split(",")
    changed_index = ",".join(values[:-1] + [f"{float(values[-1]) + 10:g}"])
    text = text.replace(block.group(0), block.group(0).replace(index.group(0), f'index_1("{changed_index}")'))

    start = text.index('    pin("ahb_hresp") {')
    timing = text.index("      timing() {", start)
    end = text.index("\n      }\n", timing) + len("\n      }\n")
    removed = text[timing:end]
    text = text[:timing] + text[end:]
    status, output = compare("liberty", MODEL, planted(tmp_path, MODEL, text))
    assert status == 1, output
    assert re.search(rf"changed pin ahb_hready arc from \S+ \w+ {table.group(1)} index_1\[{len(values) - 1}\] "
                     r"\(related_pin_transition\): [\d.]+ -> [\d.]+ ps \(\+10\)", output), output
    assert re.search(r"removed pin ahb_hresp arc from " + re.search(r'related_pin : "(\S+)"', removed).group(1), output)


def test_models_of_other_modes_are_refused():
    status, output = compare("liberty", VIEWS / "dpm_scorer_func_TT.lib", VIEWS / "dpm_scorer_shift_TT.lib")
    assert status == 2, output
    assert "not of one cell, mode and corner" in output


def cut_table_value(text):
    table = first_arc(text, "ahb_hready")
    first = table.group(2).split(",")[0]
    return text[:table.start(2)] + text[table.start(2) + len(first) + 1:]


@pytest.mark.parametrize("case, edit, message", [
    ("cut short", lambda text: text[:len(text) // 2], "ends inside a group"),
    ("value missing", cut_table_value, "rows of different lengths"),
    ("row missing", lambda text: re.sub(r'values\("[^"]+",\\\n', 'values(', text, count=1), "holds values for 7 x 8 entries"),
    ("word for a value", lambda text: re.sub(r'values\("[\d.-]+,', 'values("fast,', text, count=1), "is not a number"),
    ("comment not closed", lambda text: text.replace("*/", "", 1), "comment is never closed"),
    ("unknown template", lambda text: re.sub(r"rise_constraint\(\w+\)", "rise_constraint(template_none)", text, count=1),
     "not defined"),
    ("second cell", lambda text: text.replace('  cell ("dpm_scorer") {', '  cell ("spare") {\n  }\n  cell ("dpm_scorer") {'),
     "2 cells"),
])
def test_malformed_model_fails(tmp_path, case, edit, message):
    status, output = compare("liberty", MODEL, planted(tmp_path, MODEL, edit(MODEL.read_text())))
    assert status == 2, output
    assert "compare-views: FAIL cannot compare" in output and message in output, output


# scan chain tables with a planted change

def chain_lines(text, chain):
    start = text.index(f"\nchain {chain}, from scan_in[{chain}]\n")
    end = text.find("\n\n", start + 1)
    return start, len(text) if end < 0 else end


def without_element(text, chain, position):
    start, end = chain_lines(text, chain)
    lines = text[start:end].split("\n")
    kept, removed = [], None
    for line in lines:
        match = re.fullmatch(r"\s+(\d+) (\S+) (\S+)", line)
        if match and int(match.group(1)) == position:
            removed = match.group(2)
            continue
        if match and int(match.group(1)) > position:
            line = f"  {int(match.group(1)) - 1:>5} {match.group(2)} {match.group(3)}"
        kept.append(line)
    return text[:start] + "\n".join(kept) + text[end:], removed


def test_removed_chain_element_is_found(tmp_path):
    text = CHAINS.read_text()
    text, name = without_element(text, 3, 17)
    row = re.search(r"^3 +scan_in\[3\] +scan_out\[3\] +(\d+) +core_clk (\d+) ", text, re.M)
    length = int(row.group(1))
    fixed_row = row.group(0).replace(f" {length} ", f" {length - 1} ", 1).replace(f"core_clk {length} ", f"core_clk {length - 1} ")
    text = text.replace(row.group(0), fixed_row.ljust(len(row.group(0))), 1)
    status, output = compare("scan", CHAINS, planted(tmp_path, CHAINS, text))
    assert status == 1, output
    assert f"removed chain 3 position 17 {name} (core_clk)" in output
    assert f"changed chain 3 length: {length} -> {length - 1}" in output
    assert f"changed chain 3 domains: core_clk {length} -> core_clk {length - 1}" in output
    assert differences(output) == 3


def test_swapped_chain_elements_are_found(tmp_path):
    text = CHAINS.read_text()
    first = re.search(r"^\s+5 (\S+) (\S+)$", text[text.index("\nchain 1, from"):], re.M)
    second = re.search(r"^\s+6 (\S+) (\S+)$", text[text.index("\nchain 1, from"):], re.M)
    start = text.index("\nchain 1, from")
    body = text[start:]
    body = body.replace(first.group(0), "\0", 1).replace(second.group(0), first.group(0).replace(" 5 ", " 6 "), 1)
    body = body.replace("\0", second.group(0).replace(" 6 ", " 5 "), 1)
    status, output = compare("scan", CHAINS, planted(tmp_path, CHAINS, text[:start] + body))
    assert status == 1, output
    assert re.search(r"moved \S+: chain 1 position [56] -> chain 1 position [56]", output), output
    assert differences(output) == 1


@pytest.mark.parametrize("case, edit, message", [
    ("length disagrees", lambda text: without_element(text, 3, 17)[0], "length"),
    ("unparsed line", lambda text: text.replace("\nchain 2, from scan_in[2]\n", "\nchain 2, from scan_in[2]\n  stray text\n", 1),
     "cannot read"),
    ("no summary", lambda text: "\n".join(line for line in text.splitlines() if not line.startswith("chain  scan_in")),
     "no summary header"),
    ("position skipped", lambda text: re.sub(r"^(\s+)17 ", r"\g<1>18 ", text, count=1, flags=re.M), "jumps to position"),
])
def test_malformed_chain_table_fails(tmp_path, case, edit, message):
    status, output = compare("scan", CHAINS, planted(tmp_path, CHAINS, edit(CHAINS.read_text())))
    assert status == 2, output
    assert "compare-views: FAIL cannot compare" in output and message in output, output
