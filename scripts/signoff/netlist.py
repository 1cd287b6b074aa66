#!/usr/bin/env python3
# Structural netlist reader

import pathlib
import re

DECLARATION = re.compile(r"^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.+)$", re.S)
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|[^()]*?)\s*\)", re.S)
NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ]+")


class NetlistError(Exception):
    pass


def net_name(token):
    token = token.strip()
    return token[1:] if token.startswith("\\") else token


def split_nets(expression):
    # Return the bits of a pin expression, most significant first
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        inner = expression[1:-1]
        tokens = NET.findall(inner)
        if not tokens:
            raise NetlistError(f"cannot read concatenation '{expression[:80]}'")
        return [net_name(token) for token in tokens]
    tokens = NET.findall(expression)
    if len(tokens) != 1:
        raise NetlistError(f"cannot read pin expression '{expression[:80]}'")
    return [net_name(tokens[0])]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.aliases = {}


def read_modules(path):
    text = pathlib.Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S):
        module = Module(match.group(1))
        for statement in match.group(3).split(";"):
            statement = " ".join(statement.split("\n")).strip()
            if not statement:
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                kind, msb, lsb, names = declaration.groups()
                for name in names.split(","):
                    name = net_name(name)
                    if kind != "wire":
                        module.ports[name] = kind
                        module.widths[name] = (int(msb), int(lsb)) if msb is not None else None
                continue
            if statement.startswith("assign "):
                left, _, right = statement[len("assign "):].partition("=")
                left_bits = split_nets(left)
                right_bits = split_nets(right)
                if len(left_bits) != len(right_bits):
                    raise NetlistError(f"{path}: unequal assign '{statement[:80]}'")
                for target, source in zip(left_bits, right_bits):
                    module.aliases[target] = source
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                raise NetlistError(f"{path}: cannot read statement '{statement[:100]}'")
            master, name, body = instance.groups()
            pins = {}
            for pin, expression in PIN.findall(body):
                pins[pin] = split_nets(expression)
            module.instances.append((master, net_name(name), pins))
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"{path}: no module found")
    return modules


def port_bits(module, port):
    width = module.widths.get(port)
    if width is None:
        return [port]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{port}[{bit}]" for bit in range(msb, lsb + step, step)]
