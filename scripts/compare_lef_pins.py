#!/usr/bin/env python3
# Abstract pins against a reference

import re
import sys


def pins_of(path):
    try:
        text = open(path).read()
    except OSError as error:
        print(f"lef pins: FAIL {error}")
        sys.exit(1)
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.S | re.M):
        pins[match.group(1)] = " ".join(match.group(2).split())
    size = re.search(r"^\s*SIZE (.*?) ;", text, re.M)
    if not pins or not size:
        print(f"lef pins: FAIL {path}: no pins or no size")
        sys.exit(1)
    return pins, size.group(1)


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
