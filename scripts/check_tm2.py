#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as kdb

LAYER_NAME = "TopMetal2"


def fail(reason):
    print("CHECK TM2: FAIL (%s)" % reason)
    sys.exit(1)


# The GDS layer numbers of TopMetal2 in the kit's layer map, for every purpose and label.
def layer_numbers(map_path):
    if not os.path.isfile(map_path):
        fail("no layer map at %s" % map_path)
    numbers = set()
    for line in open(map_path):
        words = line.split()
        if len(words) < 4 or words[0].startswith("#"):
            continue
        name = words[1].split("/")[0] if words[0] == "NAME" else words[0]
        if name == LAYER_NAME:
            numbers.add(int(words[2]))
    if not numbers:
        fail("the layer map names no %s" % LAYER_NAME)
    return numbers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layer-map", required=True)
    args = parser.parse_args()

    numbers = layer_numbers(args.layer_map)
    if not os.path.isfile(args.gds):
        fail("no GDS at %s" % args.gds)
    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail("cannot read %s: %s" % (args.gds, error))
    tops = list(layout.top_cells())
    if not tops:
        fail("no top cell in %s" % args.gds)
    print("%s: top cell %s, %s on GDS layer %s" % (args.gds, ", ".join(cell.name for cell in tops), LAYER_NAME,
                                                    ", ".join(str(number) for number in sorted(numbers))))

    # Shapes are counted through the hierarchy of every top cell, macros included.
    found = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in numbers:
            continue
        for top in tops:
            shapes = top.begin_shapes_rec(index)
            count = 0
            holders = set()
            while not shapes.at_end():
                count += 1
                if len(holders) < 5:
                    holders.add(layout.cell(shapes.cell_index()).name)
                shapes.next()
            if count:
                print("  %d on %d/%d under %s, in cells such as %s" % (
                    count, info.layer, info.datatype, top.name, ", ".join(sorted(holders))))
            found += count

    if found:
        fail("%d %s on %s" % (found, "shape" if found == 1 else "shapes", LAYER_NAME))
    print("no shape on %s" % LAYER_NAME)
    print("CHECK TM2: PASS")


if __name__ == "__main__":
    main()
