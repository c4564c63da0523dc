#!/usr/bin/env python3
import argparse
import heapq
import re
import sys
from collections import defaultdict

import eco_patch as patch

MASK = patch.MASK

# RTL REGISTERS OF THE CHANGE
# The two registers of the patched RTL, the registers whose outputs the change reads, and the
# encodings that its decodes compare with (nyanza_host_core.sv and nyanza_host_regs.sv).
CLIP_REGISTER = "u_fir.out_clipped"
FLAG_REGISTER = "u_host.u_regs.clipped"
RESPONSE = "u_host.u_core.response_rdata[2]"
VALID = "u_fir.read_pipe[9]"
WDATA_2 = "u_host.u_core.wdata[2]"
STATE_ACCESS = 1
TARGET_REGISTER = 0
INDEX_STATUS = 3

# A repeated wire stage is at most this long, as the router draws it around the SRAMs.
STAGE_UM = 320.0
HOP_UM = 40.0
MACRO_MARGIN_UM = 6.0

# Every net that the change adds a load to keeps to the kit's default fanout of eight.
MAX_LOADS = 8


# LAYOUT
def read_def(path):
    """Placed components (name -> master, x, y in um) and the nets with wires above Metal3."""
    units = 1000.0
    places = {}
    upper = set()
    section = None
    net = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS") and section is None:
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match:
                name = words[1].replace("\\", "")
                places[name] = (words[2], int(match.group(1)) / units, int(match.group(2)) / units)
        elif section == "NETS":
            if words[0] == "-":
                net = words[1].replace("\\", "")
            if net is not None and re.search(r"\b(Metal4|Metal5|TopMetal1|TopMetal2)\b", line):
                upper.add(net)
    return places, upper


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
                macro = None
    return sizes


def read_spares(path, prefix):
    groups = defaultdict(dict)
    for line in open(path):
        words = line.split()
        match = re.fullmatch(re.escape(prefix) + r"g(\d+)_(\w+)_(\d+)", words[0]) if words else None
        if match:
            groups[int(match.group(1))][words[0]] = (words[1], float(words[2]), float(words[3]))
    return groups


def read_spare_clocks(path):
    leaves = {}
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] != "flop":
            leaves[words[0]] = words[1]
    return leaves


# NETLIST QUERIES
class Layout(patch.Netlist):
    """The base netlist with the spare flops named as the RTL registers that they become."""
    renamed = {}

    def leaf_key(self, net):
        key = super().leaf_key(net)
        if key is not None and key[0].startswith("state:"):
            name = key[0][6:]
            if name in self.renamed:
                return ("state:" + self.renamed[name], key[1])
        return key


def register(netlist, name):
    """The instance of an RTL register bit, whose name carries the synthesized suffix."""
    found = [inst for inst in netlist.instances if inst.split("$")[0] == name and netlist.state(inst)]
    if len(found) != 1:
        raise SystemExit(f"register {name}: {len(found)} instances")
    return found[0]


def register_key(netlist, name):
    return "state:" + patch.register_key(register(netlist, name))


def truth_nets(netlist, keys, function):
    """Nets whose function over exactly these register keys is the one given, and its complement."""
    keys = sorted(keys)
    size = 1 << len(keys)
    mask = (1 << size) - 1
    table = {key: sum(1 << row for row in range(size) if row >> index & 1) for index, key in enumerate(keys)}
    wanted = sum(1 << row for row in range(size) if function({key: row >> index & 1 for index, key in enumerate(keys)}))
    positive, negative = [], []
    for net in netlist.driver:
        support = netlist.support(net, len(keys))
        if support is None or support != set(keys):
            continue
        value = netlist.exact(net, table, mask)
        if value == wanted:
            positive.append(net)
        elif value == mask ^ wanted:
            negative.append(net)
    return positive, negative


def saturation_nets(netlist, channel):
    """Nets equal to the FIR's saturate condition of one channel on the random patterns, and
    their complements: the sum of both pair registers and the rounding constant leaves 16 bits."""
    words = []
    for pair in range(2):
        bits = [netlist.value(netlist.instances[register(netlist, f"u_fir.pair_{channel}[{pair}][{bit}]")][1]["Q"])
                for bit in range(28)]
        words.append(bits)
    wanted = 0
    for row in range(patch.PATTERN_BITS):
        total = 256
        for bits in words:
            word = sum((bits[bit] >> row & 1) << bit for bit in range(28))
            total += word - (1 << 28) if word >> 27 else word
        top = (total & ((1 << 28) - 1)) >> 24
        if top not in (0, 15):
            wanted |= 1 << row
    positive = [net for net in netlist.driver if net.startswith("u_fir.") or not net.startswith("u_")
                if netlist.value(net) == wanted]
    negative = [net for net in netlist.driver if net.startswith("u_fir.") or not net.startswith("u_")
                if netlist.value(net) == MASK ^ wanted]
    return positive, negative, wanted


def root(netlist, net, cells):
    """The net above a chain of buffers, inverters and clock gates."""
    seen = set()
    while net in netlist.driver and net not in seen:
        seen.add(net)
        name, _ = netlist.driver[net]
        master, pins = netlist.instances[name]
        inputs = [pin for pin in pins if cells[master]["pins"].get(pin) == "input"]
        through = "CLK" if "GATE" in pins else (inputs[0] if len(inputs) == 1 else None)
        if through is None:
            return net
        net = pins[through]
    return net


# PLACES AND PATHS
class Floor:
    def __init__(self, places, sizes):
        self.places = places
        self.macros = []
        for master, x, y in places.values():
            if master in sizes:
                width, height = sizes[master]
                self.macros.append((x - MACRO_MARGIN_UM, y - MACRO_MARGIN_UM,
                                    x + width + MACRO_MARGIN_UM, y + height + MACRO_MARGIN_UM))

    def at(self, name):
        return self.places[name][1:]

    def clear(self, x1, y1, x2, y2):
        low_x, high_x, low_y, high_y = min(x1, x2), max(x1, x2), min(y1, y2), max(y1, y2)
        return not any(low_x < right and left < high_x and low_y < top and bottom < high_y
                       for left, bottom, right, top in self.macros)

    def reachable(self, first, second):
        """An L-shaped route between two points passes no SRAM."""
        (x1, y1), (x2, y2) = first, second
        return ((self.clear(x1, y1, x2, y1) and self.clear(x2, y1, x2, y2)) or
                (self.clear(x1, y1, x1, y2) and self.clear(x1, y2, x2, y2)))


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def repeater_path(floor, start, end, groups):
    """The fewest repeater groups, then the shortest wire, from start to end."""
    nodes = [("start", start), ("end", end)] + [(group, center) for group, center in groups.items()]
    best = {"start": (0, 0.0)}
    before = {}
    queue = [(0, 0.0, "start")]
    centers = dict(nodes)
    while queue:
        hops, length, node = heapq.heappop(queue)
        if node == "end":
            break
        if best.get(node, (1 << 30, 0.0)) < (hops, length):
            continue
        for other, center in nodes:
            if other in ("start", node):
                continue
            step = distance(centers[node], center)
            if step > STAGE_UM or not floor.reachable(centers[node], center):
                continue
            cost = (hops + (0 if other == "end" else 1), length + step + HOP_UM)
            if cost < best.get(other, (1 << 30, 0.0)):
                best[other] = cost
                before[other] = node
                heapq.heappush(queue, (*cost, other))
    if "end" not in before:
        raise SystemExit("no repeater path between the groups")
    path = []
    node = before["end"]
    while node != "start":
        path.append(node)
        node = before[node]
    return list(reversed(path))


# MAP
class Map:
    def __init__(self, prefix):
        self.prefix = prefix
        self.lines = []
        self.used = set()

    def cell(self, group, kind, index=0):
        name = f"{self.prefix}g{group:02d}_{kind}_{index}"
        self.used.add(name)
        return name

    def join(self, inst, pin, net, comment=None):
        if comment:
            self.lines.append(f"# {comment}")
        self.lines.append(f"{inst:<23s} {pin:<7s} {net}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--macro-lef", action="append", required=True)
    parser.add_argument("--layout", required=True, help="netlist of the routed base layout")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--synth", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--spares", required=True, help="spare record of the base layout")
    parser.add_argument("--spare-clocks", required=True)
    parser.add_argument("--spare-prefix", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--verify", help="check this map and its registers file on random patterns, and write nothing")
    args = parser.parse_args()

    cells = patch.liberty_cells(args.lib)
    functions = {(master, pin): patch.compile_function(text) for master, cell in cells.items()
                 for pin, text in cell["functions"].items()}
    base = Layout(args.layout, cells, functions, 1, {"scan_en"})
    places, upper = read_def(args.def_file)
    floor = Floor(places, macro_sizes(args.macro_lef))
    groups = read_spares(args.spares, args.spare_prefix)
    leaves = read_spare_clocks(args.spare_clocks)
    report = open(args.report, "w")
    spare = Map(args.spare_prefix)

    def at_net(net):
        name, _ = base.driver[net]
        return floor.at(name)

    # A source without wires above Metal3 is taken first, so that its new branch keeps to the
    # layers of the change.
    def nearest(nets, point):
        free = [net for net in nets if len(base.loads[net]) < MAX_LOADS]
        if not free:
            raise SystemExit(f"every net of {' '.join(nets)} has {MAX_LOADS} loads")
        return min(free, key=lambda net: (net in upper, distance(at_net(net), point), net))

    def group_center(group):
        points = [(x, y) for _, x, y in groups[group].values()]
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    def nearest_group(point, taken):
        free = [group for group in groups if group not in taken]
        return min(free, key=lambda group: (distance(group_center(group), point), group))

    # TAPS
    # Each channel's tap is a net of its saturate condition with a free load, else one of its
    # complement.
    sat = {}
    for channel in "iq":
        positive, negative, _ = saturation_nets(base, channel)
        print(f"saturate {channel}: {' '.join(f'{net} ({len(base.loads[net])} loads)' for net in positive)}; "
              f"complement {' '.join(f'{net} ({len(base.loads[net])} loads)' for net in negative)}", file=report)
        free = [net for net in positive if len(base.loads[net]) < MAX_LOADS]
        sat[channel] = (True, free) if free else (False, negative)
        if not sat[channel][1]:
            raise SystemExit(f"no net carries the saturate condition of {channel}")

    keys = {name: register_key(base, name) for name in
            [f"u_host.u_core.index[{bit}]" for bit in range(4)] + ["u_host.u_core.target[0]", "u_host.u_core.target[1]",
             "u_host.u_core.state[0]", "u_host.u_core.state[1]", "u_host.u_core.write", WDATA_2, VALID]}

    def field(values, name, width):
        return sum(values[keys[f"{name}[{bit}]"]] << bit for bit in range(width))

    status_keys = [keys[f"u_host.u_core.index[{bit}]"] for bit in range(4)] + \
        [keys["u_host.u_core.target[0]"], keys["u_host.u_core.target[1]"]]
    status_read, _ = truth_nets(base, status_keys, lambda values: field(values, "u_host.u_core.index", 4) == INDEX_STATUS
                                and field(values, "u_host.u_core.target", 2) == TARGET_REGISTER)
    write_keys = [keys["u_host.u_core.state[0]"], keys["u_host.u_core.state[1]"], keys["u_host.u_core.target[0]"],
                  keys["u_host.u_core.target[1]"], keys["u_host.u_core.write"]]
    register_write, _ = truth_nets(base, write_keys, lambda values: field(values, "u_host.u_core.state", 2) == STATE_ACCESS
                                   and field(values, "u_host.u_core.target", 2) == TARGET_REGISTER
                                   and values[keys["u_host.u_core.write"]] == 1)
    write_data, _ = truth_nets(base, [keys[WDATA_2]], lambda values: values[keys[WDATA_2]] == 1)
    valid, _ = truth_nets(base, [keys[VALID]], lambda values: values[keys[VALID]] == 1)
    for label, nets in (("status read select", status_read), ("register write", register_write),
                        ("write data bit 2", write_data), ("FIR result valid", valid)):
        print(f"{label}: {' '.join(nets)}", file=report)
        if not nets:
            raise SystemExit(f"no net carries the {label}")

    # The read value of bit 2 is the input of the response register's load that the change
    # widens: the one net of its cone that, with the STATUS term ORed in, gives the patched
    # design's next state.
    synth = Layout(args.synth, cells, functions, 1, {"scan_en"})
    response = register(base, RESPONSE)
    synth_response = register(synth, RESPONSE)
    flag_key = register_key(synth, FLAG_REGISTER)
    wanted = synth.value(synth.instances[synth_response][1]["D"])

    # SPARE GROUPS
    taken = set()
    sat_i_point = at_net(nearest(sat["i"][1], at_net(sat["q"][1][0])))
    sat_q_point = at_net(nearest(sat["q"][1], sat_i_point))
    clip_group = nearest_group(((sat_i_point[0] + sat_q_point[0]) / 2, (sat_i_point[1] + sat_q_point[1]) / 2), taken)
    taken.add(clip_group)
    flag_group = nearest_group(floor.at(register(base, "u_host.u_regs.overrun")), taken)
    taken.add(flag_group)
    read_group = nearest_group(floor.at(response), taken)
    taken.add(read_group)
    clip_center, flag_center, read_center = (group_center(group) for group in (clip_group, flag_group, read_group))

    # The read joins the response register's next state as
    #   next = next_before | (load & STATUS read & CLIPPED),
    # so that the net of the old next state loses only the register's D pin and no wire above
    # Metal3 is routed again. The load's complement is the one net of the register's D cone
    # that gives the patched design's next state.
    response_next = base.instances[response][1]["D"]
    cone = []
    frontier = [response_next]
    for _ in range(3):
        following = []
        for net in frontier:
            if net not in base.driver:
                continue
            name, _ = base.driver[net]
            master, pins = base.instances[name]
            if base.state(name):
                continue
            for pin, source in pins.items():
                if cells[master]["pins"].get(pin) == "input" and source not in cone:
                    cone.append(source)
                    following.append(source)
        frontier = following
    status_read_net = nearest(status_read, read_center)
    flag_value = patch.leaf_pattern(flag_key, 1)
    select_value = base.value(status_read_net)
    next_value = base.value(response_next)
    loads_n = [net for net in cone if next_value | (select_value & flag_value & (MASK ^ base.value(net))) == wanted]
    if not loads_n:
        raise SystemExit("no net of the response register's cone is its load's complement")
    # Every net of the design with the load's function, in either polarity, may serve.
    load_value = MASK ^ base.value(loads_n[0])
    load_nets = [(net, base.value(net) == load_value) for net in base.driver
                 if base.value(net) in (load_value, MASK ^ load_value)]
    print("response load: " + " ".join(f"{net}{'' if positive else ' (complement)'} ({len(base.loads[net])} loads)"
                                        for net, positive in load_nets), file=report)
    load_net = nearest([net for net, _ in load_nets], read_center)
    load_positive = dict(load_nets)[load_net]
    if response_next in upper:
        raise SystemExit(f"{response_next} has wires above Metal3")

    # CLIP REGISTER (group near the saturate taps)
    (i_positive, i_nets), (q_positive, q_nets) = sat["i"], sat["q"]
    if q_positive and not i_positive:
        (i_positive, i_nets), (q_positive, q_nets) = (q_positive, q_nets), (i_positive, i_nets)
    sat_first = nearest(i_nets, clip_center)
    sat_second = nearest(q_nets, clip_center)
    valid_net = nearest(valid, clip_center)
    comment = "CLIP REGISTER: saturate of either channel"
    if i_positive and q_positive:
        spare.join(spare.cell(clip_group, "nor2"), "A", sat_first, comment)
        spare.join(spare.cell(clip_group, "nor2"), "B", sat_second)
        spare.join(spare.cell(clip_group, "nor2"), "Y", "eco_clip_none")
        spare.join(spare.cell(clip_group, "inv", 0), "A", "eco_clip_none")
        spare.join(spare.cell(clip_group, "inv", 0), "Y", "eco_clip_any")
    elif i_positive:
        spare.join(spare.cell(clip_group, "inv", 0), "A", sat_first, comment)
        spare.join(spare.cell(clip_group, "inv", 0), "Y", "eco_clip_first_n")
        spare.join(spare.cell(clip_group, "o21ai"), "A1", sat_second)
        spare.join(spare.cell(clip_group, "o21ai"), "B1", "eco_clip_first_n")
        spare.join(spare.cell(clip_group, "o21ai"), "Y", "eco_clip_any")
    else:
        spare.join(spare.cell(clip_group, "o21ai"), "A1", sat_first, comment)
        spare.join(spare.cell(clip_group, "o21ai"), "B1", sat_second)
        spare.join(spare.cell(clip_group, "o21ai"), "Y", "eco_clip_any")
    spare.join(spare.cell(clip_group, "nand2"), "A", "eco_clip", "clip event: the clip of the result that enters the FFT")
    spare.join(spare.cell(clip_group, "nand2"), "B", valid_net)
    spare.join(spare.cell(clip_group, "nand2"), "Y", "eco_clip_event_n")
    spare.join(spare.cell(clip_group, "inv", 1), "A", "eco_clip_event_n")
    spare.join(spare.cell(clip_group, "inv", 1), "Y", "eco_clip_event_0")

    # EVENT WIRE
    free_groups = {group: group_center(group) for group in groups if group not in taken}
    repeaters = repeater_path(floor, clip_center, flag_center, free_groups)
    event = "eco_clip_event_0"
    for stage, group in enumerate(repeaters, start=1):
        middle = f"eco_clip_event_{stage}_n"
        spare.join(spare.cell(group, "inv", 0), "A", event, f"event repeater {stage}" if stage == 1 else None)
        spare.join(spare.cell(group, "inv", 0), "Y", middle)
        spare.join(spare.cell(group, "inv", 1), "A", middle)
        event = f"eco_clip_event_{stage}"
        spare.join(spare.cell(group, "inv", 1), "Y", event)
        taken.add(group)
    print(f"event repeaters: {' '.join(f'g{group:02d}' for group in repeaters) or 'none'}", file=report)

    # FLAG REGISTER (group near the STATUS register)
    write_net = nearest(register_write, flag_center)
    data_net = nearest(write_data, flag_center)
    select_net = nearest(status_read, flag_center)
    spare.join(spare.cell(flag_group, "nand2"), "A", write_net, "FLAG REGISTER: clearing write of bit 2")
    spare.join(spare.cell(flag_group, "nand2"), "B", data_net)
    spare.join(spare.cell(flag_group, "nand2"), "Y", "eco_clipped_write_n")
    spare.join(spare.cell(flag_group, "inv", 0), "A", "eco_clipped_write_n")
    spare.join(spare.cell(flag_group, "inv", 0), "Y", "eco_clipped_write")
    spare.join(spare.cell(flag_group, "o21ai"), "A1", "eco_clipped_write")
    spare.join(spare.cell(flag_group, "o21ai"), "B1", select_net)
    spare.join(spare.cell(flag_group, "o21ai"), "Y", "eco_clipped_keep")
    # An input pair on one net stands for the constant 1, because a group's tiehi is on no
    # net in the base layout, and sign-off counts a cell that joins a net as added.
    spare.join(spare.cell(flag_group, "a22oi"), "A1", "eco_clipped", "a set wins over the clear")
    spare.join(spare.cell(flag_group, "a22oi"), "A2", "eco_clipped_keep")
    spare.join(spare.cell(flag_group, "a22oi"), "B1", event)
    spare.join(spare.cell(flag_group, "a22oi"), "B2", event)
    spare.join(spare.cell(flag_group, "a22oi"), "Y", "eco_clipped_next_n")
    spare.join(spare.cell(flag_group, "inv", 1), "A", "eco_clipped_next_n")
    spare.join(spare.cell(flag_group, "inv", 1), "Y", "eco_clipped_next")

    # READ (group near the response register)
    read_select = nearest(status_read, read_center)
    spare.join(spare.cell(read_group, "nand2"), "A", read_select, "READ: STATUS bit 2 joins the response")
    spare.join(spare.cell(read_group, "nand2"), "B", "eco_clipped")
    spare.join(spare.cell(read_group, "nand2"), "Y", "eco_status_read_n")
    spare.join(spare.cell(read_group, "a22oi"), "A1", response_next)
    spare.join(spare.cell(read_group, "a22oi"), "A2", response_next)
    if load_positive:
        spare.join(spare.cell(read_group, "inv", 1), "A", "eco_status_read_n")
        spare.join(spare.cell(read_group, "inv", 1), "Y", "eco_status_read")
        spare.join(spare.cell(read_group, "a22oi"), "B1", load_net)
        spare.join(spare.cell(read_group, "a22oi"), "B2", "eco_status_read")
    else:
        spare.join(spare.cell(read_group, "nor2"), "A", "eco_status_read_n")
        spare.join(spare.cell(read_group, "nor2"), "B", load_net)
        spare.join(spare.cell(read_group, "nor2"), "Y", "eco_status_read")
        spare.join(spare.cell(read_group, "a22oi"), "B1", "eco_status_read")
        spare.join(spare.cell(read_group, "a22oi"), "B2", "eco_status_read")
    spare.join(spare.cell(read_group, "a22oi"), "Y", "eco_response_next_n")
    spare.join(spare.cell(read_group, "inv", 0), "A", "eco_response_next_n")
    spare.join(spare.cell(read_group, "inv", 0), "Y", "eco_response_next")
    spare.join(response, "D", "eco_response_next")

    # SCAN CHAINS
    # Each scan flop's chain, traced from its SCD through buffers to the flop or port before it.
    before_flop = {}
    heads = []
    for inst, (master, pins) in base.instances.items():
        if not base.state(inst) or "SCD" not in pins:
            continue
        net = pins["SCD"]
        while net in base.driver and not base.state(base.driver[net][0]):
            name, _ = base.driver[net]
            inputs = [n for p, n in base.instances[name][1].items()
                      if cells[base.instances[name][0]]["pins"].get(p) == "input"]
            if len(inputs) != 1:
                break
            net = inputs[0]
        if net in base.driver and base.state(base.driver[net][0]):
            before_flop[inst] = base.driver[net][0]
        elif net.startswith("scan_in"):
            heads.append((net, inst))
    after_flop = {previous: inst for inst, previous in before_flop.items()}
    chain_of = {}
    chain_length = {}
    for port, head in heads:
        inst = head
        length = 0
        while inst is not None:
            chain_of[inst] = port
            length += 1
            inst = after_flop.get(inst)
        chain_length[port] = length
    print("chains: " + ", ".join(f"{port} {length}" for port, length in sorted(chain_length.items())), file=report)

    # Scan-enable nets: every net on the SCE pin of a flop, which the scan_en port drives.
    scan_enables = sorted({pins["SCE"] for inst, (master, pins) in base.instances.items()
                           if "SCE" in pins and not inst.startswith(spare.prefix) and pins["SCE"] in base.driver
                           and root(base, pins["SCE"], cells) == "scan_en"})

    # FLOPS: clock leaf, core reset and scan link
    # A spare flop goes in front of the nearest flop on its leaf, in the shortest chain that is
    # near: each flop above the shortest length costs as much as 150 um.
    def link(flop, group, reference, register_name):
        leaf = leaves[flop]
        point = floor.at(flop)
        reset_root = root(base, base.instances[register(base, reference)][1]["RESET_B"], cells)
        resets = {}
        links = []
        for inst, (master, pins) in base.instances.items():
            if inst.startswith(spare.prefix) or not base.state(inst) or "RESET_B" not in pins or inst not in places:
                continue
            if root(base, pins["RESET_B"], cells) == reset_root and \
                    len(base.loads[pins["RESET_B"]]) < MAX_LOADS:
                resets.setdefault(pins["RESET_B"], []).append(distance(floor.at(inst), point))
            if "SCD" in pins and root(base, pins["CLK"], cells) == "clk_core" and pins["SCD"] in base.driver \
                    and pins["SCD"] not in upper and len(base.loads[pins["SCD"]]) < MAX_LOADS:
                if inst not in chain_of:
                    continue
                cost = distance(floor.at(inst), point) + (0 if pins["CLK"] == leaf else 200) + \
                    150 * (chain_length[chain_of[inst]] - min(chain_length.values()))
                links.append((cost, inst))
        # A reset net with upper wires takes the new branch there, which costs as much as 40 um of
        # wire: a long branch slows every register and clock gate enable behind that buffer.
        reset = min(resets, key=lambda net: (min(resets[net]) + (40 if net in upper else 0), net))
        _, following = min(links)
        following_pins = base.instances[following][1]
        spare.join(flop, "CLK", leaf, f"{register_name}: clock leaf, core reset, scan between "
                   f"{following_pins['SCD']} and {following}")
        spare.join(flop, "RESET_B", reset)
        spare.join(flop, "SCE", nearest(scan_enables, point))
        spare.join(flop, "SCD", following_pins["SCD"])
        spare.join(following, "SCD", "eco_clip" if register_name == CLIP_REGISTER else "eco_clipped")
        chain_length[chain_of[following]] += 1
        print(f"{flop}: {register_name}, leaf {leaf}, reset {reset} (a load {min(resets[reset]):.1f} um away), "
              f"scan before {following} in the chain of {chain_of[following]}, now "
              f"{chain_length[chain_of[following]]} flops", file=report)

    clip_flop = spare.cell(clip_group, "sdfrbpq")
    flag_flop = spare.cell(flag_group, "sdfrbpq")
    spare.join(clip_flop, "D", "eco_clip_any", "CLIP REGISTER FLOP")
    spare.join(clip_flop, "Q", "eco_clip")
    link(clip_flop, clip_group, VALID, CLIP_REGISTER)
    spare.join(flag_flop, "D", "eco_clipped_next", "FLAG REGISTER FLOP")
    spare.join(flag_flop, "Q", "eco_clipped")
    link(flag_flop, flag_group, "u_host.u_regs.overrun", FLAG_REGISTER)

    for label, group in (("clip", clip_group), ("flag", flag_group), ("read", read_group)):
        x, y = group_center(group)
        print(f"group {label}: g{group:02d} at {x:.1f} {y:.1f} um", file=report)

    if args.verify:
        spare.lines = [line.strip() for line in open(args.verify)
                       if line.strip() and not line.startswith("#")]
        renamed = dict(line.split() for line in open(args.registers) if line.split("#")[0].strip())
        clip_flop = next(flop for flop, name in renamed.items() if name == CLIP_REGISTER)
        flag_flop = next(flop for flop, name in renamed.items() if name == FLAG_REGISTER)

    # CHECK ON RANDOM PATTERNS
    # The base netlist with the map applied, against the patched synthesis, at the D pins of
    # both new registers and of the response register.
    changed = Layout(args.layout, cells, functions, 1, {"scan_en"})
    changed.renamed = {clip_flop: patch.register_key(register(synth, CLIP_REGISTER)),
                       flag_flop: patch.register_key(register(synth, FLAG_REGISTER))}
    for line in spare.lines:
        if line.startswith("#"):
            continue
        if len(line.split()) != 3:
            raise SystemExit(f"unread map line: {line}")
        inst, pin, net = line.split()
        changed.instances[inst][1][pin] = net
    changed.driver = {}
    changed.loads = defaultdict(list)
    for name, (master, pins) in changed.instances.items():
        for pin, net in pins.items():
            if cells[master]["pins"].get(pin) == "output":
                changed.driver[net] = (name, pin)
            else:
                changed.loads[net].append((name, pin))
    changed.values = {}
    failures = 0

    # Every net that gained a load keeps to the kit's fanout limit.
    for net, loads in changed.loads.items():
        if len(loads) > len(base.loads.get(net, [])) and len(loads) > MAX_LOADS:
            print(f"check fanout: {net} has {len(loads)} loads (at most {MAX_LOADS})", file=report)
            failures += 1
    for inst, reference in ((clip_flop, CLIP_REGISTER), (flag_flop, FLAG_REGISTER), (response, RESPONSE)):
        mine = changed.value(changed.instances[inst][1]["D"])
        theirs = synth.value(synth.instances[register(synth, reference)][1]["D"])
        same = mine == theirs
        failures += not same
        print(f"check {reference}: {'equal' if same else 'DIFFERENT'} on {patch.PATTERN_BITS} patterns", file=report)
    report.close()
    if failures:
        raise SystemExit(f"{failures} next states differ from the patched synthesis; see {args.report}")
    if args.verify:
        return

    with open(args.map, "w") as out:
        out.write("# Release 3.1 in spare cells: each line joins a pin to a net. Written by\n"
                  "# scripts/eco_clip_map.py from the base layout; do not edit. Nets named eco_* are new.\n")
        for line in spare.lines:
            out.write(("\n" if line.startswith("#") else "") + line + "\n")
    with open(args.registers, "w") as out:
        out.write("# The RTL register of each used spare flop. Written by scripts/eco_clip_map.py; do not edit.\n")
        out.write(f"{clip_flop:<23s} {CLIP_REGISTER}\n{flag_flop:<23s} {FLAG_REGISTER}\n")


if __name__ == "__main__":
    main()
