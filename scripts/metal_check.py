#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# metal_check.py    Metal-only revision against its start layout
# ----------------------------------------------------------------------------

import argparse
import collections
import re
import sys

import klayout.db as db


class Unjudged(Exception):
    pass


# ============================================================================
# Record of the stage
# ============================================================================

def read_record(path):
    with open(path) as stream:
        text = stream.read()
    counts = {}
    lists = {}
    current = None
    for line in text.splitlines():
        heading = re.match(r"^(Cells added|Cells moved|Cells resized|Cells removed|Nets routed again|"
                           r"Spare cells used|Tie pins cut): (\d+)$", line)
        if heading:
            current = heading.group(1)
            counts[current] = int(heading.group(2))
            lists[current] = []
            continue
        if current and line.startswith("  "):
            if line.strip() != "none":
                lists[current].append(line.split()[0])
            continue
        current = None
    for name in ("Cells added", "Cells moved", "Cells resized", "Cells removed", "Nets routed again"):
        if name not in counts:
            raise Unjudged(f"the record {path} has no line '{name}: N'")
        if counts[name] != len(lists[name]):
            raise Unjudged(f"the record {path} gives {counts[name]} for '{name}' and lists {len(lists[name])}")
    return text, counts, lists


# ============================================================================
# DEF sections
# ============================================================================

def plain(name):
    return name.replace("\\", "")


def def_statements(path, section):
    """Statements of one DEF section, '- NAME ... ;', joined to one line each"""
    statements = []
    inside = False
    found = False
    current = []
    with open(path) as stream:
        for line in stream:
            if not inside:
                if re.match(rf"^\s*{section}\s+\d+\s*;", line):
                    inside = found = True
                continue
            if re.match(rf"^\s*END\s+{section}\b", line):
                break
            current.append(line.strip())
            if line.rstrip().endswith(";"):
                statement = " ".join(current)
                current = []
                if not statement.startswith("- "):
                    raise Unjudged(f"unread line in the {section} of {path}: {statement[:120]}")
                statements.append(statement)
    if not found:
        raise Unjudged(f"no {section} section in {path}")
    if current:
        raise Unjudged(f"the {section} of {path} ends inside a statement")
    return statements


def def_components(path):
    components = {}
    pattern = re.compile(r"^- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
    for statement in def_statements(path, "COMPONENTS"):
        match = pattern.match(statement)
        if not match:
            raise Unjudged(f"unplaced or unread component in {path}: {statement[:120]}")
        name, master, status, x, y, orient = match.groups()
        components[plain(name)] = (master, int(x), int(y), orient)
    return components


def def_nets(path, section="NETS"):
    nets = {}
    for statement in def_statements(path, section):
        name = statement.split()[1]
        nets[plain(name)] = re.sub(r"\s+", " ", statement)
    return nets


def def_header(path):
    """The die area and the rows, which a metal change leaves alone"""
    lines = []
    with open(path) as stream:
        for line in stream:
            if line.startswith(("DIEAREA", "ROW ")):
                lines.append(line.strip())
            elif line.startswith("COMPONENTS"):
                break
    return lines


# ============================================================================
# GDS layers
# ============================================================================

def mask_layers(path):
    """GDS layer numbers of the metal and via layers, with their names in
    the map's order, which is the stack's"""
    names = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) != 4 or fields[0].startswith("#"):
                continue
            name, purposes, layer, datatype = fields
            if "VIA" in purposes.split(","):
                names.setdefault(int(layer), name)
    if not names:
        raise Unjudged(f"no metal or via layer in the layer map {path}")
    return names


def read_gds(path):
    layout = db.Layout()
    layout.read(path)
    tops = list(layout.top_cells())
    if len(tops) != 1:
        raise Unjudged(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def placed_instances(layout, top, masters):
    """Each placed cell of the top as (cell, transformation), counted"""
    placed = collections.Counter()
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if name in masters:
            placed[(name, str(instance.cplx_trans))] += 1
    return placed


def wiring_region(layout, top, layer, masters):
    """The top's own shapes on a layer with those of its vias, flat; the
    placed cells are left out, as the cell check compares them"""
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    shapes = top.begin_shapes_rec(index)
    shapes.unselect_cells([layout.cell(name).cell_index() for name in masters if layout.cell(name)])
    return db.Region(shapes)


def cell_region(layout, name, layer):
    index = layout.find_layer(*layer)
    cell = layout.cell(name)
    if index is None or cell is None:
        return db.Region()
    return db.Region(cell.begin_shapes_rec(index))


def layer_pairs(layout):
    return {(info.layer, info.datatype) for info in layout.layer_infos()}


# ============================================================================
# Checks
# ============================================================================

def compare_cells(start, new):
    added = sorted(set(new) - set(start))
    removed = sorted(set(start) - set(new))
    moved = sorted(name for name in set(start) & set(new) if start[name][1:] != new[name][1:])
    resized = sorted(name for name in set(start) & set(new) if start[name][0] != new[name][0])
    return added, removed, moved, resized


def changed_nets(start, new):
    return sorted(name for name in set(start) | set(new) if start.get(name) != new.get(name))


def show(names, most=10):
    shown = ", ".join(names[:most])
    return shown + (f" and {len(names) - most} more" if len(names) > most else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--record", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--start-gds", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out")
    args = parser.parse_args()

    failures = 0

    def judge(ok, name, text):
        nonlocal failures
        print(f"{'pass' if ok else 'FAIL'} {name}: {text}")
        if not ok:
            failures += 1

    record, counts, lists = read_record(args.record)
    listed = {plain(name) for name in lists["Nets routed again"]}

    # Cells
    start_cells = def_components(args.start_def)
    new_cells = def_components(args.def_path)
    added, removed, moved, resized = compare_cells(start_cells, new_cells)
    judge(not (added or removed or moved or resized), "cells",
          f"{len(added)} added, {len(removed)} removed, {len(moved)} moved, {len(resized)} resized "
          f"of {len(start_cells)}" + "".join(f"; {kind} {show(names)}" for kind, names in
                                           (("added", added), ("removed", removed), ("moved", moved),
                                            ("resized", resized)) if names))
    claimed = sum(counts[name] for name in ("Cells added", "Cells moved", "Cells resized", "Cells removed"))
    judge(claimed == 0, "record cells", f"the record counts {claimed} cells added, moved, resized or removed")
    judge(def_header(args.start_def) == def_header(args.def_path), "outline", "die area and rows as at the start")

    # Nets and their wires
    start_nets = def_nets(args.start_def)
    new_nets = def_nets(args.def_path)
    changed = changed_nets(start_nets, new_nets)
    unlisted = [name for name in changed if name not in listed]
    judge(not unlisted, "nets", f"{len(changed)} nets with changed connections or wires, "
          f"{len(unlisted)} of them not in the record's {len(listed)}" + (f": {show(unlisted)}" if unlisted else ""))
    special = changed_nets(def_nets(args.start_def, "SPECIALNETS"), def_nets(args.def_path, "SPECIALNETS"))
    judge(not special, "special nets", f"{len(special)} supply nets changed" + (f": {show(special)}" if special else ""))
    start_pins = def_nets(args.start_def, "PINS")
    new_pins = def_nets(args.def_path, "PINS")
    pins = changed_nets(start_pins, new_pins)
    judge(not pins, "pins", f"{len(pins)} of {len(start_pins)} ports changed" + (f": {show(pins)}" if pins else ""))

    # Layers of the GDS
    masks = mask_layers(args.map)
    masters = {master for master, *_ in new_cells.values()} | {master for master, *_ in start_cells.values()}
    start_layout, start_top = read_gds(args.start_gds)
    new_layout, new_top = read_gds(args.gds)
    if abs(start_layout.dbu - new_layout.dbu) > 1e-12:
        raise Unjudged(f"database units differ: {start_layout.dbu} and {new_layout.dbu}")

    start_placed = placed_instances(start_layout, start_top, masters)
    new_placed = placed_instances(new_layout, new_top, masters)
    gained = sum((new_placed - start_placed).values())
    lost = sum((start_placed - new_placed).values())
    judge(gained == 0 and lost == 0, "gds placement",
          f"{sum(new_placed.values())} placed cells, {gained} placements new and {lost} gone")

    changed_layers = {}
    for layer in sorted(layer_pairs(start_layout) | layer_pairs(new_layout)):
        difference = wiring_region(start_layout, start_top, layer, masters) ^ \
            wiring_region(new_layout, new_top, layer, masters)
        for name in sorted(masters):
            if start_layout.cell(name) is None or new_layout.cell(name) is None:
                continue
            difference += cell_region(start_layout, name, layer) ^ cell_region(new_layout, name, layer)
        if not difference.is_empty():
            changed_layers[layer] = (difference.count(), difference.area() * new_layout.dbu ** 2)

    base = {layer: figures for layer, figures in changed_layers.items() if layer[0] not in masks}
    judge(not base, "base layers", ", ".join(f"{layer}/{datatype} with {count} shapes changed"
                                              for (layer, datatype), (count, area) in sorted(base.items()))
          or "no shape changed outside the metal and via layers")
    stack = list(dict.fromkeys(masks.values()))
    mask_set = sorted({masks[layer] for layer, _ in changed_layers if layer in masks}, key=stack.index)
    judge(bool(mask_set) or not changed, "mask set", f"{len(mask_set)} layers: {' '.join(mask_set) or 'none'}")

    print(f"metal_check: {failures} failed")
    if failures:
        return 1

    if args.out:
        rows = [f"  {masks[layer]:<10} {layer:>3}/{datatype:<3} {count:>7} {area:>12.3f}"
                for (layer, datatype), (count, area) in sorted(changed_layers.items())]
        with open(args.out, "w") as stream:
            stream.write(record.rstrip("\n") + "\n\n")
            stream.write(f"# checked by scripts/metal_check.py against {args.start_def} and {args.start_gds}\n")
            stream.write(f"Layout check: cells {len(new_cells)} as at the start, {len(changed)} nets changed, "
                         f"all listed above\n")
            stream.write(f"Mask set: {len(mask_set)} layers, {' '.join(mask_set)}\n")
            stream.write("Shapes that differ from the start, by layer (count of shapes, um2):\n")
            stream.write(f"  {'layer':<10} {'gds':>7} {'shapes':>7} {'area':>12}\n")
            stream.write("\n".join(rows) + "\n")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Unjudged, OSError, RuntimeError) as error:
        print(f"FAIL metal_check: {error}")
        sys.exit(1)
