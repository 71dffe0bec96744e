import csv
import os
import sys
from collections import defaultdict

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from picture import Canvas, TEXT_PIXELS  # noqa: E402

# Wires against the tracks that the router has left after the power grid, the macros and the layer
# adjustments. The upper bounds of the bins are in percent.
BINS = [
    (40, 0xf2f2f2), (60, 0xffeda0), (70, 0xfed976), (80, 0xfeb24c), (85, 0xfd8d3c),
    (90, 0xfc4e2a), (100, 0xe31a1c), (None, 0x67000d),
]
BLOCKED = 0x9e9e9e
BANK_MASTER = "corr_bank"
TARGET = 85.0


def box_of(row):
    return db.DBox(*(float(row[key]) for key in ("left_um", "bottom_um", "right_um", "top_um")))


def load(grid_path, macro_path):
    cells = defaultdict(list)
    with open(grid_path) as source:
        for row in csv.DictReader(source):
            box = box_of(row)
            free = float(row["capacity"]) - float(row["blocked"])
            wires = float(row["usage"]) - float(row["blocked"])
            cells[row["layer"]].append((box, wires, free))
    macros = []
    die = []
    with open(macro_path) as source:
        for row in csv.DictReader(source):
            if row["name"] == "die":
                die.append((float(row["left_um"]), float(row["bottom_um"])))
            else:
                macros.append((row["name"], row["master"], box_of(row)))
    if not cells or not macros or len(die) < 4:
        raise SystemExit(f"{grid_path} or {macro_path} is incomplete")
    return cells, macros, die


def colour_bin(value):
    for index, (upper, colour) in enumerate(BINS):
        if upper is None or value <= upper:
            return index
    return len(BINS) - 1


def spine_of(macros):
    banks = [box for name, master, box in macros if master == BANK_MASTER]
    if not banks:
        raise SystemExit(f"no {BANK_MASTER} in the macro list")
    left = max(box.right for box in banks)
    right = min((box.left for name, master, box in macros if box.left >= left), default=None)
    if right is None:
        raise SystemExit("no macro right of the banks")
    return left, right


def ratio(wires, free):
    return 100.0 * wires / free if free > 0 else None


def spine_summary(cells, left, right):
    lines = []
    for layer, entries in sorted(cells.items()):
        inside = [(box, wires, free) for box, wires, free in entries
                  if free > 0 and box.left >= left - 0.01 and box.right <= right + 0.01]
        if not inside:
            raise SystemExit(f"no routing cell of {layer} inside the spine")
        ratios = sorted(ratio(wires, free) for box, wires, free in inside)
        rows = defaultdict(lambda: [0.0, 0.0])
        for box, wires, free in inside:
            rows[box.bottom][0] += wires
            rows[box.bottom][1] += free
        fullest_row = max(ratio(wires, free) for wires, free in rows.values())
        at_target = sum(1 for value in ratios if value > TARGET)
        over = sum(1 for value in ratios if value > 100.0)
        whole = sum(1 for box, wires, free in entries if free > 0 and wires > free)
        lines.append((layer, len(ratios), ratios[-1], ratios[int(0.95 * (len(ratios) - 1))], fullest_row,
                      at_target, over, whole))
    return lines


def main():
    grid_path, macro_path, picture = sys.argv[1:4]
    width = int(os.environ.get("PICTURE_WIDTH", "1600"))
    cells, macros, die = load(grid_path, macro_path)
    spine_left, spine_right = spine_of(macros)
    summary = spine_summary(cells, spine_left, spine_right)

    print(f"spine x = {spine_left:.2f} to {spine_right:.2f} um, wires against free tracks per cell")
    print(f"{'layer':8} {'cells':>6} {'max %':>7} {'p95 %':>7} {'row %':>7} {'>85%':>6} {'>100%':>6} "
          f"{'die >100%':>10}")
    for layer, count, most, p95, fullest_row, at_target, over, whole in summary:
        print(f"{layer:8} {count:6d} {most:7.1f} {p95:7.1f} {fullest_row:7.1f} {at_target:6d} {over:6d} "
              f"{whole:10d}")
    print("row %: the fullest row of routing cells across the spine, its wires against its free tracks")

    die_left = min(x for x, y in die)
    die_right = max(x for x, y in die)
    die_bottom = min(y for x, y in die)
    die_top = max(y for x, y in die)
    die_width = die_right - die_left
    gap = 0.06 * die_width
    layers = sorted(cells)

    # The legend and the margins take 28 text heights, and the text height is set in pixels.
    panels = len(layers) * die_width + (len(layers) - 1) * gap
    scale = panels / (width - 28 * TEXT_PIXELS)
    text_height = TEXT_PIXELS * scale
    canvas = Canvas()
    bin_layers = [canvas.layer(colour) for upper, colour in BINS]
    blocked_layer = canvas.layer(BLOCKED)
    macro_layer = canvas.layer(0x08306b)
    spine_layer = canvas.layer(0x2171b5)
    text_layer = canvas.layer(0x000000)

    # PANELS
    for panel, layer in enumerate(layers):
        offset = panel * (die_width + gap)
        for box, wires, free in cells[layer]:
            value = ratio(wires, free)
            target = blocked_layer if value is None else bin_layers[colour_bin(value)]
            canvas.box(target, box.moved(offset, 0))
        for name, master, box in macros:
            moved = box.moved(offset, 0)
            canvas.ring(macro_layer, [(moved.left, moved.bottom), (moved.right, moved.bottom),
                                      (moved.right, moved.top), (moved.left, moved.top)], scale)
        for x in (spine_left, spine_right):
            canvas.box(spine_layer, db.DBox(offset + x - scale, die_bottom, offset + x + scale, die_top))
        canvas.ring(text_layer, [(x + offset, y) for x, y in die], 1.5 * scale)
        canvas.text(text_layer, layer.upper(), offset + die_left, die_top + text_height,
                    1.5 * text_height)

    # LEGEND
    left = die_left + panels + 2 * text_height
    top = die_top - text_height
    line = 1.8 * text_height
    entries = []
    lower = 0
    for index, (upper, colour) in enumerate(BINS):
        label = f"{lower}-{upper}%" if upper is not None else f"OVER {lower}%"
        entries.append((bin_layers[index], label))
        lower = upper
    entries.append((blocked_layer, "NO FREE TRACK"))
    canvas.text(text_layer, "WIRES / FREE TRACKS", left, top, text_height)
    for row, (layer, label) in enumerate(entries):
        bottom = top - (row + 1.5) * line
        canvas.box(layer, db.DBox(left, bottom, left + 1.6 * text_height, bottom + text_height))
        canvas.text(text_layer, label, left + 2.4 * text_height, bottom, text_height)
    bottom = top - (len(entries) + 2.5) * line
    canvas.box(spine_layer, db.DBox(left, bottom, left + 1.6 * text_height, bottom + text_height))
    canvas.text(text_layer, "SPINE", left + 2.4 * text_height, bottom, text_height)
    for row, (layer, count, most, p95, fullest_row, at_target, over, whole) in enumerate(summary):
        bottom = top - (len(entries) + 4.5 + 4 * row) * line
        canvas.text(text_layer, f"{layer.upper()} IN THE SPINE", left, bottom, text_height)
        canvas.text(text_layer, f"FULLEST ROW {fullest_row:.0f}%", left, bottom - line, text_height)
        canvas.text(text_layer, f"{at_target} OF {count} CELLS OVER {TARGET:.0f}%", left,
                    bottom - 2 * line, text_height)
    bottom -= 2 * line

    lowest = min(die_bottom, bottom - line)
    frame = db.DBox(die_left - 2 * text_height, lowest - 2 * text_height,
                    die_left + panels + 26 * text_height, die_top + 4 * text_height)
    canvas.save(picture, frame, width)


if __name__ == "__main__":
    main()
