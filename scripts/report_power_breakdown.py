#!/usr/bin/env python3
# Standard-cell power by class, region and threshold voltage

import argparse
import collections
import glob
import gzip
import json
import re
import sys
from pathlib import Path

CLASSES = ("flop", "clock", "hold_buffer", "repair", "arithmetic", "logic")
FLAVOURS = ("R", "L", "SL")
LIBRARY_FLAVOUR = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
SLACK_BINS = (0, 25, 50, 75, 100, 150)
GROUPS = ("internal", "switching", "leakage", "sequential", "combinational", "clock", "macro")

parser = argparse.ArgumentParser()
parser.add_argument("signoff_dir", help="folder of a sign-off run with its power check")
parser.add_argument("classes_dir", help="folder with cells.tsv and endpoints.tsv of the same layout")
parser.add_argument("--liberty", required=True, help="folder of the kit's NLDM Liberty files")
parser.add_argument("--margin", type=float, default=25.0, help="own setup slack kept at SS, ps")
parser.add_argument("--out", help="also write the tables to this file")
args = parser.parse_args()
lines = []


def fail(message):
    print(f"breakdown: FAIL {message}")
    sys.exit(1)


def say(text=""):
    print(text)
    lines.append(text)


def read_table(path):
    try:
        rows = Path(path).read_text().splitlines()
    except OSError as error:
        fail(str(error))
    header = rows[0].split("\t")
    return [dict(zip(header, row.split("\t"))) for row in rows[1:] if row]


def flavour_of(master):
    found = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
    return found[1] if found else None


def other_flavour(master, flavour):
    return re.sub(r"_(R|L|SL)$", f"_{flavour}", master)


# Mean internal energy over every table of a cell, and its leakage, from the SS Liberty
def liberty_figures():
    figures = {}
    files = glob.glob(f"{args.liberty}/asap7sc7p5t_*VT_SS_nldm_2*.lib*")
    if not files:
        fail(f"no SS Liberty in {args.liberty}")
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for block in re.split(r"\n\s*cell \(", text)[1:]:
            name = block[:block.index(")")]
            energies = []
            for table in re.finditer(r"(?:rise|fall)_power \([^)]*\) \{[^}]*?values \(([^;]*)\);", block, re.S):
                numbers = [float(value) for value in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", table[1])]
                if numbers:
                    energies.append(sum(numbers) / len(numbers))
            leakage = re.search(r"cell_leakage_power : ([0-9.eE+-]+)", block)
            if energies:
                figures[name] = (sum(energies) / len(energies), float(leakage[1]) if leakage else 0.0)
    return figures


def table(title, header, rows):
    say(title)
    widths = [max(len(str(row[column])) for row in [header, *rows]) for column in range(len(header))]
    for row in [header, *rows]:
        say("  ".join(str(cell).rjust(width) if index else str(cell).ljust(width)
                      for index, (cell, width) in enumerate(zip(row, widths))))
    say()


def milliwatts(value):
    return f"{1000.0 * value:.3f}"


# Join the sign-off's power of each instance with its class, region and slack
power = {row["instance"]: row for row in read_table(f"{args.signoff_dir}/power/instances.tsv")}
cells = read_table(f"{args.classes_dir}/cells.tsv")
endpoints = read_table(f"{args.classes_dir}/endpoints.tsv")
try:
    figures = json.loads(Path(f"{args.signoff_dir}/report.json").read_text())["figures"]
except (OSError, KeyError, ValueError) as error:
    fail(f"no figures in {args.signoff_dir}/report.json: {error}")
missing = [row["instance"] for row in cells if row["instance"] not in power]
if missing:
    fail(f"{len(missing)} cells have no power row, such as {missing[0]}")
standard = [row for row in cells if row["class"] not in ("physical", "sram")]
for row in standard:
    entry = power[row["instance"]]
    row["internal"] = float(entry["internal_w"])
    row["switching"] = float(entry["switching_w"])
    row["leakage"] = float(entry["leakage_w"])
    row["total"] = float(entry["total_w"])
    row["flavour"] = flavour_of(row["master"])
    row["slack"] = float("inf") if row["slack_ps"] == "inf" else float(row["slack_ps"])
total = sum(row["total"] for row in standard)
if total <= 0.0:
    fail("the standard cells draw no power")
say(f"standard cells: {len(standard)} cells, {milliwatts(total)} mW at SS on the workload's stream")
say()

# Sign-off's own groups
missing_groups = [group for group in GROUPS if f"{group}_power_mw" not in figures]
if missing_groups or "power_mw" not in figures:
    fail(f"report.json lacks {', '.join(missing_groups) or 'power_mw'}")
table("sign-off figures (mW, SRAMs included where the group has them)", ["figure", "mW"],
      [[f"{group}_power_mw", f"{figures[f'{group}_power_mw']:.3f}"] for group in GROUPS] +
      [["power_mw", f"{figures['power_mw']:.3f}"],
       ["power_mw - macro_power_mw", f"{figures['power_mw'] - figures['macro_power_mw']:.3f}"]])


def grouped(key, order=None):
    groups = collections.defaultdict(list)
    for row in standard:
        groups[key(row)].append(row)
    names = order if order else sorted(groups, key=lambda name: -sum(row["total"] for row in groups[name]))
    result = []
    for name in names:
        members = groups.get(name, [])
        sums = [sum(row[part] for row in members) for part in ("internal", "switching", "leakage", "total")]
        result.append([name, len(members), *map(milliwatts, sums), f"{100.0 * sums[3] / total:.1f}"])
    return result


header = ["group", "cells", "internal", "switching", "leakage", "total", "share %"]
table("by class (mW)", header, grouped(lambda row: row["class"], CLASSES))
table("by region of the floorplan (mW)", header, grouped(lambda row: row["region"]))
table("by threshold voltage (mW)", header, grouped(lambda row: row["flavour"], FLAVOURS))
table("by class and threshold voltage (mW)", header,
      grouped(lambda row: f"{row['class']} {row['flavour']}", [f"{name} {flavour}" for name in CLASSES
                                                                for flavour in FLAVOURS]))

# Endpoint slack at SS
slacks = [float(row["setup_ps"]) for row in endpoints if row["setup_ps"] != "inf"]
if not slacks:
    fail("no endpoint slack")
rows = []
for low, high in zip(SLACK_BINS, [*SLACK_BINS[1:], None]):
    count = sum(1 for slack in slacks if slack >= low and (high is None or slack < high))
    rows.append([f"{low} to {high}" if high is not None else f"{low} and more", count])
below = sum(1 for slack in slacks if slack < SLACK_BINS[0])
rows.insert(0, ["below 0", below])
table(f"endpoints by setup slack at SS, own timing (ps), worst {min(slacks):.1f}", ["slack", "endpoints"], rows)

# Own timing against the sign-off's, endpoint by endpoint; a positive gap is own optimism
def signoff_slacks(path, kind):
    slacks = {}
    try:
        rows = Path(path).read_text().splitlines()
    except OSError as error:
        fail(str(error))
    for line in rows:
        fields = line.split("\t")
        if fields[0] == "slack" and fields[1] == kind:
            slacks[fields[5]] = min(slacks.get(fields[5], float("inf")), 1000.0 * float(fields[4]))
    if not slacks:
        fail(f"no {kind} slack in {path}")
    return slacks


rows = []
for kind, corner, column in (("max", "SS", "setup_ps"), ("min", "FF", "hold_ps")):
    reference = signoff_slacks(f"{args.signoff_dir}/timing/func/{corner}/sta.tsv", kind)
    gaps = []
    for row in endpoints:
        if row["endpoint"] in reference and row[column] != "inf":
            gaps.append((float(row[column]) - reference[row["endpoint"]], row["endpoint"],
                         reference[row["endpoint"]]))
    if not gaps:
        fail(f"no endpoint in common with the sign-off's {kind} slack")
    gaps.sort()
    near = [gap for gap in gaps if gap[2] < 100.0]
    rows.append([f"{column[:-3]} {corner}", len(gaps), f"{gaps[0][0]:+.1f}", f"{gaps[-1][0]:+.1f} {gaps[-1][1]}",
                 f"{max(gap[0] for gap in near):+.1f}" if near else "-"])
table("own timing against the sign-off's, func mode (ps, own minus sign-off)",
      ["check", "endpoints", "least", "most, at", "most, sign-off slack under 100"], rows)

# Cells by their own worst slack, with the power that their flavour costs
energies = liberty_figures()
rows = []
for name in CLASSES:
    for low, high in zip(SLACK_BINS, [*SLACK_BINS[1:], None]):
        members = [row for row in standard if row["class"] == name and row["slack"] >= low
                   and (high is None or row["slack"] < high)]
        faster = [row for row in members if row["flavour"] in ("L", "SL")]
        rows.append([name, f"{low}+" if high is None else f"{low}-{high}", len(members), len(faster),
                     milliwatts(sum(row["total"] for row in members)),
                     milliwatts(sum(row["internal"] for row in faster))])
table("cells by own worst setup slack at SS (mW)", ["class", "slack ps", "cells", "L or SL", "total",
                                                     "internal of L and SL"], rows)


# Estimates of what each measure can recover, as upper bounds
def swap_gain(row, flavour):
    target = other_flavour(row["master"], flavour)
    if row["master"] not in energies or target not in energies:
        return 0.0
    energy, leakage = energies[row["master"]]
    target_energy, target_leakage = energies[target]
    internal = row["internal"] * max(0.0, 1.0 - target_energy / energy) if energy > 0 else 0.0
    leak = row["leakage"] * max(0.0, 1.0 - target_leakage / leakage) if leakage > 0 else 0.0
    return internal + leak


# One size down within the same function and flavour
def smaller(master):
    found = re.match(r"^(.*?x)(\d+)(f?)(_ASAP7_75t_(?:R|L|SL))$", master)
    if not found:
        return None
    sizes = [size for size in range(1, int(found[2])) if f"{found[1]}{size}{found[3]}{found[4]}" in energies]
    return f"{found[1]}{max(sizes)}{found[3]}{found[4]}" if sizes else None


def energy_ratio(master, target):
    if master not in energies or target not in energies or energies[master][0] <= 0:
        return None
    return energies[target][0] / energies[master][0]


def data_class(row):
    return row["class"] in ("arithmetic", "logic", "repair")


# Each bound counts what the measures before it leave: swaps first, then sizes and removals
# on the swapped cells, and the clock tree apart
least = args.margin + 25
swapped = [row for row in standard if data_class(row) and row["flavour"] in ("L", "SL") and row["slack"] >= least]
flops = [row for row in standard if row["class"] == "flop" and row["flavour"] == "L" and row["slack"] >= least]
downsized = []
downsize_gain = 0.0
for row in standard:
    target = smaller(row["master"])
    if data_class(row) and target and row["slack"] >= least and int(row["fanout"]) <= 2:
        big = energy_ratio(row["master"], other_flavour(row["master"], "R"))
        small = energy_ratio(row["master"], other_flavour(target, "R"))
        if big is not None and small is not None:
            downsized.append(row)
            downsize_gain += row["internal"] * max(0.0, big - small)
removed = [row for row in standard if row["class"] == "repair" and row["slack"] >= args.margin + 50
           and re.match(r"(rebuffer|split)", row["instance"]) and row["master"].startswith("BUF")]
removal_gain = sum(row["internal"] * (energy_ratio(row["master"], other_flavour(row["master"], "R")) or 1.0)
                   + row["leakage"] for row in removed)
leaves = [row for row in standard if row["class"] == "clock" and row["instance"].startswith("clkbuf_leaf_")
          and row["flavour"] == "SL"]
tree = [row for row in standard if row["class"] == "clock" and row["instance"].startswith("clkbuf_")
        and not row["instance"].startswith("clkbuf_leaf_") and row["flavour"] == "SL"]
rows = [
    [f"data cells from L or SL to R, slack >= {least:.0f} ps", len(swapped),
     milliwatts(sum(swap_gain(row, "R") for row in swapped))],
    [f"flops from L to R, slack >= {least:.0f} ps", len(flops), milliwatts(sum(swap_gain(row, "R") for row in flops))],
    [f"data cells one size down after the swap, fanout <= 2, slack >= {least:.0f} ps", len(downsized),
     milliwatts(downsize_gain)],
    [f"repair buffers removed after the swap, internal and leakage, slack >= {args.margin + 50:.0f} ps",
     len(removed), milliwatts(removal_gain)],
    ["clock leaf buffers from SL to L", len(leaves), milliwatts(sum(swap_gain(row, "L") for row in leaves))],
    ["clock tree buffers above the leaves from SL to L", len(tree), milliwatts(sum(swap_gain(row, "L") for row in tree))],
]
rows.append(["all of the above", sum(row[1] for row in rows), f"{sum(float(row[2]) for row in rows):.3f}"])
table(f"upper bounds of recovery (mW), own setup margin {args.margin:.0f} ps; internal energy and leakage "
      "from the SS Liberty, wires unchanged", ["measure", "cells", "mW at most"], rows)

if args.out:
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"breakdown: wrote {args.out}")
