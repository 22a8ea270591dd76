# ============================================================================
# netlist.py : flat gate netlist reader for the checks
# ============================================================================

import glob
import os
import re
import sys

KIT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def fail(check, reason):
    print(f"FAIL  {check}: {reason}")
    sys.exit(1)


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.aliases = []


# Statements end at ';', and an escaped name ends at white space, so
# an instance such as "\a[0]$_DFF_P_ " never holds a ';' of its own.
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
DECLARATION = re.compile(r"^(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.+)$", re.S)


def read(path):
    if not os.path.isfile(path):
        raise FileNotFoundError(path)
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    module = None
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if statement.startswith("endmodule"):
            module = None
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
        if statement.startswith("module "):
            name = plain(statement.split()[1].split("(")[0])
            module = Module(name)
            modules[name] = module
            continue
        if module is None:
            raise ValueError(f"{path}: text outside a module: {statement[:60]}")
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "inout"):
            found = DECLARATION.match(statement)
            for port in found.group(5).split(","):
                width = None
                if found.group(2):
                    width = (int(found.group(3)), int(found.group(4)))
                module.ports[plain(port)] = (keyword, width)
            continue
        if keyword in ("wire", "supply0", "supply1", "tri"):
            continue
        if keyword == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            module.aliases.append((plain(left), plain(right)))
            continue
        found = INSTANCE.match(statement)
        if not found:
            raise ValueError(f"{path}: statement not read: {statement[:80]}")
        pins = {}
        for pin, net in CONNECTION.findall(found.group(3)):
            if net:
                pins[pin] = plain(net)
        module.instances[plain(found.group(2))] = (found.group(1), pins)
    return modules


def base_cell(master):
    return KIT_SUFFIX.sub("", master)


def vt_of(master):
    found = KIT_SUFFIX.search(master)
    return found.group(1) if found else None


def cell_pins(model_dir):
    """Pin directions of every kit cell, read from the kit's cell models."""
    pins = {}
    files = sorted(glob.glob(os.path.join(model_dir, "asap7sc7p5t_*.v")))
    if not files:
        raise FileNotFoundError(f"no cell models in {model_dir}")
    for path in files:
        with open(path) as stream:
            text = stream.read()
        for name, body in re.findall(r"^module\s+(\w+)\s*\(.*?\);(.*?)^endmodule", text, re.S | re.M):
            directions = {}
            for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for pin in names.split(","):
                    directions[pin.strip()] = direction
            pins[base_cell(name)] = directions
    return pins


class Nets:
    """Drivers and loads of each net of one module, with assigns joined.

    A macro (another module of the netlist, such as the tile at the top) is
    given as its Module, and its bus pins are taken bit by bit. Other cells
    without a model (the SRAMs) are left out and listed in skipped.
    """

    def __init__(self, module, pins, macros=None):
        self.module = module
        self.root = {}
        for left, right in module.aliases:
            self.join(left, right)
        self.drivers = {}
        self.loads = {}
        self.skipped = set()
        macros = macros or {}
        for name, (master, connections) in module.instances.items():
            if PHYSICAL_ONLY.match(master):
                continue
            if master in macros:
                bits = macro_bits(macros[master], connections)
            elif base_cell(master) in pins:
                directions = pins[base_cell(master)]
                bits = [(pin, net, directions.get(pin, "input")) for pin, net in connections.items()]
            else:
                self.skipped.add(master)
                continue
            for pin, net, direction in bits:
                net = self.find(net)
                if direction == "output":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def find(self, net):
        while net in self.root:
            net = self.root[net]
        return net

    def join(self, left, right):
        left = self.find(left)
        right = self.find(right)
        if left != right:
            self.root[left] = right


def bit_names(port, width):
    if width is None:
        return [port]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{port}[{i}]" for i in range(high, low + step, step)]


def macro_bits(macro, connections):
    """Pin, net and direction of each bit of a macro instance."""
    bits = []
    for pin, net in connections.items():
        kind, width = macro.ports[pin]
        direction = "output" if kind == "output" else "input"
        names = bit_names(pin, width)
        if net.startswith("{"):
            nets = [plain(part) for part in net.strip("{}").split(",")]
        elif len(names) > 1 and "[" not in net:
            nets = bit_names(net, width)
        else:
            nets = [net]
        if len(nets) != len(names):
            raise ValueError(f"{pin}: {len(nets)} nets for {len(names)} bits")
        bits.extend(zip(names, nets, [direction] * len(names)))
    return bits
