#!/usr/bin/env python3
import argparse
import gzip
import re
import sys

MAX_SOURCES = 16
SEQUENTIAL_GROUPS = {"ff", "latch", "ff_bank", "latch_bank", "statetable", "memory"}


class Failure(Exception):
    pass


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def glob_pattern(pattern):
    # Only * and ? are wildcards, since brackets belong to the names.
    parts = [".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern]
    return re.compile("".join(parts) + r"\Z")


# EXPRESSIONS
# Liberty's function syntax serves for the targets too: ! and ' invert,
# then ^, then & * or a blank for AND, then + | for OR.
EXPRESSION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|(.))")


def parse_expression(text, names):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match or match.end() == position:
            break
        position = match.end()
        if match.group(1):
            if match.group(1) not in names:
                raise Failure(f"'{match.group(1)}' in \"{text}\" is not one of {' '.join(sorted(names, key=natural))}")
            tokens.append(("name", match.group(1)))
        elif match.group(2):
            tokens.append(("const", int(match.group(2))))
        elif match.group(3) in "!'^&*+|()":
            tokens.append(("op", match.group(3)))
        else:
            raise Failure(f"cannot parse \"{text}\" at '{match.group(3)}'")
    tokens.append(("end", None))
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        kind, value = take()
        if kind == "op" and value == "!":
            node = ("not", primary())
        elif kind == "op" and value == "(":
            node = disjunction()
            if take() != ("op", ")"):
                raise Failure(f"cannot parse \"{text}\": unbalanced parentheses")
        elif kind == "name":
            node = ("name", value)
        elif kind == "const":
            node = ("const", value)
        else:
            raise Failure(f"cannot parse \"{text}\": unexpected {value or 'end'}")
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == ("op", "^"):
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while True:
            kind, value = peek()
            if kind == "op" and value in "&*":
                take()
            elif not (kind in ("name", "const") or (kind == "op" and value in "!(")):
                return node
            node = ("and", node, exclusive())

    def disjunction():
        node = conjunction()
        while peek()[0] == "op" and peek()[1] in "+|":
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if peek()[0] != "end":
        raise Failure(f"cannot parse \"{text}\": unexpected '{peek()[1]}'")
    return tree


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "name":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return mask ^ evaluate(tree[1], values, mask)
    left, right = evaluate(tree[1], values, mask), evaluate(tree[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# LIBERTY
class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.sequential = False

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction in ("output", "inout")]

    def combinational(self):
        return not self.sequential and all(pin in self.functions for pin in self.outputs())


LIBERTY_CELL = re.compile(r"cell\s*\(\s*\"?([\w.$]+)\"?\s*\)\s*\{")
LIBERTY_TOKEN = re.compile(
    r"\w+\s*\([^(){};]*\)\s*;|\"[^\"]*\"|/\*.*?\*/|([{};])|(\w+)\s*\(((?:[^(){};\"]|\"[^\"]*\")*)\)\s*(?=\{)"
    r"|(\w+)\s*:\s*(\"[^\"]*\"|[^;{}\"\n]*?)\s*;", re.S)


def read_cell(name, text, start):
    cell = Cell(name)
    stack = [("cell", name)]
    opened = None
    for match in LIBERTY_TOKEN.finditer(text, start):
        brace, group, argument, attribute, value = match.groups()
        if group:
            opened = (group, argument.strip().strip('"'))
            if group in SEQUENTIAL_GROUPS:
                cell.sequential = True
            continue
        if brace == "{":
            stack.append(opened or ("", ""))
            opened = None
            continue
        if brace == "}":
            stack.pop()
            if not stack:
                break
            continue
        if not attribute:
            continue
        value = value.strip().strip('"')
        owner, pin = stack[-1]
        if owner == "cell" and attribute == "clock_gating_integrated_cell":
            cell.sequential = True
        if owner not in ("pin", "bus", "bundle"):
            continue
        if attribute == "direction":
            cell.directions[pin] = value
        elif attribute == "function":
            cell.functions[pin] = value
        elif attribute in ("state_function", "internal_node", "three_state"):
            cell.sequential = True
    else:
        raise Failure(f"cell {name} in the Liberty files is not closed")
    return cell


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        try:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                text = handle.read()
        except OSError as error:
            raise Failure(f"cannot read Liberty file {path}: {error.strerror or error}")
        for match in LIBERTY_CELL.finditer(text):
            name = match.group(1)
            if match.start() and (text[match.start() - 1].isalnum() or text[match.start() - 1] == "_"):
                continue
            if name in wanted and name not in cells:
                cells[name] = read_cell(name, text, match.end())
    for cell in cells.values():
        if cell.sequential:
            continue
        for pin, function in list(cell.functions.items()):
            try:
                cell.functions[pin] = parse_expression(function, set(cell.inputs()))
            except Failure as error:
                raise Failure(f"Liberty function of {cell.name} {pin}: {error}")
    return cells


# NETLIST
VERILOG_TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|(\\\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\d+)|([()\[\]{},;:.=#])",
    re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


class Netlist:
    def __init__(self):
        self.instances = {}
        self.vectors = {}
        self.ports = {}
        self.drivers = {}
        self.loads = {}
        self.nets = set()


def verilog_tokens(text, path):
    tokens = []
    position = 0
    for match in VERILOG_TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        if match.lastindex:
            kind = match.lastindex
            value = match.group(kind)
            tokens.append((kind, value[1:] if kind == 1 else value, match.start()))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise Failure(f"{path} line {line}: cannot read '{text[position:position + 20].split()[0]}'")
    tokens.append((0, None, len(text)))
    return tokens


def constant_bits(text):
    size, digits = text.lower().split("'")
    digits = digits.lstrip("s")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[digits[0]]
    digits = digits[1:].replace("_", "")
    if any(char in digits for char in "xz?"):
        bits = ["x"] * int(size or 32)
        return [f"1'b{bit}" for bit in bits]
    value = int(digits, base)
    width = int(size) if size else 32
    return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(width))]


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure(f"cannot read netlist {path}: {error.strerror}")
    tokens = verilog_tokens(text, path)
    netlist = Netlist()
    index = 0
    modules = 0

    def where():
        return f"{path} line {text.count(chr(10), 0, tokens[index][2]) + 1}"

    def take(expected=None):
        nonlocal index
        token = tokens[index]
        if not token[0]:
            raise Failure(f"{path}: the netlist ends inside a statement")
        if expected is not None and token[1] != expected:
            raise Failure(f"{where()}: expected '{expected}', read '{token[1]}'")
        index += 1
        return token

    def name():
        token = take()
        if token[0] not in (1, 2):
            raise Failure(f"{where()}: expected a name, read '{token[1]}'")
        return token[1]

    def number():
        token = take()
        if token[0] != 4:
            raise Failure(f"{where()}: expected a number, read '{token[1]}'")
        return int(token[1])

    def bit_range():
        take("[")
        left = number()
        take(":")
        right = number()
        take("]")
        return left, right

    def span(left, right):
        step = -1 if left > right else 1
        return list(range(left, right + step, step))

    def reference():
        token = tokens[index]
        if token[0] == 3:
            take()
            return constant_bits(token[1])
        if token[1] == "{":
            take()
            bits = []
            while True:
                bits += reference()
                if take()[1] == "}":
                    return bits
                if tokens[index - 1][1] != ",":
                    raise Failure(f"{where()}: expected ',' or '}}' in a concatenation")
        base = name()
        if tokens[index][1] == "[":
            take()
            left = number()
            if tokens[index][1] == ":":
                take()
                right = number()
                take("]")
                return [f"{base}[{bit}]" for bit in span(left, right)]
            take("]")
            return [f"{base}[{left}]"]
        if base in netlist.vectors:
            left, right = netlist.vectors[base]
            return [f"{base}[{bit}]" for bit in span(left, right)]
        return [base]

    while tokens[index][0]:
        keyword = take()[1]
        if keyword == "module":
            modules += 1
            if modules > 1:
                raise Failure(f"{where()}: a second module; the netlist must be flat")
            name()
            if tokens[index][1] == "(":
                while take()[1] != ")":
                    if tokens[index - 1][1] in DECLARATIONS:
                        raise Failure(f"{where()}: declarations in the module header are not read")
            take(";")
        elif keyword == "endmodule":
            continue
        elif keyword in DECLARATIONS:
            vector = bit_range() if tokens[index][1] == "[" else None
            while True:
                declared = name()
                if vector:
                    netlist.vectors[declared] = vector
                bits = [f"{declared}[{bit}]" for bit in span(*vector)] if vector else [declared]
                for bit in bits:
                    netlist.nets.add(bit)
                    if keyword in ("input", "output", "inout"):
                        netlist.ports[bit] = keyword
                    if keyword in ("supply0", "supply1"):
                        netlist.instances[f"{keyword} {bit}"] = ("supply", {"Y": [bit]}, keyword)
                if take()[1] == ";":
                    break
                if tokens[index - 1][1] != ",":
                    raise Failure(f"{where()}: expected ',' or ';' in a declaration")
        elif keyword == "assign":
            left = reference()
            take("=")
            right = reference()
            take(";")
            if len(left) != len(right):
                raise Failure(f"{where()}: assign of {len(right)} bits to {len(left)}")
            for target, origin in zip(left, right):
                if f"assign {target}" in netlist.instances:
                    raise Failure(f"{where()}: {target} is assigned twice")
                netlist.instances[f"assign {target}"] = ("assign", {"A": [origin], "Y": [target]}, None)
        elif tokens[index - 1][0] in (1, 2):
            cell = keyword
            if tokens[index][1] == "#":
                raise Failure(f"{where()}: parameters on instance of {cell}")
            instance = name()
            if instance in netlist.instances:
                raise Failure(f"{where()}: instance {instance} twice")
            take("(")
            pins = {}
            while tokens[index][1] != ")":
                if take()[1] != ".":
                    raise Failure(f"{where()}: positional connections on {instance}")
                pin = name()
                take("(")
                pins[pin] = reference() if tokens[index][1] != ")" else []
                take(")")
                if tokens[index][1] == ",":
                    take()
            take(")")
            take(";")
            netlist.instances[instance] = (cell, pins, None)
        else:
            raise Failure(f"{where()}: unexpected '{keyword}'")
    if modules != 1:
        raise Failure(f"{path}: no module")
    return netlist


def connect(netlist, cells):
    for port, direction in netlist.ports.items():
        if direction == "input":
            netlist.drivers[port] = ("port", port)
    for instance, (cell_name, pins, _) in netlist.instances.items():
        if cell_name in ("assign", "supply"):
            outputs, inputs = ["Y"], [pin for pin in pins if pin != "Y"]
        else:
            cell = cells.get(cell_name)
            if cell is None:
                raise Failure(f"unknown cell {cell_name} (instance {instance}): not in the Liberty files")
            for pin in pins:
                if pin not in cell.directions:
                    raise Failure(f"unknown pin {pin} of {cell_name} on instance {instance}")
            outputs, inputs = cell.outputs(), cell.inputs()
            for pin in inputs + outputs:
                if pin in pins and len(pins[pin]) > 1 and cell.combinational():
                    raise Failure(f"pin {pin} of instance {instance} takes {len(pins[pin])} bits")
        for pin in outputs:
            for net in pins.get(pin, []):
                if net in netlist.drivers:
                    raise Failure(f"net {net} has two drivers: {instance}/{pin} and {label_of_driver(netlist.drivers[net])}")
                netlist.drivers[net] = (instance, pin)
        for pin in inputs:
            for net in pins.get(pin, []):
                netlist.loads.setdefault(net, {})[instance] = None


def label_of_driver(driver):
    instance, pin = driver
    return pin if instance == "port" else f"{instance}/{pin}"


# NAMES
def resolve(netlist, cells, spec):
    # INSTANCE/PIN names the net on that pin, anything else a net.
    if "/" in spec:
        instance, pin = spec.rsplit("/", 1)
        if instance in netlist.instances:
            cell_name, pins, _ = netlist.instances[instance]
            cell = cells.get(cell_name)
            if cell is not None and pin not in cell.directions:
                raise Failure(f"unknown pin {pin} of {cell_name} on instance {instance}")
            if not pins.get(pin):
                raise Failure(f"pin {spec} is not connected")
            if len(pins[pin]) != 1:
                raise Failure(f"pin {spec} is a bus of {len(pins[pin])} bits; name one of its nets")
            return pins[pin][0]
    if spec in netlist.nets or spec in netlist.drivers or spec in netlist.loads:
        return spec
    raise Failure(f"unknown net or pin {spec}")


def expand(netlist, cells, pattern):
    if "*" not in pattern and "?" not in pattern:
        return [pattern]
    matched = []
    if "/" in pattern:
        instance_pattern, pin_pattern = pattern.rsplit("/", 1)
        instance_match, pin_match = glob_pattern(instance_pattern), glob_pattern(pin_pattern)
        for instance, (cell_name, pins, _) in netlist.instances.items():
            if instance_match.match(instance):
                matched += [f"{instance}/{pin}" for pin in pins if pin_match.match(pin)]
    if not matched:
        net_match = glob_pattern(pattern)
        matched = [net for net in set(netlist.nets) | set(netlist.drivers) if net_match.match(net)]
    if not matched:
        raise Failure(f"{pattern} matches no net or pin")
    return sorted(matched, key=natural)


# CONE
class Cone:
    def __init__(self, netlist, cells, sources):
        self.netlist = netlist
        self.cells = cells
        self.width = len(sources)
        self.mask = (1 << (1 << self.width)) - 1
        self.tables = {}
        self.labels = {}
        self.variables = []
        self.cell_count = 0
        self.sources = {net for _, _, net in sources}
        self.reached = set(self.sources)
        self.missing = {}
        self.ready = []
        for position, (spec, inverted, net) in enumerate(sources):
            table = self.variable(position)
            self.variables.append(table)
            self.learn(net, self.mask ^ table if inverted else table, spec.lstrip("!"))
        self.propagate()

    def variable(self, position):
        table = ((1 << (1 << position)) - 1) << (1 << position)
        length = 2 << position
        while length < (1 << self.width):
            table |= table << length
            length *= 2
        return table & self.mask

    def learn(self, net, table, label):
        # An instance's count of unknown inputs is taken when one of them is
        # first learned and goes down as each of the others is learned.
        self.tables[net] = table
        self.labels[net] = label
        for instance in self.netlist.loads.get(net, ()):
            if instance in self.missing:
                self.missing[instance] -= 1
            else:
                inputs = self.input_nets(instance)
                if inputs is None:
                    continue
                self.missing[instance] = sum(1 for other in inputs if other not in self.tables)
            if self.missing[instance] == 0:
                self.ready.append(instance)

    def propagate(self):
        for net in ("1'b0", "1'b1"):
            self.learn(net, self.mask if net == "1'b1" else 0, net)
        for instance, (cell_name, pins, kind) in self.netlist.instances.items():
            if cell_name == "supply":
                self.learn(pins["Y"][0], self.mask if kind == "supply1" else 0, pins["Y"][0])
            elif cell_name != "assign" and self.cells[cell_name].combinational() and not self.cells[cell_name].inputs():
                self.ready.append(instance)
        while self.ready:
            self.evaluate(self.ready.pop())

    def input_nets(self, instance):
        cell_name, pins, _ = self.netlist.instances[instance]
        if cell_name == "assign":
            return set(pins["A"])
        cell = self.cells[cell_name]
        if not cell.combinational():
            return None
        nets = set()
        for pin in cell.inputs():
            if not pins.get(pin):
                return None
            nets.add(pins[pin][0])
        return nets

    def evaluate(self, instance):
        cell_name, pins, _ = self.netlist.instances[instance]
        if cell_name == "assign":
            values = {"Y": self.tables[pins["A"][0]]}
        else:
            cell = self.cells[cell_name]
            inputs = {pin: self.tables[pins[pin][0]] for pin in cell.inputs()}
            values = {pin: evaluate(cell.functions[pin], inputs, self.mask) for pin in cell.outputs()}
        reached = any(net in self.reached for net in self.input_nets(instance))
        self.cell_count += reached
        for pin, table in values.items():
            for net in pins.get(pin, []):
                if net not in self.tables:
                    if reached:
                        self.reached.add(net)
                    self.learn(net, table, f"{instance}/{pin}" if cell_name != "assign" else net)

    def outside(self, net):
        # Walks back from a net outside the cone to a net that no source reaches.
        seen = set()
        while True:
            if net in seen:
                return f"it lies on a combinational loop through {net}"
            seen.add(net)
            driver = self.netlist.drivers.get(net)
            if driver is None:
                return f"it depends on {net}, which has no driver"
            instance, pin = driver
            if instance == "port":
                return f"it depends on the input port {pin}, which is not a source"
            cell_name, pins, _ = self.netlist.instances[instance]
            inputs = self.input_nets(instance)
            if inputs is None:
                return f"it depends on {instance}/{pin} ({cell_name}), which is not a source"
            unknown = sorted((other for other in inputs if other not in self.tables), key=natural)
            if not unknown:
                return f"it depends on {instance}/{pin}, which was not evaluated"
            net = unknown[0]

    def table(self, net, spec):
        if net not in self.tables:
            raise Failure(f"{spec} is not in the cone of the sources: {self.outside(net)}")
        return self.tables[net]


# FUNCTIONS
def support(cone, table):
    used = []
    for position, variable in enumerate(cone.variables):
        shift = 1 << position
        low = table & (cone.mask ^ variable)
        high = (table & variable) >> shift
        if low != high:
            used.append(position)
    return used


def projection(table, used):
    values = []
    for pattern in range(1 << len(used)):
        index = sum(1 << position for bit, position in enumerate(used) if pattern >> bit & 1)
        values.append(table >> index & 1)
    return values


def describe(cone, table):
    used = support(cone, table)
    if not used:
        return "constant " + str(table & 1)
    names = " ".join(f"x{position}" for position in used)
    values = projection(table, used)
    by_count = {}
    for pattern, value in enumerate(values):
        by_count.setdefault(bin(pattern).count("1"), set()).add(value)
    text = f"depends on {names}"
    if all(len(found) == 1 for found in by_count.values()):
        counts = [by_count[count].pop() for count in range(len(used) + 1)]
        text += ", symmetric, by count " + " ".join(str(value) for value in counts)
        if len(used) == cone.width:
            steps = [count for count in range(1, len(counts)) if counts[count] != counts[count - 1]]
            if len(steps) == 1:
                text += f" (count{'>=' if counts[-1] else '<'}{steps[0]})"
    else:
        text += ", not symmetric"
    if len(used) <= 8:
        word = sum(value << pattern for pattern, value in enumerate(values))
        text += f", table 0x{word:0{max(1, (1 << len(used)) // 4)}x}"
    return text


def rows(cone, table):
    used = support(cone, table)
    header = " ".join(f"x{position}" for position in reversed(used))
    lines = [f"    {header} | value" if used else "    value"]
    for pattern, value in enumerate(projection(table, used)):
        bits = " ".join(f"{pattern >> bit & 1:>{len(str(used[bit])) + 1}}" for bit in reversed(range(len(used))))
        lines.append(f"    {bits} | {value}")
    return lines


# TARGETS
COUNT_TARGET = re.compile(r"count\s*(>=|<=|==|>|<)\s*(\d+)\Z")


def target_table(cone, text):
    found = COUNT_TARGET.match(text.strip())
    if found:
        operator, limit = found.group(1), int(found.group(2))
        test = {">=": limit.__le__, "<=": limit.__ge__, "==": limit.__eq__, ">": limit.__lt__, "<": limit.__gt__}[operator]
        return sum(1 << pattern for pattern in range(1 << cone.width) if test(bin(pattern).count("1")))
    names = {f"x{position}": variable for position, variable in enumerate(cone.variables)}
    return evaluate(parse_expression(text, set(names)), names, cone.mask)


def find(cone, text, pairs, limit):
    target = target_table(cone, text)
    complement = cone.mask ^ target
    if target in (0, cone.mask):
        raise Failure(f"target {text} is constant {target & 1} over the sources, so there is nothing to search")
    by_table = {}
    for net in cone.reached:
        by_table.setdefault(cone.tables[net], []).append(cone.labels[net])
    searched = sum(len(labels) for labels in by_table.values())
    if searched <= cone.width:
        raise Failure("the cone holds no net beyond the sources, so there is nothing to search")
    equal = sorted(by_table.get(target, []), key=natural)
    inverted = sorted(by_table.get(complement, []), key=natural)
    lines = [f"{text} nets: {len(equal)} equal, {len(inverted)} complement, {searched} searched"]
    lines += [f"{text} net: {label}" for label in equal]
    lines += [f"{text} complement: {label}" for label in inverted]
    if pairs:
        lines += find_pairs(cone, text, target, by_table, limit)
    return lines


def find_pairs(cone, text, target, by_table, limit):
    literals = []
    for table in by_table:
        if table in (0, cone.mask, target, cone.mask ^ target):
            continue
        literals += [(table, table, ""), (cone.mask ^ table, table, "!")]
    wider = [literal for literal in literals if literal[0] & target == target]
    narrower = [literal for literal in literals if literal[0] & ~target == 0]
    found = []
    for operator, group, join in (("AND", wider, lambda a, b: a & b), ("OR", narrower, lambda a, b: a | b)):
        for first in range(len(group)):
            for second in range(first + 1, len(group)):
                (left, left_net, left_sign), (right, right_net, right_sign) = group[first], group[second]
                if left_net != right_net and join(left, right) == target:
                    for a in by_table[left_net]:
                        for b in by_table[right_net]:
                            terms = sorted([left_sign + a, right_sign + b], key=lambda term: natural(term.lstrip("!")))
                            found.append(f"{terms[0]} {operator} {terms[1]}")
    found.sort(key=natural)
    lines = [f"{text} pairs: {len(found)} found"]
    lines += [f"{text} pair: {pair}" for pair in found[:limit]]
    if len(found) > limit:
        lines.append(f"{text} pairs: {len(found) - limit} more not listed (--limit)")
    return lines


# MAIN
def arguments():
    parser = argparse.ArgumentParser(
        description="Functions of the nets in the cone of a few sources of a flat gate-level netlist, by enumeration.")
    parser.add_argument("--netlist", required=True, help="flat gate-level Verilog")
    parser.add_argument("--liberty", required=True, nargs="+", help="Liberty files for the cell functions")
    parser.add_argument("--source", required=True, nargs="+", action="extend", metavar="PATTERN",
                        help="nets or INSTANCE/PIN, * and ? allowed; a leading ! takes the complement")
    parser.add_argument("--show", nargs="+", action="extend", default=[], metavar="NET",
                        help="nets or INSTANCE/PIN to describe")
    parser.add_argument("--show-cone", action="store_true", help="describe every net in the cone")
    parser.add_argument("--rows", action="store_true", help="print the truth table of each shown net row by row")
    parser.add_argument("--find", action="append", default=[], metavar="TARGET",
                        help="countOPN (OP one of >= <= == > <) or an expression over x0, x1, ... (repeatable)")
    parser.add_argument("--pairs", action="store_true", help="also search pairs of nets joined by AND or OR")
    parser.add_argument("--limit", type=int, default=50, help="pairs listed per target")
    return parser.parse_args()


def run(options):
    sources_given = []
    for pattern in options.source:
        inverted = pattern.startswith("!")
        sources_given.append((pattern[1:] if inverted else pattern, inverted))
    netlist = read_netlist(options.netlist)
    wanted = {cell for cell, _, _ in netlist.instances.values()} - {"assign", "supply"}
    cells = read_liberty(options.liberty, wanted)
    connect(netlist, cells)

    sources = []
    for pattern, inverted in sources_given:
        for spec in expand(netlist, cells, pattern):
            sources.append((("!" if inverted else "") + spec, inverted, resolve(netlist, cells, spec)))
    if len(sources) > MAX_SOURCES:
        raise Failure(f"{len(sources)} sources, at most {MAX_SOURCES} can be enumerated")
    nets = [net for _, _, net in sources]
    for net in nets:
        if nets.count(net) > 1:
            raise Failure(f"net {net} is named twice among the sources")
        if net.startswith("1'b"):
            raise Failure(f"source {net} is a constant")

    cone = Cone(netlist, cells, sources)
    print(f"netlist {options.netlist}: {len(netlist.instances)} instances of {len(wanted)} cell types")
    print(f"sources {len(sources)}, {1 << len(sources)} patterns, cone {len(cone.reached) - len(sources)} nets beyond them, from {cone.cell_count} cells")
    for position, (spec, _, net) in enumerate(sources):
        print(f"x{position} = {spec} (net {net})")

    shown = [(spec, resolve(netlist, cells, spec)) for spec in options.show]
    if options.show_cone:
        shown += sorted(((cone.labels[net], net) for net in cone.reached),
                        key=lambda item: natural(item[0]))
    for spec, net in shown:
        table = cone.table(net, spec)
        print(f"{spec}: {describe(cone, table)}")
        if options.rows:
            print("\n".join(rows(cone, table)))
    for text in options.find:
        print("\n".join(find(cone, text, options.pairs, options.limit)))


if __name__ == "__main__":
    try:
        run(arguments())
    except Failure as error:
        sys.exit(f"net_functions: {error}")
