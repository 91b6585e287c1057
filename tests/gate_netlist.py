# ----------------------------------------------------------------------------
# gate_netlist.py : read and edit a flat gate-level netlist
# ----------------------------------------------------------------------------
import re
import sys

INSTANCE = re.compile(r"^ *([A-Za-z]\w*) +(\\\S+ |\w+) *\((.*?)\);", re.M | re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign"}
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")


def fail(message):
    sys.exit("%s: %s" % (sys.argv[0], message))


def plain(name):
    return name.strip().lstrip("\\")


def emit(name):
    return name + " " if name.startswith("\\") else name


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}
        self.spans = {}


class Netlist:
    def __init__(self, path):
        try:
            with open(path) as source:
                self.text = source.read()
        except OSError as error:
            fail("cannot read %s (%s)" % (path, error.strerror))
        self.edits = []
        self.added_wires = []
        self.added_cells = []
        self.instances = []
        self.driver = {}

        # Cells and their connections
        for match in INSTANCE.finditer(self.text):
            cell = match.group(1)
            if cell in KEYWORDS:
                continue
            instance = Instance(cell, plain(match.group(2)))
            for pin in PIN.finditer(match.group(3)):
                net = pin.group(2).strip()
                instance.pins[pin.group(1)] = net
                instance.spans[pin.group(1)] = (match.start(3) + pin.start(2), match.start(3) + pin.end(2))
                if pin.group(1) in OUTPUT_PINS and net and not net.startswith("{"):
                    self.driver[net] = (instance, pin.group(1))
            self.instances.append(instance)
        if not self.instances:
            fail("no cells found in %s" % path)

        # An assign drives its left side like a buffer
        for match in ASSIGN.finditer(self.text):
            alias = Instance("assign", "assign " + match.group(1).strip())
            alias.pins = {"A": match.group(2).strip(), "Y": match.group(1).strip()}
            self.driver[alias.pins["Y"]] = (alias, "Y")

    def bus_width(self, port):
        match = re.search(r"^\s*(?:input|output)\s+\[(\d+):(\d+)\]\s+%s\s*;" % re.escape(port), self.text, re.M)
        if not match:
            fail("no bus port %s in the netlist" % port)
        return abs(int(match.group(1)) - int(match.group(2))) + 1

    def scan_flops(self):
        return [instance for instance in self.instances if SCAN_FLOP.match(instance.cell)]

    def find(self, prefix):
        found = [instance for instance in self.instances if instance.name.startswith(prefix)]
        if not found:
            fail("no cell named %s*" % prefix)
        return found

    def connect(self, instance, pin, net):
        if pin not in instance.spans:
            fail("%s has no pin %s" % (instance.name, pin))
        start, end = instance.spans[pin]
        self.edits.append((start, end, emit(net)))

    def add_wire(self, net):
        self.added_wires.append("  wire %s;\n" % emit(net))

    def add_cell(self, cell, name, pins):
        connections = ",\n    ".join(".%s(%s)" % (pin, emit(net)) for pin, net in pins.items())
        if not re.fullmatch(r"[A-Za-z_]\w*", name):
            name = "\\" + name
        self.added_cells.append(" %s %s (%s);\n" % (cell, emit(name), connections))

    # Edits apply from the end so that earlier offsets stay valid. New wires
    # go after the port list, ahead of every use.
    def write(self, path):
        text = self.text
        cells_at = text.rindex("endmodule")
        text = text[:cells_at] + "".join(self.added_cells) + text[cells_at:]
        for start, end, replacement in sorted(self.edits, reverse=True):
            text = text[:start] + replacement + text[end:]
        if self.added_wires:
            header_end = text.index(");", text.index("module ")) + 2
            text = text[:header_end] + "\n" + "".join(self.added_wires) + text[header_end:]
        with open(path, "w") as target:
            target.write(text)
