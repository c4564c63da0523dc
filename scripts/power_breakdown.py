#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
CLASSES = ("clock-tree buffers", "clock gates", "gated registers", "free-running registers",
           "lockup latches", "logic", "data buffers", "SRAM macros", "decap and fill")
SHORT = {"clock-tree buffers": "tree", "clock gates": "gates", "gated registers": "gated reg",
         "free-running registers": "free reg", "lockup latches": "latches", "logic": "logic",
         "data buffers": "buffers", "SRAM macros": "SRAM", "decap and fill": "decap, fill"}
REGISTER_CLASSES = ("gated registers", "free-running registers")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
# Repair also inserts inverter pairs at the top level, which count as data buffers.
REPAIR_NAME = re.compile(r"(rebuffer|split|fanout|hold|wire|max_length|max_cap|load_slew|input|output)\d+$")
CLOCK_TOLERANCE = 0.005


def fail(reason):
    print("power_breakdown: FAIL (%s)" % reason)
    sys.exit(1)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# ACCESSES THE SCHEDULE NEEDS
# Reads and writes per 704-cycle frame at the full FM rate, by macro instance.
# - Each bin reads one word of all three history memories, so each takes 256 reads. A hop's
#   128 samples fall in one 256-sample block, which lies in one memory, so every memory
#   takes 128 writes in one hop of three, 42.7 a frame on average.
# - Bin k reads coefficient words k and 255 - k, 512 reads.
# - Stages 1 and 2 of the FFT each read and write one word of two samples per sample pair.
# - The detector reads and writes each bin's state word once.
# - A snapshot frame writes 256 words into the one quality memory that holds its slot. At a
#   snapshot period of 0 each memory takes 256 writes in four frames of eight, 128 a frame.
# Host accesses come on top and are not part of the schedule.
NEEDED = (
    (r"u_input\.g_history\[[0-2]\]\.u_memory\.u_macro", 256, 128 / 3),
    (r"u_fir\.u_coefficients\.u_macro", 512, 0),
    (r"u_fft\.u_front\.u_delay_memory\.u_macro", 256, 256),
    (r"u_detector\.u_state\.u_macro", 256, 256),
    (r"u_quality\.u_memory_[01]\.u_macro", 0, 128),
)
FRAME_CYCLES = 704


# POWER TABLE
def read_power(path):
    if not os.path.isfile(path):
        fail("no power table at %s" % path)
    rows = collections.OrderedDict()
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        for column in COLUMNS:
            if column not in header:
                fail("%s: missing column %s" % (path, column))
        index = [header.index(column) for column in COLUMNS]
        for number, line in enumerate(table, 2):
            line = line.rstrip("\n")
            if not line:
                continue
            fields = line.split("\t")
            if len(fields) != len(header):
                fail("%s:%d: %d fields against %d columns" % (path, number, len(fields), len(header)))
            name, cell = fields[index[0]], fields[index[1]]
            try:
                internal, switching, leakage, total = (float(fields[i]) for i in index[2:])
            except ValueError:
                fail("%s:%d: unread power figure" % (path, number))
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
                fail("%s:%d: %s internal, switching and leakage do not add up to its total"
                     % (path, number, name))
            if name in rows:
                fail("%s:%d: %s listed twice" % (path, number, name))
            rows[name] = {"cell": cell, "internal": internal, "switching": switching,
                          "leakage": leakage, "total": total}
    if not rows:
        fail("%s holds no instance" % path)
    return rows


# ACTIVITY
# One Tcl line a pin: set "::so::activity(PIN)" {TOGGLES_PER_S STATIC_PROBABILITY}. A Tcl
# block that applies them may follow the last one, and is skipped when its braces balance.
ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    if not os.path.isfile(path):
        fail("no activity file at %s" % path)
    pins = {}
    trailer = None
    with open(path) as activity:
        for number, line in enumerate(activity, 1):
            line = line.strip()
            if not line:
                continue
            if trailer is None and re.match(r"(foreach|proc) ", line):
                trailer = 0
            if trailer is not None:
                if line.startswith('set "::so::activity('):
                    fail("%s:%d: pin line after the Tcl block" % (path, number))
                trailer += line.count("{") - line.count("}")
                continue
            match = ACTIVITY_LINE.match(line)
            if not match:
                fail("%s:%d: unread line: %s" % (path, number, line[:80]))
            try:
                rate, probability = float(match.group(2)), float(match.group(3))
            except ValueError:
                fail("%s:%d: unread activity figures" % (path, number))
            if rate < 0 or not 0 <= probability <= 1:
                fail("%s:%d: activity out of range" % (path, number))
            pin = unescape(match.group(1))
            if pin in pins:
                fail("%s:%d: %s listed twice" % (path, number, pin))
            pins[pin] = (rate, probability)
    if trailer:
        fail("%s ends inside its Tcl block" % path)
    if not pins:
        fail("%s holds no pin" % path)
    return pins


def activity_of(pins, instance, pin):
    name = "%s.%s" % (instance, pin) if instance else pin
    if name not in pins:
        fail("no activity for %s" % name)
    return pins[name]


# DEF
# The components, and the instances that drive a net marked USE CLOCK.
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path, tree):
    if not os.path.isfile(path):
        fail("no DEF at %s" % path)
    components = set()
    clock_drivers = set()
    section = None
    seen = set()
    header = None
    use = None
    reading = False

    def finish():
        if header is not None and use == "CLOCK":
            for instance, pin in CONNECTION.findall(header):
                if instance != "PIN" and pin in OUTPUT_PINS:
                    clock_drivers.add(unescape(instance))

    with open(path) as layout:
        for line in layout:
            text = line.strip()
            if section is None:
                if text.startswith("COMPONENTS ") or text.startswith("NETS "):
                    section = text.split()[0]
                    seen.add(section)
                continue
            if text == "END " + section:
                if section == "NETS":
                    finish()
                section = None
                continue
            if section == "COMPONENTS":
                if text.startswith("- "):
                    components.add(unescape(text.split()[1]))
                continue
            if text.startswith("- "):
                finish()
                header, use, reading = "", None, True
                text = text[2 + len(text.split()[1]):]
            if reading:
                header += " " + re.split(r"[+;]", text)[0]
                reading = "+" not in text and ";" not in text
            match = re.search(r"\+ USE (\w+)", text)
            if match:
                use = match.group(1)
    for section in ("COMPONENTS", "NETS"):
        if section not in seen:
            fail("%s has no %s section" % (path, section))
    if tree and not clock_drivers:
        fail("%s marks no net USE CLOCK" % path)
    if not tree and clock_drivers:
        fail("%s has a clock tree" % path)
    return components, clock_drivers


# CLASSES
def base_class(cell):
    if cell.startswith("RM_"):
        return "SRAM macros"
    if re.match(r"sg13g2_(decap|fill|antenna)", cell):
        return "decap and fill"
    if re.match(r"sg13g2_\w*gcp_", cell):
        return "clock gates"
    if re.match(r"sg13g2_s?df", cell):
        return "register"
    if re.match(r"sg13g2_dl[hl]", cell):
        return "lockup latches"
    if re.match(r"sg13g2_(buf|dlygate|tie)", cell):
        return "data buffers"
    return "logic"


def classify(name, cell, pins, clock_drivers, full_rates):
    kind = base_class(cell)
    if name in clock_drivers and kind in ("data buffers", "logic") and not cell.startswith("sg13g2_tie"):
        return "clock-tree buffers"
    if kind == "logic" and "." not in name and REPAIR_NAME.match(name):
        return "data buffers"
    if kind == "register":
        rate = activity_of(pins, name, "CLK")[0]
        free = any(abs(rate - full) <= CLOCK_TOLERANCE * full for full in full_rates)
        return "free-running registers" if free else "gated registers"
    return kind


def unit_of(name, kind):
    if kind == "clock-tree buffers":
        return "clock tree"
    return name.split(".")[0] if "." in name else "top level"


def register_group(name):
    path = name.split(".")
    last = re.sub(r"\$.*$", "", path[-1])
    last = re.sub(r"_clone\d+$", "", last)
    path[-1] = re.sub(r"(\[\d+\])+$", "", last)
    return ".".join(path)


# FRAME RATE
# A frame sends 256 records, one in every other cycle while it runs, so out_valid is high
# for 256 core cycles a frame and toggles 512 times. The static probability gives the rate,
# and the toggle rate must agree within 2%.
def frame_rate(pins, core_hz, port, records):
    rate, probability = activity_of(pins, None, port)
    frames = probability * core_hz / records
    if frames <= 0:
        fail("%s never valid, so no frame rate" % port)
    if abs(rate / (2 * records) - frames) > 0.02 * frames:
        fail("%s toggles %.4g times a second, not twice per record at %.4g frames a second"
             % (port, rate, frames))
    return frames


# SRAM ACCESSES
# The pin registers change with the macro clock, so A_MEN is high for one core cycle per
# access. This holds for the detector state memory on its gated clock too, because that
# clock stays on for a cycle after the last access. A_WEN is the registered enable and write.
def sram_accesses(power, pins, core_hz, frames):
    rows = []
    used = set()
    for name, row in power.items():
        if not row["cell"].startswith("RM_"):
            continue
        needed = [entry for entry in NEEDED if re.fullmatch(entry[0], name)]
        if len(needed) != 1:
            fail("SRAM %s matches %d entries of the needed accesses" % (name, len(needed)))
        used.add(needed[0][0])
        enable = activity_of(pins, name, "A_MEN")[1]
        write = activity_of(pins, name, "A_WEN")[1]
        clock_rate = activity_of(pins, name, "A_CLK")[0]
        if write > enable + 1e-6:
            fail("SRAM %s writes in more cycles than it is enabled" % name)
        per_second = enable * core_hz
        if per_second > 0.51 * clock_rate * 1.01:
            fail("SRAM %s is enabled in more cycles than its clock runs" % name)
        writes = write * core_hz / frames
        accesses = per_second / frames
        rows.append({
            "name": name, "mw": row["total"] * 1e3, "reads": accesses - writes, "writes": writes,
            "need_reads": needed[0][1], "need_writes": needed[0][2],
            "clock_edges": clock_rate / 2 / frames,
            "energy_pj": row["total"] / per_second * 1e12 if per_second else None,
            "edge_pj": row["total"] / (clock_rate / 2) * 1e12 if clock_rate else None,
        })
    for entry in NEEDED:
        if entry[0] not in used:
            fail("no SRAM matches the needed accesses of %s" % entry[0])
    return rows


# TABLES
def list_table(title, header, rows, note=None):
    lines = [title, "-" * len(title), ""]
    if note:
        lines += [note, ""]
    lines += [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - %s" % row[0])
        lines += ["     - %s" % cell for cell in row[1:]]
    return lines + [""]


def mw(watts):
    return "%.3f" % (watts * 1e3)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--clock", action="append", default=[],
                        help="port=frequency in Hz, the first being the core clock")
    parser.add_argument("--frame-port", default="out_valid")
    parser.add_argument("--records", type=int, default=256)
    parser.add_argument("--expect-mw", type=float)
    parser.add_argument("--title", default="Power breakdown")
    parser.add_argument("--no-tree", action="store_true", help="the layout has no clock tree yet")
    args = parser.parse_args()
    clocks = args.clock or ["clk_core=140.8e6", "hclk=96e6"]

    power = read_power(args.power)
    pins = read_activity(args.activity)
    components, clock_drivers = read_def(args.def_file, not args.no_tree)

    missing = [name for name in power if name not in components]
    if missing:
        fail("%d instances of the power table are not in the DEF, first %s" % (len(missing), missing[0]))
    if len(components) != len(power):
        fail("the DEF holds %d components and the power table %d" % (len(components), len(power)))

    # CLOCK RATES
    full_rates = []
    for clock in clocks:
        port, _, hertz = clock.partition("=")
        try:
            hertz = float(hertz)
        except ValueError:
            fail("unread clock %s" % clock)
        rate = activity_of(pins, None, port)[0]
        if abs(rate - 2 * hertz) > CLOCK_TOLERANCE * 2 * hertz:
            fail("%s toggles %.5g times a second, not twice %.5g" % (port, rate, hertz))
        full_rates.append(2 * hertz)
    core_hz = full_rates[0] / 2

    # SORT
    by_class = collections.defaultdict(lambda: collections.Counter())
    by_unit = collections.defaultdict(lambda: collections.Counter())
    tree_cells = collections.defaultdict(lambda: collections.Counter())
    groups = collections.defaultdict(lambda: collections.Counter())
    group_classes = collections.defaultdict(set)
    for name, row in power.items():
        kind = classify(name, row["cell"], pins, clock_drivers, full_rates)
        for key in ("internal", "switching", "leakage", "total"):
            by_class[kind][key] += row[key]
        by_class[kind]["count"] += 1
        by_unit[unit_of(name, kind)][kind] += row["total"]
        if kind == "clock-tree buffers":
            tree_cells[row["cell"]]["total"] += row["total"]
            tree_cells[row["cell"]]["count"] += 1
        if kind in REGISTER_CLASSES:
            group = register_group(name)
            groups[group]["total"] += row["total"]
            groups[group]["count"] += 1
            group_classes[group].add(kind)

    # TOTALS
    total = sum(row["total"] for row in power.values())
    leakage = sum(row["leakage"] for row in power.values())
    class_sum = sum(by_class[kind]["total"] for kind in by_class)
    unit_sum = sum(sum(counter.values()) for counter in by_unit.values())
    for figure, value in (("classes", class_sum), ("units", unit_sum)):
        if abs(value - total) > 1e-9 * total:
            fail("the %s add up to %.6f mW against %.6f mW" % (figure, value * 1e3, total * 1e3))
    if sum(by_class[kind]["count"] for kind in by_class) != len(power):
        fail("not every instance is in one class")
    if args.expect_mw is not None and round(total * 1e3, 1) != round(args.expect_mw, 1):
        fail("the table adds up to %.3f mW, not %.1f mW" % (total * 1e3, args.expect_mw))

    frames = frame_rate(pins, core_hz, args.frame_port, args.records)
    memories = sram_accesses(power, pins, core_hz, frames)

    # WRITE
    lines = [".. Generated by scripts/power_breakdown.py from %s, %s and %s. Do not edit."
             % (args.power, args.activity, args.def_file), ""]
    lines += [args.title, "=" * len(args.title), ""]
    lines += ["Total %.3f mW, of which leakage %.3f mW." % (total * 1e3, leakage * 1e3), ""]

    rows = []
    for kind in CLASSES:
        figures = by_class.get(kind, collections.Counter())
        average = ""
        if kind in REGISTER_CLASSES and figures["count"]:
            average = "%.5f" % (figures["total"] * 1e3 / figures["count"])
        rows.append([kind, str(figures["count"]), mw(figures["internal"]), mw(figures["switching"]),
                     mw(figures["leakage"]), mw(figures["total"]), "%.1f" % (100 * figures["total"] / total),
                     average])
        if kind == "clock-tree buffers":
            for cell in sorted(tree_cells, key=lambda cell: -tree_cells[cell]["total"]):
                rows.append(["  %s" % cell, str(tree_cells[cell]["count"]), "", "", "",
                             mw(tree_cells[cell]["total"]), "", ""])
    rows.append(["total", str(len(power)), mw(sum(r["internal"] for r in power.values())),
                 mw(sum(r["switching"] for r in power.values())), mw(leakage), mw(total), "100.0", ""])
    note = ("Registers are free-running when their clock pin toggles at the full rate of a clock "
            "(%s), and gated otherwise. Clock-tree buffers drive a net marked as a clock net in the DEF."
            % ", ".join(clocks))
    lines += list_table("By class", ["class", "cells", "internal mW", "switching mW", "leakage mW",
                                     "total mW", "share %", "mW per register"], rows, note)

    units = sorted(by_unit, key=lambda unit: -sum(by_unit[unit].values()))
    present = [kind for kind in CLASSES if kind in by_class]
    rows = [[unit] + [mw(by_unit[unit][kind]) for kind in present] + [mw(sum(by_unit[unit].values()))]
            for unit in units]
    rows.append(["total"] + [mw(by_class[kind]["total"]) for kind in present] + [mw(total)])
    lines += list_table("By unit", ["unit"] + [SHORT[kind] for kind in present] + ["total"], rows)

    top = sorted(groups, key=lambda group: -groups[group]["total"])[:30]
    rows = [[group, str(groups[group]["count"]),
             " and ".join(sorted(kind.split()[0] for kind in group_classes[group])),
             mw(groups[group]["total"])] for group in top]
    lines += list_table("Largest register groups", ["register", "bits", "clock", "mW"], rows)

    rows = []
    for memory in memories:
        rows.append([memory["name"], "%.3f" % memory["mw"],
                     "%.1f" % memory["energy_pj"] if memory["energy_pj"] is not None else "no access",
                     "%.1f" % memory["edge_pj"] if memory["edge_pj"] is not None else "no clock",
                     "%.1f" % memory["reads"], "%.1f" % memory["writes"],
                     "%d" % memory["need_reads"], "%.1f" % memory["need_writes"], "%.0f" % memory["clock_edges"]])
    note = ("The workload runs %.0f frames a second, one every %.1f core cycles, taken from the static "
            "probability of %s (%d records a frame, one a cycle while it is high) and matched by its "
            "toggle rate. Accesses come from the static probability of A_MEN and A_WEN, and the needed ones "
            "are those of the frame schedule in %d cycles. Energy per access and per rising edge of A_CLK "
            "is the macro's whole power over either."
            % (frames, core_hz / frames, args.frame_port, args.records, FRAME_CYCLES))
    lines += list_table("SRAM accesses per frame",
                        ["macro", "mW", "pJ per access", "pJ per clock edge", "reads", "writes", "needed reads",
                         "needed writes", "clock edges"], rows, note)

    with open(args.out, "w") as out:
        out.write("\n".join(lines))

    # SUMMARY
    print("power_breakdown: total %.3f mW, leakage %.3f mW, %.0f frames/s" % (total * 1e3, leakage * 1e3, frames))
    for kind in CLASSES:
        figures = by_class.get(kind)
        if figures:
            print("  %-24s %6d cells %8.3f mW" % (kind, figures["count"], figures["total"] * 1e3))
    print("power_breakdown: tables in %s" % args.out)


if __name__ == "__main__":
    main()
