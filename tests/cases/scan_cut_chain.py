#!/usr/bin/env python3
# Netlist copy with one scan chain cut

import re
import sys
from pathlib import Path

CHAIN = 5

netlist_in, chains_report, netlist_out = (Path(argument) for argument in sys.argv[1:4])

# Find the flop at the cut in the stitch's chain table
members = []
current = None
for line in chains_report.read_text().splitlines():
    header = re.match(r"chain (\d+) ", line)
    if header:
        current = int(header[1])
    elif current == CHAIN:
        members.append(line.strip())
# Cut in the middle, since the stitch sets each chain's length
position = len(members) // 2
flop = members[position]

# Tie its scan input low, so the flops before it never reach scan_out
text = netlist_in.read_text()
start = text.find(f" \\{flop} ")
if start < 0:
    sys.exit(f"cut chain: {flop} not found in {netlist_in}")
end = text.find(";", start)
cell = text[start:end]
cut, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", cell)
if count != 1:
    sys.exit(f"cut chain: {flop} has {count} scan inputs")
netlist_out.parent.mkdir(parents=True, exist_ok=True)
netlist_out.write_text(text[:start] + cut + text[end:])
print(f"cut chain: chain {CHAIN} cut at flop {position} ({flop}), written to {netlist_out}")
