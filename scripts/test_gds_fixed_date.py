import hashlib
import os
import struct
import subprocess
import sys
import time
from pathlib import Path

import pytest

SCRIPTS = Path(__file__).parent
KLAYOUT_PYTHON = os.environ.get("PYTHON_EXE", sys.executable)

# a cell with one box, placed twice in a top cell
WRITE_LAYOUT = """
import sys
import klayout.db as db
layout = db.Layout()
layout.dbu = 0.001
leaf = layout.create_cell("leaf")
leaf.shapes(layout.layer(1, 0)).insert(db.Box(0, 0, 540, 270))
top = layout.create_cell("top")
top.insert(db.CellInstArray(leaf.cell_index(), db.Trans(db.Point(0, 0))))
top.insert(db.CellInstArray(leaf.cell_index(), db.Trans(db.Point(1080, 0))))
layout.write(sys.argv[1])
"""

READ_LAYOUT = """
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
shapes = top.begin_shapes_rec(layout.layer(1, 0))
boxes = []
while not shapes.at_end():
    boxes.append(str(shapes.shape().bbox().transformed(shapes.trans())))
    shapes.next()
print(top.name, layout.dbu, " ".join(sorted(boxes)))
"""


def record(kind, data_type, payload=b""):
    return struct.pack(">HBB", 4 + len(payload), kind, data_type) + payload


def dates(*fields):
    return struct.pack(">12H", *fields, *fields)


def name(text):
    raw = text.encode()
    return raw + b"\0" * (len(raw) % 2)


def stream(library_date=(2026, 12, 21, 16, 52, 36), structure_date=(2026, 12, 21, 16, 52, 37)):
    """A stream of two structures, and the byte ranges of its date fields."""
    parts = [record(0x00, 0x02, struct.pack(">H", 600)), record(0x01, 0x02, dates(*library_date)),
             record(0x02, 0x06, name("LIB")), record(0x03, 0x05, bytes(16))]
    for cell in ("leaf", "top"):
        parts += [record(0x05, 0x02, dates(*structure_date)), record(0x06, 0x06, name(cell)),
                  record(0x08, 0x00), record(0x0D, 0x02, struct.pack(">H", 1)), record(0x0E, 0x02, struct.pack(">H", 0)),
                  record(0x10, 0x03, struct.pack(">10i", 0, 0, 540, 0, 540, 270, 0, 270, 0, 0)),
                  record(0x11, 0x00), record(0x07, 0x00)]
    parts.append(record(0x04, 0x00))
    data = b"".join(parts)
    ranges = []
    position = 0
    for part in parts:
        if part[2] in (0x01, 0x05):
            ranges.append(range(position + 4, position + 28))
        position += len(part)
    return data, ranges


def fix(source, target, *extra):
    result = subprocess.run([sys.executable, str(SCRIPTS / "gds_fixed_date.py"), str(source), str(target), *extra],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def klayout(script, *args):
    result = subprocess.run([KLAYOUT_PYTHON, "-c", script, *map(str, args)], capture_output=True, text=True)
    assert result.returncode == 0, f"klayout's Python module failed under {KLAYOUT_PYTHON}: {result.stderr}"
    return result.stdout


def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def test_two_writes_at_different_times_match_after_fix(tmp_path):
    first, second = tmp_path / "first.gds", tmp_path / "second.gds"
    klayout(WRITE_LAYOUT, first)
    time.sleep(1.1)
    klayout(WRITE_LAYOUT, second)
    assert digest(first) != digest(second), "the writer gave equal streams a second apart, so the test shows nothing"

    for source in (first, second):
        status, output = fix(source, source.with_suffix(".fixed.gds"))
        assert status == 0, output
        assert "1 library and 2 structure records" in output
    assert digest(tmp_path / "first.fixed.gds") == digest(tmp_path / "second.fixed.gds")
    assert klayout(READ_LAYOUT, tmp_path / "first.fixed.gds") == klayout(READ_LAYOUT, first)


def test_only_date_fields_change(tmp_path):
    data, ranges = stream()
    source = tmp_path / "in.gds"
    source.write_bytes(data)
    status, output = fix(source, tmp_path / "out.gds")
    assert status == 0, output

    fixed = (tmp_path / "out.gds").read_bytes()
    assert len(fixed) == len(data)
    dated = {offset for span in ranges for offset in span}
    changed = {offset for offset, (old, new) in enumerate(zip(data, fixed)) if old != new}
    assert changed and changed <= dated
    for span in ranges:
        assert struct.unpack(">12H", fixed[span.start:span.stop]) == (2000, 1, 1, 0, 0, 0) * 2
    assert source.read_bytes() == data


def test_date_from_command_line(tmp_path):
    data, ranges = stream()
    (tmp_path / "in.gds").write_bytes(data)
    status, output = fix(tmp_path / "in.gds", tmp_path / "out.gds", "--date", "2011-02-03 04:05:06")
    assert status == 0, output
    fixed = (tmp_path / "out.gds").read_bytes()
    assert struct.unpack(">12H", fixed[ranges[-1].start:ranges[-1].stop]) == (2011, 2, 3, 4, 5, 6) * 2


def test_zero_padding_after_endlib_is_kept(tmp_path):
    data, _ = stream()
    padded = data + bytes(2048 - len(data) % 2048)
    (tmp_path / "in.gds").write_bytes(padded)
    status, output = fix(tmp_path / "in.gds", tmp_path / "out.gds")
    assert status == 0, output
    assert len((tmp_path / "out.gds").read_bytes()) == len(padded)


def broken_streams():
    data, ranges = stream()
    structure = ranges[1].start - 4
    odd = bytearray(data)
    odd[structure:structure + 2] = struct.pack(">H", 27)
    short = bytearray(data)
    short[structure:structure + 2] = struct.pack(">H", 2)
    long_structure = data[:structure] + record(0x05, 0x02, bytes(26)) + data[structure + 28:]
    return {
        "odd record length": (bytes(odd), "bad record length 27"),
        "record length under four": (bytes(short), "bad record length 2"),
        "truncated record": (data[:-30], "is truncated"),
        "no ENDLIB": (data[:-4], "without ENDLIB"),
        "not a stream": (b"%PDF-1.4 not a layout at all", "not HEADER"),
        "empty file": (b"", "too short"),
        "BGNSTR of the wrong length": (long_structure, "BGNSTR at byte"),
        "data after ENDLIB": (data + b"\x00\x04\x04\x00", "not zero padding"),
    }


@pytest.mark.parametrize("case", sorted(broken_streams()))
def test_malformed_stream_fails(tmp_path, case):
    data, message = broken_streams()[case]
    (tmp_path / "in.gds").write_bytes(data)
    status, output = fix(tmp_path / "in.gds", tmp_path / "out.gds")
    assert status == 1, output
    assert "gds-fixed-date: FAIL" in output and message in output, output
    assert not (tmp_path / "out.gds").exists()
    assert [path.name for path in tmp_path.iterdir()] == ["in.gds"]


def test_missing_input_fails(tmp_path):
    status, output = fix(tmp_path / "absent.gds", tmp_path / "out.gds")
    assert status == 1 and "gds-fixed-date: FAIL" in output


def test_output_onto_input_is_refused(tmp_path):
    data, _ = stream()
    (tmp_path / "in.gds").write_bytes(data)
    status, output = fix(tmp_path / "in.gds", tmp_path / "in.gds")
    assert status == 1 and "another file" in output
    assert (tmp_path / "in.gds").read_bytes() == data


def test_unreadable_date_is_refused(tmp_path):
    data, _ = stream()
    (tmp_path / "in.gds").write_bytes(data)
    status, output = fix(tmp_path / "in.gds", tmp_path / "out.gds", "--date", "first of January")
    assert status == 2 and "cannot read the date" in output
