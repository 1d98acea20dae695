#!/usr/bin/env python3
import argparse
import os
import re
import sys


def truncate(source, out):
    # the first half, cut in the middle of a line
    size = os.path.getsize(source)
    with open(source, "rb") as handle:
        data = handle.read(size // 2)
    with open(out, "wb") as handle:
        handle.write(data)
    print(f"handoff_fault: {out} holds {len(data)} of {size} bytes of {source}")


def drop_lef_pin(source, out, pin):
    with open(source) as handle:
        text = handle.read()
    pattern = re.compile(r"^  PIN " + re.escape(pin) + r"\n.*?^  END " + re.escape(pin) + r"\n", re.S | re.M)
    text, count = pattern.subn("", text)
    if count != 1:
        sys.exit(f"handoff_fault: pin {pin} not found in {source}")
    with open(out, "w") as handle:
        handle.write(text)
    print(f"handoff_fault: {out} lacks pin {pin}")


def lef_obstruct(source, out, layers):
    # whole-die obstructions on the given layers, after those of the writer
    with open(source) as handle:
        text = handle.read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    start = re.search(r"^\s*OBS\s*\n", text, re.M)
    if not size or not start:
        sys.exit(f"handoff_fault: no SIZE or OBS in {source}")
    added = "".join(f"    LAYER {layer} ;\n     RECT  0 0 {size.group(1)} {size.group(2)} ;\n" for layer in layers)
    with open(out, "w") as handle:
        handle.write(text[:start.end()] + added + text[start.end():])
    print(f"handoff_fault: {out} is obstructed over the whole die on {', '.join(layers)}")


def lef_uncover(source, out, layer, net):
    # the largest rectangle of the layer's obstruction, and that of the net's pin
    with open(source) as handle:
        lines = handle.read().split("\n")
    obstruction = False
    current = None
    pin = False
    largest = {}
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["OBS"]:
            obstruction = True
        elif obstruction and words == ["END"]:
            obstruction = False
        elif obstruction and words[:1] == ["LAYER"]:
            current = words[1]
        elif words[:2] in (["PIN", net], ["END", net]):
            pin = words[0] == "PIN"
        place = "obstruction" if obstruction and current == layer else "pin" if pin else None
        if place and words[:1] == ["RECT"]:
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            area = (x1 - x0) * (y1 - y0)
            if area > largest.get(place, (0.0, None))[0]:
                largest[place] = (area, index)
    if set(largest) != {"obstruction", "pin"}:
        sys.exit(f"handoff_fault: no {layer} obstruction or no {net} pin in {source}")
    removed = {place: lines[index].split()[1:5] for place, (_, index) in largest.items()}
    for index in sorted((index for _, index in largest.values()), reverse=True):
        del lines[index]
    with open(out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"handoff_fault: {out} lacks the {layer} obstruction rectangle {' '.join(removed['obstruction'])} "
          f"and the {net} pin rectangle {' '.join(removed['pin'])}")


def gds_outside(source, out, top):
    # an M9 strap end that runs 2 um past the east edge of the die
    import klayout.db as db

    layout = db.Layout()
    layout.read(source)
    cell = layout.cell(top)
    if cell is None:
        sys.exit(f"handoff_fault: no cell {top} in {source}")
    box = cell.dbbox()
    layer = layout.layer(90, 0)
    cell.shapes(layer).insert(db.DBox(box.right - 1.0, box.bottom + 10.0, box.right + 2.0, box.bottom + 11.6))
    layout.write(out)
    print(f"handoff_fault: {out} has an M9 shape 2 um past the east edge of {top}")


def sdc_faults(source, out, port, delta):
    # one port budget moved, and a load on a port that does not exist
    with open(source) as handle:
        lines = handle.read().splitlines()
    pattern = re.compile(r"^(set_input_delay )([\d.]+)( .* -max .*\[get_ports \{" + re.escape(port) + r"\}\])$")
    changed = 0
    for index, line in enumerate(lines):
        match = pattern.match(line)
        if match:
            value = float(match.group(2)) + delta
            lines[index] = f"{match.group(1)}{value:.4f}{match.group(3)}"
            changed += 1
    if changed != 1:
        sys.exit(f"handoff_fault: {changed} max input delays of {port} in {source}")
    lines.append("set_load -pin_load 4.0000 [get_ports {no_such_port}]")
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"handoff_fault: {out} moves the max input delay of {port} by {delta:g} and loads no_such_port")


def main():
    parser = argparse.ArgumentParser(description="a hand-off view with one fault")
    parser.add_argument("--source", required=True)
    parser.add_argument("--out", required=True)
    faults = parser.add_mutually_exclusive_group(required=True)
    faults.add_argument("--truncate", action="store_true")
    faults.add_argument("--drop-lef-pin", metavar="PIN")
    faults.add_argument("--gds-outside", metavar="TOP")
    faults.add_argument("--lef-obstruct", nargs="+", metavar="LAYER")
    faults.add_argument("--lef-uncover", nargs=2, metavar=("LAYER", "NET"))
    faults.add_argument("--sdc-faults", nargs=2, metavar=("PORT", "DELTA"))
    args = parser.parse_args()
    if not os.path.isfile(args.source):
        sys.exit(f"handoff_fault: missing {args.source}")
    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    if args.truncate:
        truncate(args.source, args.out)
    elif args.drop_lef_pin:
        drop_lef_pin(args.source, args.out, args.drop_lef_pin)
    elif args.gds_outside:
        gds_outside(args.source, args.out, args.gds_outside)
    elif args.lef_obstruct:
        lef_obstruct(args.source, args.out, args.lef_obstruct)
    elif args.lef_uncover:
        lef_uncover(args.source, args.out, *args.lef_uncover)
    else:
        sdc_faults(args.source, args.out, args.sdc_faults[0], float(args.sdc_faults[1]))


if __name__ == "__main__":
    main()
