#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds_merge.py    Routed DEF to GDS with the kit's cell layouts
# ----------------------------------------------------------------------------
"""Usage: gds_merge.py --def DEF --map MAP --lef LEF... --gds GDS... [--allow-empty REGEX] --out OUT

Runs with a Python that has the klayout module. The DEF is read with the
technology, cell and macro LEFs and the kit's layer map, then every cell
that the DEF places is replaced by its layout from the given GDS files.
A placed cell without a layout fails the merge, unless its name matches
--allow-empty.
"""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--map", dest="map_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="^$")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = args.map_path
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.produce_net_names = True
    config.dbu = 0.001

    layout = db.Layout()
    layout.read(args.def_path, options)
    top = layout.top_cell()
    placed = {layout.cell(index).name for index in top.called_cells()}

    # The cell layouts overwrite the abstracts that the LEFs gave
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in args.gds:
        layout.read(path, merge)

    allowed = re.compile(args.allow_empty)
    missing = []
    for name in sorted(placed):
        cell = layout.cell(name)
        if cell is None or (cell.is_empty() and not allowed.search(name)):
            missing.append(name)
    for name in missing:
        print(f"gds_merge: no layout for placed cell {name}", file=sys.stderr)

    # Cells read with the layouts but not placed are left out
    for index in list(layout.each_top_cell()):
        if index != top.cell_index():
            layout.prune_cell(index, -1)

    layout.write(args.out)
    print(f"gds_merge: {args.out}, top cell {top.name}, {len(placed)} cells placed, {len(missing)} without a layout")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
