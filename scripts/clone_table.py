#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import textwrap

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def fail(reason):
    print("clone_table: FAIL (%s)" % reason)
    sys.exit(1)


def plain(name):
    return re.sub(r"\$_[A-Z0-9_]*?_(?=(_clone\d+)?$)", "", name)


# CLONE STAGE REPORT
# A table of one row per cloned register, the summary line, then one line per register
# naming its copies.
def read_clones(path):
    if not os.path.isfile(path):
        fail("no clone report at %s" % path)
    lines = open(path).read().split("\n")
    if not lines[0].split() == ["register", "loads", "copies", "most_load", "slack_before", "slack_after"]:
        fail("%s does not start with the clone table header" % path)
    rows = {}
    members = {}
    summary = None
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        if not words:
            continue
        if words[0] == "registers":
            if len(words) != 6 or words[2] != "copies" or words[4] != "limit":
                fail("%s:%d: unread summary line" % (path, number))
            summary = {"registers": int(words[1]), "copies": int(words[3]), "limit": int(words[5])}
        elif words[0].endswith(":"):
            register = words[0][:-1]
            if register in members:
                fail("%s:%d: copies of %s listed twice" % (path, number, register))
            members[register] = words[1:]
        elif len(words) == 6 and summary is None:
            try:
                values = [int(word) for word in words[1:4]] + [float(word) for word in words[4:]]
            except ValueError:
                fail("%s:%d: unread table row" % (path, number))
            if words[0] in rows:
                fail("%s:%d: %s listed twice" % (path, number, words[0]))
            rows[words[0]] = dict(zip(["loads", "copies", "most_load", "before", "after"], values))
        else:
            fail("%s:%d: unread line: %s" % (path, number, line.strip()))
    if summary is None:
        fail("%s has no summary line" % path)
    return rows, members, summary


def check_clones(rows, members, summary, path):
    problems = []
    if len(rows) != summary["registers"]:
        problems.append("%d table rows against %d registers in the summary" % (len(rows), summary["registers"]))
    if sum(row["copies"] for row in rows.values()) != summary["copies"]:
        problems.append("the table's copies add up to %d, the summary says %d" %
                        (sum(row["copies"] for row in rows.values()), summary["copies"]))
    if set(members) != set(rows):
        problems.append("copy lists and table rows name different registers (%s)" %
                        ", ".join(sorted(set(members) ^ set(rows))[:3]))
    for register, copies in members.items():
        expected = ["%s_clone%d" % (register, index) for index in range(1, len(copies) + 1)]
        if copies != expected:
            problems.append("the copies of %s are not %s_clone1 onwards" % (register, register))
        if register in rows and rows[register]["copies"] != len(copies):
            problems.append("%s has %d copies in the table and %d in its list" %
                            (register, rows[register]["copies"], len(copies)))
    if problems:
        fail("%s: %s" % (path, "; ".join(problems)))


def read_routed(path, rows):
    if not os.path.isfile(path):
        fail("no routed clone report at %s" % path)
    lines = [line for line in open(path).read().split("\n") if line.strip()]
    if not lines or lines[0].split() != ["register", "loads", "copies", "most_load", "slack_before", "slack_routed"]:
        fail("%s does not start with the routed clone table header" % path)
    routed = {}
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        try:
            routed[words[0]] = float(words[5])
        except (IndexError, ValueError):
            fail("%s:%d: unread line: %s" % (path, number, line.strip()))
        if len(words) != 6 or words[0] not in rows or int(words[2]) != rows[words[0]]["copies"]:
            fail("%s:%d: %s does not match the clone stage report" % (path, number, words[0]))
    if set(routed) != set(rows):
        fail("%s names %d registers, the clone stage report %d" % (path, len(routed), len(rows)))
    return routed


# FANOUT AT SIGN-OFF
def read_fanout(def_path, work, limit):
    report = os.path.abspath(os.path.join(work, "fanout.txt"))
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "check_fanout.py"),
                             "--def", os.path.abspath(def_path), "--limit", str(limit), "--report", report],
                            cwd=ROOT, capture_output=True, text=True)
    match = re.search(r"^registers over \d+ loads: (\d+), most (\d+)$", result.stdout, re.M)
    if not match or not os.path.isfile(report):
        fail("the fanout count of %s did not finish: %s" % (def_path, (result.stdout + result.stderr).strip()[-300:]))
    loads = {}
    for number, line in enumerate(open(report), 1):
        words = line.split()
        if number == 1:
            continue
        if len(words) < 3 or not words[0].isdigit() or not words[1].endswith("/Q"):
            fail("%s:%d: unread line" % (report, number))
        loads[words[1][:-2].replace("\\", "")] = int(words[0])
    return loads, int(match.group(1)), int(match.group(2))


def signoff_slacks(run, grade, corner, names, work):
    listing = os.path.join(work, "registers.txt")
    report = os.path.join(work, "register_slack.tsv")
    with open(listing, "w") as out:
        out.write("\n".join(names) + "\n")
    if os.path.exists(report):
        os.remove(report)
    environment = dict(os.environ, SIGNOFF_RUN=os.path.abspath(run), SLACK_GRADE=grade, SLACK_CORNER=corner,
                       REGISTER_LIST=os.path.abspath(listing), SLACK_REPORT=os.path.abspath(report))
    try:
        result = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "4", "-exit",
                                 os.path.join("scripts", "register_slack.tcl")],
                                cwd=ROOT, env=environment, capture_output=True, text=True, timeout=900)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail("timing at sign-off did not run: %s" % error)
    with open(os.path.join(work, "register_slack.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    if result.returncode != 0 or not os.path.isfile(report):
        fail("timing at sign-off failed, see %s" % os.path.join(work, "register_slack.log"))
    slacks = {}
    for number, line in enumerate(open(report), 1):
        fields = line.rstrip("\n").split("\t")
        try:
            slacks[fields[0]] = float(fields[1])
        except (IndexError, ValueError):
            fail("%s:%d: unread line" % (report, number))
    missing = [name for name in names if name not in slacks]
    if missing:
        fail("no slack at sign-off for %d registers, such as %s" % (len(missing), missing[0]))
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--clones", required=True, help="clone stage report")
    parser.add_argument("--routed", help="the ECO stage's slack of each set")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF")
    parser.add_argument("--signoff-run", help="sign-off run whose layout and parasitics give the slack at sign-off")
    parser.add_argument("--grade", help="speed grade of the sign-off run, whose SDC times it")
    parser.add_argument("--flow-grade", help="speed grade whose SDC the flow's stages time")
    parser.add_argument("--corner", default="slow_1p08V_125C")
    parser.add_argument("--work", required=True, help="folder for the fanout and timing files")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows, members, summary = read_clones(args.clones)
    check_clones(rows, members, summary, args.clones)
    routed = read_routed(args.routed, rows) if args.routed else None
    os.makedirs(args.work, exist_ok=True)
    loads, over, most = read_fanout(args.def_path, args.work, summary["limit"])
    sets = {register: [register] + copies for register, copies in members.items()}
    absent = [name for names in sets.values() for name in names if name not in loads]
    if absent:
        fail("%d registers of the clone report are not in %s, such as %s" % (len(absent), args.def_path, absent[0]))
    slacks = None
    if args.signoff_run and not args.grade:
        fail("--signoff-run needs the --grade of the run")
    if args.signoff_run:
        names = [name for members_of_set in sets.values() for name in members_of_set]
        slacks = signoff_slacks(args.signoff_run, args.grade, args.corner, names, args.work)

    # TABLE
    header = ["register", "loads before", "copies", "most loads after", "most loads at sign-off",
              "slack before (ns)", "slack after (ns)"]
    if routed:
        header.append("slack routed (ns)")
    if slacks:
        header.append("slack at sign-off (ns)")
    table = []
    for register in sorted(rows, key=lambda name: (-rows[name]["loads"], name)):
        row = rows[register]
        if "," in register or '"' in register:
            fail("register name %s cannot stand in the table" % register)
        cells = [plain(register), str(row["loads"]), str(row["copies"]), str(row["most_load"]),
                 str(max(loads[name] for name in sets[register])), "%+.3f" % row["before"], "%+.3f" % row["after"]]
        if routed:
            cells.append("%+.3f" % routed[register])
        if slacks:
            cells.append("%+.3f" % min(slacks[name] for name in sets[register]))
        table.append(cells)

    sources = [args.clones] + ([args.routed] if args.routed else []) + [args.def_path]
    if args.signoff_run:
        sources.append("the layout and %s parasitics of %s with the %s grade's SDC" % (args.corner, args.signoff_run,
                                                                                        args.grade))
    largest_before = max(row["loads"] for row in rows.values())
    largest_after = max(row["most_load"] for row in rows.values())
    counts = ("%d registers cloned into %d copies. Largest register fanout %d before cloning and %d after "
              "(functional loads at placement), %d at sign-off (final DEF, every register, scan load included, "
              "%d over the limit of %d)." %
              (summary["registers"], summary["copies"], largest_before, largest_after, most, over, summary["limit"]))
    at_signoff = ", and at sign-off (%s grade, %s)" % (args.grade, args.corner) if slacks else ""
    meaning = ("Loads are cell inputs reached through buffers and inverters. Slack is the worst setup slack at the "
               "outputs of a register and its copies: before and after cloning at the clone stage (placed, "
               "estimated parasitics, ideal clocks)%s%s." % (", routed at the ECO stage" if routed else "", at_signoff))
    if args.flow_grade:
        meaning += " The flow's stages time the %s grade, at which the layout is closed." % args.flow_grade
    lines = [".. Generated by scripts/clone_table.py from %s. Do not edit." % ", ".join(sources), "",
             "Register clones", "===============", ""]
    lines += textwrap.wrap(counts, 79) + [""] + textwrap.wrap(meaning, 79)
    lines += ["", ".. csv-table::", "   :header: %s" % ", ".join('"%s"' % name for name in header), ""]
    lines += ["   " + ", ".join(cells) for cells in table]
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")

    print("%d registers, %d copies, limit %d; table rows %d, copy lists %d, copies listed %d" %
          (summary["registers"], summary["copies"], summary["limit"], len(rows), len(members),
           sum(len(copies) for copies in members.values())))
    print("largest fanout: %d before, %d after cloning, %d at sign-off (%d over %d)" %
          (largest_before, largest_after, most, over, summary["limit"]))
    print("wrote %s" % args.out)


if __name__ == "__main__":
    main()
