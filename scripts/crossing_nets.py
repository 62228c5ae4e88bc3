#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# crossing_nets.py    Nets across the bank rows, by unit, from a netlist
# ----------------------------------------------------------------------------
"""Usage: crossing_nets.py [--unit UNIT=REGION]... NETLIST LEF... > REPORT"""

import re
import sys
from collections import Counter, defaultdict

# Stack regions south to north, and the rows between them. A net crosses
# every row between the southmost and the northmost region of its cells.
# The corridor runs along the whole stack, so its nets cross no row there.
STACK = ["lane_0_channel", "scalar_strip", "lane_1_channel", "tap_channel", "north_band"]
ROWS = ["lane 0 north row", "lane 1 south row", "lane 1 north and tap south rows", "tap north row"]

UNIT_REGIONS = {
    "lane_0": "lane_0_channel",
    "lane_1": "lane_1_channel",
    "scalar": "scalar_strip",
    "sequencer": "scalar_strip",
    "regressor": "scalar_strip",
    "compound": "tap_channel",
    "tapstore": "tap_channel",
    "core_regs": "tap_channel",
    "ahb": "north_band",
    "reset_sync": "north_band",
    "capture": "corridor",
    "burst_buffer_0": "corridor",
    "burst_buffer_1": "corridor",
}

# Ports by the edge span they are placed in
PORT_REGIONS = [
    (re.compile(r"^burst_"), "corridor"),
    (re.compile(r"^result_"), "tap_channel"),
    (re.compile(r"^(ahb_|irq)"), "north_band"),
    (re.compile(r"^(core_clk|hclk|core_rst_n|hresetn|scan_en|test_mode|scan_in|scan_out)"), "north_band"),
]

SCAN_MASTERS = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}

# Nets of the clock, reset and scan enable trees, which are counted apart
TREE_NETS = re.compile(r"^(core_clk|hclk|core_rst_n|hresetn|scan_en|test_mode)$")


def read_lefs(lef_files):
    outputs = defaultdict(set)
    sizes = {}
    for path in lef_files:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pin = None
            elif words[0] == "SIZE" and macro and not pin:
                sizes[macro] = float(words[1]) * float(words[3])
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1].upper().startswith("OUTPUT"):
                outputs[macro].add(pin)
    return outputs, sizes


def unit_of(name):
    name = name.replace("\\", "")
    found = re.match(r"u_trainer\.g_lane\[(\d+)\]\.", name)
    if found:
        return "lane_" + found.group(1)
    parts = name.split(".")
    if parts[0] == "u_trainer" and len(parts) > 1:
        return parts[1].removeprefix("u_")
    if parts[0].startswith("g_buffer["):
        return "burst_buffer_" + parts[0][9:-1]
    if parts[0] in ("u_core_reset_sync", "u_fabric_reset_sync"):
        return "reset_sync"
    if len(parts) > 1:
        return parts[0].removeprefix("u_")
    return None


def split_nets(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        expression = expression[1:-1]
    nets = []
    for part in expression.split(","):
        part = part.strip()
        if part and not re.match(r"^\d+'", part):
            nets.append(part.rstrip())
    return nets


def read_netlist(path):
    text = open(path).read()
    cells = []
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\((.*?)\)\s*(?:,|$)", re.S)
    for master, name, body in instance.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = [(pin, split_nets(expression)) for pin, expression in connection.findall(body)]
        cells.append((master, name.lstrip("\\"), pins))
    return cells


def ranked(counter):
    return sorted(counter.items(), key=lambda item: (-item[1], item[0]))


def port_region(net):
    for pattern, region in PORT_REGIONS:
        if pattern.match(net) and not net.startswith("\\"):
            return region
    return None


def main():
    arguments = sys.argv[1:]
    while arguments and arguments[0] == "--unit":
        unit, region = arguments[1].split("=")
        UNIT_REGIONS[unit] = region
        arguments = arguments[2:]
    netlist, lefs = arguments[0], arguments[1:]
    outputs, sizes = read_lefs(lefs)
    cells = read_netlist(netlist)

    drivers, loads = {}, defaultdict(list)
    units = []
    for index, (master, name, pins) in enumerate(cells):
        units.append(None if name.startswith("_") else unit_of(name))
        for pin, nets in pins:
            for net in nets:
                if pin in outputs.get(master, ()):
                    drivers[net] = index
                else:
                    loads[net].append(index)

    # Gates take the unit that most of their loads have, from the registers
    # back; those that feed only ports take the unit of their inputs
    fanout = defaultdict(list)
    fanin = defaultdict(list)
    for net, sinks in loads.items():
        if net in drivers:
            fanout[drivers[net]].extend(sinks)
            for sink in sinks:
                fanin[sink].append(drivers[net])
    gates = [index for index, unit in enumerate(units) if unit is None]
    for neighbours in (fanout, fanin):
        changed = True
        while changed:
            changed = False
            for index in gates:
                if units[index] is not None:
                    continue
                votes = Counter(units[other] for other in neighbours[index] if units[other] is not None)
                if votes:
                    units[index] = votes.most_common(1)[0][0]
                    changed = True

    # A gate then moves to a neighbour's unit where that cuts fewer of its
    # nets, so that a mux stays with the registers it selects from. Nets of
    # more than four loads, such as selects, do not count.
    nets_of = defaultdict(list)
    members = defaultdict(list)
    for net, sinks in loads.items():
        if net in drivers and len(sinks) <= 4:
            members[net] = [drivers[net]] + sinks
            for index in members[net]:
                nets_of[index].append(net)

    def cut(index, unit):
        count = 0
        for net in nets_of[index]:
            if any(units[other] != unit for other in members[net] if other != index):
                count += 1
        return count

    for _ in range(50):
        moved = 0
        for index in gates:
            here = cut(index, units[index])
            for unit in sorted({units[other] for net in nets_of[index] for other in members[net]} - {units[index], None}):
                if cut(index, unit) < here:
                    units[index] = unit
                    here = cut(index, unit)
                    moved += 1
        if moved == 0:
            break

    # Scan flops replace the plain ones later, at their own area
    area = Counter()
    registers = Counter()
    for (master, _, _), unit in zip(cells, units):
        if master.startswith("RM_"):
            continue
        scan = SCAN_MASTERS.get(master)
        area[unit] += sizes[scan if scan in sizes else master]
        if scan:
            registers[unit] += 1
    unplaced = sorted(unit for unit in area if unit is not None and unit not in UNIT_REGIONS)
    if unplaced:
        sys.exit(f"crossing_nets: no region for the units {unplaced}")

    corridor = Counter()
    crossings = [Counter() for _ in ROWS]
    strip_through = Counter()
    tree = Counter()
    for net in sorted(set(drivers) | set(loads)):
        regions = set()
        members = []
        if net in drivers:
            members.append(drivers[net])
        members.extend(loads[net])
        for index in members:
            if units[index] is not None:
                regions.add(UNIT_REGIONS[units[index]])
        if port_region(net):
            regions.add(port_region(net))
        if "corridor" in regions and len(regions) > 1 and not TREE_NETS.match(net):
            owners = {units[index] for index in members if units[index] is not None}
            corridor[" / ".join(sorted(owners | ({"ports"} if port_region(net) else set())))] += 1
        levels = sorted(STACK.index(region) for region in regions if region in STACK)
        if len(levels) < 2 or levels[0] == levels[-1]:
            continue
        kind = "tree" if TREE_NETS.match(net) else "signal"
        owners = sorted({units[index] for index in members if units[index] is not None}
                        | ({"ports"} if port_region(net) else set()))
        pair = " / ".join(owners)
        for row in range(levels[0], levels[-1]):
            if kind == "tree":
                tree[row] += 1
            else:
                crossings[row][pair] += 1
        strip = STACK.index("scalar_strip")
        if levels[0] < strip < levels[-1] and strip not in levels and kind == "signal":
            strip_through[pair] += 1

    print("# generated by scripts/crossing_nets.py from " + netlist)
    print()
    print("Unit            Region            Registers  Area with scan flops (um2)")
    for unit in sorted(area, key=lambda name: (name is None, -area[name])):
        region = UNIT_REGIONS.get(unit, "-")
        print(f"{str(unit):<15} {region:<17} {registers[unit]:9d}  {area[unit]:12,.0f}")
    print()
    for row, name in enumerate(ROWS):
        total = sum(crossings[row].values())
        print(f"{name}: {total} signal nets, {tree[row]} clock, reset and scan enable nets")
        for pair, count in ranked(crossings[row]):
            print(f"  {count:5d}  {pair}")
        print()
    print(f"scalar strip, passing through: {sum(strip_through.values())} signal nets")
    for pair, count in ranked(strip_through):
        print(f"  {count:5d}  {pair}")
    print()
    print(f"corridor to the stack: {sum(corridor.values())} signal nets")
    for pair, count in ranked(corridor):
        print(f"  {count:5d}  {pair}")


if __name__ == "__main__":
    main()
