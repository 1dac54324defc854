#!/usr/bin/env python3
# Static IR drop maps

import argparse
import os
import re
import sys

import numpy as np
import pandas as pd

SUPPLY = 0.63
CORE = (2.16, 2.16, 181.008, 112.32)
SQUARE = 2.16
SCALE_MV = 16.0
STEPS = 64
COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
MACROS = {"fakeram7_128x64": (16.72, 21.6), "fakeregfile_128x64": (8.36, 33.6)}

# Colour scale anchors, blue below the limit and warm above it
ANCHORS = [(0.0, (30, 40, 120)), (0.2, (40, 100, 200)), (0.38, (50, 180, 190)),
           (0.48, (140, 210, 90)), (0.56, (245, 225, 60)), (0.76, (240, 130, 30)),
           (1.0, (160, 15, 25))]

parser = argparse.ArgumentParser()
parser.add_argument("ir_dir", help="the ir folder of a sign-off run")
parser.add_argument("out_dir")
parser.add_argument("--def", dest="def_path", help="final DEF, for the SRAMs and straps")
parser.add_argument("--limit-mv", type=float, default=7.875)
parser.add_argument("--title", default="piedmont static IR drop")
args = parser.parse_args()


def fail(message):
    print(f"ir map: FAIL {message}")
    sys.exit(1)


try:
    import klayout.db as db
    import klayout.lay as lay
except ImportError as error:
    fail(f"no KLayout module ({error})")


def read_rail(rail):
    path = os.path.join(args.ir_dir, f"{rail}.voltage.csv")
    if not os.path.isfile(path):
        fail(f"{rail}: no file {path}")
    try:
        table = pd.read_csv(path)
    except (OSError, UnicodeDecodeError, pd.errors.ParserError, pd.errors.EmptyDataError) as error:
        fail(f"{rail}: cannot read {path} ({error})")
    if list(table.columns) != COLUMNS:
        fail(f"{rail}: unexpected columns {list(table.columns)} in {path}")
    if table.empty:
        fail(f"{rail}: no rows in {path}")
    if not (table["Terminal"] == rail).any():
        fail(f"{rail}: no {rail} terminal in {path}")
    numbers = table[COLUMNS[3:]].apply(pd.to_numeric, errors="coerce")
    broken = numbers.isna().any(axis=1)
    if broken.any():
        fail(f"{rail}: line {broken.idxmax() + 2} of {path} is cut short or not a number")
    drop = SUPPLY - numbers["Voltage"] if rail == "VDD" else numbers["Voltage"]
    return numbers["X location"].to_numpy(), numbers["Y location"].to_numpy(), 1000 * drop.to_numpy()


def read_def(path):
    macros, straps = [], {}
    section, statement, net = None, "", None
    point = re.compile(r"\(\s*(\S+)\s+(\S+)[^)]*\)")
    try:
        file = open(path)
    except OSError as error:
        fail(f"cannot read DEF {path} ({error})")
    with file:
        for line in file:
            if line.startswith(("COMPONENTS", "SPECIALNETS")):
                section = line.split()[0]
                continue
            # Stop after SPECIALNETS because the signal nets fill most of the file
            if line.startswith("END SPECIALNETS"):
                break
            if line.startswith("END COMPONENTS"):
                section = None
            if section == "COMPONENTS":
                statement += line
                if ";" not in line:
                    continue
                words = statement.split()
                if len(words) > 2 and words[2] in MACROS:
                    place = re.search(r"\+\s*(?:FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
                    if not place:
                        fail(f"SRAM {words[1]} has no placement in {path}")
                    width, height = MACROS[words[2]]
                    if place.group(3) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x, y = int(place.group(1)) / 1000, int(place.group(2)) / 1000
                    macros.append((x, y, x + width, y + height))
                statement = ""
            elif section == "SPECIALNETS":
                named = re.match(r"\s*-\s+(\S+)", line)
                if named:
                    net = named.group(1)
                    straps[net] = []
                wire = re.search(r"(?:ROUTED|NEW)\s+(M[789])\s+\d+(.*)", line)
                if wire and net:
                    points = point.findall(wire.group(2))
                    if len(points) == 2:
                        (x0, y0), (x1, y1) = points
                        x1, y1 = x0 if x1 == "*" else x1, y0 if y1 == "*" else y1
                        coordinates = [int(value) / 1000 for value in (x0, y0, x1, y1)]
                        straps[net].append((wire.group(1), *coordinates))
    if not macros:
        fail(f"no SRAM macros in {path}")
    return macros, straps


def colour(value):
    fraction = min(max(value / SCALE_MV, 0.0), 1.0)
    for (low, low_colour), (high, high_colour) in zip(ANCHORS, ANCHORS[1:]):
        if fraction <= high:
            weight = (fraction - low) / (high - low)
            red, green, blue = (round(a + weight * (b - a)) for a, b in zip(low_colour, high_colour))
            return (red << 16) | (green << 8) | blue
    return 0


def ring(centre, outer, inner):
    shape = db.DPolygon.ellipse(db.DBox(centre, centre).enlarged(outer, outer), 48)
    shape.insert_hole(list(db.DPolygon.ellipse(db.DBox(centre, centre).enlarged(inner, inner), 48).each_point_hull()))
    return shape


def draw(rail, x, y, drop, worst, macros, straps, path):
    view = lay.LayoutView()
    layout = view.cellview(view.create_layout(False)).layout()
    layout.dbu = 0.001
    top = layout.create_cell("IR_MAP")

    # Add layers in drawing order
    def add_layer(number, colour_value, fill=True, width=1, style=-1):
        index = layout.layer(number, 0)
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@1"
        node.fill_color = colour_value
        node.frame_color = colour_value
        node.dither_pattern = 0 if fill else 1
        node.width = width
        if style >= 0:
            node.line_style = style
        view.insert_layer(view.end_layers(), node)
        return top.shapes(index)

    empty = add_layer(1, 0xd8d8d8)
    steps = [add_layer(100 + step, colour((step + 0.5) * SCALE_MV / STEPS)) for step in range(STEPS)]
    fine_straps = add_layer(2, 0x383838, fill=False, style=2)
    main_straps = add_layer(3, 0x383838, fill=False)
    outlines = add_layer(4, 0x000000, fill=False, width=2)
    marks = add_layer(5, 0x000000)
    halo = add_layer(6, 0xffffff)
    labels = add_layer(7, 0x000000)

    # Bin the nodes into squares
    columns = int(np.ceil((CORE[2] - CORE[0]) / SQUARE))
    rows = int(np.ceil((CORE[3] - CORE[1]) / SQUARE))
    column = np.clip(((x - CORE[0]) // SQUARE).astype(int), 0, columns - 1)
    row = np.clip(((y - CORE[1]) // SQUARE).astype(int), 0, rows - 1)
    worst_square = np.full((rows, columns), -np.inf)
    np.maximum.at(worst_square, (row, column), drop)

    # Fill the map
    empty.insert(db.DBox(*CORE))
    for (j, i), value in np.ndenumerate(worst_square):
        if value == -np.inf:
            continue
        step = int(np.clip(value / SCALE_MV * STEPS, 0, STEPS - 1))
        left, bottom = CORE[0] + i * SQUARE, CORE[1] + j * SQUARE
        steps[step].insert(db.DBox(left, bottom, min(left + SQUARE, CORE[2]), min(bottom + SQUARE, CORE[3])))

    # Draw the straps and SRAMs
    for layer, x0, y0, x1, y1 in straps.get(rail, []):
        (fine_straps if layer == "M7" else main_straps).insert(db.DEdge(x0, y0, x1, y1))
    for box in macros:
        outlines.insert(db.DBox(*box))
    outlines.insert(db.DBox(*CORE))

    # Mark the worst node
    centre = db.DPoint(x[worst], y[worst])
    halo.insert(ring(centre, 3.6, 3.0))
    marks.insert(ring(centre, 3.0, 2.2))

    def label(text, left, level, valign=db.VAlign.VAlignCenter):
        shape = db.DText(text, db.DTrans(left, level))
        shape.valign = valign
        labels.insert(shape)

    # Draw the legend bar
    bar_left, bar_right = 180.5, 185.0
    height = (CORE[3] - CORE[1]) / STEPS
    for step in range(STEPS):
        bottom = CORE[1] + step * height
        steps[step].insert(db.DBox(bar_left, bottom, bar_right, bottom + height))
    outlines.insert(db.DBox(bar_left, CORE[1], bar_right, CORE[3]))

    # Label the scale, leaving room for the limit
    per_mv = (CORE[3] - CORE[1]) / SCALE_MV
    for tick in range(0, int(SCALE_MV) + 1, 2):
        if abs(tick - args.limit_mv) < 0.8:
            continue
        level = CORE[1] + tick * per_mv
        marks.insert(db.DBox(bar_right, level - 0.15, bar_right + 1.2, level + 0.15))
        label(f"{tick}", bar_right + 2.0, level)
    label("mV", bar_left, CORE[3] + 1.8, valign=db.VAlign.VAlignBottom)
    if args.limit_mv <= SCALE_MV:
        level = CORE[1] + args.limit_mv * per_mv
        marks.insert(db.DBox(bar_left - 1.5, level - 0.35, bar_right + 1.5, level + 0.35))
        label(f"{args.limit_mv:g} limit", bar_right + 2.0, level)

    # Write the title and caption
    percent = 100 * drop[worst] / (1000 * SUPPLY)
    limit_percent = 100 * args.limit_mv / (1000 * SUPPLY)
    label(f"{rail}   {args.title}", CORE[0], 122.5, valign=db.VAlign.VAlignBottom)
    label(f"Worst drop {drop[worst]:.2f} mV ({percent:.2f}% of {SUPPLY} V) at ({x[worst]:.2f}, {y[worst]:.2f}) um,"
          f" block limit {args.limit_mv:g} mV ({limit_percent:.2f}%)", CORE[0], 117.0, valign=db.VAlign.VAlignBottom)
    caption = f"Worst drop in each {SQUARE} um square (grey if empty)"
    if straps.get(rail):
        caption += f", {rail} straps M8 and M9 solid, M7 dashed"
    label(caption, CORE[0], -1.0, valign=db.VAlign.VAlignTop)

    # Save the picture
    view.select_cell(top.cell_index(), 0)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    view.set_config("default-font-size", "1")
    view.set_config("drawing-workers", "1")
    view.max_hier()
    target = db.DBox(0.0, -6.0, 214.0, 128.0)
    width = 900
    try:
        view.save_image_with_options(path, width, round(width * target.height() / target.width()), 0, 2, 0, target, False)
    except RuntimeError as error:
        fail(f"cannot write {path} ({error})")


# Check both rails before drawing
rails = {}
for rail in ("VDD", "VSS"):
    rails[rail] = read_rail(rail)
    print(f"ir map: read {len(rails[rail][0])} {rail} nodes")

macros, straps = [], {}
if args.def_path:
    macros, straps = read_def(args.def_path)
    print(f"ir map: read {len(macros)} SRAMs and {sum(map(len, straps.values()))} M7 to M9 straps from {args.def_path}")

os.makedirs(args.out_dir, exist_ok=True)
for rail, (x, y, drop) in rails.items():
    worst = int(np.argmax(drop))
    print(f"ir map: {rail} worst {drop[worst]:.2f} mV at {x[worst]:.2f}, {y[worst]:.2f}")
    path = os.path.join(args.out_dir, f"ir_{rail}.png")
    draw(rail, x, y, drop, worst, macros, straps, path)
    if not os.path.isfile(path):
        fail(f"{path} was not written")
    print(f"ir map: wrote {path}")
