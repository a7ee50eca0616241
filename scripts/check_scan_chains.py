#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import shlex
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

MAX_CHAIN = 400
EXTRA_BITS = 8
SHIFT_PERIOD_NS = 40

KIT_LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

# Pins held during the shift. Every other input of the cone is driven unknown.
DEFAULT_HOLD = {"scan_en": 1, "scan_mode": 1, "core_rst_n": 1, "apb_rst_n": 1}


class Failure(Exception):
    pass


# LIBERTY

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[A-Za-z_0-9.\-+!\[\]\']+|[(){}:;,]', re.S)


def liberty_tokens(text):
    position = 0
    tokens = []
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            raise Failure(f"Liberty: cannot read {text[position:position + 40]!r}")
        position = match.end()
        token = match.group()
        if token[0].isspace() or token.startswith("/*") or token == "\\\n":
            continue
        tokens.append(token)
    return tokens


def parse_liberty(text):
    """Groups as (kind, arguments, attributes, children)."""
    tokens = liberty_tokens(text)
    index = 0

    def group_body():
        nonlocal index
        attributes, children = {}, []
        while tokens[index] != "}":
            name = tokens[index]
            if tokens[index + 1] == ":":
                value = tokens[index + 2]
                index += 3
                while tokens[index] not in (";", "}") and tokens[index + 1] != ":":
                    value += " " + tokens[index]
                    index += 1
                if tokens[index] == ";":
                    index += 1
                attributes[name] = value.strip('"')
            elif tokens[index + 1] == "(":
                index += 2
                arguments = []
                while tokens[index] != ")":
                    if tokens[index] != ",":
                        arguments.append(tokens[index].strip('"'))
                    index += 1
                index += 1
                if tokens[index] == "{":
                    index += 1
                    inner_attributes, inner_children = group_body()
                    index += 1
                    children.append((name, arguments, inner_attributes, inner_children))
                elif tokens[index] == ";":
                    index += 1
                    attributes.setdefault(name, arguments)
                else:
                    attributes.setdefault(name, arguments)
            else:
                raise Failure(f"Liberty: unexpected {name!r} near {' '.join(tokens[index:index + 6])}")
        return attributes, children

    if tokens[1] != "(":
        raise Failure("Liberty: no library group")
    while tokens[index] != "{":
        index += 1
    index += 1
    _, children = group_body()
    return children


class Expression:
    """A Liberty boolean function, kept as a tree of ('or'|'and'|'xor'|'not'|'pin'|'const', ...)."""

    TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z_0-9\[\]]*|[01]|[!'()*&+|^])")

    def __init__(self, text):
        self.text = text
        self.tokens = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = self.TOKEN.match(text, position)
            if not match:
                raise Failure(f"Liberty: cannot read function {self.text!r}")
            self.tokens.append(match.group(1))
            position = match.end()
            while position < len(text) and text[position].isspace():
                position += 1
        self.index = 0
        self.tree = self.parse_or()
        if self.index != len(self.tokens):
            raise Failure(f"Liberty: cannot read function {self.text!r}")

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def parse_or(self):
        terms = [self.parse_and()]
        while self.peek() in ("+", "|"):
            self.index += 1
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else ("or", *terms)

    def parse_and(self):
        terms = [self.parse_xor()]
        while self.peek() is not None and self.peek() not in ("+", "|", ")"):
            if self.peek() in ("*", "&"):
                self.index += 1
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else ("and", *terms)

    def parse_xor(self):
        terms = [self.parse_unary()]
        while self.peek() == "^":
            self.index += 1
            terms.append(self.parse_unary())
        return terms[0] if len(terms) == 1 else ("xor", *terms)

    def parse_unary(self):
        token = self.peek()
        if token is None:
            raise Failure(f"Liberty: function {self.text!r} ends early")
        self.index += 1
        if token == "!":
            node = ("not", self.parse_unary())
        elif token == "(":
            node = self.parse_or()
            if self.peek() != ")":
                raise Failure(f"Liberty: unbalanced function {self.text!r}")
            self.index += 1
        elif token in ("0", "1"):
            node = ("const", token)
        elif re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            raise Failure(f"Liberty: unexpected {token!r} in {self.text!r}")
        while self.peek() == "'":
            self.index += 1
            node = ("not", node)
        return node

    def pins(self, node=None):
        node = node or self.tree
        if node[0] == "pin":
            return {node[1]}
        if node[0] == "const":
            return set()
        return set().union(*(self.pins(child) for child in node[1:]))

    def verilog(self, rename=lambda name: name, node=None):
        node = node or self.tree
        kind = node[0]
        if kind == "pin":
            return rename(node[1])
        if kind == "const":
            return f"1'b{node[1]}"
        if kind == "not":
            return f"~({self.verilog(rename, node[1])})"
        operator = {"or": " | ", "and": " & ", "xor": " ^ "}[kind]
        return "(" + operator.join(self.verilog(rename, child) for child in node[1:]) + ")"


class Cell:
    def __init__(self, name, attributes, children):
        self.name = name
        self.inputs, self.outputs, self.functions, self.three_state = [], [], {}, {}
        self.kind = "comb"
        self.state = None
        self.gate = None
        for kind, arguments, pin_attributes, _ in children:
            if kind == "pin":
                direction = pin_attributes.get("direction")
                for pin in arguments:
                    if direction == "input":
                        self.inputs.append(pin)
                    elif direction in ("output", "inout"):
                        self.outputs.append(pin)
                        if "function" in pin_attributes:
                            self.functions[pin] = Expression(pin_attributes["function"])
                        elif "state_function" in pin_attributes:
                            self.functions[pin] = Expression(pin_attributes["state_function"])
                        if "three_state" in pin_attributes:
                            self.three_state[pin] = Expression(pin_attributes["three_state"])
                    if pin_attributes.get("clock_gate_clock_pin") in ("true", True):
                        self.gate = dict(self.gate or {}, clock=pin)
                    if pin_attributes.get("clock_gate_enable_pin") in ("true", True):
                        self.gate = dict(self.gate or {}, enable=pin)
                    if pin_attributes.get("clock_gate_test_pin") in ("true", True):
                        self.gate = dict(self.gate or {}, test=pin)
                    if pin_attributes.get("clock_gate_out_pin") in ("true", True):
                        self.gate = dict(self.gate or {}, out=pin)
            elif kind in ("ff", "latch"):
                self.kind = kind
                self.state = (arguments, {key: Expression(value) for key, value in pin_attributes.items()
                                          if key in ("next_state", "clocked_on", "clear", "preset", "enable", "data_in")},
                              {key: pin_attributes[key] for key in ("clear_preset_var1", "clear_preset_var2")
                               if key in pin_attributes})
        if "clock_gating_integrated_cell" in attributes:
            self.kind = "gate"
            self.gate = dict(self.gate or {}, style=attributes["clock_gating_integrated_cell"])
            if not {"clock", "enable", "out"} <= set(self.gate):
                raise Failure(f"Liberty: clock gate {name} lacks a clock, enable or output pin")
        self.scan = self.kind == "ff" and {"SCD", "SCE"} <= set(self.inputs)

    def output_sense(self, pin):
        """For a flop: True where the output is the state, False where it is the inverse."""
        names, _, _ = self.state
        tree = self.functions[pin].tree
        if tree == ("pin", names[0]) or (len(names) > 1 and tree == ("not", ("pin", names[1]))):
            return True
        if (len(names) > 1 and tree == ("pin", names[1])) or tree == ("not", ("pin", names[0])):
            return False
        raise Failure(f"Liberty: cannot tell the sense of {self.name}/{pin}")

    def follower(self):
        """(input, inverting) for a buffer or an inverter, else None."""
        if self.kind != "comb" or len(self.inputs) != 1 or len(self.outputs) != 1 or self.three_state:
            return None
        function = self.functions.get(self.outputs[0])
        if function is None:
            return None
        if function.tree == ("pin", self.inputs[0]):
            return self.inputs[0], False
        if function.tree == ("not", ("pin", self.inputs[0])):
            return self.inputs[0], True
        return None

    def model(self):
        ports = self.inputs + self.outputs
        lines = [f"module {self.name} ({', '.join(ports)});"]
        lines += [f"  input {pin};" for pin in self.inputs]
        lines += [f"  output {pin};" for pin in self.outputs]
        if self.kind == "gate":
            gate = self.gate
            if gate["style"] not in ("latch_posedge_precontrol", "latch_posedge"):
                raise Failure(f"no model for the clock gate style {gate['style']} of {self.name}")
            enable = gate["enable"] + (f" | {gate['test']}" if "test" in gate else "")
            lines += ["  reg enabled;",
                      f"  always @(*) if (!{gate['clock']}) enabled = {enable};",
                      f"  assign {gate['out']} = {gate['clock']} & enabled;"]
        elif self.kind in ("ff", "latch"):
            names, expressions, options = self.state
            state = names[0]
            lines.append(f"  reg {state};")
            clear = expressions["clear"].verilog() if "clear" in expressions else "1'b0"
            preset = expressions["preset"].verilog() if "preset" in expressions else "1'b0"
            lines += [f"  wire clear_on = {clear};", f"  wire preset_on = {preset};"]
            both = {"L": f"{state} <= 1'b0;", "H": f"{state} <= 1'b1;", "X": f"{state} <= 1'bx;",
                    "N": ";", "T": f"{state} <= ~{state};"}.get(options.get("clear_preset_var1", "L"), f"{state} <= 1'b0;")
            if self.kind == "ff":
                clock = expressions["clocked_on"].verilog()
                lines += [f"  wire clock_on = {clock};",
                          "  always @(posedge clock_on or posedge clear_on or posedge preset_on)",
                          f"    if (clear_on && preset_on) {both}",
                          f"    else if (clear_on) {state} <= 1'b0;",
                          f"    else if (preset_on) {state} <= 1'b1;",
                          f"    else {state} <= {expressions['next_state'].verilog()};"]
            else:
                lines += [f"  wire enable_on = {expressions['enable'].verilog()};",
                          "  always @(*)",
                          f"    if (clear_on && preset_on) {both.replace('<=', '=')}",
                          f"    else if (clear_on) {state} = 1'b0;",
                          f"    else if (preset_on) {state} = 1'b1;",
                          f"    else if (enable_on) {state} = {expressions['data_in'].verilog()};"]
            inverse = names[1] if len(names) > 1 else None

            def rename(name):
                return f"~{state}" if name == inverse else name
            for pin in self.outputs:
                lines.append(f"  assign {pin} = {self.functions[pin].verilog(rename)};")
        else:
            for pin in self.outputs:
                if pin not in self.functions:
                    raise Failure(f"Liberty gives no function for {self.name}/{pin}")
                value = self.functions[pin].verilog()
                if pin in self.three_state:
                    value = f"({self.three_state[pin].verilog()}) ? 1'bz : {value}"
                lines.append(f"  assign {pin} = {value};")
        lines.append("endmodule")
        return "\n".join(lines)


def read_liberty(paths):
    cells = {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise Failure(f"cannot read {path}: {error.strerror}")
        for kind, arguments, attributes, children in parse_liberty(text):
            if kind == "cell":
                cells[arguments[0]] = Cell(arguments[0], attributes, children)
    if not cells:
        raise Failure("the Liberty files hold no cell")
    return cells


# NETLIST

VERILOG_TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\\\S+|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|[A-Za-z_][A-Za-z_0-9$]*|\d+|.", re.S)


def verilog_tokens(text):
    for match in VERILOG_TOKEN.finditer(text):
        token = match.group()
        if token[0].isspace() or token.startswith("//") or token.startswith("/*"):
            continue
        yield token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []                # names in order
        self.directions = {}           # name -> input/output/inout
        self.ranges = {}               # name -> (msb, lsb) of vectors
        self.instances = []            # (master, name, {pin: [bits]})
        self.assigns = []              # ([bits], [bits])

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def constant_bits(token):
    width, _, value = token.partition("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if base == "s":
        base, digits = digits[0].lower(), digits[1:]
    width = int(width) if width else 32
    if base == "b":
        bits = list(digits)
    elif base == "h":
        bits = [bit for digit in digits for bit in (list("xxxx") if digit in "xX" else list("zzzz") if digit in "zZ"
                                                     else list(f"{int(digit, 16):04b}"))]
    elif base == "d":
        bits = list(bin(int(digits))[2:])
    else:
        bits = [bit for digit in digits for bit in f"{int(digit, 8):03b}"]
    bits = ["0"] * max(0, width - len(bits)) + bits[-width:]
    return ["'" + bit.lower() for bit in bits]


def parse_netlist(text, path):
    tokens = list(verilog_tokens(text))
    modules = {}
    index = 0

    def expect(value):
        nonlocal index
        if tokens[index] != value:
            raise Failure(f"{path}: expected {value!r} but found {tokens[index]!r} near {' '.join(tokens[index - 5:index + 5])}")
        index += 1

    def name_of(token):
        return token if token.startswith("\\") else token

    def expression(module):
        nonlocal index
        token = tokens[index]
        if token == "{":
            index += 1
            bits = []
            while True:
                bits += expression(module)
                if tokens[index] == ",":
                    index += 1
                    continue
                expect("}")
                return bits
        if "'" in token:
            index += 1
            return constant_bits(token)
        index += 1
        name = name_of(token)
        if tokens[index] == "[":
            index += 1
            first = int(tokens[index])
            index += 1
            if tokens[index] == ":":
                second = int(tokens[index + 1])
                index += 2
                expect("]")
                step = -1 if first >= second else 1
                return [f"{name}[{bit}]" for bit in range(first, second + step, step)]
            expect("]")
            return [f"{name}[{first}]"]
        return module.bits(name)

    while index < len(tokens):
        if tokens[index] != "module":
            raise Failure(f"{path}: unexpected {tokens[index]!r} outside a module")
        index += 1
        module = Module(name_of(tokens[index]))
        index += 1
        if tokens[index] == "(":
            index += 1
            while tokens[index] != ")":
                if tokens[index] != ",":
                    module.ports.append(name_of(tokens[index]))
                index += 1
            index += 1
        expect(";")
        while tokens[index] != "endmodule":
            keyword = tokens[index]
            if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                index += 1
                span = None
                if tokens[index] == "[":
                    span = (int(tokens[index + 1]), int(tokens[index + 3]))
                    index += 5
                while tokens[index] != ";":
                    if tokens[index] != ",":
                        name = name_of(tokens[index])
                        if span:
                            module.ranges[name] = span
                        if keyword in ("input", "output", "inout"):
                            module.directions[name] = keyword
                    index += 1
                index += 1
            elif keyword == "assign":
                index += 1
                left = expression(module)
                expect("=")
                right = expression(module)
                expect(";")
                if len(left) != len(right):
                    raise Failure(f"{path}: assign of {len(right)} bits to {len(left)} in {module.name}")
                module.assigns.append((left, right))
            else:
                master = name_of(keyword)
                index += 1
                if tokens[index] == "#":
                    raise Failure(f"{path}: parameters on instance of {master} are not read")
                name = name_of(tokens[index])
                index += 1
                expect("(")
                pins = {}
                while tokens[index] != ")":
                    if tokens[index] == ",":
                        index += 1
                        continue
                    if tokens[index] != ".":
                        raise Failure(f"{path}: {module.name}/{name} connects pins by position")
                    pin = name_of(tokens[index + 1])
                    index += 2
                    expect("(")
                    pins[pin] = [] if tokens[index] == ")" else expression(module)
                    expect(")")
                index += 1
                expect(";")
                module.instances.append((master, name, pins))
        index += 1
        modules[module.name] = module
    return modules


class Design:
    """The flattened netlist: nets are integers, cells are (path, master, {pin: net})."""

    def __init__(self, modules, top, library, macro_patterns):
        self.modules, self.library, self.macro_patterns = modules, library, macro_patterns
        self.parent = []
        self.names = []
        self.cells = []
        self.opaque = []
        self.constants = {}
        if top not in modules:
            raise Failure(f"the netlist has no module {top}")
        module = modules[top]
        self.ports = {}
        scope = {}
        for port in module.ports:
            if port not in module.directions:
                raise Failure(f"{top}: port {port} has no direction")
            for bit in module.bits(port):
                scope[bit] = self.new_net(bit)
                self.ports[bit] = (module.directions[port], scope[bit])
        self.expand(module, "", scope)
        self.finish()

    def new_net(self, name):
        self.parent.append(len(self.parent))
        self.names.append(name)
        return len(self.parent) - 1

    def find(self, net):
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[max(first, second)] = min(first, second)

    def net(self, scope, prefix, bit):
        if bit.startswith("'"):
            if bit not in self.constants:
                self.constants[bit] = self.new_net(bit)
            return self.constants[bit]
        if bit not in scope:
            scope[bit] = self.new_net(prefix + bit)
        return scope[bit]

    def expand(self, module, prefix, scope):
        for left, right in module.assigns:
            for first, second in zip(left, right):
                self.join(self.net(scope, prefix, first), self.net(scope, prefix, second))
        for master, name, pins in module.instances:
            path = prefix + name
            if master in self.modules:
                child = self.modules[master]
                inner = {}
                for pin, bits in pins.items():
                    wanted = child.bits(pin)
                    if len(bits) != len(wanted):
                        raise Failure(f"{path}: pin {pin} gets {len(bits)} bits, {master} has {len(wanted)}")
                    for bit, inner_bit in zip(bits, wanted):
                        inner[inner_bit] = self.net(scope, prefix, bit)
                self.expand(child, path + "/", inner)
            elif master in self.library:
                cell = self.library[master]
                connected = {}
                for pin, bits in pins.items():
                    if len(bits) > 1:
                        raise Failure(f"{path}: pin {pin} of {master} gets {len(bits)} bits")
                    if pin not in cell.inputs and pin not in cell.outputs:
                        raise Failure(f"{path}: {master} has no pin {pin}")
                    if bits:
                        connected[pin] = self.net(scope, prefix, bits[0])
                self.cells.append((path, master, connected))
            elif any(fnmatch.fnmatchcase(master, pattern) for pattern in self.macro_patterns):
                connected = {}
                for pin, bits in pins.items():
                    for position, bit in enumerate(bits):
                        connected[f"{pin}[{len(bits) - 1 - position}]" if len(bits) > 1 else pin] = self.net(scope, prefix, bit)
                self.opaque.append((path, master, connected))
            else:
                raise Failure(f"{path}: no netlist or Liberty cell for {master} (give its netlist with --block)")

    def finish(self):
        self.ports = {bit: (direction, self.find(net)) for bit, (direction, net) in self.ports.items()}
        self.cells = [(path, master, {pin: self.find(net) for pin, net in pins.items()}) for path, master, pins in self.cells]
        self.opaque = [(path, master, {pin: self.find(net) for pin, net in pins.items()}) for path, master, pins in self.opaque]
        self.constants = {value: self.find(net) for value, net in self.constants.items()}
        self.driver, self.loads = {}, defaultdict(list)
        for bit, (direction, net) in self.ports.items():
            if direction == "input":
                self.driver[net] = ("port", bit)
            else:
                self.loads[net].append(("port", bit))
        for value, net in self.constants.items():
            self.driver[net] = ("const", value)
        for index, (path, master, pins) in enumerate(self.cells):
            cell = self.library[master]
            for pin, net in pins.items():
                if pin in cell.outputs:
                    if net in self.driver and self.driver[net][0] == "cell":
                        other = self.cells[self.driver[net][1]]
                        raise Failure(f"net {self.names[net]} has two drivers, {path} and {other[0]}")
                    self.driver[net] = ("cell", index, pin)
                else:
                    self.loads[net].append(("cell", index, pin))
        for index, (path, master, pins) in enumerate(self.opaque):
            for pin, net in pins.items():
                self.loads[net].append(("opaque", index, pin))

    def cell(self, index):
        path, master, pins = self.cells[index]
        return path, self.library[master], pins


# TRACING

def scan_targets(design, net, inverted=False, seen=None):
    """Scan data inputs and output ports that a net reaches through buffers and inverters."""
    seen = seen if seen is not None else set()
    if net in seen:
        return []
    seen.add(net)
    found = []
    for load in design.loads.get(net, []):
        if load[0] == "port":
            found.append((("port", load[1]), inverted))
        elif load[0] == "opaque":
            path, master, _ = design.opaque[load[1]]
            found.append((("opaque", f"{path}/{load[2]}"), inverted))
        else:
            _, cell, pins = design.cell(load[1])
            follower = cell.follower()
            if follower and load[2] == follower[0] and cell.outputs[0] in pins:
                found += scan_targets(design, pins[cell.outputs[0]], inverted ^ follower[1], seen)
            elif cell.scan and load[2] == "SCD":
                found.append((("flop", load[1]), inverted))
    return found


def source_of(design, net, through_gates):
    """The port or cell output that drives a net, through buffers, inverters and optionally clock gates."""
    inverted = False
    for _ in range(10000):
        driver = design.driver.get(net)
        if driver is None:
            return ("undriven", design.names[net]), inverted
        if driver[0] != "cell":
            return driver, inverted
        path, cell, pins = design.cell(driver[1])
        follower = cell.follower()
        if follower and follower[0] in pins:
            net, inverted = pins[follower[0]], inverted ^ follower[1]
        elif through_gates and cell.kind == "gate" and cell.gate["clock"] in pins:
            net = pins[cell.gate["clock"]]
        else:
            return ("cell", path, cell.name, driver[2]), inverted
    raise Failure(f"the driver of {design.names[net]} loops")


def describe(source):
    kind = source[0]
    if kind == "port":
        return source[1]
    if kind == "const":
        return f"constant {source[1][1:]}"
    if kind == "cell":
        return f"{source[1]} ({source[2]}/{source[3]})"
    return f"undriven net {source[1]}"


def flops_of(design):
    return [index for index, (_, master, _) in enumerate(design.cells) if design.library[master].kind in ("ff", "latch")]


def clock_domain(design, index):
    path, cell, pins = design.cell(index)
    names = cell.state[1]["clocked_on"].pins() if cell.kind == "ff" else cell.state[1]["enable"].pins()
    if len(names) != 1 or next(iter(names)) not in pins:
        return f"unclocked {cell.name}"
    pin = next(iter(names))
    source, inverted = source_of(design, pins[pin], True)
    edge = cell.state[1]["clocked_on"].tree[0] == "not" if cell.kind == "ff" else False
    return f"{describe(source)}{' falling' if inverted ^ edge else ''}"


def trace_chains(design, report):
    """Each chain as a list of (flop index, inverted at its scan data input), its end and its output parity."""
    scan_inputs = sorted((bit for bit, (direction, _) in design.ports.items()
                          if direction == "input" and re.fullmatch(r"scan_in\[\d+\]", bit)),
                         key=lambda bit: int(bit[8:-1]))
    if not scan_inputs:
        raise Failure("the level has no scan_in port")
    chains = {}
    member = {}
    for bit in scan_inputs:
        number = int(bit[8:-1])
        flops, inverted, net = [], False, design.ports[bit][1]
        problem = None
        while True:
            targets = scan_targets(design, net, inverted)
            scan = [(target, parity) for target, parity in targets if target[0] == "flop"
                    or (target[0] == "port" and re.fullmatch(r"scan_out\[\d+\]", target[1]))]
            last = design.cells[flops[-1][0]][0] if flops else bit
            if not scan:
                boxes = [target[1] for target, _ in targets if target[0] == "opaque"]
                problem = (f"breaks after {last}: it reaches no scan data input and no scan_out"
                           + (f", only {', '.join(boxes[:3])}" if boxes else ""))
                break
            if len(scan) > 1:
                names = [design.cells[target[1]][0] if target[0] == "flop" else target[1] for target, _ in scan]
                problem = f"forks after {last} into {', '.join(names[:4])}"
                break
            (kind, where), inverted = scan[0]
            if kind == "port":
                if where != f"scan_out[{number}]":
                    problem = f"ends at {where}"
                break
            if where in member:
                problem = f"reaches {design.cells[where][0]} again (already in chain {member[where]})"
                break
            member[where] = number
            flops.append((where, inverted))
            _, cell, pins = design.cell(where)
            outputs = [(pins[pin], not cell.output_sense(pin)) for pin in cell.outputs if pin in pins]
            reached = []
            for output, flipped in outputs:
                reached += [(output, inverted ^ flipped)]
            if len(reached) == 1:
                net, inverted = reached[0]
            else:
                # Both outputs are used: the chain goes on from whichever reaches a scan target.
                onward = [(output, parity) for output, parity in reached
                          if any(target[0] == "flop" or (target[0] == "port" and target[1].startswith("scan_out"))
                                 for target, _ in scan_targets(design, output, parity))]
                if len(onward) != 1:
                    problem = f"forks at the two outputs of {design.cells[where][0]}"
                    break
                net, inverted = onward[0]
        chains[number] = {"flops": flops, "problem": problem, "parity": inverted}
        domains = sorted({clock_domain(design, index) for index, _ in flops})
        chains[number]["domains"] = domains
        report(number, chains[number])
    return chains, member


def check_structure(design, chains, member):
    failures = []
    for number, chain in sorted(chains.items()):
        if chain["problem"]:
            failures.append(f"chain {number} {chain['problem']}")
        if len(chain["flops"]) > MAX_CHAIN:
            failures.append(f"chain {number} holds {len(chain['flops'])} flops, over {MAX_CHAIN}")
        if len(chain["domains"]) > 1:
            failures.append(f"chain {number} mixes clock domains: {', '.join(chain['domains'])}")
        if not chain["flops"]:
            failures.append(f"chain {number} holds no flop")

    left_out = [design.cells[index][0] for index in flops_of(design) if index not in member]
    if left_out:
        failures.append(f"{len(left_out)} flops or latches are in no chain: {', '.join(left_out[:6])}")

    scan_enable = [bit for bit, (direction, _) in design.ports.items() if bit == "scan_en" and direction == "input"]
    if not scan_enable:
        failures.append("the level has no scan_en input")
    else:
        wrong = []
        for index, (path, master, pins) in enumerate(design.cells):
            cell = design.library[master]
            if cell.scan:
                pin = "SCE"
            elif cell.kind == "gate" and "test" in cell.gate:
                pin = cell.gate["test"]
            else:
                continue
            if pin not in pins:
                wrong.append(f"{path} ({pin} open)")
                continue
            source, inverted = source_of(design, pins[pin], False)
            if source != ("port", "scan_en") or inverted:
                wrong.append(f"{path} ({pin} from {'inverted ' if inverted else ''}{describe(source)})")
        if wrong:
            failures.append(f"{len(wrong)} scan flops or clock gates take no scan_en: {', '.join(wrong[:6])}")
    return failures


# SIMULATION

def cone(design, chains):
    """Cells on which the shift depends: each chain flop but its functional data input, and all that drives the rest."""
    wanted, nets, ports = set(), [], set()
    for chain in chains.values():
        for index, _ in chain["flops"]:
            wanted.add(index)
    for bit, (direction, net) in design.ports.items():
        if direction != "input" and re.fullmatch(r"scan_out\[\d+\]", bit):
            nets.append(net)
            ports.add(bit)
    pending = list(wanted)
    for index in pending:
        _, cell, pins = design.cell(index)
        nets += [net for pin, net in pins.items() if pin in cell.inputs and not (cell.scan and pin == "D")]
    seen = set()
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = design.driver.get(net)
        if driver is None:
            continue
        if driver[0] == "port":
            ports.add(driver[1])
            continue
        if driver[0] != "cell":
            continue
        index = driver[1]
        if index not in wanted:
            wanted.add(index)
            _, cell, pins = design.cell(index)
            nets += [net for pin, net in pins.items() if pin in cell.inputs and not (cell.scan and pin == "D")]
    return wanted, ports


def safe(name):
    return re.sub(r"\W", "_", name)


def write_simulation(design, chains, folder, hold):
    folder.mkdir(parents=True, exist_ok=True)
    wanted, ports = cone(design, chains)
    masters = sorted({design.cells[index][1] for index in wanted})
    (folder / "cells.v").write_text("// Written by scripts/check_scan_chains.py from the Liberty files.\n"
                                    "`timescale 1ns/1ps\n" + "\n\n".join(design.library[name].model() for name in masters) + "\n")

    clocks = sorted({chain_domain.split()[0] for chain in chains.values() for chain_domain in chain["domains"]})
    for clock in clocks:
        if clock not in design.ports:
            raise Failure(f"a chain is clocked from {clock}, not from an input port")

    driven = {}
    for index in sorted(wanted):
        _, _, pins = design.cells[index]
        cell = design.library[design.cells[index][1]]
        for pin, net in pins.items():
            if pin in cell.outputs:
                driven[net] = True

    inputs = sorted(bit for bit in ports if design.ports[bit][0] == "input")
    outputs = sorted(bit for bit in ports if design.ports[bit][0] != "input")
    lines = ["// Written by scripts/check_scan_chains.py: the cells that the scan shift depends on.",
             "`timescale 1ns/1ps",
             f"module scan_cone ({', '.join(safe(bit) for bit in inputs + outputs)});"]
    lines += [f"  input {safe(bit)};" for bit in inputs]
    lines += [f"  output {safe(bit)};" for bit in outputs]
    used = set()
    body = []
    for index in sorted(wanted):
        path, master, pins = design.cells[index]
        cell = design.library[master]
        connections = []
        for pin in cell.inputs + cell.outputs:
            if cell.scan and pin == "D":
                connections.append(f".{pin}(1'bx)")
            elif pin in pins:
                connections.append(f".{pin}(n{pins[pin]})")
                used.add(pins[pin])
        body.append(f"  {master} c{index} ({', '.join(connections)});  // {path}")
    for value, net in design.constants.items():
        if net in used:
            body.append(f"  assign n{net} = 1'b{value[1:]};")
            driven[net] = True
    for bit in inputs:
        net = design.ports[bit][1]
        body.append(f"  assign n{net} = {safe(bit)};")
        used.add(net)
        driven[net] = True
    for bit in outputs:
        net = design.ports[bit][1]
        body.append(f"  assign {safe(bit)} = n{net};")
        used.add(net)
    for net in sorted(used):
        lines.append(f"  wire n{net};")
    for net in sorted(used - set(driven)):
        body.append(f"  assign n{net} = 1'bx;  // undriven: {design.names[net]}")
    lines += body + ["endmodule"]
    (folder / "cone.v").write_text("\n".join(lines) + "\n")

    # TESTBENCH
    numbers = sorted(chains)
    longest = max(len(chains[number]["flops"]) for number in numbers)
    cycles = 2 * longest + EXTRA_BITS
    tb = ["// Written by scripts/check_scan_chains.py: shifts a pattern through every chain at once.",
          "`timescale 1ns/1ps", "module scan_tb;", "  reg clock = 1'b0;", "  integer cycle, errors;"]
    connections = []
    for bit in inputs:
        if bit in clocks:
            connections.append(f".{safe(bit)}(clock)")
        elif re.fullmatch(r"scan_in\[\d+\]", bit):
            connections.append(f".{safe(bit)}(scan_in[{bit[8:-1]}])")
        elif bit in hold:
            connections.append(f".{safe(bit)}(1'b{hold[bit]})")
        else:
            connections.append(f".{safe(bit)}(1'bx)")
    for bit in outputs:
        connections.append(f".{safe(bit)}(scan_out[{bit[9:-1]}])")
    width = max(numbers) + 1
    tb += [f"  reg [{width - 1}:0] scan_in;", f"  wire [{width - 1}:0] scan_out;",
           f"  scan_cone dut ({', '.join(connections)});"]
    for number in numbers:
        pattern = pattern_bits(number, cycles)
        tb.append(f"  localparam [{cycles - 1}:0] PATTERN_{number} = {cycles}'b{''.join(map(str, reversed(pattern)))};")
    tb += [f"  always #{SHIFT_PERIOD_NS // 2} clock = ~clock;", "  initial begin", "    errors = 0;",
           f"    scan_in = {width}'b0;", f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin"]
    for number in numbers:
        tb.append(f"      scan_in[{number}] = PATTERN_{number}[cycle];")
    tb += ["      @(posedge clock);", "      @(negedge clock);"]
    for number in numbers:
        length, parity = len(chains[number]["flops"]), int(chains[number]["parity"])
        tb += [f"      if (cycle >= {length - 1} && scan_out[{number}] !== (PATTERN_{number}[cycle - {length - 1}] ^ 1'b{parity})) begin",
               "        errors = errors + 1;",
               f"        if (errors <= 20) $display(\"chain {number}: cycle %0d scan_out %b, expected %b\", cycle, scan_out[{number}], "
               f"PATTERN_{number}[cycle - {length - 1}] ^ 1'b{parity});",
               "      end"]
    tb += ["    end",
           "    if (errors == 0) $display(\"SCAN SHIFT PASS: %0d chains, %0d cycles\", " + f"{len(numbers)}, {cycles});",
           "    else begin",
           "      $display(\"SCAN SHIFT FAIL: %0d wrong bits\", errors);",
           "      $fatal(1);",
           "    end",
           "    $finish;", "  end", "endmodule"]
    (folder / "scan_tb.v").write_text("\n".join(tb) + "\n")
    (folder / "files.f").write_text("\n".join(str((folder / name).resolve()) for name in ("cells.v", "cone.v", "scan_tb.v")) + "\n")
    return len(wanted), cycles


def pattern_bits(number, length):
    """0011 and 0101 runs, then bits of a 16-bit LFSR seeded by the chain number."""
    bits = [0, 0, 1, 1, 0, 1, 0, 1]
    state = 0xACE1 ^ (number * 0x9E37 & 0xFFFF) or 1
    while len(bits) < length:
        bit = (state ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
        state = (state >> 1) | (bit << 15)
        bits.append(bit)
    return bits[:length]


def simulate(folder, command, timeout):
    words = shlex.split(command)
    if not words:
        raise Failure("SCAN_SIM is empty")
    if Path(words[0]).name == "verilator":
        build = folder / "obj"
        steps = [words + ["--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-assign", "unique",
                          "--x-initial", "unique", "-f", str((folder / "files.f").resolve()), "--top-module", "scan_tb",
                          "-Mdir", str(build.resolve()), "-j", "4"],
                 [str((build / "Vscan_tb").resolve()), "+verilator+rand+reset+2"]]
    else:
        steps = [words + ["-f", str((folder / "files.f").resolve()), "--top", "scan_tb"]]
    output = ""
    for step in steps:
        try:
            result = subprocess.run(step, cwd=folder, capture_output=True, text=True, timeout=timeout)
        except FileNotFoundError:
            raise Failure(f"the simulator {step[0]} is not installed")
        except subprocess.TimeoutExpired:
            raise Failure(f"the simulation did not end in {timeout} s")
        output += result.stdout + result.stderr
        (folder / "sim.log").write_text(output)
        if result.returncode != 0:
            break
    lines = [line for line in output.splitlines() if "SCAN SHIFT" in line or line.startswith("chain ")]
    passed = result.returncode == 0 and any(line.startswith("SCAN SHIFT PASS") for line in lines)
    return passed, lines, result.returncode


def main():
    parser = argparse.ArgumentParser(description="Traces and shifts every scan chain of a level's gate netlist.")
    parser.add_argument("level", help="top module of the level")
    parser.add_argument("netlist", help="the level's final or placed netlist")
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block inside the level")
    parser.add_argument("--liberty", action="append", default=[], help="standard-cell Liberty (default: the kit's typical)")
    parser.add_argument("--macro", action="append", default=["RM_IHPSG13_*"], help="masters kept as opaque boxes")
    parser.add_argument("--hold", action="append", default=[], help="NAME=0|1, an input held during the shift")
    parser.add_argument("--build", default="build/checks", help="folder for the testbench and its log")
    parser.add_argument("--no-sim", action="store_true", help="trace the chains only")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    failures = []
    try:
        liberty = arguments.liberty
        if not liberty:
            if not os.environ.get("PDK_ROOT"):
                raise Failure("PDK_ROOT is not set and no --liberty was given")
            liberty = [str(Path(os.environ["PDK_ROOT"]) / KIT_LIBERTY)]
        library = read_liberty(liberty)
        modules = {}
        for path in [arguments.netlist, *arguments.block]:
            try:
                text = Path(path).read_text()
            except OSError as error:
                raise Failure(f"cannot read {path}: {error.strerror}")
            modules.update(parse_netlist(text, path))
        design = Design(modules, arguments.level, library, arguments.macro)

        def report(number, chain):
            inverted = " inverted" if chain["parity"] else ""
            print(f"chain {number:2d}: {len(chain['flops']):4d} flops, {', '.join(chain['domains']) or 'no clock'}{inverted}"
                  + (f"  BROKEN: {chain['problem']}" if chain["problem"] else ""))

        chains, member = trace_chains(design, report)
        flops = flops_of(design)
        print(f"{arguments.level}: {len(design.cells)} cells, {len(flops)} flops and latches, {len(member)} in {len(chains)} chains")
        failures += check_structure(design, chains, member)

        if failures:
            print("the shift is not simulated while the structure fails")
        elif arguments.no_sim:
            print("the shift is not simulated (--no-sim)")
        else:
            command = os.environ.get("SCAN_SIM")
            if not command:
                raise Failure("SCAN_SIM, the simulator's command, is not set")
            hold = dict(DEFAULT_HOLD)
            for entry in arguments.hold:
                name, _, value = entry.partition("=")
                if value not in ("0", "1"):
                    raise Failure(f"--hold {entry}: give NAME=0 or NAME=1")
                hold[name] = int(value)
            folder = Path(arguments.build) / f"scan_{arguments.level}"
            cells, cycles = write_simulation(design, chains, folder, hold)
            print(f"simulating {cells} cells over {cycles} shift cycles in {folder}")
            passed, lines, code = simulate(folder, command, arguments.timeout)
            for line in lines[:25]:
                print(f"  {line}")
            if not passed:
                failures.append(f"the shift simulation failed (exit {code}); see {folder / 'sim.log'}")
    except Failure as failure:
        failures.append(str(failure))
    except (IndexError, ValueError, KeyError) as error:
        failures.append(f"an input could not be read ({type(error).__name__}: {error})")

    for failure in failures:
        print(f"SCAN CHAINS FAIL: {failure}")
    if not failures:
        print("SCAN CHAINS PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
