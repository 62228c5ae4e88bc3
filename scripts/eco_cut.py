#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_cut.py    Register input cones taken from another netlist
# ----------------------------------------------------------------------------
"""Usage: eco_cut.py --netlist V --top T --registers REGEX.. --lib LIB.. --out V
                     (--donor V | --flip NAME | --uninvert REGEX)

With --donor, each register of the netlist whose name (without the suffix
that synthesis adds, such as $_DFF_PP0_) matches one of the patterns takes
the input cone that the donor netlist builds for its namesake, and the
netlist's own cone goes where nothing else reads it. The cone is that of
pin --pin (D), or of a clock gate's enable with --pin GATE. A cone ends at
registers, clock gates, macros, ports and constants. Its ends are found in
the netlist by register and pin name, or by port name, so both netlists
must keep the registers' names. Copied cells and nets take the prefix of
--prefix.

With --flip, the first XOR or XNOR met breadth first in the input cone of
the named register becomes its complement, and nothing else changes.

With --uninvert, the one AND2 whose name matches the pattern and which
reads the output of an inverter named alike (the pattern with inv for
and2) takes that inverter's input in its place. Where the fix is an OR2
(the acceptance's complement or the clear grant), its clear grant input
B is read through a new inverter.
"""

import argparse
import re
import sys
from collections import deque

from eco_reference import CONNECTION, INSTANCE, output_pins, plain

CONSTANTS = {"1'b0", "1'b1", "1'h0", "1'h1"}
COMPLEMENT = {"xor2": "xnor2", "xnor2": "xor2"}


def register_name(instance):
    return re.sub(r"\$_\w+$", "", instance)


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) or name in CONSTANTS else "\\" + name + " "


def sequential(kind):
    return kind.startswith("RM_") or re.search(r"df|dl|lgcp", kind) is not None


class Netlist:
    def __init__(self, path, top, outputs):
        with open(path) as stream:
            self.text = stream.read()
        found = re.search(r"^\s*module\s+" + re.escape(top) + r"\b", self.text, re.M)
        if not found:
            sys.exit(f"eco_cut: no module {top} in {path}")
        self.start = found.start()
        self.end = self.text.find("endmodule", found.end())
        self.outputs = outputs
        self.cells = []
        self.driver = {}
        for match in INSTANCE.finditer(self.text, found.end(), self.end):
            kind, name = match.group(1), plain(match.group(2))
            if kind not in outputs:
                continue
            pins = {pin: plain(net) for pin, net in CONNECTION.findall(match.group(3))}
            index = len(self.cells)
            self.cells.append({"kind": kind, "name": name, "pins": pins, "match": match})
            for pin, net in pins.items():
                if pin in outputs[kind]:
                    self.driver[net] = (index, pin)
        self.ports = set(re.findall(r"^\s*(?:input|output)\s+(?:\[[^\]]*\]\s*)?(\w+)",
                                    self.text[self.start:self.end], re.M))

    def inputs(self, index):
        cell = self.cells[index]
        return [net for pin, net in cell["pins"].items() if pin not in self.outputs[cell["kind"]]]

    def made(self, index):
        cell = self.cells[index]
        return [net for pin, net in cell["pins"].items() if pin in self.outputs[cell["kind"]]]

    def registers(self, patterns, pin):
        found = {}
        for index, cell in enumerate(self.cells):
            name = register_name(cell["name"])
            if sequential(cell["kind"]) and any(pattern.fullmatch(name) for pattern in patterns):
                if pin not in cell["pins"]:
                    sys.exit(f"eco_cut: register {cell['name']} has no pin {pin}")
                found[name] = index
        return found

    def cone(self, start):
        """Combinational cells behind a net, nearest first, and the nets where it ends"""
        inside = []
        taken = set()
        ends = set()
        seen = set()
        pending = deque([start])
        while pending:
            net = pending.popleft()
            if net in seen:
                continue
            seen.add(net)
            if net not in self.driver or sequential(self.cells[self.driver[net][0]]["kind"]):
                ends.add(net)
                continue
            index = self.driver[net][0]
            if index not in taken:
                taken.add(index)
                inside.append(index)
                pending.extend(self.inputs(index))
        return inside, ends

    def write(self, path, edits, added=""):
        pieces = []
        last = 0
        for start, end, replacement in sorted(edits):
            pieces.append(self.text[last:start])
            pieces.append(replacement)
            last = end
        pieces.append(self.text[last:self.end])
        pieces.append(added)
        pieces.append(self.text[self.end:])
        with open(path, "w") as stream:
            stream.write("".join(pieces))


def take_cones(netlist, donor, patterns, pin, prefix, out):
    registers = netlist.registers(patterns, pin)
    donor_registers = donor.registers(patterns, pin)
    if not registers:
        sys.exit("eco_cut: no register of the netlist matches the patterns")
    unmatched = sorted(set(registers) ^ set(donor_registers))
    if unmatched:
        sys.exit(f"eco_cut: registers in one netlist alone: {' '.join(unmatched[:8])}")

    # Ends of the donor's cones, found in the netlist by name
    by_register = {register_name(cell["name"]): index
                   for index, cell in enumerate(netlist.cells) if sequential(cell["kind"])}

    def end_in_netlist(net):
        if net in CONSTANTS:
            return net
        if net in donor.driver:
            index, end_pin = donor.driver[net]
            partner = by_register.get(register_name(donor.cells[index]["name"]))
            if partner is None or end_pin not in netlist.cells[partner]["pins"]:
                sys.exit(f"eco_cut: cone end {net} ({donor.cells[index]['name']}/{end_pin}) has no partner")
            return netlist.cells[partner]["pins"][end_pin]
        if re.sub(r"\[\d+\]$", "", net) in netlist.ports:
            return net
        sys.exit(f"eco_cut: cone end {net} is no register, port or constant")

    copied = []
    taken = set()
    ends = set()
    own = set()
    for name in sorted(registers):
        inside, cone_ends = donor.cone(donor.cells[donor_registers[name]]["pins"][pin])
        copied.extend(index for index in inside if index not in taken)
        taken.update(inside)
        ends |= cone_ends
        own.update(netlist.cone(netlist.cells[registers[name]]["pins"][pin])[0])
    mapped = {net: end_in_netlist(net) for net in ends}

    def renamed(net):
        return mapped[net] if net in mapped else prefix + net

    # A port bit is written as a bit of the port, never as an escaped name
    def written(net):
        net = renamed(net)
        return net if re.sub(r"\[\d+\]$", "", net) in netlist.ports else escaped(net)

    # The netlist's own cone goes where nothing but the cone reads it
    readers = {}
    for index in range(len(netlist.cells)):
        for net in netlist.inputs(index):
            readers.setdefault(net, set()).add(index)
    for index in registers.values():
        readers[netlist.cells[index]["pins"][pin]].discard(index)
    dropped = set()
    changed = True
    while changed:
        changed = False
        for index in own - dropped:
            if all(net not in netlist.ports and readers.get(net, set()) <= dropped for net in netlist.made(index)):
                dropped.add(index)
                changed = True

    # Dropped cells out, register inputs moved, nets declared before the
    # first cell, donor cells in
    edits = [(netlist.cells[index]["match"].start(), netlist.cells[index]["match"].end() + 1, "")
             for index in dropped]
    for name, index in registers.items():
        match = netlist.cells[index]["match"]
        target = written(donor.cells[donor_registers[name]]["pins"][pin])
        body, count = re.subn(r"\." + pin + r"\([^()]*\)", lambda _: f".{pin}({target})", match.group(0))
        if count != 1:
            sys.exit(f"eco_cut: pin {pin} of {netlist.cells[index]['name']} not found once")
        edits.append((match.start(), match.end(), body))
    nets = sorted({renamed(net) for index in copied for net in donor.cells[index]["pins"].values()}
                  - set(mapped.values()))
    first = min(cell["match"].start() for cell in netlist.cells)
    edits.append((first, first, "".join(f"  wire {escaped(net)};\n" for net in nets)))
    added = []
    for index in copied:
        cell = donor.cells[index]
        connections = ",\n".join(f"    .{name}({written(net)})" for name, net in cell["pins"].items())
        added.append(f"  {cell['kind']} {escaped(prefix + cell['name'])} (\n{connections}\n  );\n")
    netlist.write(out, edits, "".join(added))
    print(f"eco_cut: {len(registers)} register inputs take {len(copied)} cells of the donor over"
          f" {len(mapped)} cone ends; {len(dropped)} of {len(own)} own cone cells dropped")


def flip(netlist, name, pin, out):
    registers = netlist.registers([re.compile(re.escape(name))], pin)
    if name not in registers:
        sys.exit(f"eco_cut: no register {name}")
    for index in netlist.cone(netlist.cells[registers[name]]["pins"][pin])[0]:
        cell = netlist.cells[index]
        kind = re.match(r"sg13g2_(xn?or2)_", cell["kind"])
        if kind:
            made = cell["kind"].replace(kind.group(1), COMPLEMENT[kind.group(1)], 1)
            if made not in netlist.outputs or len(netlist.outputs[made]) != 1:
                sys.exit(f"eco_cut: no Liberty cell {made} with one output")
            match = cell["match"]
            old_pin, = netlist.outputs[cell["kind"]]
            new_pin, = netlist.outputs[made]
            body = match.group(0).replace(cell["kind"], made, 1).replace(f".{old_pin}(", f".{new_pin}(", 1)
            netlist.write(out, [(match.start(), match.end(), body)])
            print(f"eco_cut: {cell['name']} ({cell['kind']}) in the input cone of {name} made {made}")
            return
    sys.exit(f"eco_cut: no XOR or XNOR in the input cone of {name}")


def uninvert(netlist, pattern, out):
    inverters = re.compile(pattern.pattern.replace("and2", "inv"))
    found = []
    for cell in netlist.cells:
        if not re.match(r"sg13g2_and2_", cell["kind"]) or not pattern.fullmatch(cell["name"]):
            continue
        for pin, net in cell["pins"].items():
            source = netlist.driver.get(net)
            if pin not in netlist.outputs[cell["kind"]] and source \
                    and re.match(r"sg13g2_inv_", netlist.cells[source[0]]["kind"]) \
                    and inverters.fullmatch(netlist.cells[source[0]]["name"]):
                found.append((cell, pin, netlist.cells[source[0]]))
    if not found:
        return invert_or(netlist, pattern, out)
    if len(found) != 1:
        sys.exit(f"eco_cut: {len(found)} AND2 inputs matching {pattern.pattern} read an inverter"
                 f" matching {inverters.pattern}, one needed")
    cell, pin, inverter = found[0]
    target = escaped(inverter["pins"]["A"])
    match = cell["match"]
    body, count = re.subn(r"\." + pin + r"\([^()]*\)", lambda _: f".{pin}({target})", match.group(0))
    if count != 1:
        sys.exit(f"eco_cut: pin {pin} of {cell['name']} not found once")
    netlist.write(out, [(match.start(), match.end(), body)])
    print(f"eco_cut: {cell['name']} ({cell['kind']}) reads {inverter['pins']['A']} on {pin} in place of"
          f" {inverter['name']}'s output {cell['pins'][pin]}")


def invert_or(netlist, pattern, out):
    """The OR2 form of the fix (complement | clear_grant), the one spare
    OR2 whose output is read, with its B input, the clear grant, inverted
    through a new inverter."""
    read = {net for cell in netlist.cells for pin, net in cell["pins"].items()
            if pin not in netlist.outputs[cell["kind"]]}
    found = [cell for cell in netlist.cells
             if re.match(r"sg13g2_or2_", cell["kind"]) and pattern.fullmatch(cell["name"])
             and cell["pins"].get("X") in read]
    if len(found) != 1:
        sys.exit(f"eco_cut: {len(found)} AND2 gates after an inverter or OR2 gates matching {pattern.pattern}, one needed")
    cell = found[0]
    match = cell["match"]
    body, count = re.subn(r"\.B\([^()]*\)", ".B(bad_clear_n)", match.group(0))
    if count != 1:
        sys.exit(f"eco_cut: pin B of {cell['name']} not found once")
    inverter = f"wire bad_clear_n;\n  sg13g2_inv_1 bad_clear_inverter (.A({escaped(cell['pins']['B'])}), .Y(bad_clear_n));\n  "
    netlist.write(out, [(match.start(), match.end(), inverter + body)])
    print(f"eco_cut: {cell['name']} ({cell['kind']}) reads {cell['pins']['B']} inverted on B")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--donor")
    parser.add_argument("--flip")
    parser.add_argument("--uninvert")
    parser.add_argument("--registers", nargs="+", default=[])
    parser.add_argument("--pin", default="D")
    parser.add_argument("--prefix", default="cut.")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if [bool(args.donor), bool(args.flip), bool(args.uninvert)].count(True) != 1:
        sys.exit("eco_cut: give one of --donor, --flip and --uninvert")

    outputs = output_pins(args.lib)
    netlist = Netlist(args.netlist, args.top, outputs)
    if args.flip:
        flip(netlist, args.flip, args.pin, args.out)
    elif args.uninvert:
        uninvert(netlist, re.compile(args.uninvert), args.out)
    else:
        if not args.registers:
            sys.exit("eco_cut: --donor needs --registers")
        take_cones(netlist, Netlist(args.donor, args.top, outputs),
                   [re.compile(pattern) for pattern in args.registers], args.pin, args.prefix, args.out)


if __name__ == "__main__":
    main()
