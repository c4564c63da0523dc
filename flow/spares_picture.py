#!/usr/bin/env python3
import argparse
import os
import struct
import sys
import zlib

import numpy

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import check_floorplan as floorplan  # noqa: E402

WHITE = (255, 255, 255)
MACRO = (176, 190, 214)
REACH = (240, 150, 150)
GROUP = (200, 0, 0)


def write_png(path, image, generator):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as output:
        output.write(b"\x89PNG\r\n\x1a\n")
        output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        output.write(chunk(b"tEXt", b"Software\x00" + generator.encode()))
        output.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        output.write(chunk(b"IEND", b""))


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
    groups, _ = floorplan.spare_groups(settings, placed)
    if not groups:
        sys.exit("no spare groups in %s" % arguments.def_file)

    x1, y1, x2, y2 = placed["die"]
    scale = arguments.width / (x2 - x1)
    height = int(round((y2 - y1) * scale))
    image = numpy.zeros((height, arguments.width, 3)) + WHITE

    def box(left, bottom, right, top):
        return (int(left * scale), height - int(top * scale), max(int(right * scale), int(left * scale) + 1),
                max(height - int(bottom * scale), height - int(top * scale) + 1))

    # Logic cells shade the picture by their area in bins of four pixels, so the shade
    # follows the placed density.
    fillers = set(settings["filler_cells"].split())
    density = numpy.zeros((height // 4 + 1, arguments.width // 4 + 1))
    components = placed["components"]
    for name, item in components.items():
        master = masters[item["master"]]
        if item["x"] is None or item["master"] in fillers or master["block"]:
            continue
        width, cell_height = master["size"]
        column = int((item["x"] + width / 2) * scale) // 4
        row = (height - 1 - int((item["y"] + cell_height / 2) * scale)) // 4
        density[row, column] += width * cell_height * scale * scale / 16.0
    shade = numpy.kron(numpy.clip(density, 0.0, 1.0), numpy.ones((4, 4)))[:height, :arguments.width, None]
    image = image * (1.0 - 0.6 * shade)

    for name, item in components.items():
        if masters[item["master"]]["block"]:
            left, top, right, bottom = box(*floorplan.macro_box(placed, masters, name))
            image[top:bottom, left:right] = MACRO

    # The reach of each group, and the group itself.
    reach = float(settings["spare_reach"])
    core = floorplan.core_box(placed)
    centers = []
    for names in groups.values():
        cells = [components[name] for name in names]
        left = min(cell["x"] for cell in cells)
        bottom = min(cell["y"] for cell in cells)
        right = max(cell["x"] + masters[cell["master"]]["size"][0] for cell in cells)
        top = max(cell["y"] + masters[cell["master"]]["size"][1] for cell in cells)
        centers.append(((left + right) / 2, (bottom + top) / 2, (left, bottom, right, top)))
    corners = [(1, 0), (0, 1), (-1, 0), (0, -1), (1, 0)]
    for x, y, _ in centers:
        for (ax, ay), (bx, by) in zip(corners, corners[1:]):
            for step in numpy.linspace(0.0, 1.0, int(2 * reach * scale)):
                px = x + reach * (ax + (bx - ax) * step)
                py = y + reach * (ay + (by - ay) * step)
                if core[0] <= px <= core[2] and core[1] <= py <= core[3]:
                    image[height - 1 - int(py * scale), int(px * scale)] = REACH
    for _, _, outline in centers:
        left, top, right, bottom = box(*outline)
        image[top - 1:bottom + 1, left - 1:right + 1] = GROUP

    write_png(arguments.out, image, "flow/spares_picture.py")
    print("%s: %d spare groups on %d x %d pixels" % (arguments.out, len(centers), arguments.width, height))


if __name__ == "__main__":
    main()
