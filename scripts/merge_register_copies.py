#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r"/\*.*?\*/|//[^\n]*|\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S", re.S)
CONSTANTS = {"1'b0": "0", "1'b1": "1"}


def fail(reason):
    print("register copies not merged, %s" % reason)
    sys.exit(1)


# LIBERTY
def block_end(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    fail("unbalanced braces in a Liberty file")


def groups(text, kind):
    for match in re.finditer(r"\b%s\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{" % kind, text):
        yield match.group(1).strip(), match.start(), block_end(text, match.start())


def read_cells(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for name, start, end in groups(text, "cell"):
            body = text[start:end]
            for _, test_start, test_end in groups(body, "test_cell"):
                body = body[:test_start] + body[test_end:]
                break
            pins = {}
            for pin, pin_start, pin_end in groups(body, "pin"):
                pin_body = body[pin_start:pin_end]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin] = (direction.group(1) if direction else "", function.group(1).replace(" ", "") if function else "")
            state = []
            for kind in ("ff", "latch", "statetable", "clock_gating_integrated_cell"):
                for match in re.finditer(r"\b%s\b[^{;]*[{;:]" % kind, body):
                    if kind in ("ff", "latch", "statetable"):
                        group_end = block_end(body, match.start())
                        state.append(re.sub(r"\s+", "", body[match.start():group_end]))
                    else:
                        state.append(re.sub(r"\s+", "", body[match.start():body.index(";", match.start())]))
            cells[name] = {"pins": pins, "state": tuple(state)}
    return cells


def signature(cell):
    return (tuple(sorted(cell["pins"].items())), cell["state"])


# NETLIST
def split_statements(text):
    statements = []
    tokens = []
    start = None
    for match in TOKEN.finditer(text):
        word = match.group(0)
        if word.startswith("/*") or word.startswith("//"):
            continue
        if start is None:
            start = match.start()
        if not word.startswith("\\"):
            word = re.sub(r"\s+", "", word)
        tokens.append(word)
        if word == ";" or word == "endmodule":
            statements.append((start, match.end(), tokens))
            tokens = []
            start = None
    if tokens:
        fail("the netlist ends inside a statement")
    return statements


def net_list(tokens):
    return [word for word in tokens if word not in "{},"]


def parse_instance(tokens):
    master, name = tokens[0], tokens[1]
    if tokens[2] != "(" or tokens[-2] != ")":
        fail("cannot read instance %s" % name)
    connections = {}
    position = 3
    while position < len(tokens) - 2:
        if tokens[position] == ",":
            position += 1
            continue
        if tokens[position] != "." or tokens[position + 2] != "(":
            fail("instance %s connects a pin by position" % name)
        pin = tokens[position + 1]
        depth = 1
        end = position + 3
        while depth:
            depth += {"(": 1, ")": -1}.get(tokens[end], 0)
            end += 1
        connections[pin] = net_list(tokens[position + 3:end - 1])
        position = end
    return master, name, connections


def read_netlist(path):
    text = open(path).read()
    statements = split_statements(text)
    if not statements or statements[0][2][0] != "module":
        fail("no module in %s" % path)
    instances = {}
    assigns = []
    inputs = set()
    for index, (start, end, tokens) in enumerate(statements[1:], 1):
        head = tokens[0]
        if head in ("input", "output", "inout", "wire"):
            if head == "input":
                words = [word for word in tokens[1:-1] if word != ","]
                if words and words[0] == "[":
                    low, high = int(words[1]), int(words[3])
                    names = words[5:]
                    for name in names:
                        for bit in range(min(low, high), max(low, high) + 1):
                            inputs.add("%s[%d]" % (name, bit))
                else:
                    inputs.update(words)
        elif head == "assign":
            assigns.append((index, tokens[1], tokens[3]))
        elif head == "endmodule":
            pass
        else:
            master, name, connections = parse_instance(tokens)
            if name in instances:
                fail("instance %s appears twice" % name)
            instances[name] = (master, connections, index)
    return text, statements, instances, assigns, inputs


# CANONICAL NETS
# A net is named by the logic that drives it, so two nets with the same name carry the same
# value in every cycle. Buffers and assigns pass their input through, and every copy of a
# register takes the name of its register, which the check below has to justify.
class Canon:
    def __init__(self, cells, instances, assigns, register_of):
        self.cells = cells
        self.instances = instances
        self.register_of = register_of
        self.driver = {}
        self.alias = {}
        self.table = {}
        self.memo = {}
        self.inverse = {}
        for _, lhs, rhs in assigns:
            self.alias[lhs] = rhs
        for name, (master, connections, _) in instances.items():
            cell = cells.get(master)
            for pin, nets in connections.items():
                if cell is None:
                    continue
                direction = cell["pins"].get(pin, ("", ""))[0]
                if direction == "output" and len(nets) == 1:
                    if nets[0] in self.driver:
                        fail("net %s has two drivers" % nets[0])
                    self.driver[nets[0]] = (name, pin)

    def number(self, key):
        return self.table.setdefault(key, len(self.table))

    def invert(self, value):
        if value in self.inverse:
            return self.inverse[value]
        inverted = self.number(("not", value))
        self.inverse[inverted] = value
        return inverted

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            needed = self.needed(current)
            missing = [other for other in needed if other not in self.memo]
            if missing:
                if len(stack) > 1000000:
                    fail("a loop of logic through %s" % current)
                stack.extend(missing)
                continue
            self.memo[current] = self.resolve(current)
            stack.pop()
        return self.memo[net]

    def needed(self, net):
        if net in self.alias:
            return [self.alias[net]]
        if net not in self.driver:
            return []
        name, pin = self.driver[net]
        master, connections, _ = self.instances[name]
        cell = self.cells[master]
        if cell["state"]:
            return []
        return [connections[input_pin][0] for input_pin in sorted(connections)
                if cell["pins"].get(input_pin, ("", ""))[0] == "input" and len(connections[input_pin]) == 1]

    def resolve(self, net):
        if net in CONSTANTS:
            return self.number(("constant", CONSTANTS[net]))
        if net in self.alias:
            return self.memo[self.alias[net]]
        if net not in self.driver:
            return self.number(("net", net))
        name, pin = self.driver[net]
        master, connections, _ = self.instances[name]
        cell = self.cells[master]
        function = cell["pins"][pin][1]
        if cell["state"] or not function:
            return self.number(("register", self.register_of.get(name, name), pin))
        if function in ("0", "1"):
            return self.number(("constant", function))
        inputs = {input_pin: self.memo[connections[input_pin][0]] for input_pin in connections
                  if cell["pins"].get(input_pin, ("", ""))[0] == "input" and len(connections[input_pin]) == 1}
        if function in inputs:
            return inputs[function]
        if len(inputs) == 1:
            (only, value), = inputs.items()
            if function in ("!%s" % only, "!(%s)" % only, "%s'" % only):
                return self.invert(value)
        return self.number(("gate", function, tuple(sorted(inputs.items()))))


# CLONE SETS
def read_sets(path, instances):
    sets = {}
    for line in open(path):
        match = re.match(r"^(\S+):\s+(.+)$", line.strip())
        if match:
            sets[match.group(1)] = match.group(2).split()
    escaped = {name.lstrip("\\"): name for name in instances}
    present = {}
    absent = 0
    for register, copies in sets.items():
        if register not in escaped:
            fail("the register %s of the clone records is not in the netlist" % register)
        found = [escaped[copy] for copy in copies if copy in escaped]
        absent += len(copies) - len(found)
        present[escaped[register]] = found
    copies = sum(len(found) for found in present.values())
    if copies and absent:
        fail("%d copies of the clone records are missing from the netlist" % absent)
    listed = {copy for found in present.values() for copy in found}
    strays = [name for name in instances if re.search(r"_clone\d+\s*$", name) and name not in listed]
    if strays:
        fail("%d copies are not in the clone records, %s first" % (len(strays), strays[0]))
    return {register: found for register, found in present.items() if found}


def check(sets, cells, instances, canon, hold_low):
    faults = []
    held = {canon.of(port) for port in hold_low}
    unreset = 0
    for register, copies in sets.items():
        master, connections, _ = instances[register]
        cell = cells.get(master)
        if cell is None or not cell["state"]:
            faults.append("%s is no register of the library" % register)
            continue
        resets = connections.get("RESET_B", [])
        if resets and canon.of(resets[0]) == canon.number(("constant", "1")):
            unreset += 1
        for copy in copies:
            copy_master, copy_connections, _ = instances[copy]
            copy_cell = cells.get(copy_master)
            if copy_cell is None or signature(copy_cell) != signature(cell):
                faults.append("%s is a %s, its register a %s" % (copy, copy_master, master))
                continue
            shifted_only = "SCE" in connections and len(connections["SCE"]) == 1 and canon.of(connections["SCE"][0]) in held
            for pin, (direction, _) in sorted(cell["pins"].items()):
                ours = connections.get(pin, [])
                theirs = copy_connections.get(pin, [])
                if direction == "output":
                    if theirs and not ours:
                        faults.append("%s drives %s, which its register leaves open" % (copy, pin))
                    continue
                if len(ours) != 1 or len(theirs) != 1:
                    faults.append("%s or its register leaves %s open" % (copy, pin))
                    continue
                if canon.of(ours[0]) == canon.of(theirs[0]):
                    continue
                if pin == "SCD" and shifted_only and canon.of(copy_connections["SCE"][0]) in held:
                    continue
                faults.append("%s takes %s from %s, its register from %s" % (copy, pin, theirs[0], ours[0]))
    return faults, unreset


# MERGE
def rewrite(tokens, replace):
    return " ".join(replace.get(word, word) for word in tokens)


def merge(text, statements, cells, instances, sets, output):
    removed = {}
    replace = {}
    for register, copies in sets.items():
        master, connections, _ = instances[register]
        outputs = [pin for pin, (direction, _) in cells[master]["pins"].items() if direction == "output"]
        for copy in copies:
            _, copy_connections, index = instances[copy]
            removed[index] = copy
            for pin in outputs:
                if copy_connections.get(pin):
                    replace[copy_connections[pin][0]] = connections[pin][0]
    pieces = [text[:statements[0][1]]]
    last = statements[0][1]
    for index, (start, end, tokens) in enumerate(statements[1:], 1):
        pieces.append(text[last:start])
        last = end
        if index in removed:
            continue
        if tokens[0] == "wire" and len(tokens) == 3 and tokens[1] in replace:
            continue
        if tokens[0] not in ("input", "output", "inout", "wire") and any(word in replace for word in tokens):
            pieces.append(rewrite(tokens, replace))
            continue
        pieces.append(text[start:end])
    pieces.append(text[last:])
    with open(output, "w") as handle:
        handle.write("".join(pieces))
    return len(removed)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--clones", required=True, help="clone records of the layout")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--hold-low", action="append", default=[], help="input held at 0 by the proof")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    cells = read_cells(args.liberty)
    text, statements, instances, assigns, inputs = read_netlist(args.netlist)
    for port in args.hold_low:
        if port not in inputs:
            fail("no input %s in the netlist" % port)
    sets = read_sets(args.clones, instances)
    register_of = {copy: register for register, copies in sets.items() for copy in copies}
    canon = Canon(cells, instances, assigns, register_of)
    faults, unreset = check(sets, cells, instances, canon, args.hold_low)
    for fault in faults[:20]:
        print("not a copy: %s" % fault)
    if faults:
        fail("%d differences between copies and their registers" % len(faults))
    count = merge(text, statements, cells, instances, sets, args.output)
    print("register copies merged, %d in %d sets, %d sets without a reset" %
          (count, len(sets), unreset))


if __name__ == "__main__":
    main()
