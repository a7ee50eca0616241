import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as nl

FLOP_PINS = {"D", "CLK", "RESET_B", "Q"}
CLOCK_CELLS = re.compile(r"sg13g2_(buf|inv|dlygate)")


class PatchError(Exception):
    pass

# ROUTED NETLIST

def clock_source(design, net):
    """(port, branch, gated) of a clock net: the branch is the cell that the port's own net drives."""
    branch = None
    gated = False
    for _ in range(200):
        driver = design.driver.get(net)
        if driver is None:
            return None
        if driver[0] == "port":
            return driver[1], branch, gated
        instance = design.netlist.instances[driver[1]]
        if "lgcp" in instance.master:
            gated = True
            net = design.net_of(instance.name, "CLK")
        elif CLOCK_CELLS.match(instance.master):
            net = design.net_of(instance.name, "A")
        else:
            return None
        branch = instance.name
    return None


def instance_kind(design, instance):
    cell = design.cell(instance.master)
    if cell.combinational():
        return "gate"
    if cell.sequential and "CLK" in cell.inputs and "D" in cell.inputs:
        return "reg"
    return "box"


def registers_by_name(design):
    found = {}
    for instance in design.netlist.instances.values():
        if instance_kind(design, instance) == "reg":
            found[nl.register_name(instance.name)] = instance.name
    return found


def endpoints(design, ignore):
    """Endpoint key -> net: register inputs but clocks and scan pins, macro and gate inputs, output ports."""
    found = {}
    for instance in design.netlist.instances.values():
        kind = instance_kind(design, instance)
        if kind == "gate":
            continue
        cell = design.cell(instance.master)
        for pin in cell.inputs:
            if pin in cell.clocks or pin in ("SCD", "SCE") or any(fnmatch.fnmatchcase(pin, pattern) for pattern in ignore):
                continue
            connected = instance.pins.get(pin, [])
            for bit, net in zip(nl.pin_bits(pin, connected), connected):
                name = nl.register_name(instance.name) if kind == "reg" else instance.name
                found[(kind, name, bit)] = design.resolve(net)
    for port in design.netlist.outputs:
        if not any(fnmatch.fnmatchcase(port, pattern) for pattern in ignore):
            found[("port", port, "")] = design.resolve(port)
    return found

# PROOFS

def prove_pairs(new, routed, pairs, solver, timeout):
    """For each (new net, routed net, fixed new inputs): 'unsat' when proved equal, 'sat' when they differ,
    else 'unknown'."""
    if not pairs:
        return []
    lines = ["(set-logic QF_UF)"]
    for new_net, routed_net, fixed in pairs:
        new_writer = nl.ConeWriter(new, "new", fixed)
        routed_writer = nl.ConeWriter(routed, "old")
        new_symbol = new_writer.net(new_net)
        routed_symbol = routed_writer.net(routed_net)
        lines.append("(push 1)")
        for key in sorted(new_writer.keys | routed_writer.keys, key=repr):
            lines.append(f"(declare-const {nl.smt_key(key)} Bool)")
        lines.extend(new_writer.lines)
        lines.extend(routed_writer.lines)
        lines.append(f"(assert (not (= {new_symbol} {routed_symbol})))")
        lines.append("(check-sat)")
        lines.append("(pop 1)")
    with tempfile.NamedTemporaryFile("w", suffix=".smt2", delete=False) as handle:
        handle.write("\n".join(lines) + "\n")
        path = handle.name
    try:
        result = subprocess.run([solver, f"-t:{int(timeout * 1000)}", path], capture_output=True, text=True)
    except FileNotFoundError:
        raise PatchError(f"the SMT solver {solver} is not installed")
    finally:
        os.unlink(path)
    answers = result.stdout.split()
    if len(answers) != len(pairs) or any(answer not in ("sat", "unsat", "unknown") for answer in answers):
        raise PatchError(f"the solver gave no answer for every match: {result.stdout[:200]} {result.stderr[:200]}")
    return answers

# CHANGED LOGIC

class Patch:
    def __init__(self, routed, new, routed_sim, new_sim, ignore, solver, timeout, spare_prefix, log):
        self.routed = routed
        self.new = new
        self.routed_sim = routed_sim
        self.new_sim = new_sim
        self.ignore = ignore
        self.solver = solver
        self.timeout = timeout
        self.spare_prefix = spare_prefix
        self.log = log
        self.by_value = {}
        for net, value in routed_sim.value.items():
            if self.tappable(net):
                self.by_value.setdefault(value, []).append(net)
        self.refused = set()     # (new net, routed net) pairs that a proof refused
        self.refusals = {}
        self.proved = set()
        self.new_support = {}
        self.routed_support = {}
        self.context_sims = {}

    def tappable(self, net):
        driver = self.routed.driver.get(net)
        if driver is None or net.startswith("1'b"):
            return False
        if driver[0] == "port":
            return True
        instance = self.routed.netlist.instances[driver[1]]
        if "lgcp" in instance.master:
            return False
        if instance.name.startswith(self.spare_prefix):
            return instance.master == "sg13g2_tielo" or instance_kind(self.routed, instance) == "reg"
        return True

    def support(self, design, net, memo):
        """The free inputs of a net's cone."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            key = design.source_key(current)
            if key is not None:
                memo[current] = frozenset() if key[0] == "const" else frozenset([key])
                stack.pop()
                continue
            instance = design.netlist.instances[design.driver[current][1]]
            inputs = [design.resolve(instance.pins[pin][0]) for pin in design.cell(instance.master).inputs
                      if instance.pins.get(pin)]
            missing = [source for source in inputs if source not in memo]
            if missing:
                stack.extend(missing)
                continue
            memo[current] = frozenset().union(*[memo[source] for source in inputs])
            stack.pop()
        return memo[net]

    def simulation(self, context):
        """The new netlist's words with a new register held at 0 or 1, or as drawn."""
        if context is None:
            return self.new_sim
        if context not in self.context_sims:
            self.context_sims[context] = nl.Simulation(self.new, self.new_sim.seed, self.new_sim.blocks, dict([context]))
        return self.context_sims[context]

    def candidates(self, new_net, context=None):
        """Routed nets with the same words and the same inputs, nearest the logic first."""
        if self.refusals.get((context, new_net), 0) >= 4:
            return []
        value = self.simulation(context).value_of(new_net)
        support = self.support(self.new, new_net, self.new_support) - {context[0] if context else None}
        found = [net for net in self.by_value.get(value, []) if ((context, new_net), net) not in self.refused
                 and self.support(self.routed, net, self.routed_support) == support]

        def order(net):
            driver = self.routed.driver[net]
            if driver[0] == "port":
                return (0, net)
            master = self.routed.netlist.instances[driver[1]].master
            return (2 if "dlygate" in master else 1 if "buf" in master else 0, net)
        return sorted(found, key=order)

    def find(self):
        new_endpoints = endpoints(self.new, self.ignore)
        routed_endpoints = endpoints(self.routed, self.ignore)
        routed_registers = registers_by_name(self.routed)
        new_registers = registers_by_name(self.new)
        self.added = sorted(name for name in new_registers if name not in routed_registers)
        self.removed = sorted(name for name in routed_registers
                              if name not in new_registers and not name.startswith(self.spare_prefix))
        # Random words tell most differences. An endpoint that they find unchanged is proved so, since a
        # change behind a wide decode (a register address, say) escapes them.
        changed = []
        same = []
        for key, net in sorted(new_endpoints.items()):
            if key[0] == "reg" and key[1] in self.added:
                continue
            if key not in routed_endpoints:
                raise PatchError(f"the patch adds {key[0]} {key[1]} {key[2]}, which a metal-only ECO cannot place")
            if self.new_sim.value_of(net) != self.routed_sim.value_of(routed_endpoints[key]):
                changed.append(key)
            else:
                same.append(key)
        answers = prove_pairs(self.new, self.routed, [(new_endpoints[key], routed_endpoints[key], {}) for key in same],
                              self.solver, self.timeout)
        undecided = [key for key, answer in zip(same, answers) if answer == "unknown"]
        if undecided:
            raise PatchError(f"{len(undecided)} endpoints are undecided by the solver, the first {' '.join(undecided[0])}")
        proved_changed = [key for key, answer in zip(same, answers) if answer == "sat"]
        self.log(f"endpoints: {len(same)} with equal words proved, {len(proved_changed)} of them changed")
        self.changed = sorted(changed + proved_changed)
        self.routed_endpoints = routed_endpoints
        self.new_endpoints = new_endpoints
        self.routed_registers = routed_registers
        self.new_register_instances = new_registers
        self.log(f"endpoints: {len(new_endpoints)} compared, {len(self.changed)} changed, "
                 f"{len(self.added)} new registers, {len(self.removed)} registers left unread")
        self.resubstitute()

    def resubstitute(self):
        """Endpoints that read one new register and keep their old value while it is 0 take a mux on the
        register between the old net and the new value. Where the new value is the old net ORed or ANDed
        with a net of the routed top, that net serves, and the old logic is read as it is."""
        self.mux_endpoints = {}
        new_keys = {("reg", name, "Q") for name in self.added}
        for key in self.changed:
            net = self.new_endpoints[key]
            keys = self.support(self.new, net, self.new_support) & new_keys
            if len(keys) != 1:
                continue
            register = next(iter(keys))
            old = self.routed_endpoints[key]
            if self.simulation((register, 0)).value_of(net) != self.routed_sim.value_of(old):
                continue
            if prove_pairs(self.new, self.routed, [(net, old, {register: 0})], self.solver, self.timeout)[0] != "unsat":
                continue
            self.mux_endpoints[key] = (register, None, None)
            high = self.simulation((register, 1)).value_of(net)
            low = self.routed_sim.value_of(old)
            mask = self.new_sim.mask
            support = self.support(self.new, net, self.new_support) - {register}
            found = []
            for operator in ("or", "and"):
                for value, nets in self.by_value.items():
                    if (low | value if operator == "or" else low & value) == high:
                        found += [(operator, ("routed", other, False)) for other in nets
                                  if self.support(self.routed, other, self.routed_support) <= support]
            # Else the new logic nearest the register that gives the new value together with the old net.
            for other in self.nearest_to_register(net, register):
                value = self.simulation((register, 1)).value_of(other)
                for inverted in (False, True):
                    word = ~value & mask if inverted else value
                    for operator in ("or", "and"):
                        if (low | word if operator == "or" else low & word) == high:
                            found.append((operator, ("new", other, inverted)))
            for operator, other in found[:8]:
                if self.prove_joined(net, register, old, operator, other) == "unsat":
                    self.mux_endpoints[key] = (register, operator, other)
                    break
            joined = self.mux_endpoints[key]
            self.log(f"endpoint {' '.join(key)} keeps its old net while {register[1]} is 0"
                     + (f", and takes it {joined[1].upper()} {'NOT ' if joined[2][2] else ''}{joined[2][1]} "
                        f"({joined[2][0]}) while it is 1" if joined[1] else ""))

    def nearest_to_register(self, net, register):
        """Nets of a cone that depend on a register, nearest the register first."""
        cone = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in cone or self.new.source_key(current) is not None:
                continue
            if register not in self.support(self.new, current, self.new_support):
                continue
            cone.add(current)
            instance = self.new.netlist.instances[self.new.driver[current][1]]
            stack += [self.new.resolve(instance.pins[pin][0]) for pin in self.new.cell(instance.master).inputs
                      if instance.pins.get(pin)]
        order = []
        front = [self.new.net_of(self.new_register_instances[register[1]], "Q")]
        seen = set(front)
        while front:
            following = []
            for current in front:
                for load, pin in self.new.loads.get(current, []):
                    if load == "port":
                        continue
                    instance = self.new.netlist.instances[load]
                    for output, connected in instance.pins.items():
                        if output in self.new.cell(instance.master).outputs and connected:
                            target = self.new.resolve(connected[0])
                            if target in cone and target not in seen:
                                seen.add(target)
                                following.append(target)
                                order.append(target)
            front = following
        return order

    def prove_joined(self, net, register, old, operator, other):
        new_writer = nl.ConeWriter(self.new, "new", {register: 1})
        routed_writer = nl.ConeWriter(self.routed, "old")
        new_symbol = new_writer.net(net)
        kind, other_net, inverted = other
        term = new_writer.net(other_net) if kind == "new" else routed_writer.net(other_net)
        term = f"(not {term})" if inverted else term
        joined = f"({operator} {routed_writer.net(old)} {term})"
        lines = ["(set-logic QF_UF)"]
        lines += [f"(declare-const {nl.smt_key(key)} Bool)" for key in sorted(new_writer.keys | routed_writer.keys, key=repr)]
        lines += new_writer.lines + routed_writer.lines
        lines += [f"(assert (not (= {new_symbol} {joined})))", "(check-sat)"]
        with tempfile.NamedTemporaryFile("w", suffix=".smt2", delete=False) as handle:
            handle.write("\n".join(lines) + "\n")
            path = handle.name
        try:
            result = subprocess.run([self.solver, f"-t:{int(self.timeout * 1000)}", path], capture_output=True, text=True)
        finally:
            os.unlink(path)
        return result.stdout.strip()

    def cut(self):
        """Walks back from every changed endpoint until nets that the routed netlist already has."""
        while True:
            self.gates = []
            self.leaves = {}
            seen = set()
            roots = []
            for key in self.changed:
                register, operator, other = self.mux_endpoints.get(key, (None, None, None))
                if not operator:
                    roots.append(((register, 1) if register else None, self.new_endpoints[key]))
                elif other[0] == "new":
                    roots.append(((register, 1), other[1]))
            for name in self.added:
                instance = self.new.netlist.instances[self.new_register_instances[name]]
                roots.append((None, self.new.net_of(instance.name, "D")))
                gate = self.register_gate(name)
                if gate:
                    roots.append((None, self.new.net_of(gate, "GATE")))
            stack = list(roots)
            while stack:
                item = stack.pop()
                if item in seen:
                    continue
                seen.add(item)
                context, net = item
                key = self.new.source_key(net)
                if context is not None and key == context[0]:
                    self.leaves[item] = {"const": context[1]}
                    continue
                if key is not None and key[0] == "const":
                    self.leaves[item] = {"const": key[1]}
                    continue
                if key is not None and key[0] == "reg" and key[1] in self.added:
                    self.leaves[item] = {"register": key[1]}
                    continue
                candidates = self.candidates(net, context)
                if candidates:
                    self.leaves[item] = {"nets": candidates}
                    continue
                if key is not None:
                    raise PatchError(f"{net} ({' '.join(map(str, key))}) has no match in the routed netlist")
                _, instance, _ = self.new.driver[net]
                self.gates.append((context, instance))
                inst = self.new.netlist.instances[instance]
                for pin in self.new.cell(inst.master).inputs:
                    if inst.pins.get(pin):
                        stack.append((context, self.new.resolve(inst.pins[pin][0])))
            if not self.confirm():
                return

    def confirm(self):
        """Proves each cut's nearest candidates equal; a refused one is dropped and the cut done again."""
        pairs = []
        items = []
        for item, leaf in sorted(self.leaves.items(), key=repr):
            if "nets" not in leaf:
                continue
            context, net = item
            for routed_net in leaf["nets"][:4]:
                if (item, routed_net) not in self.proved:
                    pairs.append((net, routed_net, dict([context]) if context else {}))
                    items.append((item, routed_net))
        answers = prove_pairs(self.new, self.routed, pairs, self.solver, self.timeout)
        again = False
        for (item, routed_net), answer in zip(items, answers):
            if answer == "unsat":
                self.proved.add((item, routed_net))
            else:
                self.refused.add((item, routed_net))
                self.refusals[item] = self.refusals.get(item, 0) + 1
                again = True
        for item, leaf in self.leaves.items():
            if "nets" in leaf:
                leaf["nets"] = [routed_net for routed_net in leaf["nets"][:4] if (item, routed_net) in self.proved]
        self.log(f"matches: {len(pairs)} proved anew, {sum(answer != 'unsat' for answer in answers)} refused")
        return again

    def register_gate(self, name):
        instance = self.new.netlist.instances[self.new_register_instances[name]]
        clock = self.new.net_of(instance.name, "CLK")
        driver = self.new.driver.get(clock)
        if driver and driver[0] == "cell" and "lgcp" in self.new.netlist.instances[driver[1]].master:
            return driver[1]
        return None

    def register_clock(self, name):
        """The clock port and branch that a new register must hang on, free-running."""
        gate = self.register_gate(name)
        if gate:
            if gate not in self.routed.netlist.instances:
                raise PatchError(f"{name} sits behind a new clock gate {gate}, which a metal-only ECO cannot add")
            source = clock_source(self.routed, self.routed.net_of(gate, "CLK"))
            if source is None:
                raise PatchError(f"the clock of gate {gate} cannot be traced to a port")
            return source[0], source[1], gate
        instance = self.new.netlist.instances[self.new_register_instances[name]]
        clock = self.new.net_of(instance.name, "CLK")
        module = name.rsplit(".", 1)[0]
        votes = {}
        for other, other_instance in self.new_register_instances.items():
            if other in self.added or other not in self.routed_registers:
                continue
            if self.new.net_of(other_instance, "CLK") != clock:
                continue
            source = clock_source(self.routed, self.routed.net_of(self.routed_registers[other], "CLK"))
            if source:
                weight = 1000 if other.rsplit(".", 1)[0] == module else 1
                votes[source[:2]] = votes.get(source[:2], 0) + weight
        if not votes:
            raise PatchError(f"no routed register shares the clock of {name}")
        (port, branch), _ = max(votes.items(), key=lambda item: item[1])
        return port, branch, None

    def spare_flops(self):
        flops = {}
        for instance in self.routed.netlist.instances.values():
            if not instance.name.startswith(self.spare_prefix) or instance_kind(self.routed, instance) != "reg":
                continue
            source = clock_source(self.routed, self.routed.net_of(instance.name, "CLK"))
            reset = self.routed.net_of(instance.name, "RESET_B")
            flops[instance.name] = {"clock": source, "reset": self.routed_sim.value_of(reset) if reset else None}
        return flops

# PATCH MODULE

def write_patch(patch, directory, log):
    new = patch.new
    mask = patch.new_sim.mask
    inputs = {}
    names = {}
    words = {}

    def name_of(item):
        if item in names:
            return names[item]
        context, net = item
        leaf = patch.leaves.get(item)
        if leaf is not None and "const" in leaf:
            return f"1'b{leaf['const']}"
        if leaf is not None:
            port = f"leaf_{len(inputs)}"
            inputs[port] = item
            names[item] = port
            words[port] = patch.routed_sim.value_of(net) if context == "routed" else patch.simulation(context).value_of(net)
            return port
        names[item] = f"n_{len(names)}"
        return names[item]

    body = []
    for context, instance in sorted(set(patch.gates), key=repr):
        inst = new.netlist.instances[instance]
        cell = new.cell(inst.master)
        pin_names = {pin: name_of((context, new.resolve(inst.pins[pin][0]))) if inst.pins.get(pin) else "1'b0"
                     for pin in cell.inputs}
        for pin, function in cell.outputs.items():
            if inst.pins.get(pin):
                output = name_of((context, new.resolve(inst.pins[pin][0])))
                body.append(f"  assign {output} = {nl.verilog(function, pin_names)};")

    outputs = []
    for key in patch.changed:
        net = patch.new_endpoints[key]
        endpoint = routed_endpoint(patch, key)
        register, operator, other = patch.mux_endpoints.get(key, (None, None, None))
        output = next((item for item in outputs if item["net"] == net and not item.get("register")), None)
        if output is None:
            output = {"port": f"out_{len(outputs)}", "net": net, "endpoints": [], "word": patch.new_sim.value_of(net)}
            outputs.append(output)
            if register:
                # The old net while the new register is 0, the new logic with it held at 1 otherwise.
                old = patch.routed_endpoints[key]
                patch.leaves[("routed", old)] = {"nets": [old]}
                q_net = new.net_of(patch.new_register_instances[register[1]], "Q")
                patch.leaves.setdefault((None, q_net), {"register": register[1]})
                select = name_of((None, q_net))
                if operator:
                    kind, other_net, inverted = other
                    if kind == "routed":
                        patch.leaves[("routed", other_net)] = {"nets": [other_net]}
                        term = name_of(("routed", other_net))
                    else:
                        term = name_of(((register, 1), other_net))
                    term = f"~{term}" if inverted else term
                    high = f"({name_of(('routed', old))} {'|' if operator == 'or' else '&'} {term})"
                else:
                    high = name_of(((register, 1), net))
                body.append(f"  assign {output['port']} = {select} ? {high} : {name_of(('routed', old))};")
            else:
                body.append(f"  assign {output['port']} = {name_of((None, net))};")
        output["endpoints"].append(endpoint)

    spare_flops = patch.spare_flops()
    registers = []
    for name in patch.added:
        instance = new.netlist.instances[patch.new_register_instances[name]]
        extra = set(instance.pins) - FLOP_PINS
        if extra or new.cell(instance.master).outputs.keys() != {"Q"}:
            raise PatchError(f"new register {name} ({instance.master}) is not a plain flop with D, CLK, RESET_B and Q")
        port, branch, gate = patch.register_clock(name)
        reset_net = new.net_of(instance.name, "RESET_B")
        reset = patch.new_sim.value_of(reset_net) if reset_net else mask
        fitting = sorted(flop for flop, info in spare_flops.items()
                         if info["clock"] and info["clock"][0] == port and info["clock"][1] == branch
                         and not info["clock"][2] and info["reset"] == reset)
        q_net = new.net_of(instance.name, "Q")
        d_net = new.net_of(instance.name, "D")
        word = patch.new_sim.value_of(d_net)
        port_name = f"out_{len(outputs)}"
        if gate:
            # The gate's enable chooses between the new value and the flop's own output.
            patch.leaves.setdefault((None, q_net), {"register": name})
            enable_net = new.net_of(gate, "GATE")
            body.append(f"  assign {port_name} = {name_of((None, enable_net))} ? {name_of((None, d_net))} : "
                        f"{name_of((None, q_net))};")
            enable = patch.new_sim.value_of(enable_net)
            word = (enable & word) | (~enable & patch.new_sim.value_of(q_net) & mask)
        else:
            body.append(f"  assign {port_name} = {name_of((None, d_net))};")
        q_port = names.get((None, q_net))
        outputs.append({"port": port_name, "net": None, "register": name, "endpoints": [], "word": word})
        registers.append({"name": name, "master": instance.master, "clock": port, "branch": branch, "gate": gate,
                          "d": port_name, "q": q_port, "spares": fitting})
        if not fitting:
            log(f"register {name}: no spare flop on the free {port} branch {branch} with its reset")
    for register in registers:
        q_net = new.net_of(patch.new_register_instances[register["name"]], "Q")
        register["q"] = names.get((None, q_net))

    leaves = []
    for port, item in inputs.items():
        leaf = patch.leaves[item]
        leaves.append({"port": port, "net": item[1], "nets": leaf.get("nets", []), "register": leaf.get("register"),
                       "word": f"{words[port]:x}"})
    for output in outputs:
        output["word"] = f"{output['word']:x}"

    lines = [f"module eco_patch ({', '.join(list(inputs) + [output['port'] for output in outputs])});"]
    lines += [f"  input {port};" for port in inputs]
    lines += [f"  output {output['port']};" for output in outputs]
    internal = sorted({name for name in names.values() if name.startswith("n_")}, key=lambda name: int(name[2:]))
    lines += [f"  wire {name};" for name in internal]
    lines += body
    lines.append("endmodule")
    with open(os.path.join(directory, "patch.v"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    description = {"blocks": patch.new_sim.blocks, "leaves": leaves, "outputs": outputs, "registers": registers,
                   "changed": [list(key) for key in patch.changed], "gates": len(set(patch.gates)),
                   "removed_registers": patch.removed}
    with open(os.path.join(directory, "patch.json"), "w") as handle:
        json.dump(description, handle, indent=1)
    return description


def routed_endpoint(patch, key):
    """The routed pin that takes a changed endpoint's new value."""
    kind, name, pin = key
    if kind == "reg":
        return {"instance": patch.routed_registers[name], "pin": pin}
    if kind == "box":
        return {"instance": name, "pin": pin}
    # An output port is driven through its port buffer, whose input is rewired.
    net = patch.routed.resolve(name)
    driver = patch.routed.driver.get(net)
    if driver and driver[0] == "cell":
        instance = patch.routed.netlist.instances[driver[1]]
        if instance.master.startswith("sg13g2_buf_") and patch.routed.loads.get(net) == [("port", name)]:
            return {"instance": instance.name, "pin": "A"}
    return {"port": name}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="netlist of the routed top")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--top", default=None)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in both netlists")
    parser.add_argument("--ignore", action="append", default=[], help="port or macro pin pattern left out of the compare")
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--blocks", type=int, default=64, help="words of 64 vectors a net")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--solver", default="z3")
    parser.add_argument("--timeout", type=float, default=60.0, help="seconds for each proof")
    parser.add_argument("-o", "--out-dir", required=True)
    arguments = parser.parse_args()

    held = {}
    for item in arguments.hold:
        port, value = item.split("=")
        held[port] = int(value)
    cells = nl.read_liberty(arguments.lib)
    routed = nl.Design(nl.read_netlist(arguments.routed, arguments.top), cells, held)
    new = nl.Design(nl.read_netlist(arguments.new, arguments.top), cells, held)
    routed_sim = nl.Simulation(routed, arguments.seed, arguments.blocks)
    new_sim = nl.Simulation(new, arguments.seed, arguments.blocks)
    print(f"signatures: {len(routed_sim.value)} routed nets, {len(new_sim.value)} new nets, "
          f"{64 * arguments.blocks} vectors")
    try:
        patch = Patch(routed, new, routed_sim, new_sim, arguments.ignore, arguments.solver, arguments.timeout,
                      arguments.spare_prefix, print)
        patch.find()
        if not patch.changed and not patch.added:
            raise PatchError("the patched netlist changes no endpoint")
        patch.cut()
        description = write_patch(patch, arguments.out_dir, print)
    except PatchError as error:
        sys.exit(f"ECO FAIL: {error}")
    for key in patch.changed:
        print(f"changed: {' '.join(key)}")
    for register in description["registers"]:
        print(f"new register: {register['name']} on {register['clock']} branch {register['branch']}"
              + (f" behind {register['gate']}" if register["gate"] else "") + f", {len(register['spares'])} fitting spare flops")
    for name in description["removed_registers"]:
        print(f"register left in place, no longer read: {name}")
    print(f"patch: {description['gates']} gates of the new netlist between {len(description['leaves'])} cuts and "
          f"{len(description['outputs'])} outputs")


if __name__ == "__main__":
    main()
