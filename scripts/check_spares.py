#!/usr/bin/env python3
import argparse
import os
import sys

import check_floorplan as floorplan


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--record", required=True, help="spare cells as inserted")
    parser.add_argument("--config", default="flow/config.tcl")
    parser.add_argument("--used", help="spare map or list of the spare cells that an ECO uses")
    arguments = parser.parse_args()
    for path in (arguments.def_file, arguments.record) + ((arguments.used,) if arguments.used else ()):
        if not os.path.isfile(path):
            print("CHECK SPARES: FAIL (no file %s)" % path)
            return 1
    settings = floorplan.flow_settings(arguments.config)
    masters = floorplan.read_lef([settings["tech_lef"], settings["cell_lef"]] + settings["macro_lefs"].split())
    placed = floorplan.read_def(arguments.def_file)
    record = floorplan.read_spare_record(arguments.record)
    used = floorplan.read_used_spares(arguments.used, settings["spare_prefix"]) if arguments.used else set()
    if arguments.used and not used:
        print("CHECK SPARES: FAIL (%s names no spare cell)" % arguments.used)
        return 1

    report = floorplan.Report()
    floorplan.check_spares(report, settings, masters, placed, record, used)
    floorplan.check_spare_record(report, settings, placed, record)
    floorplan.check_spare_clocks(report, settings, masters, placed, used)
    if report.failed:
        print("CHECK SPARES: FAIL (%d failed)" % report.failed)
        return 1
    print("CHECK SPARES: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
