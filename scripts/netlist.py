"""Flat gate-level Verilog read into instances, ports and nets."""
import gzip
import re

TOKEN = re.compile(
    r"(?P<space>\s+)|(?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|`[^\n]*)|(?P<escaped>\\\S+)"
    r"|(?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)|(?P<mark>.)",
    re.S,
)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


class Statement:
    """One statement: its tokens and its place in the text."""

    def __init__(self, tokens, start, end):
        self.tokens = tokens
        self.start = start
        self.end = end


def statements(text):
    """Statements of the text, split at semicolons and at endmodule."""
    tokens = []
    start = None
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        if start is None:
            start = match.start()
        value = match.group(kind)
        tokens.append(value)
        if value == ";" or value == "endmodule":
            yield Statement(tokens, start, match.end())
            tokens = []
            start = None
    if tokens:
        yield Statement(tokens, start, len(text))


def expression_bits(tokens, widths):
    """Net names of a connection, one for each bit, most significant first."""
    parts = []
    depth = 0
    current = []
    inner = tokens[1:-1] if tokens and tokens[0] == "{" and tokens[-1] == "}" else tokens
    for token in inner:
        if token == "," and depth == 0:
            parts.append(current)
            current = []
            continue
        if token in "[{(":
            depth += 1
        elif token in "]})":
            depth -= 1
        current.append(token)
    if current:
        parts.append(current)
    bits = []
    for part in parts:
        text = "".join(part)
        if len(part) == 1 and part[0] in widths and widths[part[0]] is not None:
            high, low = widths[part[0]]
            step = -1 if high >= low else 1
            bits.extend(f"{part[0]}[{index}]" for index in range(high, low + step, step))
        elif re.fullmatch(r"\d*'[sS]?[bB][01xXzZ_]+", text):
            digits = text.split("'")[1].lstrip("sS")[1:].replace("_", "")
            size = text.split("'")[0]
            if size:
                digits = digits.rjust(int(size), "0")[-int(size):]
            bits.extend(f"1'b{digit}" for digit in digits)
        else:
            bits.append(text)
    return bits


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Netlist:
    """Top module of a flat netlist: ports, instances with pin to net, and assigns."""

    def __init__(self, path):
        with open_text(path) as handle:
            self.text = handle.read()
        self.ports = {}
        self.port_order = []
        self.widths = {}
        self.instances = []
        self.assigns = []
        self.module = None
        self.header = None
        self.port_statements = {}
        for statement in statements(self.text):
            self._read(statement)

    def _read(self, statement):
        tokens = statement.tokens
        first = tokens[0]
        if first == "module":
            self.module = tokens[1]
            self.header = statement
            self.port_order = [t for t in tokens[2:] if t not in "(),;"]
        elif first in DECLARATIONS:
            width = None
            rest = tokens[1:-1]
            if rest and rest[0] in ("wire", "reg", "logic"):
                rest = rest[1:]
            if rest and rest[0] == "[":
                close = rest.index("]")
                high, low = "".join(rest[1:close]).split(":")
                width = (int(high), int(low))
                rest = rest[close + 1:]
            for name in (t for t in rest if t != ","):
                self.widths[name] = width
                if first in ("input", "output", "inout"):
                    self.ports[name] = first
                    self.port_statements[name] = statement
        elif first == "assign":
            equals = tokens.index("=")
            self.assigns.append((tokens[1:equals], tokens[equals + 1:-1], statement))
        elif first in ("endmodule", "timescale", "`timescale"):
            pass
        elif len(tokens) > 3 and tokens[2] == "(":
            pins = {}
            index = 3
            while index < len(tokens) and tokens[index] == ".":
                pin = tokens[index + 1]
                depth = 0
                end = index + 2
                while True:
                    if tokens[end] == "(":
                        depth += 1
                    elif tokens[end] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                pins[pin] = tokens[index + 3:end]
                index = end + 1
                if tokens[index] == ",":
                    index += 1
            instance = Instance(first, tokens[1], pins)
            instance.statement = statement
            self.instances.append(instance)

    def port_bits(self, name):
        width = self.widths.get(name)
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def bits(self, tokens):
        return expression_bits(tokens, self.widths)

    def pin_bits(self, instance, pin):
        return expression_bits(instance.pins.get(pin, []), self.widths)


def lef_outputs(paths):
    """Output pins of every macro in the LEF files, by macro name."""
    outputs = {}
    for path in paths:
        macro = pin = None
        with open_text(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return outputs


SCAN_FLOP = re.compile(r"^SDF[HL]x")
PASSING = re.compile(r"^(BUF|HB|CKBUF)")
INVERTING = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")


class Connectivity:
    """Driver of every net bit, with assigns followed back to their source."""

    def __init__(self, design, outputs):
        self.design = design
        self.driver = {}
        for instance in design.instances:
            if instance.cell not in outputs:
                raise KeyError(f"no LEF gives the pins of {instance.cell}")
            for pin in outputs[instance.cell]:
                for bit in design.pin_bits(instance, pin):
                    self.driver[bit] = (instance, pin)
        self.alias = {}
        for left, right, _ in design.assigns:
            for target, source in zip(design.bits(left), design.bits(right)):
                self.alias[target] = source

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def single(self, instance, pin):
        bits = self.design.pin_bits(instance, pin)
        return bits[0] if len(bits) == 1 else ""

    def chain(self, index):
        """Flops of scan chain index from scan_in to scan_out, the inversions
        on the way, and what breaks it (None for a whole chain)."""
        design = self.design
        start = f"scan_in[{index}]"
        net = f"scan_out[{index}]"
        flops = []
        inversions = 0
        visited = set()
        problem = None
        while True:
            net = self.resolve(net)
            if net == start:
                break
            if design.ports.get(net.split("[")[0]) == "input":
                problem = f"reaches the input {net}"
                break
            if net.startswith("1'b"):
                place = f"the SI pin of {flops[-1].name}" if flops else f"scan_out[{index}]"
                problem = f"{place} is tied to {net}"
                break
            found = self.driver.get(net)
            if found is None:
                problem = f"net {net} has no driver"
                break
            instance, pin = found
            if id(instance) in visited:
                problem = f"loops at {instance.name}"
                break
            visited.add(id(instance))
            if SCAN_FLOP.match(instance.cell):
                flops.append(instance)
                inversions += pin == "QN"
                net = self.single(instance, "SI")
            elif PASSING.match(instance.cell):
                net = self.single(instance, "A")
            elif INVERTING.match(instance.cell):
                inversions += 1
                net = self.single(instance, "A")
            else:
                problem = f"net {net} is driven by {instance.cell} {instance.name}"
                break
        flops.reverse()
        return flops, inversions, problem

    def clock(self, flop):
        """Clock port of a flop behind buffers, inverters and clock gates, and
        the edge that it takes there (rise or fall)."""
        net = self.single(flop, "CLK")
        inversions = 0
        for _ in range(256):
            net = self.resolve(net)
            if self.design.ports.get(net) == "input":
                rising = flop.cell.startswith("SDFH") != (inversions % 2 == 1)
                return net, "rise" if rising else "fall"
            found = self.driver.get(net)
            if found is None:
                return None, None
            instance, _ = found
            if PASSING.match(instance.cell):
                net = self.single(instance, "A")
            elif INVERTING.match(instance.cell):
                inversions += 1
                net = self.single(instance, "A")
            elif CLOCK_GATE.match(instance.cell):
                net = self.single(instance, "CLK")
            else:
                return None, None
        return None, None
