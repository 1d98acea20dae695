#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the cells' own layouts."""

import argparse
import re
import sys

import klayout.db as db


def cell_names(path):
    layout = db.Layout()
    layout.read(path)
    return {cell.name for cell in layout.each_cell()}


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as lef:
            names.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology with the layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True, help="layouts of the cells")
    parser.add_argument("--allow-empty", default="^$", help="cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # LEF paths in the .lyt count from the DEF's folder, so they are set here
    # in full; a missing LEF would drop the vias with a warning alone
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_layout_files = args.gds
    config.macro_resolution_mode = 0
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    tops = layout.top_cells()
    top = max(tops, key=lambda cell: cell.bbox().area())

    drawn = set()
    for path in args.gds:
        drawn |= cell_names(path)
    allowed = re.compile(args.allow_empty)
    macros = lef_macros(args.lef)
    used = {layout.cell(index).name for index in top.each_child_cell()} & macros
    missing = sorted(name for name in used if name not in drawn and not allowed.match(name))
    if missing:
        print(f"gds_merge: no layout for {', '.join(missing)}", file=sys.stderr)
        return 1
    empty = sorted(name for name in used if name not in drawn)

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.select_cell(top.cell_index())
    layout.write(args.out, save)

    print(f"gds_merge: {top.name} with {len(used)} cell masters, black boxes: "
          f"{', '.join(empty) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
