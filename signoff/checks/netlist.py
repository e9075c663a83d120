# Structural netlist reader

import re
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[(){}\[\]:;,.=#]")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []
        self.parent = {}

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, one, other):
        one, other = self.find(one), self.find(other)
        if one != other:
            self.parent[one] = other


def strip_name(token):
    return token[1:] if token.startswith("\\") else token


def bits_of(module, name):
    """Bit nets of a declared name, most significant first."""
    if name in module.width:
        msb, lsb = module.width[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
    return [name]


def parse_expression(module, tokens, i):
    """Bit nets of an expression, most significant first, and the next index."""
    token = tokens[i]
    if token == "{":
        bits = []
        i += 1
        while tokens[i] != "}":
            part, i = parse_expression(module, tokens, i)
            bits += part
            if tokens[i] == ",":
                i += 1
        return bits, i + 1
    if "'" in token:
        base = token.split("'")[1].lstrip("sS")[0].lower()
        digits = token.split("'")[1].lstrip("sS")[1:].replace("_", "")
        width = int(token.split("'")[0] or 32)
        if base == "b":
            value = digits.rjust(width, "0")[-width:]
        else:
            value = bin(int(digits, {"o": 8, "d": 10, "h": 16}[base]))[2:].rjust(width, "0")[-width:]
        return [f"1'b{bit}" for bit in value], i + 1
    name = strip_name(token)
    i += 1
    if i < len(tokens) and tokens[i] == "[":
        if tokens[i + 2] == ":":
            msb, lsb = int(tokens[i + 1]), int(tokens[i + 3])
            step = -1 if msb >= lsb else 1
            return [f"{name}[{k}]" for k in range(msb, lsb + step, step)], i + 5
        return [f"{name}[{tokens[i + 1]}]"], i + 3
    return bits_of(module, name), i


def read_netlist(path, modules):
    text = Path(path).read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    i = 0
    while i < len(tokens):
        if tokens[i] != "module":
            i += 1
            continue
        module = Module(strip_name(tokens[i + 1]))
        i += 2
        if tokens[i] == "(":
            while tokens[i] != ")":
                if tokens[i] not in "(,":
                    module.ports.append(strip_name(tokens[i]))
                i += 1
        i = tokens.index(";", i) + 1
        while tokens[i] != "endmodule":
            end = tokens.index(";", i)
            statement = tokens[i:end]
            i = end + 1
            read_statement(module, statement)
        modules[module.name] = module
        i += 1


def read_statement(module, statement):
    head = statement[0]
    if head in ("input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg", "logic"):
        k = 1
        span = None
        if statement[k] == "[":
            span = (int(statement[k + 1]), int(statement[k + 3]))
            k += 5
        for token in statement[k:]:
            if token == ",":
                continue
            name = strip_name(token)
            if span:
                module.width[name] = span
            if head in ("input", "output", "inout"):
                module.direction[name] = head
        return
    if head == "assign":
        equal = statement.index("=")
        left, _ = parse_expression(module, statement, 1)
        right, _ = parse_expression(module, statement, equal + 1)
        for one, other in zip(reversed(left), reversed(right)):
            module.join(one, other)
        return
    if head in ("timescale", "parameter", "localparam", "specify"):
        return
    # Instances
    k = 1
    if statement[k] == "#":
        depth = 0
        while True:
            k += 1
            depth += {"(": 1, ")": -1}.get(statement[k], 0)
            if depth == 0:
                break
        k += 1
    name = strip_name(statement[k])
    pins = {}
    k += 2
    while k < len(statement) and statement[k] == ".":
        pin = strip_name(statement[k + 1])
        if statement[k + 3] == ")":
            pins[pin] = []
            k += 4
        else:
            bits, k = parse_expression(module, statement, k + 3)
            pins[pin] = bits
            k += 1
        if k < len(statement) and statement[k] == ",":
            k += 1
    module.instances.append((head, name, pins))
