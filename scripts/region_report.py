#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# region_report.py    Density and congestion of the floorplan regions
# ----------------------------------------------------------------------------
"""Usage: region_report.py DEF REGIONS CONGESTION LEF... > REPORT"""

import re
import sys


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def unit_of(name):
    parts = name.replace("\\", "").split(".")
    if len(parts) < 2:
        return None
    if parts[0] == "u_trainer":
        return "lane_" + parts[1][7:-1] if parts[1].startswith("g_lane[") else parts[1].removeprefix("u_")
    if parts[0].startswith("g_buffer"):
        return "burst_buffer"
    return parts[0].removeprefix("u_")


def read_def(path, sizes):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    cells, macros, registers = [], [], []
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    placed = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
    for name, master, x, y, orient in placed.findall(section):
        width, height = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        box = (float(x) / units, float(y) / units, float(x) / units + width, float(y) / units + height)
        (macros if master.startswith("RM_") else cells).append(box)
        if master.startswith("sg13g2_sdf") and unit_of(name):
            registers.append((box, unit_of(name)))

    # A single lane is named without its number
    if {unit for _, unit in registers if unit.startswith("lane_")} == {"lane_0"}:
        registers = [(box, "lane" if unit == "lane_0" else unit) for box, unit in registers]
    return die, cells, macros, registers


def read_congestion(path):
    edges = []
    figures = None
    for line in open(path):
        found = re.search(r"capacity:(\d+) usage:(\d+) congestion:(\d+)", line)
        if found:
            figures = [int(value) for value in found.groups()]
        found = re.search(r"bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\)", line)
        if found and figures is not None:
            edges.append(([float(v) for v in found.groups()], *figures))
            figures = None
    return edges


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


def main():
    def_path, regions_path, congestion_path = sys.argv[1:4]
    sizes = read_sizes(sys.argv[4:])
    die, cells, macros, registers = read_def(def_path, sizes)
    edges = read_congestion(congestion_path)

    rows, units = [], []
    for line in open(regions_path):
        if line.startswith("#") or not line.strip():
            continue
        name, *values = line.split()
        box = [float(v) for v in values]
        area = (box[2] - box[0]) * (box[3] - box[1])
        free = area - sum(overlap(box, macro) for macro in macros)
        used = sum(overlap(box, cell) for cell in cells)
        inside = [edge for edge in edges if overlap(box, edge[0]) > 0]
        overflow = sum(congestion for _, _, _, congestion in inside)
        worst = max((usage / capacity for _, capacity, usage, _ in inside if capacity), default=0.0)
        rows.append((name, box[2] - box[0], box[3] - box[1], used / free if free > 0 else 0.0,
                     len(inside), overflow, worst))
        census = {}
        for cell, unit in registers:
            if box[0] <= cell[0] < box[2] and box[1] <= cell[1] < box[3]:
                census[unit] = census.get(unit, 0) + 1
        units.append((name, sum(census.values()), sorted(census.items(), key=lambda item: -item[1])))

    wide = max([17] + [len(row[0]) for row in rows])
    rule = "=" * wide + "  ========  ========  =======  ===========  ==========  =========="
    print(rule)
    print(f"{'Region':<{wide}}  Width     Height    Density  Over edges   Overflow    Worst use")
    print(rule)
    for name, width, height, density, count, overflow, worst in rows:
        worst_text = f"{100 * worst:.0f}%" if count else "\\-"
        print(f"{name:<{wide}}  {width:8.1f}  {height:8.1f}  {100 * density:6.1f}%  {count:11d}  {overflow:10d}  {worst_text:>10}")
    print(rule)

    print()
    rule = "=" * wide + "  =========  =================================================="
    print(rule)
    print(f"{'Region':<{wide}}  Registers  Units, by registers")
    print(rule)
    for name, count, census in units:
        listed = ", ".join(f"{unit} {number}" for unit, number in census[:4]) or "\\-"
        print(f"{name:<{wide}}  {count:9d}  {listed}")
    print(rule)

    die_width, die_height = die[2] - die[0], die[3] - die[1]
    all_overflow = sum(congestion for _, _, _, congestion in edges)
    print()
    print(f"Die {die_width:.2f} x {die_height:.2f} um, ratio {die_width / die_height:.4f}; "
          f"{len(edges)} gcell edges over capacity by {all_overflow} tracks in all.")


if __name__ == "__main__":
    main()
