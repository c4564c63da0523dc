#!/usr/bin/env python3
import argparse
import os
import sys


def fail(reason):
    print("CHECK CLOCK_SLEW: FAIL (%s)" % reason)
    sys.exit(1)


# Tcl commands of an SDC file, with continued lines joined and comments left out.
def commands(path):
    start = None
    joined = ""
    for number, line in enumerate(open(path), 1):
        if start is None:
            start = number
        line = line.rstrip("\n")
        if line.endswith("\\"):
            joined += line[:-1] + " "
            continue
        for command in (joined + line).split(";"):
            words = command.split()
            if words and not words[0].startswith("#"):
                yield start, words
        start = None
        joined = ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc", nargs="+")
    args = parser.parse_args()

    limits = []
    for path in args.sdc:
        if not os.path.isfile(path):
            fail("no SDC at %s" % path)
        for number, words in commands(path):
            if words[0] == "set_max_transition" and "-clock_path" in words:
                limits.append("%s:%d: %s" % (path, number, " ".join(words)))
    print("read %s" % ", ".join(args.sdc))

    if not limits:
        print("The SDC sets no clock-path slew limit (set_max_transition -clock_path), so there is none to measure.")
        print("CHECK CLOCK_SLEW: PASS")
        return

    # A limit on clock paths must be measured on the final layout at every corner and mode.
    # That measurement is not written yet, so a limit in the SDC fails here until it is.
    for limit in limits:
        print(limit)
    fail("the SDC limits the clock-path slew, and no measurement of it is written")


if __name__ == "__main__":
    main()
