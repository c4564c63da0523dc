#!/usr/bin/env python3
import argparse
import os
import re
import sys


def fail(reason):
    print("saif_pins: FAIL (%s)" % reason)
    sys.exit(1)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# NET ACTIVITY
# The simulator writes the nets of each module scope, and none of the cells of the kit's
# models, so the nets of the netlist's top scope carry all of its activity.
UNITS = {"1 fs": 1e-15, "1 ps": 1e-12, "1 ns": 1e-9}
NET_LINE = re.compile(r"\((\S+)((?: \([A-Z0-9]+ \d+\))+)\)$")


def read_nets(path, scope):
    if not os.path.isfile(path):
        fail("no SAIF at %s" % path)
    duration = None
    timescale = None
    path_now = []
    inside = None
    nets = {}
    with open(path) as saif:
        for number, line in enumerate(saif, 1):
            text = line.strip()
            if text.startswith("(DURATION "):
                duration = int(text.split()[1].rstrip(")"))
            elif text.startswith("(TIMESCALE "):
                timescale = text[len("(TIMESCALE "):-1]
            elif text.startswith("(INSTANCE "):
                path_now.append(unescape(text.split(None, 1)[1]))
            elif text == "(NET":
                inside = "/".join(path_now) == scope
            elif text == ")":
                if inside is not None:
                    inside = None
                elif path_now:
                    path_now.pop()
            elif inside:
                match = NET_LINE.match(text)
                if not match:
                    fail("%s:%d: unread net line" % (path, number))
                counts = dict(re.findall(r"\(([A-Z0-9]+) (\d+)\)", match.group(2)))
                for key in ("T0", "T1", "TX", "TC"):
                    if key not in counts:
                        fail("%s:%d: net without %s" % (path, number, key))
                nets[unescape(match.group(1))] = counts
    if duration is None or timescale not in UNITS:
        fail("%s has no duration or time scale" % path)
    if not nets:
        fail("%s has no nets in scope %s" % (path, scope))
    return duration, timescale, nets


# CONNECTIONS
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_connections(path):
    if not os.path.isfile(path):
        fail("no DEF at %s" % path)
    connections = {}
    section = None
    name = None
    header = ""
    reading = False
    with open(path) as layout:
        for line in layout:
            text = line.strip()
            if section is None:
                if text.startswith("NETS "):
                    section = "NETS"
                continue
            if text == "END " + section:
                if name is not None:
                    connections[name] = CONNECTION.findall(header)
                section = None
                name = None
                continue
            if text.startswith("- "):
                if name is not None:
                    connections[name] = CONNECTION.findall(header)
                name = unescape(text.split()[1])
                text = text[2 + len(text.split()[1]):]
                header = ""
                reading = True
            if reading:
                header += " " + re.split(r"[+;]", text)[0]
                reading = "+" not in text and ";" not in text
    if not connections:
        fail("%s has no nets" % path)
    ports = {unescape(pin) for pins in connections.values() for instance, pin in pins if instance == "PIN"}
    return connections, ports


# The breakdown's form of a pin: hierarchy and pin joined by dots, brackets and dollar signs
# escaped, then toggles a second and the share of time at 1, as the power estimate takes them.
def activity_line(name, counts, duration, seconds):
    name = re.sub(r"([\[\]$])", r"\\\1", name)
    return 'set "::so::activity(%s)" {%.6g %.6g}' % (name, int(counts["TC"]) / seconds, int(counts["T1"]) / duration)


def saif_line(name, counts):
    return "(%s (T0 %s) (T1 %s) (TX %s) (TC %s))" % (name, counts["T0"], counts["T1"], counts["TX"], counts["TC"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--saif", required=True)
    parser.add_argument("--scope", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--activity", required=True)
    args = parser.parse_args()

    duration, timescale, nets = read_nets(args.saif, args.scope)
    connections, ports = read_connections(args.def_file)

    # PINS
    # Every cell pin takes the activity of its net, as the simulation had no delays.
    instances = {}
    missing = []
    for net, pins in connections.items():
        pins = [(unescape(instance), pin) for instance, pin in pins]
        if not any(instance != "PIN" for instance, _ in pins):
            continue
        if net not in nets:
            missing.append(net)
            continue
        for instance, pin in pins:
            if instance != "PIN":
                instances.setdefault(instance, []).append((unescape(pin), nets[net]))
    if missing:
        fail("%d nets of the DEF are not in the simulation, first %s" % (len(missing), missing[0]))
    absent = [port for port in ports if port not in nets]
    if absent:
        fail("%d ports are not in the simulation, first %s" % (len(absent), absent[0]))

    # WRITE
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DESIGN )", "(DIVIDER / )",
             "(TIMESCALE %s)" % timescale, "(DURATION %d)" % duration]
    scope = args.scope.split("/")
    lines += ["(INSTANCE %s" % name for name in scope]
    lines += ["(NET"] + [saif_line(port, nets[port]) for port in sorted(ports)] + [")"]
    for instance in sorted(instances):
        lines += ["(INSTANCE %s" % instance, "(NET"]
        lines += [saif_line(pin, counts) for pin, counts in sorted(instances[instance])]
        lines += [")", ")"]
    lines += [")"] * len(scope) + [")"]
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    seconds = duration * UNITS[timescale]
    lines = [activity_line(port, nets[port], duration, seconds) for port in sorted(ports)]
    for instance in sorted(instances):
        lines += [activity_line("%s.%s" % (instance, pin), counts, duration, seconds)
                  for pin, counts in sorted(instances[instance])]
    with open(args.activity, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("saif_pins: %d ports and %d cells with %d pins, %.1f us simulated"
          % (len(ports), len(instances), sum(len(pins) for pins in instances.values()), seconds * 1e6))


if __name__ == "__main__":
    main()
