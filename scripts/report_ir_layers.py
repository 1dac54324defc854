#!/usr/bin/env python3
# Supply drop by layer

import argparse
import collections
import heapq
import itertools
import re
import sys

import numpy as np
import pandas as pd

# Strap and rail widths of the grid (um); M4 is the SRAMs' supply pin width
WIDTH = {"M1": 0.018, "M2": 0.018, "M3": 0.036, "M4": 0.096, "M5": 0.12, "M6": 0.288,
         "M7": 0.544, "M8": 1.6, "M9": 1.6}

# Cuts of the grid's via arrays. The rail vias are split by the solver at every node, and
# six cuts a node is an estimate, which the comparison with the voltage file shows.
CUTS = {("M1", "M2"): 6, ("M2", "M3"): 3, ("M3", "M4"): 2, ("M4", "M5"): 2, ("M5", "M6"): 2,
        ("M6", "M7"): 28, ("M7", "M8"): 70, ("M8", "M9"): 196}

parser = argparse.ArgumentParser()
parser.add_argument("ir_dir", help="the ir folder of a sign-off run")
parser.add_argument("--supply", type=float, default=0.63)
parser.add_argument("--places", default="", help="name=x,y;... points of interest (um)")
args = parser.parse_args()


def fail(message):
    print(f"ir layers: FAIL {message}")
    sys.exit(1)


def ohms_of(net):
    # The layer resistances that the analysis used, from its own script
    try:
        text = open(f"{args.ir_dir}/{net}.tcl").read()
    except OSError as error:
        fail(f"{net}: {error}")
    found = re.search(r'set ::so::ohms \[list ([^\]]*)\]', text)
    if not found:
        fail(f"{net}: no layer resistances in {net}.tcl")
    words = found.group(1).replace('"', "").split()
    return dict(zip(words[0::2], map(float, words[1::2])))


def sources_of(net):
    # The feed boxes of the analysis (layer, box in database units), from its own script
    text = open(f"{args.ir_dir}/{net}.tcl").read()
    found = re.search(r"set ::so::sources \[list (.*)\]\s*$", text, re.M)
    boxes = re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]',
                       found.group(1) if found else "")
    if not boxes:
        fail(f"{net}: no feed points in {net}.tcl")
    return [(layer, *(int(value) / 1000.0 for value in box)) for layer, *box in boxes]


def layer_key(a, b):
    if a == b:
        return a
    low, high = sorted((a, b), key=lambda name: int(name[1:]))
    return f"V{low[1:]}"


for net in ("VDD", "VSS"):
    ohms = ohms_of(net)
    print(f"{net}: reading {args.ir_dir}/{net}.current.csv")
    try:
        current = pd.read_csv(f"{args.ir_dir}/{net}.current.csv")
        voltage = pd.read_csv(f"{args.ir_dir}/{net}.voltage.csv")
    except (OSError, pd.errors.ParserError) as error:
        fail(f"{net}: {error}")
    if current.shape[1] != 7 or voltage.shape[1] != 6 or current.empty or voltage.empty:
        fail(f"{net}: unexpected columns or no rows")
    current.columns = ["l0", "x0", "y0", "l1", "x1", "y1", "i"]
    voltage.columns = ["inst", "term", "layer", "x", "y", "v"]

    # Each resistor of the grid, with its drop at the solved current
    edges = collections.defaultdict(list)
    for row in current.itertuples(index=False):
        if row.l0 not in WIDTH or row.l1 not in WIDTH:
            fail(f"{net}: resistor on an unknown layer {row.l0} {row.l1}")
        a = (row.l0, round(row.x0, 4), round(row.y0, 4))
        b = (row.l1, round(row.x1, 4), round(row.y1, 4))
        if row.l0 == row.l1:
            length = abs(row.x1 - row.x0) + abs(row.y1 - row.y0)
            resistance = ohms[row.l0] * length / WIDTH[row.l0]
        else:
            pair = tuple(sorted((row.l0, row.l1), key=lambda name: int(name[1:])))
            resistance = ohms[layer_key(*pair)] / CUTS[pair]
        drop = abs(row.i) * resistance
        edges[a].append((b, drop))
        edges[b].append((a, drop))

    # Drop of every node: the least summed drop from the feed points, which follows the current
    feeds = sources_of(net)

    def fed(node):
        return any(node[0] == layer and x0 <= node[1] <= x1 and y0 <= node[2] <= y1
                   for layer, x0, y0, x1, y1 in feeds)

    order = itertools.count()
    heap = [(0.0, next(order), node, None) for node in edges if node[0] == "M9" and fed(node)]
    if not heap:
        fail(f"{net}: no node of the grid lies on a feed point")
    print(f"{net}: {len(feeds)} feed boxes, {len(heap)} nodes fed")
    heapq.heapify(heap)
    drop_at, previous = {}, {}
    while heap:
        drop, _, node, before = heapq.heappop(heap)
        if node in drop_at:
            continue
        drop_at[node], previous[node] = drop, before
        for other, step in edges[node]:
            if other not in drop_at:
                heapq.heappush(heap, (drop + step, next(order), other, node))

    def shares(node):
        parts = collections.Counter()
        while previous[node] is not None:
            before = previous[node]
            parts[layer_key(node[0], before[0])] += drop_at[node] - drop_at[before]
            node = before
        return parts

    # Compare with the solver's voltages at the cells' pins
    measured = (args.supply - voltage.v) if net == "VDD" else voltage.v
    errors = []
    for row, value in zip(voltage.itertuples(index=False), measured):
        node = ("M1", round(row.x, 4), round(row.y, 4))
        if node in drop_at:
            errors.append(1000 * (drop_at[node] - value))
    # A pin is compared where it sits on a node of the rails, which holds for about a sixth
    if len(errors) < len(voltage) // 20:
        fail(f"{net}: only {len(errors)} of {len(voltage)} pins on a node of the grid")
    errors = np.array(errors)
    print(f"{net}: {len(errors)} of {len(voltage)} pins on a rail node, drop within {np.abs(errors).max():.2f} mV of the voltage file "
          f"(mean {errors.mean():+.2f} mV)")

    # Worst pin and the places asked for, layer by layer
    worst = voltage.iloc[int(np.argmax(measured.values))]
    places = [("worst", worst.x, worst.y)]
    for item in filter(None, args.places.split(";")):
        name, point = item.split("=")
        x, y = map(float, point.split(","))
        places.append((name, x, y))
    layers = [f"M{n}" for n in range(1, 10)] + [f"V{n}" for n in range(1, 9)]
    for name, x, y in places:
        nodes = [node for node in drop_at if node[0] in ("M1", "M4")]
        node = min(nodes, key=lambda n: (n[1] - x) ** 2 + (n[2] - y) ** 2)
        parts = shares(node)
        listed = " ".join(f"{layer} {1000 * parts[layer]:.2f}" for layer in layers if parts[layer] >= 5e-5)
        print(f"{net} {name} at {node[1]:.2f},{node[2]:.2f} ({node[0]}): {1000 * drop_at[node]:.2f} mV: {listed}")

    # Median and 90th percentile of each layer's part over the cells' pins
    sample = voltage.sample(min(12000, len(voltage)), random_state=1)
    table = collections.defaultdict(list)
    for row in sample.itertuples(index=False):
        node = ("M1", round(row.x, 4), round(row.y, 4))
        if node in drop_at:
            parts = shares(node)
            for layer in layers:
                table[layer].append(1000 * parts[layer])
    for layer in layers:
        values = np.array(table[layer])
        if values.max() >= 0.05:
            print(f"{net} pins {layer}: median {np.median(values):.2f} mV, 90th percentile {np.percentile(values, 90):.2f} mV")
print("ir layers: PASS")
