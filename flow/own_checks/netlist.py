#!/usr/bin/env python3
# ============================================================================
# netlist.py  Reader for flat gate-level netlists
# ============================================================================

import re

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
DECLARATION = re.compile(rf"^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?({IDENTIFIER})\s*$")
INSTANCE = re.compile(rf"^({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|[^()]*?)\s*\)")
BIT = re.compile(rf"^({IDENTIFIER})\s*(?:\[(\d+)\])?$")


class NetlistError(Exception):
    pass


def clean(name):
    """Escaped names lose the backslash, so that both spellings match."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # name -> (direction, width or None)
        self.instances = {}      # name -> (master, {pin: [net bits]})
        self.drivers = {}        # net -> (instance, pin)

    def port_bits(self, name):
        direction, width = self.ports[name]
        if width is None:
            return [name]
        return [f"{name}[{index}]" for index in range(width)]

    def is_input(self, net):
        base = net.split("[")[0]
        return base in self.ports and self.ports[base][0] == "input"


def split_bits(text, widths):
    """Bits of a connection, bit 0 first."""
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        bits = []
        for item in text[1:-1].split(","):
            bits = split_bits(item, widths) + bits
        return bits
    if re.fullmatch(r"\d+'[bh][0-9a-fA-FxXzZ]+", text):
        return [f"const:{text}"]
    match = BIT.match(text)
    if not match:
        raise NetlistError(f"unparsed connection '{text}'")
    name = clean(match.group(1))
    if match.group(2) is None and widths.get(name):
        return [f"{name}[{index}]" for index in range(widths[name])]
    return [name if match.group(2) is None else f"{name}[{match.group(2)}]"]


def read(path):
    """All modules of a netlist by name. Any statement that is not a port,
    wire, instance or module boundary is an error."""
    with open(path) as source:
        text = source.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)

    modules = {}
    for body in re.finditer(rf"\bmodule\s+({IDENTIFIER})\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S):
        module = Module(clean(body.group(1)))
        widths = {}
        statements = [part.strip() for part in body.group(3).split(";")]
        instances = []
        for statement in statements:
            if not statement:
                continue
            declared = DECLARATION.match(statement)
            if declared:
                kind, high, low, name = declared.groups()
                name = clean(name)
                width = None if high is None else abs(int(high) - int(low)) + 1
                widths[name] = width
                if kind != "wire":
                    module.ports[name] = (kind, width)
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                raise NetlistError(f"{path}: unparsed statement '{statement[:80]}'")
            instances.append(instance)

        for instance in instances:
            master, name, pins = clean(instance.group(1)), clean(instance.group(2)), instance.group(3)
            connections = {}
            consumed = CONNECTION.sub("", pins).replace(",", "").strip()
            if consumed:
                raise NetlistError(f"{path}: unparsed pins of {name}: '{consumed[:80]}'")
            for pin, net in CONNECTION.findall(pins):
                connections[pin] = split_bits(net, widths)
            module.instances[name] = (master, connections)
        modules[module.name] = module
        if not module.ports:
            raise NetlistError(f"{path}: module {module.name} has no ports")

    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


def bind_drivers(modules):
    """Net drivers of every module, with output pins of sub-modules taken from
    their own port lists."""
    for module in modules.values():
        for name, (master, connections) in module.instances.items():
            child = modules.get(master)
            for pin, bits in connections.items():
                if child is not None:
                    if pin not in child.ports or child.ports[pin][0] != "output":
                        continue
                    pin_bits = child.port_bits(pin)
                elif pin in OUTPUT_PINS:
                    pin_bits = [pin]
                else:
                    continue
                if len(pin_bits) != len(bits):
                    raise NetlistError(f"{module.name}/{name}: {pin} has {len(bits)} bits, not {len(pin_bits)}")
                for pin_bit, net in zip(pin_bits, bits):
                    if net.startswith("const:"):
                        continue
                    if net in module.drivers:
                        raise NetlistError(f"{module.name}: net {net} has two drivers")
                    module.drivers[net] = (name, pin_bit)
