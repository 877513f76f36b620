"""Sizes, classes and pin directions of the macros in LEF files."""

import re
from dataclasses import dataclass, field
from pathlib import Path

from check_netlist import NetlistError, open_text


@dataclass
class Cell:
    name: str
    cell_class: str = ""
    width: float = 0.0
    height: float = 0.0
    directions: dict = field(default_factory=dict)


def read_lef(paths):
    """Every MACRO of the given LEF files, by name."""
    cells = {}
    for path in paths:
        path = Path(path)
        if not path.is_file():
            raise NetlistError(f"{path}: missing")
        cell = None
        pin = None
        properties = False
        with open_text(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                keyword = words[0]
                if properties or keyword == "PROPERTYDEFINITIONS":
                    properties = words != ["END", "PROPERTYDEFINITIONS"]
                elif keyword == "MACRO" and cell is None:
                    cell = Cell(words[1])
                elif cell is None:
                    continue
                elif keyword == "END" and len(words) > 1 and pin is not None and words[1] == pin:
                    pin = None
                elif keyword == "END" and len(words) > 1 and pin is None and words[1] == cell.name:
                    if not cell.width or not cell.height:
                        raise NetlistError(f"{path}:{number}: macro {cell.name} has no SIZE")
                    cells[cell.name] = cell
                    cell = None
                elif keyword == "PIN" and pin is None:
                    pin = words[1]
                    cell.directions[pin] = ""
                elif keyword == "DIRECTION" and pin is not None:
                    cell.directions[pin] = words[1].rstrip(";")
                    # netlists connect a bus pin by its base name
                    cell.directions.setdefault(re.sub(r"\[\d+\]$", "", pin), cell.directions[pin])
                elif keyword == "CLASS" and pin is None:
                    cell.cell_class = " ".join(words[1:]).rstrip(" ;")
                elif keyword == "SIZE" and pin is None:
                    match = re.match(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", line.strip())
                    if not match:
                        raise NetlistError(f"{path}:{number}: cannot read {line.strip()!r}")
                    cell.width, cell.height = float(match.group(1)), float(match.group(2))
        if cell is not None:
            raise NetlistError(f"{path}: macro {cell.name} has no END")
    if not cells:
        raise NetlistError("no macros in " + " ".join(str(path) for path in paths))
    return cells


def lef_paths(folder, pattern="*.lef"):
    paths = sorted(Path(folder).glob(pattern))
    if not paths:
        raise NetlistError(f"{folder}: no LEF files")
    return paths
