import glob
import gzip
import os
import re


class CheckError(Exception):
    pass


# LIBERTY

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}            # pin -> input, output, inout, internal
        self.functions = {}             # output pin -> Liberty expression
        self.state = None               # ff or latch: kind, the two state names and its attributes
        self.clock_gate = None          # clock_gating_integrated_cell value

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction in ("output", "inout")]

    def is_scan_flop(self):
        return self.state is not None and self.state["kind"] == "ff" and \
            "SI" in self.directions and "SE" in self.directions


def kit_liberty_files(platform, corner="SS", flavours=("RVT", "LVT", "SLVT")):
    files = []
    for flavour in flavours:
        for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
            pattern = f"{platform}/lib/NLDM/asap7sc7p5t_{group}_{flavour}_{corner}_nldm_2[12]*.lib*"
            found = sorted(glob.glob(pattern))
            if not found:
                raise CheckError(f"no Liberty file matches {pattern}")
            files.append(found[0])
    return files


_group = re.compile(r'^\s*(cell|pin|bus|ff|latch|statetable|pg_pin|\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
_attribute = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


def read_liberty(paths, cells=None):
    """Reads pins, directions, functions and state groups of every cell in the files."""
    cells = {} if cells is None else cells
    for path in paths:
        if not os.path.exists(path):
            raise CheckError(f"missing Liberty file {path}")
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            stack = []
            cell = None
            for line in file:
                if "{" not in line and "}" not in line and ":" not in line:
                    continue
                match = _group.match(line)
                if match:
                    kind, name = match.group(1), match.group(2).strip()
                    stack.append((kind, name))
                    if kind == "cell":
                        cell = Cell(name)
                        cells[name] = cell
                    elif kind in ("ff", "latch") and cell is not None and len(stack) == 3:
                        states = [part.strip() for part in name.split(",")]
                        cell.state = {"kind": kind, "state": states[0], "inverse": states[1]}
                elif stack and cell is not None:
                    match = _attribute.match(line)
                    if match:
                        key, value = match.group(1), match.group(2).strip()
                        kind, name = stack[-1]
                        if kind in ("pin", "bus") and len(stack) == 3:
                            if key == "direction":
                                cell.directions[name] = value
                            elif key in ("function", "state_function"):
                                cell.functions[name] = value
                        elif kind in ("ff", "latch") and len(stack) == 3:
                            cell.state[key] = value
                        elif kind == "cell" and key == "clock_gating_integrated_cell":
                            cell.clock_gate = value
                for _ in range(line.count("{") - (1 if _group.match(line) else 0)):
                    stack.append(("", ""))
                for _ in range(line.count("}")):
                    if stack and stack.pop()[0] == "cell":
                        cell = None
    return cells


# Liberty expressions: ! and ' negate, * & and a space are AND, + | are OR, ^ is XOR.
_expression_token = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])")


def _expression_tokens(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = _expression_token.match(text, position)
        if not match:
            raise CheckError(f"cannot read the Liberty expression '{text}'")
        tokens.append(match.group(1))
        position = match.end()
    return tokens


def parse_expression(text):
    """Returns a tree: ('var', name), ('const', 0|1), ('not', a), ('and'|'or'|'xor', a, b)."""
    tokens = _expression_tokens(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = disjunction()
            if take() != ")":
                raise CheckError(f"unbalanced Liberty expression '{text}'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise CheckError(f"unexpected '{token}' in Liberty expression '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        node = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = ("xor", node, conjunction())
        return node

    def disjunction():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = disjunction()
    if position != len(tokens):
        raise CheckError(f"trailing text in Liberty expression '{text}'")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def variables(tree, found=None):
    found = set() if found is None else found
    if tree[0] == "var":
        found.add(tree[1])
    elif tree[0] != "const":
        for child in tree[1:]:
            variables(child, found)
    return found


def to_verilog(tree, rename=lambda name: name):
    kind = tree[0]
    if kind == "var":
        return rename(tree[1])
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"~{to_verilog(tree[1], rename)}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({to_verilog(tree[1], rename)} {operator} {to_verilog(tree[2], rename)})"


# VERILOG

_verilog_token = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{},;:.=#])",
    re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}            # port -> input, output, inout
        self.ranges = {}                # net or port -> (msb, lsb) or None
        self.instances = []             # (master, name, [(pin, [bit, ...])])
        self.assigns = []               # ([lhs bit, ...], [rhs bit, ...])

    def bits(self, name):
        span = self.ranges.get(name)
        if span is None:
            return [name]
        msb, lsb = span
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def _constant_bits(text):
    match = re.match(r"(\d*)'[sS]?([bBhHdDoO])(.+)", text)
    if not match:
        return ["const0" if int(text) == 0 else "const1"] if text.isdigit() and int(text) < 2 else None
    width = int(match.group(1)) if match.group(1) else 32
    base, digits = match.group(2).lower(), match.group(3).replace("_", "").lower()
    if base == "b":
        bits = list(digits)
    elif base == "h":
        bits = []
        for digit in digits:
            bits.extend(list("xxxx" if digit in "xz?" else format(int(digit, 16), "04b")))
    elif base == "o":
        bits = []
        for digit in digits:
            bits.extend(list(format(int(digit, 8), "03b")))
    else:
        bits = list(format(int(digits), "b"))
    bits = (["0"] * width + bits)[-width:]
    return [{"0": "const0", "1": "const1"}.get(bit) for bit in bits]


def read_verilog(paths, modules=None):
    modules = {} if modules is None else modules
    for path in paths:
        if not os.path.exists(path):
            raise CheckError(f"missing netlist {path}")
        with open(path) as file:
            text = file.read()
        tokens = [token for token in _verilog_token.findall(text) if token]
        _parse_modules(tokens, path, modules)
    return modules


def _name(token):
    return token[1:] if token.startswith("\\") else token


def _parse_modules(tokens, path, modules):
    position = 0
    count = len(tokens)

    def expect(value):
        nonlocal position
        if tokens[position] != value:
            raise CheckError(f"{path}: expected '{value}' but read '{tokens[position]}'")
        position += 1

    def expression(module):
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            bits = []
            while True:
                bits.extend(expression(module))
                if tokens[position] == ",":
                    position += 1
                    continue
                expect("}")
                return bits
        if token[0].isdigit() or token[0] == "'":
            position += 1
            bits = _constant_bits(token)
            if bits is None:
                raise CheckError(f"{path}: cannot read the constant {token}")
            return bits
        name = _name(token)
        position += 1
        if position < count and tokens[position] == "[":
            position += 1
            msb = int(tokens[position])
            position += 1
            if tokens[position] == ":":
                lsb = int(tokens[position + 1])
                position += 2
                expect("]")
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            expect("]")
            return [f"{name}[{msb}]"]
        return module.bits(name)

    while position < count:
        if tokens[position] != "module":
            raise CheckError(f"{path}: expected a module, read '{tokens[position]}'")
        position += 1
        module = Module(_name(tokens[position]))
        position += 1
        if tokens[position] == "(":
            position += 1
            while tokens[position] != ")":
                if tokens[position] != ",":
                    if tokens[position] in ("input", "output", "inout"):
                        raise CheckError(f"{path}: ANSI port lists are not read")
                    module.port_order.append(_name(tokens[position]))
                position += 1
            position += 1
        expect(";")

        while tokens[position] != "endmodule":
            keyword = tokens[position]
            if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                position += 1
                span = None
                if tokens[position] == "[":
                    span = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        name = _name(tokens[position])
                        if keyword in ("input", "output", "inout"):
                            module.directions[name] = keyword
                        if span is not None or name not in module.ranges:
                            module.ranges[name] = span
                    position += 1
                position += 1
            elif keyword == "assign":
                position += 1
                left = expression(module)
                expect("=")
                right = expression(module)
                expect(";")
                if len(left) != len(right):
                    raise CheckError(f"{path}: assignment of {len(right)} bits to {len(left)}")
                module.assigns.append((left, right))
            else:
                master = _name(keyword)
                position += 1
                if tokens[position] == "#":
                    raise CheckError(f"{path}: parameter override on {master} is not read")
                name = _name(tokens[position])
                position += 1
                expect("(")
                pins = []
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    if tokens[position] != ".":
                        raise CheckError(f"{path}: positional connection on {name}")
                    pin = _name(tokens[position + 1])
                    position += 2
                    expect("(")
                    bits = [] if tokens[position] == ")" else expression(module)
                    expect(")")
                    pins.append((pin, bits))
                position += 1
                expect(";")
                module.instances.append((master, name, pins))
        position += 1
        if module.name in modules:
            raise CheckError(f"{path}: module {module.name} is defined twice")
        modules[module.name] = module
    return modules


# FLAT DESIGN

class Flat:
    """The netlist below one top module with every net bit resolved to one representative."""

    CONST0 = 0
    CONST1 = 1

    def __init__(self, modules, top, cells, separator="/"):
        if top not in modules:
            raise CheckError(f"no module {top} in the netlists")
        self.cells = cells
        self.separator = separator
        self.parent = [0, 1]
        self.names = ["const0", "const1"]
        self.ids = {}
        self.instances = []             # (path, master, {pin: [net, ...]})
        self.top = modules[top]
        self.port_bits = {}             # top port bit -> net
        self._flatten(modules, self.top, "", {}, [top])
        for port in self.top.port_order:
            for bit in self.top.bits(port):
                self.port_bits[bit] = self._net("", bit)
        self._index()

    def _net(self, prefix, name):
        if name == "const0":
            return self.CONST0
        if name == "const1":
            return self.CONST1
        if name is None:
            return None
        full = prefix + name
        net = self.ids.get(full)
        if net is None:
            net = len(self.parent)
            self.parent.append(net)
            self.names.append(full)
            self.ids[full] = net
        return net

    def find(self, net):
        parent = self.parent
        root = net
        while parent[root] != root:
            root = parent[root]
        while parent[net] != root:
            parent[net], net = root, parent[net]
        return root

    def _union(self, first, second):
        if first is None or second is None:
            return
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        if first in (self.CONST0, self.CONST1) and second in (self.CONST0, self.CONST1):
            raise CheckError("a net joins both constants")
        # The constant, or the shorter name, which is the higher level's, stays the representative.
        if second in (self.CONST0, self.CONST1) or \
                (first not in (self.CONST0, self.CONST1) and len(self.names[second]) < len(self.names[first])):
            first, second = second, first
        self.parent[second] = first

    def _flatten(self, modules, module, prefix, bindings, path):
        for bit, net in bindings.items():
            self._union(self._net(prefix, bit), net)
        for left, right in module.assigns:
            for target, source in zip(left, right):
                self._union(self._net(prefix, target), self._net(prefix, source))
        for master, name, pins in module.instances:
            if master in modules:
                child = modules[master]
                if master in path:
                    raise CheckError(f"module {master} instantiates itself")
                child_bindings = {}
                for pin, bits in pins:
                    formal = child.bits(pin)
                    if pin not in child.directions:
                        raise CheckError(f"{prefix}{name}: {master} has no port {pin}")
                    if bits and len(bits) != len(formal):
                        raise CheckError(f"{prefix}{name}.{pin}: {len(bits)} bits for a port of {len(formal)}")
                    for formal_bit, bit in zip(formal, bits):
                        child_bindings[formal_bit] = self._net(prefix, bit)
                self._flatten(modules, child, prefix + name + self.separator, child_bindings, path + [master])
            else:
                connections = {pin: [self._net(prefix, bit) for bit in bits] for pin, bits in pins}
                self.instances.append((prefix + name, master, connections))

    def _index(self):
        self.drivers = {}               # net -> (instance index, pin) or ("port", bit)
        self.loads = {}                 # net -> [(instance index, pin)]
        for bit, net in self.port_bits.items():
            direction = self.top.directions[re.sub(r"\[\d+\]$", "", bit)]
            root = self.find(net)
            if direction == "input":
                self.drivers[root] = ("port", bit)
            else:
                self.loads.setdefault(root, []).append(("port", bit))
        for index, (path, master, connections) in enumerate(self.instances):
            cell = self.cells.get(master)
            if cell is None and not connections:
                continue
            if cell is None:
                raise CheckError(f"{path}: no Liberty cell or netlist module {master}")
            for pin, nets in connections.items():
                direction = cell.directions.get(pin)
                if direction is None:
                    raise CheckError(f"{path}: {master} has no pin {pin}")
                for net in nets:
                    if net is None:
                        continue
                    root = self.find(net)
                    if direction in ("output", "inout"):
                        if root in (self.CONST0, self.CONST1):
                            raise CheckError(f"{path}/{pin} drives a constant")
                        if root in self.drivers:
                            raise CheckError(f"net {self.names[root]} has two drivers")
                        self.drivers[root] = (index, pin)
                    else:
                        self.loads.setdefault(root, []).append((index, pin))

    def net_of(self, index, pin):
        nets = self.instances[index][2].get(pin)
        if not nets or nets[0] is None:
            return None
        return self.find(nets[0])

    def name(self, net):
        return self.names[self.find(net)]


# COUNTING

def instance_counts(modules, top):
    """Leaf masters below top, each counted once for every instance of the module that holds it."""
    counts = {}
    memo = {}

    def visit(name, stack):
        if name in memo:
            return memo[name]
        if name in stack:
            raise CheckError(f"module {name} instantiates itself")
        found = {}
        for master, _name, _pins in modules[name].instances:
            if master in modules:
                for leaf, number in visit(master, stack + [name]).items():
                    found[leaf] = found.get(leaf, 0) + number
            else:
                found[master] = found.get(master, 0) + 1
        memo[name] = found
        return found

    if top not in modules:
        raise CheckError(f"no module {top} in the netlists")
    counts.update(visit(top, []))
    return counts
