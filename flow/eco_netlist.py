# ----------------------------------------------------------------------------
# eco_netlist.py : netlist functions, random simulation and SMT proofs
# ----------------------------------------------------------------------------

import functools
import gzip
import os
import random
import re
import subprocess
import sys
import tempfile

WIDTH = 4096


def fail(message):
    print(f"ECO PATCH FAIL: {message}")
    sys.exit(1)

# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = list(re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text))
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(", body))
            pins = {}
            for pin in re.finditer(r"\n\s*(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                head = body[pin.end():pin.end() + 2000]
                direction = re.search(r"direction\s*:\s*(\w+)", head)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", head.split("timing")[0])
                if pin.group(1) not in pins:
                    pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                          function.group(1) if function else None)
            cells[match.group(1)] = {"sequential": sequential, "pins": pins}
    return cells


class Expression:
    """Liberty Boolean expression: ! and ' invert, ^ before * and &, then + and |."""

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[!'^*&+|()]", text)
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError(f"cannot read function '{text}'")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        node = self.parse_and()
        while self.peek() in ("+", "|"):
            self.take()
            node = ("|", node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_xor()
        while self.peek() in ("*", "&") or (self.peek() not in (None, ")", "+", "|", "^", "'")):
            if self.peek() in ("*", "&"):
                self.take()
            node = ("&", node, self.parse_xor())
        return node

    def parse_xor(self):
        node = self.parse_not()
        while self.peek() == "^":
            self.take()
            node = ("^", node, self.parse_not())
        return node

    def parse_not(self):
        if self.peek() == "!":
            self.take()
            return ("!", self.parse_not())
        node = self.parse_atom()
        while self.peek() == "'":
            self.take()
            node = ("!", node)
        return node

    def parse_atom(self):
        token = self.take()
        if token == "(":
            node = self.parse_or()
            if self.take() != ")":
                raise ValueError("unbalanced parentheses")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        return ("pin", token)

    def inputs(self, node=None):
        node = self.tree if node is None else node
        if node[0] == "pin":
            return {node[1]}
        if node[0] == "const":
            return set()
        return set().union(*(self.inputs(child) for child in node[1:]))

    def evaluate(self, values, mask, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "pin":
            return values[node[1]]
        if kind == "const":
            return mask if node[1] else 0
        if kind == "!":
            return ~self.evaluate(values, mask, node[1]) & mask
        left = self.evaluate(values, mask, node[1])
        right = self.evaluate(values, mask, node[2])
        if kind == "&":
            return left & right
        if kind == "|":
            return left | right
        return left ^ right


# A function is parsed once and shared by every cell of its master, since the
# logic patch builds its models again after every repair.
@functools.cache
def parse_function(text):
    return Expression(text)


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def split_top(text):
    """Comma-separated items of a connection list, outside braces."""
    items, depth, current = [], 0, ""
    for char in text:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            items.append(current)
            current = ""
        else:
            current += char
    if current.strip():
        items.append(current)
    return items


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        self.ports = {}
        self.instances = {}
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split()[0]
            if keyword in ("input", "output", "inout", "wire"):
                self.read_declaration(keyword, statement)
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                fail(f"cannot read statement '{statement[:80]}'")
            cell, name, connections = match.group(1), clean(match.group(2)), match.group(3)
            pins = {}
            for item in split_top(connections):
                pin_match = re.match(r"\s*\.(\w+)\s*\((.*)\)\s*$", item, re.S)
                if not pin_match:
                    fail(f"cannot read connection '{item.strip()[:60]}' of {name}")
                pin, net = pin_match.group(1), pin_match.group(2).strip()
                if not net:
                    continue
                if net.startswith("{"):
                    bits = [clean(bit) for bit in split_top(net.strip()[1:-1])]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                else:
                    pins[pin] = clean(net)
            self.instances[name] = (cell, pins)

    def read_declaration(self, keyword, statement):
        if keyword == "wire":
            return
        match = re.match(r"\w+\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        names = [clean(name) for name in match.group(4).split(",")]
        for name in names:
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name}[{bit}]"] = keyword
            else:
                self.ports[name] = keyword


def register_key(name):
    return name.split("$_")[0]


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

MASK = (1 << WIDTH) - 1
GENERATOR = random.Random(1)


def random_word():
    """Words in four densities (1/2, 1/8, 7/8 and 1/32), so that wide decodes
    are reached."""
    quarter = WIDTH // 4

    def bits():
        return GENERATOR.getrandbits(quarter)

    parts = (bits(), bits() & bits() & bits(), bits() | bits() | bits(),
             bits() & bits() & bits() & bits() & bits())
    return sum(part << (index * quarter) for index, part in enumerate(parts))


def random_word_bitwise():
    """Words in four densities (1/2, 1/8, 7/8 and 0.03), drawn bit by bit."""
    word = 0
    quarter = WIDTH // 4
    for part, density in enumerate((0.5, 0.125, 0.875, 0.03)):
        bits = 0
        for bit in range(quarter):
            if GENERATOR.random() < density:
                bits |= 1 << bit
        word |= bits << (part * quarter)
    return word


class Model:
    """A netlist with its cells' functions, simulated on shared random words."""

    def __init__(self, netlist, cells, words, held, draw=random_word):
        self.netlist = netlist
        self.cells = cells
        self.words = words
        self.held = held
        self.draw = draw
        self.drivers = {}
        self.loads = {}
        self.registers = {}
        self.signature = {}
        for name, (cell, pins) in netlist.instances.items():
            library = cells.get(cell)
            if library is None and not pins:
                continue
            if library is None:
                fail(f"cell {cell} of {name} is in no Liberty file")
            for pin, net in pins.items():
                direction = library["pins"].get(pin.split("[")[0], ("input", None))[0]
                if direction == "output":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            if library["sequential"] and "D" in pins and ("Q" in pins or "QN" in pins):
                self.registers[register_key(name)] = name
        self.simulate()

    def word(self, key):
        if key not in self.words:
            self.words[key] = self.draw()
        return self.words[key]

    def source(self, net):
        """Signature of a net that no combinational cell drives."""
        if net in self.netlist.ports:
            if net in self.held:
                return MASK if self.held[net] else 0
            return self.word(f"port:{net}")
        name, pin = self.drivers[net]
        cell, _ = self.netlist.instances[name]
        if self.cells[cell]["sequential"] and pin in ("Q", "QN"):
            value = self.word(f"register:{register_key(name)}")
            return value if pin == "Q" else ~value & MASK
        return self.word(f"output:{name}/{pin}")

    def simulate(self):
        functions = {}
        for name, (cell, pins) in self.netlist.instances.items():
            library = self.cells.get(cell)
            if library is None or library["sequential"]:
                continue
            outputs = [(pin, function) for pin, (direction, function) in library["pins"].items()
                       if direction == "output" and function is not None and pin in pins]
            if not outputs:
                continue
            functions[name] = [(pin, parse_function(function)) for pin, function in outputs]
        self.functions = functions
        order = self.order(functions)
        if len(order) != len(functions):
            fail(f"{len(functions) - len(order)} combinational cells lie on loops")
        for name in order:
            _, pins = self.netlist.instances[name]
            for pin, expression in functions[name]:
                # In pin order, since value() draws the words of unseen nets
                values = {input_pin: self.value(pins[input_pin]) for input_pin in sorted(expression.inputs())}
                self.signature[pins[pin]] = expression.evaluate(values, MASK)

    def order(self, names):
        """The given combinational cells in evaluation order, each after the
        ones among them that drive its inputs. Cells on a loop are left out."""
        members = set(names)
        waiting, users, ready = {}, {}, []
        for name in names:
            _, pins = self.netlist.instances[name]
            inputs = set()
            for _, expression in self.functions[name]:
                inputs |= expression.inputs()
            waiting[name] = 0
            for pin in inputs:
                net = pins.get(pin)
                if net is None:
                    fail(f"input {pin} of {name} is not connected")
                driver = self.drivers.get(net)
                if driver and driver[0] in members:
                    users.setdefault(driver[0], []).append(name)
                    waiting[name] += 1
            if waiting[name] == 0:
                ready.append(name)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users.get(name, []):
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        return order

    def value(self, net):
        if net not in self.signature:
            if net not in self.drivers and net not in self.netlist.ports:
                fail(f"net {net} has no driver")
            self.signature[net] = self.source(net)
        return self.signature[net]

    def sinks(self):
        """Next values of registers, macro inputs and output ports, by name."""
        result = {}
        for key, name in self.registers.items():
            _, pins = self.netlist.instances[name]
            result[f"register:{key}"] = (self.value(pins["D"]), name, "D")
        for name, (cell, pins) in self.netlist.instances.items():
            if cell not in self.cells or self.cells[cell]["sequential"] or name in self.functions:
                continue
            for pin, net in pins.items():
                direction = self.cells[cell]["pins"].get(pin.split("[")[0], ("input", None))[0]
                if direction == "input" and cell.startswith("fakeregfile"):
                    result[f"macro:{name}/{pin}"] = (self.value(net), name, pin)
        for port, direction in self.netlist.ports.items():
            if direction == "output" and port in self.drivers:
                result[f"port:{port}"] = (self.value(port), None, port)
        return result


# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------

SMT_OPERATOR = {"&": "and", "|": "or", "^": "xor"}


def smt_symbol(text):
    return "|" + text.replace("|", "_").replace("\\", "_") + "|"


class Formula:
    """A net's function as SMT definitions over the shared source names."""

    def __init__(self, model, prefix):
        self.model = model
        self.prefix = prefix
        self.defined = {}

    def source_term(self, net):
        model = self.model
        if net in model.netlist.ports:
            if net in model.held:
                return "true" if model.held[net] else "false"
            return smt_symbol(f"port:{net}")
        name, pin = model.drivers[net]
        cell, _ = model.netlist.instances[name]
        if model.cells[cell]["sequential"] and pin in ("Q", "QN"):
            symbol = smt_symbol(f"register:{register_key(name)}")
            return symbol if pin == "Q" else f"(not {symbol})"
        return smt_symbol(f"output:{name}/{pin}")

    def term(self, net, definitions, sources):
        """The net's term; its cone's definitions are appended in order."""
        if net in self.defined:
            return self.defined[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.defined:
                stack.pop()
                continue
            driver = self.model.drivers.get(current)
            if driver is None or driver[0] not in self.model.functions:
                if driver is None and current not in self.model.netlist.ports:
                    fail(f"net {current} has no driver")
                term = self.source_term(current)
                for symbol in re.findall(r"\|[^|]*\|", term):
                    sources.add(symbol)
                self.defined[current] = term
                stack.pop()
                continue
            name, output = driver
            _, pins = self.model.netlist.instances[name]
            expression = dict(self.model.functions[name])[output]
            waiting = [pins[pin] for pin in sorted(expression.inputs()) if pins[pin] not in self.defined]
            if waiting:
                stack.extend(waiting)
                continue
            symbol = smt_symbol(f"{self.prefix}:{current}")
            body = self.smt(expression, expression.tree, pins)
            definitions.append(f"(define-fun {symbol} () Bool {body})")
            self.defined[current] = symbol
            stack.pop()
        return self.defined[net]

    def smt(self, expression, node, pins):
        kind = node[0]
        if kind == "pin":
            return self.defined[pins[node[1]]]
        if kind == "const":
            return "true" if node[1] else "false"
        if kind == "!":
            return f"(not {self.smt(expression, node[1], pins)})"
        return (f"({SMT_OPERATOR[kind]} {self.smt(expression, node[1], pins)} "
                f"{self.smt(expression, node[2], pins)})")


class Prover:
    """Equality of two functions, decided by the SMT solver."""

    def __init__(self, old, new, solver, limit_s):
        self.old_formula = Formula(old, "old")
        self.new_formula = Formula(new, "new")
        self.solver = solver
        self.limit_s = limit_s
        self.definitions = []
        self.sources = set()
        self.queries = 0
        self.proved = 0

    def old_term(self, net):
        return self.old_formula.term(net, self.definitions, self.sources)

    def new_term(self, net):
        return self.new_formula.term(net, self.definitions, self.sources)

    def equal(self, left, right):
        """True when left and right are equal under every input; an undecided
        query counts as unequal."""
        self.queries += 1
        text = ["(set-logic QF_UF)"]
        text += [f"(declare-const {symbol} Bool)" for symbol in sorted(self.sources)]
        text += self.definitions
        text += [f"(assert (not (= {left} {right})))", "(check-sat)"]
        with tempfile.NamedTemporaryFile("w", suffix=".smt2", delete=False) as handle:
            handle.write("\n".join(text) + "\n")
            path = handle.name
        try:
            result = subprocess.run([self.solver, f"-T:{self.limit_s}", "-smt2", path],
                                    capture_output=True, text=True)
        finally:
            os.unlink(path)
        answer = result.stdout.strip().splitlines()[-1:] if result.stdout.strip() else []
        if answer == ["unsat"]:
            self.proved += 1
            return True
        if answer != ["sat"]:
            print(f"eco_patch: query {self.queries} undecided ({result.stdout.strip()[:60]}"
                  f"{result.stderr.strip()[:60]}), taken as unequal", file=sys.stderr)
        return False


# ----------------------------------------------------------------------------
# Options
# ----------------------------------------------------------------------------

def add_patch_options(parser):
    """Inputs and search limits that both layout patches take."""
    parser.add_argument("--layout", required=True, help="netlist of the routed layout")
    parser.add_argument("--layout-def", required=True, help="DEF of the routed layout")
    parser.add_argument("--changed", required=True, help="netlist of the changed synthesis")
    parser.add_argument("--spares", required=True, help="spare table of the layout")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=VALUE held in functional mode")
    parser.add_argument("--ignore", nargs="*", default=[], help="output ports that scan rewires")
    parser.add_argument("--reach", type=float, default=25.0, help="um that a new connection may span")
    parser.add_argument("--max-pins", type=int, default=16)
    parser.add_argument("--literals", type=int, default=3)
    parser.add_argument("--groups", type=int, default=150, help="literal groups combined for a sink")
    parser.add_argument("--carriers", type=int, default=4, help="nets tried for each function")
    parser.add_argument("--solver", default="z3")
    parser.add_argument("--solver-limit-s", type=int, default=120)
    parser.add_argument("--tag", default="eco")
