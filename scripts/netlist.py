# Flat gate netlist reader

import re
from collections import defaultdict

INSTANCE = re.compile(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^\s()]*)\s*\)")
ASSIGN = re.compile(r"^assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)$", re.S)
DECLARATION = re.compile(r"^(input|output|inout|wire|supply0|supply1)\b")


class NetlistError(Exception):
    pass


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


class Netlist:
    """Cells, pins and loads of one flat module, as OpenROAD's write_verilog gives them."""

    def __init__(self, path):
        self.cells = {}
        self.pins = {}
        self.loads = defaultdict(list)
        self.aliases = defaultdict(list)
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"(?m)^\s*//.*$", "", text)
        modules = re.findall(r"(?ms)^\s*module\s+(\w+)(.*?)^\s*endmodule", text)
        if len(modules) != 1:
            raise NetlistError(f"{path} holds {len(modules)} modules, expected one flat module")
        self.top, body = modules[0]
        statements = body.split(";")
        for statement in statements[1:]:
            statement = statement.strip()
            if not statement or DECLARATION.match(statement):
                continue
            assign = ASSIGN.match(statement)
            if assign:
                self.aliases[net_name(assign.group(2))].append(net_name(assign.group(1)))
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                raise NetlistError(f"can't read the statement '{statement[:80]}'")
            cell, name, connections = instance.groups()
            name = net_name(name)
            pins = {}
            for pin, net in CONNECTION.findall(connections):
                if net.strip():
                    pins[pin] = net_name(net)
                    self.loads[net_name(net)].append((name, pin))
            self.cells[name] = cell
            self.pins[name] = pins
