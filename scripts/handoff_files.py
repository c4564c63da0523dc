#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True)
    parser.add_argument("--check", help="a release record whose table of sums the files must match")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    recorded = {}
    if args.check:
        if not os.path.isfile(args.check):
            print("handoff files: FAIL (no record %s)" % args.check)
            sys.exit(1)
        lines = open(args.check).read().splitlines()
        for index, line in enumerate(lines):
            name = re.match(r"^   \* - ``(\S+)``$", line)
            if name and index + 2 < len(lines):
                digest = re.match(r"^     - ``([0-9a-f]{64})``$", lines[index + 2])
                if digest:
                    recorded[name.group(1)] = digest.group(1)

    rows = []
    for name in args.files:
        path = os.path.join(args.root, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            print("handoff files: FAIL (no file or an empty one at %s)" % path)
            sys.exit(1)
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        rows.append((name, os.path.getsize(path), digest.hexdigest()))

    if args.check:
        for name, size, digest in rows:
            if name not in recorded:
                print("handoff files: FAIL (%s is not listed in %s)" % (name, args.check))
                sys.exit(1)
            if recorded[name] != digest:
                print("handoff files: FAIL (%s has SHA-256 %s, %s gives %s)" % (name, digest, args.check, recorded[name]))
                sys.exit(1)
            print("handoff files: %s has the SHA-256 of %s" % (name, args.check))
        return

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - file")
    print("     - bytes")
    print("     - SHA-256")
    for name, size, digest in rows:
        print("   * - ``%s``" % name)
        print("     - {:,}".format(size))
        print("     - ``%s``" % digest)


if __name__ == "__main__":
    main()
