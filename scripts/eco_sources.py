#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_sources.py    ECO sources against the base, module by module
# ----------------------------------------------------------------------------
"""Usage: eco_sources.py --base DESIGN.json --eco DESIGN.json --module M..

Passes when a revision's RTL differs from the base's in the modules given
alone, apart from connections of their new ports added to their instances. Paths in each
design file count from that file's folder, or from --base-root and
--eco-root where a design file lies below its project's root.
"""

import argparse
import difflib
import json
import os
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\w+)\b.*?^\s*endmodule\b", re.M | re.S)
PORT = re.compile(r"\b(?:input|output|inout)\b[^;,)]*?(\w+)\s*(?=[,)\n])")
CONNECTION = re.compile(r"^\s*\.(\w+)\s*\(\s*[\w\[\]:]+\s*\)\s*,?\s*$")


def modules(design_file, root=None):
    root = root or os.path.dirname(os.path.abspath(design_file))
    with open(design_file) as stream:
        files = json.load(stream)["files"]
    found = {}
    for name in files:
        with open(os.path.join(root, name)) as stream:
            text = stream.read()
        for match in MODULE.finditer(text):
            if match.group(1) in found:
                sys.exit(f"eco_sources: module {match.group(1)} is defined twice in {design_file}")
            found[match.group(1)] = match.group(0)
    return [os.path.basename(name) for name in files], found


def ports(text):
    header = text[:text.index(");")]
    return set(PORT.findall(header))


def instance_lines(text, modules):
    """Line numbers of each instance of the modules, from its name to ');'"""
    lines = text.splitlines()
    inside = set()
    start = None
    names = "|".join(modules)
    for number, line in enumerate(lines):
        if start is None and re.match(rf"^\s*(?:{names})\s+(#\s*\(.*\)\s*)?\\?[\w.\[\]]+\s*\(", line):
            start = number
        if start is not None:
            inside.add(number)
            if re.match(r"^\s*\);", line):
                start = None
    return inside


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--module", action="append", required=True)
    parser.add_argument("--base-root")
    parser.add_argument("--eco-root")
    args = parser.parse_args()

    base_files, base = modules(args.base, args.base_root)
    eco_files, eco = modules(args.eco, args.eco_root)
    faults = []
    if base_files != eco_files:
        faults.append(f"the file lists differ: {sorted(set(base_files) ^ set(eco_files))}")
    for module in args.module:
        if module not in base or module not in eco:
            sys.exit(f"eco_sources: module {module} is missing from a design")
    for name in sorted(set(base) ^ set(eco)):
        faults.append(f"module {name} is in one design only")

    new_ports = set()
    for module in args.module:
        new_ports |= ports(eco[module]) - ports(base[module])
    changed = [module for module in args.module if base[module] != eco[module]]
    for name in sorted(set(base) & set(eco)):
        if name in args.module or base[name] == eco[name]:
            continue
        allowed = instance_lines(eco[name], args.module)
        eco_lines = eco[name].splitlines()
        matcher = difflib.SequenceMatcher(None, base[name].splitlines(), eco_lines, autojunk=False)
        for tag, _, _, first, last in matcher.get_opcodes():
            if tag == "equal":
                continue
            added = range(first, last) if tag == "insert" else None
            if added is None or any(
                    number not in allowed
                    or not CONNECTION.match(eco_lines[number])
                    or CONNECTION.match(eco_lines[number]).group(1) not in new_ports
                    for number in added):
                faults.append(f"module {name} changes outside the connections of new ports of"
                              f" {', '.join(args.module)}")
                break
        else:
            changed.append(f"{name} (connections of {', '.join(sorted(new_ports))})")

    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        print("ECO SOURCES FAILED")
        sys.exit(1)
    print(f"eco_sources: {len(base)} modules, changed: {'; '.join(changed) or 'none'}")
    print("ECO SOURCES PASSED")


if __name__ == "__main__":
    main()
