#!/usr/bin/env python3
import argparse
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spares_picture import floorplan, write_png  # noqa: E402
from eco_picture import net_wires  # noqa: E402

WHITE = (255, 255, 255)
OUTLINE = (60, 60, 60)
MACRO = (176, 190, 214)
STRAP = (200, 200, 200)
LEVELS = [("root", (0, 0, 0)), ("west", (140, 40, 170)), ("entry", (30, 90, 220)), ("hub", (225, 0, 150)),
          ("half", (0, 160, 40)), ("quarter", (235, 120, 0)), ("tap", (215, 30, 30))]
TAP_WIRE = (245, 175, 175)
BUFFER = re.compile(r"clock_(root|west|(?:lower|upper)_(entry|hub)|(?:lower|upper)_(half|quarter|tap)_\d+)$")


def level(name):
    match = BUFFER.match(name)
    if not match:
        return None
    return match.group(3) or match.group(2) or match.group(1)


# Vertical TopMetal1 stripes of VDD and VSS as (x, y1, y2) in microns.
def straps(path, units):
    found = []
    inside = False
    for line in open(path):
        if line.startswith("SPECIALNETS "):
            inside = True
        elif line.startswith("END SPECIALNETS"):
            break
        elif inside:
            match = re.search(r"(?:ROUTED|NEW) TopMetal1 \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", line)
            if match and match.group(3) in ("*", match.group(1)) and match.group(4) != "*":
                x, y1, _, y2 = match.groups()
                found.append((int(x) / units, int(y1) / units, int(y2) / units))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", default="flow/config.tcl")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    settings = floorplan.flow_settings(arguments.config)
    masters = floorplan.read_lef([settings["tech_lef"], settings["cell_lef"]] + settings["macro_lefs"].split())
    placed = floorplan.read_def(arguments.def_file)
    components = placed["components"]

    # PLANNED BUFFERS AND NETS
    buffers = {name: level(name) for name, item in components.items() if level(name) and item["x"] is not None}
    if not buffers:
        sys.exit("no planned clock buffer placed in %s" % arguments.def_file)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", open(arguments.def_file).read(4096)).group(1))
    wires = {}
    for name, segments in net_wires(arguments.def_file, units).items():
        if name.endswith("_net") and level(name[:-4]) and segments:
            wires[name] = segments
    if not wires:
        sys.exit("no routed wire of a planned clock net in %s" % arguments.def_file)

    x1, y1, x2, y2 = placed["die"]
    scale = arguments.width / (x2 - x1)
    height = int(round((y2 - y1) * scale))
    image = numpy.zeros((height, arguments.width, 3)) + WHITE

    def paint(left, bottom, right, top, colour, grow=0):
        column1 = int((min(left, right) - x1) * scale) - grow
        column2 = int((max(left, right) - x1) * scale) + grow + 1
        row1 = height - 1 - int((max(bottom, top) - y1) * scale) - grow
        row2 = height - 1 - int((min(bottom, top) - y1) * scale) + grow + 1
        image[max(row1, 0):max(row2, 0), max(column1, 0):max(column2, 0)] = colour

    # FLOORPLAN
    for name, item in components.items():
        if item["x"] is not None and masters[item["master"]]["block"]:
            paint(*floorplan.macro_box(placed, masters, name), MACRO)
    supply = straps(arguments.def_file, units)
    for x, bottom, top in supply:
        paint(x, bottom, x, top, STRAP)
    image[0, :] = image[-1, :] = image[:, 0] = image[:, -1] = OUTLINE

    # WIRES BY LEVEL
    # The levels of a band share its middle line, so each level is drawn narrower than the
    # one above it and on top of it, and every level stays visible along the shared track.
    # Tap wires go first and underneath, being the faintest.
    colours = dict(LEVELS)
    widths = {"root": 2, "west": 2, "entry": 4, "hub": 3, "half": 2, "quarter": 1, "tap": 0}
    for kind, colour in LEVELS[-1:] + LEVELS[:-1]:
        for name, segments in wires.items():
            if level(name[:-4]) == kind:
                for segment in segments:
                    paint(*segment[1:], TAP_WIRE if kind == "tap" else colour, grow=widths[kind])

    # BUFFERS
    # A buffer is drawn at least 9 pixels square, with a dark rim, so that it stands out
    # from its own wires at the default width.
    side = max(4, int(3.0 * scale))
    for name, kind in buffers.items():
        left, bottom, right, top = floorplan.macro_box(placed, masters, name)
        column = int(((left + right) / 2 - x1) * scale)
        row = height - 1 - int(((bottom + top) / 2 - y1) * scale)
        image[max(row - side - 1, 0):row + side + 2, max(column - side - 1, 0):column + side + 2] = OUTLINE
        image[max(row - side, 0):row + side + 1, max(column - side, 0):column + side + 1] = colours[kind]

    key = ", ".join("%s %02x%02x%02x" % (kind, *colour) for kind, colour in LEVELS)
    write_png(arguments.out, image, "flow/upper_tree_picture.py: %s" % key)
    counts = {kind: sum(1 for item in buffers.values() if item == kind) for kind, _ in LEVELS}
    print("%s: %d planned buffers (%s), %d routed nets, %d straps on %d x %d pixels"
          % (arguments.out, len(buffers), " ".join("%d %s" % (counts[kind], kind) for kind, _ in LEVELS),
             len(wires), len(supply), arguments.width, height))
    print("colours: %s" % key)


if __name__ == "__main__":
    main()
