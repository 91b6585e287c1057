# ----------------------------------------------------------------------------
# eco_patch.py : functional patch from a resynthesized netlist
# ----------------------------------------------------------------------------
#
# The layout's netlist and the netlist of the changed RTL are simulated with
# the same random words on every register output, input port and macro
# output. Registers are matched by name without the synthesis suffix. A
# register, macro pin or output port whose next value differs is a changed
# sink. Each changed sink gets the smallest of three repairs, all built from
# nets that the layout already has: a net of the same function, one gate on
# the old function and an existing net, or a copy of the new netlist's cone
# down to nets that the layout has. Logic left without loads is removed.
# The random words only propose a reuse. Each reused net, and each one-gate
# repair, is proved equal to the new function by the SMT solver over the
# two cones down to the shared registers, ports and macro outputs, and a
# reuse that is not proved is not taken. The result is a Tcl script on the
# open database, which sign-off's equivalence checks again as a whole.

import argparse
import fnmatch
import gzip
import os
import random
import re
import subprocess
import sys
import tempfile

WIDTH = 4096
BUFFER_PREFIXES = ("BUFx", "HB1xp67", "HB2xp67", "HB3xp67", "HB4xp67")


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


def read_locations(path):
    """Cell origins of the layout's DEF, by instance name."""
    locations = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    locations[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    if not locations:
        fail(f"{path} places no component")
    return locations


def register_key(name):
    return name.split("$_")[0]


class Model:
    """A netlist with its cells' functions, simulated on shared random words."""

    def __init__(self, netlist, cells, words, held):
        self.netlist = netlist
        self.cells = cells
        self.words = words
        self.held = held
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
            self.words[key] = random_word()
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
        pending = {}
        ready = []
        for name, (cell, pins) in self.netlist.instances.items():
            library = self.cells.get(cell)
            if library is None or library["sequential"]:
                continue
            outputs = [(pin, function) for pin, (direction, function) in library["pins"].items()
                       if direction == "output" and function is not None and pin in pins]
            if not outputs:
                continue
            functions[name] = [(pin, Expression(function)) for pin, function in outputs]
            inputs = set()
            for _, expression in functions[name]:
                inputs |= expression.inputs()
            pending[name] = inputs
        # Topological order over combinational cells
        combinational = set(functions)
        depends = {}
        users = {}
        for name in functions:
            _, pins = self.netlist.instances[name]
            count = 0
            for pin in pending[name]:
                net = pins.get(pin)
                if net is None:
                    fail(f"input {pin} of {name} is not connected")
                driver = self.drivers.get(net)
                if driver and driver[0] in combinational:
                    users.setdefault(driver[0], []).append(name)
                    count += 1
            depends[name] = count
            if count == 0:
                ready.append(name)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users.get(name, []):
                depends[user] -= 1
                if depends[user] == 0:
                    ready.append(user)
        if len(order) != len(combinational):
            fail(f"{len(combinational) - len(order)} combinational cells lie on loops")
        for name in order:
            _, pins = self.netlist.instances[name]
            for pin, expression in functions[name]:
                values = {input_pin: self.value(pins[input_pin]) for input_pin in expression.inputs()}
                self.signature[pins[pin]] = expression.evaluate(values, MASK)
        self.functions = functions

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


MASK = (1 << WIDTH) - 1


def random_word():
    """Words in four densities, so that wide decodes are reached."""
    word = 0
    quarter = WIDTH // 4
    for part, density in enumerate((0.5, 0.125, 0.875, 0.03)):
        bits = 0
        for bit in range(quarter):
            if GENERATOR.random() < density:
                bits |= 1 << bit
        word |= bits << (part * quarter)
    return word


GENERATOR = random.Random(1)


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

TWO_INPUT = {"&": "AND2x2_ASAP7_75t_R", "|": "OR2x2_ASAP7_75t_R", "^": "XOR2xp5_ASAP7_75t_R"}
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


class Patch:
    def __init__(self, old, new, tag, prover, locations):
        self.old = old
        self.new = new
        self.tag = tag
        self.prover = prover
        self.locations = locations
        self.anchor = None
        self.beside = {}
        self.changing = set()
        self.by_signature = {}
        self.created = {}
        self.checked = {}
        for net, signature in old.signature.items():
            if net in old.netlist.ports and old.netlist.ports[net] == "output":
                continue
            if self.usable(net):
                self.by_signature.setdefault(signature, []).append(net)
        for net in list(old.drivers) + [port for port, kind in old.netlist.ports.items() if kind == "input"]:
            if net not in old.signature and self.usable(net):
                self.by_signature.setdefault(old.value(net), []).append(net)
        self.cells = []
        self.rewires = []
        self.count = 0

    def usable(self, net):
        """Nets of the clock tree, scan and ties stay out of the patch."""
        if net.startswith("clknet") or net in self.old.held:
            return False
        driver = self.old.drivers.get(net)
        if driver:
            cell = self.old.netlist.instances[driver[0]][0]
            if cell.startswith(("ICG", "TIE")):
                return False
        return True

    def new_net(self):
        self.count += 1
        return f"{self.tag}_net{self.count}"

    def add_cell(self, cell, pins):
        name = f"{self.tag}_cell{len(self.cells)}"
        self.cells.append((name, cell, pins))
        return name

    def proved_equal(self, new_net, old_net, inverted):
        """An old net of the layout equals the new net's function, or its
        inverse, under every input."""
        key = (new_net, old_net, inverted)
        if key not in self.checked:
            new_term = self.prover.new_term(new_net)
            old_term = self.prover.old_term(old_net)
            if inverted:
                old_term = f"(not {old_term})"
            self.checked[key] = self.prover.equal(new_term, old_term)
        return self.checked[key]

    def nearest_first(self, nets):
        """Copies of one function (a buffered reset, say), the one driven
        nearest to the sink first, so that the patch adds no long wire."""
        def distance(net):
            driver = self.old.drivers.get(net)
            place = self.locations.get(driver[0]) if driver else None
            if place is None or self.anchor is None:
                return float("inf")
            return abs(place[0] - self.anchor[0]) + abs(place[1] - self.anchor[1])
        return sorted(nets, key=distance)

    def protect(self, instance, pin):
        """Nets between a sink and its insertion point change function with
        the patch, so none of them may be reused."""
        net = self.old.netlist.instances[instance][1][pin]
        _, _, source = self.insertion(instance, pin)
        while net != source:
            self.changing.add(net)
            driver = self.old.drivers[net]
            net = self.old.netlist.instances[driver[0]][1]["A"]

    def candidates(self, signature):
        return self.nearest_first([net for net in self.by_signature.get(signature, [])
                                   if net not in self.changing])

    def find(self, signature, new_net):
        """A net of this function, proved, or proved with an inverter. Nets
        that the patch made carry their function by construction."""
        if signature in self.created:
            return self.created[signature], 0
        for net in self.candidates(signature):
            if self.proved_equal(new_net, net, False):
                return net, 0
        inverse = ~signature & MASK
        if inverse in self.created:
            return ("invert", self.created[inverse], signature), 1
        for net in self.candidates(inverse):
            if self.proved_equal(new_net, net, True):
                return ("invert", net, signature), 1
        return None, None

    def realize(self, found):
        if isinstance(found, tuple):
            net = self.new_net()
            self.add_cell("INVx1_ASAP7_75t_R", {"A": found[1], "Y": net})
            self.created[found[2]] = net
            return net
        return found

    def cone_cost(self, net, seen):
        """Cells that a copy of the new cone needs, and the plan to build it."""
        signature = self.new.value(net)
        found, cost = self.find(signature, net)
        if found is not None:
            return cost
        if net in seen:
            return seen[net]
        driver = self.new.drivers.get(net)
        if driver is None or driver[0] not in self.new.functions:
            seen[net] = 10 ** 6
            return seen[net]
        name, _ = driver
        _, pins = self.new.netlist.instances[name]
        total = 1
        for pin in sorted({pin for _, expression in self.new.functions[name] for pin in expression.inputs()}):
            total += self.cone_cost(pins[pin], seen)
        seen[net] = total
        return total

    def copy_cone(self, net):
        signature = self.new.value(net)
        found, _ = self.find(signature, net)
        if found is not None:
            return self.realize(found)
        name, output = self.new.drivers[net]
        cell, pins = self.new.netlist.instances[name]
        connections = {}
        for pin in sorted({pin for _, expression in self.new.functions[name] for pin in expression.inputs()}):
            connections[pin] = self.copy_cone(pins[pin])
        made = self.new_net()
        connections[output] = made
        self.add_cell(cell, connections)
        self.created[signature] = made
        return made

    def one_gate(self, old_net, target, new_net, attempts=20):
        """new = old op s for an existing net s, or its inverse, proved."""
        old_signature = self.old.value(old_net)
        for operator in ("&", "|", "^"):
            for signature, nets in self.by_signature.items():
                for inverted in (False, True):
                    other = ~signature & MASK if inverted else signature
                    if operator == "&":
                        result = old_signature & other
                    elif operator == "|":
                        result = old_signature | other
                    else:
                        result = old_signature ^ other
                    if result != target:
                        continue
                    for net in self.candidates(signature):
                        attempts -= 1
                        if attempts < 0:
                            return None
                        term = self.prover.old_term(net)
                        term = f"(not {term})" if inverted else term
                        composed = f"({SMT_OPERATOR[operator]} {self.prover.old_term(old_net)} {term})"
                        if self.prover.equal(self.prover.new_term(new_net), composed):
                            return operator, net, inverted
        return None

    def repair(self, key, target_signature, new_net, sink_instance, sink_pin):
        """Drives the sink with the new function; returns a description."""
        if sink_instance in self.old.netlist.instances:
            instance, pin, source = self.insertion(sink_instance, sink_pin)
            self.anchor = self.locations.get(sink_instance)
        else:
            instance, pin, source = sink_instance, sink_pin, None
            self.anchor = self.locations.get(self.beside.get(sink_instance))
        found, cost = self.find(target_signature, new_net)
        options = []
        if found is not None:
            options.append((cost, "net", found))
        gate = self.one_gate(source, target_signature, new_net) if source else None
        if gate:
            options.append((1 + int(gate[2]), "gate", gate))
        cone = self.cone_cost(new_net, {}) if new_net else 10 ** 6
        options.append((cone, "cone", None))
        cost, kind, detail = min(options, key=lambda option: option[0])
        if cost >= 10 ** 6:
            fail(f"no patch found for {key}")
        if kind == "net":
            net = self.realize(detail)
        elif kind == "gate":
            operator, other, inverted = detail
            if inverted:
                other = self.realize(("invert", other, ~self.old.value(other) & MASK))
            net = self.new_net()
            self.add_cell(TWO_INPUT[operator], {"A": source, "B": other, "Y": net})
        else:
            net = self.copy_cone(new_net)
        self.rewires.append((instance, pin, net))
        return f"{key}: {kind}, {cost} cells, at {instance}/{pin}"

    def add_register(self, name, new_name, sibling, chain_next):
        """A new scan register beside a sibling on the same clock net, stitched
        into the chain after it."""
        cell, pins = self.old.netlist.instances[sibling]
        self.beside[name] = sibling
        output = self.new_net()
        next_instance, next_pin = chain_next
        chain_net = self.old.netlist.instances[next_instance][1][next_pin]
        self.cells.append((name, cell, {"CLK": pins["CLK"], "SE": pins["SE"], "SI": chain_net, "QN": output}))
        self.rewires.append((next_instance, next_pin, output))
        value = self.new.words[f"register:{register_key(new_name)}"]
        self.created[~value & MASK] = output
        return output

    def insertion(self, instance, pin):
        """Walks back over buffers that drive the sink alone, which keep their hold delay."""
        net = self.old.netlist.instances[instance][1][pin]
        while True:
            driver = self.old.drivers.get(net)
            if not driver:
                return instance, pin, net
            cell, pins = self.old.netlist.instances[driver[0]]
            if not cell.startswith(BUFFER_PREFIXES) or len(self.old.loads.get(net, [])) != 1:
                return instance, pin, net
            instance, pin, net = driver[0], "A", pins["A"]


def trace_chains(old, scan_in, chains):
    """Scan flops of each chain in order, from its scan input port through the
    buffers and inverters on the way."""
    result = []
    for chain in range(chains):
        flops = []
        net = f"{scan_in}[{chain}]"
        while True:
            nets = [net]
            found = None
            while nets and not found:
                following = []
                for current in nets:
                    for instance, pin in old.loads.get(current, []):
                        cell, pins = old.netlist.instances[instance]
                        if pin == "SI" and cell.startswith("SDF"):
                            found = instance
                        elif cell.startswith(("BUF", "INV", "HB")) and pin == "A":
                            following.append(pins["Y"])
                nets = following
            if not found:
                break
            flops.append(found)
            net = old.netlist.instances[found][1]["QN"]
        result.append(flops)
    return result


def sibling_of(old, new, name):
    """The layout register on the new register's clock net whose name is
    closest to it, by common prefix."""
    clock = new.netlist.instances[name][1]["CLK"]
    candidates = []
    for key, other in new.registers.items():
        if new.netlist.instances[other][1].get("CLK") == clock and key in old.registers:
            common = 0
            for left, right in zip(key, register_key(name)):
                if left != right:
                    break
                common += 1
            candidates.append((-common, key))
    if not candidates:
        fail(f"new register {name} shares its clock with no register of the layout")
    return old.registers[min(candidates)[1]]


def dead_cells(old, rewires, new_cells):
    """Old combinational cells whose outputs lose every load after the patch."""
    loads = {net: list(entries) for net, entries in old.loads.items()}
    for instance, pin, _ in rewires:
        if instance not in old.netlist.instances:
            continue
        net = old.netlist.instances[instance][1][pin]
        loads[net] = [entry for entry in loads[net] if entry != (instance, pin)]
    for _, _, pins in new_cells:
        for net in pins.values():
            loads.setdefault(net, []).append(("new", ""))
    for _, _, net in rewires:
        loads.setdefault(net, []).append(("new", ""))
    dead = []
    changed = True
    removed = set()
    while changed:
        changed = False
        for name, (cell, pins) in old.netlist.instances.items():
            if name in removed or name not in old.functions:
                continue
            outputs = [net for pin, net in pins.items() if (name, pin) == old.drivers.get(net, (None, None))]
            if not outputs or any(loads.get(net) or net in old.netlist.ports for net in outputs):
                continue
            removed.add(name)
            dead.append(name)
            changed = True
            for pin, net in pins.items():
                if net not in outputs:
                    loads[net] = [entry for entry in loads.get(net, []) if entry[0] != name]
    return dead


def tcl_name(name):
    return "{" + name + "}"


def db_name(name):
    """A new instance's name as the database keeps names read from Verilog,
    with the brackets of generate scopes escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")


def write_tcl(path, patch, dead, old):
    with open(path, "w") as out:
        out.write("# Generated by flow/eco_patch.py: do not edit\n\n")
        out.write("set block [ord::get_db_block]\nset db [ord::get_db]\n\n")
        out.write("# New cells and nets\n")
        made = set()
        for name, cell, pins in patch.cells:
            out.write(f"set inst [odb::dbInst_create $block [$db findMaster {cell}] {tcl_name(db_name(name))}]\n")
            for pin, net in pins.items():
                if net.startswith(patch.tag) and net not in made:
                    out.write(f"odb::dbNet_create $block {tcl_name(net)}\n")
                    made.add(net)
                out.write(f"[$inst findITerm {pin}] connect [$block findNet {tcl_name(net)}]\n")
                out.write(f"lappend ::eco_touched_nets [$block findNet {tcl_name(net)}]\n")
            out.write(f"lappend ::eco_new_cells $inst\n")
        out.write("\n# Sinks moved to the new logic\n")
        for instance, pin, net in patch.rewires:
            if instance not in old.netlist.instances:
                instance = db_name(instance)
            out.write(f"set iterm [[$block findInst {tcl_name(instance)}] findITerm {pin}]\n")
            out.write("if {[$iterm getNet] ne \"NULL\"} { lappend ::eco_touched_nets [$iterm getNet] }\n")
            out.write("$iterm disconnect\n")
            out.write(f"$iterm connect [$block findNet {tcl_name(net)}]\n")
            out.write(f"lappend ::eco_touched_nets [$block findNet {tcl_name(net)}]\n")
        out.write("\n# Logic left without loads\n")
        for name in dead:
            out.write(f"set inst [$block findInst {tcl_name(name)}]\n")
            out.write("foreach iterm [$inst getITerms] {\n")
            out.write("  set net [$iterm getNet]\n")
            out.write("  if {$net ne \"NULL\" && ![$net isSpecial]} { lappend ::eco_dead_nets $net }\n")
            out.write("}\n")
            out.write("odb::dbInst_destroy $inst\n")


def write_chains(source, target, lengths):
    """The chain report of the layout with the new lengths."""
    with open(source) as handle:
        lines = handle.read().splitlines()
    out_lines = [lines[0]]
    for line in lines[1:]:
        fields = line.split()
        if not fields:
            continue
        chain = int(fields[0])
        if chain >= len(lengths):
            fail(f"chain report names chain {chain}, the layout has {len(lengths)}")
        out_lines.append(f"{chain:<6d} {lengths[chain]:7d} {int(fields[2]):8d}  {' '.join(fields[3:])}")
    with open(target, "w") as out:
        out.write("\n".join(out_lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="netlist of the routed layout")
    parser.add_argument("--layout-def", required=True, help="DEF of the routed layout")
    parser.add_argument("--changed", required=True, help="netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=VALUE held in functional mode")
    parser.add_argument("--ignore", nargs="*", default=[], help="output ports that scan rewires")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--chain-report", required=True, help="chain report of the layout")
    parser.add_argument("--chain-report-out", required=True)
    parser.add_argument("--solver", default="z3")
    parser.add_argument("--solver-limit-s", type=int, default=120)
    parser.add_argument("--tag", default="eco")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    held = {item.split("=")[0]: int(item.split("=")[1]) for item in arguments.hold}
    words = {}
    old = Model(Netlist(arguments.layout), cells, words, held)
    new = Model(Netlist(arguments.changed), cells, words, held)

    old_sinks = old.sinks()
    new_sinks = new.sinks()
    added = sorted(key for key in new.registers if key not in old.registers)
    missing = sorted(set(new_sinks) - set(old_sinks) - {f"register:{key}" for key in added})
    extra = sorted(set(old_sinks) - set(new_sinks))
    if missing:
        fail(f"{len(missing)} sinks of the changed netlist are not in the layout, such as {missing[:3]}")
    if extra:
        fail(f"{len(extra)} sinks of the layout are not in the changed netlist, such as {extra[:3]}")
    ignored = [key for key in new_sinks
               if any(fnmatch.fnmatchcase(key, f"port:{pattern}") for pattern in arguments.ignore)]
    changed = sorted(key for key in new_sinks if key not in ignored and key in old_sinks
                     and new_sinks[key][0] != old_sinks[key][0])

    lines = [f"registers: layout {len(old.registers)}, changed netlist {len(new.registers)}",
             f"sinks compared: {len(new_sinks) - len(ignored)}, only in the layout: {len(extra)}, "
             f"ports left out: {len(ignored)}",
             f"changed sinks: {len(changed)}"]
    prover = Prover(old, new, arguments.solver, arguments.solver_limit_s)
    patch = Patch(old, new, arguments.tag, prover, read_locations(arguments.layout_def))

    for key in changed:
        _, old_instance, old_pin = old_sinks[key]
        if old_instance is not None:
            patch.protect(old_instance, old_pin)

    # New registers, each stitched after its sibling
    chains = trace_chains(old, arguments.scan_in, arguments.chains)
    position = {flop: (chain, index) for chain, flops in enumerate(chains) for index, flop in enumerate(flops)}
    lengths = [len(flops) for flops in chains]
    with open(arguments.chain_report) as handle:
        listed = [int(line.split()[1]) for line in handle.read().splitlines()[1:] if line.strip()]
    if listed != lengths:
        fail(f"chains traced in the layout hold {lengths}, the chain report lists {listed}")
    new_sinks_added = []
    for key in added:
        new_name = new.registers[key]
        sibling = sibling_of(old, new, new_name)
        if sibling not in position:
            fail(f"sibling {sibling} of new register {key} is in no chain")
        chain, index = position[sibling]
        if index + 1 >= len(chains[chain]):
            fail(f"sibling {sibling} of new register {key} ends chain {chain}")
        following = chains[chain][index + 1]
        name = new_name
        patch.add_register(name, new_name, sibling, (following, "SI"))
        chains[chain].insert(index + 1, name)
        position = {flop: (number, place) for number, flops in enumerate(chains)
                    for place, flop in enumerate(flops)}
        lengths[chain] += 1
        lines.append(f"register:{key}: new, beside {sibling} in chain {chain} before {following}")
        new_sinks_added.append((key, name, new_name))
    for key, name, new_name in new_sinks_added:
        signature = new.value(new.netlist.instances[new_name][1]["D"])
        lines.append(patch.repair(f"register:{key}", signature,
                                  new.netlist.instances[new_name][1]["D"], name, "D"))
    for key in changed:
        signature, new_instance, new_pin = new_sinks[key]
        _, old_instance, old_pin = old_sinks[key]
        if old_instance is None:
            fail(f"changed output port {key} has no sink instance in the layout")
        new_net = new.netlist.instances[new_instance][1][new_pin] if new_instance else new_pin
        lines.append(patch.repair(key, signature, new_net, old_instance, old_pin))
    dead = dead_cells(old, patch.rewires, patch.cells)
    lines.append(f"reuses proved: {prover.proved} of {prover.queries} queries")
    lines.append(f"cells added: {len(patch.cells)}")
    for name, cell, pins in patch.cells:
        lines.append(f"  added {name} {cell} " + " ".join(f"{pin}={net}" for pin, net in sorted(pins.items())))
    lines.append(f"cells removed: {len(dead)}")
    for name in dead:
        lines.append(f"  removed {name} {old.netlist.instances[name][0]}")
    write_tcl(arguments.tcl, patch, dead, old)
    write_chains(arguments.chain_report, arguments.chain_report_out, lengths)
    with open(arguments.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
