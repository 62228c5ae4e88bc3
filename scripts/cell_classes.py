#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_classes.py    Cells of a layout by function, with area and power
# ----------------------------------------------------------------------------
"""Tables of a routed layout's cells by function and of its hold-repair
cells by the ends they sit on.

Reads the lines of scripts/cell_classes.tcl, the synthesized netlist (to find
the cells that repair resized) and, where given, sign-off's power table of
the same layout (instance, cell, internal, switching, leakage and total
power in W). Writes reStructuredText. Every cell falls in exactly one class;
a cell that no rule names stops the script, as does an unread line.
"""
import argparse
import collections
import csv
import re
import sys


def read_synth(path):
    masters = {}
    pattern = re.compile(r'^\s*((?:sg13g2|RM)_\w+)\s+(\S+)\s*\(')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                masters[match.group(2).replace('\\', '')] = match.group(1)
    if not masters:
        sys.exit(f'cell_classes: no cells read from {path}')
    return masters


def read_dump(path):
    cells, holds = {}, []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip('\n').split('\t')
            if fields[0] == 'I' and len(fields) == 4:
                cells[fields[1].replace('\\', '')] = (fields[2], float(fields[3]))
            elif fields[0] == 'H' and len(fields) == 4:
                holds.append((fields[1], fields[2], fields[3].split()))
            else:
                sys.exit(f'cell_classes: line {number} of {path} not read: {line.strip()}')
    if not cells:
        sys.exit(f'cell_classes: no cells in {path}')
    return cells, holds


def read_power(path):
    power = {}
    with open(path) as handle:
        rows = list(csv.reader(handle, delimiter='\t'))
    if not rows or rows[0][:2] != ['instance', 'cell']:
        sys.exit(f'cell_classes: {path} has no power table header')
    for row in rows[1:]:
        if len(row) != 6:
            sys.exit(f'cell_classes: power row not read: {row}')
        power[row[0].replace('\\', '')] = tuple(float(value) for value in row[2:6])
    return power


# Classes in the order of the table; fill and macros are counted apart
CLASSES = [
    'synthesized logic', 'scan flops', 'clock gates', 'clock tree buffers and inverters',
    'SRAM clock chains', 'hold-back delay cells', 'cells resized or rebuilt by repair', 'hold-repair cells',
    'placement and fan-out buffers', 'design-rule buffers', 'port buffers', 'reset tree buffers',
    'tie cells', 'antenna diodes', 'ECO cells', 'spare cells',
]


def classify(name, master, synth):
    if master.startswith('RM_'):
        return 'macros'
    if master.startswith(('sg13g2_fill', 'sg13g2_decap')):
        return 'fill'
    if re.match(r'spare_\d+_', name):
        return 'spare cells'
    if master.startswith('sg13g2_antenna'):
        return 'antenna diodes'
    if name.startswith('hold'):
        return 'hold-repair cells'
    # The ECO stage names its cells eco_* inside the module that it edits
    if name.rsplit('.', 1)[-1].startswith('eco_'):
        return 'ECO cells'
    if '_pad_' in name:
        return 'hold-back delay cells'
    if name.startswith('clock_sram_'):
        return 'SRAM clock chains'
    if name.startswith(('clkbuf', 'clkload', 'clkinv', 'clock_')):
        return 'clock tree buffers and inverters'
    if master == 'sg13g2_slgcp_1':
        return 'clock gates'
    if master.startswith('sg13g2_sdf'):
        return 'scan flops'
    if master.startswith('sg13g2_tie'):
        return 'tie cells'
    if name.startswith('reset_tree_'):
        return 'reset tree buffers'
    if name in synth:
        return 'cells resized or rebuilt by repair' if synth[name] != master else 'synthesized logic'
    if name.startswith(('remap', 'split', 'gate_clone')):
        return 'cells resized or rebuilt by repair'
    if name.startswith('rebuffer'):
        return 'placement and fan-out buffers'
    if name.startswith(('fanout', 'max_', 'load', 'wire')):
        return 'design-rule buffers'
    if name.startswith(('input', 'output')):
        return 'port buffers'
    return None


def hold_class(origin, ends):
    pins = set()
    for end in ends:
        if end.startswith('PORT:'):
            pins.add('port')
            continue
        pin_path, master = end.rsplit(':', 1)
        pin = pin_path.rsplit('/', 1)[1]
        if master.startswith('RM_'):
            pins.add('SRAM ' + re.sub(r'\[\d+\]', '', pin))
        else:
            pins.add(pin)
    if origin.startswith('PORT:'):
        source = 'input port'
    elif origin == 'NONE':
        source = 'nothing'
    else:
        pin_path, master = origin.rsplit(':', 1)
        if master.startswith('RM_'):
            source = 'SRAM output'
        elif master.startswith('sg13g2_sdf'):
            source = 'register'
        else:
            source = 'logic'
    if 'SCD' in pins:
        target = 'scan data pin'
    elif any(pin.startswith('SRAM') for pin in pins):
        target = 'SRAM ' + ', '.join(sorted(pin[5:].split('_', 1)[1] for pin in pins if pin.startswith('SRAM')))
    elif 'D' in pins:
        target = 'register data pin'
    elif 'port' in pins:
        target = 'output port'
    else:
        target = 'logic'
    return f'{source} to {target}'


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('dump')
    parser.add_argument('synth')
    parser.add_argument('--power', help="sign-off's power/instances.tsv of the same layout")
    parser.add_argument('--title', default='Cells by function')
    arguments = parser.parse_args()

    synth = read_synth(arguments.synth)
    cells, holds = read_dump(arguments.dump)
    power = read_power(arguments.power) if arguments.power else None

    count = collections.Counter()
    area = collections.Counter()
    watts = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    masters = collections.defaultdict(collections.Counter)
    unknown = []
    for name, (master, cell_area) in cells.items():
        kind = classify(name, master, synth)
        if kind is None:
            unknown.append(f'{name} ({master})')
            continue
        count[kind] += 1
        area[kind] += cell_area
        masters[kind][master] += 1
        if power is not None:
            if name not in power:
                sys.exit(f'cell_classes: {name} is not in the power table')
            for index in range(4):
                watts[kind][index] += power[name][index]
    if unknown:
        sys.exit('cell_classes: no class for ' + ', '.join(unknown[:10]))

    cell_area = sum(area[kind] for kind in CLASSES)
    out = []
    out.append(arguments.title)
    out.append('')
    header = ['Class', 'Cells', 'Area (um2)', 'Share']
    if power is not None:
        header += ['Internal (mW)', 'Switching (mW)', 'Leakage (uW)', 'Total (mW)']
    rows = []
    for kind in CLASSES:
        rows.append([kind, f'{count[kind]:,}', f'{area[kind]:,.0f}', f'{100 * area[kind] / cell_area:.1f}%']
                    + power_columns(power, watts[kind]))
    sums = [sum(watts[k][i] for k in CLASSES) for i in range(4)]
    rows.append(['standard cells', f'{sum(count[k] for k in CLASSES):,}', f'{cell_area:,.0f}', '100.0%']
                + power_columns(power, sums))
    others = [k for k in CLASSES if k != 'spare cells']
    rows.append(['standard cells without spares', f'{sum(count[k] for k in others):,}',
                 f'{sum(area[k] for k in others):,.0f}', f'{100 * sum(area[k] for k in others) / cell_area:.1f}%']
                + power_columns(power, [sum(watts[k][i] for k in others) for i in range(4)]))
    for kind in ('macros', 'fill'):
        rows.append([kind, f'{count[kind]:,}', f'{area[kind]:,.0f}', ''] + power_columns(power, watts[kind]))
    out += table(header, rows)

    out.append('')
    out.append('Hold-repair cells by the ends they sit on')
    out.append('')
    by_class = collections.defaultdict(list)
    for name, origin, ends in holds:
        by_class[hold_class(origin, ends)].append(name)
    hold_masters = masters['hold-repair cells']
    rows = [[kind, f'{len(names):,}'] for kind, names in sorted(by_class.items(), key=lambda item: -len(item[1]))]
    rows.append(['all', f'{len(holds):,}'])
    out += table(['Chain from, to', 'Cells'], rows)
    out.append('')
    out.append('Hold-repair cells by master: ' + ', '.join(f'{m} {n:,}' for m, n in sorted(hold_masters.items())))
    if len(holds) != count['hold-repair cells']:
        sys.exit(f'cell_classes: {len(holds)} hold chains read for {count["hold-repair cells"]} hold cells')
    print('\n'.join(out))


def power_columns(power, watts):
    """Internal, switching, leakage and total power in W as table cells, or none without a power table."""
    if power is None:
        return []
    internal, switching, leakage, total = watts
    return [f'{internal * 1e3:.3f}', f'{switching * 1e3:.3f}', f'{leakage * 1e6:.2f}', f'{total * 1e3:.3f}']


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = '  '.join('=' * width for width in widths)
    lines = [rule, '  '.join(h.ljust(w) for h, w in zip(header, widths)), rule]
    for row in rows:
        lines.append('  '.join(str(c).ljust(w) for c, w in zip(row, widths)))
    lines.append(rule)
    return lines


if __name__ == '__main__':
    main()
