#!/usr/bin/env python3
import argparse
import csv
import glob
import gzip
import hashlib
import os
import re
import shlex
import subprocess
import sys

from check_scan import NetlistError, read_netlist

SIGNAL_TOP = 7
STRAP_LAYER = "M8"
SUPPLY_LAYER = "M9"
SUPPLY_NETS = ("VDD", "VSS")
# the straps, memory bars and joined pad rows cover about a sixth of the die
STRAP_SHARE = 0.25


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def finish(name, problems):
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        sys.exit(1)
    print(f"PASS {name}")


def run_tool(tool, script, env, log_path, timeout, what):
    # one fresh session of the timing tool; a view that does not load ends it with an error
    command = shlex.split(tool) + [script]
    environment = dict(os.environ, **env)
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{script}: no end after {timeout} s, see {log_path}")
    except OSError as error:
        fail(f"cannot start {command[0]}: {error}")
    with open(log_path) as log:
        text = log.read()
    if result.returncode != 0:
        errors = [line for line in text.splitlines() if re.search(r"error", line, re.I)]
        print("\n".join(errors[:5] or text.splitlines()[-8:]))
        fail(f"{what} did not load: exit {result.returncode}, see {log_path}")
    return text


def read_dump(path):
    if not os.path.isfile(path):
        fail(f"the session wrote no {path}")
    with open(path) as handle:
        return [line.split() for line in handle if line.strip()]


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


# die, pins and supply shapes of a DEF, in its own units
class Layout:
    def __init__(self, path):
        if not os.path.isfile(path):
            fail(f"missing DEF {path}")
        self.units = None
        self.die = None
        self.pins = {}
        self.vias = {}
        self.supply_shapes = {STRAP_LAYER: [], SUPPLY_LAYER: []}
        self.signal_strap_wires = 0
        section = None
        statement = []
        net = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    self.units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) != 4:
                        fail(f"{path}: DIEAREA is not a rectangle")
                    self.die = numbers
                elif words[0] in ("PINS", "SPECIALNETS", "VIAS", "NETS"):
                    section = words[0]
                elif words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                elif section in ("PINS", "VIAS"):
                    statement += words
                    if words[-1] == ";":
                        (self.add_pin if section == "PINS" else self.add_via)(statement, path)
                        statement = []
                elif section == "SPECIALNETS":
                    if words[0] == "-":
                        net = words[1]
                    self.add_wire(net, words, path)
                elif section == "NETS" and STRAP_LAYER in words:
                    self.signal_strap_wires += 1
        if self.units is None or self.die is None:
            fail(f"{path}: no UNITS or DIEAREA")
        self.width = self.um(self.die[2] - self.die[0])
        self.height = self.um(self.die[3] - self.die[1])

    def um(self, value):
        return value / self.units

    def add_pin(self, words, path):
        name = words[1]
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "none"
        use = words[words.index("USE") + 1] if "USE" in words else "none"
        shapes = []
        pending = []
        index = 0
        while index < len(words):
            word = words[index]
            if word == "LAYER":
                numbers = [int(value) for value in words[index + 3:index + 10] if re.fullmatch(r"-?\d+", value)]
                if len(numbers) != 4:
                    fail(f"{path}: unparsed shape of pin {name}: {' '.join(words[index:index + 10])}")
                pending.append((words[index + 1], numbers))
                index += 9
                continue
            if word in ("PLACED", "FIXED", "COVER"):
                x, y, orientation = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                if orientation != "N":
                    fail(f"{path}: pin {name} has orientation {orientation}, which this check does not turn")
                for layer, (x0, y0, x1, y1) in pending:
                    shapes.append((layer, x + x0, y + y0, x + x1, y + y1))
                pending = []
                index += 6
                continue
            index += 1
        self.pins[name] = {"direction": direction, "use": use, "shapes": shapes}

    def add_via(self, words, path):
        # each layer's shape of a via, about its origin
        name = words[1]
        shapes = []
        try:
            if "VIARULE" in words:
                if any(word in words for word in ("ORIGIN", "OFFSET", "PATTERN")):
                    fail(f"{path}: via {name} has an origin, offset or pattern, which this check does not place")

                def values(key, count):
                    at = words.index(key)
                    return [int(value) for value in words[at + 1:at + 1 + count]]

                cut_x, cut_y = values("CUTSIZE", 2)
                space_x, space_y = values("CUTSPACING", 2)
                bottom_x, bottom_y, top_x, top_y = values("ENCLOSURE", 4)
                rows, columns = values("ROWCOL", 2) if "ROWCOL" in words else (1, 1)
                at = words.index("LAYERS")
                width = columns * cut_x + (columns - 1) * space_x
                height = rows * cut_y + (rows - 1) * space_y
                for layer, x, y in ((words[at + 1], bottom_x, bottom_y), (words[at + 3], top_x, top_y)):
                    shapes.append((layer, -width / 2 - x, -height / 2 - y, width / 2 + x, height / 2 + y))
            else:
                if "POLYGON" in words:
                    fail(f"{path}: via {name} has a polygon, which this check does not read")
                for at, word in enumerate(words):
                    if word == "RECT":
                        x0, y0, x1, y1 = (int(words[at + index]) for index in (3, 4, 7, 8))
                        shapes.append((words[at + 1], x0, y0, x1, y1))
        except (ValueError, IndexError):
            fail(f"{path}: unparsed via {name}: {' '.join(words)[:100]}")
        if not shapes:
            fail(f"{path}: via {name} has no shapes")
        self.vias[name] = shapes

    def add_wire(self, net, words, path):
        # supply shapes of the strap and supply layers: straight segments with flush ends, and vias
        if net not in SUPPLY_NETS:
            return
        starts = [index for index, word in enumerate(words) if word in ("ROUTED", "FIXED", "COVER", "NEW")]
        if not starts:
            if any(word in words for word in ("RECT", "POLYGON")):
                fail(f"{path}: unparsed shape of {net}: {' '.join(words)[:80]}")
            return
        at = starts[0] + 1
        layer = words[at]
        points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*(?:-?\d+\s*)?\)", " ".join(words[at:]))
        last = words[-2] if words[-1] == ";" else words[-1]
        if last != ")":
            if len(points) != 1 or "*" in points[0]:
                fail(f"{path}: unparsed via of {net}: {' '.join(words)[:80]}")
            if last not in self.vias:
                # a via of the kit's own names no layers here; one near the strap layer cannot be placed
                number = layer_number(layer)
                if number is None or number >= layer_number(STRAP_LAYER) - 1:
                    fail(f"{path}: via {last} of {net} on {layer} is not in the VIAS section")
                return
            x, y = (int(value) for value in points[0])
            for via_layer, x0, y0, x1, y1 in self.vias[last]:
                if via_layer in self.supply_shapes:
                    self.supply_shapes[via_layer].append((net, x + x0, y + y0, x + x1, y + y1))
            return
        if layer not in self.supply_shapes:
            return
        if len(points) != 2 or not words[at + 1].isdigit():
            fail(f"{path}: unparsed {layer} wire of {net}: {' '.join(words)[:80]}")
        (x0, y0), (x1, y1) = points
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        x0, y0, x1, y1 = (int(value) for value in (x0, y0, x1, y1))
        half = int(words[at + 1]) // 2
        if x0 == x1:
            self.supply_shapes[layer].append((net, x0 - half, min(y0, y1), x0 + half, max(y0, y1)))
        else:
            self.supply_shapes[layer].append((net, min(x0, x1), y0 - half, max(x0, x1), y0 + half))

    def dbu(self, box):
        # a box of the abstract, which counts from the die's corner, in DEF units
        x0, y0, x1, y1 = (round(value * self.units) for value in box)
        return (x0 + self.die[0], y0 + self.die[1], x1 + self.die[0], y1 + self.die[1])

    def side(self, shape):
        _, x0, y0, x1, y1 = shape
        left, bottom, right, top = self.die
        sides = [name for name, touches in (("west", x0 <= left), ("east", x1 >= right),
                                            ("south", y0 <= bottom), ("north", y1 >= top)) if touches]
        return sides[0] if len(sides) == 1 else "inside" if not sides else "corner"


def covered(box, rectangles, gap):
    # whether the rectangles hold the box, but for gaps narrower than the layer's minimum width
    x0, y0, x1, y1 = box
    if y1 - y0 < x1 - x0:
        x0, y0, x1, y1 = y0, x0, y1, x1
        rectangles = [(r[1], r[0], r[3], r[2]) for r in rectangles]
    spans = sorted((r[1], r[3]) for r in rectangles if r[0] <= x0 and r[2] >= x1)
    reach = y0
    for start, end in spans:
        if start >= reach + gap:
            break
        reach = max(reach, end)
    return reach > y1 - gap


def union_area(boxes):
    # area of the union of rectangles, slab by slab between their x edges
    edges = sorted({x for box in boxes for x in (box[0], box[2])})
    ordered = sorted(boxes)
    area = 0.0
    for left, right in zip(edges, edges[1:]):
        reach = None
        length = 0.0
        spans = sorted((box[1], box[3]) for box in ordered if box[0] <= left and box[2] >= right)
        for bottom, top in spans:
            if reach is None or bottom > reach:
                length += top - bottom
                reach = top
            elif top > reach:
                length += top - reach
                reach = top
        area += length * (right - left)
    return area


class Cover:
    # rectangles of one layer, binned by rows for the question whether they hold a box
    def __init__(self, boxes, pitch):
        self.pitch = pitch
        self.bins = {}
        for box in boxes:
            for row in range(int(box[1] // pitch), int(box[3] // pitch) + 1):
                self.bins.setdefault(row, []).append(box)

    def holds(self, box):
        x0, y0, x1, y1 = box
        near = set()
        for row in range(int(y0 // self.pitch), int(y1 // self.pitch) + 1):
            near.update(self.bins.get(row, []))
        parts = [(max(x0, b[0]), max(y0, b[1]), min(x1, b[2]), min(y1, b[3])) for b in near
                 if b[0] < x1 and b[2] > x0 and b[1] < y1 and b[3] > y0]
        return union_area(parts) >= (x1 - x0) * (y1 - y0) - 1e-6


def check_lef(args):
    os.makedirs(args.work, exist_ok=True)
    dump = os.path.join(args.work, "lef.dump")
    run_tool(args.tool, args.script, {"VIEW_KIND": "lef", "VIEW_FILE": args.view, "VIEW_DUMP": dump},
             os.path.join(args.work, "lef.log"), args.timeout, args.view)
    layout = Layout(args.def_file)
    problems = []

    macros = [line for line in read_dump(dump) if line[0] == "macro"]
    if len(macros) != 1:
        fail(f"{args.view}: {len(macros)} macros read")
    _, name, kind, width, height = macros[0]
    print(f"macro {name}, class {kind}, {float(width):g} x {float(height):g} um")
    if name != args.top or kind != "BLOCK":
        problems.append(f"macro {name} of class {kind}, expected {args.top} of class BLOCK")
    if abs(float(width) - layout.width) > 1e-3 or abs(float(height) - layout.height) > 1e-3:
        problems.append(f"size {width} x {height}, DIEAREA {layout.width:g} x {layout.height:g}")

    pins = {}
    obstructions = {}
    widths = {}
    for line in read_dump(dump):
        if line[0] == "layer":
            widths[line[1]] = float(line[2])
        elif line[0] == "pin":
            _, pin, direction, use, layer, *box = line
            entry = pins.setdefault(pin, {"direction": direction, "use": use, "shapes": []})
            entry["shapes"].append((layer, *map(float, box)))
        elif line[0] == "obs":
            _, layer, *box = line
            obstructions.setdefault(layer, []).append(tuple(map(float, box)))

    # pins against the DEF
    missing = sorted(set(layout.pins) - set(pins))
    extra = sorted(set(pins) - set(layout.pins))
    if missing:
        problems.append(f"{len(missing)} pins of the DEF missing, such as {missing[0]}")
    if extra:
        problems.append(f"{len(extra)} pins not in the DEF, such as {extra[0]}")
    edges = {}
    for pin in sorted(set(pins) & set(layout.pins)):
        found, planned = pins[pin], layout.pins[pin]
        if (found["direction"], found["use"]) != (planned["direction"], planned["use"]):
            problems.append(f"pin {pin} is {found['direction']} {found['use']}, "
                            f"{planned['direction']} {planned['use']} in the DEF")
        if planned["use"] != "SIGNAL":
            continue
        planned_sides = {layout.side(shape) for shape in planned["shapes"]}
        planned_layers = {shape[0] for shape in planned["shapes"]}
        for layer, *box in found["shapes"]:
            side = layout.side((layer, *layout.dbu(box)))
            edges.setdefault((side, layer), 0)
            edges[(side, layer)] += 1
            if side not in planned_sides or layer not in planned_layers:
                problems.append(f"pin {pin} on {layer} at the {side} edge, the DEF puts it on "
                                f"{'/'.join(sorted(planned_layers))} at the {'/'.join(sorted(planned_sides))} edge")
    for (side, layer), count in sorted(edges.items()):
        print(f"signal pin shapes: {count:5d} on {layer} at the {side} edge")

    # supply pins, and every supply shape of their layer inside them
    for net in SUPPLY_NETS:
        shapes = pins.get(net, {"shapes": []})["shapes"]
        layers = sorted({shape[0] for shape in shapes})
        print(f"supply pin {net}: {len(shapes)} shapes on {', '.join(layers) or 'no layer'}")
        if layers != [SUPPLY_LAYER]:
            problems.append(f"supply pin {net} on {', '.join(layers) or 'no layer'}, expected {SUPPLY_LAYER} alone")
        boxes = [layout.dbu(shape[1:]) for shape in shapes]
        gap = round(widths.get(SUPPLY_LAYER, 0) * layout.units)
        wires = [wire for wire in layout.supply_shapes[SUPPLY_LAYER] if wire[0] == net]
        outside = [wire for wire in wires if not covered(wire[1:], boxes, gap)]
        print(f"supply shapes of {net} on {SUPPLY_LAYER}, vias included: {len(wires)} in the DEF, "
              f"{len(outside)} outside the pin")
        if not wires:
            problems.append(f"the DEF has no {SUPPLY_LAYER} shapes of {net}")
        if outside:
            wire = outside[0]
            problems.append(f"{len(outside)} {SUPPLY_LAYER} shapes of {net} outside its pin, such as "
                            f"({layout.um(wire[1]):g}, {layout.um(wire[2]):g}) ({layout.um(wire[3]):g}, {layout.um(wire[4]):g})")

    # obstructions: every signal layer blocked over the die, the strap layer where it has metal, the supply layer open
    die_area = layout.width * layout.height
    for layer, boxes in obstructions.items():
        area = union_area(boxes)
        print(f"obstruction {layer}: {len(boxes)} rectangles, {area:.1f} um2, {area / die_area:.1%} of the die")
    whole = (0.0, 0.0, layout.width, layout.height)
    for number in range(1, SIGNAL_TOP + 1):
        boxes = obstructions.get(f"M{number}", [])
        if not any(all(abs(a - b) < 1e-3 for a, b in zip(box, whole)) for box in boxes):
            problems.append(f"M{number} is not obstructed over the whole die")
    for layer in obstructions:
        number = layer_number(layer)
        if number is not None and number > SIGNAL_TOP and layer not in (STRAP_LAYER, SUPPLY_LAYER):
            print(f"note: {layer} is obstructed above the signal layers")
    if SUPPLY_LAYER in obstructions:
        problems.append(f"{SUPPLY_LAYER}, the layer of the supply pins, is obstructed "
                        f"({len(obstructions[SUPPLY_LAYER])} shapes), so the top cannot reach the pins")

    strap_boxes = [layout.dbu(box) for box in obstructions.get(STRAP_LAYER, [])]
    share = union_area(strap_boxes) / (die_area * layout.units ** 2)
    if share > STRAP_SHARE:
        problems.append(f"the {STRAP_LAYER} obstruction covers {share:.0%} of the die, more than {STRAP_SHARE:.0%}, "
                        f"so the top cannot route {STRAP_LAYER} over the block")
    cover = Cover(strap_boxes, layout.units)
    straps = layout.supply_shapes[STRAP_LAYER]
    outside = [shape for shape in straps if not cover.holds(shape[1:])]
    print(f"supply shapes on {STRAP_LAYER}, vias included: {len(straps)} in the DEF, {len(outside)} outside the obstruction")
    if not straps:
        problems.append(f"the DEF has no {STRAP_LAYER} supply shapes")
    if outside:
        shape = outside[0]
        problems.append(f"{len(outside)} {STRAP_LAYER} shapes of the DEF outside the {STRAP_LAYER} obstruction, such as "
                        f"{shape[0]} ({layout.um(shape[1]):g}, {layout.um(shape[2]):g}) "
                        f"({layout.um(shape[3]):g}, {layout.um(shape[4]):g})")
    if layout.signal_strap_wires:
        problems.append(f"{layout.signal_strap_wires} signal routes of the DEF on {STRAP_LAYER}, "
                        f"which the obstruction leaves out")
    finish(f"{os.path.basename(args.view)}: {len(pins)} pins as in the DEF", problems)


def check_liberty(args):
    os.makedirs(args.work, exist_ok=True)
    library = f"{args.top}_{args.corner}"
    dump = os.path.join(args.work, f"liberty_{args.corner}.dump")
    run_tool(args.tool, args.script, {"VIEW_KIND": "liberty", "VIEW_FILE": args.view, "VIEW_DUMP": dump,
                                      "VIEW_LIBRARY": library},
             os.path.join(args.work, f"liberty_{args.corner}.log"), args.timeout, args.view)
    layout = Layout(args.def_file)
    problems = []
    lines = read_dump(dump)
    if not lines or lines[0][:1] != ["library"]:
        fail(f"{args.view}: no library line in {dump}")
    print(f"library {lines[0][1]}, cell {lines[0][3]}")
    pins = {line[1]: line[2] for line in lines if line[0] == "pin"}
    expected = {name: pin["direction"].lower() for name, pin in layout.pins.items() if pin["use"] == "SIGNAL"}
    missing = sorted(set(expected) - set(pins))
    extra = sorted(set(pins) - set(expected))
    if missing:
        problems.append(f"{len(missing)} ports of the DEF missing, such as {missing[0]}")
    if extra:
        problems.append(f"{len(extra)} pins not in the DEF, such as {extra[0]}")
    turned = sorted(name for name in set(pins) & set(expected) if pins[name] != expected[name])
    if turned:
        problems.append(f"{len(turned)} pins of another direction, such as {turned[0]} ({pins[turned[0]]})")
    counts = {}
    for direction in pins.values():
        counts[direction] = counts.get(direction, 0) + 1
    print("pins: " + ", ".join(f"{count} {direction}" for direction, count in sorted(counts.items())))

    # the nominal conditions, which a top that sorts views by them reads, against the kit's libraries of the corner
    def nominal(path):
        with (gzip.open(path, "rt") if path.endswith(".gz") else open(path)) as handle:
            head = handle.read(4000)
        found = dict(re.findall(r"\b(nom_voltage|nom_temperature)\s*:\s*(-?[\d.]+)", head))
        if len(found) != 2:
            fail(f"{path}: no nom_voltage or nom_temperature in its header")
        return float(found["nom_voltage"]), float(found["nom_temperature"])

    view = nominal(args.view)
    pattern = args.kit_libraries.format(corner=args.corner)
    kit = {nominal(path) for path in sorted(glob.glob(pattern))}
    if len(kit) != 1:
        fail(f"{pattern}: {len(kit)} sets of nominal conditions in the kit's libraries of {args.corner}, expected one")
    voltage, temperature = kit.pop()
    print(f"nominal conditions: {view[0]:g} V, {view[1]:g} C, the kit's {args.corner} libraries {voltage:g} V, {temperature:g} C")
    if abs(view[0] - voltage) > 1e-3 or abs(view[1] - temperature) > 0.05:
        problems.append(f"nominal conditions {view[0]:g} V, {view[1]:g} C, not those of {args.corner} "
                        f"({voltage:g} V, {temperature:g} C)")
    finish(f"{os.path.basename(args.view)}: {args.top} with {len(pins)} pins as in the DEF", problems)


def check_sdc(args):
    os.makedirs(args.work, exist_ok=True)
    log_path = os.path.join(args.work, f"{args.mode}_readback.log")
    table = os.path.join(args.work, f"{args.mode}_ports_readback.txt")
    if os.path.exists(table):
        os.remove(table)
    for path in (args.sdc, args.netlist, args.spef, args.source_table):
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    text = run_tool(args.tool, args.script, {
        "MODE": args.mode, "HANDOFF_WORK": args.work, "HANDOFF_SDC": args.sdc,
        "HANDOFF_NETLIST": args.netlist, "HANDOFF_SPEF": args.spef}, log_path, args.timeout,
        f"the hand-off netlist, parasitics or {args.mode} constraints")
    problems = []

    # warnings from the constraints on, parasitics and timing included
    marker = f"handoff: reading {args.sdc}"
    if marker not in text:
        fail(f"no '{marker}' in {log_path}")
    warnings = [line for line in text[text.index(marker):].splitlines() if re.search(r"warning", line, re.I)]
    for line in warnings[:5]:
        print(line)
    if warnings:
        problems.append(f"{len(warnings)} warnings after reading {os.path.basename(args.sdc)}, see {log_path}")

    def rows(path):
        found = {}
        with open(path) as handle:
            for line in handle:
                port, corner, kind, rest = line.rstrip("\n").split(" ", 3)
                found[(port, corner, kind)] = rest
        return found

    if not os.path.isfile(table):
        fail(f"the session wrote no {table}")
    source, readback = rows(args.source_table), rows(table)
    if not source:
        fail(f"{args.source_table} is empty")
    differ = sorted(key for key in set(source) | set(readback) if source.get(key) != readback.get(key))
    for key in differ[:5]:
        print(f"{' '.join(key)}: source {source.get(key, 'absent')}")
        print(f"{' '.join(key)}: written {readback.get(key, 'absent')}")
    if differ:
        ports = sorted({key[0] for key in differ})
        problems.append(f"{len(differ)} port times differ from the source constraints, on {len(ports)} ports "
                        f"such as {ports[0]}")
    ports = len({key[0] for key in source})
    print(f"{ports} ports, {len(source)} arrival and required lines compared")
    finish(f"{os.path.basename(args.sdc)}: loads without a warning, same port times as constraints/{args.mode}.sdc",
           problems)


def check_level(args):
    try:
        cells, _, _ = read_netlist(args.netlist)
    except NetlistError as error:
        fail(f"netlist: {error}")
    lanes = {}
    macros = {}
    for name, (cell_type, _) in cells.items():
        match = re.match(r"u_lane\[(\d+)\]\.", name)
        if match:
            lanes[int(match.group(1))] = lanes.get(int(match.group(1)), 0) + 1
        if "_ASAP7_" not in cell_type:
            macros[cell_type] = macros.get(cell_type, 0) + 1
    print(f"lanes: {len(lanes)} in the netlist, " +
          ", ".join(f"u_lane[{lane}] {count} cells" for lane, count in sorted(lanes.items())))
    print(f"macros: {sum(macros.values())}, " + ", ".join(f"{count} {name}" for name, count in sorted(macros.items())))
    problems = []
    if sorted(lanes) != list(range(args.lanes)):
        problems.append(f"the netlist has lanes {', '.join(map(str, sorted(lanes))) or 'none'}, "
                        f"level {args.level} has {args.lanes}")
    finish(f"{os.path.basename(args.netlist)}: {args.lanes} lanes, as level {args.level}", problems)


def write_manifest(args):
    listed = {}
    for path, made_by, corner, mode in args.entry:
        full = os.path.join(args.dir, path)
        if not os.path.isfile(full):
            fail(f"manifest: {full} is missing")
        listed[path] = (made_by, corner, mode)
    present = set()
    for root, folders, files in os.walk(args.dir):
        if root == args.dir:
            folders[:] = [folder for folder in folders if folder not in args.skip]
        for name in files:
            present.add(os.path.relpath(os.path.join(root, name), args.dir))
    present.discard(os.path.basename(args.out))
    unlisted = sorted(present - set(listed))
    if unlisted:
        fail(f"manifest: {len(unlisted)} files with no entry, such as {unlisted[0]}")
    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["file", "bytes", "made_by", "corner", "mode", "sha256"])
        for path in sorted(listed):
            full = os.path.join(args.dir, path)
            digest = hashlib.sha256()
            with open(full, "rb") as data:
                for block in iter(lambda: data.read(1 << 20), b""):
                    digest.update(block)
            writer.writerow([path, os.path.getsize(full), *listed[path], digest.hexdigest()])
            print(f"{path:32} {os.path.getsize(full):>11} {listed[path][1]:>14} {listed[path][2]:>6} "
                  f"{digest.hexdigest()[:16]}")
    print(f"PASS manifest: {len(listed)} files in {args.out}")


def main():
    parser = argparse.ArgumentParser(description="load checks of the hand-off views")
    commands = parser.add_subparsers(dest="command", required=True)

    def session(command, help_text):
        sub = commands.add_parser(command, help=help_text)
        sub.add_argument("--tool", required=True, help="timing tool command line, without the script")
        sub.add_argument("--script", required=True)
        sub.add_argument("--work", required=True, help="folder of the session's log and dump")
        sub.add_argument("--timeout", type=int, default=1200)
        return sub

    lef = session("lef", "abstract against the DEF")
    lef.add_argument("--view", required=True)
    lef.add_argument("--def", dest="def_file", required=True)
    lef.add_argument("--top", required=True)

    liberty = session("liberty", "timing view against the DEF")
    liberty.add_argument("--view", required=True)
    liberty.add_argument("--corner", required=True)
    liberty.add_argument("--kit-libraries", default=os.path.join(
        os.environ.get("FLOW_HOME", "FLOW_HOME unset"), "platforms/asap7/lib/NLDM/asap7sc7p5t_*_{corner}_nldm_*.lib*"),
        help="the kit's standard-cell libraries, {corner} standing for the corner")
    liberty.add_argument("--def", dest="def_file", required=True)
    liberty.add_argument("--top", required=True)

    sdc = session("sdc", "written constraints read back on the hand-off netlist and parasitics")
    sdc.add_argument("--mode", required=True)
    sdc.add_argument("--sdc", required=True)
    sdc.add_argument("--netlist", required=True)
    sdc.add_argument("--spef", required=True)
    sdc.add_argument("--source-table", required=True, help="port times under the source constraints")

    level = commands.add_parser("level", help="lane count of the hand-off netlist against the level")
    level.add_argument("--netlist", required=True)
    level.add_argument("--lanes", type=int, required=True)
    level.add_argument("--level", required=True)

    manifest = commands.add_parser("manifest", help="sums of the hand-off files")
    manifest.add_argument("--dir", required=True)
    manifest.add_argument("--out", required=True)
    manifest.add_argument("--skip", nargs="*", default=[], help="folders of the checks, left out")
    manifest.add_argument("--entry", nargs=4, action="append", required=True,
                          metavar=("FILE", "MADE_BY", "CORNER", "MODE"))

    args = parser.parse_args()
    view = getattr(args, "view", None) or getattr(args, "sdc", None) or getattr(args, "netlist", None)
    if args.command != "manifest" and not os.path.isfile(view):
        fail(f"missing view {view}")
    {"lef": check_lef, "liberty": check_liberty, "sdc": check_sdc, "level": check_level,
     "manifest": write_manifest}[args.command](args)


if __name__ == "__main__":
    main()
