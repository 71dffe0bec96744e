import os
import re
import sys
from collections import Counter, deque

import klayout.db as db
import klayout.lay as lay

PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna)")
SWAPPED = {"E", "W", "FE", "FW"}
WIDE_NET = 50                                   # nets with more pins are not followed
TEXT_PIXELS = 13
REPAIR = re.compile(r"(input|output|place|fanout|rebuffer|split|wire|max_length|max_cap|load_slew"
                    r"|hold)\d+")


# LEF AND DEF
def read_lef(paths):
    masters = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    macro = words[1]
                    masters[macro] = {"size": (0.0, 0.0), "block": False, "outputs": set()}
                elif macro is None:
                    continue
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "END" and len(words) == 2 and words[1] in (pin, macro):
                    pin = None if words[1] == pin else pin
                    macro = None if words[1] == macro else macro
                elif words[0] == "CLASS" and pin is None:
                    masters[macro]["block"] = words[1] == "BLOCK"
                elif words[0] == "SIZE":
                    masters[macro]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                    masters[macro]["outputs"].add(pin)
    return masters


def statements(lines, end, wires=False):
    text = []
    skipping = False
    for line in lines:
        if line.startswith(end):
            return
        # Routed nets carry their wires after the pins, and only the pins are kept.
        skipping = skipping or (wires and line.lstrip().startswith("+"))
        if not skipping:
            text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
            skipping = False


def read_def(path, masters):
    design = {"cells": {}, "nets": [], "outline": []}
    scale = 1000.0
    with open(path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) / scale for value in re.findall(r"-?\d+", line)]
                points = list(zip(numbers[0::2], numbers[1::2]))
                if len(points) == 2:
                    (left, bottom), (right, top) = points
                    points = [(left, bottom), (right, bottom), (right, top), (left, top)]
                design["outline"] = points
            elif line.startswith("COMPONENTS"):
                for statement in statements(source, "END COMPONENTS"):
                    words = statement.split()
                    place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)",
                                      statement)
                    name, master = words[1].replace("\\", ""), words[2]
                    if master not in masters:
                        raise SystemExit(f"no LEF size for {master} ({name})")
                    design["cells"][name] = (master, place, scale)
            elif line.startswith("NETS"):
                for statement in statements(source, "END NETS", wires=True):
                    pins = re.findall(r"\( (\S+) (\S+) \)", statement.split(" + ")[0])
                    pins = [(cell.replace("\\", ""), pin) for cell, pin in pins if cell != "PIN"]
                    design["nets"].append(pins)
    if not design["cells"] or not design["nets"] or not design["outline"]:
        raise SystemExit(f"{path} has no components, nets or die area")
    return design


def cell_boxes(design, masters):
    boxes = {}
    for name, (master, place, scale) in design["cells"].items():
        if place is None:
            raise SystemExit(f"{name} is not placed")
        width, height = masters[master]["size"]
        if place.group(3) in SWAPPED:
            width, height = height, width
        left, bottom = int(place.group(1)) / scale, int(place.group(2)) / scale
        boxes[name] = db.DBox(left, bottom, left + width, bottom + height)
    return boxes


# UNITS
# Synthesis names registers after their unit and leaves most logic unnamed. Every unnamed cell takes
# the unit of the nearest named cell that it drives, then of the nearest that drives it. The classify
# function gives a label and a role: "unit" starts the search, "through" keeps its own label but
# passes the unit on (buffers), and "stop" ends it (clock tree, tie cells).
def assign_units(design, masters, classify):
    drivers = {}
    loads = {}
    for net in design["nets"]:
        if len(net) > WIDE_NET:
            continue
        sources = [cell for cell, pin in net if pin in masters[design["cells"][cell][0]]["outputs"]]
        sinks = [cell for cell, pin in net if cell not in sources]
        for sink in sinks:
            drivers.setdefault(sink, []).extend(sources)
        for source in sources:
            loads.setdefault(source, []).extend(sinks)

    classes = {}
    roles = {}
    carried = {}
    for name, (master, place, scale) in design["cells"].items():
        if PHYSICAL.match(master) or masters[master]["block"]:
            continue
        classes[name], roles[name] = classify(name, master)
        if classes[name] is not None and roles[name] == "unit":
            carried[name] = classes[name]

    for neighbours in (drivers, loads):
        queue = deque(carried)
        while queue:
            name = queue.popleft()
            for neighbour in neighbours.get(name, ()):
                if neighbour in classes and neighbour not in carried and roles[neighbour] != "stop":
                    carried[neighbour] = carried[name]
                    queue.append(neighbour)

    for name, kind in classes.items():
        if kind is None:
            classes[name] = carried.get(name)
    return classes


# DRAWING
class Canvas:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("PICTURE")
        self.layers = []
        self.font = db.TextGenerator.default_generator()

    def layer(self, fill, frame=None, width=1):
        index = self.layout.layer(len(self.layers) + 1, 0)
        self.layers.append((index, fill, fill if frame is None else frame, width))
        return index

    def box(self, layer, box):
        self.top.shapes(layer).insert(box)

    def ring(self, layer, points, width):
        dbu = self.layout.dbu
        outside = db.Region(db.Polygon([db.Point(round(x / dbu), round(y / dbu)) for x, y in points]))
        self.top.shapes(layer).insert(outside - outside.sized(-round(width / dbu)))

    def text(self, layer, text, left, bottom, height):
        dbu = self.layout.dbu
        region = self.font.text(text, dbu, height / self.font.dheight())
        self.top.shapes(layer).insert(region.moved(round(left / dbu), round(bottom / dbu)))

    def save(self, path, frame, width):
        height = int(round(width * frame.height() / frame.width()))
        view = lay.LayoutView()
        view.show_layout(self.layout, False)
        for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                           ("text-visible", "false"), ("cell-box-visible", "false")):
            view.set_config(key, value)
        for index, fill, frame_colour, line_width in self.layers:
            properties = lay.LayerPropertiesNode()
            properties.source_layer_index = index
            properties.source_cellview = 0
            properties.fill_color = fill
            properties.frame_color = frame_colour
            properties.width = line_width
            properties.dither_pattern = 0
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        view.save_image_with_options(path, width, height, 0, 2, 0, frame, False)


def draw(definition, picture, lefs, units, classify, macro_label, width=1600):
    masters = read_lef(lefs)
    design = read_def(definition, masters)
    boxes = cell_boxes(design, masters)
    classes = assign_units(design, masters, classify)

    outline = design["outline"]
    die_left = min(x for x, y in outline)
    die_right = max(x for x, y in outline)
    die_bottom = min(y for x, y in outline)
    die_top = max(y for x, y in outline)

    # The legend is sized in text heights, and the text height in pixels, so the scale follows.
    canvas = Canvas()
    longest = max(len(label) for label, colour in units) + 8
    legend_heights = 6 + longest * canvas.font.dwidth() / canvas.font.dheight()
    scale = (die_right - die_left) / (width - (legend_heights + 2) * TEXT_PIXELS)
    text_height = TEXT_PIXELS * scale

    macro_layer = canvas.layer(0xe4e4e4, 0x404040, 2)
    layers = {label: canvas.layer(colour) for label, colour in units}
    other_layer = canvas.layer(0xb0b0b0)
    outline_layer = canvas.layer(0x000000)
    text_layer = canvas.layer(0x000000)

    # CELLS AND MACROS
    counts = Counter()
    for name, box in boxes.items():
        master = design["cells"][name][0]
        if masters[master]["block"]:
            canvas.box(macro_layer, box)
            label = macro_label(name, master)
            size = min(text_height * 1.3, box.width() / max(len(label), 1) * 1.1)
            canvas.text(text_layer, label, box.left + 0.5 * size, box.center().y - 0.5 * size, size)
        elif name in classes:
            kind = classes[name]
            counts[kind] += 1
            canvas.box(layers.get(kind, other_layer), box)
    canvas.ring(outline_layer, outline, 1.5 * scale)

    # LEGEND
    left = die_right + 3 * text_height
    line = 1.9 * text_height
    top = die_top - text_height
    entries = [(label, layers[label]) for label, colour in units if counts[label]]
    if counts[None]:
        entries.append((None, other_layer))
    for row, (label, layer) in enumerate(entries):
        bottom = top - (row + 1) * line
        canvas.box(layer, db.DBox(left, bottom, left + 1.6 * text_height, bottom + text_height))
        name = "OTHER LOGIC" if label is None else label
        canvas.text(text_layer, f"{name} {counts[label]:,}", left + 2.4 * text_height, bottom,
                    text_height)

    lowest = min(die_bottom, top - (len(entries) + 1) * line)
    frame = db.DBox(die_left - 2 * text_height, lowest - 2 * text_height,
                    die_right + legend_heights * text_height, die_top + 2 * text_height)
    canvas.save(picture, frame, width)
    return counts


# BANK
# Lanes are coloured by lane group, each group in two shades so that neighbouring lanes part.
LANE_GROUP = 8
BANK_UNITS = [
    ("EVEN LANES 0-6", 0x1f77b4), ("ODD LANES 1-7", 0x6baed6),
    ("EVEN LANES 8-14", 0x2ca02c), ("ODD LANES 9-15", 0x98df8a),
    ("EVEN LANES 16-22", 0xd62728), ("ODD LANES 17-23", 0xff9896),
    ("GROUP REGISTERS", 0x9467bd),
    ("PORTS AND RESULT", 0xff7f0e),
    ("CLOCK TREE", 0x000000),
    ("BUFFERS", 0x8c564b),
    ("TIE CELLS", 0xbcbd22),
    ("SPARE CELLS", 0x17e85f),
]


def common_class(name, master):
    """Spare, tie and clock cells, which both levels draw alike, or None."""
    if name.lower().startswith("spare"):
        return "spare cells"
    if master.startswith("sg13g2_tie"):
        return "tie cells"
    if name.startswith(("clkbuf", "clkload", "delaybuf")) or re.match(r"sg13g2_s?lgcp", master):
        return "clock tree"
    return None


def bank_class(name, master):
    common = common_class(name, master)
    if common:
        return common.upper(), "stop"
    lane = re.match(r"g_lane\[(\d+)\]", name)
    if lane:
        index = int(lane.group(1))
        first = index // LANE_GROUP * LANE_GROUP + index % 2
        parity = "ODD" if index % 2 else "EVEN"
        return f"{parity} LANES {first}-{first + LANE_GROUP - 2}", "unit"
    if name.startswith("g_group["):
        return "GROUP REGISTERS", "unit"
    if REPAIR.match(name):
        return "BUFFERS", "through"
    if re.match(r"(res_data|port_|scan_|result)", name):
        return "PORTS AND RESULT", "unit"
    return None, "unit"


if __name__ == "__main__":
    definition, picture = sys.argv[1:3]
    lefs = [os.environ["CELL_LEF"]] + os.environ.get("MACRO_LEFS", "").split()
    counts = draw(definition, picture, lefs, BANK_UNITS, bank_class,
                  lambda name, master: name, int(os.environ.get("PICTURE_WIDTH", "1600")))
    print(", ".join(f"{label or 'other logic'} {count}" for label, count in counts.most_common()))
