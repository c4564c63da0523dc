#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

# Cells that only pass a signal on. A register's loads are counted through them, so a
# buffer tree from repair does not hide the gates that the register really drives.
PASS_THROUGH = re.compile(r"^sg13g2_(buf|dlygate4sd[0-9]|inv)_[0-9]+$")

# EXCLUDED NETS
# A register whose loads include one of these pins drives a control net, which is fanned
# out by a buffer tree, never by copies of the register.
EXCLUDED_PINS = {
    "CLK": "clock: a net into clock pins belongs to the clock tree, and a copied source would add skew",
    "A_CLK": "clock: SRAM clock pins are clock tree sinks",
    "RESET_B": "reset: the asynchronous clear is buffered as a tree and timed by recovery and removal",
    "SCE": "scan enable: the shift mode times the scan_en port to every SCE pin at 25 MHz, and the net is buffered",
}


def fail(reason):
    print("CHECK FANOUT: FAIL (%s)" % reason)
    sys.exit(1)


# SETTINGS
def flow_files():
    script = "source flow/config.tcl\nputs $cell_lef\nputs [join $macro_lefs \\n]\nputs [lindex $slow_libs 0]\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        fail("cannot read flow/config.tcl: %s" % result.stderr.strip())
    lines = result.stdout.split()
    return lines[:-1], lines[-1]


def read_lef_outputs(paths):
    outputs = {}
    for path in paths:
        if not os.path.isfile(path):
            fail("no LEF file %s" % path)
        macro = None
        pin = None
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs[macro] = set()
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                outputs[macro].add(pin)
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return outputs


def read_liberty_registers(path):
    if not os.path.isfile(path):
        fail("no Liberty file %s" % path)
    registers = set()
    cell = None
    for line in open(path, errors="replace"):
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
        elif cell and re.match(r"\s*ff\s*\(", line):
            registers.add(cell)
    if not registers:
        fail("no flip-flop cell in %s" % path)
    return registers


# DEF
def read_def(path):
    if not os.path.isfile(path):
        fail("no DEF at %s" % path)
    text = open(path, errors="replace").read()
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS (\d+) ;(.*?)^END NETS", text, re.M | re.S)
    if not components or not nets:
        fail("no COMPONENTS or NETS section in %s" % path)
    masters = {}
    for statement in components.group(1).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            fail("unread component statement: %s" % " ".join(words[:6]))
        masters[words[1]] = words[2]
    connections = {}
    for statement in nets.group(2).split(";"):
        body = statement.strip()
        if not body:
            continue
        match = re.match(r"-\s+(\S+)(.*)", body, re.S)
        if not match:
            fail("unread net statement: %s" % body[:80])
        name = match.group(1)
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2).split(" + ")[0])
        connections[name] = pins
    if len(connections) != int(nets.group(1)):
        fail("%s nets declared, %d read" % (nets.group(1), len(connections)))
    return masters, connections


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--limit", type=int, required=True)
    parser.add_argument("--report", required=True, help="every register output net and its loads")
    parser.add_argument("--clones", help="the clone records of the flow, printed if present")
    parser.add_argument("--top", type=int, default=20)
    args = parser.parse_args()

    lefs, liberty = flow_files()
    outputs = read_lef_outputs(lefs)
    registers = read_liberty_registers(liberty)
    masters, connections = read_def(args.def_path)

    # Each instance pin to its net, and each net to its driver and its sinks.
    net_of = {}
    sinks = {}
    for net, pins in connections.items():
        sinks[net] = []
        for inst, pin in pins:
            if inst == "PIN":
                sinks[net].append(("PIN", pin))
                continue
            master = masters.get(inst)
            if master is None:
                fail("net %s names an unknown instance %s" % (net, inst))
            if master not in outputs:
                fail("no LEF view of %s" % master)
            net_of[(inst, pin)] = net
            if pin not in outputs[master]:
                sinks[net].append((inst, pin))

    def loads(net, seen):
        found = []
        for inst, pin in sinks[net]:
            master = masters.get(inst, "")
            if PASS_THROUGH.match(master):
                for output in outputs[master]:
                    following = net_of.get((inst, output))
                    if following and following not in seen:
                        seen.add(following)
                        found += loads(following, seen)
            else:
                found.append((inst, pin))
        return found

    # REGISTER OUTPUTS
    rows = []
    excluded = {}
    for inst, master in masters.items():
        if master not in registers:
            continue
        for pin in sorted(outputs[master]):
            net = net_of.get((inst, pin))
            if net is None:
                continue
            reached = loads(net, {net})
            pins = {sink_pin for _, sink_pin in reached}
            reasons = [EXCLUDED_PINS[name] for name in sorted(pins & EXCLUDED_PINS.keys())]
            count = len(reached)
            rows.append((count, inst, pin, net, reasons))
            for reason in reasons:
                excluded.setdefault(reason, []).append(inst)
    if not rows:
        fail("no register in %s" % args.def_path)
    rows.sort(key=lambda row: (-row[0], row[1]))

    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as report:
        report.write("%-6s %-70s %-60s %s\n" % ("loads", "register", "net", "excluded"))
        for count, inst, pin, net, reasons in rows:
            label = ", ".join(reason.split(":")[0] for reason in reasons)
            report.write("%-6d %-70s %-60s %s\n" % (count, "%s/%s" % (inst, pin), net, label))

    # RESULTS
    judged = [row for row in rows if not row[4]]
    over = [row for row in judged if row[0] > args.limit]
    print("%s: %d register outputs, %d judged, limit %d loads" % (args.def_path, len(rows), len(judged), args.limit))
    for reason, insts in sorted(excluded.items()):
        print("excluded %d (%s), such as %s" % (len(insts), reason, insts[0]))
    print("")
    print("top %d datapath register outputs by loads (through buffers and inverters, scan load included):" % args.top)
    for count, inst, pin, net, reasons in judged[:args.top]:
        print("  %5d  %s/%s" % (count, inst, pin))
    print("")
    print("registers over %d loads: %d, most %d" % (args.limit, len(over), judged[0][0] if judged else 0))
    print("every register output: %s" % args.report)

    # CLONE RECORDS
    if args.clones and os.path.isfile(args.clones):
        print("")
        print("clone sets from %s:" % args.clones)
        for line in open(args.clones):
            print("  " + line.rstrip())
    else:
        print("no clone records at %s" % args.clones)
    print("")

    if over:
        fail("%d datapath registers drive more than %d loads, most %d (%s)" %
             (len(over), args.limit, over[0][0], over[0][1]))
    print("CHECK FANOUT: PASS")


if __name__ == "__main__":
    main()
