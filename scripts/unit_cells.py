#!/usr/bin/env python3
# Cell counts by unit of a flat netlist

import re
import sys
from collections import Counter

UNIT = re.compile(r"^(g_lane\[\d+\]\.u_\w+|u_\w+)\.")
INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\S*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def unit_of(name):
    match = UNIT.match(name.lstrip("\\"))
    return match.group(1) if match else "top"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: unit_cells.py NETLIST")
    cells = Counter()
    registers = Counter()
    macros = Counter()
    with open(sys.argv[1]) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            master, name = match.groups()
            unit = unit_of(name)
            if master.startswith("fake"):
                macros[unit] += 1
                continue
            cells[unit] += 1
            if master.startswith(("DFF", "SDF", "DHL", "DLL")):
                registers[unit] += 1
    if not cells:
        sys.exit(f"unit_cells.py: no cells found in {sys.argv[1]}")

    print(f"{'unit':<20} {'cells':>8} {'registers':>10} {'macros':>7}")
    for unit in sorted(cells):
        print(f"{unit:<20} {cells[unit]:>8} {registers[unit]:>10} {macros[unit]:>7}")
    print(f"{'total':<20} {sum(cells.values()):>8} {sum(registers.values()):>10} {sum(macros.values()):>7}")


if __name__ == "__main__":
    main()
