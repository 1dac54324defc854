#!/usr/bin/env python3
# RTL copy with the AHB slave's state reset removed

import json
import shutil
import sys
from pathlib import Path

BROKEN_FILE = "rtl/ahb_slave.sv"
REMOVED_LINE = "      state <= STATE_IDLE;\n"

target = Path(sys.argv[1])
target.mkdir(parents=True, exist_ok=True)

# Copy every design file, and drop one line of the slave's reset branch
for name in json.loads(Path("design.json").read_text())["files"]:
    source = Path(name)
    copy = target / source.relative_to("rtl")
    shutil.copyfile(source, copy)
    if name == BROKEN_FILE:
        text = source.read_text()
        if text.count(REMOVED_LINE) != 1:
            sys.exit(f"bad rtl: {REMOVED_LINE.strip()!r} is not in {name} exactly once")
        copy.write_text(text.replace(REMOVED_LINE, ""))
print(f"bad rtl: copy in {target} without the reset of the slave's state")
