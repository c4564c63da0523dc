#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import subprocess
import sys

SIDES = {"west": "west_pins", "east": "east_pins", "north": "north_pins"}
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
# Row of each SRAM by the unit that owns it, and the DEF orientation that faces its pins into a band.
MACRO_ROWS = {"u_input": ("south", "FS"), "u_fir": ("middle", "N"), "u_fft": ("middle", "N"),
              "u_detector": ("upper", "FS"), "u_quality": ("north", "N")}


# SETTINGS
def flow_settings(config):
    script = ("source %s\n"
              "foreach name [info globals] {\n"
              "  if {[array exists ::$name] || [string match tcl* $name] || $name in {env argv argv0 argc}} continue\n"
              "  puts \"$name\\t[string map {\\n { }} [set ::$name]]\"\n"
              "}\n") % config
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit("cannot read %s: %s" % (config, result.stderr.strip()))
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


# LEF
def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "block": False, "outputs": set(), "inputs": set()}
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["CLASS", "BLOCK"]:
                masters[name]["block"] = True
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                masters[name]["outputs"].add(pin)
            elif name and pin and words[:2] == ["DIRECTION", "INPUT"]:
                masters[name]["inputs"].add(pin)
            elif name and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                masters[name]["inputs"].discard(pin)
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


# DEF
def read_def(path):
    design = {"components": {}, "pins": {}, "blockages": [], "nets": {}, "rows": [], "special_layers": set()}
    text = open(path, errors="replace").read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    box = [int(v) / scale for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = box
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, _, count, _, step, _ = match.groups()
        design["rows"].append((int(x) / scale, int(y) / scale, (int(x) + int(count) * int(step)) / scale))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for statement in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][name] = {"master": master, "x": int(x) / scale, "y": int(y) / scale, "orient": orient,
                                          "status": status}
        elif re.search(r"-\s+(\S+)\s+(\S+)", statement):
            name, master = re.search(r"-\s+(\S+)\s+(\S+)", statement).groups()
            design["components"][name] = {"master": master, "x": None, "y": None, "orient": None, "status": None}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for statement in section.split(";"):
        match = re.search(r"-\s+(\S+)", statement)
        if not match:
            continue
        layers = re.findall(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        point = (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None
        design["pins"][match.group(1)] = {"layers": layers, "point": point, "special": "+ SPECIAL" in statement}
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    for match in re.finditer(r"- PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(1) if section else ""):
        design["blockages"].append([int(v) / scale for v in match.groups()])
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW) (\S+)", section.group(1) if section else ""))
    design["special_terminals"] = set()
    for statement in (section.group(1) if section else "").split(";\n"):
        design["special_terminals"].update(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0]))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for statement in section.split(";\n"):
        match = re.search(r"-\s+(\S+)", statement)
        if not match:
            continue
        terminals = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        design["nets"][match.group(1)] = terminals
        design.setdefault("signal_layers", set()).update(re.findall(r"(?:ROUTED|NEW) (\S+)", statement))
    design.setdefault("signal_layers", set())
    return design


def core_box(design):
    if "core" in design:
        return design["core"]
    rows = design["rows"]
    height = min(y2 - y1 for y1, y2 in zip(sorted({r[1] for r in rows}), sorted({r[1] for r in rows})[1:]))
    return (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + height)


def macro_box(design, masters, name):
    item = design["components"][name]
    width, height = masters[item["master"]]["size"]
    if item["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (item["x"], item["y"], item["x"] + width, item["y"] + height)


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, ok, detail):
        print("%s %-22s %s" % ("PASS" if ok else "FAIL", name, detail))
        self.failed += not ok


# CHECKS
def check_outline(report, settings, placed):
    x1, y1, x2, y2 = placed["die"]
    aspect = (x2 - x1) / (y2 - y1)
    target = float(settings["die_aspect"])
    report.check("die_aspect", abs(aspect / target - 1.0) <= 0.005, "%.4f against %.2f" % (aspect, target))
    area = (x2 - x1) * (y2 - y1)
    limit = float(settings["die_area_limit"])
    report.check("die_area", area <= limit, "%.0f um2, at most %.0f" % (area, limit))


def check_utilization(report, settings, masters, floorplan):
    scan = settings["scan_flops"].split()
    twin = dict(zip(scan[0::2], scan[1::2]))
    area = 0.0
    for item in floorplan["components"].values():
        width, height = masters[twin.get(item["master"], item["master"])]["size"]
        area += width * height
    x1, y1, x2, y2 = core_box(floorplan)
    utilization = area / ((x2 - x1) * (y2 - y1))
    # The outline is the layout's own, so the netlist need only fit it within its limit.
    limit = float(settings["utilization_limit"])
    report.check("utilization", utilization <= limit,
                 "%.4f of the core at the floorplan, flops at scan size, at most %.2f" % (utilization, limit))


def check_macros(report, settings, masters, placed):
    halo = float(settings["macro_halo"])
    core = core_box(placed)
    macros = {name: item for name, item in placed["components"].items() if masters[item["master"]]["block"]}
    rows = {}
    for name, item in sorted(macros.items()):
        unit = re.split(r"[./]", name)[0]
        if unit not in MACRO_ROWS:
            report.check("macro_owner", False, "%s belongs to no macro row" % name)
            continue
        row, orient = MACRO_ROWS[unit]
        rows.setdefault(row, []).append(macro_box(placed, masters, name))
        report.check("macro_orientation", item["orient"] == orient, "%s %s, expected %s" % (name, item["orient"], orient))
        x1, y1, x2, y2 = macro_box(placed, masters, name)
        face = (x1, y1 - halo, x2, y1) if orient == "N" else (x1, y2, x2, y2 + halo)
        covered = sum(overlap(face, blockage) for blockage in placed["blockages"])
        report.check("macro_halo", covered >= 0.999 * (x2 - x1) * halo,
                     "%s pin face %.0f%% under a hard blockage of %.0f um" % (name, 100.0 * covered / ((x2 - x1) * halo), halo))
    report.check("macro_count", len(macros) == 8, "%d SRAMs" % len(macros))
    if set(rows) != {"south", "middle", "upper", "north"}:
        report.check("macro_rows", False, "rows found: %s" % sorted(rows))
        return
    report.check("south_row", all(abs(b[1] - core[1]) < 0.01 for b in rows["south"]), "on the core's south edge")
    report.check("north_row", all(core[3] - b[3] < 3.78 for b in rows["north"]), "on the core's north edge")
    middle_top = max(b[3] for b in rows["middle"])
    gap = float(settings["macro_spacing"])
    report.check("middle_rows", all(abs(b[1] - middle_top - gap) < 0.01 for b in rows["upper"]), "back to back, %.1f um apart" % gap)
    west = min(b[0] for b in rows["middle"] + rows["upper"]) - core[0]
    east = core[2] - max(b[2] for b in rows["middle"] + rows["upper"])
    least = float(settings["min_opening"])
    report.check("openings", min(west, east) >= least, "west %.1f um, east %.1f um, at least %.0f" % (west, east, least))
    return rows


def check_pins(report, settings, placed):
    x1, y1, x2, y2 = placed["die"]
    sides = {side: settings[key].split() for side, key in SIDES.items()}
    wrong = []
    signal = [name for name, pin in placed["pins"].items() if not pin["special"]]
    for name in sorted(signal):
        side = [s for s, patterns in sides.items() if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
        x, y = placed["pins"][name]["point"]
        edges = {"west": x - x1, "east": x2 - x, "north": y2 - y, "south": y - y1}
        found = min(edges, key=edges.get)
        if len(side) != 1 or found != side[0]:
            wrong.append("%s on the %s edge" % (name, found))
    report.check("pin_sides", not wrong, "%d of %d signal pins off their planned edge %s" % (len(wrong), len(signal), " ".join(wrong[:5])))


# Pins of each side in the order of the reference pin order, south to north or west to east.
def check_pin_order(report, settings, placed):
    reference = {}
    for line in open(settings["pin_order_reference"]):
        words = line.split()
        if len(words) == 5 and words[0] in SIDES:
            along = float(words[2]) if words[0] == "north" else float(words[3])
            reference.setdefault(words[0], []).append((along, words[1]))
    x1, y1, x2, y2 = placed["die"]
    built = {}
    for name, pin in placed["pins"].items():
        if pin["special"]:
            continue
        x, y = pin["point"]
        edges = {"west": x - x1, "east": x2 - x, "north": y2 - y, "south": y - y1}
        side = min(edges, key=edges.get)
        built.setdefault(side, []).append((x if side in ("north", "south") else y, name))
    for side in sorted(set(reference) | set(built)):
        want = [name for _, name in sorted(reference.get(side, []))]
        have = [name for _, name in sorted(built.get(side, []))]
        swapped = [index for index, (a, b) in enumerate(zip(want, have)) if a != b]
        report.check("pin_order", want == have, "%s %d pins against %d in the reference, %d out of order"
                     % (side, len(have), len(want), len(swapped) + abs(len(want) - len(have))))


def check_layers(report, settings, placed):
    low, high = settings["signal_layers"].split("-")
    top = settings["top_signal_layer"]
    allowed = LAYER_ORDER[:LAYER_ORDER.index("Metal5") + 1]
    report.check("signal_layers", low in allowed and high in allowed and top == "Metal5",
                 "flow routes signals on %s-%s, top %s" % (low, high, top))
    pins = {layer for pin in placed["pins"].values() if not pin["special"] for layer in pin["layers"]}
    report.check("pin_layers", pins <= set(allowed), "signal pins on %s" % " ".join(sorted(pins)))
    report.check("signal_wires", placed["signal_layers"] <= set(allowed),
                 "signal wiring on %s" % (" ".join(sorted(placed["signal_layers"])) or "no layer yet"))
    report.check("grid_layers", "TopMetal2" not in placed["special_layers"],
                 "power grid on %s" % " ".join(sorted(placed["special_layers"])))


def check_chains(report, settings, masters, placed):
    scan = settings["scan_flops"].split()
    twins = set(scan[1::2])
    flops = {name for name, item in placed["components"].items()
             if item["master"] in twins and not name.startswith(settings["spare_prefix"])}
    pins_of = {}
    for net, terminals in placed["nets"].items():
        for inst, pin in terminals:
            pins_of[(inst, pin)] = net

    def root(inst):
        seen = set()
        net = pins_of.get((inst, "CLK"))
        while net and net not in seen:
            seen.add(net)
            terminals = placed["nets"][net]
            ports = [pin for inst, pin in terminals if inst == "PIN"]
            if ports:
                return ports[0]
            drivers = [(i, p) for i, p in terminals if i != "PIN" and p in masters[placed["components"][i]["master"]]["outputs"]]
            if len(drivers) != 1:
                return None
            driver = drivers[0][0]
            net = pins_of.get((driver, "CLK")) or pins_of.get((driver, "A"))
        return None

    # Scan inputs and the scan output that a net reaches, also through buffers and inverters
    # that placement put on it.
    def reach(net, port):
        loads, ends, nets = [], False, [net]
        for net in nets:
            for inst, pin in placed["nets"][net]:
                if inst == "PIN":
                    ends = ends or pin == port
                elif pin == "SCD":
                    loads.append(inst)
                elif pin == "A" and re.match(r"sg13g2_(buf|inv)_", placed["components"][inst]["master"]):
                    output = pins_of.get((inst, "X")) or pins_of.get((inst, "Y"))
                    if output and output not in nets:
                        nets.append(output)
        return loads, ends

    core_chains = int(settings["core_chains"])
    host_chain = int(settings["host_chain"])
    chained = {}
    lengths = []
    for index in range(core_chains + 1):
        net = pins_of.get(("PIN", "scan_in[%d]" % index))
        chain = []
        while net is not None:
            loads, ends = reach(net, "scan_out[%d]" % index)
            if ends and not loads:
                break
            if len(loads) != 1 or loads[0] in chained:
                net = None
                break
            chain.append(loads[0])
            chained[loads[0]] = index
            net = pins_of.get((loads[0], "Q"))
        clock = "hclk" if index == host_chain else "clk_core"
        clocks = {root(inst) for inst in chain}
        report.check("scan_chain", net is not None and chain and clocks == {clock},
                     "%d: scan_in[%d] to scan_out[%d] through %d flops on %s" % (index, index, index, len(chain), " ".join(sorted(map(str, clocks)))))
        if chain:
            report.check("chain_end", "first_stage" not in chain[-1], "%d ends on %s" % (index, chain[-1]))
        for first, second in zip(chain, chain[1:]):
            if "first_stage" in first:
                follows = [inst for inst, pin in placed["nets"][pins_of[(first, "Q")]] if pin == "D"]
                report.check("synchronizer", follows == [second], "%s is followed by its own second stage" % first)
        if index != host_chain:
            lengths.append(len(chain))
    report.check("chain_count", len(chained) == len(flops), "%d of %d scan flops in %d chains" % (len(chained), len(flops), core_chains + 1))
    report.check("chain_balance", lengths and max(lengths) - min(lengths) <= 2,
                 "clk_core chains of %s flops" % " ".join(map(str, lengths)))


def check_bands(report, settings, masters, placed, rows):
    core = core_box(placed)
    middle_bottom = min(b[1] for b in rows["middle"])
    upper_top = max(b[3] for b in rows["upper"])
    regions = {"band S": (core[0], core[1], core[2], middle_bottom),
               "middle": (core[0], middle_bottom, core[2], upper_top),
               "band N": (core[0], upper_top, core[2], core[3])}
    macros = [b for row in rows.values() for b in row]
    for name, region in regions.items():
        free = overlap(region, region) - sum(overlap(region, b) for b in macros + placed["blockages"])
        used = 0.0
        for item in placed["components"].values():
            master = masters[item["master"]]
            if master["block"] or item["x"] is None:
                continue
            width, height = master["size"]
            used += overlap(region, (item["x"], item["y"], item["x"] + width, item["y"] + height))
        density = used / free
        limit = float(settings["band_density_limit"])
        report.check("density", density < limit, "%s %.1f%% of %.0f um2 free, under %.0f%%" % (name, 100.0 * density, free, 100.0 * limit))


# SPARE CELLS
def spare_groups(settings, placed):
    prefix = settings["spare_prefix"]
    groups, unnamed = {}, []
    for name, item in placed["components"].items():
        if not name.startswith(prefix):
            continue
        match = re.match(re.escape(prefix) + r"g(\d+)_[a-z0-9]+_\d+$", name)
        if match:
            groups.setdefault(int(match.group(1)), []).append(name)
        else:
            unnamed.append(name)
    return groups, unnamed


def read_spare_record(path):
    cells = {}
    lines = open(path).read().splitlines()
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        if len(words) != 5:
            sys.exit("unread line %d of %s" % (number, path))
        cells[words[0]] = (words[1], float(words[2]), float(words[3]), words[4])
    return cells


# Spare cells that an ECO put to use: the first word of each line of a spare map or list
# that has the spare prefix.
def read_used_spares(path, prefix):
    names = set()
    for line in open(path):
        words = line.split("#")[0].split()
        if words and words[0].startswith(prefix):
            names.add(words[0])
    return names


def check_spares(report, settings, masters, placed, record, used=()):
    groups, unnamed = spare_groups(settings, placed)
    components = placed["components"]
    used = set(used)
    report.check("spare_names", not unnamed, "%d spare cells outside the group names %s" % (len(unnamed), " ".join(unnamed[:3])))
    if not groups:
        report.check("spare_groups", False, "no spare cells")
        return

    # Mix of each group, with as many tielo cells as its inputs need and one tiehi.
    words = settings["spare_mix"].split()
    mix = {master: int(count) for master, count in zip(words[0::2], words[1::2])}
    tie_low, tie_high = settings["spare_tie_low"], settings["spare_tie_high"]
    tie_loads = int(settings["spare_tie_loads"])
    inputs = sum(len(masters[master]["inputs"]) * count for master, count in mix.items())
    mix[tie_low] = -(-inputs // tie_loads)
    mix[tie_high] = 1
    # Used cells are counted apart, and each group is held to the mix less its used cells.
    taken = {}
    for name in used:
        if name in components:
            taken[components[name]["master"]] = taken.get(components[name]["master"], 0) + 1
    odd = []
    for group, names in sorted(groups.items()):
        found, expected = {}, dict(mix)
        for name in names:
            if name in used:
                expected[components[name]["master"]] = expected.get(components[name]["master"], 0) - 1
            else:
                found[components[name]["master"]] = found.get(components[name]["master"], 0) + 1
        if found != {master: count for master, count in expected.items() if count}:
            odd.append("g%02d" % group)
    total = sum(1 for names in groups.values() for name in names if name not in used)
    inserted = {name.split("_")[1] for name in record}
    report.check("spare_groups", len(groups) == len(inserted), "%d groups, %d cells%s, against %d groups inserted"
                 % (len(groups), total, " unused" if used else "", len(inserted)))
    report.check("spare_mix", not odd, "%d groups without the mix %s %s" % (
        len(odd), " ".join("%s %d" % (master, count) for master, count in mix.items()), " ".join(odd[:5])))
    for master, count in mix.items():
        cells = sum(1 for names in groups.values() for name in names if components[name]["master"] == master and name not in used)
        report.check("spare_type", cells == count * len(groups) - taken.get(master, 0), "%-18s %4d%s" % (
            master, cells, " unused, %d used" % taken.get(master, 0) if used else ""))
    fillers = set(settings["filler_cells"].split())
    placed_cells = sum(1 for item in components.values() if not masters[item["master"]]["block"] and item["master"] not in fillers)
    share = 100.0 * total / placed_cells
    report.check("spare_share", 1.5 <= share <= 2.5, "%.2f%% of %d placed cells%s, 1.5 to 2.5%%" % (
        share, placed_cells, " unused" if used else ""))

    # Every spare cell stays where it was put.
    loose = [name for names in groups.values() for name in names if components[name]["status"] != "FIXED"]
    report.check("spare_fixed", not loose, "%d spare cells not fixed in place %s" % (len(loose), " ".join(loose[:3])))

    # Distance from the middle of every other cell to the middle of the nearest group.
    centers = []
    for names in groups.values():
        boxes = [(components[name]["x"], components[name]["y"], components[name]["x"] + masters[components[name]["master"]]["size"][0],
                  components[name]["y"] + masters[components[name]["master"]]["size"][1]) for name in names]
        centers.append(((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2, (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2))
    reach = float(settings["spare_reach"])
    prefix = settings["spare_prefix"]
    worst, worst_cell, far = 0.0, None, 0
    for name, item in components.items():
        master = masters[item["master"]]
        if master["block"] or item["master"] in fillers or name.startswith(prefix) or item["x"] is None:
            continue
        x, y = item["x"] + master["size"][0] / 2, item["y"] + master["size"][1] / 2
        distance = min(abs(x - cx) + abs(y - cy) for cx, cy in centers)
        far += distance > reach
        if distance > worst:
            worst, worst_cell = distance, (name, x, y)
    report.check("spare_reach", far == 0, "%d cells beyond %.0f um of a group, the farthest %.1f um (%s at %.1f %.1f)"
                 % (far, reach, worst, *worst_cell))

    # Each spare input on a low tie of its own group, at most tie_loads on a tie, and no
    # output used, the high tie's included.
    pins_of = {}
    for net, terminals in placed["nets"].items():
        for inst, pin in terminals:
            pins_of[(inst, pin)] = net
    tied, faults = 0, []
    for group, names in groups.items():
        for name in names:
            if name in used:
                continue
            master = masters[components[name]["master"]]
            for pin in sorted(master["inputs"]):
                net = pins_of.get((name, pin))
                terminals = placed["nets"].get(net, [])
                drivers = [inst for inst, other in terminals
                           if inst != "PIN" and other in masters[components[inst]["master"]]["outputs"]]
                ties = [inst for inst in drivers if components[inst]["master"] == tie_low
                        and inst.startswith("%sg%02d_" % (prefix, group))]
                if (name, pin) in placed["special_terminals"]:
                    faults.append("%s/%s on a supply net" % (name, pin))
                elif net is None:
                    faults.append("%s/%s open" % (name, pin))
                elif len(drivers) != 1 or len(ties) != 1:
                    faults.append("%s/%s on %s, not on a low tie of its group" % (name, pin, net))
                elif len(terminals) - 1 > tie_loads:
                    faults.append("%s/%s on %s with %d loads" % (name, pin, net, len(terminals) - 1))
                else:
                    tied += 1
            if components[name]["master"] == tie_low:
                continue
            for pin in master["outputs"]:
                net = pins_of.get((name, pin))
                if net and len(placed["nets"][net]) > 1:
                    faults.append("%s/%s drives %s" % (name, pin, net))
    report.check("spare_ties", not faults, "%d spare inputs tied in their groups, %d faults %s"
                 % (tied, len(faults), "; ".join(faults[:3])))

    # A spare flop takes its clock and scan input from a tie and drives nothing, so it is
    # on no clock tree and in no chain.
    twins = set(settings["scan_flops"].split()[1::2])
    flops = [name for names in groups.values() for name in names if components[name]["master"] in twins and name not in used]
    wired = []
    for name in flops:
        nets = [pins_of.get((name, pin)) for pin in ("CLK", "SCD", "SCE", "RESET_B", "Q")]
        ties = [{inst for inst, _ in placed["nets"].get(net, [])} for net in nets[:-1]]
        if not all(any(components.get(inst, {}).get("master") == tie_low for inst in tie) for tie in ties) or \
                (nets[-1] and len(placed["nets"][nets[-1]]) > 1):
            wired.append(name)
    report.check("spare_flops", flops and not wired, "%d spare flops, %d on a clock or chain net %s"
                 % (len(flops), len(wired), " ".join(wired[:3])))

    # Each used cell keeps the master and place of its insertion, and is in use: an output
    # drives a load or an input has left its tie.
    if used:
        faults = []
        for name in sorted(used):
            item = components.get(name)
            if name not in record:
                faults.append("%s is not in the insertion record" % name)
            elif item is None:
                faults.append("%s is not in the layout" % name)
            elif (item["master"], item["x"], item["y"], item["orient"]) != record[name]:
                faults.append("%s has moved or changed" % name)
            else:
                master = masters[item["master"]]
                driving = any(len(placed["nets"].get(pins_of.get((name, pin)), [])) > 1 for pin in master["outputs"])
                untied = any(not any(components.get(inst, {}).get("master") == tie_low
                                     for inst, _ in placed["nets"].get(pins_of.get((name, pin)), []))
                             for pin in master["inputs"])
                if not (driving or untied):
                    faults.append("%s is not in use" % name)
        report.check("spare_used", not faults, "%d used spare cells, %d faults %s"
                     % (len(used), len(faults), "; ".join(faults[:3])))


# CLOCK LEAVES OF THE SPARE FLOPS
# A leaf is a net driven by a tree buffer that reaches the spare clock's port through tree
# buffers alone, drives no further tree buffer or port and has register clock pins among its
# loads, or no load at all (a spare leaf buffer of the clock mend stage). It has a free load
# while it drives fewer pins than the kit's fanout limit. The reach of a spare flop is
# measured from its centre to the centre of the leaf's driver, where an ECO's new wire
# would start.
def check_spare_clocks(report, settings, masters, placed, used=()):
    components = placed["components"]
    port = settings["spare_clock"]
    reach = float(settings["spare_reach"])
    limit = int(settings["clock_cluster_size"])
    buffers = set(settings["clock_buffers"].split())
    registers = set(settings["scan_flops"].split())
    twins = set(settings["scan_flops"].split()[1::2])

    def center(name):
        item = components[name]
        width, height = masters[item["master"]]["size"]
        if item["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return item["x"] + width / 2, item["y"] + height / 2

    pins_of, driver_of = {}, {}
    for net, terminals in placed["nets"].items():
        for inst, pin in terminals:
            pins_of[(inst, pin)] = net
            if inst == "PIN" or pin in masters[components[inst]["master"]]["outputs"]:
                driver_of[net] = (inst, pin)

    def ungated(net):
        seen = set()
        while net and net not in seen:
            seen.add(net)
            inst, pin = driver_of.get(net, (None, None))
            if inst == "PIN":
                return pin == port
            if inst is None or components[inst]["master"] not in buffers:
                return False
            net = pins_of.get((inst, "A"))
        return False

    leaves = []
    for net, terminals in placed["nets"].items():
        inst, _ = driver_of.get(net, (None, None))
        if inst in (None, "PIN") or components[inst]["master"] not in buffers:
            continue
        loads = [(i, p) for i, p in terminals if (i, p) != driver_of[net]]
        if any(i == "PIN" or components[i]["master"] in buffers for i, p in loads):
            continue
        if loads and not any(p == "CLK" and components[i]["master"] in registers for i, p in loads):
            continue
        if ungated(net):
            leaves.append((net, inst, limit - len(loads)))
    free = [(net, center(inst), room) for net, inst, room in leaves if room > 0]
    if not leaves:
        report.check("spare_leaves", False, "no %s leaf in the layout" % port)
        return

    # Nearest leaf with a free load for each unused spare flop.
    prefix = settings["spare_prefix"]
    flops = sorted(name for name, item in components.items()
                   if name.startswith(prefix) and item["master"] in twins and name not in used)
    if not flops:
        report.check("spare_leaves", False, "no unused spare flop")
        return
    distances = {}
    for name in flops:
        x, y = center(name)
        distances[name] = sorted((abs(x - lx) + abs(y - ly), index) for index, (_, (lx, ly), _) in enumerate(free))
    nearest = {name: options[0] if options else (float("inf"), None) for name, options in distances.items()}
    far = sorted((name for name in flops if nearest[name][0] > reach), key=lambda name: -nearest[name][0])
    worst = max(flops, key=lambda name: nearest[name][0])
    report.check("spare_leaves", not far,
                 "%d spare flops, %d %s leaves, %d with a free load (%d loads), nearest free leaf at most %.1f um "
                 "(%s, %s), %d beyond %.0f um%s"
                 % (len(flops), len(leaves), port, len(free), sum(room for _, _, room in free), nearest[worst][0], worst,
                    free[nearest[worst][1]][0] if nearest[worst][1] is not None else "none", len(far), reach,
                    "".join(" %s %.1f" % (name, nearest[name][0]) for name in far[:8])))

    # One free load of its own within reach for every spare flop, so that an ECO can use all
    # of them: a matching of flops to free loads by augmenting paths.
    taken = {}

    def assign(name, visited):
        for distance, index in distances[name]:
            if distance > reach:
                break
            if index in visited:
                continue
            visited.add(index)
            holders = taken.setdefault(index, [])
            if len(holders) < free[index][2]:
                holders.append(name)
                return True
            for holder in list(holders):
                if assign(holder, visited):
                    holders.remove(holder)
                    holders.append(name)
                    return True
        return False

    served = sum(assign(name, set()) for name in flops)
    report.check("spare_leaf_share", served == len(flops), "%d of %d spare flops get a free leaf load of their own within %.0f um"
                 % (served, len(flops), reach))


# The spare cells of a layout against those of the insertion record: master, place and
# orientation of each.
def check_spare_record(report, settings, placed, record):
    components = placed["components"]
    prefix = settings["spare_prefix"]
    missing = [name for name in record if name not in components]
    changed = [name for name, cell in record.items() if name in components and
               (components[name]["master"], components[name]["x"], components[name]["y"], components[name]["orient"]) != cell]
    extra = [name for name in components if name.startswith(prefix) and name not in record]
    groups = {name.split("_")[1] for name in record}
    report.check("spare_record", not (missing or changed or extra),
                 "%d cells in %d groups inserted, %d missing, %d changed, %d not inserted %s"
                 % (len(record), len(groups), len(missing), len(changed), len(extra), " ".join((missing + changed + extra)[:3])))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/nyanza_pfb")
    parser.add_argument("--config", default="flow/config.tcl")
    parser.add_argument("--floorplan", help="DEF of the floorplan, default BUILD/floorplan.def")
    parser.add_argument("--placed", help="DEF of the placed design, default BUILD/spares.def")
    parser.add_argument("--spare-record", help="spare cells as inserted, default BUILD/reports/spares.txt")
    arguments = parser.parse_args()
    settings = flow_settings(arguments.config)
    lefs = [settings["tech_lef"], settings["cell_lef"]] + settings["macro_lefs"].split()
    missing = [path for path in lefs if not os.path.exists(path)]
    if missing:
        sys.exit("missing LEF: %s" % " ".join(missing))
    masters = read_lef(lefs)
    floorplan = read_def(arguments.floorplan or os.path.join(arguments.build, "floorplan.def"))
    placed = read_def(arguments.placed or os.path.join(arguments.build, "spares.def"))
    # Rows under and beside the SRAMs are cut after the floorplan, so the core is the
    # floorplan's.
    placed["core"] = core_box(floorplan)
    record = read_spare_record(arguments.spare_record or os.path.join(arguments.build, "reports", "spares.txt"))

    report = Report()
    check_outline(report, settings, placed)
    check_utilization(report, settings, masters, floorplan)
    rows = check_macros(report, settings, masters, placed)
    check_pins(report, settings, placed)
    check_pin_order(report, settings, placed)
    check_layers(report, settings, placed)
    check_chains(report, settings, masters, placed)
    if rows:
        check_bands(report, settings, masters, placed, rows)
    check_spares(report, settings, masters, placed, record)
    check_spare_record(report, settings, placed, record)
    print("%s: %d failed" % ("FLOORPLAN CHECK FAILED" if report.failed else "FLOORPLAN CHECK PASSED", report.failed))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
