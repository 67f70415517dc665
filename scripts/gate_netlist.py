"""Reader of a flat gate-level Verilog netlist as the router writes it."""

import re
from collections import defaultdict

NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
DECLARATION = re.compile(r"^(input|output|wire)\s+(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.*)$", re.S)
INSTANCE = re.compile(r"^(%s)\s+(%s)\s*\((.*)\)$" % (NAME, NAME), re.S)
ASSIGN = re.compile(r"^assign\s+(.+?)\s*=\s*(.+)$", re.S)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


class Netlist:
    def __init__(self, path, top=None):
        text = strip_comments(open(path).read())
        modules = re.findall(r"\bmodule\s+(%s)\s*\((.*?)\);(.*?)\bendmodule" % NAME, text, re.S)
        if not modules:
            raise ValueError("%s holds no module" % path)
        chosen = [m for m in modules if top is None or m[0] == top]
        if len(chosen) != 1:
            raise ValueError("%s: expected one module %s, found %d" % (path, top or "", len(chosen)))
        self.name, _, body = chosen[0]
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.cells = {}
        self.aliases = {}
        self.unread = []
        for statement in body.split(";"):
            statement = " ".join(statement.split())
            if not statement:
                continue
            declared = DECLARATION.match(statement)
            assigned = ASSIGN.match(statement)
            instance = INSTANCE.match(statement)
            if declared:
                kind, _, high, low, names = declared.groups()
                for name in names.split(","):
                    name = name.strip()
                    bits = [name] if high is None else [
                        "%s[%d]" % (name, bit) for bit in range(int(low), int(high) + 1)]
                    if kind == "input":
                        self.inputs += bits
                    elif kind == "output":
                        self.outputs += bits
            elif assigned:
                self.aliases[assigned.group(1).strip()] = assigned.group(2).strip()
            elif instance:
                cell, name, connections = instance.groups()
                self.cells[name] = cell
                self.instances[name] = {pin: net for pin, net in CONNECTION.findall(connections)}
            else:
                self.unread.append(statement[:80])
        self.loads = defaultdict(list)
        for name, pins in self.instances.items():
            for pin, net in pins.items():
                self.loads[self.net(net)].append((name, pin))

    def net(self, name):
        # an assign joins two names; the driven side is followed to its source
        name = name.strip()
        seen = set()
        while name in self.aliases and name not in seen:
            seen.add(name)
            name = self.aliases[name].strip()
        return name


def port_declarations(netlist):
    # direction and bit range of every port, from its bits
    widths = {}
    for direction, bits in (("input", netlist.inputs), ("output", netlist.outputs)):
        for bit in bits:
            match = re.match(r"(.*)\[(\d+)\]$", bit)
            name, index = (match.group(1), int(match.group(2))) if match else (bit, None)
            low, high = widths.get(name, (direction, None, None))[1:]
            if index is not None:
                low = index if low is None else min(low, index)
                high = index if high is None else max(high, index)
            widths[name] = (direction, low, high)
    return widths


def is_buffer(cell):
    return re.match(r"(BUF|HB)", cell) is not None


def is_inverter(cell):
    return re.match(r"(INV|CKINV)", cell) is not None


def is_flop(cell):
    return re.match(r"(SDF|DFF|ASYNC_DFF)", cell) is not None
