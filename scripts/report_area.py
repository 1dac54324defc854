#!/usr/bin/env python3
# Standard-cell area by stage, unit, class and drive

import argparse
import csv
import re
import sys
from collections import defaultdict

STAGES = ["floorplan", "scan_swap", "global_place", "detail_place", "cts", "shift_clock", "route", "eco", "final"]
STAGE_TITLES = {
    "floorplan": "synthesis",
    "scan_swap": "scan flops",
    "global_place": "global place",
    "detail_place": "placed",
    "cts": "clock tree",
    "shift_clock": "shift clock",
    "route": "routed",
    "eco": "ECO",
    "final": "final",
}
UNITS = ["front", "level", "ahb", "tx_cap", "obs_cap", "lane0", "lane1", "lane2", "lane3", "other"]
CLASSES = ["flop", "clock_gate", "arithmetic", "logic", "placement_buffer", "repair", "hold_buffer", "clock_tree"]
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
ARITHMETIC = re.compile(r"^(FA|HA|MAJ|XOR|XNOR)")
CLOCK_NAME = re.compile(r"^(clkbuf|clk|hclk|scan_clk)")
DRIVE = re.compile(r"x(\d+p?\d*)(?:[a-z]*)_ASAP7_75t_(?:R|L|SL)$")
KIND = re.compile(r"_ASAP7_75t_(?:R|L|SL)$")


def read_stage(folder, stage):
    cells = {}
    try:
        with open(f"{folder}/{stage}.tsv") as table:
            for row in csv.DictReader(table, delimiter="\t"):
                cells[row["instance"]] = row
    except FileNotFoundError:
        sys.exit(f"area: FAIL {folder}/{stage}.tsv is missing")
    if not cells:
        sys.exit(f"area: FAIL {folder}/{stage}.tsv holds no cell")
    return cells


def is_standard(master):
    return not master.startswith(("fake", "TAPCELL", "FILLER", "DECAP"))


def class_of(name, master, origin):
    if master.startswith("ICG"):
        return "clock_gate"
    if FLOP.match(master):
        return "flop"
    if origin == "floorplan":
        return "arithmetic" if ARITHMETIC.match(master) else "logic"
    if name.startswith("hold"):
        return "hold_buffer"
    if origin in ("global_place", "detail_place"):
        return "placement_buffer"
    if CLOCK_NAME.match(name):
        return "clock_tree"
    return "repair"


def drive_of(master):
    match = DRIVE.search(master)
    return match.group(1) if match else "other"


def table(title, columns, rows, out):
    out.append(title)
    out.append("")
    widths = [max(len(str(row[index])) for row in [columns] + rows) for index in range(len(columns))]
    line = "  ".join("-" * width for width in widths)
    out.append(line)
    out.append("  ".join(str(value).rjust(width) if index else str(value).ljust(width)
                         for index, (value, width) in enumerate(zip(columns, widths))))
    out.append(line)
    for row in rows:
        out.append("  ".join(str(value).rjust(width) if index else str(value).ljust(width)
                             for index, (value, width) in enumerate(zip(row, widths))))
    out.append(line)
    out.append("")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--slack", help="cells.tsv of the power class report, for upsized cells by slack")
    parser.add_argument("--stages", default=" ".join(STAGES), help="stages to read, in flow order")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    order = args.stages.split()
    unknown = [stage for stage in order if stage not in STAGES]
    if unknown or order[:2] != ["floorplan", "scan_swap"]:
        sys.exit(f"area: FAIL stages must start with floorplan and scan_swap and be known: {args.stages}")
    stages = {stage: read_stage(args.folder, stage) for stage in order}
    print(f"area: read {len(stages)} stages from {args.folder}")

    # Stage at which each cell first appears
    origin = {}
    for stage in order:
        for name in stages[stage]:
            origin.setdefault(name, stage)
    synthesized = stages["floorplan"]

    out = []
    by_class = {}
    by_unit = {}
    totals = {}
    for stage in order:
        classes = defaultdict(float)
        units = defaultdict(float)
        total = 0.0
        for name, row in stages[stage].items():
            master = row["master"]
            if not is_standard(master):
                continue
            area = float(row["twin_area_um2"] if stage == "floorplan" else row["area_um2"])
            classes[class_of(name, master, origin[name])] += area
            units[row["unit"]] += area
            total += area
        by_class[stage] = classes
        by_unit[stage] = units
        totals[stage] = total

    shown = [stage for stage in ("floorplan", "detail_place", "cts", "shift_clock", "route", "final") if stage in stages]
    rows = [[name] + [f"{by_class[stage][name]:.1f}" for stage in shown] for name in CLASSES]
    rows.append(["total"] + [f"{totals[stage]:.1f}" for stage in shown])
    table("Area by class (um2), flops at their scan twin's area at synthesis",
          ["class"] + [STAGE_TITLES[stage] for stage in shown], rows, out)

    rows = [[unit] + [f"{by_unit[stage][unit]:.1f}" for stage in shown] for unit in UNITS]
    rows.append(["total"] + [f"{totals[stage]:.1f}" for stage in shown])
    table("Area by unit (um2)", ["unit"] + [STAGE_TITLES[stage] for stage in shown], rows, out)

    # Unit by class at the last stage
    last = order[-1]
    final = stages[last]
    grid = defaultdict(float)
    for name, row in final.items():
        if is_standard(row["master"]):
            grid[(row["unit"], class_of(name, row["master"], origin[name]))] += float(row["area_um2"])
    rows = [[unit] + [f"{grid[(unit, name)]:.1f}" for name in CLASSES] +
            [f"{sum(grid[(unit, name)] for name in CLASSES):.1f}"] for unit in UNITS]
    table(f"Area by unit and class at {STAGE_TITLES[last]} (um2)", ["unit"] + CLASSES + ["total"], rows, out)

    # Resizing of synthesized cells, stage by stage
    rows = []
    previous = "scan_swap"
    for stage in order[2:]:
        grown = shrunk = 0.0
        count_grown = count_shrunk = 0
        for name, row in stages[stage].items():
            before = stages[previous].get(name)
            if before is None or before["master"] == row["master"] or not is_standard(row["master"]):
                continue
            delta = float(row["area_um2"]) - float(before["area_um2"])
            if delta > 0:
                grown += delta
                count_grown += 1
            elif delta < 0:
                shrunk += delta
                count_shrunk += 1
        rows.append([STAGE_TITLES[stage], count_grown, f"{grown:.1f}", count_shrunk, f"{shrunk:.1f}"])
        previous = stage
    table("Cells resized at each stage (um2)", ["stage", "grown", "area", "shrunk", "area"], rows, out)

    # Drive strength of the cells that are not flops, at synthesis and final
    drives = defaultdict(lambda: [0, 0.0, 0, 0.0])
    for index, stage in enumerate(("floorplan", last)):
        for name, row in stages[stage].items():
            master = row["master"]
            if not is_standard(master) or FLOP.match(master):
                continue
            entry = drives[drive_of(master)]
            entry[2 * index] += 1
            entry[2 * index + 1] += float(row["area_um2"])
    order = sorted(drives, key=lambda drive: (drive == "other", float(drive.replace("p", ".")) if drive != "other" else 0))
    rows = [[drive, entry[0], f"{entry[1]:.1f}", entry[2], f"{entry[3]:.1f}"] for drive, entry in
            ((drive, drives[drive]) for drive in order)]
    table("Cells other than flops by drive strength", ["drive", "synthesis", "um2", STAGE_TITLES[last], "um2"], rows, out)

    # Gates that carry one signal on two or more inputs
    for stage in ("floorplan", last):
        kinds = defaultdict(lambda: [0, 0.0])
        for name, row in stages[stage].items():
            if int(row["joined_inputs"]) > 0 and is_standard(row["master"]):
                kind = KIND.sub("", row["master"])
                kinds[kind][0] += 1
                kinds[kind][1] += float(row["area_um2"])
        count = sum(entry[0] for entry in kinds.values())
        area = sum(entry[1] for entry in kinds.values())
        top = sorted(kinds.items(), key=lambda item: -item[1][1])[:8]
        rows = [[kind, entry[0], f"{entry[1]:.1f}"] for kind, entry in top]
        rows.append(["total", count, f"{area:.1f}"])
        table(f"Gates with joined inputs at {STAGE_TITLES[stage]}, largest kinds", ["cell", "count", "um2"], rows, out)

    # Cells that the repairs grew since synthesis, by final slack
    if args.slack and last == "final":
        slack = {}
        with open(args.slack) as table_file:
            for row in csv.DictReader(table_file, delimiter="\t"):
                slack[row["instance"]] = row["slack_ps"]
        if not slack:
            sys.exit(f"area: FAIL {args.slack} holds no cell")
        bins = [("below 25 ps", 25.0), ("25 to 50 ps", 50.0), ("50 to 100 ps", 100.0), ("100 ps and more", float("inf"))]
        counts = defaultdict(lambda: [0, 0.0])
        missing = 0
        for name, row in final.items():
            before = synthesized.get(name)
            if before is None or not is_standard(row["master"]) or FLOP.match(row["master"]):
                continue
            delta = float(row["area_um2"]) - float(before["area_um2"])
            if delta <= 0:
                continue
            value = slack.get(name)
            if value is None or value == "inf":
                missing += 1
                continue
            for label, bound in bins:
                if float(value) < bound:
                    counts[label][0] += 1
                    counts[label][1] += delta
                    break
        rows = [[label, counts[label][0], f"{counts[label][1]:.1f}"] for label, _ in bins]
        table(f"Synthesized cells grown by final setup slack at SS ({missing} without a slack)",
              ["slack", "cells", "um2 grown"], rows, out)

    with open(args.out, "w") as report:
        report.write("\n".join(out))
    print("\n".join(out))
    print(f"area: wrote {args.out}")


if __name__ == "__main__":
    main()
