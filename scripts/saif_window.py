#!/usr/bin/env python3
# Activity between two SAIF dumps of one run

import re
import sys

NUMBERS = re.compile(r"\((T0|T1|TZ|TX|TB|TC|IG) (\d+)\)")
DURATION = re.compile(r"\(DURATION (\d+)\)")
OPENING = re.compile(r"^\s*\((INSTANCE|NET)\b\s*(\S*)")
CLOSING = re.compile(r"^\s*\)\s*$")


def main():
    start_path, end_path, scope, out_path = sys.argv[1:5]
    scope_path = scope.split("/")
    stack = []
    nets = 0

    # Walk both dumps line by line; they come from one build, so inside the
    # design only the counts may differ. The testbench's own variables are
    # copied from the later dump, since the power tool reads the design alone.
    with open(start_path) as start, open(end_path) as end, open(out_path, "w") as out:
        for number, (early, late) in enumerate(zip(start, end, strict=True), 1):
            duration = [DURATION.search(line) for line in (early, late)]
            if duration[0] and duration[1]:
                out.write(f"(DURATION {int(duration[1][1]) - int(duration[0][1])})\n")
                continue
            opening = OPENING.match(late)
            if opening:
                stack.append(opening[2] if opening[1] == "INSTANCE" else "")
            elif CLOSING.match(late):
                if stack:
                    stack.pop()
            inside = [name for name in stack if name][:len(scope_path)] == scope_path
            early_counts = NUMBERS.findall(early)
            if not inside or not early_counts:
                if inside and NUMBERS.sub("", early) != NUMBERS.sub("", late):
                    sys.exit(f"saif window: the dumps differ in form at line {number}")
                out.write(late)
                continue
            if NUMBERS.sub("", early) != NUMBERS.sub("", late):
                sys.exit(f"saif window: the dumps differ in form at line {number}")
            late_counts = iter(NUMBERS.findall(late))

            def difference(match):
                key, value = next(late_counts)
                result = int(value) - int(match[2])
                if result < 0:
                    sys.exit(f"saif window: {key} falls between the dumps at line {number}")
                return f"({key} {result})"

            out.write(NUMBERS.sub(difference, early))
            nets += 1
    if nets == 0:
        sys.exit(f"saif window: nothing found under {scope}")
    print(f"saif window: {nets} nets of {scope} written to {out_path}")


if __name__ == "__main__":
    main()
