import hashlib
import random
import re

# LIBERTY

class LibCell:
    def __init__(self, name):
        self.name = name
        self.inputs = []         # pin names, buses as their base name
        self.outputs = {}        # pin -> function AST, or None where the output has no function
        self.clocks = set()
        self.buses = set()
        self.sequential = False
        self.area = 0.0

    def combinational(self):
        return not self.sequential and bool(self.outputs) and all(f is not None for f in self.outputs.values())


LIBERTY_TOKEN = re.compile(r'(\w+)\s*\(([^(){}]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;', re.S)


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
        stack = []
        for match in LIBERTY_TOKEN.finditer(text):
            if match.group(1):
                kind, name = match.group(1), match.group(2).strip().strip('"')
                stack.append([kind, name, {}])
                if kind == "cell":
                    cells[name] = LibCell(name)
                elif kind in ("ff", "latch", "statetable") and len(stack) >= 2 and stack[-2][0] == "cell":
                    cells[stack[-2][1]].sequential = True
                continue
            if match.group(0) == "}":
                if not stack:
                    raise ValueError(f"{path}: unbalanced braces")
                kind, name, attributes = stack.pop()
                if kind in ("pin", "bus") and stack and stack[-1][0] == "cell":
                    cell = cells[stack[-1][1]]
                    direction = attributes.get("direction")
                    if kind == "bus":
                        cell.buses.add(name)
                    if attributes.get("clock") == "true":
                        cell.clocks.add(name)
                    if direction == "input":
                        cell.inputs.append(name)
                    elif direction == "output":
                        function = attributes.get("function")
                        cell.outputs[name] = parse_function(function) if function and kind == "pin" else None
                elif kind == "cell":
                    cell = cells[name]
                    cell.area = float(attributes.get("area", 0.0))
                continue
            if stack:
                stack[-1][2][match.group(3)] = match.group(4).strip().strip('"')
    return cells

# BOOLEAN FUNCTIONS
# A Liberty function as a tree of ('var', name), ('const', 0 or 1), ('not', x), and ('and' | 'or' | 'xor', x, y, ...).

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!*&+|^()']", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        terms = [primary()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else ("and",) + tuple(terms)

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else ("xor",) + tuple(terms)

    def disjunction():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("or",) + tuple(terms)

    tree = disjunction()
    if peek() is not None:
        raise ValueError(f"unparsed function {text}")
    return tree


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return ~evaluate(tree[1], values, mask) & mask
    results = [evaluate(term, values, mask) for term in tree[1:]]
    value = results[0]
    for other in results[1:]:
        value = value & other if kind == "and" else value | other if kind == "or" else value ^ other
    return value


def smt(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {smt(tree[1], names)})"
    return f"({kind} {' '.join(smt(term, names) for term in tree[1:])})"


def verilog(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"~{verilog(tree[1], names)}"
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + operator.join(verilog(term, names) for term in tree[1:]) + ")"

# VERILOG NETLIST

class Instance:
    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins         # pin -> [bit net names], most significant first


class Netlist:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.aliases = {}        # net -> net it is assigned from


IDENTIFIER = r"\\\S+|[A-Za-z_][\w$]*"
VERILOG_TOKEN = re.compile(r"\s*(" + IDENTIFIER + r"|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;:.=#])")


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    tokens = []
    position = 0
    while True:
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                raise ValueError(f"unreadable netlist text: {text[position:position + 60]!r}")
            return tokens
        token = match.group(1)
        tokens.append(token[1:] if token.startswith("\\") else token)
        position = match.end()


def read_netlist(path, top=None):
    tokens = tokenize(open(path).read())
    netlists = {}
    index = 0
    while index < len(tokens):
        if tokens[index] != "module":
            index += 1
            continue
        netlist, index = read_module(tokens, index + 1, path)
        netlists[netlist.name] = netlist
    if not netlists:
        raise ValueError(f"{path}: no module")
    if top is None:
        if len(netlists) != 1:
            raise ValueError(f"{path}: several modules, and no top given")
        return next(iter(netlists.values()))
    if top not in netlists:
        raise ValueError(f"{path}: no module {top}")
    return netlists[top]


def read_module(tokens, index, path):
    netlist = Netlist(tokens[index])
    buses = {}
    while tokens[index] != ";":
        index += 1
    index += 1

    def statement():
        nonlocal index
        start = index
        depth = 0
        while tokens[index] != ";" or depth:
            if tokens[index] in "({":
                depth += 1
            elif tokens[index] in ")}":
                depth -= 1
            index += 1
        index += 1
        return tokens[start:index - 1]

    def bits(words):
        """The nets of a connection, most significant first; constants as '1'b0' and '1'b1'."""
        result = []
        position = 0
        while position < len(words):
            word = words[position]
            if word in ("{", "}", ","):
                position += 1
                continue
            constant = re.match(r"(\d+)'([bBhHdD])([0-9a-fA-F_]+)$", word)
            if constant:
                width = int(constant.group(1))
                value = int(constant.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10}[constant.group(2).lower()])
                result.extend(f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1))
                position += 1
                continue
            if word.isdigit():
                raise ValueError(f"{path}: unsized constant {word}")
            if position + 1 < len(words) and words[position + 1] == "[":
                close = words.index("]", position)
                select = words[position + 2:close]
                if len(select) == 1:
                    result.append(f"{word}[{select[0]}]")
                else:
                    high, low = int(select[0]), int(select[2])
                    step = -1 if high >= low else 1
                    result.extend(f"{word}[{bit}]" for bit in range(high, low + step, step))
                position = close + 1
                continue
            result.extend(buses.get(word, [word]))
            position += 1
        return result

    while True:
        if tokens[index] == "endmodule":
            return netlist, index + 1
        words = statement()
        keyword = words[0]
        if keyword in ("input", "output", "inout", "wire"):
            names = [word for word in words[1:] if word != ","]
            declared = []
            if names and names[0] == "[":
                high, low = int(names[1]), int(names[3])
                step = -1 if high >= low else 1
                for name in names[5:]:
                    buses[name] = [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                    declared.extend(buses[name])
            else:
                declared = names
            if keyword == "input":
                netlist.inputs.extend(declared)
            elif keyword == "output":
                netlist.outputs.extend(declared)
            elif keyword == "inout":
                raise ValueError(f"{path}: inout ports are not handled")
            continue
        if keyword == "assign":
            equal = words.index("=")
            left, right = bits(words[1:equal]), bits(words[equal + 1:])
            if len(left) != len(right):
                raise ValueError(f"{path}: assign of unequal widths: {' '.join(words)}")
            for target, source in zip(left, right):
                netlist.aliases[target] = source
            continue
        master, name = words[0], words[1]
        if words[2] != "(":
            raise ValueError(f"{path}: unparsed statement: {' '.join(words[:8])}")
        pins = {}
        position = 3
        while position < len(words) - 1:
            if words[position] == ".":
                pin = words[position + 1]
                depth, end = 0, position + 2
                while True:
                    if words[end] == "(":
                        depth += 1
                    elif words[end] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                pins[pin] = bits(words[position + 3:end])
                position = end + 1
            else:
                position += 1
        netlist.instances[name] = Instance(name, master, pins)

# DESIGN GRAPH

def register_name(instance):
    """A register's name without the synthesis suffix ('u_regs.ratio[3]$_DFFE_PP0P_' -> 'u_regs.ratio[3]')."""
    return instance.split("$", 1)[0]


def pin_bits(pin, connected):
    if len(connected) == 1:
        return [pin]
    return [f"{pin}[{len(connected) - 1 - index}]" for index in range(len(connected))]


class Design:
    """A flat gate netlist with its Liberty cells: drivers, loads and an order for simulation."""

    def __init__(self, netlist, cells, held=None):
        self.netlist = netlist
        self.cells = cells
        self.held = held or {}
        self.driver = {}         # net -> ('port', name) | ('cell', instance, pin)
        self.loads = {}          # net -> [(instance, pin)] and ('port', name)
        self.alias = {}
        for target, source in netlist.aliases.items():
            self.alias[target] = source
        for name in netlist.inputs:
            self.driver[name] = ("port", name)
        for instance in netlist.instances.values():
            cell = self.cell(instance.master)
            for pin, connected in instance.pins.items():
                for bit, net in zip(pin_bits(pin, connected), connected):
                    net = self.resolve(net)
                    if pin in cell.outputs:
                        if net in self.driver and not net.startswith("1'b"):
                            raise ValueError(f"net {net} has two drivers")
                        self.driver[net] = ("cell", instance.name, bit)
                    elif pin in cell.inputs:
                        self.loads.setdefault(net, []).append((instance.name, bit))
        for name in netlist.outputs:
            self.loads.setdefault(self.resolve(name), []).append(("port", name))

    def resolve(self, net):
        seen = 0
        while net in self.alias:
            net = self.alias[net]
            seen += 1
            if seen > 1000:
                raise ValueError(f"assign loop at {net}")
        return net

    def cell(self, master):
        if master not in self.cells:
            raise ValueError(f"no Liberty view of {master}")
        return self.cells[master]

    def net_of(self, instance, bit):
        inst = self.netlist.instances[instance]
        pin = bit.split("[", 1)[0] if bit not in inst.pins else bit
        connected = inst.pins.get(pin, [])
        for name, net in zip(pin_bits(pin, connected), connected):
            if name == bit:
                return self.resolve(net)
        return None

    def source_key(self, net):
        """The free input that a net is, or None where a combinational cell drives it."""
        if net.startswith("1'b"):
            return ("const", int(net[3]))
        driver = self.driver.get(net)
        if driver is None:
            return ("const", 0)
        if driver[0] == "port":
            if driver[1] in self.held:
                return ("const", self.held[driver[1]])
            return ("port", driver[1])
        instance = self.netlist.instances[driver[1]]
        cell = self.cell(instance.master)
        if cell.combinational():
            return None
        if cell.sequential and "CLK" in cell.inputs and "D" in cell.inputs:
            return ("reg", register_name(instance.name), driver[2])
        return ("box", instance.name, driver[2])

    def order(self):
        """Combinational cells, each after the cells that drive its inputs."""
        pending = {}
        users = {}
        ready = []
        for instance in self.netlist.instances.values():
            cell = self.cell(instance.master)
            if not cell.combinational():
                continue
            count = 0
            for pin in cell.inputs:
                for net in instance.pins.get(pin, []):
                    net = self.resolve(net)
                    if self.source_key(net) is None:
                        count += 1
                        driver = self.driver[net][1]
                        users.setdefault(driver, []).append(instance.name)
            pending[instance.name] = count
            if not count:
                ready.append(instance.name)
        ordered = []
        while ready:
            name = ready.pop()
            ordered.append(name)
            for user in users.get(name, []):
                pending[user] -= 1
                if not pending[user]:
                    ready.append(user)
        if len(ordered) != len(pending):
            stuck = sorted(name for name, count in pending.items() if count)[:5]
            raise ValueError(f"combinational loop through {stuck}")
        return ordered

# RANDOM SIMULATION
# Every free input gets the same words in both netlists, drawn from its key. Words come in blocks of
# 64 vectors, and the blocks differ in how often a bit is set, so that wide ANDs and ORs also see both
# values: evenly, mostly set, mostly clear, and at a bias drawn for each input.

BLOCK_BIAS = ("even", "high", "low", "mixed")


def word_for(key, seed, blocks):
    digest = hashlib.blake2b(repr((seed, key)).encode(), digest_size=16).digest()
    generator = random.Random(digest)
    word = 0
    for block in range(blocks):
        mode = BLOCK_BIAS[block % len(BLOCK_BIAS)]
        if mode == "mixed":
            mode = generator.choice(("even", "high", "low", "rare", "often"))
        depth = {"even": 0, "high": 2, "low": 2, "rare": 4, "often": 4}[mode]
        bits = generator.getrandbits(64)
        for _ in range(depth):
            other = generator.getrandbits(64)
            bits = bits | other if mode in ("high", "often") else bits & other
        word |= bits << (64 * block)
    return word


class Simulation:
    def __init__(self, design, seed=1, blocks=64, fixed=None):
        self.design = design
        self.fixed = fixed or {}
        self.mask = (1 << (64 * blocks)) - 1
        self.seed = seed
        self.blocks = blocks
        self.value = {}
        self.words = {}
        netlist = design.netlist
        for net in list(design.driver) + list(design.loads):
            key = design.source_key(net)
            if key is not None:
                self.value[net] = self.word(key)
        for name in design.order():
            instance = netlist.instances[name]
            cell = design.cell(instance.master)
            inputs = {}
            for pin in cell.inputs:
                connected = instance.pins.get(pin)
                inputs[pin] = self.value_of(design.resolve(connected[0])) if connected else 0
            for pin, function in cell.outputs.items():
                connected = instance.pins.get(pin)
                if connected:
                    self.value[design.resolve(connected[0])] = evaluate(function, inputs, self.mask)

    def word(self, key):
        if key in self.fixed:
            return self.mask if self.fixed[key] else 0
        if key[0] == "const":
            return self.mask if key[1] else 0
        if key not in self.words:
            self.words[key] = word_for(key, self.seed, self.blocks)
        return self.words[key]

    def value_of(self, net):
        if net in self.value:
            return self.value[net]
        key = self.design.source_key(net)
        return self.word(key) if key is not None else 0

# SMT
# A net's cone as SMT-LIB definitions down to its free inputs, which two designs share by key.

def smt_key(key):
    return "|" + ":".join(str(part) for part in key).replace("|", "_").replace("\\", "_") + "|"


class ConeWriter:
    def __init__(self, design, prefix, fixed=None):
        self.design = design
        self.prefix = prefix
        self.fixed = fixed or {}
        self.lines = []
        self.defined = {}
        self.keys = set()

    def source_key(self, net):
        key = self.design.source_key(net)
        return ("const", self.fixed[key]) if key in self.fixed else key

    def net(self, net):
        net = self.design.resolve(net)
        key = self.source_key(net)
        if key is not None:
            if key[0] == "const":
                return "true" if key[1] else "false"
            self.keys.add(key)
            return smt_key(key)
        if net in self.defined:
            return self.defined[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.defined:
                stack.pop()
                continue
            _, name, pin = self.design.driver[current]
            instance = self.design.netlist.instances[name]
            cell = self.design.cell(instance.master)
            names = {}
            missing = []
            for input_pin in cell.inputs:
                connected = instance.pins.get(input_pin)
                if not connected:
                    names[input_pin] = "false"
                    continue
                source = self.design.resolve(connected[0])
                key = self.source_key(source)
                if key is not None:
                    if key[0] == "const":
                        names[input_pin] = "true" if key[1] else "false"
                    else:
                        self.keys.add(key)
                        names[input_pin] = smt_key(key)
                elif source in self.defined:
                    names[input_pin] = self.defined[source]
                else:
                    missing.append(source)
            if missing:
                stack.extend(missing)
                continue
            symbol = "|" + self.prefix + ":" + current.replace("|", "_").replace("\\", "_") + "|"
            self.lines.append(f"(define-fun {symbol} () Bool {smt(cell.outputs[pin], names)})")
            self.defined[current] = symbol
            stack.pop()
        return self.defined[net]
