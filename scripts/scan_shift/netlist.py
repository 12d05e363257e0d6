"""Structural Verilog as OpenROAD writes it: ports, instances and assigns per module"""

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBdDhH][0-9a-fA-FxXzZ_]+|\d+"
                   r"|//[^\n]*|/\*.*?\*/|[()\[\]{},;.:=]", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}    # port -> input/output/inout
        self.widths = {}        # declared name -> (msb, lsb) or None for a scalar
        self.instances = []     # (cell, name, {pin: [bit nets, msb first]})
        self.assigns = []       # (left bits, right bits)

    def bits(self, name):
        """Bit nets of a declared name, msb first."""
        width = self.widths.get(name)
        if width is None:
            return [name]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]

    def port_bits(self, port):
        return self.bits(port)


class Netlist:
    def __init__(self):
        self.modules = {}

    def read(self, path):
        with open(path) as source:
            text = source.read()
        tokens = [token for token in TOKEN.findall(text) if not token.startswith("//") and not token.startswith("/*")]
        Parser(tokens, path, self).run()
        return self


def plain(token):
    return token[1:] if token.startswith("\\") else token


class Parser:
    def __init__(self, tokens, path, netlist):
        self.tokens = tokens
        self.path = path
        self.netlist = netlist
        self.position = 0

    def error(self, message):
        context = " ".join(self.tokens[max(0, self.position - 5):self.position + 5])
        raise ValueError("%s: %s near '%s'" % (self.path, message, context))

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            self.error("unexpected end of file")
        if expected is not None and token != expected:
            self.error("expected '%s'" % expected)
        self.position += 1
        return token

    def run(self):
        while self.peek() is not None:
            if self.take() == "module":
                self.module()

    def module(self):
        module = Module(plain(self.take()))
        self.netlist.modules[module.name] = module
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.port_order.append(plain(token))
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire"):
                self.declaration(module, token)
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    self.error("assign of %d bits from %d" % (len(left), len(right)))
                module.assigns.append((left, right))
            else:
                self.instance(module, plain(token))

    def declaration(self, module, kind):
        width = None
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            width = (msb, lsb)
        while True:
            name = plain(self.take())
            if kind != "wire":
                module.directions[name] = kind
            if width is not None or name not in module.widths:
                module.widths[name] = width
            token = self.take()
            if token == ";":
                return
            if token != ",":
                self.error("bad declaration")

    def instance(self, module, cell):
        name = plain(self.take())
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = plain(self.take())
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression(module)
                token = self.take()
                if token == "}":
                    return bits
                if token != ",":
                    self.error("bad concatenation")
        if re.match(r"\d+'", token):
            base = token.split("'")[1][0].lower()
            size = int(token.split("'")[0])
            digits = token.split("'")[1][1:].replace("_", "")
            value = int(digits, {"b": 2, "d": 10, "h": 16}[base])
            return ["1'b%d" % (value >> index & 1) for index in range(size - 1, -1, -1)]
        name = plain(token)
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            if self.peek() == ":":
                self.take()
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
            self.take("]")
            return ["%s[%d]" % (name, high)]
        return module.bits(name)
