"""The die outline and the abstract's shapes, in database units."""

import re
from dataclasses import dataclass, field
from pathlib import Path


class OutlineError(Exception):
    pass


@dataclass(frozen=True)
class Rect:
    x0: int
    y0: int
    x1: int
    y1: int

    def area(self):
        return max(0, self.x1 - self.x0) * max(0, self.y1 - self.y0)

    def intersection(self, other):
        return Rect(max(self.x0, other.x0), max(self.y0, other.y0), min(self.x1, other.x1), min(self.y1, other.y1))

    def overlaps(self, other):
        return self.intersection(other).area() > 0


@dataclass
class Pin:
    name: str
    use: str
    shapes: list = field(default_factory=list)


@dataclass
class Macro:
    name: str
    units: int
    size: tuple
    pins: list
    obstructions: list


def rectangles(polygon):
    """A rectilinear polygon as rectangles, one for each band between its y coordinates."""
    edges = []
    for index, (x, y) in enumerate(polygon):
        next_x, next_y = polygon[(index + 1) % len(polygon)]
        if x != next_x and y != next_y:
            raise OutlineError(f"the outline has a slanted edge from ({x}, {y}) to ({next_x}, {next_y})")
        if x == next_x and y != next_y:
            edges.append((x, min(y, next_y), max(y, next_y)))
    bands = sorted({y for _, y in polygon})
    result = []
    for low, high in zip(bands, bands[1:]):
        crossings = sorted(x for x, y0, y1 in edges if y0 <= low and high <= y1)
        if len(crossings) % 2:
            raise OutlineError("the outline is not closed")
        for left, right in zip(crossings[0::2], crossings[1::2]):
            result.append(Rect(left, low, right, high))
    return result


def boundary(polygon):
    """The outline's edges as (orientation, fixed coordinate, low, high)."""
    segments = []
    for index, (x, y) in enumerate(polygon):
        next_x, next_y = polygon[(index + 1) % len(polygon)]
        if x == next_x:
            segments.append(("vertical", x, min(y, next_y), max(y, next_y)))
        else:
            segments.append(("horizontal", y, min(x, next_x), max(x, next_x)))
    return segments


def subtract(regions, holes):
    """The area of the regions outside the holes, as rectangles merged along x."""
    xs = sorted({value for rect in regions + holes for value in (rect.x0, rect.x1)})
    strips = []
    for left, right in zip(xs, xs[1:]):
        spans = []
        for rect in regions:
            if rect.x0 <= left and right <= rect.x1:
                spans.append((rect.y0, rect.y1))
        cuts = [(rect.y0, rect.y1) for rect in holes if rect.x0 <= left and right <= rect.x1]
        free = []
        for low, high in sorted(spans):
            pieces = [(low, high)]
            for cut_low, cut_high in cuts:
                pieces = [piece for start, end in pieces
                          for piece in ((start, min(end, cut_low)), (max(start, cut_high), end))
                          if piece[1] > piece[0]]
            free.extend(pieces)
        joined = []
        for low, high in sorted(free):
            if joined and low <= joined[-1][1]:
                joined[-1] = (joined[-1][0], max(high, joined[-1][1]))
            else:
                joined.append((low, high))
        free = joined
        strips.append((left, right, tuple(sorted(free))))
    result = []
    for index, (left, right, spans) in enumerate(strips):
        if index and strips[index - 1][2] == spans and result and result[-1][0] == strips[index - 1][1]:
            result[-1][0] = right
            continue
        result.append([right, left, spans])
    return [Rect(left, low, right, high) for right, left, spans in result for low, high in spans]


def read_def_outline(path):
    """The DIEAREA polygon of a DEF, and its units."""
    units = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                units = int(match.group(1))
            if line.lstrip().startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if units is None:
                    raise OutlineError(f"{path}: DIEAREA before UNITS")
                if len(points) == 2:
                    (x0, y0), (x1, y1) = points
                    points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
                if len(points) < 4:
                    raise OutlineError(f"{path}: cannot read {line.strip()!r}")
                return points, units
            if line.startswith(("COMPONENTS", "PINS")):
                break
    raise OutlineError(f"{path}: no DIEAREA")


def l_outline(width, height, notch_x, notch_y, units):
    """The L with its upper-right quarter removed, from figures in microns."""
    def scaled(value):
        return round(value * units)
    return [(0, 0), (scaled(width), 0), (scaled(width), scaled(notch_y)), (scaled(notch_x), scaled(notch_y)),
            (scaled(notch_x), scaled(height)), (0, scaled(height))]


def rescale(polygon, source_units, target_units):
    if source_units == target_units:
        return polygon
    return [(round(x * target_units / source_units), round(y * target_units / source_units)) for x, y in polygon]


def lef_lines(text):
    """The words of each LEF line, without comments and the closing semicolon."""
    for line in text.splitlines():
        words = line.split("#", 1)[0].replace(";", " ").split()
        if words:
            yield words


def read_lef(path):
    """The one macro of an abstract LEF, with its units, size, pins and obstructions."""
    text = Path(path).read_text()
    units = None
    macros = []
    pin = None
    layer = None
    section = None
    for words in lef_lines(text):
        head = words[0]
        if head == "DATABASE" and len(words) >= 3 and words[1] == "MICRONS":
            units = int(float(words[2]))
        elif head == "MACRO":
            if units is None:
                raise OutlineError(f"{path}: MACRO before UNITS")
            macros.append(Macro(words[1], units, None, [], []))
            section = "macro"
        elif not macros or section is None:
            continue
        elif head == "SIZE":
            macros[-1].size = (round(float(words[1]) * units), round(float(words[3]) * units))
        elif head == "PIN":
            pin = Pin(words[1], "SIGNAL")
            macros[-1].pins.append(pin)
            section = "pin"
        elif head == "USE" and section == "pin":
            pin.use = words[1]
        elif head == "OBS":
            section = "obs"
            layer = None
        elif head == "LAYER":
            layer = words[1]
        elif head == "RECT":
            values = [float(word) for word in words[1:] if word != "MASK" and not word.startswith("MASK")]
            if len(values) != 4:
                raise OutlineError(f"{path}: cannot read RECT {' '.join(words[1:])}")
            if layer is None:
                raise OutlineError(f"{path}: RECT with no LAYER")
            x0, y0, x1, y1 = (round(value * units) for value in values)
            rect = Rect(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
            if section == "pin":
                pin.shapes.append((layer, rect))
            elif section == "obs":
                macros[-1].obstructions.append((layer, rect))
        elif head in ("POLYGON", "PATH"):
            raise OutlineError(f"{path}: {head} shapes are not read")
        elif head == "END" and len(words) == 2:
            if section == "pin" and words[1] == pin.name:
                section = "macro"
            elif words[1] == macros[-1].name:
                section = None
        elif head == "END" and len(words) == 1 and section == "obs":
            section = "macro"
    if len(macros) != 1:
        raise OutlineError(f"{path}: {len(macros)} macros, where one was expected")
    if macros[0].size is None:
        raise OutlineError(f"{path}: no SIZE")
    return macros[0]


def edge_distance(rect, segment):
    orientation, fixed, low, high = segment
    if orientation == "vertical":
        across = 0 if rect.x0 <= fixed <= rect.x1 else min(abs(rect.x0 - fixed), abs(rect.x1 - fixed))
        along = max(0, low - rect.y1, rect.y0 - high)
    else:
        across = 0 if rect.y0 <= fixed <= rect.y1 else min(abs(rect.y0 - fixed), abs(rect.y1 - fixed))
        along = max(0, low - rect.x1, rect.x0 - high)
    return (across * across + along * along) ** 0.5


def nearest_edge(rect, segments):
    return min(segments, key=lambda segment: edge_distance(rect, segment))


def edge_name(segment, polygon):
    """bottom, top, left or right for an edge on the bounding box, else a notch edge."""
    orientation, fixed, low, high = segment
    xs = [x for x, _ in polygon]
    ys = [y for _, y in polygon]
    if orientation == "horizontal" and fixed == min(ys):
        return "bottom edge"
    if orientation == "horizontal" and fixed == max(ys):
        return "top edge"
    if orientation == "vertical" and fixed == min(xs):
        return "left edge"
    if orientation == "vertical" and fixed == max(xs):
        return "right edge"
    return f"notch {orientation} edge"
