#!/usr/bin/env python3
import argparse
import re
import sys

LINE = re.compile(r"^(west|east|north|south)\s+(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+(\S+)$")


def read_order(path):
    sides = {}
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or line.split()[:1] == ["edge"] or not line.strip():
            continue
        match = LINE.match(line.strip())
        if not match:
            sys.exit("CHECK PIN_ORDER: FAIL (unread line %d of %s)" % (number, path))
        side, name, x, y, _ = match.groups()
        along = float(x) if side in ("north", "south") else float(y)
        sides.setdefault(side, []).append((along, name))
    return {side: [name for _, name in sorted(pins)] for side, pins in sides.items()}


parser = argparse.ArgumentParser(description="Pins of each side in the reference's order.")
parser.add_argument("--reference", required=True)
parser.add_argument("--built", required=True)
args = parser.parse_args()

reference = read_order(args.reference)
built = read_order(args.built)
failures = []
for side in sorted(set(reference) | set(built)):
    want, have = reference.get(side, []), built.get(side, [])
    if sorted(want) != sorted(have):
        failures.append("%s holds %d pins against %d" % (side, len(have), len(want)))
        continue
    moved = [(index, a, b) for index, (a, b) in enumerate(zip(want, have)) if a != b]
    print("%-6s %3d pins, %d out of order" % (side, len(have), len(moved)))
    if moved:
        index, a, b = moved[0]
        failures.append("%s pin %d is %s, the reference has %s" % (side, index + 1, b, a))
if failures:
    print("CHECK PIN_ORDER: FAIL (%s)" % "; ".join(failures))
    sys.exit(1)
print("CHECK PIN_ORDER: PASS")
