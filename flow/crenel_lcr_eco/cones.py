"""Finds the registers and outputs whose logic differs between two synthesized netlists of the top,
and writes the edits that put the new logic of those cones into the routed database."""

import argparse
import os
import random
import re
import subprocess
import sys
import tempfile

# LIBERTY

def read_liberty(paths):
    """Cell name -> (inputs, outputs {pin: function or None}, sequential)."""
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = group_body(text, match.end() - 1)
            inputs, outputs = [], {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                pin_body = group_body(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
                if direction and direction.group(1) == "input":
                    inputs.append(pin.group(1))
                elif direction and direction.group(1) == "output":
                    outputs[pin.group(1)] = function.group(1) if function else None
            for bus in re.finditer(r"\n\s*bus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                bus_body = group_body(body, bus.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", bus_body)
                if direction and direction.group(1) == "output":
                    outputs[bus.group(1)] = None
                elif direction:
                    inputs.append(bus.group(1))
            sequential = bool(re.search(r"\n\s*(ff|latch|statetable)\s*\(", body))
            cells[name] = (inputs, outputs, sequential)
    return cells


def group_body(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    raise ValueError("unbalanced braces in Liberty")


def python_function(function):
    """A Liberty function as a Python expression on integers used as bit vectors."""
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "MASK", expression)
    return compile(expression, function, "eval")

# NETLIST

class Netlist:
    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
        if not module:
            raise ValueError(f"{path}: no module")
        self.name = module.group(1)
        body = module.group(3)
        self.inputs, self.outputs = [], []
        self.instances = {}          # name -> (master, {pin: [bits]})
        buses = {}
        statements = split_statements(body)
        for statement in statements:
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ("input", "output", "inout", "wire"):
                bits = declared_bits(words[1])
                if "[" in words[1].split("]")[0]:
                    for bit in bits:
                        buses.setdefault(bit.rsplit("[", 1)[0], []).append(bit)
                if words[0] == "input":
                    self.inputs.extend(bits)
                elif words[0] == "output":
                    self.outputs.extend(bits)
                continue
            if words[0] == "assign":
                raise ValueError(f"{path}: assign statements are not supported: {statement[:80]}")
            instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not instance:
                raise ValueError(f"{path}: unparsed statement: {statement[:80]}")
            master, name, connections = instance.groups()
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(", connections):
                expression = paren_body(connections, pin.end() - 1)
                pins[pin.group(1)] = [bit for part in expression_bits(expression) for bit in buses.get(part, [part])]
            self.instances[unescape(name)] = (master, pins)


def split_statements(body):
    statements, depth, start = [], 0, 0
    index = 0
    while index < len(body):
        character = body[index]
        if character == "\\":
            while index < len(body) and not body[index].isspace():
                index += 1
            continue
        if character == "(":
            depth += 1
        elif character == ")":
            depth -= 1
        elif character == ";" and depth == 0:
            statements.append(body[start:index].strip())
            start = index + 1
        index += 1
    return statements


def paren_body(text, open_index):
    depth = 0
    index = open_index
    while index < len(text):
        character = text[index]
        if character == "\\":
            while index < len(text) and not text[index].isspace():
                index += 1
            continue
        if character == "(":
            depth += 1
        elif character == ")":
            depth -= 1
            if depth == 0:
                return text[open_index + 1:index]
        index += 1
    raise ValueError("unbalanced parentheses in netlist")


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def declared_bits(text):
    text = text.strip()
    width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", text, re.S)
    names = width.group(3) if width else text
    bits = []
    for name in names.split(","):
        name = unescape(name.strip())
        if not name:
            continue
        if width:
            high, low = int(width.group(1)), int(width.group(2))
            step = -1 if high >= low else 1
            bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
        else:
            bits.append(name)
    return bits


def expression_bits(expression):
    """The bits of a connection, most significant first; constants as 'const:0' or 'const:1'."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for part in split_concatenation(expression[1:-1]):
            bits.extend(expression_bits(part))
        return bits
    constant = re.match(r"(\d+)'([bh])([0-9a-fA-FxXzZ_]+)$", expression)
    if constant:
        width, base, digits = int(constant.group(1)), constant.group(2), constant.group(3).replace("_", "")
        value = int(digits, 2 if base == "b" else 16)
        return [f"const:{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]
    if expression.startswith("\\"):
        return [expression[1:].strip()]
    select = re.match(r"(\S+)\s*\[(\d+)\]$", expression)
    if select:
        return [f"{select.group(1)}[{select.group(2)}]"]
    return [expression]


def split_concatenation(text):
    parts, start, index = [], 0, 0
    while index < len(text):
        if text[index] == "\\":
            while index < len(text) and not text[index].isspace():
                index += 1
            continue
        if text[index] == ",":
            parts.append(text[start:index])
            start = index + 1
        index += 1
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip()]

# CONES

class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}             # net -> ("cell", instance, pin) or ("port", name)
        self.sinks = {}              # (instance, pin) or ("port", name) -> net
        for port in netlist.inputs:
            self.driver[port] = ("port", port)
        for name, (master, pins) in netlist.instances.items():
            inputs, outputs, _ = self.cell(master)
            for pin, bits in pins.items():
                if pin in outputs:
                    for index, bit in enumerate(bits):
                        self.driver[bit] = ("cell", name, pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]")
        for name, (master, pins) in netlist.instances.items():
            if not self.combinational(master):
                inputs, _, _ = self.cell(master)
                for pin, bits in pins.items():
                    if pin in inputs:
                        for index, bit in enumerate(bits):
                            key = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                            self.sinks[(name, key)] = bit
        for port in netlist.outputs:
            self.sinks[("port", port)] = port

    def cell(self, master):
        if master not in self.cells:
            raise ValueError(f"no Liberty view of {master}")
        return self.cells[master]

    def combinational(self, master):
        inputs, outputs, sequential = self.cell(master)
        return not sequential and outputs and all(function is not None for function in outputs.values())

    def boundary(self, net):
        """The key of a cone input: a register, macro or port output, or a constant."""
        if net.startswith("const:"):
            return net
        source = self.driver.get(net)
        if source is None:
            return "const:0"         # undriven, as sign-off reads it
        if source[0] == "port":
            return f"port:{source[1]}"
        master = self.netlist.instances[source[1]][0]
        if self.combinational(master) and self.cell(master)[0]:
            return None
        if self.combinational(master):
            function = self.cell(master)[1][source[2]]
            return f"const:{1 if function.strip() == '1' else 0}"
        return f"pin:{source[1]}:{source[2]}"

    def cone(self, net, gates, leaves):
        """Collects the combinational gates behind a net and the keys of its inputs."""
        stack = [net]
        while stack:
            net = stack.pop()
            key = self.boundary(net)
            if key is not None:
                leaves.add(key)
                continue
            name = self.driver[net][1]
            if name in gates:
                continue
            gates.add(name)
            master, pins = self.netlist.instances[name]
            for pin in self.cell(master)[0]:
                stack.extend(pins.get(pin, []))

    def shape(self, net, cache):
        """A hash of the cone's gates and wiring down to its inputs."""
        if net in cache:
            return cache[net]
        key = self.boundary(net)
        if key is not None:
            result = hash(key)
        else:
            _, name, pin = self.driver[net]
            master, pins = self.netlist.instances[name]
            result = hash((master, pin) + tuple(self.shape(pins[input_pin][0], cache) if pins.get(input_pin) else 0
                                                for input_pin in self.cell(master)[0]))
        cache[net] = result
        return result

    def smt(self, net, prefix, lines, leaves, done):
        """SMT-LIB definitions of the cone's nets, named with a prefix, and the name of the net."""
        key = self.boundary(net)
        if key is not None:
            if key.startswith("const:"):
                return "true" if key == "const:1" else "false"
            leaves.add(key)
            return smt_name("leaf", key)
        name = smt_name(prefix, net)
        if name in done:
            return name
        done.add(name)
        _, instance, pin = self.driver[net]
        master, pins = self.netlist.instances[instance]
        scope = {}
        for input_pin in self.cell(master)[0]:
            scope[input_pin] = self.smt(pins[input_pin][0], prefix, lines, leaves, done) if pins.get(input_pin) else "false"
        lines.append(f"(define-fun {name} () Bool {smt_expression(self.cell(master)[1][pin], scope)})")
        return name

    def evaluate(self, net, values, cache):
        """The net's value over the random words given to the cone inputs."""
        if net in cache:
            return cache[net]
        key = self.boundary(net)
        if key is not None:
            result = values[key] if not key.startswith("const:") else (MASK if key == "const:1" else 0)
        else:
            _, name, pin = self.driver[net]
            master, pins = self.netlist.instances[name]
            function = FUNCTIONS.setdefault((master, pin), python_function(self.cell(master)[1][pin]))
            scope = {"MASK": MASK}
            for input_pin in self.cell(master)[0]:
                scope[input_pin] = self.evaluate(pins[input_pin][0], values, cache) if pins.get(input_pin) else 0
            result = eval(function, {}, scope) & MASK
        cache[net] = result
        return result


def smt_name(prefix, text):
    return "|" + prefix + ":" + text.replace("|", "_").replace("\\", "_") + "|"


def smt_expression(function, scope):
    """A Liberty function in SMT-LIB, by precedence: ! before * before ^ before +."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!*+^()]", function)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(not {primary()})"
        if token == "(":
            result = disjunction()
            take()
            return result
        if token in ("0", "1"):
            return "true" if token == "1" else "false"
        return scope[token]

    def conjunction():
        terms = [primary()]
        while peek() == "*" or (peek() is not None and peek() not in ("+", "^", ")")):
            if peek() == "*":
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else "(and " + " ".join(terms) + ")"

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        result = terms[0]
        for term in terms[1:]:
            result = f"(xor {result} {term})"
        return result

    def disjunction():
        terms = [exclusive()]
        while peek() == "+":
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else "(or " + " ".join(terms) + ")"

    return disjunction()


def prove_equal(old, new, pairs, solver):
    """Sinks whose old and new cones an SMT solver finds a difference in ('sat'); fails on 'unknown'."""
    lines = ["(set-logic QF_UF)"]
    for sink, old_net, new_net in pairs:
        body, leaves, done = [], set(), set()
        old_name = old.smt(old_net, "old", body, leaves, done)
        new_name = new.smt(new_net, "new", body, leaves, done)
        lines.append("(push 1)")
        lines.extend(f"(declare-const {smt_name('leaf', leaf)} Bool)" for leaf in sorted(leaves))
        lines.extend(body)
        lines.append(f"(assert (not (= {old_name} {new_name})))")
        lines.append("(check-sat)")
        lines.append("(pop 1)")
    with tempfile.NamedTemporaryFile("w", suffix=".smt2", delete=False) as handle:
        handle.write("\n".join(lines) + "\n")
        path = handle.name
    result = subprocess.run([solver, path], capture_output=True, text=True)
    os.unlink(path)
    answers = result.stdout.split()
    if len(answers) != len(pairs) or any(answer not in ("sat", "unsat") for answer in answers):
        sys.exit(f"the solver gave no answer for every cone: {result.stdout[:200]} {result.stderr[:200]}")
    return [sink for (sink, _, _), answer in zip(pairs, answers) if answer == "sat"]


MASK = (1 << 64) - 1
FUNCTIONS = {}


def changed_sinks(old, new, rounds, solver):
    """Sinks of the new netlist that are new, or whose cone gives other values than the old one.

    Cones of the same shape are equal. Random words, evenly and unevenly weighted, find most
    differences, and a solver proves the rest of the reshaped cones equal or finds a difference."""
    changed = []
    to_prove = []
    generator = random.Random(1)
    old_shapes, new_shapes = {}, {}
    for sink, net in sorted(new.sinks.items()):
        if sink not in old.sinks:
            changed.append((sink, "new"))
            continue
        if new.shape(net, new_shapes) == old.shape(old.sinks[sink], old_shapes):
            continue
        leaves = set()
        new.cone(net, set(), leaves)
        old.cone(old.sinks[sink], set(), leaves)
        differs = False
        for round_index in range(rounds):
            if round_index % 2:
                values = {leaf: generator.getrandbits(64) for leaf in sorted(leaves)}
            else:
                values = {}
                for leaf in sorted(leaves):
                    word = MASK
                    for _ in range(generator.randint(1, 4)):
                        word &= generator.getrandbits(64)
                    values[leaf] = word ^ (MASK if generator.random() < 0.5 else 0)
            if new.evaluate(net, values, {}) != old.evaluate(old.sinks[sink], values, {}):
                differs = True
                break
        if differs:
            changed.append((sink, "function"))
        else:
            to_prove.append((sink, old.sinks[sink], net))
    for sink in prove_equal(old, new, to_prove, solver) if to_prove else []:
        changed.append((sink, "proof"))
    print(f"cones: {len(to_prove)} reshaped cones sent to the solver")
    return sorted(changed)

# EDITS

def tcl_word(text):
    return "{" + text + "}"


def write_edits(path, old, new, changed, scan_twins, prefix):
    """Tcl lines for flow/crenel_lcr_eco/cones.tcl: new cells and nets, and the sinks to move."""
    lines = []
    gates = set()
    new_registers = []
    for sink, reason in changed:
        if sink[0] != "port" and sink[0] not in old.netlist.instances:
            if sink[0] not in new_registers:
                new_registers.append(sink[0])
    # A new register's clock, reset and enable pins join the net that an old register's same pin is
    # on in the new netlist, so that the new flops hang on existing leaves of the tree. The sibling is
    # taken from the register's own module where it can, and one that shares its clock goes first, so
    # that the reset comes from a leaf near the flops of the same clock gate.
    sibling_pins = {}
    for name in new_registers:
        master, pins = new.netlist.instances[name]
        if not new.cell(master)[2]:
            raise ValueError(f"{name} ({master}) is new but not a register; only new registers are handled")
        module = name.split(".")[0]
        for pin, bits in pins.items():
            if pin == "D" or pin not in new.cell(master)[0]:
                continue
            candidates = []
            for other, (other_master, other_pins) in sorted(new.netlist.instances.items()):
                if other in old.netlist.instances and new.cell(other_master)[2] and other_pins.get(pin) == bits \
                        and other not in new_registers:
                    rank = (other.split(".")[0] != module, other_pins.get("CLK") != pins.get("CLK"))
                    candidates.append((rank, other))
            if not candidates:
                raise ValueError(f"no existing register shares pin {pin} of {name}")
            sibling_pins[(name, pin)] = min(candidates)[1]
    for sink, reason in changed:
        if (sink[0], sink[1]) in sibling_pins:
            continue
        new.cone(new.sinks[sink], gates, set())

    net_names = {}

    def reference(net):
        key = new.boundary(net)
        if key is None:
            if net not in net_names:
                net_names[net] = f"{prefix}net_{len(net_names) + 1}"
            return "new " + net_names[net]
        if key.startswith("const:"):
            return "const " + key[6:]
        if key.startswith("port:"):
            return "port " + tcl_word(key[5:])
        _, instance, pin = key.split(":", 2)
        return "pin " + tcl_word(instance) + " " + pin

    for name in sorted(gates):
        master, pins = new.netlist.instances[name]
        inputs, outputs, _ = new.cell(master)
        connections = []
        for pin in inputs:
            if pins.get(pin):
                connections.append(f"{pin} {{{reference(pins[pin][0])}}}")
        for pin in outputs:
            if pins.get(pin):
                connections.append(f"{pin} {{{reference(pins[pin][0])}}}")
        lines.append(f"eco_cell {tcl_word(name)} {master} {{{' '.join(connections)}}}")
    for name in new_registers:
        master, pins = new.netlist.instances[name]
        connections = []
        for pin, bits in pins.items():
            if (name, pin) in sibling_pins:
                connections.append(f"{pin} {{like {tcl_word(sibling_pins[(name, pin)])} {pin}}}")
            elif bits:
                connections.append(f"{pin} {{{reference(bits[0])}}}")
        twin = scan_twins.get(master)
        if twin is None:
            raise ValueError(f"{name}: {master} has no scan twin")
        lines.append(f"eco_register {tcl_word(name)} {twin} {{{' '.join(connections)}}}")
    for sink, reason in changed:
        if sink[0] in new_registers:
            continue
        net = new.sinks[sink]
        if sink[0] == "port":
            lines.append(f"eco_port {tcl_word(sink[1])} {{{reference(net)}}} ;# {reason}")
        else:
            lines.append(f"eco_sink {tcl_word(sink[0])} {sink[1]} {{{reference(net)}}} ;# {reason}")
    with open(path, "w") as handle:
        handle.write("# Generated by flow/crenel_lcr_eco/cones.py from the two synthesized netlists.\n")
        handle.write("\n".join(lines) + "\n")
    return len(gates), new_registers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesized netlist of the routed design")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--rounds", type=int, default=16, help="64-bit random words a cone")
    parser.add_argument("--solver", default="z3", help="SMT-LIB solver command")
    parser.add_argument("--prefix", required=True, help="prefix of the new nets, the ECO's name and an underscore")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.lib)
    old = Design(Netlist(arguments.old), cells)
    new = Design(Netlist(arguments.new), cells)
    changed = changed_sinks(old, new, arguments.rounds, arguments.solver)
    removed = sorted(set(old.sinks) - set(new.sinks))
    if removed:
        sys.exit(f"sinks gone from the new netlist, which this ECO does not handle: {removed[:10]}")
    if not changed:
        sys.exit("the two netlists differ in no cone")
    scan_twins = {"sg13g2_dfrbp_1": "sg13g2_sdfrbp_1", "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
                  "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2"}
    gate_count, registers = write_edits(arguments.output, old, new, changed, scan_twins, arguments.prefix)
    for sink, reason in changed:
        print(f"changed: {sink[0]} {sink[1]} ({reason})")
    print(f"cones: {len(changed)} sinks, {gate_count} gates, {len(registers)} new registers")


if __name__ == "__main__":
    main()
