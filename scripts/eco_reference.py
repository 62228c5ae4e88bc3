#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_reference.py    Base netlist with an RTL module in place of cells
# ----------------------------------------------------------------------------
"""Usage: eco_reference.py --netlist V --ports FILE --path P --module M --lib LIB.. --out V

Takes out the cells of a flat netlist whose names start with the path, and
puts in one instance of the module under that path, each port on the net
that the ports file gives ("port net" a line, bits as port[3], "-" for an
output left open). A cell
under the path that makes a net which other cells read stays, with its
cone under the path up to the port nets. The Liberty files give the output
pins of the cells.
"""

import argparse
import re
import sys
from collections import OrderedDict

INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|\w+)[ \t]*\((.*?)\);[ \t]*$", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
BIT = re.compile(r"^(\w+)\[(\d+)\]$")


def plain(name):
    return name.strip().lstrip("\\").strip()


def nets_of(connections, pins=None):
    nets = set()
    for pin, expression in CONNECTION.findall(connections):
        if pins is not None and pin not in pins:
            continue
        for item in expression.strip(" {}").split(","):
            if item.strip():
                nets.add(plain(item))
    return nets


def output_pins(paths):
    outputs = {}
    cell = re.compile(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)")
    pin = re.compile(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?\bdirection\s*:\s*\"?(\w+)")
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        starts = [(match.start(), match.group(1)) for match in cell.finditer(text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            outputs.setdefault(name, set()).update(
                found for found, direction in pin.findall(text, start, end) if direction == "output")
    return outputs


def read_ports(path):
    ports = OrderedDict()
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"eco_reference: line {number} of {path} is not 'port net'")
            ports[fields[0]] = fields[1]
    return ports


def reference(text, ports, path, module, outputs):
    top_end = text.rfind("endmodule")
    if top_end < 0:
        sys.exit("eco_reference: no module in the netlist")

    # Cells under the path, and the nets that the other cells touch
    inside = []
    kept_nets = set()
    for match in INSTANCE.finditer(text, 0, top_end):
        name = plain(match.group(2))
        if name.startswith(path + "."):
            if match.group(1) not in outputs:
                sys.exit(f"eco_reference: no Liberty cell {match.group(1)} for {name}")
            driven = nets_of(match.group(3), outputs[match.group(1)])
            inside.append((match, driven, nets_of(match.group(3)) - driven))
        else:
            kept_nets |= nets_of(match.group(3))
    if not inside:
        sys.exit(f"eco_reference: no cell under {path}")

    # Repair may have other cells read a net inside the path. The cells
    # that make such a net, and their cone inside the path, stay. The cone
    # ends at the port nets, which the module's instance drives.
    port_nets = set(net for net in ports.values() if net != "-")
    driver = {net: index for index, (_, driven, _) in enumerate(inside) for net in driven}
    staying = set()
    pending = [driver[net] for net in kept_nets - port_nets if net in driver]
    while pending:
        index = pending.pop()
        if index in staying:
            continue
        staying.add(index)
        pending.extend(driver[net] for net in inside[index][2] if net in driver and net not in port_nets)

    removed = [match for index, (match, _, _) in enumerate(inside) if index not in staying]
    pieces = []
    last = 0
    for match in removed:
        pieces.append(text[last:match.start()])
        last = match.end() + 1

    missing = sorted(net for net in port_nets if net not in kept_nets and net not in driver
                     and all(net not in reads for _, _, reads in inside))
    if missing:
        sys.exit(f"eco_reference: port nets not in the netlist: {' '.join(missing[:8])}")

    # Bits of one port go together, most significant first
    grouped = OrderedDict()

    def reference_name(net):
        return net if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", net) else "\\" + net + " "

    # An open output gets a wire of its own
    opened = []
    for port in ports:
        if ports[port] == "-":
            ports[port] = f"{path}.open_{port.replace('[', '_').rstrip(']')}"
            opened.append(ports[port])
    for port, net in ports.items():
        bit = BIT.match(port)
        if bit:
            grouped.setdefault(bit.group(1), {})[int(bit.group(2))] = net
        else:
            grouped[port] = net

    connections = []
    for port, nets in grouped.items():
        if isinstance(nets, dict):
            bits = [reference_name(nets[index]) for index in sorted(nets, reverse=True)]
            if sorted(nets) != list(range(len(nets))):
                sys.exit(f"eco_reference: bits of {port} are not 0 to {len(nets) - 1}")
            connections.append(f"    .{port}({{ {', '.join(bits)} }})")
        else:
            connections.append(f"    .{port}({reference_name(nets)})")
    wires = "".join(f"  wire {reference_name(net)};\n" for net in opened)
    instance = wires + f"  {module} \\{path}  (\n" + ",\n".join(connections) + "\n  );\n"

    pieces.append(text[last:top_end])
    return "".join(pieces) + instance + text[top_end:], len(removed), len(staying)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--ports", required=True)
    parser.add_argument("--path", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as stream:
        text = stream.read()
    ports = read_ports(args.ports)
    result, count, staying = reference(text, ports, args.path, args.module, output_pins(args.lib))
    with open(args.out, "w") as stream:
        stream.write(result)
    print(f"eco_reference: {count} cells under {args.path} replaced by {args.module} on {len(ports)} port bits,"
          f" {staying} kept for other cells")


if __name__ == "__main__":
    main()
