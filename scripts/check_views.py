#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_views.py    Checks the hand-off views of the routed block
# ----------------------------------------------------------------------------

import argparse
import hashlib
import json
import math
import os
import re
import sys
import tomllib

# Clock-to-output delays are compared at the smallest clock transition of
# each table and at the output load of the constraints
CLOCK_TO_OUTPUT_LOAD_PF = 0.010

# Largest difference of a worst slack from sign-off's without a stated cause
SLACK_AGREEMENT_NS = 0.03

CAPACITANCE_UNITS_PF = {"pf": 1.0, "ff": 1e-3}
TIME_UNITS_NS = {"1ns": 1.0, "1ps": 1e-3, "10ps": 1e-2, "100ps": 0.1}


class CheckError(Exception):
    pass


class Report:
    def __init__(self):
        self.failures = 0

    def result(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1

    def note(self, text):
        print(f"  {text}")


def listed(names, most=6):
    names = sorted(names)
    shown = ", ".join(names[:most])
    return shown + (f" and {len(names) - most} more" if len(names) > most else "")


# ============================================================================
# Netlist
# ============================================================================

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
VERILOG_KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}


def verilog_name(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path, connections=True):
    """Module name, ports as {bit name: direction} and, if asked, the number of pins on each net."""
    with open(path) as file:
        text = file.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    header = re.search(r"\bmodule\s+(\\\S+|\w+)", text)
    if not header:
        raise CheckError(f"{path}: no module")
    module = verilog_name(header.group(1))
    if len(re.findall(r"\bmodule\s", text)) != 1:
        raise CheckError(f"{path}: more than one module")

    ports = {}
    for direction, high, low, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", text, re.M):
        for name in (verilog_name(name.strip()) for name in names.split(",")):
            if high:
                step = 1 if int(low) <= int(high) else -1
                for bit in range(int(low), int(high) + step, step):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        raise CheckError(f"{path}: no ports")
    if not connections:
        return module, ports, None

    pins = dict.fromkeys(ports, 1)
    tokens = VERILOG_TOKEN.findall(text[header.end():])
    position = 0
    while position < len(tokens) - 2:
        if tokens[position] != "." or tokens[position + 2] != "(":
            position += 1
            continue
        depth, position = 1, position + 3
        while depth:
            if position >= len(tokens):
                raise CheckError(f"{path}: unclosed pin connection")
            token = tokens[position]
            if token == "(":
                depth += 1
            elif token == ")":
                depth -= 1
            elif token[0] == "\\" or (token[0].isalpha() or token[0] == "_") and token not in VERILOG_KEYWORDS:
                name = verilog_name(token)
                if tokens[position + 1:position + 2] == ["["] and tokens[position + 3:position + 4] == ["]"]:
                    name += f"[{tokens[position + 2]}]"
                    position += 3
                pins[name] = pins.get(name, 0) + 1
            position += 1
    if len(pins) == len(ports):
        raise CheckError(f"{path}: no instance connections")
    return module, ports, pins


# ============================================================================
# DEF
# ============================================================================

def read_die(path):
    """Die width and height in microns, from the DEF's header."""
    units = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                if units is None:
                    raise CheckError(f"{path}: DIEAREA ahead of UNITS")
                points = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                xs, ys = points[0::2], points[1::2]
                return (max(xs) - min(xs)) / units, (max(ys) - min(ys)) / units, units
            elif words[:1] in (["COMPONENTS"], ["PINS"]):
                break
    raise CheckError(f"{path}: no DIEAREA")


def read_def_pins(path):
    """Pins of the PINS section as {name: (direction, use, placement, shapes)}."""
    pins, statement, inside = {}, [], False
    with open(path) as file:
        for line in file:
            words = line.split()
            if words[:1] == ["PINS"]:
                inside = True
                continue
            if words[:2] == ["END", "PINS"]:
                break
            if not inside:
                continue
            statement.extend(words)
            if statement[-1:] != [";"]:
                continue
            if statement[:1] != ["-"] or len(statement) < 3:
                raise CheckError(f"{path}: cannot read pin statement '{' '.join(statement[:8])}'")
            name = statement[1].replace("\\", "")
            direction = use = placement = None
            shapes, layer = [], None
            position = 2
            while position < len(statement):
                word = statement[position]
                if word == "DIRECTION":
                    direction = statement[position + 1]
                elif word == "USE":
                    use = statement[position + 1]
                elif word == "LAYER":
                    layer = statement[position + 1]
                    corners = statement[position + 2:position + 10]
                    shapes.append((layer, *(int(value) for value in corners if value not in "()")))
                    position += 9
                elif word in ("PLACED", "FIXED", "COVER"):
                    placement = tuple(statement[position:position + 6])
                    position += 5
                position += 1
            pins[name] = (direction, use, placement, tuple(sorted(shapes)))
            statement = []
    if not inside:
        raise CheckError(f"{path}: no PINS section")
    if statement:
        raise CheckError(f"{path}: PINS section ends inside a statement")
    return pins


# ============================================================================
# LEF
# ============================================================================

def read_lef(path):
    """Macros as {name: {"size": (w, h), "pins": {name: {"direction", "use", "shapes"}}}}."""
    with open(path) as file:
        tokens = re.sub(r"#[^\n]*", " ", file.read()).replace(";", " ; ").split()
    macros = {}
    position = 0

    def statement():
        nonlocal position
        end = tokens.index(";", position)
        words = tokens[position:end]
        position = end + 1
        return words

    while position < len(tokens):
        if tokens[position] != "MACRO":
            position += 1
            continue
        name = tokens[position + 1]
        macro = macros[name] = {"size": None, "pins": {}}
        position += 2
        while tokens[position:position + 2] != ["END", name]:
            keyword = tokens[position]
            if keyword == "SIZE":
                words = statement()
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin_name = tokens[position + 1]
                pin = macro["pins"][pin_name] = {"direction": None, "use": "SIGNAL", "shapes": []}
                position += 2
                layer = None
                while tokens[position:position + 2] != ["END", pin_name]:
                    keyword = tokens[position]
                    if keyword in ("PORT", "END"):
                        position += 1
                    elif keyword == "DIRECTION":
                        pin["direction"] = statement()[1]
                    elif keyword == "USE":
                        pin["use"] = statement()[1]
                    elif keyword == "LAYER":
                        layer = statement()[1]
                    elif keyword in ("RECT", "POLYGON"):
                        numbers = [float(word) for word in statement()[1:] if re.fullmatch(r"-?[\d.]+", word)]
                        if keyword == "RECT":
                            numbers = numbers[-4:]
                        xs, ys = numbers[0::2], numbers[1::2]
                        pin["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
                    else:
                        statement()
                    if position >= len(tokens):
                        raise CheckError(f"{path}: pin {pin_name} is not closed")
                position += 2
            elif keyword == "OBS":
                while tokens[position] != "END":
                    position += 1
                position += 1
            else:
                statement()
            if position >= len(tokens):
                raise CheckError(f"{path}: macro {name} is not closed")
        position += 2
    return macros


# ============================================================================
# Liberty
# ============================================================================

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    with open(path) as file:
        text = file.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    stack = [Group("file", [])]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        following = tokens[position + 1] if position + 1 < len(tokens) else None
        if token == "}":
            stack.pop()
            if not stack:
                raise CheckError(f"{path}: unbalanced braces")
            position += 1
        elif token == ";":
            position += 1
        elif following == ":":
            end = position + 2
            while end < len(tokens) and tokens[end] not in (";", "}"):
                end += 1
            stack[-1].attributes[token] = " ".join(word.strip('"') for word in tokens[position + 2:end])
            position = end
        elif following == "(":
            try:
                end = tokens.index(")", position + 2)
            except ValueError:
                raise CheckError(f"{path}: unclosed '(' after {token}") from None
            arguments = [word.strip('"') for word in tokens[position + 2:end] if word != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = Group(token, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1].complex.setdefault(token, []).append(arguments)
                position = end + 1
        else:
            raise CheckError(f"{path}: unexpected {token!r}")
    if len(stack) != 1:
        raise CheckError(f"{path}: {len(stack) - 1} groups not closed")
    libraries = stack[0].children("library")
    if len(libraries) != 1:
        raise CheckError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def numbers(arguments):
    return [float(value) for argument in arguments for value in argument.split(",") if value.strip()]


def interpolate(axis, values, point):
    """Linear in one axis, carried on past its ends."""
    if len(axis) == 1:
        return values[0]
    index = 0
    while index < len(axis) - 2 and point > axis[index + 1]:
        index += 1
    low, high = axis[index], axis[index + 1]
    share = (point - low) / (high - low)
    return values[index] + share * (values[index + 1] - values[index])


def table_delay(table, templates, load):
    """The table at its smallest input transition and at the given load."""
    template = templates.get(table.arguments[0] if table.arguments else "scalar", {})
    values = table.complex.get("values")
    if not values:
        raise CheckError(f"table {table.kind} has no values")
    rows = [numbers([row]) for row in values[0]]
    axes = {}
    for number in (1, 2):
        variable = template.get(f"variable_{number}")
        index = table.complex.get(f"index_{number}") or template.get(f"index_{number}")
        if variable and index:
            axes[variable] = numbers(index[0])
    if len(rows) == 1 and len(rows[0]) == 1:
        return rows[0][0]
    load_axis = axes.get("total_output_net_capacitance")
    if load_axis is None:
        raise CheckError(f"table {table.kind} ({table.arguments}) has no load axis")
    if template.get("variable_1") == "total_output_net_capacitance":
        column = [row[0] for row in rows] if len(rows) > 1 else rows[0]
    else:
        column = rows[0]
    return interpolate(load_axis, column, load)


def read_liberty(path, cell_name):
    """Ports as {bit: direction}, timing groups by pin, clock-to-output delays and the cell's pg pins."""
    library = parse_liberty(path)
    time_unit = library.attributes.get("time_unit", "1ns").replace(" ", "").lower()
    if time_unit not in TIME_UNITS_NS:
        raise CheckError(f"{path}: time unit {time_unit} is not known to the check")
    load_unit = library.complex.get("capacitive_load_unit", [["1", "pf"]])[0]
    if len(load_unit) != 2 or load_unit[1].lower() not in CAPACITANCE_UNITS_PF:
        raise CheckError(f"{path}: capacitive load unit {load_unit} is not known to the check")
    load = CLOCK_TO_OUTPUT_LOAD_PF / (float(load_unit[0]) * CAPACITANCE_UNITS_PF[load_unit[1].lower()])
    templates = {}
    for template in library.children("lu_table_template"):
        entry = dict(template.attributes)
        for key, value in template.complex.items():
            entry[key] = value
        templates[template.arguments[0]] = entry

    cells = [cell for cell in library.children("cell") if cell.arguments[:1] == [cell_name]]
    if len(cells) != 1:
        raise CheckError(f"{path}: {len(cells)} cells named {cell_name}")
    cell = cells[0]

    pins = []
    for group in cell.groups:
        if group.kind == "pin":
            pins.append((group.arguments[0], group))
        elif group.kind == "bus":
            inner = group.children("pin")
            if not inner:
                types = [kind for kind in library.children("type") if kind.arguments[:1] == [group.attributes.get("bus_type")]]
                if len(types) != 1:
                    raise CheckError(f"{path}: bus {group.arguments[0]} has neither pins nor a type")
                first, last = int(types[0].attributes["bit_from"]), int(types[0].attributes["bit_to"])
                step = 1 if first <= last else -1
                pins.extend((f"{group.arguments[0]}[{bit}]", group) for bit in range(first, last + step, step))
            for pin in inner:
                pins.append((pin.arguments[0], pin))

    ports, arcs, clock_to_output = {}, {}, {}
    scale = TIME_UNITS_NS[time_unit]
    for name, pin in pins:
        direction = pin.attributes.get("direction")
        ports[name] = direction
        timings = pin.children("timing")
        arcs[name] = timings
        for timing in timings:
            if timing.attributes.get("timing_type") not in ("rising_edge", "falling_edge"):
                continue
            clock = timing.attributes.get("related_pin", "?")
            for table in timing.groups:
                if table.kind in ("cell_rise", "cell_fall"):
                    delay = table_delay(table, templates, load) * scale
                    key = (name, clock)
                    clock_to_output[key] = max(delay, clock_to_output.get(key, delay))
    pg_pins = {group.arguments[0]: group.attributes.get("pg_type") for group in cell.children("pg_pin")}
    return ports, arcs, clock_to_output, pg_pins


# ============================================================================
# SPEF
# ============================================================================

def spef_name(text):
    return re.sub(r"\\(.)", r"\1", text)


def read_spef(path):
    """Nets with their total capacitance in pF, and the capacitance unit."""
    names, nets, unit = {}, {}, None
    with open(path) as file:
        for line in file:
            if line.startswith("*C_UNIT"):
                words = line.split()
                if len(words) != 3 or words[2].upper() not in ("PF", "FF"):
                    raise CheckError(f"{path}: capacitance unit '{line.strip()}' is not known to the check")
                unit = float(words[1]) * CAPACITANCE_UNITS_PF[words[2].lower()]
            elif line.startswith("*D_NET"):
                words = line.split()
                if len(words) != 3:
                    raise CheckError(f"{path}: cannot read '{line.strip()}'")
                name = names.get(words[1], words[1]) if words[1].startswith("*") else words[1]
                if name.startswith("*"):
                    raise CheckError(f"{path}: {words[1]} is not in the name map")
                nets[spef_name(name)] = float(words[2])
            elif line.startswith("*") and line[1:2].isdigit():
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
    if unit is None:
        raise CheckError(f"{path}: no *C_UNIT")
    if not nets:
        raise CheckError(f"{path}: no *D_NET")
    return {name: capacitance * unit for name, capacitance in nets.items()}, unit


# ============================================================================
# SDC
# ============================================================================

SDC_OBJECTS = re.compile(r"\[get_(clocks|ports|pins)\s+\{([^}]*)\}\]")


def sdc_objects(text):
    """Objects named in get_clocks, get_ports and get_pins, by kind."""
    found = {"clocks": set(), "ports": set(), "pins": set()}
    for kind, names in SDC_OBJECTS.findall(text):
        found[kind].update(names.split())
    return found


def read_sdc(path):
    """Clocks as {name: port}, port delays as {port: clocks} and the path exceptions."""
    with open(path) as file:
        text = file.read().replace("\\\n", " ")
    clocks, delays, exceptions = {}, {}, []
    for line in text.splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        command = words[0]
        if command == "create_clock":
            name = re.search(r"-name\s+(\S+)", line)
            if not name:
                raise CheckError(f"{path}: clock without a name in '{line.strip()}'")
            ports = sdc_objects(line)["ports"]
            clocks[name.group(1)] = ports.pop() if len(ports) == 1 else None
        elif command in ("set_input_delay", "set_output_delay"):
            head, _, tail = line.rpartition("[get_ports")
            clock = sdc_objects(head)["clocks"]
            ports = sdc_objects("[get_ports" + tail)["ports"]
            if len(clock) != 1 or not ports:
                raise CheckError(f"{path}: cannot read '{line.strip()}'")
            for port in ports:
                delays.setdefault(port, set()).update(clock)
        elif command in ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path"):
            parts = re.split(r"\s(-from|-to|-through)\s", line)
            ends = {"-from": sdc_objects(""), "-to": sdc_objects(""), "-through": sdc_objects("")}
            for option, part in zip(parts[1::2], parts[2::2]):
                ends[option] = sdc_objects(part)
            flags = {word for word in parts[0].split() if word.startswith("-")}
            value = words[-1] if command in ("set_max_delay", "set_min_delay") else None
            exceptions.append((command, flags, ends, value))
    if not clocks:
        raise CheckError(f"{path}: no create_clock")
    return clocks, delays, exceptions


# ============================================================================
# Checks
# ============================================================================

def check_lef(report, path, module, ports, die, supply_layer, pg_ports):
    macros = read_lef(path)
    if list(macros) != [module]:
        report.result("lef/macro", False, f"macros {list(macros)}, expected only {module}")
        return
    macro = macros[module]
    width, height, units = die
    if macro["size"] is None:
        report.result("lef/size", False, "no SIZE")
    else:
        off = max(abs(macro["size"][0] - width), abs(macro["size"][1] - height))
        report.result("lef/size", off <= 0.5 / units,
                      f"{macro['size'][0]:.3f} x {macro['size'][1]:.3f} um, die {width:.3f} x {height:.3f} um")

    pins = macro["pins"]
    signal = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    missing = set(ports) - set(signal)
    extra = set(signal) - set(ports)
    report.result("lef/ports", not missing and not extra,
                  f"{len(signal)} signal pins for {len(ports)} ports"
                  + (f"; missing {listed(missing)}" if missing else "")
                  + (f"; not ports {listed(extra)}" if extra else ""))
    wrong = [name for name in set(ports) & set(signal)
             if (signal[name]["direction"] or "").lower() != ports[name]]
    report.result("lef/directions", not wrong,
                  "every pin as the netlist declares it" if not wrong else f"differ on {listed(wrong)}")
    bare = [name for name, pin in signal.items() if not pin["shapes"]]
    outside = [name for name, pin in pins.items() for _, x1, y1, x2, y2 in pin["shapes"]
               if macro["size"] and (x1 < 0 or y1 < 0 or x2 > macro["size"][0] or y2 > macro["size"][1])]
    report.result("lef/shapes", not bare and not outside,
                  "every pin has shapes inside the outline" if not bare and not outside else
                  f"without shapes {listed(bare)}; outside {listed(set(outside))}")

    supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    uses = {pin["use"] for pin in supplies.values()}
    layers = {name: sorted({shape[0] for shape in pin["shapes"]}) for name, pin in supplies.items()}
    good = uses == {"POWER", "GROUND"} and all(found == [supply_layer] for found in layers.values())
    report.result("lef/supply", good,
                  ", ".join(f"{name} ({supplies[name]['use'].lower()}, {len(supplies[name]['shapes'])} shapes on "
                            f"{'/'.join(layers[name]) or 'no layer'})" for name in sorted(supplies)) or "no supply pins")
    if pg_ports is not None:
        expected = set(pg_ports) - set(ports)
        report.result("lef/supply_ports", expected == set(supplies),
                      f"supply ports of the netlist {listed(expected)}, supply pins {listed(supplies)}")


def check_liberty(report, corner, path, module, ports, constraints):
    lib_ports, arcs, clock_to_output, pg_pins = read_liberty(path, module)
    name = f"liberty/{corner}"
    missing = set(ports) - set(lib_ports)
    extra = set(lib_ports) - set(ports)
    report.result(f"{name}/ports", not missing and not extra,
                  f"{len(lib_ports)} pins for {len(ports)} ports"
                  + (f"; missing {listed(missing)}" if missing else "")
                  + (f"; not ports {listed(extra)}" if extra else ""))
    wrong = [port for port in set(ports) & set(lib_ports) if lib_ports[port] != ports[port]]
    report.result(f"{name}/directions", not wrong,
                  "every pin as the netlist declares it" if not wrong else f"differ on {listed(wrong)}")
    total = sum(len(timings) for timings in arcs.values())
    kinds = {}
    for timings in arcs.values():
        for timing in timings:
            kind = timing.attributes.get("timing_type", "combinational")
            kinds[kind] = kinds.get(kind, 0) + 1
    outputs = [port for port, direction in lib_ports.items() if direction == "output"]
    silent = [port for port in outputs if not arcs[port]]
    report.result(f"{name}/arcs", total > 0 and not silent,
                  f"{total} timing groups ({', '.join(f'{kind} {count}' for kind, count in sorted(kinds.items()))})"
                  + (f"; outputs without arcs {listed(silent)}" if silent else ""))
    report.result(f"{name}/supply", set(pg_pins.values()) >= {"primary_power", "primary_ground"},
                  ", ".join(f"{pin} {kind}" for pin, kind in sorted(pg_pins.items())) or "no pg pins")
    check_clocks(report, corner, arcs, *constraints)
    return clock_to_output


def check_clocks(report, corner, arcs, clocks, delays):
    """Every arc of a port against the clock of that port's delays, and none across clocks."""
    clock_of_pin = {port: clock for clock, port in clocks.items() if port}
    counts, crossing, unclocked, through = {}, [], set(), 0
    for pin, timings in arcs.items():
        if pin in clock_of_pin:
            continue
        for timing in timings:
            kind = timing.attributes.get("timing_type", "combinational")
            for source in timing.attributes.get("related_pin", "").split():
                if source in clock_of_pin:
                    clock = clock_of_pin[source]
                    if pin not in delays:
                        unclocked.add(pin)
                    elif clock in delays[pin]:
                        counts[clock] = counts.get(clock, 0) + 1
                    else:
                        crossing.append(f"{pin} ({kind} to {clock}, port on {'/'.join(sorted(delays[pin]))})")
                    continue
                through += 1
                if not delays.get(source) or delays.get(source) != delays.get(pin):
                    crossing.append(f"{source} to {pin} ({kind}, ports on "
                                    f"{'/'.join(sorted(delays.get(source, ()))) or 'no clock'} and "
                                    f"{'/'.join(sorted(delays.get(pin, ()))) or 'no clock'})")
    report.result(f"liberty/{corner}/clocks", bool(counts) and not crossing and not unclocked,
                  ", ".join(f"{count} groups to {clock}" for clock, count in sorted(counts.items()))
                  + f", each on a port with delays to that clock; {through} from port to port"
                  + (f"; across clocks {listed(crossing, 4)}" if crossing else "")
                  + (f"; on ports without delays {listed(unclocked)}" if unclocked else ""))


def check_crossings(report, mode, clocks, exceptions):
    """A latency-free bound and no hold check in each direction between every two clocks."""
    found, missing = [], []
    for source in sorted(clocks):
        for target in sorted(clocks):
            if source == target:
                continue

            def matching(command, flag):
                return [value for name, flags, ends, value in exceptions
                        if name == command and flag in flags and ends["-from"]["clocks"] == {source}
                        and ends["-to"]["clocks"] == {target} and not any(ends["-through"].values())]

            bounds = matching("set_max_delay", "-ignore_clock_latency")
            holds = matching("set_false_path", "-hold")
            if len(bounds) == 1 and holds:
                found.append(f"{source} to {target} at most {float(bounds[0]):g} ns, no hold")
            else:
                missing.append(f"{source} to {target} ({len(bounds)} latency-free bounds, {len(holds)} hold false paths)")
    report.result(f"sdc/{mode}/crossings", bool(found) and not missing,
                  "; ".join(found) + (f"; wanting {', '.join(missing)}" if missing else ""))


PORT_PATHS = re.compile(r"^Port path ends\s+(\S+)\s+to\s+(\S+)\s+(max|min)\s+(\d+)\s*$")


def check_port_paths(report, corner, path, clocks):
    """Port paths counted by the model's session: some within each clock, none between two."""
    counts = {}
    with open(path) as file:
        for line in file:
            if line.startswith("Port path ends"):
                match = PORT_PATHS.match(line)
                if not match:
                    raise CheckError(f"{path}: cannot read '{line.strip()}'")
                launch, capture, delay, count = match.groups()
                counts[(launch, capture, delay)] = int(count)
    wanted = {(launch, capture, delay) for launch in clocks for capture in clocks for delay in ("max", "min")}
    absent = wanted - set(counts)
    within = {key: count for key, count in counts.items() if key[0] == key[1]}
    across = {key: count for key, count in counts.items() if key[0] != key[1] and count}
    empty = [key for key, count in within.items() if not count]
    report.result(f"timing/{corner}/port_paths", not absent and not across and not empty and bool(within),
                  ", ".join(f"{count} {delay} ends within {launch}" for (launch, _, delay), count in sorted(within.items()))
                  + (f"; across clocks {', '.join(f'{count} {delay} ends from {launch} to {capture}' for (launch, capture, delay), count in sorted(across.items()))}"
                     if across else "; none between the clocks")
                  + (f"; no count for {listed(' '.join(key) for key in absent)}" if absent else "")
                  + (f"; none found within {listed(' '.join(key) for key in empty)}" if empty else ""))


def check_reference_pins(report, path, reference):
    pins, base = read_def_pins(path), read_def_pins(reference)
    missing, extra = set(base) - set(pins), set(pins) - set(base)
    changed = [name for name in set(pins) & set(base) if pins[name] != base[name]]
    report.result("def/reference_pins", not missing and not extra and not changed,
                  f"{len(pins)} pins against {len(base)} of the reference"
                  + (f"; missing {listed(missing)}" if missing else "")
                  + (f"; added {listed(extra)}" if extra else "")
                  + (f"; moved or changed {listed(changed)}" if changed else "")
                  + ("" if missing or extra or changed else ", each with the same direction, use, layer and shape"))


def check_corners(report, delays):
    slow, fast = delays["slow"], delays["fast"]
    common = sorted(set(slow) & set(fast))
    if not common:
        report.result("liberty/clock_to_output", False, "no clock-to-output arc in both corners")
        return
    slower = [key for key in common if fast[key] >= slow[key]]
    report.result("liberty/clock_to_output", not slower,
                  f"{len(common)} arcs at {CLOCK_TO_OUTPUT_LOAD_PF * 1000:g} fF, fast below slow"
                  + ("" if not slower else f" except {listed(f'{pin} ({clock})' for pin, clock in slower)}"))
    for clock in sorted({clock for _, clock in common}):
        keys = [key for key in common if key[1] == clock]
        worst = max(keys, key=lambda key: slow[key])
        best = min(keys, key=lambda key: slow[key])
        for label, key in (("longest", worst), ("shortest", best)):
            report.note(f"{clock:9s} {label:8s} {key[0]:20s} slow {slow[key]:.3f} ns  fast {fast[key]:.3f} ns")


# ============================================================================
# Slack against sign-off
# ============================================================================

TIMING_LINE = re.compile(r"^Timing (\S+) (\S+) setup (\S+) hold (\S+)\s*$")


def read_timing_log(path, mode, corner):
    """Worst setup and hold slack of the session that timed one mode and corner."""
    with open(path) as file:
        found = [TIMING_LINE.match(line) for line in file if line.startswith("Timing ")]
    if len(found) != 1 or found[0] is None:
        raise CheckError(f"{path}: {len(found)} timing lines, or one that cannot be read, for exactly one")
    line = found[0]
    if (line.group(1), line.group(2)) != (mode, corner):
        raise CheckError(f"{path}: timing of {line.group(1)} {line.group(2)}, expected {mode} {corner}")
    slacks = {"setup": float(line.group(3)), "hold": float(line.group(4))}
    for check, value in slacks.items():
        if not math.isfinite(value):
            raise CheckError(f"{path}: {check} slack {value} is not a number")
    return slacks


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_signoff(path, name, def_file):
    """Sign-off's worst slacks as {(check, mode, corner): ns}, from the run of that name on the layout of def_file."""
    with open(path) as file:
        signoff = json.load(file)
    if signoff.get("name") != name:
        raise CheckError(f"{path}: sign-off of {signoff.get('name')}, expected {name}")
    inputs = {os.path.normpath(key): value for key, value in signoff.get("inputs", {}).items()}
    wanted = os.path.normpath(def_file)
    if wanted not in inputs:
        raise CheckError(f"{path}: sign-off {name} did not read {def_file}")
    if inputs[wanted] != sha256(def_file):
        raise CheckError(f"{path}: sign-off {name} read another {def_file} than the views' layout")
    slacks = {}
    for key, value in signoff.get("figures", {}).items():
        figure = re.fullmatch(r"(setup|hold)_slack_(func|shift)_([a-z]+)_\S+_ns", key)
        if not figure:
            continue
        index = figure.groups()
        if index in slacks:
            raise CheckError(f"{path}: two {figure.group(3)} corners of {figure.group(2)} {figure.group(1)}")
        if not isinstance(value, (int, float)) or not math.isfinite(value):
            raise CheckError(f"{path}: figure {key} is {value!r}")
        slacks[index] = float(value)
    return slacks


def read_differences(path):
    """Allowed differences as {(sign-off name, check/mode/corner): (most ns, cause)}."""
    with open(path, "rb") as file:
        entries = tomllib.load(file).get("difference", [])
    differences = {}
    for entry in entries:
        if set(entry) != {"signoff", "slack", "most_ns", "cause"} or not str(entry["cause"]).strip():
            raise CheckError(f"{path}: each difference needs signoff, slack, most_ns and a cause, not {entry}")
        key = (entry["signoff"], entry["slack"])
        if key in differences:
            raise CheckError(f"{path}: two entries for {key[1]} of {key[0]}")
        differences[key] = (float(entry["most_ns"]), entry["cause"])
    return differences


def check_slacks(report, timing_logs, signoff_path, name, def_file, differences_path):
    signoff = read_signoff(signoff_path, name, def_file)
    differences = read_differences(differences_path)
    used = set()
    for label, path in sorted(timing_logs.items()):
        mode, corner = label.split(".")
        views = read_timing_log(path, mode, corner)
        problems, parts = [], []
        for check in ("setup", "hold"):
            if (check, mode, corner) not in signoff:
                raise CheckError(f"{signoff_path}: no {check} slack of {mode} at a {corner} corner")
            theirs, ours = signoff[(check, mode, corner)], views[check]
            apart = ours - theirs
            parts.append(f"{check} {ours:+.4f} ns, sign-off {theirs:+.4f} ns")
            if ours < 0:
                problems.append(f"{check} is negative")
            key = (name, f"{check}/{mode}/{corner}")
            allowed = SLACK_AGREEMENT_NS
            if key in differences:
                used.add(key)
                allowed = max(allowed, differences[key][0])
            if abs(apart) > allowed + 5e-7:
                problems.append(f"{check} {abs(apart):.4f} ns apart from sign-off")
            elif key in differences and abs(apart) <= SLACK_AGREEMENT_NS:
                problems.append(f"{check} stated as different, but only {abs(apart):.4f} ns apart")
        report.result(f"slack/{mode}/{corner}", not problems,
                      "; ".join(parts) + (f" ({', '.join(problems)})" if problems else ""))
    stale = sorted(key[1] for key in differences if key[0] == name and key not in used)
    report.result("slack/differences", not stale,
                  f"{len(used)} stated differences of {name} used"
                  + (f"; not timed here: {listed(stale)}" if stale else ""))


def check_spef(report, corner, path, pins):
    nets, unit = read_spef(path)
    name = f"spef/{corner}"
    wanted = {net for net, count in pins.items() if count >= 2}
    missing = wanted - set(nets)
    unknown = set(nets) - set(pins)
    report.result(f"{name}/nets", not missing and not unknown,
                  f"{len(nets)} nets, {len(wanted)} in the netlist with two or more pins"
                  + (f"; missing {listed(missing)}" if missing else "")
                  + (f"; not in the netlist {listed(unknown)}" if unknown else ""))
    total = sum(nets.values())
    report.note(f"{corner}: capacitance unit {unit:g} pF, {total:.2f} pF in all")
    return total


def main():
    parser = argparse.ArgumentParser(description="Checks the hand-off views of the routed block.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, for the die")
    parser.add_argument("--netlist", required=True, help="netlist of the view")
    parser.add_argument("--pg-netlist", help="netlist with supply connections")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--supply-layer", required=True, help="layer of the supply pins")
    parser.add_argument("--liberty", action="append", default=[], metavar="CORNER=FILE")
    parser.add_argument("--spef", action="append", default=[], metavar="CORNER=FILE")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE",
                        help="written constraints of each mode; the models are checked against func")
    parser.add_argument("--model-log", action="append", default=[], metavar="CORNER=FILE",
                        help="log of the session that wrote each corner's model")
    parser.add_argument("--reference-def", help="DEF of another revision whose pins must be the same")
    parser.add_argument("--timing", action="append", default=[], metavar="MODE.CORNER=FILE",
                        help="log of the session that timed the views in one mode and corner")
    parser.add_argument("--signoff-report", required=True, help="sign-off's report.json of the same layout")
    parser.add_argument("--signoff-name", required=True, help="name of that sign-off run, DESIGN-REVISION")
    parser.add_argument("--differences", required=True, help="allowed differences from sign-off, with causes")
    arguments = parser.parse_args()

    def by_name(entries, kind, wanted):
        found = {}
        for entry in entries:
            name, _, path = entry.partition("=")
            if not path:
                parser.error(f"--{kind} takes NAME=FILE, not {entry}")
            found[name] = path
        if set(found) != set(wanted):
            parser.error(f"--{kind} needs {' and '.join(sorted(wanted))}, got {sorted(found)}")
        return found

    liberties = by_name(arguments.liberty, "liberty", {"slow", "fast"})
    spefs = by_name(arguments.spef, "spef", {"slow", "fast"})
    sdcs = by_name(arguments.sdc, "sdc", {"func", "shift"})
    model_logs = by_name(arguments.model_log, "model-log", {"slow", "fast"})
    timing_logs = by_name(arguments.timing, "timing",
                          {f"{mode}.{corner}" for mode in ("func", "shift") for corner in ("slow", "fast")})

    report = Report()
    try:
        module, ports, pins = read_netlist(arguments.netlist)
        pg_ports = read_netlist(arguments.pg_netlist, connections=False)[1] if arguments.pg_netlist else None
        die = read_die(arguments.def_file)
        print(f"Block {module}: {len(ports)} ports, {len(pins) - len(ports)} nets besides ports, "
              f"die {die[0]:.2f} x {die[1]:.2f} um")
        if arguments.reference_def:
            check_reference_pins(report, arguments.def_file, arguments.reference_def)
        check_lef(report, arguments.lef, module, ports, die, arguments.supply_layer, pg_ports)
        constraints = {}
        for mode, path in sorted(sdcs.items()):
            clocks, port_delays, exceptions = read_sdc(path)
            check_crossings(report, mode, clocks, exceptions)
            constraints[mode] = (clocks, port_delays)
        delays = {corner: check_liberty(report, corner, path, module, ports, constraints["func"])
                  for corner, path in liberties.items()}
        for corner, path in sorted(model_logs.items()):
            check_port_paths(report, corner, path, constraints["func"][0])
        check_corners(report, delays)
        totals = {corner: check_spef(report, corner, path, pins) for corner, path in spefs.items()}
        report.result("spef/corners", totals["slow"] > totals["fast"],
                      f"slow {totals['slow']:.2f} pF, fast {totals['fast']:.2f} pF")
        check_slacks(report, timing_logs, arguments.signoff_report, arguments.signoff_name, arguments.def_file,
                     arguments.differences)
    except (OSError, CheckError, ValueError, IndexError, KeyError, tomllib.TOMLDecodeError) as error:
        report.result("views/read", False, f"{type(error).__name__}: {error}")

    print("VIEW CHECK PASSED" if not report.failures else f"VIEW CHECK FAILED ({report.failures} failures)")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
