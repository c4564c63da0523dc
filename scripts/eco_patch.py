#!/usr/bin/env python3
import argparse
import hashlib
import random
import re
import sys
from collections import defaultdict

PATTERN_BITS = 8192
MASK = (1 << PATTERN_BITS) - 1


# LIBERTY
def liberty_cells(paths):
    """Pin directions and output functions of every cell in the files."""
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            body = group_body(text, match.end() - 1)
            pins = {}
            functions = {}
            for pin in re.finditer(r'\b(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body):
                pin_body = group_body(body, pin.end() - 1)
                direction = re.search(r'\bdirection\s*:\s*"?(\w+)"?', pin_body)
                if direction is None:
                    continue
                if pin.group(1) == "bus":
                    width = bus_width(text, pin_body)
                    for index in range(width):
                        pins[f"{pin.group(2)}[{index}]"] = direction.group(1)
                    continue
                pins[pin.group(2)] = direction.group(1)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                if function is not None:
                    functions[pin.group(2)] = function.group(1)
            state = re.search(r'\b(ff|latch|clock_gating_integrated_cell|statetable)\b', body) is not None
            state = state or any(re.search(r'\b(IQ|IQN|int_\w+)\b', f) for f in functions.values())
            state = state or not pins or any(d == "output" for d in pins.values()) and not functions
            cells[name] = {"pins": pins, "functions": functions, "state": state}
    return cells


def group_body(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    raise ValueError("unbalanced Liberty group")


def bus_width(text, body):
    bus_type = re.search(r'\bbus_type\s*:\s*"?(\w+)"?', body).group(1)
    definition = re.search(r'\btype\s*\(\s*"?' + bus_type + r'"?\s*\)\s*\{', text)
    width = re.search(r'\bbit_width\s*:\s*(\d+)', group_body(text, definition.end() - 1))
    return int(width.group(1))


def compile_function(expression):
    """A Liberty function as a Python function of a pin dictionary, on pattern integers."""
    if expression in ("0", "1"):
        value = 0 if expression == "0" else -1
        return lambda pins: value
    code = re.sub(r'\b([A-Za-z_]\w*)\b', lambda m: f'pins["{m.group(1)}"]', expression)
    code = code.replace("!", "~").replace("*", "&").replace("+", "|")
    return eval(f"lambda pins: ({code})", {})


# NETLIST
TOKEN = re.compile(r'\\\S+|[A-Za-z_][\w$]*|\d+\'[bhd][0-9a-fA-FxXzZ]+|\d+|\S')


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, cells):
    """Ports and the instances of a flat netlist: name -> (master, {pin: net})."""
    text = re.sub(r'/\*.*?\*/', '', open(path).read(), flags=re.S)
    text = re.sub(r'//[^\n]*', '', text)
    tokens = TOKEN.findall(text)
    ports = {}
    instances = {}
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def net_bits():
        if tokens[position] == "{":
            take()
            bits = []
            while tokens[position] != "}":
                bits.extend(net_bits())
                if tokens[position] == ",":
                    take()
            take()
            return bits
        name = plain(take())
        if tokens[position] == "[":
            take()
            index = take()
            take()
            name = f"{name}[{index}]"
        if re.fullmatch(r"\d+'[bh][01]", name):
            return ["1'b" + name[-1]]
        return [name]

    while position < len(tokens):
        token = take()
        if token in ("input", "output", "wire"):
            width = None
            if tokens[position] == "[":
                take()
                high = int(take())
                take()
                low = int(take())
                take()
                width = (high, low)
            names = []
            while tokens[position] != ";":
                item = take()
                if item != ",":
                    names.append(plain(item))
            take()
            if token == "wire":
                continue
            for name in names:
                if width is None:
                    ports[name] = token
                else:
                    for index in range(min(width), max(width) + 1):
                        ports[f"{name}[{index}]"] = token
        elif token in cells:
            name = plain(take())
            take()
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    take()
                    continue
                take()
                pin = take()
                take()
                bits = net_bits() if tokens[position] != ")" else []
                take()
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
            take()
            take()
            instances[name] = (token, pins)
    return ports, instances


# SIGNATURES
# Decodes of wide registers are rare under even odds, so part of each pattern has the
# leaves mostly low or mostly high.
SEGMENT_ODDS = [(1, 1), (1, 1), (4, 0), (4, 1), (6, 0), (6, 1), (2, 0), (2, 1)]


def leaf_pattern(key, seed):
    generator = random.Random(hashlib.sha256(f"{seed}:{key}".encode()).digest())
    segment = PATTERN_BITS // len(SEGMENT_ODDS)
    pattern = 0
    for index, (draws, high) in enumerate(SEGMENT_ODDS):
        word = (1 << segment) - 1
        for _ in range(draws):
            word &= generator.getrandbits(segment)
        if high and draws > 1:
            word ^= (1 << segment) - 1
        pattern |= word << (index * segment)
    return pattern


def register_key(name):
    return re.sub(r'_clone\d+$', '', name)


class Netlist:
    """A netlist evaluated on random patterns, with scan held off."""

    def __init__(self, path, cells, functions, seed, held, inserted=()):
        self.inserted = set(inserted)
        self.ports, self.instances = read_netlist(path, cells)
        self.cells = cells
        self.functions = functions
        self.seed = seed
        self.held = held
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            directions = cells[master]["pins"]
            for pin, net in pins.items():
                if directions.get(pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.values = {}

    def state(self, name):
        return self.cells[self.instances[name][0]]["state"]

    def leaf_key(self, net):
        """The key and polarity of a net that no evaluated logic drives, or None."""
        if net == "1'b0":
            return ("const", False)
        if net == "1'b1":
            return ("const", True)
        if net not in self.driver:
            if self.ports.get(net) == "input" and net not in self.held:
                return ("port:" + net, False)
            return ("const", False)
        name, pin = self.driver[net]
        master = self.instances[name][0]
        if not self.state(name):
            return None
        function = self.cells[master]["functions"].get(pin)
        if master.startswith("sg13g2_") and function in ("IQ", "IQN"):
            return ("state:" + register_key(name), function == "IQN")
        return (f"output:{name}:{pin}", False)

    def leaf(self, net):
        key = self.leaf_key(net)
        if key is None:
            return None
        if key[0] == "const":
            return MASK if key[1] else 0
        return (MASK ^ leaf_pattern(key[0], self.seed)) if key[1] else leaf_pattern(key[0], self.seed)

    def value(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            leaf = self.leaf(top)
            if leaf is not None:
                self.values[top] = leaf
                stack.pop()
                continue
            name, pin = self.driver[top]
            master, pins = self.instances[name]
            inputs = {p: n for p, n in pins.items() if self.cells[master]["pins"].get(p) == "input"}
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            self.values[top] = self.functions[(master, pin)]({p: self.values[n] for p, n in inputs.items()}) & MASK
            stack.pop()
        return self.values[net]

    def support(self, net, limit):
        """The leaf keys below a net, or None beyond limit."""
        keys = set()
        seen = set()
        stack = [net]
        while stack:
            top = stack.pop()
            if top in seen:
                continue
            seen.add(top)
            key = self.leaf_key(top)
            if key is not None:
                if key[0] != "const":
                    keys.add(key[0])
                    if len(keys) > limit:
                        return None
                continue
            name, pin = self.driver[top]
            master, pins = self.instances[name]
            stack.extend(n for p, n in pins.items() if self.cells[master]["pins"].get(p) == "input")
        return keys

    def exact(self, net, table, mask):
        """The truth table of a net over the leaves of table."""
        values = {}
        stack = [net]
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            key = self.leaf_key(top)
            if key is not None:
                value = (mask if key[1] else 0) if key[0] == "const" else table[key[0]]
                values[top] = (mask ^ value) if key[1] and key[0] != "const" else value
                stack.pop()
                continue
            name, pin = self.driver[top]
            master, pins = self.instances[name]
            inputs = {p: n for p, n in pins.items() if self.cells[master]["pins"].get(p) == "input"}
            missing = [n for n in inputs.values() if n not in values]
            if missing:
                stack.extend(missing)
                continue
            values[top] = self.functions[(master, pin)]({p: values[n] for p, n in inputs.items()}) & mask
            stack.pop()
        return values[net]

    def sinks(self):
        """Every input of a state cell or macro, and every output port, by its key."""
        result = {}
        for name, (master, pins) in self.instances.items():
            if not self.state(name):
                continue
            for pin, net in pins.items():
                if self.cells[master]["pins"].get(pin) == "input" and pin not in ("CLK", "SCD", "SCE"):
                    result[(register_key(name), pin)] = (name, net)
        for port, direction in self.ports.items():
            if direction == "output" and port not in self.inserted:
                result[("port", port)] = ("port", port)
        return result


EXACT_LEAVES = 22


def exactly_equal(first, first_net, second, second_net):
    """True or False where both nets depend on few enough leaves to be enumerated, else None."""
    first_keys = first.support(first_net, EXACT_LEAVES)
    second_keys = second.support(second_net, EXACT_LEAVES)
    if first_keys is None or second_keys is None or len(first_keys | second_keys) > EXACT_LEAVES:
        return None
    keys = sorted(first_keys | second_keys)
    size = 1 << len(keys)
    mask = (1 << size) - 1
    table = {}
    for index, key in enumerate(keys):
        block = 1 << index
        word = ((1 << block) - 1) << block
        step = 2 * block
        while step < size:
            word |= word << step
            step *= 2
        table[key] = word & mask
    return first.exact(first_net, table, mask) == second.exact(second_net, table, mask)


def odb_name(name):
    """The database form of a netlist name: brackets of escaped names are escaped."""
    if re.fullmatch(r'[A-Za-z_]\w*\[\d+\]', name):
        return name
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl(word):
    return "{" + word + "}"


# PATCH
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--layout", required=True, help="netlist of the database to patch")
    parser.add_argument("--synth", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--hold", action="append", default=[], help="input port held at 0")
    parser.add_argument("--inserted", action="append", default=[], help="output port that only the layout drives")
    parser.add_argument("--exact", action="append", default=[],
                        help="register prefix whose unchanged sinks are enumerated where small")
    parser.add_argument("--copy", action="append", default=[],
                        help="register prefix whose cones are copied whole, down to registers and ports")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    cells = liberty_cells(arguments.lib)
    functions = {}
    for master, cell in cells.items():
        for pin, expression in cell["functions"].items():
            if not cell["state"]:
                functions[(master, pin)] = compile_function(expression)

    held = set(arguments.hold)
    layout = Netlist(arguments.layout, cells, functions, 1, held, arguments.inserted)
    synth = Netlist(arguments.synth, cells, functions, 1, held, arguments.inserted)
    for netlist in (layout, synth):
        for net in set(netlist.driver) | set(netlist.loads):
            netlist.value(net)

    # Nets of the layout by pattern. Clock nets, scan paths through delay cells and
    # constants are never taken as the source of new logic.
    clock_nets = set()
    for name, (master, pins) in layout.instances.items():
        for pin, net in pins.items():
            if pin in ("CLK", "GCLK") or master.startswith("sg13g2_slgcp"):
                clock_nets.add(net)
    frontier = list(clock_nets)
    while frontier:
        net = frontier.pop()
        for name, pin in layout.loads.get(net, []):
            master, pins = layout.instances[name]
            if layout.state(name) or "Y" not in pins and "X" not in pins:
                continue
            output = pins.get("X", pins.get("Y"))
            if output not in clock_nets:
                clock_nets.add(output)
                frontier.append(output)
    by_pattern = defaultdict(list)
    for net, pattern in layout.values.items():
        if net in clock_nets or pattern in (0, MASK) or net.startswith("1'b"):
            continue
        driver = layout.driver.get(net)
        if driver is not None and layout.instances[driver[0]][0].startswith("sg13g2_dlygate"):
            continue
        if driver is None and layout.ports.get(net) != "input":
            continue
        by_pattern[pattern].append(net)

    # CHANGED SINKS
    layout_sinks = layout.sinks()
    synth_sinks = synth.sinks()
    layout_registers = defaultdict(list)
    for name in layout.instances:
        if layout.state(name):
            layout_registers[register_key(name)].append(name)
    changed = []
    new_registers = []
    for key, (name, net) in sorted(synth_sinks.items()):
        if key[0] != "port" and key[0] not in layout_registers:
            if name not in new_registers:
                new_registers.append(name)
            continue
        layout_key = key if key in layout_sinks else None
        if layout_key is None:
            raise SystemExit(f"sink {key} of the patched netlist is not in the layout")
        layout_net = layout_sinks[key][1]
        if synth.value(net) != layout.value(layout_net):
            changed.append(key)
        elif key[1] == "D" and any(key[0].startswith(prefix) for prefix in arguments.copy):
            changed.append(key)
        elif any(key[0].startswith(prefix) for prefix in arguments.exact):
            if exactly_equal(layout, layout_net, synth, net) is False:
                changed.append(key)
    missing = [key for key in layout_sinks if key not in synth_sinks and key[0] == "port"]
    if missing:
        raise SystemExit(f"outputs of the layout missing in the patched netlist: {missing}")

    # CONES
    # A net of the patched netlist is taken from the layout where a layout net has its
    # pattern, and otherwise its driver is copied.
    copied = {}
    new_nets = {}
    order = []
    origins = []

    def source(net, reuse=True):
        pattern = synth.value(net)
        if net in ("1'b0", "1'b1"):
            return ("const", net[-1])
        driver = synth.driver.get(net)
        if driver is not None and driver[0] in new_registers:
            return ("register", driver[0], driver[1])
        # A layout net is taken only where it is proved equal by enumeration, because a
        # decode of many bits can differ in a case that no pattern hits.
        leaf = synth.leaf_key(net) is not None
        if pattern in by_pattern and pattern not in (0, MASK) and (reuse or leaf):
            candidates = [other for other in by_pattern[pattern] if exactly_equal(layout, other, synth, net)]
            if candidates:
                return ("layout", candidates)
        if driver is None:
            if synth.ports.get(net) == "input":
                return ("layout", [net])
            raise SystemExit(f"net {net} of the patched netlist has no driver")
        name, pin = driver
        if synth.state(name):
            raise SystemExit(f"net {net} comes from state {name} that the layout does not have")
        if name not in copied:
            master, pins = synth.instances[name]
            copied[name] = None
            connections = {}
            for cell_pin, cell_net in pins.items():
                if cells[master]["pins"].get(cell_pin) == "input":
                    connections[cell_pin] = source(cell_net, reuse)
                else:
                    new_nets.setdefault(cell_net, f"{arguments.prefix}_net_{len(new_nets)}")
                    connections[cell_pin] = ("new", new_nets[cell_net])
            copied[name] = f"{arguments.prefix}_{len(order)}"
            order.append((copied[name], master, connections))
            origins.append((copied[name], name))
        return ("new", new_nets[net])

    rewires = []
    for key in changed:
        name, net = synth_sinks[key]
        rewires.append((key, source(net, not any(key[0].startswith(prefix) for prefix in arguments.copy))))
    registers = []
    for name in new_registers:
        master, pins = synth.instances[name]
        connections = {}
        for pin, net in pins.items():
            if cells[master]["pins"].get(pin) == "input" and pin != "CLK":
                connections[pin] = source(net)
        clock = pins["CLK"]
        root = synth.driver.get(clock)
        clock_root = ("port", clock) if root is None else ("gate", root[0])
        registers.append((name, master, clock_root, connections, pins))

    # OUTPUT
    def word(item):
        kind = item[0]
        if kind == "layout":
            return tcl("layout " + " ".join(tcl(odb_name(net)) for net in item[1]))
        if kind == "register":
            return tcl(f"register {tcl(odb_name(item[1]))} {item[2]}")
        if kind == "const":
            return tcl(f"const {item[1]}")
        return tcl(f"new {item[1]}")

    with open(arguments.out, "w") as out:
        out.write("# Generated by scripts/eco_patch.py from the layout and the patched netlist.\n")
        out.write("set eco_cells {\n")
        for name, master, connections in order:
            pins = " ".join(f"{pin} {word(value)}" for pin, value in sorted(connections.items()))
            out.write(f"  {{{name} {master} {{{pins}}}}}\n")
        out.write("}\n")
        out.write("set eco_registers {\n")
        for name, master, clock_root, connections, pins in registers:
            outputs = " ".join(f"{pin} {tcl(new_nets.get(net, ''))}" for pin, net in sorted(pins.items())
                               if cells[master]["pins"].get(pin) == "output")
            inputs = " ".join(f"{pin} {word(value)}" for pin, value in sorted(connections.items()))
            root = clock_root[1] if clock_root[0] == "port" else odb_name(clock_root[1])
            out.write(f"  {{{tcl(odb_name(name))} {master} {{{clock_root[0]} {tcl(root)}}} {{{inputs}}} {{{outputs}}}}}\n")
        out.write("}\n")
        out.write("set eco_rewires {\n")
        for key, value in rewires:
            if key[0] == "port":
                out.write(f"  {{port {tcl(key[1])} {word(value)}}}\n")
                continue
            for name in layout_registers[key[0]]:
                out.write(f"  {{pin {tcl(odb_name(name))} {key[1]} {word(value)}}}\n")
        out.write("}\n")

    with open(arguments.report, "w") as report:
        report.write(f"patterns {PATTERN_BITS}\n")
        report.write(f"changed_sinks {len(changed)}\n")
        report.write(f"new_registers {len(new_registers)}\n")
        report.write(f"copied_cells {len(order)}\n")
        report.write(f"patch_cells {len(order) + len(new_registers)}\n")
        for key in changed:
            report.write(f"changed {key[0]} {key[1]}\n")
        for name in new_registers:
            report.write(f"new {name}\n")
        for name, origin in origins:
            report.write(f"copied {name} {origin}\n")
    print(f"{len(changed)} changed sinks, {len(new_registers)} new registers, {len(order)} copied cells")


if __name__ == "__main__":
    sys.exit(main())
