#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

CORNERS = ("slow", "typical", "fast")
KINDS = ("port", "buffer", "gate", "mux", "flop", "sram", "other")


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


# The clock-path transition limits of a mode, following the SDC files that it sources.
# A limit is kept only in the plain form set_max_transition -clock_path VALUE [all_clocks].
def clock_limits(path, seen=()):
    if not os.path.isfile(path):
        fail("no SDC at %s" % path)
    limits = []
    for number, words in commands(path):
        where = "%s:%d" % (path, number)
        if words[0] == "source" and words[-1].endswith(".sdc"):
            if words[-1] in seen:
                fail("%s sources %s again" % (where, words[-1]))
            limits += clock_limits(words[-1], seen + (path,))
        elif words[0] == "set_max_transition" and "-clock_path" in words:
            text = " ".join(words)
            match = re.fullmatch(r"set_max_transition -clock_path ([0-9.]+) \[all_clocks\]", text)
            if not match:
                fail("%s: cannot read '%s'" % (where, text))
            limits.append((float(match.group(1)), where))
    return limits


# One OpenROAD session of the check script with the given settings. Returns an error or None.
def run_session(script, settings, table, log, args):
    if os.path.exists(table):
        os.remove(table)
    environment = dict(os.environ)
    environment.update(settings)
    command = [args.openroad, "-exit", "-no_init", "-no_splash", "-threads", "1", script]
    with open(log, "w") as output:
        try:
            status = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            return "timed out after %d s, see %s" % (args.timeout, log)
    if status != 0:
        return "openroad ended with exit %d, see %s" % (status, log)
    if not os.path.isfile(table):
        return "openroad wrote no table, see %s" % log
    return None


def measure(mode, sdc, args):
    table = os.path.join(args.work, "clock_slew_%s.tsv" % mode)
    log = os.path.join(args.work, "clock_slew_%s.log" % mode)
    error = run_session(args.script, {
        "CLOCK_SLEW_DEF": args.def_file,
        "CLOCK_SLEW_SDC": sdc,
        "CLOCK_SLEW_SPEF": " ".join("%s %s" % item for item in args.spef.items()),
        "CLOCK_SLEW_TABLE": table,
    }, table, log, args)
    return mode, error, None if error else table


def read_table(path):
    slews = []
    unannotated = []
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "unannotated" and len(fields) == 2:
            unannotated.append(fields[1])
        elif fields[0] == "slew" and len(fields) == 6 and fields[1] in CORNERS and fields[3] in KINDS:
            try:
                slews.append((fields[1], fields[2], fields[3], fields[4], float(fields[5])))
            except ValueError:
                fail("%s:%d: unread slew '%s'" % (path, number, fields[5]))
        else:
            fail("%s:%d: unread line" % (path, number))
    return slews, unannotated


# Register clock arrivals of one corner, from a session with that corner alone.
def measure_skew(corner, sdc, args):
    table = os.path.join(args.work, "clock_skew_%s.tsv" % corner)
    log = os.path.join(args.work, "clock_skew_%s.log" % corner)
    error = run_session(args.skew_script, {
        "CLOCK_SLEW_DEF": args.def_file,
        "CLOCK_SLEW_SDC": sdc,
        "CLOCK_SKEW_SPEF": args.spef[corner],
        "CLOCK_SKEW_CORNER": corner,
        "CLOCK_SKEW_TABLE": table,
    }, table, log, args)
    if error:
        return corner, error, None
    arrivals = {}
    for number, line in enumerate(open(table), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 5 or fields[0] != "arrival" or fields[1] != corner:
            fail("%s:%d: unread line" % (table, number))
        try:
            arrivals.setdefault(fields[2], []).append((float(fields[4]), fields[3]))
        except ValueError:
            fail("%s:%d: unread arrival '%s'" % (table, number, fields[4]))
    if not arrivals:
        return corner, "no register clock arrival measured, see %s" % log, None
    return corner, None, arrivals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--mode", action="append", required=True, help="NAME=SDC")
    parser.add_argument("--spef", action="append", required=True, help="CORNER=SPEF")
    parser.add_argument("--work", required=True)
    parser.add_argument("--script", default="scripts/check_clock_slew.tcl")
    parser.add_argument("--skew-script", default="scripts/check_clock_skew.tcl")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--skew-limit", type=float, required=True,
                        help="largest spread of register clock arrivals of one clock at any corner, ns")
    args = parser.parse_args()

    # INPUTS
    modes = dict(item.split("=", 1) for item in args.mode)
    args.spef = dict(item.split("=", 1) for item in args.spef)
    if sorted(args.spef) != sorted(CORNERS):
        fail("parasitics given for %s, not for each of %s" % (", ".join(sorted(args.spef)), ", ".join(CORNERS)))
    for path in [args.def_file, args.script] + list(args.spef.values()):
        if not os.path.isfile(path):
            fail("no file at %s" % path)
    limits = {}
    for mode, sdc in modes.items():
        found = clock_limits(sdc)
        if not found:
            fail("the %s SDC (%s) sets no set_max_transition -clock_path" % (mode, sdc))
        limits[mode] = min(found)
        print("%s: limit %.3f ns from %s" % (mode, limits[mode][0], limits[mode][1]))
    print("layout %s" % args.def_file)
    for corner in CORNERS:
        print("%s parasitics %s" % (corner, args.spef[corner]))
    os.makedirs(args.work, exist_ok=True)

    # MEASUREMENT
    with ThreadPoolExecutor(max_workers=len(modes) + len(CORNERS)) as pool:
        results = list(pool.map(lambda item: measure(item[0], item[1], args), modes.items()))
        skew_results = list(pool.map(lambda corner: measure_skew(corner, modes["func"], args), CORNERS))
    for corner, error, arrivals in skew_results:
        if error:
            fail("skew at %s: %s" % (corner, error))
    for mode, error, table in results:
        if error:
            fail("%s: %s" % (mode, error))

    # VERDICT
    over = []
    skews = []
    print("%-6s %-8s %7s %10s %10s %10s  %s" % ("mode", "corner", "pins", "limit_ns", "worst_ns", "over", "worst pin"))
    for mode, error, table in results:
        limit = limits[mode][0]
        slews, unannotated = read_table(table)
        if unannotated:
            fail("%s: %d pins of clock nets without parasitics, first %s" % (mode, len(unannotated), unannotated[0]))
        for corner in CORNERS:
            pins = [row for row in slews if row[0] == corner]
            if not pins:
                fail("%s: no clock pin measured at the %s corner" % (mode, corner))
            for kind in ("flop", "buffer"):
                if not any(row[2] == kind for row in pins):
                    fail("%s: no %s clock pin at the %s corner" % (mode, kind, corner))
            worst = max(pins, key=lambda row: row[4])
            missed = [row for row in pins if row[4] > limit]
            over += [(mode,) + row for row in missed]
            print("%-6s %-8s %7d %10.3f %10.3f %10d  %s" % (mode, corner, len(pins), limit, worst[4], len(missed), worst[3]))
        for kind in KINDS:
            rows = [row for row in slews if row[0] == "slow" and row[2] == kind]
            if rows:
                worst = max(rows, key=lambda row: row[4])
                print("  %-6s %-6s %5d pins, worst at slow %.3f ns at %s" % (mode, kind, len(rows), worst[4], worst[3]))


    # CLOCK SKEW
    # The spread of register clock arrivals of each clock, at each corner, in the functional mode.
    for corner, error, arrivals in skew_results:
        for clock, rows in sorted(arrivals.items()):
            rows.sort()
            spread = rows[-1][0] - rows[0][0]
            print("skew %-8s %-9s %.3f ns over %d registers (limit %.3f), earliest %s, latest %s"
                  % (corner, clock, spread, len(rows), args.skew_limit, rows[0][1], rows[-1][1]))
            if spread > args.skew_limit:
                skews.append("%s %s %.3f ns" % (corner, clock, spread))

    if skews:
        fail("clock skew over %.3f ns: %s" % (args.skew_limit, ", ".join(skews)))
    if over:
        print("pins over the limit:")
        for mode, corner, clocks, kind, pin, slew in sorted(over, key=lambda row: -row[5]):
            print("  %-6s %-8s %-9s %-7s %.3f ns  %s" % (mode, corner, clocks, kind, slew, pin))
        fail("%d clock pin slews over the limit" % len(over))
    print("CHECK CLOCK_SLEW: PASS")


if __name__ == "__main__":
    main()
