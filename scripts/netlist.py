import re
from pathlib import Path

TOKEN = re.compile(r"""\s*(
    //[^\n]* | /\*.*?\*/ | \(\*.*?\*\)
  | \\\S+ | [A-Za-z_][\w$]* | `\w+
  | \d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+ | \d+
  | \S
)""", re.S | re.X)

DIRECTIONS = ("input", "output", "inout")
SKIPPED = ("wire", "tri", "supply0", "supply1", "reg", "logic", "parameter", "localparam", "specparam",
           "timeunit", "timeprecision")
CONSTANT = re.compile(r"\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.directions = {}
        self.instances = []
        self.assigns = []

    def bits(self, port):
        msb, lsb = self.ranges.get(port, (None, None))
        if msb is None:
            return [port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{index}]" for index in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, cell, name, connections):
        self.cell = cell
        self.name = name
        self.connections = connections


class Netlist:
    """Flat structural Verilog as written by the layout tools, with cell models read for pin directions."""

    def __init__(self):
        self.modules = {}

    def read(self, path, models_only=False, headers_only=False):
        path = Path(path)
        text = path.read_text()
        tokens = [token for token in TOKEN.findall(text)
                  if not token.startswith(("//", "/*", "(*", "`"))]
        self.tokens = tokens
        self.index = 0
        self.filename = str(path)
        while self.index < len(tokens):
            token = self.take()
            if token in ("module", "macromodule"):
                self.parse_module(models_only, headers_only)
            elif token == "primitive":
                self.skip_to("endprimitive")
        return self

    def fail(self, message):
        raise NetlistError(f"{self.filename}: {message}")

    def peek(self):
        if self.index >= len(self.tokens):
            self.fail("unexpected end of file")
        return self.tokens[self.index]

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token != expected:
            self.fail(f"expected '{expected}', found '{token}' near token {self.index}")
        self.index += 1
        return token

    def skip_to(self, end):
        while self.take() != end:
            pass

    def skip_balanced(self, opening, closing):
        depth = 0
        while True:
            token = self.take()
            if token == opening:
                depth += 1
            elif token == closing:
                depth -= 1
                if depth == 0:
                    return

    def parse_range(self):
        self.take("[")
        msb = self.take()
        self.take(":")
        lsb = self.take()
        self.take("]")
        if not (msb.isdigit() and lsb.isdigit()):
            self.fail(f"range [{msb}:{lsb}] is not numeric")
        return int(msb), int(lsb)

    def parse_module(self, models_only, headers_only=False):
        module = Module(name(self.take()))
        if self.peek() == "#":
            self.take()
            self.skip_balanced("(", ")")
        if self.peek() == "(":
            self.take()
            direction = None
            bits = None
            while self.peek() != ")":
                token = self.take()
                if token in DIRECTIONS:
                    direction, bits = token, None
                elif token in SKIPPED or token in ("signed", "unsigned"):
                    continue
                elif token == "[":
                    self.index -= 1
                    bits = self.parse_range()
                elif token == ",":
                    continue
                else:
                    port = name(token)
                    module.ports.append(port)
                    if direction:
                        module.directions[port] = direction
                        if bits:
                            module.ranges[port] = bits
            self.take(")")
        self.take(";")
        while headers_only:
            token = self.take()
            if token == "endmodule":
                self.modules.setdefault(module.name, module)
                return
            if token in DIRECTIONS and any(port not in module.directions for port in module.ports):
                self.parse_declaration(module, token)
        while True:
            token = self.take()
            if token == "endmodule":
                break
            if token in DIRECTIONS:
                self.parse_declaration(module, token)
            elif token == "assign":
                left = self.parse_expression()
                self.take("=")
                right = self.parse_expression()
                self.take(";")
                module.assigns.append((left, right))
            elif token == "specify":
                self.skip_to("endspecify")
            elif token in ("function", "task"):
                self.skip_to("end" + token)
            elif models_only or token in SKIPPED or not self.is_name(token):
                self.skip_statement(token)
            else:
                self.parse_instance(module, token)
        if module.name in self.modules and not models_only:
            self.fail(f"module {module.name} is defined twice")
        self.modules.setdefault(module.name, module)

    def skip_statement(self, token):
        # behavioural text of a model: only its port declarations matter here
        depth = 0
        while True:
            if token in ("begin", "case", "fork"):
                depth += 1
            elif token in ("end", "endcase", "join"):
                depth -= 1
            if token == ";" and depth <= 0:
                return
            if token == "endmodule":
                self.index -= 1
                return
            token = self.take()

    def is_name(self, token):
        return token.startswith("\\") or re.match(r"[A-Za-z_]", token) is not None

    def parse_declaration(self, module, direction):
        bits = None
        while True:
            token = self.take()
            if token == ";":
                return
            if token in SKIPPED or token in ("signed", "unsigned"):
                continue
            if token == "[":
                self.index -= 1
                bits = self.parse_range()
            elif token != ",":
                port = name(token)
                module.directions[port] = direction
                if bits:
                    module.ranges[port] = bits

    def parse_instance(self, module, cell):
        if self.peek() == "#":
            self.take()
            self.skip_balanced("(", ")")
        instance = name(self.take())
        self.take("(")
        connections = {}
        while self.peek() != ")":
            token = self.take()
            if token == ",":
                continue
            if token != ".":
                self.fail(f"instance {instance} of {cell} connects by position")
            pin = name(self.take())
            self.take("(")
            connections[pin] = [] if self.peek() == ")" else self.parse_expression()
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append(Instance(name(cell), instance, connections))

    def parse_expression(self):
        """Bits of a connection, most significant first; None stands for a constant bit."""
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.parse_expression())
                token = self.take()
                if token == "}":
                    return bits
                if token != ",":
                    self.fail(f"unexpected '{token}' in a concatenation")
        if CONSTANT.fullmatch(token):
            width = int(token.split("'")[0]) if "'" in token and token.split("'")[0] else 1
            return [None] * width
        if not self.is_name(token):
            self.fail(f"unexpected '{token}' in a connection")
        net = name(token)
        if self.peek() != "[":
            return [("whole", net)]
        self.take("[")
        msb = self.take()
        if self.peek() == ":":
            self.take()
            lsb = self.take()
            self.take("]")
            msb, lsb = int(msb), int(lsb)
            step = -1 if msb >= lsb else 1
            return [f"{net}[{index}]" for index in range(msb, lsb + step, step)]
        self.take("]")
        return [f"{net}[{msb}]"]


def name(token):
    return token[1:] if token.startswith("\\") else token


def expand(module, bits):
    """Replace a whole bus named by a connection with its bits."""
    result = []
    for bit in bits:
        if isinstance(bit, tuple):
            result.extend(module.bits(bit[1]))
        else:
            result.append(bit)
    return result


def pin_bits(definition, pin, bits):
    """Pairs of (pin bit, net bit) for one connection of an instance of a defined module."""
    names = definition.bits(pin) if definition else [pin]
    if len(names) != len(bits):
        if len(names) == 1 and len(bits) == 1:
            return [(names[0], bits[0])]
        raise NetlistError(f"pin {pin} of {definition.name if definition else '?'} has {len(names)} bits "
                           f"and a connection of {len(bits)}")
    return list(zip(names, bits))
