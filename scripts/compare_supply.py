#!/usr/bin/env python3
# Supply metal against a start layout

import collections
import hashlib
import re
import sys

TABLE_TITLE = "# Supply metal digests"

# Only these may be added: straps on M7 and M8, and vias from M6 up to M9
ADDED_LAYERS = {"M7", "M8"}
ADDED_VIAS = ("via6_7_", "via7_8_", "via8_9_")


def fail(message):
    print(f"supply metal: FAIL {message}")
    sys.exit(1)


def supply_shapes(path):
    # Each wire or via of the special nets, as its DEF text with the spacing evened out
    shapes = collections.defaultdict(collections.Counter)
    net = None
    inside = False
    try:
        with open(path) as layout:
            for line in layout:
                if line.startswith("SPECIALNETS"):
                    inside = True
                    continue
                if line.startswith("END SPECIALNETS"):
                    break
                if not inside:
                    continue
                text = line.strip()
                if text.startswith("- "):
                    net = text.split()[1]
                    continue
                found = re.match(r"(?:\+ ROUTED|NEW) (.*?)\s*;?$", text)
                if found and net:
                    shapes[net][" ".join(found.group(1).split())] += 1
    except OSError as error:
        fail(str(error))
    if not shapes:
        fail(f"{path}: no special nets")
    return shapes


def digests(shapes):
    # Count and digest of each net's shapes on each layer or via, in sorted order
    table = {}
    for net, counter in shapes.items():
        groups = collections.defaultdict(list)
        for shape, count in counter.items():
            words = shape.split()
            key = words[-1] if not words[-1].endswith(")") else words[0]
            groups[key].extend([shape] * count)
        for key, group in groups.items():
            text = "\n".join(sorted(group)).encode()
            table[(net, key)] = (len(group), hashlib.sha256(text).hexdigest()[:16])
    return table


def read_table(path):
    table = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(str(error))
    for line in lines[1:]:
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 4 or not words[2].isdigit():
            fail(f"{path}: unreadable line '{line[:60]}'")
        table[(words[0], words[1])] = (int(words[2]), words[3])
    if not table:
        fail(f"{path}: no digests")
    return table


# Write the digest table of a layout, to be committed as the reference of a later release
if sys.argv[1] == "--table":
    print(TABLE_TITLE)
    print(f"# written by scripts/compare_supply.py --table from the layout of {sys.argv[3]}")
    for (net, key), (count, digest) in sorted(digests(supply_shapes(sys.argv[2])).items()):
        print(f"{net} {key} {count} {digest}")
    sys.exit(0)

# Against a committed table the layout must hold the same supply metal on every layer and via,
# or with --only on the layers and vias whose names start as given
with open(sys.argv[1]) as first:
    is_table = first.readline().startswith(TABLE_TITLE)
if is_table:
    only = sys.argv[sys.argv.index("--only") + 1:] if "--only" in sys.argv else []
    print(f"supply metal: {sys.argv[2]} against the digests of {sys.argv[1]}"
          + (f", only {' '.join(only)}" if only else ""))
    reference = read_table(sys.argv[1])
    candidate = digests(supply_shapes(sys.argv[2]))
    if only:
        reference = {key: value for key, value in reference.items() if key[1].startswith(tuple(only))}
        candidate = {key: value for key, value in candidate.items() if key[1].startswith(tuple(only))}
        if not reference:
            fail(f"no layer or via of {sys.argv[1]} starts with {' or '.join(only)}")
    faults = []
    for key in sorted(set(reference) | set(candidate)):
        want = reference.get(key)
        have = candidate.get(key)
        if want != have:
            faults.append(f"{key[0]} {key[1]}: {have[0] if have else 0} shapes against "
                          f"{want[0] if want else 0}" + (", same count, other shapes" if want and have
                                                          and want[0] == have[0] else ""))
    for fault in faults[:20]:
        print(f"supply metal: FAIL {fault}")
    if faults:
        fail(f"{len(faults)} layers or vias differ")
    print(f"supply metal: PASS the same supply metal on all {len(reference)} "
          f"{'chosen ' if only else ''}layers and vias of both nets")
    sys.exit(0)

# With --exact the layouts must hold the same supply metal, as after a change of cells only
exact = "--exact" in sys.argv[3:]
start_path, final_path = sys.argv[1], sys.argv[2]
print(f"supply metal: {start_path} against {final_path}" + (", no metal added" if exact else ""))
start = supply_shapes(start_path)
final = supply_shapes(final_path)
faults = []
for net in sorted(set(start) | set(final)):
    removed = start[net] - final[net]
    added = final[net] - start[net]
    for shape, count in removed.items():
        faults.append(f"{net}: {count} x '{shape}' removed or changed")
    layers = collections.Counter()
    for shape, count in added.items():
        words = shape.split()
        via = words[-1] if not words[-1].endswith(")") else ""
        if not exact and (via.startswith(ADDED_VIAS) or (not via and words[0] in ADDED_LAYERS)):
            layers[via.rsplit("_", 6)[0] if via else words[0]] += count
        else:
            faults.append(f"{net}: {count} x '{shape}' added" + ("" if exact else
                          " where only M7, M8 and V6 to V8 may be"))
    print(f"supply metal: {net}: {sum(start[net].values())} start shapes, {sum(removed.values())} removed "
          "or changed, added " + (", ".join(f"{count} {name}" for name, count in sorted(layers.items())) or "none"))
for fault in faults[:20]:
    print(f"supply metal: FAIL {fault}")
if faults:
    fail(f"{len(faults)} differences" + ("" if exact else " outside M7, M8 and V6 to V8"))
if exact:
    print("supply metal: PASS the same supply metal as the start")
else:
    print("supply metal: PASS every start shape kept, added metal only on M7, M8 and V6 to V8")
