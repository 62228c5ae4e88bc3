#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_reference.py    Base netlist with an RTL module in place of cells
# ----------------------------------------------------------------------------
"""Usage: eco_reference.py --netlist V --ports FILE --path P --module M [--rtl SV] --lib LIB.. --out V

Takes out the cells of a flat netlist whose names start with the path, and
puts in one instance of the module under that path, each port on the net
that the ports file gives ("port net" a line, bits as port[3], "-" for an
output left open). A cell
under the path that makes a net which other cells read stays, with its
cone under the path up to the port nets. The Liberty files give the output
pins of the cells, and the module's RTL file which ports are outputs.

Repair on the routed database may rebuild the gate that makes an output
port's net under a name outside the path. Such a cell goes too, with the
cells outside the path whose every net only cells that go read, up to the
port nets and the nets made under the path. Cells outside the path that
are taken so are counted apart. Without --rtl no port is known as an
output, and no cell outside the path goes.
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


def module_outputs(path):
    """Names of the output ports of the module in an SystemVerilog file"""
    with open(path) as stream:
        text = re.sub(r"//[^\n]*", "", stream.read())
    names = set()
    for declaration in re.findall(r"\boutput\b([^;()]*?)(?=,\s*(?:input|output|inout)\b|\)\s*;|$)", text, re.S):
        for item in declaration.split(","):
            words = re.findall(r"[A-Za-z_]\w*", re.sub(r"\[[^\]]*\]", " ", item))
            if words:
                names.add(words[-1])
    if not names:
        sys.exit(f"eco_reference: no output port in {path}")
    return names


def reference(text, ports, path, module, outputs, module_ports_out):
    top_end = text.rfind("endmodule")
    if top_end < 0:
        sys.exit("eco_reference: no module in the netlist")

    # Cells under the path, and those outside it with the nets they make
    # and read
    inside = []
    outside = []
    for match in INSTANCE.finditer(text, 0, top_end):
        name = plain(match.group(2))
        if name.startswith(path + "."):
            if match.group(1) not in outputs:
                sys.exit(f"eco_reference: no Liberty cell {match.group(1)} for {name}")
            driven = nets_of(match.group(3), outputs[match.group(1)])
            inside.append((match, driven, nets_of(match.group(3)) - driven))
        else:
            driven = nets_of(match.group(3), outputs.get(match.group(1), set()))
            outside.append((match, driven, nets_of(match.group(3)) - driven))
    if not inside:
        sys.exit(f"eco_reference: no cell under {path}")

    # Output port nets that a cell outside the path makes: that cell goes,
    # with the cells outside the path whose nets only going cells read
    port_nets = set(net for net in ports.values() if net != "-")
    output_nets = set(net for port, net in ports.items()
                      if net != "-" and (BIT.match(port).group(1) if BIT.match(port) else port) in module_ports_out)
    inside_made = set(net for _, driven, _ in inside for net in driven)
    outside_driver = {net: index for index, (_, driven, _) in enumerate(outside) for net in driven}
    inside_read = set(net for _, _, reads in inside for net in reads)
    readers = {}
    for index, (_, _, reads) in enumerate(outside):
        for net in reads:
            readers.setdefault(net, set()).add(index)
    taken = set(outside_driver[net] for net in output_nets if net in outside_driver)
    changed = True
    while changed:
        changed = False
        for index in list(taken):
            for net in outside[index][2]:
                if net in port_nets or net in inside_made or net not in outside_driver:
                    continue
                source = outside_driver[net]
                if source in taken:
                    continue
                made = outside[source][1]
                if all(readers.get(made_net, set()) <= taken and made_net not in port_nets
                       and made_net not in inside_read for made_net in made):
                    taken.add(source)
                    changed = True
    kept_nets = set()
    for index, (_, driven, reads) in enumerate(outside):
        if index not in taken:
            kept_nets |= driven | reads

    # Repair may have other cells read a net inside the path. The cells
    # that make such a net, and their cone inside the path, stay. The cone
    # ends at the port nets, which the module's instance drives.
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
    removed += [outside[index][0] for index in taken]
    removed.sort(key=lambda match: match.start())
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
    return "".join(pieces) + instance + text[top_end:], len(removed) - len(taken), len(staying), len(taken)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--ports", required=True)
    parser.add_argument("--path", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--rtl")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as stream:
        text = stream.read()
    ports = read_ports(args.ports)
    result, count, staying, taken = reference(text, ports, args.path, args.module, output_pins(args.lib),
                                              module_outputs(args.rtl) if args.rtl else set())
    with open(args.out, "w") as stream:
        stream.write(result)
    print(f"eco_reference: {count} cells under {args.path} replaced by {args.module} on {len(ports)} port bits,"
          f" {staying} kept for other cells, {taken} outside the path taken with output ports they made")


if __name__ == "__main__":
    main()
