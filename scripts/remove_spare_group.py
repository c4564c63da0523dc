#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--group", type=int, required=True)
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    text = open(arguments.def_file).read()
    name = re.escape("%sg%02d_" % (arguments.prefix, arguments.group))

    # The group's cells leave the components, and its tie nets the nets.
    removed = {}
    for section in ("COMPONENTS", "NETS"):
        match = re.search(r"^%s (\d+) ;\n(.*?)^END %s" % (section, section), text, re.M | re.S)
        statements = re.findall(r"^\s*- .*?;\n", match.group(2), re.M | re.S)
        kept = [statement for statement in statements if not re.match(r"\s*- %s" % name, statement)]
        removed[section] = len(statements) - len(kept)
        body = "%s %d ;\n%sEND %s" % (section, len(kept), "".join(kept), section)
        text = text[:match.start()] + body + text[match.end():]
    if removed["COMPONENTS"] == 0:
        sys.exit("no cell of group %d in %s" % (arguments.group, arguments.def_file))
    open(arguments.out, "w").write(text)
    print("group %d: %d cells and %d nets removed" % (arguments.group, removed["COMPONENTS"], removed["NETS"]))


if __name__ == "__main__":
    main()
