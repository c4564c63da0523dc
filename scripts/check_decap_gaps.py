#!/usr/bin/env python3
import argparse
import re
import sys

FILLER = re.compile(r"^sg13g2_(fill|decap)_\d+$")
SMALLEST_DECAP = 4                     # sites of sg13g2_decap_4, the narrowest decap cell


def fail(reason):
    print("CHECK DECAP_GAPS: FAIL (%s)" % reason)
    sys.exit(1)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path, errors="replace"):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


parser = argparse.ArgumentParser(description="Every gap in the rows that can hold a decap cell holds one.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the size of every placed master")
args = parser.parse_args()

try:
    text = open(args.def_file).read()
    sizes = read_sizes(args.lef)
except OSError as error:
    fail(str(error))
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
if not units or not section:
    fail("no units or components in %s" % args.def_file)
scale = int(units.group(1))

# ROWS
# Each row as y, height, first x, site width and site count.
rows = []
for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
    site, x, y, count, step = match.groups()
    rows.append((int(y), int(x), int(step), int(count)))
if not rows:
    fail("no rows in %s" % args.def_file)
if "sg13g2_fill_1" not in sizes:
    fail("no sg13g2_fill_1 in the LEF files")
height = round(sizes["sg13g2_fill_1"][1] * scale)

# What takes a row: every placed cell but the fillers, every macro and every placement
# blockage. Fillers count as free, and a free stretch of a row is a gap.
taken = {y: [] for y, _, _, _ in rows}
fillers = {y: [] for y, _, _, _ in rows}
unknown = set()
for statement in section.group(1).split(";"):
    match = re.search(r"-\s+\S+\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement, re.S)
    if not match:
        continue
    master, x, y, orient = match.groups()
    if master not in sizes:
        unknown.add(master)
        continue
    width, tall = (round(v * scale) for v in sizes[master])
    if orient in ("E", "W", "FE", "FW"):
        width, tall = tall, width
    x, y = int(x), int(y)
    kind = FILLER.match(master)
    for row_y in taken:
        if y < row_y + height and row_y < y + tall:
            if kind:
                fillers[row_y].append((x, width, kind.group(1) == "decap"))
            else:
                taken[row_y].append((x, x + width))
if unknown:
    fail("no size for %s" % " ".join(sorted(unknown)[:3]))
blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
for match in re.finditer(r"- PLACEMENT\s+RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", blockages.group(1) if blockages else ""):
    x1, y1, x2, y2 = map(int, match.groups())
    for row_y in taken:
        if y1 < row_y + height and row_y < y2:
            taken[row_y].append((x1, x2))

# GAPS
gaps = 0
decap_sites = 0
plain_sites = 0
missed = []
for row_y, row_x, step, count in rows:
    edge = row_x
    row_end = row_x + count * step
    spans = sorted((max(start, row_x), min(end, row_end)) for start, end in taken[row_y] if start < row_end and end > row_x)
    for start, end in spans + [(row_end, row_end)]:
        if start - edge >= step:
            sites = (start - edge) // step
            decap = sum(width for x, width, is_decap in fillers[row_y] if is_decap and edge <= x < start) // step
            gaps += 1
            decap_sites += decap
            plain_sites += sites - decap
            if sites - decap >= SMALLEST_DECAP:
                missed.append("%d of %d sites without decap at (%.2f, %.2f)" % (sites - decap, sites, edge / scale, row_y / scale))
        edge = max(edge, end)
if gaps == 0:
    fail("no gap in the rows of %s" % args.def_file)
print("gaps %d, decap sites %d, other free sites %d, gaps with room for decap left %d"
      % (gaps, decap_sites, plain_sites, len(missed)))
if missed:
    fail("%d gaps could hold a decap cell, first %s" % (len(missed), missed[0]))
print("CHECK DECAP_GAPS: PASS")
