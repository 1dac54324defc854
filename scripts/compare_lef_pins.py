#!/usr/bin/env python3
# Abstract pins against a reference

import re
import sys


TABLE_TITLE = "# Abstract pins and size"


def pins_of(path):
    try:
        text = open(path).read()
    except OSError as error:
        print(f"lef pins: FAIL {error}")
        sys.exit(1)

    # A committed table holds one line a pin, as written by --table
    if text.startswith(TABLE_TITLE):
        pins = {}
        size = None
        for line in text.splitlines()[1:]:
            if line.startswith("#") or not line.strip():
                continue
            kind, rest = line.split(" ", 1)
            if kind == "SIZE":
                size = rest
            elif kind == "PIN":
                name, body = rest.split(" ", 1)
                pins[name] = body
            else:
                print(f"lef pins: FAIL {path}: unreadable line '{line[:60]}'")
                sys.exit(1)
        if not pins or size is None:
            print(f"lef pins: FAIL {path}: no pins or no size")
            sys.exit(1)
        return pins, size

    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.S | re.M):
        pins[match.group(1)] = " ".join(match.group(2).split())
    size = re.search(r"^\s*SIZE (.*?) ;", text, re.M)
    if not pins or not size:
        print(f"lef pins: FAIL {path}: no pins or no size")
        sys.exit(1)
    return pins, size.group(1)


# Write the table of an abstract, to be committed as the reference of a later release
if sys.argv[1] == "--table":
    pins, size = pins_of(sys.argv[2])
    print(TABLE_TITLE)
    print(f"# written by scripts/compare_lef_pins.py --table from the abstract of {sys.argv[3]}")
    print(f"SIZE {size}")
    for name in sorted(pins):
        print(f"PIN {name} {pins[name]}")
    sys.exit(0)

reference, reference_size = pins_of(sys.argv[1])
candidate, candidate_size = pins_of(sys.argv[2])
print(f"lef pins: {len(reference)} pins in {sys.argv[1]}, {len(candidate)} in {sys.argv[2]}")
faults = []
if reference_size != candidate_size:
    faults.append(f"size {candidate_size} against {reference_size}")
for name in sorted(set(reference) | set(candidate)):
    if name not in candidate:
        faults.append(f"{name} missing")
    elif name not in reference:
        faults.append(f"{name} added")
    elif reference[name] != candidate[name]:
        faults.append(f"{name} differs")
for fault in faults[:20]:
    print(f"lef pins: FAIL {fault}")
if faults:
    print(f"lef pins: FAIL {len(faults)} differences")
    sys.exit(1)
print(f"lef pins: PASS size and all {len(reference)} pins equal")
