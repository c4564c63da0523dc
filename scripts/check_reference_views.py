#!/usr/bin/env python3
import argparse
import os
import re
import sys

# LEF values are written to the database unit of 1 nm.
DIGITS = 3


def fail(reason):
    print("CHECK VIEWS_REFERENCE: FAIL (%s)" % reason)
    sys.exit(1)


def read(path):
    if not os.path.isfile(path):
        fail("no file %s" % path)
    return open(path).read()


def statements(text):
    """LEF statements of a block, each as its words, without the trailing semicolon."""
    return [line.strip().rstrip(";").split() for line in text.splitlines() if line.strip()]


def number(word):
    return round(float(word), DIGITS)


# ABSTRACT
def read_lef(path, design):
    text = read(path)
    macro = re.search(r"^MACRO %s\s*$(.*?)^END %s\s*$" % (re.escape(design), re.escape(design)), text, re.M | re.S)
    if not macro:
        fail("%s has no macro %s" % (path, design))
    body = macro.group(1)
    outside = text[:macro.start()] + text[macro.end():]

    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        name, block = match.group(1), match.group(2)
        ports = re.findall(r"^\s*PORT\s*$(.*?)^\s*END\s*$", block, re.M | re.S)
        if not ports:
            fail("%s: pin %s has no PORT" % (path, name))
        shapes = []
        for port in ports:
            layer = None
            for words in statements(port):
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] in ("RECT", "POLYGON"):
                    if layer is None:
                        fail("%s: pin %s has a shape before any layer" % (path, name))
                    shapes.append((layer, words[0], tuple(number(word) for word in words[1:])))
                else:
                    fail("%s: pin %s has the port statement '%s'" % (path, name, " ".join(words)))
        rest = re.sub(r"^\s*PORT\s*$.*?^\s*END\s*$", "", block, flags=re.M | re.S)
        kept = {"DIRECTION": None, "USE": None}
        other = []
        for words in statements(rest):
            if words[0] in kept:
                kept[words[0]] = " ".join(words[1:])
            else:
                other.append(" ".join(words))
        pins[name] = {"direction": kept["DIRECTION"], "use": kept["USE"], "shapes": sorted(shapes), "other": other}
    if not pins:
        fail("%s has no pins" % path)

    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        fail("%s has no SIZE" % path)
    without_pins = re.sub(r"^\s*PIN\s+(\S+)\s*$.*?^\s*END\s+\1\s*$", "", body, flags=re.M | re.S)
    obstructions = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", without_pins, re.M | re.S)
    heading = re.sub(r"^\s*OBS\s*$.*?^\s*END\s*$", "", without_pins, flags=re.M | re.S)
    heading = [" ".join(words) for words in statements(heading) if words[0] != "SIZE"]
    # The first line names the view's maker and is not compared.
    outside = [" ".join(words) for words in statements(outside.split("\n", 1)[1])]
    return {"size": (number(size.group(1)), number(size.group(2))), "pins": pins, "heading": heading,
            "outside": outside, "obstructions": obstruction_shapes(obstructions.group(1) if obstructions else "")}


def obstruction_shapes(text):
    shapes = {}
    layer = None
    for words in statements(text):
        if words[0] == "LAYER":
            layer = words[1]
            shapes.setdefault(layer, set())
        elif words[0] in ("RECT", "POLYGON") and layer:
            shapes[layer].add((words[0], tuple(number(word) for word in words[1:])))
    return shapes


def shape_text(shapes):
    if not shapes:
        return "no other shape"
    layer, kind, values = shapes[0]
    return "%s %s %s" % (layer, kind, " ".join("%.3f" % value for value in values))


# PIN ORDER
def compare_pin_order(reference, built):
    old, new = read(reference).splitlines(), read(built).splitlines()
    if old != new:
        line = next((i for i, (a, b) in enumerate(zip(old, new)) if a != b), min(len(old), len(new)))
        fail("pin order differs from line %d: '%s' in %s, '%s' in %s" % (
            line + 1, old[line] if line < len(old) else "(end)", reference,
            new[line] if line < len(new) else "(end)", built))
    print("pin order: %d lines, equal to %s" % (len(new), reference))


# OTHER DIFFERENCES
def listed(old, new):
    """Lines only in old and only in new, each in its order."""
    return [line for line in old if line not in new], [line for line in new if line not in old]


def information(reference, built, report):
    notes = []
    removed, added = listed(reference["outside"], built["outside"])
    notes += ["header: '%s' only in the reference" % line for line in removed]
    notes += ["header: '%s' only in the new LEF" % line for line in added]
    removed, added = listed(reference["heading"], built["heading"])
    notes += ["macro: '%s' only in the reference" % line for line in removed]
    notes += ["macro: '%s' only in the new LEF" % line for line in added]

    kinds = {}
    for name in sorted(reference["pins"]):
        removed, added = listed(reference["pins"][name]["other"], built["pins"][name]["other"])
        for line in removed:
            notes.append("pin %s: '%s' only in the reference" % (name, line))
        for line in added:
            notes.append("pin %s: '%s' only in the new LEF" % (name, line))
        for keyword in {line.split()[0] for line in removed + added}:
            kinds.setdefault(keyword, set()).add(name)

    layers = sorted(set(reference["obstructions"]) | set(built["obstructions"]))
    changed = []
    for layer in layers:
        old, new = reference["obstructions"].get(layer, set()), built["obstructions"].get(layer, set())
        if old != new:
            changed.append("%s %d to %d shapes, %d only in the reference and %d only in the new LEF"
                           % (layer, len(old), len(new), len(old - new), len(new - old)))
    notes += ["obstructions: " + line for line in changed]

    with open(report, "w") as out:
        out.write("".join(line + "\n" for line in notes))
    differing = set().union(*kinds.values()) if kinds else set()
    print("other differences: %d lines, listed in %s, on %d of %d pins" % (
        len(notes), report, len(differing), len(reference["pins"])))
    for keyword, names in sorted(kinds.items()):
        print("info: %s differs on %d pins, such as %s" % (keyword, len(names), sorted(names)[0]))
    for line in changed:
        print("info: obstructions on %s" % line)
    for line in notes:
        if line.startswith(("header:", "macro:")):
            print("info: " + line)
    if not notes:
        print("info: no other difference")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="folder of the reference release's views")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--design", default="nyanza_pfb")
    parser.add_argument("--report", required=True, help="file for the list of other LEF differences")
    args = parser.parse_args()

    reference_lef = os.path.join(args.reference, args.design + ".lef")
    compare_pin_order(os.path.join(args.reference, "pin_order.txt"), args.pin_order)
    reference, built = read_lef(reference_lef, args.design), read_lef(args.lef, args.design)

    # OUTLINE AND PINS
    if built["size"] != reference["size"]:
        fail("outline %.3f x %.3f um, the reference has %.3f x %.3f um" % (*built["size"], *reference["size"]))
    missing = sorted(set(reference["pins"]) - set(built["pins"]))
    extra = sorted(set(built["pins"]) - set(reference["pins"]))
    if missing or extra:
        fail("pin %s is %s" % ((missing or extra)[0], "missing" if missing else "not in the reference"))
    for name in sorted(reference["pins"]):
        old, new = reference["pins"][name], built["pins"][name]
        for key in ("direction", "use"):
            if old[key] != new[key]:
                fail("pin %s has %s %s, the reference %s" % (name, key, new[key], old[key]))
        if old["shapes"] != new["shapes"]:
            only_new = [shape for shape in new["shapes"] if shape not in old["shapes"]]
            only_old = [shape for shape in old["shapes"] if shape not in new["shapes"]]
            fail("pin %s has %d shapes, the reference %d; %s in the new LEF, %s in the reference" % (
                name, len(new["shapes"]), len(old["shapes"]), shape_text(only_new), shape_text(only_old)))
    shapes = sum(len(pin["shapes"]) for pin in built["pins"].values())
    print("lef: outline %.2f x %.2f um and %d pins (%d shapes, directions and uses) equal to %s" % (
        *built["size"], len(built["pins"]), shapes, reference_lef))

    information(reference, built, args.report)
    print("CHECK VIEWS_REFERENCE: PASS")


if __name__ == "__main__":
    main()
