#!/usr/bin/env python3
# ============================================================================
# verilog_netlist.py : reader for flat structural Verilog netlists
# ============================================================================

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\],.;:=]")


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_order = []
        self.instances = {}
        self.cells = {}
        self.assigns = {}


def _net_list(tokens, position):
    """Nets of a connection, most significant bit first."""
    nets = []
    if tokens[position] == "{":
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            net, position = _single_net(tokens, position)
            nets.append(net)
        return nets, position + 1
    if tokens[position] == ")":
        return nets, position
    net, position = _single_net(tokens, position)
    nets.append(net)
    return nets, position


def _single_net(tokens, position):
    name = plain(tokens[position])
    position += 1
    if position < len(tokens) and tokens[position] == "[" and not tokens[position - 1].startswith("\\"):
        name = f"{name}[{tokens[position + 1]}]"
        position += 3
    return name, position


def _declaration(module, tokens):
    direction = tokens[0]
    width = 1
    position = 1
    if tokens[position] == "[":
        width = abs(int(tokens[position + 1]) - int(tokens[position + 3])) + 1
        position += 5
    for token in tokens[position:]:
        if token != ",":
            module.ports[plain(token)] = (direction, width)


def _instance(module, tokens):
    cell = tokens[0]
    name = plain(tokens[1])
    pins = {}
    position = 3
    while position < len(tokens) and tokens[position] != ")":
        if tokens[position] == ",":
            position += 1
            continue
        pin = tokens[position + 1]
        nets, position = _net_list(tokens, position + 3)
        pins[pin] = nets
        position += 1
    module.instances[name] = pins
    module.cells[name] = cell


def read(path):
    """Modules of a netlist written by OpenROAD's write_verilog."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    module = None
    statement = []
    for token in TOKEN.findall(text):
        if token == "module" and not statement:
            statement = [token]
            continue
        if token == "endmodule":
            module = None
            statement = []
            continue
        statement.append(token)
        if token != ";":
            continue
        words = statement[:-1]
        statement = []
        if words[0] == "module":
            module = Module(plain(words[1]))
            module.port_order = [plain(word) for word in words[3:-1] if word != ","]
            modules[module.name] = module
        elif module is None:
            continue
        elif words[0] in ("input", "output", "inout"):
            _declaration(module, words)
        elif words[0] == "assign":
            target, position = _single_net(words, 1)
            if words[position] != "=":
                raise ValueError(f"{path}: unexpected assign statement in {module.name}")
            source, _ = _single_net(words, position + 1)
            module.assigns[target] = source
        elif words[0] in ("wire", "supply0", "supply1"):
            pass
        else:
            _instance(module, words)
    return modules


def pin_bits(pins, pin, width=None):
    """Map of bit name to net for one pin. A concatenation gives the width
    when none is known."""
    nets = pins.get(pin, [])
    if width is None:
        width = len(nets)
    if width == 1 and len(nets) == 1:
        return {pin: nets[0]}
    return {f"{pin}[{width - 1 - index}]": net for index, net in enumerate(nets)}
