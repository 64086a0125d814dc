# Gate-level netlist reader

import re
from dataclasses import dataclass, field


class NetlistError(Exception):
    pass


TOKEN = re.compile(
    r"(?P<space>\s+)"
    r"|(?P<comment>/\*.*?\*/|//[^\n]*)"
    r"|(?P<attribute>\(\*.*?\*\))"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<symbol>[()\[\]{},;.:=#])",
    re.DOTALL,
)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}


@dataclass
class Instance:
    name: str
    master: str
    line: int
    pins: dict = field(default_factory=dict)


@dataclass
class Module:
    name: str
    ports: dict = field(default_factory=dict)
    instances: list = field(default_factory=list)
    assigns: dict = field(default_factory=dict)


def tokenize(text, path):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            excerpt = text[position:position + 40].split("\n")[0]
            raise NetlistError(f"{path}:{line}: cannot parse '{excerpt}'")
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment", "attribute"):
            if kind == "escaped":
                value = value[1:]
                kind = "name"
            tokens.append((kind, value, line))
        line += value.count("\n") if kind in ("space", "comment", "attribute") else 0
        position = match.end()
    return tokens


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.index = 0

    def peek(self, offset=0):
        position = self.index + offset
        if position < len(self.tokens):
            return self.tokens[position]
        return ("end", "", self.tokens[-1][2] if self.tokens else 0)

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end":
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and token[1] != expected:
            raise NetlistError(f"{self.path}:{token[2]}: expected '{expected}', found '{token[1]}'")
        self.index += 1
        return token

    def skip_to(self, symbol):
        while self.peek()[1] != symbol:
            self.take()
        self.take(symbol)

    def range_text(self):
        parts = []
        self.take("[")
        while self.peek()[1] != "]":
            parts.append(self.take()[1])
        self.take("]")
        return "[" + "".join(parts) + "]"

    def expression(self):
        # Read one net, constant or concatenation as a list of bit names
        token = self.peek()
        if token[1] == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression())
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if token[0] == "constant":
            self.take()
            return [token[1]]
        if token[0] == "name":
            self.take()
            name = token[1]
            if self.peek()[1] == "[":
                name += self.range_text()
            return [name]
        raise NetlistError(f"{self.path}:{token[2]}: cannot parse expression at '{token[1]}'")

    def module(self):
        self.take("module")
        module = Module(self.take()[1])
        if self.peek()[1] == "(":
            self.skip_to(")")
        self.take(";")
        while self.peek()[1] != "endmodule":
            self.statement(module)
        self.take("endmodule")
        return module

    def statement(self, module):
        token = self.peek()
        if token[0] != "name":
            raise NetlistError(f"{self.path}:{token[2]}: cannot parse statement at '{token[1]}'")
        if token[1] in DECLARATIONS:
            self.declaration(module)
        elif token[1] == "assign":
            self.assignment(module)
        else:
            self.instance(module)

    def declaration(self, module):
        kind = self.take()[1]
        if self.peek()[1] in ("wire", "reg", "signed"):
            self.take()
        width = ""
        if self.peek()[1] == "[":
            width = self.range_text()
        while True:
            name = self.take()[1]
            if kind in ("input", "output", "inout"):
                module.ports[name] = (kind, width)
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def assignment(self, module):
        line = self.take("assign")[2]
        left = self.expression()
        self.take("=")
        right = self.expression()
        self.take(";")

        # Keep bitwise aliases only, since a width-less slice can't be split here
        if len(left) == len(right) and not any(":" in bit for bit in left + right):
            for target, source in zip(left, right):
                module.assigns[target] = source
        else:
            for target in left:
                module.assigns[target] = NetlistError(f"{self.path}:{line}: assign of '{target}' not split into bits")

    def instance(self, module):
        master_token = self.take()
        if self.peek()[1] == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                symbol = self.take()[1]
                depth += {"(": 1, ")": -1}.get(symbol, 0)
        name = self.take()[1]
        if self.peek()[1] == "[":
            name += self.range_text()
        instance = Instance(name, master_token[1], master_token[2])
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                raise NetlistError(f"{self.path}:{self.peek()[2]}: instance {name} has a connection by order")
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression()
            self.take(")")
            instance.pins[pin] = bits
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(instance)


def read_netlist(path, top=None):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error.strerror}")

    tokens = tokenize(text, path)
    parser = Parser(tokens, path)
    modules = {}
    while parser.peek()[0] != "end":
        token = parser.peek()
        if token[1] != "module":
            raise NetlistError(f"{path}:{token[2]}: expected 'module', found '{token[1]}'")
        module = parser.module()
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"{path}: no module found")

    # Find the top and refuse a hierarchy
    instantiated = {instance.master for module in modules.values() for instance in module.instances}
    if top is None:
        tops = [name for name in modules if name not in instantiated]
        if len(tops) != 1:
            raise NetlistError(f"{path}: cannot tell the top module among {', '.join(sorted(modules))}")
        top = tops[0]
    if top not in modules:
        raise NetlistError(f"{path}: module {top} not found")
    submodules = sorted({instance.master for instance in modules[top].instances if instance.master in modules})
    if submodules:
        raise NetlistError(f"{path}: {top} is hierarchical ({', '.join(submodules)}), flatten it first")
    return modules[top]
