#!/usr/bin/env python3
import argparse
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spares_picture import floorplan, write_png  # noqa: E402

WHITE = (255, 255, 255)
CELL = (215, 215, 215)
SPARE = (245, 200, 200)
USED = (200, 0, 0)
JOINED = (230, 140, 0)
LAYERS = {"Metal1": (120, 120, 120), "Metal2": (40, 90, 220), "Metal3": (0, 150, 60),
          "Metal4": (150, 60, 180), "Metal5": (200, 120, 0)}
MARGIN = 40.0


# Wires of each net in the DEF, as segments (layer, x1, y1, x2, y2) in microns.
def net_wires(path, scale):
    wires = {}
    name = None
    inside = False
    for line in open(path):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        if line.startswith("    - "):
            name = line.split()[1]
            wires[name] = []
        for part in re.split(r"\b(?:ROUTED|NEW)\b", line)[1:]:
            words = part.split()
            points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", part)
            x0 = y0 = None
            for x, y in points:
                x = int(x) if x != "*" else x0
                y = int(y) if y != "*" else y0
                if x0 is not None:
                    wires[name].append((words[0], x0 / scale, y0 / scale, x / scale, y / scale))
                x0, y0 = x, y
    return wires


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="routed DEF of the base release")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the ECO")
    parser.add_argument("--map", required=True, help="the ECO's spare map")
    parser.add_argument("--config", default="flow/config.tcl")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    settings = floorplan.flow_settings(arguments.config)
    masters = floorplan.read_lef([settings["tech_lef"], settings["cell_lef"]] + settings["macro_lefs"].split())
    placed = floorplan.read_def(arguments.def_file)
    components = placed["components"]

    joined = set()
    for line in open(arguments.map):
        words = line.split("#")[0].split()
        if len(words) == 3:
            joined.add(words[0].replace("[", "\\[").replace("]", "\\]"))
    missing = [name for name in joined if name not in components]
    if missing:
        sys.exit("cells of the map not in %s: %s" % (arguments.def_file, " ".join(missing[:3])))

    # WIRES THAT THE ECO DRAWS
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", open(arguments.def_file).read(4096)).group(1))
    before = net_wires(arguments.base, units)
    after = net_wires(arguments.def_file, units)
    changed = [name for name in after if after[name] != before.get(name)]
    segments = []
    for name in changed:
        old = set(before.get(name, []))
        segments += [segment for segment in after[name] if segment not in old]
    if not segments:
        sys.exit("no wire differs between %s and %s" % (arguments.base, arguments.def_file))

    # The picture covers the changed wires and the cells of the map, with a margin.
    xs = [x for segment in segments for x in segment[1::2]] + [components[name]["x"] for name in joined]
    ys = [y for segment in segments for y in segment[2::2]] + [components[name]["y"] for name in joined]
    left, right = min(xs) - MARGIN, max(xs) + MARGIN
    bottom, top = min(ys) - MARGIN, max(ys) + MARGIN
    scale = arguments.width / (right - left)
    height = int(round((top - bottom) * scale))
    image = numpy.zeros((height, arguments.width, 3)) + WHITE

    def paint(x1, y1, x2, y2, colour, grow=0):
        column1 = int((min(x1, x2) - left) * scale) - grow
        column2 = int((max(x1, x2) - left) * scale) + grow + 1
        row1 = height - int((max(y1, y2) - bottom) * scale) - grow
        row2 = height - int((min(y1, y2) - bottom) * scale) + grow + 1
        image[max(row1, 0):max(row2, 0), max(column1, 0):max(column2, 0)] = colour

    fillers = set(settings["filler_cells"].split())
    prefix = settings["spare_prefix"]
    for name, item in components.items():
        master = masters.get(item["master"])
        if item["x"] is None or master is None or item["master"] in fillers:
            continue
        width, depth = master["size"]
        if not (left - width < item["x"] < right and bottom - depth < item["y"] < top):
            continue
        colour = USED if name in joined and name.startswith(prefix) else JOINED if name in joined else \
            SPARE if name.startswith(prefix) else CELL
        paint(item["x"] + 0.1, item["y"] + 0.1, item["x"] + width - 0.1, item["y"] + depth - 0.1, colour)

    for layer in LAYERS:
        for segment in segments:
            if segment[0] == layer:
                paint(*segment[1:], LAYERS[layer], grow=1)
    others = sorted({segment[0] for segment in segments} - set(LAYERS))
    if others:
        sys.exit("changed wires on %s, which the picture does not draw" % " ".join(others))

    write_png(arguments.out, image, "flow/eco_picture.py: %d changed nets, %d cells of the map" % (len(changed), len(joined)))
    print("%d changed nets, %d cells of the map, window %.0f x %.0f um" % (len(changed), len(joined), right - left, top - bottom))


if __name__ == "__main__":
    main()
