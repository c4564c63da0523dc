#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import string
import subprocess
import sys
import time

EXIT_MEANING = {
    1: "not equivalent",
    2: "no answer",
    3: "netlist refused",
    4: "job, library or reference refused",
    5: "eqcheck could not run",
}
# Findings of the reference under which an x of the RTL may take any value in the netlist.
LOOSE_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}


def fail(reason):
    print("CHECK EQUIVALENCE: FAIL (%s)" % reason)
    sys.exit(1)


def run(command, log, cwd=None):
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=cwd)
    if result.returncode != 0:
        print(open(log).read()[-3000:])
        fail("%s exited with %d, see %s" % (command[0], result.returncode, log))


def flow_libraries():
    script = "source flow/config.tcl\nputs [join $slow_libs \\n]\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        fail("cannot read flow/config.tcl: %s" % result.stderr.strip())
    libraries = [os.path.realpath(line) for line in result.stdout.split()]
    for library in libraries:
        if not os.path.isfile(library):
            fail("no Liberty file %s" % library)
    return libraries


# The port leaves the module's list and its output becomes a plain wire, so whatever drives
# it in the netlist stays and drives nothing.
def without_port(text, port):
    header = re.search(r"^\s*module\s+\w+\s*\((.*?)\)\s*;", text, re.S | re.M)
    if not header:
        fail("no module header in the netlist")
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        fail("the netlist has no port %s" % port)
    ports.remove(port)
    text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
    text, count = re.subn(r"^(\s*)output(\s+(\[\d+:\d+\]\s+)?%s\s*;)" % port, r"\1wire\2", text, flags=re.M)
    if count != 1:
        fail("no single output declaration of %s in the netlist" % port)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", default="scan_out")
    parser.add_argument("--clones", help="clone records of the layout")
    parser.add_argument("--spare-prefix", help="spare cells, which the RTL does not hold")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=3600, help="seconds of search")
    parser.add_argument("rtl", nargs="+")
    args = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)

    if not os.path.isfile(args.netlist):
        fail("no netlist at %s" % args.netlist)
    started = time.time()

    # eqcheck refuses a path through a symbolic link and inputs in its own folder, so it
    # runs in the real folder with everything it reads one level down.
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "inputs")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    libraries = flow_libraries()

    # SYNTHESIS WITH STAGES
    run(["gatesyn", "tools/equivalence_synth.tcl", os.path.join(work, "synth"), str(args.threads)] + args.rtl,
        os.path.join(work, "synth.log"))
    shutil.copytree(os.path.join(work, "synth", "stages"), os.path.join(inputs, "stages"))

    # REFERENCE
    findings = os.path.join(work, "findings.txt")
    command = ["gatesyn", "ref", "--top", args.top]
    for library in libraries:
        command += ["--lib", library]
    command += ["--remove-port", args.remove_port, "--findings", findings,
                "-o", os.path.join(inputs, "reference.v")] + args.rtl
    run(command, os.path.join(work, "reference.log"))
    loose = [line.strip() for line in open(findings) if line.split()[:1] and line.split()[0] in LOOSE_FINDINGS]
    for line in loose:
        print("reference finding: %s" % line)
    golden_x = "dont_care" if loose else "free"

    # SPARE CELLS
    # The spare cells and their tie nets are taken out of a copy of the netlist, since no
    # output of theirs is used. A spare joined to any other net has been put to use by an
    # ECO, which must take it out of the spare names, so such a cell fails the check.
    netlist = args.netlist
    if args.spare_prefix:
        text = open(netlist).read()
        prefix = re.escape(args.spare_prefix)
        cell_pattern = r"^\s*\w+\s+%s\S*\s*\(.*?\);\n" % prefix
        for cell in re.finditer(cell_pattern, text, flags=re.M | re.S):
            for net in re.findall(r"\.\w+\(\s*([^()\s]+)\s*\)", cell.group(0)):
                if not re.match(prefix, net):
                    fail("spare cell %s is joined to net %s: a used spare must leave the spare names"
                         % (cell.group(0).split()[1], net))
        text, cells = re.subn(cell_pattern, "", text, flags=re.M | re.S)
        text = re.sub(r"^\s*wire\s+%s\S*;\n" % prefix, "", text, flags=re.M)
        if re.search(r"\b%s" % prefix, text):
            fail("spare names left in the netlist after %d spare cells were taken out" % cells)
        print("spare cells taken out: %d" % cells)
        netlist = os.path.join(work, "without_spares.v")
        with open(netlist, "w") as output:
            output.write(text)

    # REGISTER COPIES
    # eqcheck finds no answer while the copies of the clone stage are in place, so each copy
    # is first shown to repeat its register and then merged back into it. The inputs held
    # at 0 are the constants of the job.
    if args.clones:
        command = ["python3", "scripts/merge_register_copies.py", "--netlist", netlist, "--clones", args.clones,
                   "--hold-low", "scan_en", "--hold-low", "scan_mode", "--output", os.path.join(work, "merged.v")]
        for library in libraries:
            command += ["--liberty", library]
        log = os.path.join(work, "copies.log")
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
        lines = open(log).read().strip().splitlines() or ["no output"]
        print("\n".join(lines))
        if result.returncode != 0:
            fail("%s, see %s" % (lines[-1], log))
        netlist = os.path.join(work, "merged.v")

    # NETLIST
    text = open(netlist).read()
    with open(os.path.join(inputs, "netlist.v"), "w") as output:
        output.write(without_port(text, args.remove_port))

    # JOB
    template = string.Template(open("tools/equivalence.yaml").read())
    job = template.substitute(
        top=args.top,
        liberty=", ".join("'%s'" % library for library in libraries),
        golden_x=golden_x,
        threads=args.threads,
        budget=args.budget)
    with open(os.path.join(work, "job.yaml"), "w") as output:
        output.write(job)
    print("netlist %s, golden_x %s, budget %d s" % (args.netlist, golden_x, args.budget))

    # CHECK
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    minutes = (time.time() - started) / 60.0
    print("run time %.1f min" % minutes)
    if result.returncode != 0:
        fail("exit %d, %s" % (result.returncode, EXIT_MEANING.get(result.returncode, "unknown")))
    print("CHECK EQUIVALENCE: PASS")


if __name__ == "__main__":
    main()
