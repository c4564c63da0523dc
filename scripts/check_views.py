#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

INPUT_STREAM = re.compile(r"in_(valid|i\[\d+\]|q\[\d+\])$")
OUTPUT_STREAM = re.compile(r"out_(valid|record\[\d+\])$")
CORE_CLOCK = "clk_core"


def fail(reason):
    print("CHECK VIEWS: FAIL (%s)" % reason)
    sys.exit(1)


def read(path):
    if not os.path.isfile(path):
        fail("no file %s" % path)
    return open(path).read()


# NETLIST AND DIE
def netlist_ports(path, design):
    text = read(path)
    header = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(design), text, re.S)
    if not header:
        fail("%s has no module %s" % (path, design))
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", header.group(1), re.M):
        for name in (word.strip() for word in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports["%s[%d]" % (name, bit)] = direction
            else:
                ports[name] = direction
    if not ports:
        fail("%s declares no ports" % path)
    return ports


def die_size(path):
    text = read(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        fail("%s has no units or die area" % path)
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    return (x1 - x0) / scale, (y1 - y0) / scale


# ABSTRACT
def check_lef(path, design, ports, size):
    text = read(path)
    macro = re.search(r"^MACRO %s\s*$(.*?)^END %s\s*$" % (re.escape(design), re.escape(design)), text, re.M | re.S)
    if not macro:
        fail("%s has no macro %s" % (path, design))
    body = macro.group(1)
    found = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not found:
        fail("%s has no SIZE" % path)
    width, height = float(found.group(1)), float(found.group(2))
    if abs(width - size[0]) > 0.005 or abs(height - size[1]) > 0.005:
        fail("LEF size %.2f x %.2f against die %.2f x %.2f" % (width, height, *size))

    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        shapes = "".join(re.findall(r"^\s*PORT\s*$(.*?)^\s*END\s*$", pin, re.M | re.S))
        pins[name] = (re.findall(r"LAYER\s+(\S+)\s*;", shapes), re.search(r"USE\s+(\w+)", pin))
    missing = sorted(set(ports) - set(pins))
    if missing:
        fail("LEF lacks %d ports, first %s" % (len(missing), missing[0]))
    bare = sorted(name for name in ports if not pins[name][0])
    if bare:
        fail("LEF pin %s has no shape" % bare[0])
    supplies = {name: layers for name, (layers, use) in pins.items()
                if use and use.group(1) in ("POWER", "GROUND")}
    if sorted(supplies) != ["VDD", "VSS"] or any(set(layers) != {"TopMetal1"} for layers in supplies.values()):
        fail("LEF supplies are %s, not VDD and VSS on TopMetal1" % supplies)
    obstructions = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    if not obstructions:
        fail("LEF has no obstructions")
    blocked = re.findall(r"LAYER\s+(\S+)\s*;", obstructions.group(1))
    if "TopMetal2" in blocked or "TopMetal2" in (layer for layers, _ in pins.values() for layer in layers):
        fail("LEF uses TopMetal2")
    sides = {}
    for name in ports:
        for layer in set(pins[name][0]):
            sides[layer] = sides.get(layer, 0) + 1
    print("lef: size %.2f x %.2f um, %d signal pins (%s), supplies VDD VSS on TopMetal1, obstructions on %s"
          % (width, height, len(ports), ", ".join("%s %d" % item for item in sorted(sides.items())),
             " ".join(blocked)))


# TIMING MODEL
def model_arcs(path, design):
    environment = dict(os.environ, TIMING_MODEL=os.path.abspath(path), TIMING_CELL=design)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "read_timing_model.tcl")
    result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script], env=environment,
                            capture_output=True, text=True)
    lines = result.stdout.splitlines()
    errors = [line for line in lines + result.stderr.splitlines() if line.startswith("Error")]
    if result.returncode != 0 or errors:
        fail("%s does not read back: %s" % (path, (errors or [result.stderr.strip()])[0]))
    ports = {}
    arcs = set()
    for line in lines:
        words = line.split()
        if words[:1] == ["port"] and len(words) == 3:
            ports[words[1]] = words[2]
        elif words[:1] == ["arc"] and len(words) == 4:
            arcs.add(tuple(words[1:]))
    return ports, arcs


# The first entry of every table of one kind of arc, at the smallest slew and load.
def first_entries(text, pattern, timing_type, tables):
    values = []
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        if not pattern.match(match.group(1)):
            continue
        depth, end = 1, match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, end)
            depth += 1 if brace.group() == "{" else -1
            end = brace.end()
        for timing in re.split(r"\btiming\s*\(\s*\)", text[match.end():end])[1:]:
            if not re.search(r'related_pin\s*:\s*"%s"' % CORE_CLOCK, timing):
                continue
            if not re.search(r"timing_type\s*:\s*%s\s*;" % timing_type, timing):
                continue
            for table in tables:
                for first in re.findall(r'\b%s\s*\([^)]*\)\s*\{\s*values\s*\(\s*"([-\d.eE+]+)' % table, timing):
                    values.append(float(first))
    return values


def check_model(path, design, ports):
    model_ports, arcs = model_arcs(path, design)
    missing = sorted(set(ports) - set(model_ports))
    if missing:
        fail("%s lacks %d ports, first %s" % (path, len(missing), missing[0]))
    wrong = sorted(name for name in ports if model_ports[name] != ports[name])
    if wrong:
        fail("%s gives %s the direction %s" % (path, wrong[0], model_ports[wrong[0]]))
    inputs = sorted(name for name in ports if INPUT_STREAM.match(name))
    outputs = sorted(name for name in ports if OUTPUT_STREAM.match(name))
    if not inputs or not outputs:
        fail("the netlist has no in_* or out_* ports")
    for name in inputs:
        if (CORE_CLOCK, name, "setup") not in arcs:
            fail("%s has no setup arc from %s to %s" % (path, CORE_CLOCK, name))
    for name in outputs:
        if (CORE_CLOCK, name, "Reg_Clk_to_Q") not in arcs:
            fail("%s has no clock-to-output arc from %s to %s" % (path, CORE_CLOCK, name))

    text = read(path)
    setup = first_entries(text, INPUT_STREAM, "setup_rising", ("rise_constraint", "fall_constraint"))
    hold = first_entries(text, INPUT_STREAM, "hold_rising", ("rise_constraint", "fall_constraint"))
    output = first_entries(text, OUTPUT_STREAM, "rising_edge", ("cell_rise", "cell_fall"))
    if not setup or not hold or not output:
        fail("%s has no tables on the stream ports" % path)
    counts = {}
    for _, _, role in arcs:
        counts[role] = counts.get(role, 0) + 1
    return {"ports": len(model_ports), "counts": counts, "inputs": len(inputs), "outputs": len(outputs),
            "setup": max(setup), "hold": max(hold), "output": (min(output), max(output))}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--design", default="nyanza_pfb")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    args = parser.parse_args()

    ports = netlist_ports(args.netlist, args.design)
    check_lef(os.path.join(args.views, args.design + ".lef"), args.design, ports, die_size(args.def_file))

    # The fast model must give earlier outputs than the slow one, which it does not when it
    # was written with the slow corner loaded.
    results = {}
    for corner in args.corners:
        path = os.path.join(args.views, "%s_%s.lib" % (args.design, corner))
        results[corner] = result = check_model(path, args.design, ports)
        print("%s: %d ports, arcs %s, in_* setup to %s up to %.3f ns (%d ports), hold up to %.3f ns, "
              "out_* clock to output %.3f to %.3f ns (%d ports)"
              % (os.path.basename(path), result["ports"],
                 " ".join("%s %d" % item for item in sorted(result["counts"].items())), CORE_CLOCK,
                 result["setup"], result["inputs"], result["hold"], *result["output"], result["outputs"]))
    if "slow" in results and "fast" in results and results["fast"]["output"][1] >= results["slow"]["output"][0]:
        fail("the fast clock to output reaches %.3f ns, the slow one starts at %.3f ns"
             % (results["fast"]["output"][1], results["slow"]["output"][0]))

    if "create_clock" not in read(os.path.join(args.views, args.design + ".sdc")):
        fail("the SDC creates no clock")
    listed = [line.split()[1] for line in read(os.path.join(args.views, "pin_order.txt")).splitlines()[1:]]
    if sorted(listed) != sorted(ports):
        fail("the pin order lists %d pins for %d ports" % (len(listed), len(ports)))
    print("CHECK VIEWS: PASS")


if __name__ == "__main__":
    main()
