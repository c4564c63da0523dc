#!/usr/bin/env python3
import argparse
import os
import re
import sys


def fail(reason):
    print("stage_slack: FAIL (%s)" % reason)
    sys.exit(1)


# STAGE GROUPS
# Every endpoint of a setup or recovery check matches exactly one pattern, written on the
# register name without the synthesis suffix and the copy number, then the pin. A pattern
# with ">" reads startpoint>endpoint. Paths between the two clocks are sorted out first,
# by the clocks at both ends.
FIR_LANES = 3
CORDIC_ITERATIONS = 12
HISTORY = r"u_input\.g_history\[\d\]\.u_memory"
MEMORIES = (r"(%s|u_fir\.u_coefficients|u_fft\.u_front\.u_delay_memory|u_detector\.u_state"
            r"|u_quality\.u_memory_[01])" % HISTORY)
BIT = r"(\[\d+\])*"


def stage_groups():
    groups = [
        ("west port registers", "setup", r"u_input\.port_(valid|sample)%s/D" % BIT),
        ("capture control", "setup", r"u_input\.(next_slot|next_full|write_pending|pending_slot)%s/D" % BIT),
        ("SRAM pin registers", "setup", MEMORIES + r"\.(g_mask\.)?pin_(address|data|mask|enable|write)%s/D" % BIT),
        ("SRAM macro inputs", "setup", MEMORIES + r"\.u_macro/A_\w+%s" % BIT),
        ("SRAM read capture", "setup", MEMORIES + r"\.(read_data|read_pending)%s/D" % BIT),
        ("FIR pass control", "setup",
         r"u_fir\.(pass_active|pass_count|fir_read|read_slot|read_pipe|first_pipe|block_pipe)%s/D" % BIT),
        ("FIR tap broadcast", "setup", r"u_fir\.broadcast_tap%s/D" % BIT),
        ("FIR coefficient broadcast", "setup", r"u_fir\.broadcast_coefficient%s/D" % BIT),
    ]
    for lane in range(FIR_LANES):
        groups.append(("FIR lane %d multiply" % lane, "setup",
                       r"u_fir\.g_lane\[%d\]\.u_lane\.(low|high)_[iq]%s/D" % (lane, BIT)))
    for lane in range(FIR_LANES):
        groups.append(("FIR lane %d multiply and accumulate" % lane, "setup",
                       r"u_fir\.g_lane\[%d\]\.u_lane\.result_[iq]%s/D" % (lane, BIT)))
    groups += [
        ("FIR lane sum", "setup", r"u_fir\.pair_[iq]%s/D" % BIT),
        ("FIR round and saturate", "setup", r"u_fir\.out_[iq]%s/D" % BIT),
        ("FFT butterfly 1", "setup", r"u_fft\.u_front\.(pair1|word1|word1_address|old1|high1|stage1_data)%s/D" % BIT),
        ("FFT butterfly 2", "setup", r"u_fft\.u_front\.(pair2|word2|word2_address|old2|high2|out_data)%s/D" % BIT),
    ]
    for stage in range(3, 9):
        groups.append(("FFT butterfly %d" % stage, "setup",
                       r"u_fft\.u_stage_%d\.(delay|out_data|g_register_file\.u_delay\.words)%s/D" % (stage, BIT)))
    for twiddle in range(3):
        prefix = r"u_fft\.u_twiddle_%d\." % twiddle
        groups += [
            ("twiddle %d weights" % twiddle, "setup", prefix + r"weight_[ab]%s/D" % BIT),
            ("twiddle %d byte products" % twiddle, "setup",
             prefix + r"u_multiplier_[ab]\.(high|low)_product%s/D" % BIT),
            ("twiddle %d partial sums" % twiddle, "setup", prefix + r"(high|low)_sum%s/D" % BIT),
            ("twiddle %d round and saturate" % twiddle, "setup", prefix + r"(real|imag)_part%s/D" % BIT),
        ]
    groups += [
        ("FFT slot control", "setup",
         r"u_fft\.(out_position|u_front\.(fill_position|fill_parity|word1_pending|sweep\w*|load1|stage1_valid"
         r"|position2|drain2_tick|drain2_slot|load2|write2|out_valid)"
         r"|u_stage_\d\.(position|drain_tick|drain_slot|out_valid|g_register_file\.u_delay\.pointer)"
         r"|u_twiddle_\d\.(position|products_valid|sums_valid|results_valid|out_valid))%s/D" % BIT),
        ("CORDIC start", "setup", r"u_detector\.start_(x|y|i|q|turned|position)%s/D" % BIT),
    ]
    for iteration in range(1, CORDIC_ITERATIONS + 1):
        groups.append(("CORDIC iteration %d" % iteration, "setup",
                       r"u_detector\.u_cordic\.[xyz]\[%d\]%s/D" % (iteration, BIT)))
    groups += [
        ("field strength", "setup", r"u_detector\.u_log\.\w+%s/D" % BIT),
        ("state averages", "setup", r"u_detector\.u_average\.\w+%s/D" % BIT),
        ("field-strength offset", "setup", r"u_detector\.offset%s/D" % BIT),
        ("detector bin line and control", "setup",
         r"u_detector\.(line_\w+|start_valid|slot_end|memory_tail|odd_frame|shift|snapshot_frame"
         r"|clear_busy|clear_address|snapshot_valid|snapshot_last|record_last)%s/D" % BIT),
        ("east record registers", "setup", r"u_detector\.record_(i|q|strength|position|valid)%s/D" % BIT),
        ("east outputs", "setup", r"(out_valid|out_record%s)" % BIT),
        ("quality writer", "setup", r"u_quality\.snap_count%s/D" % BIT),
        ("frame sequencer", "setup", r"u_sequencer\.\w+%s/D" % BIT),
        ("host memory ports", "setup",
         r"(u_input\.(host_\w+|held_\w+)|u_fir\.host_\w+|u_quality\.(host_\w+|answered|read_wait))%s/D" % BIT),
        ("host core side and registers", "setup", r"u_host\.(u_core|u_regs)\.[\w.]+%s/D" % BIT),
        ("AHB slave", "setup", r"u_host\.u_ahb\.[\w.]+%s/D" % BIT),
        ("AHB outputs", "setup", r"(ahb_hrdata%s|ahb_hreadyout|ahb_hresp|irq)" % BIT),
        ("crossing hclk to clk_core", "crossing", ("hclk", "clk_core")),
        ("crossing clk_core to hclk", "crossing", ("clk_core", "hclk")),
        ("core reset synchronizer", "setup", r"u_core_reset\.\w+/D"),
        ("core reset input", "setup", r"rst_core_n>_\w+_/\w+"),
        ("clock gate enables", "setup", r"[\w.\[\]]+\.u_cell/GATE"),
        ("scan inputs of the flops", "setup", r"[\w.\[\]]+/SCD"),
        ("scan outputs", "setup", r"scan_out%s" % BIT),
        ("core reset release", "recovery", r"(u_core_reset\.second_stage/Q|rst_core_n)>.*/RESET_B"),
        ("AHB reset release", "recovery", r"hresetn>.*/RESET_B"),
    ]
    return [(name, role, pattern if role == "crossing" else re.compile(pattern)) for name, role, pattern in groups]


# Record kinds of the timing facts that this table does not use. Any other kind fails.
OTHER_KINDS = {"call", "cell", "cell_arc", "clock", "derived", "diode", "loaded", "macro_pin", "nearest",
               "pad", "port", "reference", "register", "unannotated", "width"}
ROLES = {"max": {"setup", "output setup", "recovery"}, "min": {"hold", "output hold", "removal"}}


def plain(name):
    return re.sub(r"\$_[A-Z0-9_]*?_(?=(_clone\d+)?(/|$))", "", name)


def register_name(pin):
    return re.sub(r"_clone\d+(?=/)", "", plain(pin))


# TIMING FACTS
def read_facts(path):
    if not os.path.isfile(path):
        fail("no timing facts at %s" % path)
    slacks = []
    clock_of = {}
    worst = {}
    ended = False
    for number, line in enumerate(open(path, errors="replace"), 1):
        fields = line.rstrip("\n").split("\t")
        kind = fields[0]
        where = "%s:%d" % (path, number)
        if ended:
            fail("%s: a line after the end line" % where)
        if kind == "end":
            ended = True
        elif kind == "slack":
            if len(fields) != 7 or fields[1] not in ROLES or fields[2] not in ROLES[fields[1]]:
                fail("%s: unread slack line: %s" % (where, line.strip()))
            try:
                slack = float(fields[4])
            except ValueError:
                fail("%s: unread slack value %r" % (where, fields[4]))
            if not fields[5] or not fields[6]:
                fail("%s: slack line without endpoint or startpoint" % where)
            slacks.append({"side": fields[1], "role": fields[2], "slack": slack,
                           "end": fields[5], "start": fields[6]})
        elif kind == "sink":
            if len(fields) != 4:
                fail("%s: unread sink line: %s" % (where, line.strip()))
            clock_of[fields[2].rsplit("/", 1)[0]] = fields[1]
        elif kind == "worst":
            if len(fields) != 3 or fields[1] not in ROLES:
                fail("%s: unread worst line: %s" % (where, line.strip()))
            worst[fields[1]] = float(fields[2])
        elif kind == "sdc":
            if len(fields) < 2:
                fail("%s: unread sdc line" % where)
            if fields[1] in ("set_input_delay", "set_output_delay"):
                if "-clock" not in fields or not fields[-1].startswith("ports:"):
                    fail("%s: unread port delay: %s" % (where, line.strip()))
                clock = fields[fields.index("-clock") + 1]
                if not clock.startswith("clocks:"):
                    fail("%s: unread port delay clock %r" % (where, clock))
                clock_of[fields[-1][len("ports:"):]] = clock[len("clocks:"):]
        elif kind not in OTHER_KINDS:
            fail("%s: unknown line kind %r" % (where, kind))
    if not ended:
        fail("%s has no end line, so it was cut short" % path)
    for side in ROLES:
        lines = [item["slack"] for item in slacks if item["side"] == side]
        if not lines:
            fail("%s has no %s slack lines" % (path, side))
        if side not in worst:
            fail("%s has no worst %s line" % (path, side))
        if abs(min(lines) - worst[side]) > 1e-6:
            fail("%s: worst %s %.6f does not match its slack lines (%.6f)" % (path, side, worst[side], min(lines)))
    if not clock_of:
        fail("%s has no sink lines" % path)
    return slacks, clock_of


def domain(point, clock_of):
    if "/" not in point:
        return clock_of.get(point)
    return clock_of.get(point.rsplit("/", 1)[0])


def classify(slacks, clock_of):
    groups = stage_groups()
    members = {name: [] for name, _, _ in groups}
    crossings = {clocks: name for name, role, clocks in groups if role == "crossing"}
    for item in slacks:
        if item["side"] != "max":
            continue
        role = "recovery" if item["role"] == "recovery" else "setup"
        clocks = (domain(item["start"], clock_of), domain(item["end"], clock_of))
        if role == "setup" and clocks in crossings:
            members[crossings[clocks]].append(item)
            continue
        end = register_name(item["end"])
        keys = [end, "%s>%s" % (register_name(item["start"]), end)]
        found = [name for name, group_role, pattern in groups
                 if group_role == role and any(pattern.fullmatch(key) for key in keys)]
        if len(found) != 1:
            fail("%s endpoint %s (from %s) matches %s" %
                 (item["role"], item["end"], item["start"], " and ".join(found) if found else "no stage group"))
        members[found[0]].append(item)
    return [name for name, _, _ in groups], members


# PATH REPORTS
def read_paths(path):
    if not os.path.isfile(path):
        fail("no path report at %s" % path)
    text = open(path, errors="replace").read()
    blocks = re.split(r"^(?=Startpoint: )", text, flags=re.M)[1:]
    if not blocks:
        fail("no path in %s" % path)
    paths = []
    for block in blocks:
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (.+)$", block, re.M)
        slack = re.search(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (start and end and group and slack):
            fail("%s: a path without its startpoint, endpoint, group or slack" % path)
        rows = []
        for line in block.split("\n"):
            match = re.match(r"^\s*((?:-?\d+\.?\d*\s+){1,5})([\^v]\s+)?(\S.*)$", line)
            if match:
                rows.append({"numbers": [float(word) for word in match.group(1).split()],
                             "text": match.group(3).strip()})
        paths.append({"start": start.group(1), "end": end.group(1), "group": group.group(1).strip(),
                      "slack": float(slack.group(1)), "rows": rows, "source": path})
    return paths


def digest(found):
    rows = found["rows"]
    where = "%s: path to %s" % (found["source"], found["end"])
    arrival = [index for index, row in enumerate(rows) if row["text"] == "data arrival time"]
    if not arrival:
        fail("%s has no data arrival line" % where)
    launch_rows = rows[:arrival[0]]
    capture_rows = rows[arrival[0] + 1:]
    start_index = next((index for index, row in enumerate(launch_rows)
                        if row["text"].startswith((found["start"] + "/", found["start"] + " (in)"))), None)
    edge = next((row for row in capture_rows if re.match(r"clock \S+ \((rise|fall) edge\)", row["text"])), None)
    if start_index is None or edge is None:
        fail("%s does not show its startpoint pin or its capture clock edge" % where)
    data = launch_rows[start_index:]
    if len(data) < 2:
        fail("%s has no data rows" % where)

    # A port has no clock pin of its own, so its side of the skew is left open.
    launch = None if data[0]["text"].endswith("(in)") else data[0]["numbers"][-1]
    data = data[1:] if launch is not None else data
    capture = next((row for row in capture_rows if row["text"].startswith(found["end"] + "/")), None)
    capture_latency = None if capture is None else capture["numbers"][-1] - edge["numbers"][-1]
    if capture is None and not any(row["text"] == "output external delay" for row in capture_rows):
        fail("%s does not show its capture clock pin" % where)

    extras = {}
    for row in capture_rows:
        if row["text"] in ("clock uncertainty", "library setup time", "library hold time", "output external delay"):
            extras[row["text"]] = row["numbers"][-2]
    steps = sorted((row for row in data[1:] if len(row["numbers"]) == 5), key=lambda row: -row["numbers"][-2])[:3]
    return {
        "launch": launch,
        "capture": capture_latency,
        "clock_to_output": data[0]["numbers"][-2],
        "cells": len([row for row in data[1:] if len(row["numbers"]) == 5]),
        "logic": sum(row["numbers"][-2] for row in data[1:]),
        "extras": extras,
        "steps": [(plain(row["text"]), row["numbers"][-2], int(row["numbers"][0])) for row in steps],
    }


def instance(point):
    return point.rsplit("/", 1)[0] if "/" in point else point


def worst_paths(slacks, roles, count, report):
    ranked = sorted((item for item in slacks if item["role"] in roles), key=lambda item: item["slack"])[:count]
    paths = read_paths(report)
    results = []
    for item in ranked:
        found = next((path for path in paths if path["end"] == instance(item["end"])
                      and path["start"] == instance(item["start"])
                      and any(row["text"].startswith(item["end"] + " ") for row in path["rows"])), None)
        if found and abs(found["slack"] - item["slack"]) > 1e-4:
            fail("%s: path to %s has slack %.4f, the timing facts %.6f" %
                 (report, item["end"], found["slack"], item["slack"]))
        results.append((item, digest(found) if found else None))
    return results


# REPORT
def table_text(order, members):
    lines = [".. list-table::", "   :header-rows: 1", "   :widths: 30 10 12 48", "",
             "   * - stage group", "     - endpoints", "     - worst slack (ns)", "     - worst endpoint (from)"]
    for name in order:
        items = members[name]
        if not items:
            lines += ["   * - %s" % name, "     - 0", "     - ", "     - no endpoint in this mode"]
            continue
        worst = min(items, key=lambda item: item["slack"])
        lines += ["   * - %s" % name, "     - %d" % len(items), "     - %+.3f" % worst["slack"],
                  "     - ``%s`` (``%s``)" % (plain(worst["end"]), plain(worst["start"]))]
    return lines


def path_text(title, results, check):
    lines = [title, "-" * len(title), ""]
    for rank, (item, facts) in enumerate(results, 1):
        lines.append("%d. %+.3f ns, ``%s`` to ``%s``" % (rank, item["slack"], plain(item["start"]), plain(item["end"])))
        lines.append("")
        if facts is None:
            lines += ["   The full path is not in the report.", ""]
            continue
        extras = facts["extras"]
        clocks = []
        clocks.append("input port" if facts["launch"] is None else "arrival at launch %.3f ns" % facts["launch"])
        clocks.append("output port" if facts["capture"] is None else "at capture %.3f ns" % facts["capture"])
        if facts["launch"] is not None and facts["capture"] is not None:
            clocks.append("skew %+.3f ns" % (facts["capture"] - facts["launch"]))
        clocks.append("uncertainty %.3f ns" % abs(extras.get("clock uncertainty", 0.0)))
        if "library %s time" % check in extras:
            clocks.append("%s time %+.3f ns" % (check, -extras["library %s time" % check] if check == "setup"
                                                else extras["library hold time"]))
        if "output external delay" in extras:
            clocks.append("output delay %.3f ns" % abs(extras["output external delay"]))
        lines.append("   - clock: %s" % ", ".join(clocks))
        cells = {0: "", 1: "1 cell and "}.get(facts["cells"], "%d cells and " % facts["cells"])
        lines.append("   - data: %.3f ns at the start pin, then %sthe wire to the end pin in %.3f ns" %
                     (facts["clock_to_output"], cells, facts["logic"]))
        steps = ", ".join("``%s`` %.3f ns (fanout %d)" % step for step in facts["steps"])
        if steps:
            lines.append("   - largest steps: %s" % steps)
        lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="folder of a sign-off run, holding timing/MODE/CORNER/")
    parser.add_argument("--out", required=True)
    parser.add_argument("--grade", help="speed grade that the run signs off, named in the titles")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--setup-corner", default="slow_1p08V_125C")
    parser.add_argument("--hold-corner", default="fast_1p32V_m40C")
    parser.add_argument("--paths", type=int, default=5)
    args = parser.parse_args()

    setup_dir = os.path.join(args.run, "timing", args.mode, args.setup_corner)
    hold_dir = os.path.join(args.run, "timing", args.mode, args.hold_corner)
    slacks, clock_of = read_facts(os.path.join(setup_dir, "sta.tsv"))
    order, members = classify(slacks, clock_of)
    setup_paths = worst_paths(slacks, {"setup", "output setup"}, args.paths, os.path.join(setup_dir, "setup.rpt"))
    hold_slacks, _ = read_facts(os.path.join(hold_dir, "sta.tsv"))
    hold_paths = worst_paths(hold_slacks, {"hold", "output hold"}, args.paths, os.path.join(hold_dir, "hold.rpt"))

    # COUNTS
    total = 0
    for name in order:
        items = members[name]
        total += len(items)
        worst = "%+.3f" % min(item["slack"] for item in items) if items else "none"
        print("%-36s %6d  %s" % (name, len(items), worst))
    print("%-36s %6d" % ("slack lines sorted", total))

    sources = [os.path.join(setup_dir, "sta.tsv"), os.path.join(setup_dir, "setup.rpt"),
               os.path.join(hold_dir, "sta.tsv"), os.path.join(hold_dir, "hold.rpt")]
    lines = [".. Generated by scripts/stage_slack.py from %s. Do not edit." % ", ".join(sources), ""]
    grade = ", %s grade" % args.grade if args.grade else ""
    title = "Setup slack by stage group%s, %s mode, %s" % (grade, args.mode, args.setup_corner)
    lines += [title, "-" * len(title), ""]
    lines += table_text(order, members)
    lines.append("")
    lines += path_text("Worst setup paths%s, %s" % (grade, args.setup_corner), setup_paths, "setup")
    lines += path_text("Worst hold paths%s, %s" % (grade, args.hold_corner), hold_paths, "hold")
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as out:
        out.write("\n".join(lines).rstrip("\n") + "\n")
    print("wrote %s" % args.out)


if __name__ == "__main__":
    main()
