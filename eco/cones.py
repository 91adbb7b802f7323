#!/usr/bin/env python3
"""Find what a resynthesized netlist changes against a routed one, as cells to copy and pins to rewire."""
import argparse
import fnmatch
import gzip
import random
import re
import subprocess
import sys
import time

WIDTH = 1024                # random patterns simulated at once
SEED = 7
SAT_TIMEOUT_MS = 60000
CANDIDATES = 12             # routed nets tried for one changed net
RESIMULATE_AFTER = 32       # counterexamples gathered before the signatures are made again
PIN_HOLD = {"SE": 0}        # scan flops in functional mode


class EcoError(Exception):
    pass


# LIBERTY
class Master:
    def __init__(self, name):
        self.name = name
        self.pins = {}          # pin -> direction
        self.functions = {}     # output pin -> expression tree
        self.clocks = set()
        self.buses = {}         # bus -> (direction, msb, lsb)
        self.kind = "logic"     # logic, register, gate (clock gate) or box
        self.next_state = None
        self.state_names = ()

    def bits(self, pin, count):
        if pin in self.buses:
            _, msb, lsb = self.buses[pin]
            step = -1 if msb >= lsb else 1
            names = ["%s[%d]" % (pin, index) for index in range(msb, lsb + step, step)]
            if len(names) != count:
                raise EcoError("%s.%s has %d bits, connected to %d" % (self.name, pin, len(names), count))
            return names
        if count != 1:
            return ["%s[%d]" % (pin, index) for index in range(count - 1, -1, -1)]
        return [pin]

    def direction(self, pin_bit):
        if pin_bit in self.pins:
            return self.pins[pin_bit]
        return self.buses.get(pin_bit.split("[")[0], (None,))[0]

    def is_clock(self, pin_bit):
        return pin_bit in self.clocks or pin_bit.split("[")[0] in self.clocks


GROUP = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(direction|function|clock|next_state|bus_type|bit_from|bit_to)\s*:\s*\"?([^\";]*)\"?\s*;")


def read_liberty(paths, wanted):
    masters = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            read_library(handle, masters, wanted)
    return masters


def read_library(handle, masters, wanted):
    types = {}
    stack = []
    master = None
    skipping = False
    for line in handle:
        group = GROUP.match(line)
        opening = line.count("{")
        if group:
            kind, name = group.group(1), group.group(2).strip().strip('"')
            if kind == "cell":
                skipping = (wanted is not None and name not in wanted) or name in masters
                master = None if skipping else Master(name)
                if master:
                    masters[name] = master
            stack.append([kind, name, {}])
            opening -= 1
        elif stack and not skipping:
            attribute = ATTRIBUTE.match(line)
            if attribute:
                stack[-1][2][attribute.group(1)] = attribute.group(2).strip()
        stack.extend(["other", "", {}] for _ in range(opening))
        for _ in range(line.count("}")):
            if not stack:
                break
            kind, name, values = stack.pop()
            finish_group(kind, name, values, master, types, stack)
            if kind == "cell":
                master = None
                skipping = False


def finish_group(kind, name, values, master, types, stack):
    if kind == "type":
        types[name] = (int(values.get("bit_from", 0)), int(values.get("bit_to", 0)))
        return
    if master is None:
        return
    if kind == "pin":
        if stack and stack[-1][0] == "bus":
            return
        master.pins[name] = values.get("direction")
        if values.get("clock") == "true":
            master.clocks.add(name)
        if "function" in values:
            master.functions[name] = parse_function(values["function"])
    elif kind == "bus":
        msb, lsb = types.get(values.get("bus_type"), (0, 0))
        master.buses[name] = (values.get("direction"), msb, lsb)
        if values.get("clock") == "true":
            master.clocks.add(name)
    elif kind in ("ff", "latch"):
        master.kind = "register"
        master.state_names = tuple(part.strip() for part in name.split(","))
        if "next_state" in values:
            master.next_state = parse_function(values["next_state"])
    elif kind == "statetable":
        master.kind = "gate"


def classify(masters):
    for master in masters.values():
        if master.kind == "logic" and not master.functions:
            master.kind = "box"


# Liberty expressions: ! and ' for not, & * or a space for and, | + for or, ^ for xor
EXPRESSION = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|([01])|(\S))")


def parse_function(text):
    tokens = []
    for name, constant, operator in EXPRESSION.findall(text):
        if name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("const", int(constant)))
        elif operator:
            tokens.append(("op", operator))
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else ("end", None)

    def take():
        token = peek()
        position[0] += 1
        return token

    def parse_or():
        terms = [parse_xor()]
        while peek() in (("op", "|"), ("op", "+")):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_xor():
        left = parse_and()
        while peek() == ("op", "^"):
            take()
            left = ("xor", [left, parse_and()])
        return left

    def parse_and():
        terms = [parse_unary()]
        while True:
            token = peek()
            if token in (("op", "&"), ("op", "*")):
                take()
                terms.append(parse_unary())
            elif token[0] in ("name", "const") or token in (("op", "!"), ("op", "(")):
                terms.append(parse_unary())
            else:
                break
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_unary():
        token = take()
        if token == ("op", "!"):
            node = ("not", parse_unary())
        elif token == ("op", "("):
            node = parse_or()
            if take() != ("op", ")"):
                raise EcoError("unbalanced function %s" % text)
        elif token[0] == "name":
            node = ("var", token[1])
        elif token[0] == "const":
            node = ("const", token[1])
        else:
            raise EcoError("cannot read function %s" % text)
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if peek()[0] != "end":
        raise EcoError("cannot read function %s" % text)
    return tree


def variables(tree, found=None):
    found = set() if found is None else found
    if tree[0] == "var":
        found.add(tree[1])
    elif tree[0] in ("and", "or", "xor"):
        for term in tree[1]:
            variables(term, found)
    elif tree[0] == "not":
        variables(tree[1], found)
    return found


def python_text(tree, slots):
    kind = tree[0]
    if kind == "var":
        return "v[%d]" % slots[tree[1]]
    if kind == "const":
        return "m" if tree[1] else "0"
    if kind == "not":
        return "(m ^ %s)" % python_text(tree[1], slots)
    joiner = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(%s)" % joiner.join(python_text(term, slots) for term in tree[1])


def smt_text(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return "(not %s)" % smt_text(tree[1], names)
    return "(%s %s)" % (kind, " ".join(smt_text(term, names) for term in tree[1]))


def evaluate_bit(tree, values):
    slots = {name: index for index, name in enumerate(sorted(values))}
    function = eval("lambda v, m: " + python_text(tree, slots))
    return function([values[name] for name in sorted(values)], 1)


def register_polarity(master):
    """For each output pin of a register, whether it carries the D input's value inverted."""
    if master.next_state is None or "D" not in master.pins:
        return None
    others = sorted(variables(master.next_state) - {"D"})
    state = {}
    for d_value in (0, 1):
        seen = set()
        for index in range(1 << len(others)):
            values = {"D": d_value}
            for bit, name in enumerate(others):
                values[name] = PIN_HOLD.get(name, (index >> bit) & 1)
            seen.add(evaluate_bit(master.next_state, values))
        if len(seen) != 1:
            return None
        state[d_value] = seen.pop()
    if state[0] == state[1]:
        return None
    inverted = state[1] == 0
    polarity = {}
    first = ("var", master.state_names[0])
    second = ("var", master.state_names[1]) if len(master.state_names) > 1 else None
    for pin, tree in master.functions.items():
        if tree == first:
            polarity[pin] = inverted
        elif tree == second or tree == ("not", first):
            polarity[pin] = not inverted
        else:
            return None
    return polarity


# A cell whose function is another's with one input inverted takes that inverter in, as XNOR2 does for XOR2.
class Twins:
    def __init__(self, masters, dont_use):
        self.masters = masters
        self.found = {}
        self.by_table = {}
        for master in masters.values():
            if master.kind != "logic" or len(master.functions) != 1 or any(fnmatch.fnmatch(master.name, pattern)
                                                                        for pattern in dont_use):
                continue
            inputs = tuple(sorted(pin for pin, direction in master.pins.items() if direction == "input"))
            (output, tree), = master.functions.items()
            if len(inputs) > 6:
                continue
            self.by_table.setdefault((inputs, output, self.table(tree, inputs)), []).append(master.name)

    @staticmethod
    def table(tree, inputs, inverted=None):
        rows = 0
        for row in range(1 << len(inputs)):
            values = {pin: (row >> bit) & 1 for bit, pin in enumerate(inputs)}
            if inverted:
                values[inverted] ^= 1
            rows |= evaluate_bit(tree, values) << row
        return rows

    def twin(self, name, pin):
        if (name, pin) not in self.found:
            master = self.masters[name]
            inputs = tuple(sorted(p for p, direction in master.pins.items() if direction == "input"))
            choice = None
            if master.kind == "logic" and len(master.functions) == 1 and len(inputs) <= 6:
                (output, tree), = master.functions.items()
                others = self.by_table.get((inputs, output, self.table(tree, inputs, pin)), [])
                suffix = re.sub(r"^[A-Za-z0-9]*?(x[0-9p]+f?_ASAP7_75t_\w+)$", r"\1", name)
                flavour = name.rsplit("_", 1)[-1]
                ranked = sorted(others, key=lambda other: (not other.endswith(suffix),
                                                           other.rsplit("_", 1)[-1] != flavour, other))
                choice = ranked[0] if ranked else None
            self.found[(name, pin)] = choice
        return self.found[(name, pin)]


def register_key(name):
    """Registers keep their names; synthesis may give a register another cell-type suffix."""
    return name.split("$")[0]


# NETLIST
TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+)"
                   r"|(\d+)|(.)", re.S)


class Netlist:
    def __init__(self, path, label):
        self.label = label
        self.top = None
        self.ports = {}         # bit -> direction
        self.buses = {}         # name -> (msb, lsb)
        self.instances = {}     # name -> (master, {pin: [net bits]})
        self.aliases = []       # (left bit, right bit) of assign statements
        self.read(path)

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        statement = []
        depth = 0
        for match in TOKEN.finditer(text):
            escaped, name, based, number, other = match.groups()
            if escaped:
                statement.append(("name", escaped[1:]))
            elif name == "endmodule":
                if self.top is not None:
                    return
            elif name:
                statement.append(("name", name))
            elif based:
                statement.append(("based", based))
            elif number:
                statement.append(("number", int(number)))
            elif other == ";" and depth == 0:
                self.statement(statement)
                statement = []
            elif other:
                depth += (other in "({") - (other in ")}")
                statement.append(("op", other))
        if self.top is None:
            raise EcoError("no module in %s" % path)

    def statement(self, tokens):
        if not tokens:
            return
        head = tokens[0][1]
        if head == "module":
            self.top = tokens[1][1]
        elif head in ("input", "output", "inout", "wire"):
            position, msb, lsb = 1, None, None
            if tokens[1] == ("op", "["):
                msb, lsb, position = tokens[2][1], tokens[4][1], 6
            for kind, value in tokens[position:]:
                if kind != "name":
                    continue
                if msb is not None:
                    self.buses[value] = (msb, lsb)
                if head != "wire":
                    for bit in bus_bits(value, msb, lsb):
                        self.ports[bit] = head
        elif head == "assign":
            split = tokens.index(("op", "="))
            self.aliases.extend(zip(self.bits(tokens[1:split]), self.bits(tokens[split + 1:])))
        else:
            self.instance(tokens)

    def instance(self, tokens):
        position = 1
        if tokens[1] == ("op", "#"):
            depth = 0
            for position in range(2, len(tokens)):
                depth += (tokens[position] == ("op", "(")) - (tokens[position] == ("op", ")"))
                if depth == 0:
                    break
            position += 1
        name = tokens[position][1]
        body = tokens[position + 2:-1]
        connections = {}
        index = 0
        while index < len(body):
            if body[index] != ("op", "."):
                index += 1
                continue
            pin = body[index + 1][1]
            start = end = index + 3
            depth = 0
            while depth > 0 or body[end] not in (("op", ")"),):
                depth += (body[end][1] in ("(", "{")) - (body[end][1] in (")", "}")) if body[end][0] == "op" else 0
                end += 1
            connections[pin] = self.bits(body[start:end])
            index = end + 1
        self.instances[name] = (tokens[0][1], connections)

    def bits(self, tokens):
        bits = []
        index = 0
        while index < len(tokens):
            kind, value = tokens[index]
            if kind == "name":
                if index + 1 < len(tokens) and tokens[index + 1] == ("op", "["):
                    if tokens[index + 3] == ("op", ":"):
                        bits.extend(bus_bits(value, tokens[index + 2][1], tokens[index + 4][1]))
                        index += 6
                    else:
                        bits.append("%s[%d]" % (value, tokens[index + 2][1]))
                        index += 4
                    continue
                bits.extend(bus_bits(value, *self.buses[value]) if value in self.buses else [value])
            elif kind == "based":
                size, digits = value.split("'")
                digits = digits.lstrip("sS")
                number = int(digits[1:].replace("_", ""), {"b": 2, "o": 8, "d": 10, "h": 16}[digits[0].lower()])
                width = int(size) if size else 32
                bits.extend("1'b%d" % ((number >> bit) & 1) for bit in range(width - 1, -1, -1))
            index += 1
        return bits


def bus_bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]


# DESIGN
# Each net is a constant, a leaf or the output of a logic cell. Leaves are shared between the two designs by
# name: input ports, registers by instance (with the polarity of their output), other cells' outputs by
# instance and pin.
class Design:
    def __init__(self, netlist, masters, hold, skip_ports):
        self.netlist = netlist
        self.masters = masters
        self.parent = {}
        self.driver = {}        # net -> (instance, output pin)
        self.function = {}      # net -> (tree, {variable: net})
        self.leaf = {}          # net -> (leaf key, inverted)
        self.endpoints = {}     # (kind, instance or port, pin) -> net
        self.constant = {"1'b0": 0, "1'b1": 1}
        self.join_aliases()
        self.read_ports(hold, skip_ports)
        for name in netlist.instances:
            self.read_instance(name)
        self.order = self.sort()

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join_aliases(self):
        for left, right in self.netlist.aliases:
            left, right = self.find(left), self.find(right)
            if left == right:
                continue
            # The layout database names the net as the side that is not a port.
            if left in self.netlist.ports and right not in self.netlist.ports:
                self.parent[left] = right
            else:
                self.parent[right] = left

    def read_ports(self, hold, skip_ports):
        for bit, direction in self.netlist.ports.items():
            net = self.find(bit)
            base = bit.split("[")[0]
            if direction == "input":
                if bit in hold or base in hold:
                    self.constant[net] = hold.get(bit, hold.get(base))
                else:
                    self.leaf[net] = (("port", bit), False)
            elif base not in skip_ports and bit not in skip_ports:
                self.endpoints[("port", bit, "")] = net

    def pins(self, name):
        master_name, connections = self.netlist.instances[name]
        master = self.masters[master_name]
        for pin, bits in connections.items():
            for pin_bit, bit in zip(master.bits(pin, len(bits)), bits):
                yield master, pin_bit, self.find(bit)

    def read_instance(self, name):
        master = self.masters[self.netlist.instances[name][0]]
        polarity = register_polarity(master) if master.kind == "register" else None
        inputs = {}
        outputs = []
        for _, pin, net in self.pins(name):
            direction = master.direction(pin)
            if direction == "input":
                inputs[pin] = net
                if master.kind != "logic" and not master.is_clock(pin):
                    self.endpoints[("pin", name, pin)] = net
            elif direction == "output":
                outputs.append((pin, net))
        for pin, net in outputs:
            if net in self.driver or net in self.leaf:
                raise EcoError("%s: net %s has several drivers" % (self.netlist.label, net))
            if master.kind == "logic" and pin in master.functions:
                tree = master.functions[pin]
                used = variables(tree)
                if not used:
                    self.constant[net] = evaluate_bit(tree, {})
                self.driver[net] = (name, pin)
                self.function[net] = (tree, {variable: inputs[variable] for variable in used})
            elif polarity and pin in polarity:
                self.leaf[net] = (("register", register_key(name)), polarity[pin])
            else:
                self.leaf[net] = (("output", name, pin), False)

    def sort(self):
        order = []
        state = {}
        for start in self.function:
            if start in state:
                continue
            stack = [(start, False)]
            while stack:
                net, done = stack.pop()
                if done:
                    state[net] = 2
                    order.append(net)
                    continue
                if state.get(net) == 2:
                    continue
                if state.get(net) == 1:
                    raise EcoError("%s: combinational loop through %s" % (self.netlist.label, net))
                state[net] = 1
                stack.append((net, True))
                for source in self.function[net][1].values():
                    if source in self.function and state.get(source) != 2:
                        if state.get(source) == 1:
                            raise EcoError("%s: combinational loop through %s" % (self.netlist.label, source))
                        stack.append((source, False))
        return order

    def support(self, leaf_index):
        support = {net: 1 << leaf_index[key] for net, (key, _) in self.leaf.items()}
        for net in self.order:
            bits = 0
            for source in self.function[net][1].values():
                bits |= support.get(source, 0)
            support[net] = bits
        for net in self.constant:
            support[net] = 0
        return support


# SIMULATION
COMPILED = {}


def compiled(tree, names):
    key = (repr(tree), tuple(names))
    if key not in COMPILED:
        slots = {name: index for index, name in enumerate(names)}
        COMPILED[key] = eval("lambda v, m: " + python_text(tree, slots))
    return COMPILED[key]


class Simulator:
    def __init__(self, designs, leaf_keys):
        self.designs = designs
        self.random = random.Random(SEED)
        self.width = WIDTH
        self.leaves = {key: self.random.getrandbits(WIDTH) for key in sorted(leaf_keys, key=repr)}
        self.programs = []
        for design in designs:
            program = []
            for net in design.order:
                tree, pins = design.function[net]
                names = sorted(pins)
                program.append((net, compiled(tree, names), [pins[name] for name in names]))
            self.programs.append(program)

    def add_pattern(self, pattern):
        for key in self.leaves:
            bit = pattern[key] if key in pattern else self.random.getrandbits(1)
            self.leaves[key] |= bit << self.width
        self.width += 1

    def run(self):
        mask = (1 << self.width) - 1
        results = []
        for design, program in zip(self.designs, self.programs):
            value = {net: mask if level else 0 for net, level in design.constant.items()}
            for net, (key, inverted) in design.leaf.items():
                value[net] = self.leaves[key] ^ mask if inverted else self.leaves[key]
            for net, function, sources in program:
                if net not in design.constant:
                    value[net] = function([value[source] for source in sources], mask)
            results.append(value)
        return results, mask


# PROOF
class Prover:
    """One solver session over both designs, leaves shared."""

    def __init__(self, designs):
        try:
            self.process = subprocess.Popen(["z3", "-in", "-smt2"], stdin=subprocess.PIPE, stdout=subprocess.PIPE,
                                            stderr=subprocess.STDOUT, text=True, bufsize=1)
        except OSError as error:
            raise EcoError("cannot start the solver z3: %s" % error)
        self.designs = designs
        self.defined = [dict(), dict()]
        self.leaf_names = {}
        self.leaf_keys = {}
        self.queries = 0
        self.seconds = 0.0
        self.send("(set-option :produce-models true)")
        self.send("(set-option :timeout %d)" % SAT_TIMEOUT_MS)

    def send(self, text):
        self.process.stdin.write(text + "\n")

    def read_line(self):
        self.process.stdin.flush()
        line = self.process.stdout.readline()
        if not line:
            raise EcoError("the solver stopped")
        return line

    def leaf(self, key):
        if key not in self.leaf_names:
            name = "l%d" % len(self.leaf_names)
            self.leaf_names[key] = name
            self.leaf_keys[name] = key
            self.send("(declare-const %s Bool)" % name)
        return self.leaf_names[key]

    def term(self, side, net):
        design = self.designs[side]
        if net in design.constant:
            return "true" if design.constant[net] else "false"
        if net in design.leaf:
            key, inverted = design.leaf[net]
            return "(not %s)" % self.leaf(key) if inverted else self.leaf(key)
        self.define(side, net)
        return self.defined[side][net]

    def define(self, side, start):
        design = self.designs[side]
        defined = self.defined[side]
        stack = [start]
        while stack:
            net = stack[-1]
            if net in defined:
                stack.pop()
                continue
            tree, pins = design.function[net]
            pending = [source for source in pins.values() if source in design.function
                       and source not in design.constant and source not in defined]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            names = {variable: self.term(side, source) for variable, source in pins.items()}
            symbol = "%s%d" % ("bc"[side], len(defined))
            self.send("(define-fun %s () Bool %s)" % (symbol, smt_text(tree, names)))
            defined[net] = symbol

    def differ(self, base_net, changed_net, inverted=False):
        """Returns (verdict, pattern): unsat when the two nets are equal (complementary if inverted)."""
        started = time.time()
        left = self.term(0, base_net)
        right = self.term(1, changed_net)
        self.send("(push 1)")
        self.send("(assert (%s %s %s))" % ("=" if inverted else "xor", left, right))
        self.send("(check-sat)")
        verdict = self.read_line().strip()
        pattern = {}
        if verdict == "sat" and self.leaf_names:
            self.send("(get-value (%s))" % " ".join(self.leaf_names.values()))
            text = self.read_line()
            while text.count("(") != text.count(")"):
                text += self.read_line()
            for name, value in re.findall(r"\((l\d+) (true|false)\)", text):
                pattern[self.leaf_keys[name]] = 1 if value == "true" else 0
        self.send("(pop 1)")
        self.queries += 1
        self.seconds += time.time() - started
        return verdict, pattern

    def close(self):
        self.process.stdin.close()
        self.process.wait()


# PATCH
class Patch:
    def __init__(self, base, changed, masters, twins, inverter):
        self.twins = twins
        self.absorbed = 0
        self.base = base
        self.changed = changed
        self.masters = masters
        self.inverter = inverter
        leaf_keys = {key for design in (base, changed) for key, _ in design.leaf.values()}
        leaf_index = {key: index for index, key in enumerate(sorted(leaf_keys, key=repr))}
        self.base_support = base.support(leaf_index)
        self.changed_support = changed.support(leaf_index)
        self.simulator = Simulator([base, changed], leaf_keys)
        self.prover = Prover([base, changed])
        self.mapped = {}        # changed net -> ("base", net, inverted) | ("new", name) | ("const", value)
        self.cells = []         # (name, master, {pin: reference})
        self.registers = {}     # leaf key -> (instance, new net, inverted)
        self.inverters = {}
        self.nets = 0
        self.reused = 0
        self.disproved = 0
        self.pending = 0
        self.refresh()

    def refresh(self):
        (self.base_values, self.changed_values), self.mask = self.simulator.run()
        self.index = {}
        for net, value in self.base_values.items():
            if net not in self.base.constant:
                self.index.setdefault((self.base_support[net], value), []).append(net)
        self.pending = 0

    def learn(self, verdict, pattern):
        if verdict == "sat":
            self.simulator.add_pattern(pattern)
            self.pending += 1
            if self.pending >= RESIMULATE_AFTER:
                self.refresh()

    def new_net(self):
        self.nets += 1
        return "eco_net_%d" % self.nets

    def new_cell(self, master, pins):
        name = "eco_cell_%d" % (len(self.cells) + 1)
        self.cells.append((name, master, pins))
        return name

    def reference(self, mapping):
        kind = mapping[0]
        if kind == "const":
            return "const%d" % mapping[1]
        if kind == "new":
            return "new:" + mapping[1]
        _, net, inverted = mapping
        if not inverted:
            return "db:" + net
        if net not in self.inverters:
            output = self.new_net()
            self.new_cell(self.inverter, {"A": "db:" + net, "Y": "new:" + output})
            self.inverters[net] = output
        return "new:" + self.inverters[net]

    # Endpoints whose function is unchanged keep their cone.
    def endpoint_changed(self, base_net, changed_net):
        if self.base_values.get(base_net) != self.changed_values.get(changed_net):
            return True
        verdict, pattern = self.prover.differ(base_net, changed_net)
        self.learn(verdict, pattern)
        return verdict != "unsat"

    def candidates(self, net):
        support = self.changed_support[net]
        value = self.changed_values[net]
        same = sorted(self.index.get((support, value), []), key=self.preference)
        opposite = sorted(self.index.get((support, value ^ self.mask), []), key=self.preference)
        return ([(candidate, False) for candidate in same] + [(candidate, True) for candidate in opposite])[:CANDIDATES]

    # Logic outputs before buffers, so that the new cells take the earliest copy of a signal.
    def preference(self, net):
        if net in self.base.leaf:
            return (0, net)
        master = self.base.netlist.instances[self.base.driver[net][0]][0]
        return (2 if re.match(r"(HB|BUF)", master) else 1, net)

    def match(self, net):
        for candidate, inverted in self.candidates(net):
            verdict, pattern = self.prover.differ(candidate, net, inverted)
            if verdict == "unsat":
                return ("base", candidate, inverted)
            self.disproved += 1
            self.learn(verdict, pattern)
        return None

    def resolve(self, start):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in self.mapped:
                stack.pop()
                continue
            if net in self.changed.constant:
                self.mapped[net] = ("const", self.changed.constant[net])
                continue
            if net in self.changed.leaf and self.changed.leaf[net][0] in self.registers:
                key, inverted = self.changed.leaf[net]
                _, output, register_inverted = self.registers[key]
                if inverted != register_inverted:
                    raise EcoError("new register %s is read in both polarities" % key[1])
                self.mapped[net] = ("new", output)
                continue
            match = self.match(net)
            if match is not None:
                self.mapped[net] = match
                self.reused += 1
                continue
            if net in self.changed.leaf:
                raise EcoError("%s of the changed design has no net in the layout" % (self.changed.leaf[net][0],))
            name = self.changed.driver[net][0]
            missing = [source for master, pin, source in self.changed.pins(name)
                       if master.direction(pin) == "input" and source not in self.mapped]
            if missing:
                stack.extend(missing)
                continue
            self.copy(name)

    # A copied cell serves every output of it that is not mapped yet.
    def copy(self, name):
        master_name = self.changed.netlist.instances[name][0]
        mappings = {pin: self.mapped[net] for master, pin, net in self.changed.pins(name)
                    if master.direction(pin) == "input"}
        for pin, mapping in sorted(mappings.items()):
            twin = self.twins.twin(master_name, pin) if mapping[0] == "base" and mapping[2] else None
            if twin:
                master_name = twin
                mappings[pin] = ("base", mapping[1], False)
                self.absorbed += 1
        pins = {}
        for master, pin, net in self.changed.pins(name):
            if master.direction(pin) == "input":
                pins[pin] = self.reference(mappings[pin])
            elif net not in self.mapped:
                output = self.new_net()
                self.mapped[net] = ("new", output)
                pins[pin] = "new:" + output
        self.new_cell(master_name, pins)

    def close(self):
        self.prover.close()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="netlist of the routed database")
    parser.add_argument("--changed", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=VALUE of the functional mode")
    parser.add_argument("--skip-port", nargs="*", default=[], help="outputs that the layout drives otherwise (scan)")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    parser.add_argument("--dont-use", nargs="*", default=[], help="cells that a twin must not be")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    started = time.time()

    hold = {port: int(value) for port, value in (item.split("=") for item in args.hold)}
    base_netlist = Netlist(args.base, "layout")
    changed_netlist = Netlist(args.changed, "changed")
    wanted = {master for netlist in (base_netlist, changed_netlist) for master, _ in netlist.instances.values()}
    masters = read_liberty(args.lib, None)
    missing = wanted - set(masters)
    if missing:
        raise EcoError("no Liberty cell for %s" % " ".join(sorted(missing)[:10]))
    classify(masters)
    twins = Twins(masters, args.dont_use)
    base = Design(base_netlist, masters, hold, set(args.skip_port))
    changed = Design(changed_netlist, masters, hold, set(args.skip_port))
    print("cones: layout %d cells, changed design %d cells (%.0f s)" % (
        len(base_netlist.instances), len(changed_netlist.instances), time.time() - started))

    # NEW REGISTERS
    # Registers, clock gates and boxes that the layout lacks are copied whole, under their own names.
    base_keys = {register_key(name): name for name, (master, _) in base_netlist.instances.items()
                 if masters[master].kind != "logic"}
    new_registers = sorted(name for name, (master, _) in changed_netlist.instances.items()
                           if masters[master].kind != "logic" and register_key(name) not in base_keys)
    patch = Patch(base, changed, masters, twins, args.inverter)
    for name in new_registers:
        for master, pin, net in changed.pins(name):
            if master.direction(pin) == "output":
                key, inverted = changed.leaf[net]
                patch.registers[key] = (name, patch.new_net(), inverted)

    # ENDPOINTS
    changed_endpoints = []
    kept = 0
    for key, net in sorted(changed.endpoints.items()):
        if key[0] == "pin" and key[1] in new_registers:
            changed_endpoints.append((key, net))
            continue
        if key[0] == "pin" and key[1] not in base_netlist.instances:
            key = ("pin", base_keys.get(register_key(key[1]), key[1]), key[2])
        if key not in base.endpoints:
            raise EcoError("%s %s of the changed design has no pin in the layout" % (key[1], key[2]))
        if patch.endpoint_changed(base.endpoints[key], net):
            changed_endpoints.append((key, net))
        else:
            kept += 1
    print("cones: %d endpoints kept, %d changed, %d new registers; %d proofs, %.0f s in the solver" % (
        kept, len(changed_endpoints), len(new_registers), patch.prover.queries, patch.prover.seconds))
    for key, _ in changed_endpoints:
        print("cones: changed %s %s" % (key[1], key[2]))

    # CONES
    rewires = []
    for key, net in changed_endpoints:
        patch.resolve(net)
        rewires.append((key, patch.reference(patch.mapped[net])))
    patch.close()

    # PATCH
    with open(args.output, "w") as out:
        for name in new_registers:
            out.write("register %s %s\n" % (name, changed_netlist.instances[name][0]))
            for master, pin, net in changed.pins(name):
                if master.direction(pin) == "output":
                    out.write("pin %s %s new:%s\n" % (name, pin, patch.registers[changed.leaf[net][0]][1]))
                elif master.is_clock(pin):
                    out.write("clock %s %s\n" % (name, pin))
        for name, master, pins in patch.cells:
            out.write("cell %s %s\n" % (name, master))
            for pin, reference in sorted(pins.items()):
                out.write("pin %s %s %s\n" % (name, pin, reference))
        for (kind, owner, pin), reference in rewires:
            if kind == "port":
                out.write("port %s %s\n" % (owner, reference))
            elif owner in new_registers:
                out.write("pin %s %s %s\n" % (owner, pin, reference))
            else:
                out.write("rewire %s %s %s\n" % (owner, pin, reference))
    print("cones: %d cells to add, %d new registers, %d pins rewired, %d nets reused, %d inversions taken in by "
          "twin cells, %d candidates disproved, %d proofs (%.0f s)" % (
              len(patch.cells), len(new_registers), len(rewires), patch.reused, patch.absorbed, patch.disproved,
              patch.prover.queries, time.time() - started))


if __name__ == "__main__":
    try:
        main()
    except EcoError as error:
        sys.exit("cones: %s" % error)
