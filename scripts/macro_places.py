#!/usr/bin/env python3
# SRAM places of a layout, as a table for the floorplan

import re
import sys

path, label = sys.argv[1], sys.argv[2]
units = None
places = []
with open(path) as layout:
    inside = False
    for line in layout:
        found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if found:
            units = int(found.group(1))
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            found = re.match(r"\s*- (\S+) (fake\S+) \+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if found:
                places.append((found.group(1).replace("\\", ""), int(found.group(3)), int(found.group(4)),
                               found.group(5)))
if not units or not places:
    sys.exit(f"{path}: no units or no SRAMs")
print("# SRAM places")
print(f"# written by scripts/macro_places.py from the layout of {label}: instance, x and y in um, DEF orientation")
for name, x, y, orient in sorted(places):
    print(f"{name} {x / units:.3f} {y / units:.3f} {orient}")
