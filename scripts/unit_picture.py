#!/usr/bin/env python3
"""Draw the placed cells of a DEF coloured by unit, with the memories outlined."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# the first pattern to match the instance name, without its escapes, gives the colour
UNITS = [
    ("lane 0", r"u_lane\[0\][./]", "#3b6fd4"),
    ("lane 1", r"u_lane\[1\][./]", "#2ca05a"),
    ("lane 2", r"u_lane\[2\][./]", "#8e5ccf"),
    ("lane 3", r"u_lane\[3\][./]", "#4fa8a0"),
    ("transform", r"u_xform[./]", "#f08c1e"),
    ("rate", r"u_rate_prep[./]", "#d8343a"),
    ("residual input", r"u_res_in[./]", "#f2cd2a"),
    ("snapshot", r"u_snap_store[./]", "#1fb5c8"),
    ("decision", r"u_decide[./]", "#6b3f1f"),
    ("level output", r"u_lvl_out[./]", "#b8875a"),
    ("pass-through", r"u_pass_through[./]", "#e66fb6"),
    ("ring", r"u_ring[./]", "#8a9a1c"),
    ("other", r"", "#8c8c8c"),
]
PHYSICAL = ("taps and fill", "#ececec")
PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER", "ENDCAP")

MEMORIES = [
    (r"u_lane\[(\d+)\][./].*u_coef_mem[./]", "coef {}"),
    (r"u_lane\[(\d+)\][./].*u_level_mem[./]", "level {}"),
    (r"u_snap_store[./]", "snap"),
]

MARK = ("ECO cells", "#e8120c")
MARK_SIZE = 4.0
TEXT_HEIGHT = 3.0
KEY_HEIGHT = 14.0
KEY_COLUMNS = 7


def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"class": "", "size": None}
                elif name and words[0] == "CLASS":
                    macros[name]["class"] = " ".join(words[1:])
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words == ["END", name]:
                    name = None
    return macros


def read_components(path):
    """Die area and placed components in microns, read no further than the components."""
    scale = None
    die = None
    components = []
    statement = []
    inside = False
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    scale = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    die = [min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2])]
                elif words[0] == "COMPONENTS":
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement += words
            if statement[-1] != ";":
                continue
            if "(" not in statement:
                sys.exit(f"unit_picture: {statement[1]} has no location in {path}")
            at = statement.index("(")
            name = statement[1].replace("\\", "")
            x, y = float(statement[at + 1]), float(statement[at + 2])
            components.append((name, statement[2], x, y, statement[at + 4]))
            statement = []
    if scale is None or die is None or not components:
        sys.exit(f"unit_picture: no units, die area or components in {path}")
    die = [value / scale for value in die]
    return die, [(name, master, x / scale, y / scale, orient) for name, master, x, y, orient in components]


def text(string, height, x, y, room=None):
    """Filled letters centred on (x, y), turned to read upwards when wider than the room given."""
    glyphs = db.TextGenerator.default_generator().text(string, 0.001, height)
    # the font's strokes are hairlines at this scale, so they are widened by a fiftieth of the height
    glyphs.size(round(height * 20))
    box = glyphs.bbox()
    glyphs.move(-box.center().x, -box.center().y)
    turn = db.Trans.R90 if room is not None and box.width() * 0.001 > room else db.Trans.R0
    return glyphs.transformed(db.Trans(turn, db.Vector(round(x * 1000), round(y * 1000))))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--width", type=int, default=800, help="pixels")
    parser.add_argument("--report", help="cell count of each colour")
    parser.add_argument("--mark", help="file of instance names to ring, such as the cells of an ECO")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    macros = read_lef(args.lef)
    die, components = read_components(args.def_file)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("units")
    colours = UNITS + [(PHYSICAL[0], None, PHYSICAL[1])]
    layers = {label: layout.layer(index, 0) for index, (label, _, _) in enumerate(colours)}
    patterns = [(label, re.compile(pattern)) for label, pattern, _ in UNITS]
    outline_layer = layout.layer(100, 0)
    text_layer = layout.layer(101, 0)
    mark_layer = layout.layer(102, 0)
    marked = set()
    if args.mark:
        with open(args.mark) as handle:
            marked = {line.strip().replace("\\", "") for line in handle if line.strip()}
        if not marked:
            sys.exit(f"unit_picture: {args.mark} names no instance")
    found_marks = 0
    counts = dict.fromkeys(layers, 0)
    places = {label: ([], []) for label in layers}
    other_names = {}

    # cells and memories
    memories = []
    for name, master, x, y, orient in components:
        if master not in macros or macros[master]["size"] is None:
            sys.exit(f"unit_picture: no LEF size for {master} ({name})")
        width, height = macros[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x, y, x + width, y + height)
        if macros[master]["class"].startswith("BLOCK"):
            memories.append((name, box))
            continue
        if macros[master]["class"] in PHYSICAL_CLASSES:
            label = PHYSICAL[0]
        else:
            label = next(label for label, pattern in patterns if pattern.match(name))
        counts[label] += 1
        places[label][0].append(box.center().x)
        places[label][1].append(box.center().y)
        top.shapes(layers[label]).insert(box)
        if name in marked:
            centre = box.center()
            top.shapes(mark_layer).insert(db.DBox(centre.x - MARK_SIZE / 2, centre.y - MARK_SIZE / 2,
                                                  centre.x + MARK_SIZE / 2, centre.y + MARK_SIZE / 2))
            found_marks += 1
        if label == "other":
            stem = re.match(r"\D*", name).group().rstrip("_") or "_N_"
            other_names[stem] = other_names.get(stem, 0) + 1

    for name, box in memories:
        matches = [(re.match(pattern, name), short) for pattern, short in MEMORIES]
        found = [short.format(*match.groups()) for match, short in matches if match]
        if not found:
            sys.exit(f"unit_picture: no short name for memory {name}")
        top.shapes(outline_layer).insert(box)
        centre = box.center()
        top.shapes(text_layer).insert(text(found[0], TEXT_HEIGHT, centre.x, centre.y, box.width() - 2.0))

    if found_marks != len(marked):
        sys.exit(f"unit_picture: {len(marked) - found_marks} of the {len(marked)} instances to mark are not in the DEF")

    die_box = db.DBox(*die)
    top.shapes(outline_layer).insert(die_box)

    # colour key under the die
    column = die_box.width() / KEY_COLUMNS
    keys = [(label, layers[label]) for label, _, _ in colours if counts[label]]
    if marked:
        keys.append((f"{MARK[0]} ({found_marks})", mark_layer))
    for index, (label, layer) in enumerate(keys):
        row, place = divmod(index, KEY_COLUMNS)
        x = die_box.left + place * column + 2.0
        y = die_box.bottom - 4.0 - row * 6.0
        swatch = db.DBox(x, y - TEXT_HEIGHT / 2, x + TEXT_HEIGHT, y + TEXT_HEIGHT / 2)
        top.shapes(layer).insert(swatch)
        glyphs = text(label, TEXT_HEIGHT * 0.9, 0, y)
        glyphs.move(round((x + TEXT_HEIGHT + 1.5) * 1000) - glyphs.bbox().left, 0)
        top.shapes(text_layer).insert(glyphs)

    # drawing
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    cellview = view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    # fill goes underneath, so the frames of the logic cells stay whole
    styles = [(layers[PHYSICAL[0]], PHYSICAL[1], 0)]
    styles += [(layers[label], colour, 0) for label, _, colour in UNITS]
    styles += [(outline_layer, "#000000", 1), (text_layer, "#000000", 0), (mark_layer, MARK[1], 1)]
    for layer, colour, dither in styles:
        node = lay.LayerPropertiesNode()
        info = layout.get_info(layer)
        node.source = f"{info.layer}/{info.datatype}@{cellview + 1}"
        node.fill_color = node.frame_color = int(colour[1:], 16)
        node.dither_pattern = dither
        node.width = 2 if layer in (outline_layer, mark_layer) else 1
        view.insert_layer(view.end_layers(), node)

    window = db.DBox(die_box.left - 1, die_box.bottom - KEY_HEIGHT, die_box.right + 1, die_box.top + 1)
    height = round(args.width * window.height() / window.width())
    view.save_image_with_options(args.out, args.width, height, 1, 3, 0, window, False)

    # where each unit lies: the median cell and the span of the middle 80% of its cells, in um
    def spread(values):
        values = sorted(values)
        if not values:
            return "-", "-"
        pick = lambda share: values[min(len(values) - 1, int(share * len(values)))]
        return f"{pick(0.5):6.1f}", f"{pick(0.1):6.1f}..{pick(0.9):6.1f}"

    lines = [f"{'unit':16} {'cells':>7}  {'x median':>8}  {'x 10..90%':>14}  {'y median':>8}  {'y 10..90%':>14}"]
    for label, count in counts.items():
        if not count:
            continue
        x_median, x_span = spread(places[label][0])
        y_median, y_span = spread(places[label][1])
        lines.append(f"{label:16} {count:7d}  {x_median:>8}  {x_span:>14}  {y_median:>8}  {y_span:>14}")
    lines.append(f"{'total':16} {sum(counts.values()):7d}")
    lines.append(f"{'memories':16} {len(memories):7d}")
    if marked:
        lines.append(f"{'marked':16} {found_marks:7d}")
    lines.append("")
    lines += [f"other {stem:24} {count:7d}" for stem, count in sorted(other_names.items(), key=lambda item: -item[1])]
    print("\n".join(lines))
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
