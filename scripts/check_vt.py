#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_scan import NetlistError, read_netlist

STANDARD_CELL = re.compile(r"^([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAP|TAPCELL)")
MACRO = re.compile(r"^(fakeram|fakeregfile)")
FLAVOURS = {"R": "rvt", "L": "lvt", "SL": "slvt"}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells of a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share, in percent")
    parser.add_argument("--figures", required=True)
    args = parser.parse_args()
    if not os.path.isfile(args.netlist):
        fail(f"missing netlist {args.netlist}")
    try:
        cells, _, _ = read_netlist(args.netlist)
    except NetlistError as error:
        fail(f"netlist: {error}")

    counts = {flavour: 0 for flavour in FLAVOURS.values()}
    physical = 0
    macros = 0
    for name, (cell_type, _) in cells.items():
        if MACRO.match(cell_type):
            macros += 1
            continue
        match = STANDARD_CELL.match(cell_type)
        if not match:
            fail(f"cell {name} of type {cell_type} is neither a standard cell nor a memory")
        if PHYSICAL.match(match.group(1)):
            physical += 1
            continue
        counts[FLAVOURS[match.group(2)]] += 1
    total = sum(counts.values())
    if total == 0:
        fail(f"no standard cells in {args.netlist}")
    share = 100.0 * counts["slvt"] / total

    print(f"{'flavour':<8} {'cells':>8}")
    for flavour, count in counts.items():
        print(f"{flavour:<8} {count:>8}")
    print(f"{'total':<8} {total:>8}")
    print(f"left out: {physical} fill, decap and tap cells, {macros} memories")
    os.makedirs(os.path.dirname(args.figures) or ".", exist_ok=True)
    with open(args.figures, "w") as handle:
        handle.write(f"slvt_share {share:.2f}\n")
        handle.write(f"slvt_cells {counts['slvt']}\n")
        handle.write(f"standard_cells {total}\n")
    if share > args.limit:
        fail(f"slvt share {share:.2f}% is above {args.limit:g}%")
    print(f"PASS slvt share {share:.2f}% is within {args.limit:g}%")


if __name__ == "__main__":
    main()
