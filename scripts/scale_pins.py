#!/usr/bin/env python3
# Pin table of a larger outline, from release 1.3's table, which releases 1.3 to 5.0 keep
#
# Every signal pin stays on its side, on its layer and in its order along the side. Its
# centre along the side moves with the outline's scale and is then put on the nearest
# track of its layer; its depth into the die stays. With a scale above one, two pins on
# neighbouring tracks stay at least one track apart, so the order cannot change.
# The supply pins follow the grid's rule (flow/pdn.tcl): M9 straps 1.6 um wide, VSS at
# 4.6 um and VDD at 15.4 um from the core's west edge, then every 21.6 um, for as long as a
# strap lies inside the core; M8 straps the same from the core's south edge at 4.0 and
# 14.8 um. Each runs over the core and 9 nm past it, to the rails' outer edge.
#
# usage: scale_pins.py REFERENCE DIE_WIDTH DIE_HEIGHT MARGIN LABEL > TABLE

import re
import sys
from fractions import Fraction

TABLE_TITLE = "# Abstract pins and size"
TRACKS = {"M4": (Fraction("0.012"), Fraction("0.048")), "M5": (Fraction("0.012"), Fraction("0.048"))}
RAIL_HALF = Fraction("0.009")
STRAP = Fraction("1.6")
PITCH = Fraction("21.6")
FIRST = {"M9": {"VSS": Fraction("4.6"), "VDD": Fraction("15.4")},
         "M8": {"VSS": Fraction("4.0"), "VDD": Fraction("14.8")}}


def number(value):
    # The abstract writes a coordinate with at most three decimals and no trailing zeros
    text = f"{float(value):.3f}".rstrip("0").rstrip(".")
    return text


def fail(message):
    sys.exit(f"scale_pins: {message}")


def main():
    if len(sys.argv) != 6:
        fail("usage: scale_pins.py REFERENCE DIE_WIDTH DIE_HEIGHT MARGIN LABEL")
    reference = sys.argv[1]
    width, height, margin = (Fraction(value) for value in sys.argv[2:5])
    label = sys.argv[5]
    lines = open(reference).read().splitlines()
    if not lines or lines[0] != TABLE_TITLE:
        fail(f"{reference} is not a pin table")
    size = None
    pins = []
    for line in lines[1:]:
        if line.startswith("#") or not line.strip():
            continue
        if line.startswith("SIZE "):
            found = re.fullmatch(r"SIZE (\S+) BY (\S+)", line)
            if not found:
                fail(f"unreadable size '{line}'")
            size = (Fraction(found.group(1)), Fraction(found.group(2)))
            continue
        found = re.fullmatch(r"PIN (\S+) (DIRECTION \S+ ; USE (\S+) ;) PORT LAYER (\S+) ; "
                             r"RECT (\S+) (\S+) (\S+) (\S+) ; END", line)
        if found:
            pins.append((found.group(1), found.group(2), found.group(4),
                         [Fraction(found.group(k)) for k in range(5, 9)]))
        elif not re.match(r"PIN (VDD|VSS) ", line):
            fail(f"unreadable row '{line[:60]}'")
    if size is None or not pins:
        fail(f"{reference}: no size or no pins")
    old_width, old_height = size
    scale_x = width / old_width
    scale_y = height / old_height
    if scale_x < 1 or scale_y < 1:
        fail("the rule holds only for a larger outline")

    rows = []
    for name, head, layer, (left, bottom, right, top) in pins:
        if layer not in TRACKS:
            fail(f"{name}: no track rule for {layer}")
        offset, pitch = TRACKS[layer]
        if left == 0 or right == old_width:
            # West or east side: the centre moves along y
            centre = (bottom + top) / 2 * scale_y
            track = round((centre - offset) / pitch)
            centre = offset + track * pitch
            half = (top - bottom) / 2
            bottom, top = centre - half, centre + half
            if right == old_width:
                depth = right - left
                left, right = width - depth, width
        elif bottom == 0 or top == old_height:
            centre = (left + right) / 2 * scale_x
            track = round((centre - offset) / pitch)
            centre = offset + track * pitch
            half = (right - left) / 2
            left, right = centre - half, centre + half
            if top == old_height:
                depth = top - bottom
                bottom, top = height - depth, height
        else:
            fail(f"{name} is on no side")
        rows.append(f"PIN {name} {head} PORT LAYER {layer} ; RECT {number(left)} {number(bottom)} "
                    f"{number(right)} {number(top)} ; END")

    # Supply pins by the grid's rule, highest coordinate first, as the abstract lists them
    core = (margin, margin, width - margin, height - margin)
    supply = []
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        parts = []
        for layer, low, high in (("M9", core[0], core[2]), ("M8", core[1], core[3])):
            straps = []
            centre = low + FIRST[layer][net]
            while centre + STRAP / 2 <= high:
                straps.append(centre)
                centre += PITCH
            rects = []
            for centre in reversed(straps):
                if layer == "M9":
                    box = (centre - STRAP / 2, core[1] - RAIL_HALF, centre + STRAP / 2, core[3] + RAIL_HALF)
                else:
                    box = (core[0], centre - STRAP / 2, core[2], centre + STRAP / 2)
                rects.append("RECT " + " ".join(number(value) for value in box))
            parts.append(f"LAYER {layer} ; " + " ; ".join(rects))
        supply.append(f"PIN {net} DIRECTION INOUT ; USE {use} ; PORT " + " ; ".join(parts) + " ; END")

    print(TABLE_TITLE)
    print(f"# written by scripts/scale_pins.py {' '.join(sys.argv[1:5])} for {label}: signal pins "
          f"scaled by {scale_x} along their side onto their tracks, supply pins by the grid's rule")
    print(f"SIZE {number(width)} BY {number(height)}")
    for row in sorted(supply + rows, key=lambda row: row.split()[1]):
        print(row)


main()
