#!/usr/bin/env python3
# Port slack of OpenSTA against the layout tool

import argparse
import math
import os
import sys

TIMERS = {"sta": "OpenSTA", "layout": "the layout tool"}
CORNERS = ("slow", "fast")
CHECKS = ("setup", "hold")
GROUPS = (
    ("clk_dp outputs", "output", "dtc_"),
    ("clk_dp inputs", "input", "iq_"),
    ("AHB ports", None, "ahb_"),
    ("observation ports", None, "obs_"),
)


class Failure(Exception):
    pass


def group_of(direction, port):
    for name, wanted, prefix in GROUPS:
        if port.startswith(prefix) and wanted in (None, direction):
            return name
    raise Failure(f"{direction} {port} belongs to no port group")


def slack(text):
    if text == "none":
        return None
    value = float(text)
    if not math.isfinite(value):
        raise ValueError(text)
    return value


# Read one session's table: direction, port, setup and hold slack in ps
def read_result(path, timer, corner):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Failure(f"no result from {TIMERS[timer]} at {corner} ({path})")
    ports = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if not fields:
                continue
            try:
                direction, port, setup, hold = fields
                if direction not in ("input", "output"):
                    raise ValueError(direction)
                ports[port] = (direction, slack(setup), slack(hold))
            except ValueError:
                raise Failure(f"unreadable line {number} in {path}: {line.strip()}")
    if not ports:
        raise Failure(f"no ports in {path}")
    return ports


# Compare one corner, port by port, and keep the largest difference per group and check
def compare(corner, sta, layout):
    faults = []
    rows = {}
    for port in sorted(set(sta) | set(layout)):
        missing = [TIMERS[timer] for timer, table in (("sta", sta), ("layout", layout)) if port not in table]
        if missing:
            faults.append(f"{port} missing in {missing[0]} at {corner}")
            continue
        if sta[port][0] != layout[port][0]:
            faults.append(f"{port} is an {sta[port][0]} in OpenSTA and an {layout[port][0]} in the layout tool")
            continue
        group = group_of(sta[port][0], port)
        for index, check in enumerate(CHECKS, 1):
            key = (group, check)
            rows.setdefault(key, {"ports": 0, "largest": None})
            first, second = sta[port][index], layout[port][index]
            if (first is None) != (second is None):
                timed = "OpenSTA" if second is None else "the layout tool"
                faults.append(f"{port} {check} at {corner} timed in {timed} alone")
                continue
            if first is None:
                continue
            row = rows[key]
            row["ports"] += 1
            difference = first - second
            if row["largest"] is None or abs(difference) > abs(row["largest"][0]):
                row["largest"] = (difference, port, first, second)
    for name, _, _ in GROUPS:
        for check in CHECKS:
            if rows.get((name, check), {"ports": 0})["ports"] == 0:
                faults.append(f"{name} {check} at {corner}: no port timed")
    return rows, faults


def stricter(difference):
    if abs(difference) < 0.005:
        return "neither"
    return "layout tool" if difference > 0 else "OpenSTA"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("results", help="folder of sta_CORNER.txt and layout_CORNER.txt")
    parser.add_argument("report")
    arguments = parser.parse_args()
    if os.path.exists(arguments.report):
        os.remove(arguments.report)

    lines = [
        "Port slack, OpenSTA against the layout tool, functional mode (ps)",
        "",
        f"{'Group':<18} {'Corner':<6} {'Check':<5} {'Ports':>5} {'Largest':>8}  {'Stricter':<11} "
        f"{'OpenSTA':>9} {'Layout':>9}  Port",
    ]
    faults = []
    for corner in CORNERS:
        try:
            tables = {timer: read_result(os.path.join(arguments.results, f"{timer}_{corner}.txt"), timer, corner)
                      for timer in TIMERS}
            rows, found = compare(corner, tables["sta"], tables["layout"])
        except Failure as failure:
            faults.append(str(failure))
            continue
        faults.extend(found)
        print(f"reference pin: {corner}, {len(tables['sta'])} ports in OpenSTA, {len(tables['layout'])} in the layout tool")
        for name, _, _ in GROUPS:
            for check in CHECKS:
                row = rows.get((name, check))
                if not row or row["largest"] is None:
                    continue
                difference, port, first, second = row["largest"]
                lines.append(f"{name:<18} {corner:<6} {check:<5} {row['ports']:>5} {abs(difference):>8.2f}  "
                             f"{stricter(difference):<11} {first:>9.2f} {second:>9.2f}  {port}")

    for line in lines[2:]:
        print(f"reference pin: {line}")
    if faults:
        for fault in faults:
            print(f"reference pin: FAIL {fault}")
        print(f"reference pin: FAIL {len(faults)} {'fault' if len(faults) == 1 else 'faults'}, no report written")
        return 1
    with open(arguments.report, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"reference pin: PASS both timers gave every port, report in {arguments.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
