#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# current_density.py    DC current density of the supply grid
# ----------------------------------------------------------------------------
"""Usage: current_density.py --tech-lef LEF --def DEF [--lef LEF ...] [--net NET ...] IR_DIR [IR_DIR ...]

Compares the current of every segment and via of the static-drop analysis
(IR_DIR/NET.current.csv) with the DC limits of the technology LEF. Given the
analyses of several corners, each segment takes the largest of their
currents, and the corners must list the same segments. A metal
segment is judged by the narrowest cross-section of the net's shapes along
it, a via array by the summed current of its segments over its cut count.
--lef adds the cell and macro LEFs whose supply pins the analysis meshes.

Exits 1 on any density over its limit, and on anything that cannot be
judged: a missing file or limit, an unreadable line, or a segment that
matches no shape or via.
"""

import argparse
import csv
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]

# Shapes are searched this far to the side of a segment, in um
SIDE_WINDOW_UM = 10.0
TILE_UM = 10.0

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
LISTED_UNMATCHED = 20


class Unjudged(Exception):
    """Something the check cannot judge; the run fails on it."""


# ============================================================================
# LEF
# ============================================================================

def lef_tokens(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unjudged(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"#[^\n]*", "", text)
    return re.findall(r'"[^"]*"|;|[^\s;]+', text)


def skip_statement(tokens, i):
    while tokens[i] != ";":
        i += 1
    return i + 1


def skip_block(tokens, i, name):
    while not (tokens[i] == "END" and tokens[i + 1] == name):
        i += 1
    return i + 2


def read_rect(tokens, i):
    """RECT [MASK n] x1 y1 x2 y2 ; at tokens[i] == RECT."""
    i += 1
    if tokens[i] == "MASK":
        i += 2
    x1, y1, x2, y2 = (float(v) for v in tokens[i:i + 4])
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)), skip_statement(tokens, i + 4)


class Library:
    """Layers, limits, vias and macros of the LEF files."""

    def __init__(self):
        self.layers = []             # in stack order
        self.layer_type = {}
        self.limit = {}              # mA/um or mA per cut
        self.limit_form = {}
        self.vias = {}               # name -> {layer: [rects in um]}
        self.macros = {}             # name -> Macro

    def read(self, path, tech):
        tokens = lef_tokens(path)
        i = 0
        while i < len(tokens):
            word = tokens[i]
            upper = word.upper()
            if upper == "LAYER":
                i = self.read_layer(tokens, i + 1, tech)
            elif upper == "VIA":
                i = self.read_via(tokens, i + 1)
            elif upper == "MACRO":
                i = self.read_macro(tokens, i + 1)
            elif upper in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                i = skip_block(tokens, i + 1, upper)
            elif upper in ("VIARULE", "SITE", "NONDEFAULTRULE"):
                i = skip_block(tokens, i + 2, tokens[i + 1])
            elif upper == "END":
                i += 2
            else:
                i = skip_statement(tokens, i)

    def read_layer(self, tokens, i, tech):
        name = tokens[i]
        i += 1
        while not (tokens[i] == "END" and tokens[i + 1] == name):
            if tokens[i] == "TYPE":
                self.layer_type[name] = tokens[i + 1]
            elif tokens[i] == "DCCURRENTDENSITY" and tokens[i + 1] == "AVERAGE" and tech:
                if tokens[i + 3] == ";":
                    self.limit[name] = float(tokens[i + 2])
                else:
                    self.limit_form[name] = "a table"
            i = skip_statement(tokens, i)
        if name not in self.layers:
            self.layers.append(name)
        return i + 2

    def read_via(self, tokens, i):
        name = tokens[i]
        shapes = defaultdict(list)
        layer = None
        i += 1
        while not (tokens[i] == "END" and tokens[i + 1] == name):
            if tokens[i] == "DEFAULT":
                i += 1
            elif tokens[i] == "LAYER":
                layer = tokens[i + 1]
                i = skip_statement(tokens, i)
            elif tokens[i] == "RECT":
                rect, i = read_rect(tokens, i)
                shapes[layer].append(rect)
            elif tokens[i] == "POLYGON":
                shapes[layer].append(None)
                i = skip_statement(tokens, i)
            else:
                i = skip_statement(tokens, i)
        self.vias[name] = dict(shapes)
        return i + 2

    def read_macro(self, tokens, i):
        macro = Macro(tokens[i])
        i += 1
        while not (tokens[i] == "END" and tokens[i + 1] == macro.name):
            word = tokens[i]
            if word == "SIZE":
                macro.size = (float(tokens[i + 1]), float(tokens[i + 3]))
                i = skip_statement(tokens, i)
            elif word == "ORIGIN":
                macro.origin = (float(tokens[i + 1]), float(tokens[i + 2]))
                i = skip_statement(tokens, i)
            elif word == "PIN":
                i = self.read_pin(tokens, i + 1, macro)
            elif word == "OBS":
                while tokens[i] != "END":
                    i += 1
                i += 1
            else:
                i = skip_statement(tokens, i)
        self.macros[macro.name] = macro
        return i + 2

    def read_pin(self, tokens, i, macro):
        name = tokens[i]
        shapes = []
        i += 1
        while not (tokens[i] == "END" and tokens[i + 1] == name):
            if tokens[i] == "PORT":
                i += 1
                layer = None
                while tokens[i] != "END":
                    if tokens[i] == "LAYER":
                        layer = tokens[i + 1]
                        i = skip_statement(tokens, i)
                    elif tokens[i] == "RECT":
                        rect, i = read_rect(tokens, i)
                        shapes.append((layer, rect))
                    elif tokens[i] in ("POLYGON", "VIA"):
                        shapes.append((layer, None))
                        i = skip_statement(tokens, i)
                    else:
                        i = skip_statement(tokens, i)
                i += 1
            else:
                i = skip_statement(tokens, i)
        macro.pins[name] = shapes
        return i + 2

    def is_routing(self, layer):
        return self.layer_type.get(layer) == "ROUTING"

    def cut_between(self, lower, upper):
        """The cut layer between two adjacent routing layers, else None."""
        if lower not in self.layers or upper not in self.layers:
            return None
        low, high = self.layers.index(lower), self.layers.index(upper)
        between = self.layers[low + 1:high]
        routing = [name for name in between if self.is_routing(name)]
        cuts = [name for name in between if self.layer_type.get(name) == "CUT"]
        return cuts[0] if len(cuts) == 1 and not routing else None


class Macro:
    def __init__(self, name):
        self.name = name
        self.size = (0.0, 0.0)
        self.origin = (0.0, 0.0)
        self.pins = {}


def place(orient, width, height, x, y):
    """A point of a macro, relative to its origin, in the placed frame."""
    return {
        "N":  (x, y),
        "S":  (width - x, height - y),
        "FN": (width - x, y),
        "FS": (x, height - y),
        "E":  (y, width - x),
        "W":  (height - y, x),
        "FE": (y, x),
        "FW": (height - y, width - x),
    }[orient]


def orient_offset(orient, x, y):
    """A point of a DEF pin port, turned about the pin's own origin."""
    return {
        "N":  (x, y),
        "S":  (-x, -y),
        "FN": (-x, y),
        "FS": (x, -y),
        "E":  (y, -x),
        "W":  (-y, x),
        "FE": (y, x),
        "FW": (-y, -x),
    }[orient]


# ============================================================================
# DEF
# ============================================================================

class Layout:
    """Supply shapes and vias of the DEF, in database units."""

    def __init__(self, library):
        self.library = library
        self.units = None
        self.vias = {}               # name -> Via
        self.rects = defaultdict(list)          # net -> layer -> rects
        self.placements = defaultdict(list)     # net -> [(Via, x, y)]
        self.connections = {}        # net -> [(component, pin)]
        self.placed = None
        self.text = ""

    def read(self, path):
        try:
            self.text = Path(path).read_text()
        except OSError as error:
            raise Unjudged(f"cannot read {path}: {error.strerror}")
        match = re.search(r"UNITS DISTANCE MICRONS (\d+)", self.text)
        if not match:
            raise Unjudged(f"{path} has no UNITS DISTANCE MICRONS")
        self.units = int(match.group(1))
        self.read_vias(self.section("VIAS"))

    def section(self, name):
        start = re.search(rf"^{name} \d+ ;", self.text, re.M)
        if not start:
            return ""
        end = self.text.find(f"\nEND {name}", start.end())
        return self.text[start.end():end] if end >= 0 else ""

    def read_vias(self, text):
        for statement in text.split(";"):
            tokens = statement.split()
            if len(tokens) < 2 or tokens[0] != "-":
                continue
            self.vias[tokens[1]] = Via.from_def(tokens, self.library)
        for name, shapes in self.library.vias.items():
            via = Via.from_lef(name, shapes, self.library, self.units)
            if name not in self.vias and via is not None:
                self.vias[name] = via

    def net_statement(self, net):
        text = self.section("SPECIALNETS")
        match = re.search(rf"^\s*- {re.escape(net)} [^;]*;", text, re.M | re.S)
        if not match:
            raise Unjudged(f"net {net} is not in SPECIALNETS of the DEF")
        return match.group(0).split()

    def read_net(self, net):
        tokens = self.net_statement(net)
        rects = defaultdict(list)
        placements = []
        connections = []
        i = 2
        while tokens[i] == "(":
            connections.append((tokens[i + 1], tokens[i + 2]))
            i = tokens.index(")", i) + 1
        while i < len(tokens) and tokens[i] != ";":
            if tokens[i] == "+" and tokens[i + 1] in ("ROUTED", "FIXED", "COVER"):
                i = self.read_path(tokens, i + 2, net, rects, placements)
            elif tokens[i] == "+" and tokens[i + 1] == "SHIELD":
                i = self.read_path(tokens, i + 3, net, rects, placements)
            elif tokens[i] == "NEW":
                i = self.read_path(tokens, i + 1, net, rects, placements)
            elif tokens[i] == "+" and tokens[i + 1] == "RECT":
                layer = tokens[i + 2]
                start = tokens.index("(", i)
                x1, y1, x2, y2 = (int(tokens[k]) for k in (start + 1, start + 2, start + 5, start + 6))
                rects[layer].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                i = start + 8
            elif tokens[i] == "+" and tokens[i + 1] in ("POLYGON", "VIA"):
                raise Unjudged(f"net {net} has a {tokens[i + 1]} shape, which this check does not read")
            else:
                i += 1
        self.rects[net] = rects
        self.placements[net] = placements
        self.connections[net] = connections

    def read_path(self, tokens, i, net, rects, placements):
        layer, width = tokens[i], int(tokens[i + 1])
        i += 2
        while tokens[i] == "+" and tokens[i + 1] in ("SHAPE", "MASK", "STYLE"):
            if tokens[i + 1] == "STYLE":
                raise Unjudged(f"net {net} has a styled wire, which this check does not read")
            i += 3
        point = None
        while i < len(tokens):
            word = tokens[i]
            if word == "(":
                end = tokens.index(")", i)
                values = tokens[i + 1:end]
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else None
                new = (x, y, extension)
                if point is not None and width > 0:
                    rects[layer].append(path_box(point, new, width))
                point = new
                i = end + 1
            elif word == "MASK":
                i += 2
            elif word in self.vias:
                if point is None:
                    raise Unjudged(f"net {net} places via {word} before any point")
                via = self.vias[word]
                i += 1
                if i < len(tokens) and tokens[i] in ORIENTS:
                    if tokens[i] != "N":
                        raise Unjudged(f"net {net} has via {word} turned {tokens[i]}, which this check does not read")
                    i += 1
                columns, rows, step_x, step_y = 1, 1, 0, 0
                if i < len(tokens) and tokens[i] == "DO":
                    columns, rows = int(tokens[i + 1]), int(tokens[i + 3])
                    step_x, step_y = int(tokens[i + 5]), int(tokens[i + 6])
                    i += 7
                for column in range(columns):
                    for row in range(rows):
                        placements.append((via, point[0] + column * step_x, point[1] + row * step_y))
                if layer == via.bottom:
                    layer = via.top
                elif layer == via.top:
                    layer = via.bottom
                point = (point[0], point[1], None)
            elif word in ("+", "NEW", ";"):
                return i
            else:
                raise Unjudged(f"net {net}: cannot read '{word}' in a wire path (an unknown via?)")
        return i

    def components(self):
        """(name, master, x, y, orient) of every placed component."""
        if self.placed is None:
            pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s[^;]*?\+\s+(?:PLACED|FIXED|COVER)\s+"
                                 r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
            self.placed = [(match.group(1), match.group(2), int(match.group(3)), int(match.group(4)),
                            match.group(5)) for match in pattern.finditer(self.section("COMPONENTS"))]
        return self.placed

    def pin_rects(self, net):
        """Shapes of the block pins of net, by layer."""
        found = defaultdict(list)
        for statement in self.section("PINS").split(";"):
            tokens = statement.split()
            if "NET" not in tokens or tokens[tokens.index("NET") + 1] != net:
                continue
            ports = [[]]
            places = [None]
            i = 0
            while i < len(tokens):
                if tokens[i] == "+" and tokens[i + 1] == "PORT":
                    if ports[-1] or places[-1]:
                        ports.append([])
                        places.append(None)
                    i += 2
                elif tokens[i] == "+" and tokens[i + 1] == "LAYER":
                    layer = tokens[i + 2]
                    start = tokens.index("(", i)
                    x1, y1 = int(tokens[start + 1]), int(tokens[start + 2])
                    x2, y2 = int(tokens[start + 5]), int(tokens[start + 6])
                    ports[-1].append((layer, (x1, y1, x2, y2)))
                    i = start + 8
                elif tokens[i] == "+" and tokens[i + 1] in ("PLACED", "FIXED", "COVER"):
                    places[-1] = (int(tokens[i + 3]), int(tokens[i + 4]), tokens[i + 6])
                    i += 7
                elif tokens[i] == "+" and tokens[i + 1] in ("POLYGON", "VIA"):
                    raise Unjudged(f"pin of net {net} has a {tokens[i + 1]} shape, which this check does not read")
                else:
                    i += 1
            for shapes, where in zip(ports, places):
                if not shapes:
                    continue
                if where is None:
                    raise Unjudged(f"a pin of net {net} is not placed")
                x, y, orient = where
                for layer, (x1, y1, x2, y2) in shapes:
                    ax, ay = orient_offset(orient, x1, y1)
                    bx, by = orient_offset(orient, x2, y2)
                    found[layer].append((x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
        return found


def path_box(start, end, width):
    """The rectangle of a special wire from start to end (x, y, extension)."""
    half = width // 2
    (x1, y1, _), (x2, y2, _) = start, end
    if x1 == x2:
        low, high = (start, end) if y1 <= y2 else (end, start)
        return (x1 - half, low[1] - (low[2] or 0), x1 + half, high[1] + (high[2] or 0))
    if y1 == y2:
        low, high = (start, end) if x1 <= x2 else (end, start)
        return (low[0] - (low[2] or 0), y1 - half, high[0] + (high[2] or 0), y1 + half)
    raise Unjudged(f"a supply wire from ({x1}, {y1}) to ({x2}, {y2}) is not orthogonal")


class Via:
    def __init__(self, name, bottom, cut, top, shapes, cuts):
        self.name = name
        self.bottom, self.cut, self.top = bottom, cut, top
        self.shapes = shapes         # layer -> rects about the via's origin
        self.cuts = cuts

    @staticmethod
    def from_def(tokens, library):
        name = tokens[1]
        options = {}
        i = 2
        while i < len(tokens):
            if tokens[i] == "+":
                key = tokens[i + 1]
                end = i + 2
                while end < len(tokens) and tokens[end] != "+":
                    end += 1
                options.setdefault(key, []).append(tokens[i + 2:end])
                i = end
            else:
                i += 1
        if "PATTERN" in options or "POLYGON" in options:
            raise Unjudged(f"via {name} has a cut pattern or polygon, which this check does not read")
        if "VIARULE" in options:
            width, height = (int(v) for v in options["CUTSIZE"][0])
            bottom, cut, top = options["LAYERS"][0]
            space_x, space_y = (int(v) for v in options["CUTSPACING"][0])
            bottom_x, bottom_y, top_x, top_y = (int(v) for v in options["ENCLOSURE"][0])
            rows, columns = (int(v) for v in options.get("ROWCOL", [["1", "1"]])[0])
            origin_x, origin_y = (int(v) for v in options.get("ORIGIN", [["0", "0"]])[0])
            offsets = [int(v) for v in options.get("OFFSET", [["0", "0", "0", "0"]])[0]]
            span_x = columns * width + (columns - 1) * space_x
            span_y = rows * height + (rows - 1) * space_y
            array = (-span_x // 2 + origin_x, -span_y // 2 + origin_y,
                     span_x - span_x // 2 + origin_x, span_y - span_y // 2 + origin_y)
            shapes = {
                bottom: [(array[0] - bottom_x + offsets[0], array[1] - bottom_y + offsets[1],
                          array[2] + bottom_x + offsets[0], array[3] + bottom_y + offsets[1])],
                cut: [array],
                top: [(array[0] - top_x + offsets[2], array[1] - top_y + offsets[3],
                       array[2] + top_x + offsets[2], array[3] + top_y + offsets[3])],
            }
            return Via(name, bottom, cut, top, shapes, rows * columns)
        shapes = defaultdict(list)
        for words in options.get("RECT", []):
            x1, y1, x2, y2 = (int(words[k]) for k in (2, 3, 6, 7))
            shapes[words[0]].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        return Via.from_shapes(name, dict(shapes), library)

    @staticmethod
    def from_lef(name, shapes, library, units):
        scaled = {}
        for layer, rects in shapes.items():
            if any(rect is None for rect in rects):
                return None
            scaled[layer] = [tuple(round(v * units) for v in rect) for rect in rects]
        try:
            return Via.from_shapes(name, scaled, library)
        except Unjudged:
            return None

    @staticmethod
    def from_shapes(name, shapes, library):
        metals = sorted((layer for layer in shapes if library.is_routing(layer)), key=library.layers.index)
        cuts = [layer for layer in shapes if library.layer_type.get(layer) == "CUT"]
        if len(metals) != 2 or len(cuts) != 1:
            raise Unjudged(f"via {name} does not join two metal layers through one cut layer")
        return Via(name, metals[0], cuts[0], metals[1], shapes, len(shapes[cuts[0]]))


# ============================================================================
# Shapes of a net on one layer
# ============================================================================

class LayerShapes:
    def __init__(self, tile):
        self.tile = tile
        self.rects = []
        self.grid = defaultdict(list)
        self.parent = []

    def add(self, rect):
        index = len(self.rects)
        self.rects.append(rect)
        self.parent.append(index)
        x1, y1, x2, y2 = rect
        for tx in range(x1 // self.tile, x2 // self.tile + 1):
            for ty in range(y1 // self.tile, y2 // self.tile + 1):
                self.grid[tx, ty].append(index)
        return index

    def near(self, x1, y1, x2, y2):
        found = set()
        for tx in range(x1 // self.tile, x2 // self.tile + 1):
            for ty in range(y1 // self.tile, y2 // self.tile + 1):
                found.update(self.grid.get((tx, ty), ()))
        return [self.rects[index] for index in found]

    def root(self, index):
        while self.parent[index] != index:
            self.parent[index] = self.parent[self.parent[index]]
            index = self.parent[index]
        return index

    def join_touching(self):
        for members in self.grid.values():
            for position, first in enumerate(members):
                a = self.rects[first]
                for second in members[position + 1:]:
                    b = self.rects[second]
                    if a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]:
                        root_a, root_b = self.root(first), self.root(second)
                        if root_a != root_b:
                            self.parent[root_a] = root_b

    def groups_at(self, x, y):
        found = set()
        for index in self.grid.get((x // self.tile, y // self.tile), ()):
            x1, y1, x2, y2 = self.rects[index]
            if x1 <= x <= x2 and y1 <= y <= y2:
                found.add(self.root(index))
        return found

    def narrowest(self, start, end, window):
        """Least width across the segment of the union of shapes, else None where it leaves them."""
        (xa, ya), (xb, yb) = start, end
        along_x = abs(xb - xa) >= abs(yb - ya)
        if along_x:
            ua, va, ub, vb = xa, ya, xb, yb
            u1, v1, u2, v2 = 0, 1, 2, 3
        else:
            ua, va, ub, vb = ya, xa, yb, xb
            u1, v1, u2, v2 = 1, 0, 3, 2
        if ua > ub:
            ua, va, ub, vb = ub, vb, ua, va
        low, high = min(va, vb) - window, max(va, vb) + window
        if along_x:
            nearby = self.near(ua, low, ub, high)
        else:
            nearby = self.near(low, ua, high, ub)
        nearby = [rect for rect in nearby if rect[v2] >= low and rect[v1] <= high]
        edges = sorted({ua, ub} | {rect[k] for rect in nearby for k in (u1, u2) if ua < rect[k] < ub})
        samples = [ua] if ua == ub else [(a + b) / 2 for a, b in zip(edges, edges[1:])]
        least = None
        for u in samples:
            v = va if ub == ua else va + (vb - va) * (u - ua) / (ub - ua)
            spans = sorted((rect[v1], rect[v2]) for rect in nearby if rect[u1] <= u <= rect[u2])
            width = None
            merged_low = merged_high = None
            for low_edge, high_edge in spans + [(math.inf, math.inf)]:
                if merged_high is not None and low_edge <= merged_high:
                    merged_high = max(merged_high, high_edge)
                    continue
                if merged_low is not None and merged_low <= v <= merged_high:
                    width = merged_high - merged_low
                    break
                merged_low, merged_high = low_edge, high_edge
            if width is None:
                return None
            least = width if least is None else min(least, width)
        return least


# ============================================================================
# Check of one net
# ============================================================================

class Worst:
    def __init__(self):
        self.segments = 0
        self.vias = 0
        self.density = -1.0
        self.where = ""

    def offer(self, density, where):
        if density > self.density:
            self.density, self.where = density, where


def um(value, units):
    return f"{value / units:.4f}"


def net_shapes(layout, library, net, tile):
    layout.read_net(net)
    layers = defaultdict(lambda: LayerShapes(tile))
    for layer, rects in layout.rects[net].items():
        for rect in rects:
            layers[layer].add(rect)
    for layer, rects in layout.pin_rects(net).items():
        for rect in rects:
            layers[layer].add(rect)

    # Vias and their pads
    vias = []
    for via, x, y in layout.placements[net]:
        pads = {}
        for layer in (via.bottom, via.top):
            pads[layer] = [layers[layer].add((x + r[0], y + r[1], x + r[2], y + r[3])) for r in via.shapes[layer]]
        vias.append((via, x, y, pads))

    # Supply pins of cells and macros
    star = {pin for component, pin in layout.connections[net] if component == "*"}
    named = defaultdict(set)
    for component, pin in layout.connections[net]:
        if component not in ("*", "PIN"):
            named[component].add(pin)
    missing = set()
    for name, master, x, y, orient in layout.components():
        if master not in library.macros:
            missing.add(master)
            continue
        macro = library.macros[master]
        width, height = macro.size
        for pin in star | named.get(name, set()):
            for layer, rect in macro.pins.get(pin, []):
                if not library.is_routing(layer):
                    continue
                if rect is None:
                    raise Unjudged(f"pin {pin} of {master} has a polygon or via, which this check does not read")
                corners = [place(orient, width, height, rect[0] + macro.origin[0], rect[1] + macro.origin[1]),
                           place(orient, width, height, rect[2] + macro.origin[0], rect[3] + macro.origin[1])]
                xs = [round(point[0] * layout.units) + x for point in corners]
                ys = [round(point[1] * layout.units) + y for point in corners]
                layers[layer].add((min(xs), min(ys), max(xs), max(ys)))

    for shapes in layers.values():
        shapes.join_touching()

    by_group = defaultdict(list)
    for number, (via, x, y, pads) in enumerate(vias):
        for index in pads[via.bottom]:
            by_group[via.bottom, via.top, layers[via.bottom].root(index)].append(number)
    return layers, vias, by_group, missing


def distance_to(rect, x, y):
    dx = max(rect[0] - x, 0, x - rect[2])
    dy = max(rect[1] - y, 0, y - rect[3])
    return math.hypot(dx, dy)


def read_currents(csv_path):
    try:
        stream = open(csv_path, newline="")
    except OSError as error:
        raise Unjudged(f"cannot read {csv_path}: {error.strerror}")
    with stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header != HEADER:
            raise Unjudged(f"{csv_path} does not start with the expected header")
        table = []
        for number, row in enumerate(rows, start=2):
            if len(row) != 7:
                raise Unjudged(f"{csv_path}:{number}: {len(row)} fields, not 7")
            table.append((number, row))
    return table


def merged_currents(csv_paths):
    """The first corner's rows, each with the largest current of all corners

    Returns the rows and, for each corner, the count of segments whose
    current it gave."""
    first = read_currents(csv_paths[0])
    largest = {}
    for number, row in first:
        key = tuple(row[:6])
        if key in largest:
            raise Unjudged(f"{csv_paths[0]}:{number}: segment listed twice")
        largest[key] = (abs(float_or_fail(row[6], csv_paths[0], number)), 0)
    for corner, path in enumerate(csv_paths[1:], start=1):
        seen = set()
        for number, row in read_currents(path):
            key = tuple(row[:6])
            if key not in largest:
                raise Unjudged(f"{path}:{number}: segment not in {csv_paths[0]}")
            if key in seen:
                raise Unjudged(f"{path}:{number}: segment listed twice")
            seen.add(key)
            current = abs(float_or_fail(row[6], path, number))
            if current > largest[key][0]:
                largest[key] = (current, corner)
        if len(seen) != len(largest):
            raise Unjudged(f"{path} lists {len(seen)} segments, {csv_paths[0]} {len(largest)}")
    given = [0] * len(csv_paths)
    rows = []
    for number, row in first:
        current, corner = largest[tuple(row[:6])]
        given[corner] += 1
        rows.append((number, row[:6] + [repr(current)]))
    return rows, given


def float_or_fail(text, path, number):
    try:
        value = float(text)
    except ValueError:
        raise Unjudged(f"{path}:{number}: a value is not a number")
    if not math.isfinite(value):
        raise Unjudged(f"{path}:{number}: the current is not finite")
    return value


def check_net(net, csv_paths, layout, library, report):
    units = layout.units
    tile = round(TILE_UM * units)
    window = round(SIDE_WINDOW_UM * units)
    layers, vias, by_group, missing = net_shapes(layout, library, net, tile)

    worst = defaultdict(Worst)
    over = []
    unmatched = []
    via_current = defaultdict(float)
    via_rows = defaultdict(int)
    ambiguous = 0

    rows, given = merged_currents(csv_paths)
    csv_path = csv_paths[0]
    for number, row in rows:
        try:
            x0, y0, x1, y1 = (round(float(row[k]) * units) for k in (1, 2, 4, 5))
            current = abs(float(row[6]))
        except ValueError:
            raise Unjudged(f"{csv_path}:{number}: a value is not a number")
        layer0, layer1 = row[0], row[3]
        place_text = f"({row[1]}, {row[2]})-({row[4]}, {row[5]})"

        if layer0 == layer1:
            layer = layer0
            if not library.is_routing(layer):
                unmatched.append(f"{layer} {place_text}: not a routing layer of the technology LEF")
                continue
            width = layers[layer].narrowest((x0, y0), (x1, y1), window) if layer in layers else None
            if width is None or width == 0:
                unmatched.append(f"{layer} {place_text}: leaves the net's shapes")
                continue
            density = current * 1e3 / (width / units)
            record = worst[layer]
            record.segments += 1
            record.offer(density, place_text)
            if layer in library.limit and density > library.limit[layer]:
                over.append((density / library.limit[layer], f"{layer} {place_text}",
                             f"{density:.4g} mA/um over {library.limit[layer]:g} mA/um, {um(width, units)} um wide"))
            continue

        # A via segment joins two adjacent routing layers
        if layer0 in library.layers and layer1 in library.layers \
                and library.layers.index(layer0) > library.layers.index(layer1):
            layer0, layer1, x0, y0, x1, y1 = layer1, layer0, x1, y1, x0, y0
        cut = library.cut_between(layer0, layer1)
        if cut is None:
            unmatched.append(f"{row[0]}-{row[3]} {place_text}: no single cut layer between them")
            continue
        lower = layers[layer0].groups_at(x0, y0) if layer0 in layers else set()
        upper = layers[layer1].groups_at(x1, y1) if layer1 in layers else set()
        candidates = {number for group in lower for number in by_group.get((layer0, layer1, group), ())
                      if any(layers[layer1].root(index) in upper for index in vias[number][3][layer1])}
        if not candidates:
            unmatched.append(f"{cut} {place_text}: no via of the net joins these nodes")
            continue
        if len(candidates) > 1:
            ambiguous += 1

        def score(number):
            via, _, _, pads = vias[number]
            return (min(distance_to(layers[layer0].rects[i], x0, y0) for i in pads[layer0])
                    + min(distance_to(layers[layer1].rects[i], x1, y1) for i in pads[layer1]),
                    via.cuts)
        chosen = min(candidates, key=score)
        via_current[chosen] += current
        via_rows[chosen] += 1
        worst[cut].segments += 1

    # Vias, by the summed current over their cuts
    for number, current in via_current.items():
        via, x, y, _ = vias[number]
        density = current * 1e3 / via.cuts
        record = worst[via.cut]
        record.vias += 1
        where = f"({um(x, units)}, {um(y, units)})"
        record.offer(density, f"{via.name} {where}")
        if via.cut in library.limit and density > library.limit[via.cut]:
            over.append((density / library.limit[via.cut], f"{via.cut} {via.name} {where}",
                         f"{density:.4g} mA/cut over {library.limit[via.cut]:g} mA/cut, "
                         f"{via.cuts} cuts, {via_rows[number]} segments"))

    report.append((net, worst, over, unmatched, ambiguous, len(vias), len(via_current), missing, given))
    return not over and not unmatched and all(layer in library.limit for layer in worst)


# ============================================================================
# Report
# ============================================================================

def table(rows):
    widths = [max(len(row[k]) for row in rows) for k in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for number, row in enumerate(rows):
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if number == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def print_net(entry, library):
    net, worst, over, unmatched, ambiguous, placed, used, _, given = entry
    print(f"Net {net}")
    print()
    if len(given) > 1:
        shares = ", ".join(f"{count} from analysis {index + 1}" for index, count in enumerate(given))
        print(f"Largest current of {len(given)} analyses a segment: {shares}")
        print()
    rows = [("Layer", "Segments", "Vias", "Worst", "Limit", "Ratio", "Place (um)")]
    unlimited = []
    for layer in sorted(worst, key=lambda name: library.layers.index(name) if name in library.layers else 0):
        record = worst[layer]
        cut = library.layer_type.get(layer) == "CUT"
        unit = "mA/cut" if cut else "mA/um"
        limit = library.limit.get(layer)
        if limit is None:
            form = library.limit_form.get(layer, "none")
            unlimited.append(f"FAIL {net} {layer}: the technology LEF gives no single DC limit for it ({form})")
        ratio = f"{record.density / limit:.3f}" if limit else "-"
        rows.append((layer, str(record.segments), str(record.vias) if cut else "-",
                     f"{record.density:.4f} {unit}", f"{limit:g} {unit}" if limit else "none",
                     ratio, record.where))
    print(table(rows))
    print()
    for text in unlimited:
        print(text)
    if placed != used:
        print(f"note: {placed - used} of the {placed} vias of {net} carry no segment of the analysis")
    if ambiguous:
        print(f"note: {ambiguous} via segments of {net} could belong to more than one via; "
              "each was given to the nearest, and the fewer cuts on a tie")
    for ratio, place, text in sorted(over, reverse=True):
        print(f"FAIL {net} {place}: {text} (ratio {ratio:.3f})")
    for text in unmatched[:LISTED_UNMATCHED]:
        print(f"FAIL {net} unmatched {text}")
    if len(unmatched) > LISTED_UNMATCHED:
        print(f"FAIL {net} unmatched: {len(unmatched) - LISTED_UNMATCHED} more segments")
    if over or unmatched or unlimited:
        print()


def main():
    parser = argparse.ArgumentParser(description="DC current density of the supply grid.")
    parser.add_argument("--tech-lef", required=True, help="technology LEF with the DC limits")
    parser.add_argument("--lef", action="append", default=[], help="cell or macro LEF")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--net", action="append", help="supply net (default VDD and VSS)")
    parser.add_argument("ir_dirs", nargs="+", metavar="ir_dir",
                        help="folder of NET.current.csv, one for each corner")
    args = parser.parse_args()
    nets = args.net or ["VDD", "VSS"]

    print(f"Current density of {', '.join(nets)}: {', '.join(args.ir_dirs)} on {args.def_path}")
    print()
    print(f"Limits: DCCURRENTDENSITY AVERAGE of {args.tech_lef},")
    print("in mA per um of width for metal and mA per cut for vias. The LEF gives them")
    print("without a temperature. The SG13G2 Process Specification (section 2.15) gives")
    print("the same figures for 11 years at 105 C, the temperature they are taken to hold")
    print("for. Not checked: signal nets, the wiring of the SRAM macros and cells below")
    print("their supply pins, and peak and RMS limits. A metal segment is judged by the")
    print("narrowest cross-section of the net's shapes across it, a via array by the")
    print("summed current of its segments over its cuts.")
    print()

    report = []
    passed = True
    try:
        library = Library()
        library.read(args.tech_lef, tech=True)
        if not library.limit:
            raise Unjudged(f"{args.tech_lef} gives no DCCURRENTDENSITY AVERAGE")
        for path in args.lef:
            library.read(path, tech=False)
        layout = Layout(library)
        layout.read(args.def_path)
        for net in nets:
            paths = [Path(folder) / f"{net}.current.csv" for folder in args.ir_dirs]
            passed &= check_net(net, paths, layout, library, report)
    except (Unjudged, IndexError, KeyError, ValueError) as error:
        if not isinstance(error, Unjudged):
            error = f"a LEF or DEF statement could not be read ({type(error).__name__}: {error})"
        for entry in report:
            print_net(entry, library)
        print(f"FAIL cannot judge: {error}")
        print("CURRENT DENSITY FAIL")
        return 1

    for entry in report:
        print_net(entry, library)
    missing = report[-1][7]
    if missing:
        print(f"note: no LEF was given for {len(missing)} masters of the DEF ({', '.join(sorted(missing)[:3])} ...)")
        print()
    print("CURRENT DENSITY PASS" if passed else "CURRENT DENSITY FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
