#!/usr/bin/env python3
# Power goals from the project's power check

import argparse
import re
import sys
from pathlib import Path


def say(text):
    print(f"power goals: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("figures", type=Path, help="power.txt of a check-power run")
    parser.add_argument("--cells-max", type=float, required=True, help="standard cells at full load, mW")
    parser.add_argument("--total-max", type=float, required=True, help="standard cells and SRAMs, mW")
    arguments = parser.parse_args()

    # Read the figures; a missing one is a failure
    if not arguments.figures.is_file():
        say(f"FAIL missing {arguments.figures}, run make check-power first")
        sys.exit(1)
    text = arguments.figures.read_text()
    figures = {}
    for key in ("workload_mw", "macro_liberty_mw", "macro_stated_mw", "total_mw", "parasitics"):
        found = re.search(rf"^{key} (\S+)$", text, re.MULTILINE)
        if not found:
            say(f"FAIL no {key} in {arguments.figures}")
            sys.exit(1)
        figures[key] = found[1]
    if figures["parasitics"] != "extracted":
        say("FAIL the figures come from a layout without extracted parasitics")
        sys.exit(1)

    # Judge both goals
    cells = float(figures["workload_mw"])
    total = float(figures["total_mw"])
    misses = 0
    for label, value, limit in (("standard cells", cells, arguments.cells_max),
                                ("total with the SRAMs", total, arguments.total_max)):
        passed = value <= limit
        misses += not passed
        say(f"{'PASS' if passed else 'FAIL'} {label} {value:.3f} mW, at most {limit:.2f} mW")
    say(f"SRAMs {float(figures['macro_liberty_mw']):.3f} mW by Liberty and {float(figures['macro_stated_mw']):.3f} mW stated")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
