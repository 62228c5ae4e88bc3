#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# remove_ports.py    Turns output ports of a flat netlist into wires
# ----------------------------------------------------------------------------

import re
import sys


def remove_ports(text, names):
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit("remove_ports: no module header found")

    ports = [port.strip() for port in header.group(1).split(",")]
    missing = [name for name in names if name not in ports]
    if missing:
        sys.exit("remove_ports: no port named " + " ".join(missing))

    kept = [port for port in ports if port not in names]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    # The drivers stay, so each port becomes a wire of the same range
    for name in names:
        pattern = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;", re.M)
        text, count = pattern.subn(r"\1wire\2" + name + ";", text)
        if count != 1:
            sys.exit(f"remove_ports: {name} is not declared once as an output")
    return text


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: remove_ports.py NETLIST OUTPUT PORT...")
    source, target, names = sys.argv[1], sys.argv[2], sys.argv[3:]

    with open(source) as stream:
        text = stream.read()
    with open(target, "w") as stream:
        stream.write(remove_ports(text, names))


if __name__ == "__main__":
    main()
