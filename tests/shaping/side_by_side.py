#!/usr/bin/env python3
# Shaping figures side by side

import pathlib
import sys


def read_results(path):
    lines = pathlib.Path(path).read_text().splitlines()
    if len(lines) < 3 or not lines[0].startswith("rate ") or not lines[1].startswith("case "):
        raise ValueError(f"{path} is not a results table of the shaping analysis")
    rate = float(lines[0].split()[1])
    rows = {}
    for line in lines[2:-1]:
        fields = line.split()
        if len(fields) != 6:
            raise ValueError(f"{path}: cannot read the row '{line}'")
        rows[(fields[0], int(fields[1]))] = (float(fields[2]), int(fields[4]))
    verdict = lines[-1]
    if not verdict.endswith(" failed"):
        raise ValueError(f"{path} has no verdict line")
    return rate, rows, verdict


def main(paths):
    if len(paths) < 2:
        print("side by side: give at least two results tables")
        return 1

    # Read every table
    tables = []
    for path in paths:
        try:
            tables.append(read_results(path))
        except (OSError, ValueError) as problem:
            print(f"side by side: {problem}")
            return 1

    # Match the rows
    keys = list(tables[0][1])
    for rate, rows, _ in tables[1:]:
        if set(rows) != set(keys):
            print(f"side by side: the table at {rate:g} MSPS does not hold the cases and dwells "
                  f"of the one at {tables[0][0]:g} MSPS")
            return 1

    # Print the table
    rates = f"{'':18s}"
    header = f"{'case':12s} {'dwell':>5s}"
    for rate, _, _ in tables:
        rates += f" | {f'{rate:g} MSPS':^30s}"
        header += f" | {'held ns':>8s} {'in-band dB':>10s} {'saturated':>9s}"
    print(rates.rstrip())
    print(header)
    for case, dwell in keys:
        line = f"{case:12s} {dwell:5d}"
        for rate, rows, _ in tables:
            in_band, saturated = rows[(case, dwell)]
            line += f" | {max(dwell, 1) * 1e3 / rate:8.2f} {in_band:10.1f} {saturated:9d}"
        print(line)
    for rate, _, verdict in tables:
        print(f"{rate:g} MSPS: {verdict}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
