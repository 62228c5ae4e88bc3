#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# antenna_report.py    Worst ratios of the strict antenna deck
# ----------------------------------------------------------------------------
"""Usage: antenna_report.py --gds GDS --run RUN --log LOG [--accepted RATIO] LYRDB

Reads the report database of the strict copy of the kit's antenna deck and
gives the worst cumulative metal and via ratios over every gate, the gates at
or above the kit's metal limit and those above the accepted ratio, with the
layout's instance at each. RUN holds the hash of the GDS that the deck read,
its run time and memory, and LOG the deck's own log. A gate is one shape of
GatPoly over Activ, so a cell's input is counted once for its n and once for
its p transistor.

Exits 1 on a metal ratio above the accepted one, on a via ratio at or above
its limit, on a marker of any other rule, and on anything that cannot be
judged: a missing file or category, an unreadable value, a deck that did not
finish, counts that disagree, or a GDS that changed since the run.
"""

import argparse
import hashlib
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

METALS = [("m1", "Metal1"), ("m2", "Metal2"), ("m3", "Metal3"), ("m4", "Metal4"),
          ("m5", "Metal5"), ("tm1", "TopMetal1"), ("tm2", "TopMetal2")]
VIAS = [("v1", "Via1"), ("v2", "Via2"), ("v3", "Via3"), ("v4", "Via4"),
        ("tv1", "TopVia1"), ("tv2", "TopVia2")]

METAL_SUM = "sum_m1_tm2"
VIA_SUM = "sum_v1_tv2"
WORST_METAL = "Strict.worst_metal"
WORST_VIA = "Strict.worst_via"

# Rules whose markers fail the check outright
OTHER_RULES = ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]

# The strict copy never grants the relaxed limits of a protected gate
RELAXED_RULES = [f"Ant.e_{name}" for _, name in METALS] + [f"Ant.f_{name}" for _, name in VIAS]

EXPECTED = (OTHER_RULES + RELAXED_RULES + [WORST_METAL, WORST_VIA]
            + [f"Ant.b_{name}" for _, name in METALS] + [f"Ant.d_{name}" for _, name in VIAS])

LOG_END = "Finding the worst cumulative ratios"
LISTED_GATES = 20
TIE = 1e-6


class Unjudged(Exception):
    """Something the check cannot judge; the run fails on it."""


# ============================================================================
# Report database
# ============================================================================

class Item:
    def __init__(self, category, cell, multiplicity, box, values):
        self.category = category
        self.cell = cell
        self.multiplicity = multiplicity
        self.box = box
        self.values = values

    def value(self, name):
        if name not in self.values:
            raise Unjudged(f"a marker of {self.category} at {place(self.box)} has no value {name}")
        return self.values[name]


def text(element, tag):
    child = element.find(tag)
    return "" if child is None or child.text is None else child.text.strip()


def read_categories(element, prefix=""):
    categories = {}
    for category in element.findall("category"):
        name = prefix + text(category, "name")
        categories[name] = text(category, "description")
        nested = category.find("categories")
        if nested is not None:
            categories.update(read_categories(nested, name + "."))
    return categories


def read_cells(root, top):
    """Transformation of each cell of the database into the top cell."""
    references = {}
    for cell in root.iter("cell"):
        if cell.find("name") is None:
            continue
        name = text(cell, "name")
        variant = text(cell, "variant")
        key = f"{name}:{variant}" if variant else name
        reference = cell.find("references/ref")
        if reference is not None:
            references[key] = (text(reference, "parent"), db.DCplxTrans.from_s(text(reference, "trans")))

    def to_top(key, depth=0):
        if key == top:
            return db.DCplxTrans()
        if key not in references or depth > 64:
            raise Unjudged(f"markers in cell {key} cannot be placed in the top cell {top}")
        parent, trans = references[key]
        return to_top(parent, depth + 1) * trans

    return {key: to_top(key) for key in list(references) + [top]}


def read_points(shape):
    points = [db.DPoint(float(x), float(y)) for x, y in re.findall(r"(-?[\d.eE+-]+),(-?[\d.eE+-]+)", shape)]
    if len(points) < 2:
        raise Unjudged(f"unreadable marker shape: {shape}")
    box = db.DBox()
    for point in points:
        box += point
    return box


def read_item(element, to_top):
    category = text(element, "category").replace("'", "")
    cell = text(element, "cell")
    if cell not in to_top:
        raise Unjudged(f"marker of {category} in unknown cell {cell}")
    try:
        multiplicity = int(text(element, "multiplicity") or 1)
    except ValueError:
        raise Unjudged(f"marker of {category} with multiplicity {text(element, 'multiplicity')}")

    box = None
    values = {}
    for value in element.iter("value"):
        content = (value.text or "").strip()
        tagged = re.fullmatch(r"\[#(\w+)\] (?:float|int): (\S+)", content)
        shape = re.fullmatch(r"(?:polygon|box): \((.*)\)", content)
        if tagged:
            try:
                values[tagged.group(1)] = float(tagged.group(2))
            except ValueError:
                raise Unjudged(f"marker of {category} with value {content}")
        elif shape:
            box = read_points(shape.group(1))
        else:
            raise Unjudged(f"marker of {category} with unreadable value: {content}")
    if box is None:
        raise Unjudged(f"marker of {category} without a shape")
    return Item(category, cell, multiplicity, to_top[cell] * box, values)


def read_database(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Unjudged(f"cannot read {path}: {error}")
    top = text(root, "top-cell")
    categories_element = root.find("categories")
    if not top or categories_element is None:
        raise Unjudged(f"{path} has no top cell or no categories")
    categories = read_categories(categories_element)
    missing = [name for name in EXPECTED if name not in categories]
    if missing:
        raise Unjudged(f"{path} lacks the categories {', '.join(missing)}")

    to_top = read_cells(root, top)
    items = {name: [] for name in categories}
    for element in root.iter("item"):
        item = read_item(element, to_top)
        if item.category not in items:
            raise Unjudged(f"marker of the undeclared category {item.category}")
        items[item.category].append(item)
    return top, categories, items


def read_summary(categories, name):
    fields = dict(re.findall(r"(\w+)=(\S+)", categories[name]))
    try:
        return {"gates": int(fields["gates"]), "worst": float(fields["worst"]),
                "over_limit": int(fields["over_limit"]), "limit": float(fields["limit"])}
    except (KeyError, ValueError):
        raise Unjudged(f"unreadable summary of {name}: {categories[name]}")


def count(items):
    return sum(item.multiplicity for item in items)


# ============================================================================
# Run record, log and layout
# ============================================================================

def read_run(path):
    run = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unjudged(f"cannot read {path}: {error.strerror}")
    for line in lines:
        key, _, value = line.partition(" ")
        if key not in ("gds", "sha256", "threads", "klayout", "seconds", "memory_kb"):
            raise Unjudged(f"unreadable line in {path}: {line}")
        run[key] = value.strip()
    for key in ("sha256", "seconds", "memory_kb"):
        if key not in run:
            raise Unjudged(f"{path} lacks {key}")
    return run


def check_log(path, gates):
    try:
        log = Path(path).read_text(errors="replace")
    except OSError as error:
        raise Unjudged(f"cannot read {path}: {error.strerror}")
    if re.search(r"^ERROR", log, re.MULTILINE):
        raise Unjudged(f"{path} holds an error")
    if LOG_END not in log or f"{gates} gates, worst metal ratio" not in log:
        raise Unjudged(f"{path} does not end with the worst-ratio search of {gates} gates")


def check_gds(path, sha256):
    try:
        digest = hashlib.sha256(Path(path).read_bytes()).hexdigest()
    except OSError as error:
        raise Unjudged(f"cannot read {path}: {error.strerror}")
    if digest != sha256:
        raise Unjudged(f"{path} has changed since the deck read it")


# Layers for naming a gate's pin and net
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
METAL1_LABEL = (8, 25)
VIA1 = (19, 0)
METAL2 = (10, 0)


class Instances:
    """Names the top-level instance that holds a gate, and the pin and net
    that reach the gate through Metal1 in that instance's cell."""

    def __init__(self, path, top):
        self.layout = db.Layout()
        self.layout.read(path)
        self.top = self.layout.cell(top)
        if self.top is None:
            raise Unjudged(f"{path} has no cell {top}")

    def layer(self, pair):
        return self.layout.find_layer(*pair)

    def region(self, cell, pair):
        index = self.layer(pair)
        return db.Region() if index is None else db.Region(cell.begin_shapes_rec(index))

    def at(self, box):
        center = box.center()
        probe = db.DBox(center.x - 0.001, center.y - 0.001, center.x + 0.001, center.y + 0.001)
        found = [inst for inst in self.top.each_overlapping_inst(probe) if inst.dbbox().contains(center)]
        if not found:
            return "top cell"
        inst = min(found, key=lambda inst: inst.dbbox().area())
        name = inst.property(1)
        described = f"{name} ({inst.cell.name})" if name else inst.cell.name
        pin, metal1 = self.pin(inst, box)
        if pin is None:
            return described
        return f"{described} {pin}, net {self.net(metal1)}"

    def pin(self, inst, box):
        """The labelled Metal1 of the cell that the gate's poly reaches by
        contacts, in top coordinates, or None where there is none or several.
        Inside a cell a gate's poly may reach its pin through an unlabelled
        Metal1 strap and another poly (the reset gate at the far end of a
        scan flop), so the search follows poly, contact and Metal1 until a
        label is met."""
        cell = inst.cell
        gate = db.Region(box.transformed(inst.dcplx_trans.inverted()).to_itype(self.layout.dbu))
        polys = self.region(cell, GATPOLY).merged()
        metals = self.region(cell, METAL1).merged()
        contacts = self.region(cell, CONT)
        index = self.layer(METAL1_LABEL)
        if index is None:
            return None, None
        texts = db.Texts(cell.begin_shapes_rec(index))
        poly = polys.interacting(gate)
        metal1 = db.Region()
        for _ in range(8):
            metal1 = metals.interacting(contacts.interacting(poly))
            if metal1.is_empty():
                return None, None
            labels = {text.string for text in texts.interacting(metal1).each()}
            if len(labels) > 1:
                return None, None
            if labels:
                labelled = metal1.interacting(texts)
                return labels.pop(), labelled.transformed(inst.cplx_trans)
            grown = polys.interacting(contacts.interacting(metal1))
            if grown.area() == poly.area():
                return None, None
            poly = grown
        return None, None

    def net(self, metal1):
        """Net name of the routing on the pin: a Metal1 wire on it, or the
        Metal2 on a Via1 that stands on it. Several or none give '?'."""
        names = set()
        index = self.layer(METAL1)
        for shape in self.top.shapes(index).each_overlapping(metal1.bbox()):
            if shape.property(1) and not (db.Region(shape.polygon) & metal1).is_empty():
                names.add(shape.property(1))
        via1, metal2 = self.layer(VIA1), self.layer(METAL2)
        for via in self.top.each_overlapping_inst(metal1.bbox()):
            if via1 is None or metal2 is None or via.cell.shapes(via1).is_empty():
                continue
            cut = db.Region(via.cell.shapes(via1)).transformed(via.cplx_trans)
            if cut.interacting(metal1).is_empty():
                continue
            landing = db.Region(via.cell.shapes(metal2)).transformed(via.cplx_trans)
            for shape in self.top.shapes(metal2).each_overlapping(landing.bbox()):
                if shape.property(1) and not (db.Region(shape.polygon) & landing).is_empty():
                    names.add(shape.property(1))
        return names.pop() if len(names) == 1 else "?"


# ============================================================================
# Report
# ============================================================================

def place(box):
    return f"({box.left:.3f}, {box.bottom:.3f})"


def layers_of(item, layers, digits):
    parts = [f"{name} {item.values[f'{key}_ratio']:.{digits}f}" for key, name in layers
             if item.values.get(f"{key}_ratio", 0.0) > 0.0]
    return ", ".join(parts) if parts else "none"


def gate_lines(items, ratio, layers, instances, limit, digits):
    ordered = sorted(items, key=lambda item: -item.value(ratio))
    lines = [f"  {'Ratio':>9}  {'Gate corner (um)':26}  {'Instance, pin and net':60}  By layer"]
    for item in ordered[:limit]:
        lines.append(f"  {item.value(ratio):9.{digits}f}  {place(item.box):26}  {instances.at(item.box):60}  "
                     f"{layers_of(item, layers, digits)}")
    if len(ordered) > limit:
        lines.append(f"  and {len(ordered) - limit} more")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--accepted", type=float, default=220.0)
    parser.add_argument("lyrdb")
    args = parser.parse_args()

    try:
        run = read_run(args.run)
        check_gds(args.gds, run["sha256"])
        top, categories, items = read_database(args.lyrdb)
        metal = read_summary(categories, WORST_METAL)
        via = read_summary(categories, WORST_VIA)
        if metal["gates"] == 0 or metal["gates"] != via["gates"]:
            raise Unjudged(f"the deck found {metal['gates']} gates; the layers are not the kit's or the GDS is empty")
        check_log(args.log, metal["gates"])

        relaxed = [name for name in RELAXED_RULES if items[name]]
        if relaxed:
            raise Unjudged(f"the deck is not the strict copy: markers in {', '.join(relaxed)}")

        over_metal = items["Ant.b_TopMetal2"]
        over_via = items["Ant.d_TopVia2"]
        if count(over_metal) != metal["over_limit"] or count(over_via) != via["over_limit"]:
            raise Unjudged(f"marker counts {count(over_metal)} and {count(over_via)} differ from the "
                           f"deck's {metal['over_limit']} and {via['over_limit']}")
        for summary, name, ratio in ((metal, WORST_METAL, METAL_SUM), (via, WORST_VIA, VIA_SUM)):
            if summary["worst"] > 0 and not items[name]:
                raise Unjudged(f"{name} holds no gate at the worst ratio {summary['worst']}")
            for item in items[name]:
                if abs(item.value(ratio) - summary["worst"]) > TIE * max(1.0, summary["worst"]):
                    raise Unjudged(f"{name} holds a gate at {item.value(ratio)}, not the worst {summary['worst']}")
        for item in over_metal:
            if item.value(METAL_SUM) > metal["worst"] * (1 + TIE):
                raise Unjudged(f"a marker at {item.value(METAL_SUM)} lies above the worst ratio {metal['worst']}")

        instances = Instances(args.gds, top)
    except Unjudged as error:
        print(f"FAIL antenna-strict: {error}")
        return 1

    above = [item for item in over_metal if item.value(METAL_SUM) > args.accepted]
    standing = [item for item in over_metal if item.value(METAL_SUM) <= args.accepted]
    limit = metal["limit"]
    memory_gb = float(run["memory_kb"]) / 1024 / 1024

    print(f"Strict antenna deck on {run.get('gds', args.gds)}")
    print()
    print(f"  GDS sha256             {run['sha256']}")
    print(f"  KLayout, threads       {run.get('klayout', '?')}, {run.get('threads', '?')}")
    print(f"  Run time, memory       {float(run['seconds']):.0f} s, {memory_gb:.1f} GB")
    print(f"  Gates                  {metal['gates']}")
    print()
    print("Cumulative metal ratio, Metal1 to TopMetal2")
    print()
    print(f"  Worst                  {metal['worst']:.2f}")
    print(f"  Gates at the worst     {count(items[WORST_METAL])}")
    print(f"  At or above {limit:<10g} {count(over_metal)}")
    print(f"  Above {args.accepted:<16g} {count(above)}")
    print()
    print("Gates at the worst metal ratio")
    print()
    for line in gate_lines(items[WORST_METAL], METAL_SUM, METALS, instances, LISTED_GATES, 2):
        print(line)
    if over_metal:
        print()
        print(f"Gates at or above {limit:g}")
        print()
        for line in gate_lines(over_metal, METAL_SUM, METALS, instances, LISTED_GATES, 2):
            print(line)
    print()
    print("Cumulative via ratio, Via1 to TopVia2")
    print()
    print(f"  Worst                  {via['worst']:.3f}")
    print(f"  At or above {via['limit']:<10g} {count(over_via)}")
    print()
    print("Gates at the worst via ratio")
    print()
    for line in gate_lines(items[WORST_VIA], VIA_SUM, VIAS, instances, 3, 3):
        print(line)
    print()
    print("Markers of the other rules")
    print()
    for name in OTHER_RULES:
        print(f"  {name:22} {count(items[name])}")
    print()

    failures = []
    if above:
        failures.append(f"metal ratio above {args.accepted:g}: {count(above)} gates, worst {metal['worst']:.2f}")
    if over_via:
        failures.append(f"via ratio at or above {via['limit']:g}: {count(over_via)} gates, worst {via['worst']:.3f}")
    for name in OTHER_RULES:
        if items[name]:
            failures.append(f"{name}: {count(items[name])} markers")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    if standing:
        print(f"PASS worst metal ratio {metal['worst']:.2f}; {count(standing)} gates from {limit:g} "
              f"to {args.accepted:g} stand")
    else:
        print(f"PASS worst metal ratio {metal['worst']:.2f}, below {limit:g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
