#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_reference.py    Base netlist with an RTL module in place of cells
# ----------------------------------------------------------------------------
"""Usage: eco_reference.py --netlist V (--ports FILE --path P --module M [--rtl SV]).. --lib LIB.. --out V

Takes out the cells of a flat netlist whose names start with a path, and
puts in one instance of the module under that path, each port on the net
that the ports file gives ("port net" a line, bits as port[3], "-" for an
output left open). Several kept modules are taken in the order given, each
with its own ports file, path, module and RTL file. A cell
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
SCAN_DATA = "SCD"
INVERTER = "sg13g2_inv_1"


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
    # Macros declare their data ports as buses
    pin = re.compile(r"\b(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?\bdirection\s*:\s*\"?(\w+)")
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
    # and read. A scan flop's scan data is no read here: with scan enable
    # held low it shows nowhere, and where its net goes the pin is tied low.
    inside = []
    outside = []
    scan_reads = {}
    for match in INSTANCE.finditer(text, 0, top_end):
        name = plain(match.group(2))
        pins = set(pin for pin, _ in CONNECTION.findall(match.group(3)))
        scan_reads[match.start()] = nets_of(match.group(3), {SCAN_DATA})
        if name.startswith(path + "."):
            if match.group(1) not in outputs:
                sys.exit(f"eco_reference: no Liberty cell {match.group(1)} for {name}")
            driven = nets_of(match.group(3), outputs[match.group(1)])
            inside.append((match, driven, nets_of(match.group(3), pins - {SCAN_DATA}) - driven))
        else:
            driven = nets_of(match.group(3), outputs.get(match.group(1), set()))
            outside.append((match, driven, nets_of(match.group(3), pins - {SCAN_DATA}) - driven))
    if not inside:
        sys.exit(f"eco_reference: no cell under {path}")

    def is_output(port):
        return (BIT.match(port).group(1) if BIT.match(port) else port) in module_ports_out

    # Repair may buffer an input port inside the path, so that the port's
    # net is made by a buffer that goes with the path. The port then reads
    # the buffer's input, which carries the same value.
    inside_buffer = {}
    for match, driven, reads in inside:
        if re.match(r"sg13g2_(buf|dlygate)", match.group(1)) and len(driven) == 1 and len(reads) == 1:
            inside_buffer[next(iter(driven))] = next(iter(reads))
    for port, net in list(ports.items()):
        if net == "-" or net.startswith("~") or is_output(port):
            continue
        seen = set()
        while net in inside_buffer and net not in seen:
            seen.add(net)
            net = inside_buffer[net]
        ports[port] = net

    # Output port nets that a cell outside the path makes: that cell goes,
    # with the cells outside the path whose nets only going cells read
    # A port given as ~net is the complement of that net: an output drives
    # the net through an inverter in the reference, and an input reads it
    # through one
    complements = {net[1:]: port for port, net in ports.items() if net.startswith("~") and is_output(port)}
    inverted_inputs = {port: net[1:] for port, net in ports.items() if net.startswith("~") and not is_output(port)}
    port_nets = set(net.lstrip("~") for net in ports.values() if net != "-")
    output_nets = set(net.lstrip("~") for port, net in ports.items() if net != "-" and is_output(port))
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

    # Buffers and inverters that the layout's repair put between cells of
    # the path carry no path. The combinational cells outside the path that
    # read only nets of the path, its ports and one another, and whose nets
    # only cells of the path and one another read, go with the path. Chains
    # of such cells are found by taking all and dropping those that break
    # the rule until none does.
    inside_readers = set(net for _, _, reads in inside for net in reads)
    absorbed = set(index for index, (match, driven, _) in enumerate(outside)
                   if index not in taken and driven and not driven & port_nets
                   and not re.search(r"df|dl|lgcp|^RM_", match.group(1)))
    changed = True
    while changed:
        changed = False
        for index in sorted(absorbed):
            _, driven, reads = outside[index]
            if all(net in inside_made or net in port_nets
                   or (net in outside_driver and outside_driver[net] in absorbed) for net in reads) \
                    and all(readers.get(net, set()) <= absorbed and (net in inside_readers or readers.get(net))
                            for net in driven):
                continue
            absorbed.discard(index)
            changed = True

    kept_nets = set()
    for index, (_, driven, reads) in enumerate(outside):
        if index not in taken and index not in absorbed:
            kept_nets |= driven | reads
    inside = inside + [outside[index] for index in sorted(absorbed)]

    # Repair may also move the loads of an output port to the input of the
    # inverter that drives the port. That input is the port's complement.
    port_of = {net: port for port, net in ports.items() if net.lstrip("~") in output_nets}
    for match, driven, reads in inside:
        if re.match(r"sg13g2_inv_", match.group(1)) and len(driven) == 1 and len(reads) == 1:
            made, = driven
            source, = reads
            if made in port_of and source in kept_nets and source not in port_nets:
                complements[source] = port_of[made]
                port_nets.add(source)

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
    edits = [(match.start(), match.end() + 1, "") for match in removed]
    made_left = set(net for index, (_, driven, _) in enumerate(outside)
                    if index not in taken and index not in absorbed for net in driven)
    made_left |= set(net for index in staying for net in inside[index][1])
    gone = set(net for _, driven, _ in inside for net in driven) - made_left - port_nets
    gone_starts = set(match.start() for match in removed)
    tied = 0
    for match, _, _ in [entry for index, entry in enumerate(inside) if index in staying] \
            + [entry for index, entry in enumerate(outside) if index not in taken and index not in absorbed]:
        if match.start() in gone_starts or not scan_reads[match.start()] & gone:
            continue
        body = re.sub(r"\." + SCAN_DATA + r"\([^()]*\)", f".{SCAN_DATA}(1'b0)", match.group(0))
        edits.append((match.start(), match.end(), body))
        tied += 1
    edits.sort()
    pieces = []
    last = 0
    for start, end, replacement in edits:
        pieces.append(text[last:start])
        pieces.append(replacement)
        last = end

    missing = sorted(net for net in port_nets if net not in kept_nets and net not in driver and net not in outside_driver
                     and all(net not in reads for _, _, reads in inside))
    if missing:
        sys.exit(f"eco_reference: port nets not in the netlist: {' '.join(missing[:8])}")

    # Bits of one port go together, most significant first
    grouped = OrderedDict()

    # A bit of a declared vector, such as a bus port of the top, is a select
    vectors = set(re.findall(r"^[ \t]*(?:input|output|inout|wire)[ \t]*\[\d+:\d+\][ \t]*(\w+)", text[:top_end], re.M))

    def reference_name(net):
        bit = BIT.match(net)
        if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", net) or (bit and bit.group(1) in vectors):
            return net
        return "\\" + net + " "

    # An open output gets a wire of its own, as does a port given as a
    # complement
    opened = []
    for port in ports:
        if ports[port] == "-" or ports[port].startswith("~"):
            ports[port] = f"{path}.open_{port.replace('[', '_').rstrip(']')}"
            opened.append(ports[port])
    pairs = [(ports[port], net) for net, port in sorted(complements.items())]
    pairs += [(net, ports[port]) for port, net in sorted(inverted_inputs.items())]
    inverters = "".join(
        f"  {INVERTER} \\{path}.complement_{index}  (.A({reference_name(source)}), .Y({reference_name(made)}));\n"
        for index, (source, made) in enumerate(pairs))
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
    instance = wires + f"  {module} \\{path}  (\n" + ",\n".join(connections) + "\n  );\n" + inverters

    pieces.append(text[last:top_end])
    return ("".join(pieces) + instance + text[top_end:], len(removed) - len(taken), len(staying), len(taken),
            len(absorbed), tied, len(pairs))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--ports", action="append", required=True)
    parser.add_argument("--path", action="append", required=True)
    parser.add_argument("--module", action="append", required=True)
    parser.add_argument("--rtl", action="append")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rtls = args.rtl or []
    if not len(args.ports) == len(args.path) == len(args.module) or len(rtls) not in (0, len(args.path)):
        sys.exit("eco_reference: each kept module needs its --ports, --path, --module (and --rtl, if any)")

    with open(args.netlist) as stream:
        text = stream.read()
    outputs = output_pins(args.lib)
    for index, (ports_file, path, module) in enumerate(zip(args.ports, args.path, args.module)):
        ports = read_ports(ports_file)
        text, count, staying, taken, absorbed, tied, inverted = reference(
            text, ports, path, module, outputs, module_outputs(rtls[index]) if rtls else set())
        print(f"eco_reference: {count} cells under {path} replaced by {module} on {len(ports)} port bits,"
              f" {staying} kept for other cells, {taken} outside the path taken with output ports they made,"
              f" {absorbed} between its cells taken with them, {inverted} port complements driven by inverters,"
              f" {tied} scan data pins tied low")
    with open(args.out, "w") as stream:
        stream.write(text)


if __name__ == "__main__":
    main()
