"""Reader of flat gate-level Verilog, one bit a net."""

import gzip
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")


class Net:
    """Union-find over net bits, so that assigns join their two sides."""

    def __init__(self, is_port):
        self.parent = {}
        self.is_port = is_port

    def find(self, bit):
        parent = self.parent
        root = bit
        while parent.get(root, root) != root:
            root = parent[root]
        while parent.get(bit, bit) != root:
            parent[bit], bit = root, parent[bit]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # a port bit stays the root, so a chain's end is named by its port
        if self.is_port(second):
            first, second = second, first
        self.parent[second] = first


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.nets = Net(lambda bit: bit.split("[")[0] in self.ports)

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def constant_bits(token):
    width, _, rest = token.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "")
    value = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base]) if not re.search("[xXzZ]", digits) else 0
    width = int(width)
    return [f"const{(value >> index) & 1}" for index in range(width - 1, -1, -1)]


def unescape(token):
    return token[1:] if token.startswith("\\") else token


class Parser:
    def __init__(self, text):
        self.tokens = TOKEN.findall(strip_comments(text))
        self.at = 0

    def peek(self):
        return self.tokens[self.at] if self.at < len(self.tokens) else None

    def take(self, expected=None):
        token = self.tokens[self.at]
        if expected is not None and token != expected:
            raise ValueError(f"expected {expected!r}, found {token!r} at token {self.at}")
        self.at += 1
        return token

    def skip_to(self, token):
        while self.take() != token:
            pass

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if "'" in token:
            return constant_bits(token)
        if token[0].isdigit():
            return [f"const{int(token) & 1}"]
        name = unescape(token)
        if self.peek() == "[":
            self.take("[")
            first = int(self.take())
            if self.peek() == ":":
                self.take(":")
                second = int(self.take())
                self.take("]")
                step = -1 if first >= second else 1
                return [f"{name}[{index}]" for index in range(first, second + step, step)]
            self.take("]")
            return [f"{name}[{first}]"]
        return module.bits(name)

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() != "module":
                continue
            module = Module(unescape(self.take()))
            if self.peek() == "(":
                self.take("(")
                while self.peek() != ")":
                    token = self.take()
                    if token != ",":
                        module.port_order.append(unescape(token))
                self.take(")")
            self.take(";")
            self.body(module)
            found[module.name] = module
        return found

    def body(self, module):
        while True:
            token = self.take()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                declared = self.range()
                while True:
                    name = unescape(self.take())
                    if declared is not None:
                        module.ranges[name] = declared
                    if token in ("input", "output", "inout"):
                        module.ports[name] = token
                    if self.take() == ";":
                        break
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            elif token in ("parameter", "localparam", "defparam", "specify", "timeunit", "timeprecision"):
                self.skip_to(";")
            else:
                master = unescape(token)
                if self.peek() == "#":
                    self.take("#")
                    self.take("(")
                    depth = 1
                    while depth:
                        step = self.take()
                        depth += {"(": 1, ")": -1}.get(step, 0)
                name = unescape(self.take())
                self.take("(")
                pins = {}
                while self.peek() != ")":
                    if self.take() != ".":
                        continue
                    pin = unescape(self.take())
                    self.take("(")
                    pins[pin] = [] if self.peek() == ")" else self.expression(module)
                    self.take(")")
                self.take(")")
                self.take(";")
                module.instances.append((master, name, pins))


def read_modules(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        return Parser(handle.read()).modules()


def read_lef_directions(paths):
    """Output pins of each macro in the given LEF files."""
    outputs = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[0] == "PIN" and macro:
                    pin = words[1].split("[")[0]
                elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return outputs
