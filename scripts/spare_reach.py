#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_reach.py    Spare clusters: area, leakage and reach by region
# ----------------------------------------------------------------------------

import argparse
import re
import sys

import numpy


class InputError(Exception):
    pass


def need(found, what, path):
    if not found:
        raise InputError(f"{path}: {what}")
    return found


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")


# ============================================================================
# Layout
# ============================================================================

def read_def(path):
    text = read_text(path)
    units = int(need(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M), "no UNITS line", path).group(1))
    die = need(re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M), "no DIEAREA line", path)
    die = [int(value) / units for value in die.groups()]
    section = need(re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S), "no COMPONENTS section", path)
    entries = re.findall(r"^\s*- .*?;", section.group(2), re.M | re.S)
    if len(entries) != int(section.group(1)):
        raise InputError(f"{path}: {len(entries)} components read of {section.group(1)}")

    place = re.compile(r"^\s*- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", re.S)
    cells = []
    for entry in entries:
        found = need(place.match(entry), f"component not placed: {entry.split()[1]}", path)
        name, master, x, y, orient = found.groups()
        cells.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))

    rows = []
    row = re.compile(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", re.M)
    for x, y, across, up, step_x, step_y in row.findall(text):
        if int(up) != 1:
            raise InputError(f"{path}: a row of {up} sites in y")
        rows.append((int(x) / units, int(y) / units, (int(x) + int(across) * int(step_x)) / units))
    need(rows, "no ROW lines", path)

    blockages = []
    section = re.search(r"^BLOCKAGES \d+ ;\n(.*?)^END BLOCKAGES", text, re.M | re.S)
    for entry in re.findall(r"- PLACEMENT.*?;", section.group(1) if section else "", re.S):
        for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            blockages.append([int(value) / units for value in box])

    fences = {}
    section = re.search(r"^REGIONS \d+ ;\n(.*?)^END REGIONS", text, re.M | re.S)
    for name, boxes in re.findall(r"- (\S+) ((?:\( -?\d+ -?\d+ \) ?)+)", section.group(1) if section else ""):
        corners = [int(value) / units for value in re.findall(r"-?\d+", boxes)]
        fences[name] = [corners[k:k + 4] for k in range(0, len(corners), 4)]
    return die, cells, rows, blockages, fences


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in read_text(path).splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_listing(path):
    clusters = {}
    text = read_text(path)
    header = need(re.search(r"^# (\d+) clusters of (\d+) cells \((\d+) ties\)", text, re.M), "no cluster count line", path)
    for line in text.splitlines():
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 6 or not re.fullmatch(r"spare_\d+", words[0]):
            raise InputError(f"{path}: line not read: {line}")
        clusters[words[0]] = ([float(value) for value in words[1:5]], words[5])
    if len(clusters) != int(header.group(1)):
        raise InputError(f"{path}: {len(clusters)} clusters listed, the header gives {header.group(1)}")
    return clusters, int(header.group(2)), int(header.group(3))


def read_regions(path):
    regions = []
    for line in read_text(path).splitlines():
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        try:
            regions.append((words[0], [float(value) for value in words[1:]]))
        except ValueError:
            raise InputError(f"{path}: line not read: {line}")
        if len(regions[-1][1]) != 4:
            raise InputError(f"{path}: line not read: {line}")
    return need(regions, "no regions", path)


# ============================================================================
# Library
# ============================================================================

# A liberty function in Python's bitwise operators, whose precedence
# (not, and, xor, or) is the liberty's own
def evaluate(expression, values, path):
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    if not re.fullmatch(r"[\w\s()&|^~]+", text):
        raise InputError(f"{path}: function not read: {expression}")
    names = {name: values[name] for name in re.findall(r"[A-Za-z_]\w*", text) if name in values}
    if set(re.findall(r"[A-Za-z_]\w*", text)) - names.keys():
        raise InputError(f"{path}: unknown pin in {expression}")
    return eval(text, {"__builtins__": {}}, names) & 1


def group_end(text, offset, path):
    depth = 1
    for match in re.finditer(r"[{}]", text[offset:]):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return offset + match.end()
    raise InputError(f"{path}: a group not closed")


# Leakage per cell, the library's mean and that of the state with every
# input low, as the spares are tied
def read_leakage(path, masters):
    text = read_text(path)
    unit = need(re.search(r"leakage_power_unit\s*:\s*\"?1(\w+)\"?", text), "no leakage_power_unit", path).group(1)
    scale = {"pW": 1e-3, "nW": 1.0, "uW": 1e3, "mW": 1e6}
    if unit not in scale:
        raise InputError(f"{path}: leakage unit {unit}")

    leakage = {}
    for master in masters:
        start = need(re.search(r"^\s*cell\s*\(\s*\"?" + master + r"\"?\s*\)\s*\{", text, re.M), f"no cell {master}", path)
        body = text[start.end():group_end(text, start.end(), path) - 1]

        # Groups directly under the cell, so that a timing arc's when is not taken
        top = []
        depth = 0
        for match in re.finditer(r"(\w+)\s*\(([^)]*)\)\s*\{|\}", body):
            if match.group(0) == "}":
                depth -= 1
                continue
            if depth == 0:
                top.append((match.group(1), match.group(2).strip(' "'), body[match.end():group_end(body, match.end(), path)]))
            depth += 1

        mean = float(need(re.search(r"^\s*cell_leakage_power\s*:\s*([-\d.eE+]+)", body, re.M), f"no leakage of {master}", path).group(1))
        values = {}
        outputs = {}
        states = []
        for kind, name, group in top:
            if kind == "pin":
                direction = need(re.search(r"direction\s*:\s*\"?(\w+)", group), f"no direction of {master} {name}", path).group(1)
                function = re.search(r"^\s*function\s*:\s*\"([^\"]+)\"", group, re.M)
                if direction == "input":
                    values[name] = 0
                elif function:
                    outputs[name] = function.group(1)
            elif kind == "leakage_power":
                value = float(need(re.search(r"value\s*:\s*([-\d.eE+]+)", group), f"no leakage value in {master}", path).group(1))
                when = re.search(r"when\s*:\s*\"([^\"]+)\"", group)
                states.append((when.group(1) if when else None, value))
        for name, function in outputs.items():
            values[name] = evaluate(function, values, path)

        tied = [value for when, value in states if when and evaluate(when, values, path)]
        if not any(when for when, _ in states):
            tied = [mean]
        if len(tied) != 1:
            raise InputError(f"{path}: {len(tied)} leakage states of {master} match its inputs low")
        leakage[master] = (mean * scale[unit], tied[0] * scale[unit])
    return leakage


# ============================================================================
# Free area
# ============================================================================

def clip(box, area):
    x1, y1 = max(box[0], area[0]), max(box[1], area[1])
    x2, y2 = min(box[2], area[2]), min(box[3], area[3])
    return (x1, y1, x2, y2) if x1 < x2 and y1 < y2 else None


# Row area inside a box that no blockage or keep-out covers, overlapping
# blockages counted once
def free_area(rows, height, keepouts, box):
    total = 0.0
    for x1, y, x2 in rows:
        row = clip((x1, y, x2, y + height), box)
        if not row:
            continue
        spans = sorted((cut[0], cut[2]) for cut in (clip(keepout, row) for keepout in keepouts) if cut)
        covered, reach = 0.0, row[0]
        for start, end in spans:
            start = max(start, reach)
            if end > start:
                covered += end - start
                reach = end
        total += (row[2] - row[0] - covered) * (row[3] - row[1])
    return total


# ============================================================================
# Routed reach
# ============================================================================

# Wires run horizontally over a macro on Metal5 but cross it vertically
# nowhere, so a bank row is passed only in the spine or the corridor. The
# reach is a walk on a grid of GRID um from the nearest cluster's middle.
GRID = 4.0


def routed_reach(die, macros, sources, points):
    columns = int(numpy.ceil((die[2] - die[0]) / GRID))
    lines = int(numpy.ceil((die[3] - die[1]) / GRID))
    middles_x = die[0] + (numpy.arange(columns) + 0.5) * GRID
    middles_y = die[1] + (numpy.arange(lines) + 0.5) * GRID
    open_grid = numpy.ones((columns, lines), bool)
    for x1, y1, x2, y2 in macros:
        across = (middles_x > x1) & (middles_x < x2)
        up = (middles_y > y1) & (middles_y < y2)
        open_grid[numpy.ix_(across, up)] = False
    vertical = open_grid[:, :-1] & open_grid[:, 1:]

    def node(xy):
        return (numpy.clip(((xy[:, 0] - die[0]) // GRID).astype(int), 0, columns - 1),
                numpy.clip(((xy[:, 1] - die[1]) // GRID).astype(int), 0, lines - 1))

    steps = numpy.full((columns, lines), -1)
    front = numpy.zeros((columns, lines), bool)
    front[node(sources)] = True
    steps[front] = 0
    step = 0
    while front.any():
        step += 1
        grown = numpy.zeros_like(front)
        grown[1:, :] |= front[:-1, :]
        grown[:-1, :] |= front[1:, :]
        grown[:, 1:] |= front[:, :-1] & vertical
        grown[:, :-1] |= front[:, 1:] & vertical
        grown &= steps < 0
        steps[grown] = step
        front = grown
    reach = steps[node(points)].astype(float) * GRID
    if (reach < 0).any():
        raise InputError(f"{int((reach < 0).sum())} cells with no way to a cluster")
    return reach


# ============================================================================
# Figures
# ============================================================================

def table(headings, lines, numbers=True):
    widths = [max(len(str(item)) for item in column) for column in zip(headings, *lines)]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(f"{text:<{width}}" for text, width in zip(headings, widths)).rstrip(), rule]
    for line in lines:
        out.append("  ".join(f"{text:>{width}}" if k and numbers and re.match(r"[\d\\]", text) else f"{text:<{width}}"
                             for k, (text, width) in enumerate(zip(line, widths))).rstrip())
    out.append(rule)
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description="Spare clusters of a placed layout by region")
    parser.add_argument("--design", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--regions", required=True)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    die, cells, rows, blockages, fences = read_def(arguments.def_path)
    sizes = read_lef_sizes(arguments.lef)
    listing, listed_cells, listed_ties = read_listing(arguments.spares)
    regions = read_regions(arguments.regions)

    unsized = sorted({master for _, master, *_ in cells if master not in sizes})
    if unsized:
        raise InputError(f"no LEF size for {' '.join(unsized)}")

    # Spare clusters
    spares = [cell for cell in cells if re.match(r"spare_\d+_", cell[0])]
    if not spares:
        raise InputError(f"{arguments.def_path}: no spare cells")
    clusters = {}
    for name, master, x, y, _ in spares:
        clusters.setdefault("_".join(name.split("_")[:2]), []).append((name, master, x, y))
    if clusters.keys() != listing.keys():
        missing = sorted(listing.keys() ^ clusters.keys())
        raise InputError(f"{arguments.def_path}: clusters differ from the listing: {' '.join(missing[:8])}")
    contents = {tuple(sorted(master for _, master, _, _ in members)) for members in clusters.values()}
    if len(contents) != 1:
        raise InputError(f"{arguments.def_path}: clusters of {len(contents)} different contents")
    content = contents.pop()
    if len(content) != listed_cells:
        raise InputError(f"{arguments.def_path}: {len(content)} cells a cluster, the listing gives {listed_cells}")
    for cluster, members in clusters.items():
        ties = sum(1 for name, *_ in members if re.fullmatch(cluster + r"_tie_\d+", name))
        if ties != listed_ties:
            raise InputError(f"{arguments.def_path}: {cluster} has {ties} tie cells, the listing gives {listed_ties}")
        x1, y1, x2, y2 = listing[cluster][0]
        for name, master, x, y in members:
            if not (x1 - 0.01 <= x and x + sizes[master][0] <= x2 + 0.01 and y1 - 0.01 <= y <= y2 + 0.01):
                raise InputError(f"{arguments.def_path}: {name} stands outside the listed box of {cluster}")

    leakage = read_leakage(arguments.lib, sorted(set(content)))
    row_height = sizes[content[0]][1]
    cluster_area = sum(sizes[master][0] * sizes[master][1] for master in content)
    cluster_mean = sum(leakage[master][0] for master in content)
    cluster_tied = sum(leakage[master][1] for master in content)
    count = len(clusters)

    others = [cell for cell in cells if not re.match(r"spare_\d+_", cell[0]) and cell[1].startswith("sg13g2_")]
    other_area = sum(sizes[master][0] * sizes[master][1] for _, master, *_ in others)
    if not others or other_area <= 0:
        raise InputError(f"{arguments.def_path}: no standard cells besides the spares")

    # Reach from a cell's middle to a cluster's, along x and y and routed
    names = sorted(clusters)
    middles = numpy.array([[(listing[name][0][0] + listing[name][0][2]) / 2,
                            (listing[name][0][1] + listing[name][0][3]) / 2] for name in names])
    points = numpy.array([[x + sizes[master][0] / 2, y + sizes[master][1] / 2] for _, master, x, y, _ in others])
    fenced = numpy.array([listing[name][1] != "-" for name in names])

    straight = numpy.full(len(points), numpy.inf)
    for start in range(0, len(middles), 16):
        block = middles[start:start + 16]
        straight = numpy.minimum(straight, numpy.abs(points[:, None, :] - block[None, :, :]).sum(axis=2).min(axis=1))

    # Free area is what the spares may take, the ECO region's boxes excluded
    keepouts = blockages + fences.get("eco_region", [])
    macros = []
    for _, master, x, y, orient in cells:
        if not master.startswith("sg13g2_"):
            width, height = sizes[master] if orient in ("N", "S", "FN", "FS") else sizes[master][::-1]
            macros.append((x, y, x + width, y + height))
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + row_height)
    core_free = free_area(rows, row_height, keepouts + macros, core)
    routed = routed_reach(die, macros, middles, points)
    routed_open = routed_reach(die, macros, middles[~fenced], points) if fenced.any() else None

    print(f"Spare clusters of {arguments.design}, from {arguments.def_path}")
    print()
    kinds = {}
    for master in content:
        kinds[master] = kinds.get(master, 0) + 1
    print(table(["Cell", "Per cluster", "Area (um2)", "Leakage, mean (nW)", "Leakage, inputs low (nW)"],
                [[master, str(number), f"{sizes[master][0] * sizes[master][1]:.2f}",
                  f"{leakage[master][0]:.3f}", f"{leakage[master][1]:.3f}"] for master, number in kinds.items()]))
    print()
    share = 100 * count * cluster_area / other_area
    print(table(["Figure", "Value"], [
        ["Clusters", f"{count}"],
        ["Cells, of them tie cells", f"{count * len(content):,}, {count * listed_ties}"],
        ["Area of a cluster", f"{cluster_area:.2f} um2"],
        ["Area of the spares", f"{count * cluster_area:,.1f} um2"],
        ["Other standard cells, placed", f"{len(others):,}, {other_area:,.0f} um2"],
        ["Spares' share of them", f"{share:.2f}%"],
        ["Leakage library", arguments.lib.rsplit("/", 1)[-1]],
        ["Leakage, library mean", f"{count * cluster_mean / 1e3:.3f} uW ({cluster_mean:.2f} nW a cluster)"],
        ["Leakage, inputs low", f"{count * cluster_tied / 1e3:.3f} uW ({cluster_tied:.2f} nW a cluster)"],
        ["Free row area", f"{core_free:,.0f} um2"],
        ["Free row area a cluster", f"{core_free / count:,.0f} um2"],
    ], numbers=False))
    print()

    lines = []
    empty = []
    for name, box in regions + [("whole core", list(core))]:
        inside = (points[:, 0] >= box[0]) & (points[:, 0] < box[2]) & (points[:, 1] >= box[1]) & (points[:, 1] < box[3])
        if not inside.any():
            empty.append(name)
            continue
        held = int(((middles[:, 0] >= box[0]) & (middles[:, 0] < box[2]) & (middles[:, 1] >= box[1]) & (middles[:, 1] < box[3])).sum())
        free = free_area(rows, row_height, keepouts + macros, box)
        index = numpy.flatnonzero(inside)[numpy.argmax(routed[inside])]
        line = [name, f"{int(inside.sum()):,}", str(held), f"{free:,.0f}", f"{free / held:,.0f}" if held else "\\-",
                f"{straight[inside].max():.0f}", f"{routed[index]:.0f}", others[index][0]]
        if routed_open is not None:
            line.insert(7, f"{routed_open[inside].max():.0f}")
        lines.append(line)
    headings = ["Region", "Cells", "Clusters", "Free (um2)", "Free a cluster", "Farthest x+y (um)",
                "Farthest routed (um)", "Farthest routed cell"]
    if routed_open is not None:
        headings.insert(7, "Routed, fenced clusters left out")
    print(table(headings, lines))
    if empty:
        print()
        print(f"No standard cell stands in {', '.join(empty)}.")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        sys.exit(f"spare_reach: {error}")
