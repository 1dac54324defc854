"""Hand-off GDS read back against the abstract."""

import re
import sys

import klayout.db as db

gds_path, lef_path, result_path = sys.argv[1:4]
results = []


def result(passed, text):
    line = f"{'PASS' if passed else 'FAIL'} gds {text}"
    print(f"readback: {line}")
    results.append(line)


def finish():
    with open(result_path, "w") as file:
        file.write("\n".join(results) + "\n")
    sys.exit(1 if any(line.startswith("FAIL") for line in results) else 0)


# Take the size and the pin names from the abstract
with open(lef_path) as file:
    lef = file.read()
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", lef, re.MULTILINE)
pins = set(re.findall(r"^\s*PIN\s+(\S+)", lef, re.MULTILINE))
if not size or not pins:
    result(False, f"no SIZE or no PIN in {lef_path}")
    finish()
width, height = float(size.group(1)), float(size.group(2))

# Read the stream
layout = db.Layout()
try:
    layout.read(gds_path)
except RuntimeError as error:
    result(False, f"unreadable: {str(error).splitlines()[0]}")
    finish()
tops = [cell.name for cell in layout.top_cells()]
result(tops == ["piedmont"], f"top cells: {', '.join(tops) or 'none'}")
if "piedmont" not in tops:
    finish()
top = layout.cell("piedmont")

# Outline against the abstract
box = top.dbbox()
grid = layout.dbu
matches = (abs(box.left) < grid and abs(box.bottom) < grid
           and abs(box.right - width) < grid and abs(box.top - height) < grid)
result(matches, f"outline {box.width():.3f} x {box.height():.3f} um, abstract {width:.3f} x {height:.3f} um")

# Every pin of the abstract has a label in the top cell, and no label names another net
labels = set()
for index in layout.layer_indexes():
    for shape in top.shapes(index).each(db.Shapes.STexts):
        labels.add(shape.text.string)
missing = sorted(pins - labels)
extra = sorted(labels - pins)
text = f"{len(labels)} pin labels for {len(pins)} pins of the abstract"
if missing:
    text += f", missing: {', '.join(missing[:5])}"
if extra:
    text += f", not in the abstract: {', '.join(extra[:5])}"
result(not missing and not extra, text)

# The SRAMs are black boxes, to be merged with their own GDS at the top; nothing else may be empty
empty = sorted({layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()})
unexpected = [name for name in empty if not name.startswith(("fakeram", "fakeregfile"))]
result(not unexpected and bool(empty),
       f"black boxes: {', '.join(empty) or 'none'}" + (f", unexpected: {', '.join(unexpected)}" if unexpected else ""))
finish()
