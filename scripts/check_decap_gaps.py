#!/usr/bin/env python3
import argparse
import re
import sys

FILLER = re.compile(r"^sg13g2_(fill|decap)_(\d+)$")
SMALLEST_DECAP = 4                     # sites of sg13g2_decap_4


def fail(reason):
    print("CHECK DECAP_GAPS: FAIL (%s)" % reason)
    sys.exit(1)


parser = argparse.ArgumentParser(description="Every gap in the rows that can hold a decap cell holds one.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--site", type=float, default=0.48)
args = parser.parse_args()

try:
    text = open(args.def_file).read()
except OSError as error:
    fail(str(error))
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
if not units or not section:
    fail("no units or components in %s" % args.def_file)
scale = int(units.group(1))
site = round(args.site * scale)

# Fillers of each row, by their left edge, as (left, sites, decap)
rows = {}
for statement in section.group(1).split(";"):
    match = re.search(r"-\s+\S+\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement, re.S)
    if not match:
        continue
    master, x, y = match.groups()
    kind = FILLER.match(master)
    if kind:
        rows.setdefault(int(y), []).append((int(x), int(kind.group(2)), kind.group(1) == "decap"))

# A gap is a run of abutting fillers. Its plain fill must stay under the smallest decap.
gaps = 0
fill_sites = 0
decap_sites = 0
missed = []
for y, fillers in rows.items():
    fillers.sort()
    run = []
    for filler in fillers + [None]:
        if run and (filler is None or filler[0] != run[-1][0] + run[-1][1] * site):
            plain = sum(sites for _, sites, decap in run if not decap)
            gaps += 1
            fill_sites += plain
            decap_sites += sum(sites for _, sites, decap in run if decap)
            if plain >= SMALLEST_DECAP:
                missed.append("%d sites of plain fill at (%.2f, %.2f)" % (plain, run[0][0] / scale, y / scale))
            run = []
        if filler is not None:
            run.append(filler)
if gaps == 0:
    fail("no filler cells in %s" % args.def_file)
print("gaps %d, decap sites %d, plain fill sites %d, gaps with room for decap left %d" % (gaps, decap_sites, fill_sites, len(missed)))
if missed:
    fail("%d gaps could hold a decap cell, first %s" % (len(missed), missed[0]))
print("CHECK DECAP_GAPS: PASS")
