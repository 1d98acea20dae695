#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def die_area(path):
    # DIEAREA of a rectangular die, in microns
    units = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", line)
            if match:
                if units is None:
                    fail(f"{path}: DIEAREA before UNITS")
                return [int(value) / units for value in match.groups()]
            if line.startswith("COMPONENTS"):
                break
    fail(f"{path}: no rectangular DIEAREA")


def layer_names(technology, properties):
    # the layer map of the KLayout technology, and the kit's layer descriptions where it has none
    names = {}
    with open(properties) as handle:
        for layer, datatype, text in re.findall(r"<name>\s*(\d+)\s*/\s*(\d+)\s+([^<]*?)\s*</name>", handle.read()):
            names[(int(layer), int(datatype))] = text
    with open(technology) as handle:
        for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", handle.read()):
            names[(int(layer), int(datatype))] = name
    return names


def main():
    parser = argparse.ArgumentParser(description="top cell, layers and outline of a GDS against the DEF")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology with the layer map")
    parser.add_argument("--lyp", required=True, help="KLayout layer properties of the kit")
    args = parser.parse_args()
    for path in (args.gds, args.def_file, args.lyt, args.lyp):
        if not os.path.isfile(path):
            fail(f"missing input {path}")

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"{args.gds} does not load: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        fail(f"top cells {', '.join(tops) or 'none'}, expected {args.top} alone")
    top = layout.top_cell()

    names = layer_names(args.lyt, args.lyp)
    present = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not top.bbox_per_layer(index).empty():
            key = (info.layer, info.datatype)
            present.append((key, names.get(key, "unnamed")))
    print(f"top cell {top.name}, {sum(1 for _ in top.each_child_cell())} masters, database unit "
          f"{layout.dbu:g} um")
    print(f"{len(present)} layers: " + ", ".join(f"{layer}/{datatype} {name}" for (layer, datatype), name in sorted(present)))

    box = top.dbbox()
    die = die_area(args.def_file)
    found = [box.left, box.bottom, box.right, box.top]
    print(f"bounding box ({found[0]:g}, {found[1]:g}) ({found[2]:g}, {found[3]:g}) um, "
          f"DIEAREA ({die[0]:g}, {die[1]:g}) ({die[2]:g}, {die[3]:g}) um")
    if any(abs(a - b) > layout.dbu / 2 for a, b in zip(found, die)):
        fail("the bounding box differs from the DEF's DIEAREA")
    print(f"PASS {os.path.basename(args.gds)}: {top.name}, outline equal to the DIEAREA")


if __name__ == "__main__":
    main()
