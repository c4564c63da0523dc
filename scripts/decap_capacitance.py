#!/usr/bin/env python3
import argparse
import collections
import os
import re
import shutil
import subprocess
import sys
import tempfile

CELLS = ["sg13g2_decap_4", "sg13g2_decap_8"]
CORNERS = {"typical": ("mos_tt", 1.20, 25), "slow": ("mos_ss", 1.08, 125), "fast": ("mos_ff", 1.32, -40)}


def fail(reason):
    print("decap capacitance: FAIL (%s)" % reason)
    sys.exit(1)


# Small-signal capacitance of each decap cell from supply to ground, biased at the
# corner's supply, from the kit's transistor netlist of the cells.
def cell_capacitance(corner):
    section, volts, celsius = CORNERS[corner]
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
    if not shutil.which("ngspice"):
        fail("no ngspice")
    lines = ["decap capacitance", ".lib cornerMOSlv.lib %s" % section, ".include sg13g2_stdcell.spice",
             ".temp %d" % celsius]
    for index, cell in enumerate(CELLS):
        lines += ["X%d supply%d 0 %s" % (index, index, cell), "V%d supply%d 0 DC %.2f AC 1" % (index, index, volts)]
    lines += [".control", "ac lin 1 1e6 1e6"]
    lines += ["let c%d = -imag(i(V%d))/(2*pi*1e6)" % (index, index) for index in range(len(CELLS))]
    lines += ["print %s" % " ".join("c%d" % index for index in range(len(CELLS))), ".endc", ".end"]
    with tempfile.TemporaryDirectory() as folder:
        shutil.copy(os.path.join(kit, "libs.tech", "ngspice", ".spiceinit"), folder)
        with open(os.path.join(folder, "deck.sp"), "w") as deck:
            deck.write("\n".join(lines) + "\n")
        environment = dict(os.environ, PDK="ihp-sg13g2")
        run = subprocess.run(["ngspice", "-b", "deck.sp"], cwd=folder, env=environment,
                             capture_output=True, text=True, timeout=300)
    found = dict(re.findall(r"^c(\d+) = (\S+)", run.stdout, re.M))
    if run.returncode != 0 or len(found) != len(CELLS):
        fail("ngspice gave no capacitance at the %s corner:\n%s" % (corner, run.stdout[-2000:] + run.stderr[-2000:]))
    return {cell: float(found[str(index)]) for index, cell in enumerate(CELLS)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--corners", nargs="+", default=["typical", "slow", "fast"])
    args = parser.parse_args()
    if not os.path.isfile(args.def_file):
        fail("no DEF at %s" % args.def_file)

    counts = collections.Counter()
    in_components = False
    for line in open(args.def_file):
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        elif in_components:
            match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
            if match and match.group(1) in CELLS:
                counts[match.group(1)] += 1
    if not counts:
        fail("no decap cell in %s" % args.def_file)

    print("%-16s %8s %s" % ("cell", "count", " ".join("%12s" % ("fF_" + corner) for corner in args.corners)))
    capacitances = {corner: cell_capacitance(corner) for corner in args.corners}
    for cell in CELLS:
        print("%-16s %8d %s" % (cell, counts[cell],
                                " ".join("%12.2f" % (capacitances[corner][cell] * 1e15) for corner in args.corners)))
    totals = [sum(counts[cell] * capacitances[corner][cell] for cell in CELLS) for corner in args.corners]
    print("%-16s %8d %s" % ("total_nF", sum(counts.values()), " ".join("%12.3f" % (total * 1e9) for total in totals)))


if __name__ == "__main__":
    main()
