#!/usr/bin/env python3
import argparse
import hashlib
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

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
