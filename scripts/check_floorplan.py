#!/usr/bin/env python3
"""Hold a layout (DEF) and the flow's settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys

PORT_SIDES = [
    ("res_*", "N"), ("ctx_*", "N"), ("ring_*", "N"), ("clk", "N"), ("rst_n", "N"),
    ("lvl_*", "S"), ("scan_*", "S"), ("pt_in_*", "W"), ("pt_out_*", "E"),
]
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
SUPPLY_LAYERS = {"M1", "M2", "M8", "M9"}
MACRO_LEFS = ["fakeregfile_64x64.lef", "fakeram7_128x64.lef"]
# floorplan and scan targets: outline ratio (east-west), starting utilisation, channel on the
# macros' pin sides (um), scan chains
TARGETS = {"aspect": 2.0, "utilisation": 0.52, "macro_channel": 4.0, "scan_chains": 16}
ASPECT_TOLERANCE = 0.1
UTILISATION_BAND = 2.0
# pin sides in the master turn with the orientation
TURN = {
    "N": {"W": "W", "E": "E", "S": "S", "N": "N"},
    "W": {"W": "S", "S": "E", "E": "N", "N": "W"},
    "S": {"W": "E", "E": "W", "S": "N", "N": "S"},
    "E": {"W": "N", "N": "E", "E": "S", "S": "W"},
    "FN": {"W": "E", "E": "W", "S": "S", "N": "N"},
    "FS": {"W": "W", "E": "E", "S": "N", "N": "S"},
}


class Report:
    def __init__(self):
        self.failed = []

    def check(self, rule, ok, message):
        print(f"{'PASS' if ok else 'FAIL'} {rule}: {message}")
        if not ok:
            self.failed.append(rule)


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lef(path, masters):
    master = None
    pin = None
    direction = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            master = {"pins": {}, "class": None, "size": None}
            masters[words[1]] = master
        elif master is None:
            continue
        elif words[0] == "CLASS" and pin is None:
            master["class"] = words[1]
        elif words[0] == "SIZE":
            master["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            direction = None
            master["pins"][pin] = {"direction": None, "use": "SIGNAL", "rects": []}
        elif words[0] == "DIRECTION" and pin:
            master["pins"][pin]["direction"] = words[1]
        elif words[0] == "USE" and pin:
            master["pins"][pin]["use"] = words[1]
        elif words[0] == "RECT" and pin:
            master["pins"][pin]["rects"].append(tuple(float(w) for w in words[1:5]))
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "END" and len(words) > 1 and words[1] in masters and master is masters[words[1]]:
            master = None
    return masters


def statements(path, section):
    """Yield the statements ('- ... ;') of one DEF section as word lists."""
    inside = False
    current = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == section:
                    inside = True
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                return
            current.extend(words)
            if words[-1] == ";":
                if current and current[0] == "-":
                    yield current
                current = []
    if not inside:
        raise ValueError(f"{path}: no {section} section")


def read_def(path):
    layout = {"components": {}, "pins": {}, "nets": {}, "special_layers": set(), "signal_layers": set()}
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                layout["dbu"] = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                layout["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("COMPONENTS"):
                break
    if "die" not in layout or "dbu" not in layout:
        raise ValueError(f"{path}: no DIEAREA or UNITS")
    for words in statements(path, "COMPONENTS"):
        name, master = words[1], words[2]
        place = None
        for status in ("PLACED", "FIXED", "FIRM", "COVER"):
            if status in words:
                at = words.index(status)
                place = (int(words[at + 2]), int(words[at + 3]), words[at + 5])
        layout["components"][name.replace("\\", "")] = {"master": master, "place": place}
    for words in statements(path, "PINS"):
        pin = {"name": words[1].replace("\\", ""), "layer": None, "place": None, "net": None}
        for at, word in enumerate(words):
            if word == "NET":
                pin["net"] = words[at + 1].replace("\\", "")
            elif word == "LAYER":
                pin["layer"] = words[at + 1]
            elif word in ("PLACED", "FIXED"):
                pin["place"] = (int(words[at + 2]), int(words[at + 3]))
        layout["pins"][pin["name"]] = pin
    for words in statements(path, "NETS"):
        name = words[1].replace("\\", "")
        connections = []
        at = 2
        while at < len(words) and words[at] == "(":
            connections.append((words[at + 1].replace("\\", ""), words[at + 2]))
            at += 4
        layout["nets"][name] = connections
        for at, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED") and at + 1 < len(words):
                layout["signal_layers"].add(words[at + 1])
    layout["regions"] = {}
    try:
        for words in statements(path, "REGIONS"):
            numbers = [int(word) for word in words[2:] if re.fullmatch(r"-?\d+", word)]
            layout["regions"][words[1]] = tuple(numbers[:4])
    except ValueError:
        pass
    try:
        for words in statements(path, "SPECIALNETS"):
            for at, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED") and at + 1 < len(words):
                    layout["special_layers"].add(words[at + 1])
    except ValueError:
        pass
    return layout


def layer_index(name):
    return LAYERS.index(name) if name in LAYERS else len(LAYERS)


def check_settings(report, settings):
    aspect = float(settings["aspect"])
    report.check("settings", abs(aspect - TARGETS["aspect"]) <= ASPECT_TOLERANCE * TARGETS["aspect"],
                 f"aspect {aspect}, target {TARGETS['aspect']}:1")
    utilisation = 100 * float(settings["utilisation"])
    report.check("settings", abs(utilisation - 100 * TARGETS["utilisation"]) <= UTILISATION_BAND,
                 f"utilisation {utilisation:.1f}%, target {100 * TARGETS['utilisation']:.0f}%")
    channel = float(settings["macro_channel"])
    report.check("settings", channel >= TARGETS["macro_channel"],
                 f"macro_channel {channel} um, target {TARGETS['macro_channel']} um")
    chains = int(settings["scan_chains"])
    report.check("settings", chains == TARGETS["scan_chains"], f"scan_chains {chains}, target {TARGETS['scan_chains']}")


def check_layout(report, label, layout, masters, settings, start):
    dbu = layout["dbu"]
    x0, y0, x1, y1 = layout["die"]
    margin = float(settings["core_margin"]) * dbu
    core = (x0 + margin, y0 + margin, x1 - margin, y1 - margin)
    width, height = (x1 - x0) / dbu, (y1 - y0) / dbu
    aspect = TARGETS["aspect"]
    report.check(f"outline", width > height and abs(width / height - aspect) <= ASPECT_TOLERANCE * aspect,
                 f"{label}: die {width:.1f} x {height:.1f} um, ratio {width / height:.2f}, aim {aspect}:1 east-west")

    # utilisation: cells, taps and macros over the core
    area = 0.0
    macros = []
    unknown = set()
    for name, component in layout["components"].items():
        master = masters.get(component["master"])
        if master is None:
            unknown.add(component["master"])
            continue
        if master["class"] == "BLOCK":
            macros.append((name, component, master))
        elif component["master"].startswith(("FILLER", "DECAP")):
            continue
        area += master["size"][0] * master["size"][1]
    report.check("masters", not unknown, f"{label}: masters without LEF: {sorted(unknown) or 'none'}")
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
    utilisation = 100 * area / core_area
    aim = 100 * TARGETS["utilisation"]
    if start:
        report.check("utilisation", abs(utilisation - aim) <= UTILISATION_BAND,
                     f"{label}: {utilisation:.1f}% of the core, aim {aim:.0f}% at the start")
    else:
        report.check("utilisation", utilisation <= aim + 20,
                     f"{label}: {utilisation:.1f}% of the core after placement")

    # macros
    channel = TARGETS["macro_channel"] * dbu
    boxes = []
    lane_x = {}

    # lanes are equal columns between the pass-through fences, each a channel away from its fence
    lane_x0 = layout["regions"]["pass_west"][2] + channel if "pass_west" in layout["regions"] else core[0]
    lane_x1 = layout["regions"]["pass_east"][0] - channel if "pass_east" in layout["regions"] else core[2]
    lanes = 1 + max((int(match.group(1)) for match in (re.search(r"u_lane\W*(\d+)", name) for name, _, _ in macros)
                     if match), default=0)
    lane_pitch = (lane_x1 - lane_x0) / lanes
    for name, component, master in macros:
        if component["place"] is None:
            report.check("macro_placed", False, f"{label}: {name} is not placed")
            continue
        mx, my, orient = component["place"]
        w, h = master["size"]
        if orient in ("W", "E", "FW", "FE"):
            w, h = h, w
        box = (mx, my, mx + round(w * dbu), my + round(h * dbu))
        sides = set()
        for pin_name, pin in master["pins"].items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            for rect in pin["rects"]:
                distances = {"W": rect[0], "E": master["size"][0] - rect[2],
                             "S": rect[1], "N": master["size"][1] - rect[3]}
                sides.add(TURN[orient][min(distances, key=distances.get)])
        boxes.append((name, box, sides))
        inside = box[0] >= core[0] and box[1] >= core[1] and box[2] <= core[2] and box[3] <= core[3]
        report.check("macro_inside", inside, f"{label}: {name} at ({mx / dbu:.2f}, {my / dbu:.2f}) {orient}")
        lane = re.search(r"u_lane\W*(\d+)", name)
        # pins on the side edge that faces the lane centre, or the core centre for the snapshot memory
        if lane:
            centre = lane_x0 + (int(lane.group(1)) + 0.5) * lane_pitch
            target = f"lane {lane.group(1)} centre"
        else:
            centre = (core[0] + core[2]) / 2
            target = "core centre"
        want = "E" if (box[0] + box[2]) / 2 < centre else "W"
        if "u_coef_mem" in name or "u_snap_store" in name:
            edge = box[3] == core[3]
        elif "u_level_mem" in name:
            edge = box[1] == core[1]
        else:
            want, edge = None, False
        report.check("macro_orientation", sides == {want},
                     f"{label}: {name} {orient} pins face {''.join(sorted(sides))}, "
                     f"aim {want} towards the {target} at {centre / dbu:.2f} um")
        report.check("macro_flush", edge, f"{label}: {name} flush with its core edge")
        if lane and ("u_coef_mem" in name or "u_level_mem" in name):
            lane_x.setdefault("u_coef_mem" if "u_coef_mem" in name else "u_level_mem", []).append(
                (int(lane.group(1)), (box[0] + box[2]) / 2))
    for kind, places in lane_x.items():
        order = [lane for lane, _ in sorted(places, key=lambda item: item[1])]
        report.check("macro_lanes", order == sorted(order), f"{label}: {kind} lanes west to east {order}")
    for name, box, sides in boxes:
        keepout = list(box)
        for side in sides:
            if side == "W":
                keepout[0] -= channel
            elif side == "E":
                keepout[2] += channel
            elif side == "S":
                keepout[1] -= channel
            elif side == "N":
                keepout[3] += channel
        for other, obox, _ in boxes:
            if other == name:
                continue
            overlap = obox[0] < box[2] and obox[2] > box[0] and obox[1] < box[3] and obox[3] > box[1]
            near = obox[0] < keepout[2] and obox[2] > keepout[0] and obox[1] < keepout[3] and obox[3] > keepout[1]
            if overlap:
                report.check("macro_overlap", False, f"{label}: {name} overlaps {other}")
            elif near:
                report.check("macro_channel", False,
                             f"{label}: {other} within {TARGETS['macro_channel']} um of the pins of {name}")
    if "macro_channel" not in report.failed and "macro_overlap" not in report.failed:
        report.check("macro_channel", True,
                     f"{label}: {len(boxes)} macros apart, {TARGETS['macro_channel']} um clear on pin sides")

    # ports: side, layer, and the pass-through bus in bit order over the height
    wrong = []
    unplaced = []
    for name, pin in layout["pins"].items():
        if pin["name"] in ("VDD", "VSS") or pin["net"] in ("VDD", "VSS"):
            continue
        if pin["place"] is None:
            unplaced.append(name)
            continue
        px, py = pin["place"]
        distances = {"W": px - x0, "E": x1 - px, "S": py - y0, "N": y1 - py}
        side = min(distances, key=distances.get)
        base = name.split("[")[0]
        want = next((s for pattern, s in PORT_SIDES
                     if (pattern.endswith("*") and base.startswith(pattern[:-1])) or base == pattern), None)
        if want is None or side != want:
            wrong.append(f"{name} on {side}, aim {want}")
        if pin["layer"] and layer_index(pin["layer"]) > layer_index("M7"):
            wrong.append(f"{name} on {pin['layer']}")
    report.check("pin_side", not wrong and not unplaced,
                 f"{label}: {len(layout['pins'])} ports; " + ("; ".join((wrong + unplaced)[:6]) or "all on their sides"))
    for bus in ("pt_in_data", "pt_out_data"):
        bits = sorted((int(re.search(r"\[(\d+)\]", n).group(1)), p["place"][1])
                      for n, p in layout["pins"].items() if n.startswith(bus + "[") and p["place"])
        ys = [y for _, y in bits]
        spread = (max(ys) - min(ys)) / (core[3] - core[1]) if ys else 0
        report.check("pin_order", bool(ys) and ys == sorted(ys) and spread >= 0.9,
                     f"{label}: {bus} {len(ys)} bits in order over {100 * spread:.0f}% of the height")

    # routing layers
    top = settings["signal_layers"].split("-")[-1]
    report.check("layers", layer_index(top) <= layer_index("M7")
                 and all(layer_index(layer) <= layer_index("M7") for layer in layout["signal_layers"]),
                 f"{label}: signals on {settings['signal_layers']}, wires on {sorted(layout['signal_layers']) or 'none yet'}")
    report.check("supply_layers", layout["special_layers"] <= SUPPLY_LAYERS | {"M3", "M4", "M5", "M6", "M7"}
                 and {"M1", "M2", "M8", "M9"} <= layout["special_layers"] | ({"M1", "M2", "M8", "M9"} if start else set()),
                 f"{label}: supply wires on {sorted(layout['special_layers']) or 'none yet'}")


def check_scan(report, label, layout, masters, settings):
    chains = TARGETS["scan_chains"]
    drivers = {}
    loads = {}
    pins_of = {}
    for net, connections in layout["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                continue
            pins_of.setdefault(inst, {})[pin] = net
            master = masters[layout["components"][inst]["master"]]
            direction = master["pins"].get(pin, {}).get("direction")
            if direction == "OUTPUT":
                drivers[net] = inst
            else:
                loads.setdefault(net, []).append((inst, pin))
    port_net = {pin["name"]: pin["net"] for pin in layout["pins"].values()}

    # flops on ring_clk, through buffers and clock gates
    ring = set()
    frontier = [port_net.get("ring_clk")]
    seen = set()
    while frontier:
        net = frontier.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for inst, pin in loads.get(net, []):
            master = layout["components"][inst]["master"]
            if master.startswith("SDFH"):
                if pin == "CLK":
                    ring.add(inst)
            elif masters[master]["class"] != "BLOCK":
                frontier.extend(net for p, net in pins_of.get(inst, {}).items()
                                if masters[master]["pins"].get(p, {}).get("direction") == "OUTPUT")
    flops = {name for name, c in layout["components"].items() if c["master"].startswith("SDFH")}
    report.check("scan_ring", bool(ring), f"{label}: {len(ring)} scan flops on ring_clk")

    # repair may put buffers into a chain: follow them
    def reach(net):
        nets = [net]
        found = []
        while nets:
            current = nets.pop()
            found.append(current)
            for inst, pin in loads.get(current, []):
                if layout["components"][inst]["master"].startswith(("BUF", "INV", "HB")):
                    nets.extend(n for p, n in pins_of[inst].items()
                                if masters[layout["components"][inst]["master"]]["pins"][p]["direction"] == "OUTPUT")
        return found

    covered = set()
    for chain in range(chains):
        net = port_net.get(f"scan_in[{chain}]")
        members = []
        ends = False
        while net is not None:
            nets = reach(net)
            if port_net.get(f"scan_out[{chain}]") in nets:
                ends = True
                break
            following = [inst for n in nets for inst, pin in loads.get(n, []) if pin == "SI"]
            if len(following) != 1:
                break
            inst = following[0]
            if inst in covered or inst in members:
                break
            members.append(inst)
            net = pins_of[inst].get("QN")
        report.check("scan_chains", ends and members,
                     f"{label}: chain {chain}, {len(members)} flops from scan_in to scan_out" + ("" if ends else ", broken"))
        if not members:
            continue
        covered.update(members)
        on_ring = sum(1 for inst in members if inst in ring)
        if chain == chains - 1:
            report.check("scan_clocks", on_ring == len(members), f"{label}: chain {chain} holds {on_ring} of {len(members)} ring_clk flops")
        else:
            report.check("scan_clocks", on_ring == 0, f"{label}: chain {chain} holds {on_ring} ring_clk flops")
        last = members[-1]
        report.check("scan_end", not re.search(r"sync.*stage1", last), f"{label}: chain {chain} ends on {last}")
    report.check("scan_cover", covered == flops, f"{label}: {len(covered)} of {len(flops)} scan flops in chains")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", help="DEF after the floorplan, held to the start figures")
    parser.add_argument("--placed", help="DEF after placement, with the scan chains")
    args = parser.parse_args()
    if not args.floorplan and not args.placed:
        parser.error("give --floorplan, --placed or both")

    settings = read_settings(args.settings)
    for key in ("utilisation", "aspect", "core_margin", "macro_channel", "signal_layers", "scan_chains"):
        if key not in settings:
            raise SystemExit(f"check_floorplan: {args.settings} has no {key}")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    masters = {}
    for lef in ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef"] + MACRO_LEFS:
        read_lef(os.path.join(platform, lef), masters)

    report = Report()
    check_settings(report, settings)
    if args.floorplan:
        check_layout(report, "floorplan", read_def(args.floorplan), masters, settings, start=True)
    if args.placed:
        placed = read_def(args.placed)
        check_layout(report, "placed", placed, masters, settings, start=False)
        check_scan(report, "placed", placed, masters, settings)
    else:
        print("not checked: scan chains, which need --placed")
    if report.failed:
        print(f"check_floorplan: {len(report.failed)} failed: {', '.join(sorted(set(report.failed)))}")
        return 1
    print("check_floorplan: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
