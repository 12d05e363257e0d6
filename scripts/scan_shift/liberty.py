"""Cell behaviour from the kit's Liberty, and zero-delay Verilog models written from it"""

import glob
import gzip
import os
import re

KIT_LIBERTY = "platforms/asap7/lib/NLDM"
LIBRARY_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
FLAVOURS = ("RVT", "LVT", "SLVT")


def kit_liberty_files(corner="TT"):
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    folder = os.path.join(flow_home, KIT_LIBERTY)
    files = []
    for group in LIBRARY_GROUPS:
        for flavour in FLAVOURS:
            found = glob.glob(os.path.join(folder, "asap7sc7p5t_%s_%s_%s_nldm_*.lib*" % (group, flavour, corner)))
            if len(found) != 1:
                raise RuntimeError("expected one %s %s %s Liberty file in %s, found %d"
                                   % (group, flavour, corner, folder, len(found)))
            files.append(found[0])
    return files


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# boolean expressions
# Liberty precedence, highest first: ! and ', then ^, then & * and juxtaposition, then | +.
class Expression:
    def __init__(self, text):
        self.text = text
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'^&*|+()]", text)
        joined = "".join(self.tokens)
        if joined != re.sub(r"\s+", "", text):
            raise ValueError("unreadable Liberty expression: %s" % text)
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError("unreadable Liberty expression: %s" % text)

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        node = self.parse_and()
        while self.peek() in ("|", "+"):
            self.take()
            node = ("|", node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_xor()
        while True:
            token = self.peek()
            if token in ("&", "*"):
                self.take()
            elif token is None or token in ("|", "+", ")", "^", "'"):
                return node
            node = ("&", node, self.parse_xor())

    def parse_xor(self):
        node = self.parse_unary()
        while self.peek() == "^":
            self.take()
            node = ("^", node, self.parse_unary())
        return node

    def parse_unary(self):
        if self.peek() == "!":
            self.take()
            return ("!", self.parse_unary())
        token = self.take()
        if token == "(":
            node = self.parse_or()
            if self.take() != ")":
                raise ValueError("unbalanced Liberty expression: %s" % self.text)
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is not None and re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            raise ValueError("unreadable Liberty expression: %s" % self.text)
        while self.peek() == "'":
            self.take()
            node = ("!", node)
        return node

    def names(self, node=None):
        node = self.tree if node is None else node
        if node[0] == "pin":
            return {node[1]}
        if node[0] == "const":
            return set()
        found = set()
        for child in node[1:]:
            found |= self.names(child)
        return found

    def verilog(self, node=None, rename=None):
        node = self.tree if node is None else node
        rename = rename or {}
        kind = node[0]
        if kind == "pin":
            return rename.get(node[1], node[1])
        if kind == "const":
            return "1'b%d" % node[1]
        if kind == "!":
            return "~%s" % self.verilog(node[1], rename)
        return "(%s %s %s)" % (self.verilog(node[1], rename), kind, self.verilog(node[2], rename))

    def evaluate(self, values, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "pin":
            return values[node[1]]
        if kind == "const":
            return node[1]
        if kind == "!":
            return 1 - self.evaluate(values, node[1])
        left = self.evaluate(values, node[1])
        right = self.evaluate(values, node[2])
        if kind == "&":
            return left & right
        if kind == "|":
            return left | right
        return left ^ right


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}          # name -> direction
        self.functions = {}     # output pin -> Expression
        self.state = None       # ("ff" or "latch", (variable, complement), attributes)
        self.gating = None      # clock_gating_integrated_cell value

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    def is_flop(self):
        return self.state is not None and self.state[0] == "ff"

    def is_latch(self):
        return self.state is not None and self.state[0] == "latch"

    def is_scan_flop(self):
        return self.is_flop() and "SI" in self.pins and "SE" in self.pins

    def state_values(self, state):
        variable, complement = self.state[1]
        return {variable: state, complement: 1 - state}

    def scan_inversion(self, output):
        """Parity from SI to an output of a scan flop with SE high, or None if it does not follow SI."""
        next_state = Expression(self.state[2]["next_state"])
        results = []
        for bit in (0, 1):
            values = {pin: 0 for pin in self.inputs()}
            values.update(SE=1, SI=bit)
            state = next_state.evaluate(values)
            values.update(self.state_values(state))
            results.append(self.functions[output].evaluate(values))
        if results[0] == results[1]:
            return None
        return results[0]

    def latch_inversion(self, output):
        """Parity from the data input to an output of a transparent latch."""
        data_in = Expression(self.state[2]["data_in"])
        data_pins = sorted(data_in.names())
        if len(data_pins) != 1:
            return None, None
        results = []
        for bit in (0, 1):
            values = {pin: 0 for pin in self.inputs()}
            values[data_pins[0]] = bit
            values.update(self.state_values(data_in.evaluate(values)))
            results.append(self.functions[output].evaluate(values))
        if results[0] == results[1]:
            return data_pins[0], None
        return data_pins[0], results[0]

    def repeater_inversion(self):
        """For a one-input, one-output combinational cell: its input, output and parity."""
        if self.state is not None or self.gating is not None:
            return None
        inputs = self.inputs()
        outputs = self.outputs()
        if len(inputs) != 1 or len(outputs) != 1 or outputs[0] not in self.functions:
            return None
        function = self.functions[outputs[0]]
        low = function.evaluate({inputs[0]: 0})
        high = function.evaluate({inputs[0]: 1})
        if low == high:
            return None
        return inputs[0], outputs[0], low


def read_cells(paths):
    """Pins, functions and state groups of every cell in the given Liberty files."""
    cells = {}
    for path in paths:
        with open_text(path) as source:
            text = source.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = text.replace("\\\n", " ")
        stack = []
        cell = None
        pin = None
        group_attributes = None
        for line in text.split("\n"):
            opened = re.match(r"\s*(\w+)\s*\(([^)]*)\)\s*\{", line)
            if opened:
                kind = opened.group(1)
                argument = opened.group(2).strip().strip('"')
                stack.append(kind)
                if kind == "cell":
                    cell = Cell(argument)
                    cells[argument] = cell
                elif kind == "pin" and cell is not None and len(stack) == 3:
                    pin = argument
                elif kind in ("ff", "latch") and cell is not None:
                    names = [name.strip() for name in argument.split(",")]
                    group_attributes = {}
                    cell.state = (kind, tuple(names), group_attributes)
                elif kind == "statetable" and cell is not None:
                    group_attributes = None
                line = line[opened.end():]
            attribute = re.match(r"\s*(\w+)\s*:\s*(\"[^\"]*\"|[^;]*?)\s*;", line)
            if attribute and stack and cell is not None:
                name = attribute.group(1)
                value = attribute.group(2).strip('"').strip()
                if stack[-1] == "pin" and pin is not None and len(stack) == 3:
                    if name == "direction":
                        cell.pins[pin] = value
                    elif name in ("function", "state_function"):
                        cell.functions[pin] = Expression(value)
                elif stack[-1] in ("ff", "latch") and group_attributes is not None:
                    group_attributes[name] = value
                elif stack[-1] == "cell" and name == "clock_gating_integrated_cell":
                    cell.gating = value
            for character in line:
                if character == "{":
                    stack.append("?")
                elif character == "}":
                    closed = stack.pop()
                    if closed == "cell":
                        cell = None
                    elif closed == "pin" and len(stack) == 2:
                        pin = None
                    elif closed in ("ff", "latch"):
                        group_attributes = None
    if not cells:
        raise RuntimeError("no cells read from %s" % ", ".join(paths))
    return cells


def edge(expression_text):
    """Clock edge of a ff group's clocked_on: 'posedge CLK' or 'negedge CLK'."""
    expression = Expression(expression_text)
    tree = expression.tree
    if tree[0] == "pin":
        return "posedge %s" % tree[1]
    if tree[0] == "!" and tree[1][0] == "pin":
        return "negedge %s" % tree[1][1]
    raise ValueError("clock expression %s is not a plain pin" % expression_text)


def verilog_model(cell):
    """Zero-delay model of one cell, or None for a cell that the models leave out."""
    ports = cell.outputs() + cell.inputs()
    lines = ["module %s (%s);" % (cell.name, ", ".join(ports))]
    for pin in cell.outputs():
        lines.append("  output %s;" % pin)
    for pin in cell.inputs():
        lines.append("  input %s;" % pin)

    # The integrated clock gate is written by hand: its latch is open while the
    # clock is low and the gated clock is the clock ANDed with the latch.
    if cell.gating is not None:
        if cell.gating != "latch_posedge_precontrol" or set(cell.pins) - {"CLK", "ENA", "SE", "GCLK", "IQ"}:
            return None
        lines += ["  reg IQ;",
                  "  always_latch if (!CLK) IQ = ENA | SE;",
                  "  assign GCLK = CLK & IQ;",
                  "endmodule"]
        return "\n".join(lines)

    if cell.state is not None:
        kind, (variable, complement), attributes = cell.state
        if set(attributes) & {"clear", "preset"}:
            return None
        lines.append("  reg %s;" % variable)
        lines.append("  wire %s = ~%s;" % (complement, variable))
        if kind == "ff":
            next_state = Expression(attributes["next_state"]).verilog()
            lines.append("  always @(%s) %s <= %s;" % (edge(attributes["clocked_on"]), variable, next_state))
        else:
            enable = Expression(attributes["enable"]).verilog()
            data_in = Expression(attributes["data_in"]).verilog()
            lines.append("  always_latch if (%s) %s = %s;" % (enable, variable, data_in))

    for pin in cell.outputs():
        if pin not in cell.functions:
            return None
        lines.append("  assign %s = %s;" % (pin, cell.functions[pin].verilog()))
    lines.append("endmodule")
    return "\n".join(lines)


def write_models(cells, path, header):
    written = 0
    with open(path, "w") as output:
        output.write("// %s\n" % header)
        output.write("/* verilator lint_off DECLFILENAME */\n/* verilator lint_off UNUSEDSIGNAL */\n")
        output.write("/* verilator tracing_off */\n")
        output.write("`timescale 1ns / 1ps\n")
        for name in sorted(cells):
            model = verilog_model(cells[name])
            if model is None:
                continue
            output.write(model + "\n\n")
            written += 1
    return written
