import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as nl

# Spare kinds and their masters. Delay cells and diodes are spares too, but no logic is mapped onto them.
KINDS = {
    "sdfrbpq": "sg13g2_sdfrbpq_1", "nand2": "sg13g2_nand2_1", "nor2": "sg13g2_nor2_1", "inv": "sg13g2_inv_2",
    "a21oi": "sg13g2_a21oi_1", "o21ai": "sg13g2_o21ai_1", "mux2": "sg13g2_mux2_1", "xor2": "sg13g2_xor2_1",
    "buf": "sg13g2_buf_4", "dlygate": "sg13g2_dlygate4sd3_1", "diode": "sg13g2_antennanp",
}
LOGIC_KINDS = ("nand2", "nor2", "inv", "a21oi", "o21ai", "mux2", "xor2", "buf")
KIND_OF = {master: kind for kind, master in KINDS.items()}
TIES = {"sg13g2_tielo": 0, "sg13g2_tiehi": 1}


class MappingError(Exception):
    pass

# PATCH MODULE
# The module that the change finder writes: ports, wires and assigns of ~, &, |, ^ and ?: only.

def read_patch_module(path):
    text = open(path).read()
    inputs = re.findall(r"^\s*input\s+(\w+);", text, re.M)
    outputs = re.findall(r"^\s*output\s+(\w+);", text, re.M)
    assigns = []
    for target, expression in re.findall(r"^\s*assign\s+(\w+)\s*=\s*(.*?);\s*$", text, re.M):
        assigns.append((target, parse_expression(expression)))
    return inputs, outputs, assigns


def parse_expression(text):
    tokens = re.findall(r"1'b[01]|\w+|[~&|^?:()]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def unary():
        token = take()
        if token == "~":
            return ("not", unary())
        if token == "(":
            node = ternary()
            take()
            return node
        if token.startswith("1'b"):
            return ("const", int(token[-1]))
        return ("var", token)

    def binary(operator, kind, lower):
        terms = [lower()]
        while peek() == operator:
            take()
            terms.append(lower())
        return terms[0] if len(terms) == 1 else (kind,) + tuple(terms)

    def conjunction():
        return binary("&", "and", unary)

    def exclusive():
        return binary("^", "xor", conjunction)

    def disjunction():
        return binary("|", "or", exclusive)

    def ternary():
        condition = disjunction()
        if peek() != "?":
            return condition
        take()
        high = ternary()
        take()
        low = ternary()
        return ("mux", condition, high, low)

    return ternary()

# OWN MAPPING
# A small mapping onto the spare kinds alone. Each signal is a net and a flag that tells whether the net
# carries the value or its complement, so that an inverter is put in only where a cell needs the other
# polarity. Two-level shapes go to a21oi and o21ai where they fit.

class Mapper:
    def __init__(self):
        self.cells = []          # (name, master, {pin: net})
        self.inverse = {}
        self.count = 0

    def cell(self, kind, pins, output):
        self.count += 1
        name = f"map_{self.count}"
        net = f"map_net_{self.count}"
        connections = dict(pins)
        connections[output] = net
        self.cells.append((name, KINDS[kind], connections))
        return net

    def positive(self, signal):
        net, inverted = signal
        if net.startswith("1'b"):
            return f"1'b{int(net[-1]) ^ int(inverted)}"
        if not inverted:
            return net
        if net not in self.inverse:
            self.inverse[net] = self.cell("inv", {"A": net}, "Y")
        return self.inverse[net]

    def map(self, node, names):
        kind = node[0]
        if kind == "var":
            return names[node[1]]
        if kind == "const":
            return (f"1'b{node[1]}", False)
        if kind == "not":
            net, inverted = self.map(node[1], names)
            return (net, not inverted)
        if kind == "mux":
            select = self.positive(self.map(node[1], names))
            high, low = self.map(node[2], names), self.map(node[3], names)
            if high[1] != low[1]:
                high, low = (self.positive(high), False), (self.positive(low), False)
            net = self.cell("mux2", {"A0": low[0], "A1": high[0], "S": select}, "X")
            return (net, high[1])
        if kind == "xor":
            result = self.map(node[1], names)
            for term in node[2:]:
                other = self.map(term, names)
                net = self.cell("xor2", {"A": result[0], "B": other[0]}, "X")
                result = (net, result[1] ^ other[1])
            return result
        if kind in ("and", "or"):
            return self.reduce(kind, list(node[1:]), names)
        raise MappingError(f"no mapping for {kind}")

    def reduce(self, kind, terms, names):
        # a21oi: !((A1 & A2) | B1), o21ai: !((A1 | A2) & B1)
        inner = "and" if kind == "or" else "or"
        if len(terms) == 2:
            pair = [term for term in terms if term[0] == inner and len(term) == 3]
            if pair:
                grouped = pair[0]
                other = terms[1] if terms[0] is grouped else terms[0]
                first, second = (self.positive(self.map(term, names)) for term in grouped[1:])
                last = self.positive(self.map(other, names))
                pins = {"A1": first, "A2": second, "B1": last}
                net = self.cell("a21oi" if kind == "or" else "o21ai", pins, "Y")
                return (net, True)
        signals = [self.map(term, names) for term in terms]
        while len(signals) > 1:
            first, second = signals.pop(0), signals.pop(0)
            if first[1] != second[1]:
                first, second = (self.positive(first), False), (self.positive(second), False)
            both_inverted = first[1]
            if kind == "and":
                net = self.cell("nor2" if both_inverted else "nand2", {"A": first[0], "B": second[0]}, "Y")
                signals.append((net, not both_inverted))
            else:
                net = self.cell("nand2" if both_inverted else "nor2", {"A": first[0], "B": second[0]}, "Y")
                signals.append((net, not both_inverted))
        return signals[0]


def own_mapping(patch_path):
    inputs, outputs, assigns = read_patch_module(patch_path)
    mapper = Mapper()
    names = {name: (name, False) for name in inputs}
    for target, tree in assigns:
        names[target] = mapper.map(tree, names)
    drivers = {}
    for output in outputs:
        drivers[output] = mapper.positive(names[output])
    return inputs, outputs, mapper.cells, drivers

# MAPPED NETLIST

def read_mapped(path):
    """Cells and output drivers of a mapped netlist of the patch module."""
    netlist = nl.read_netlist(path, "eco_patch")
    cells = []
    for instance in netlist.instances.values():
        pins = {pin: connected[0] for pin, connected in instance.pins.items() if connected}
        cells.append((instance.name, instance.master, pins))
    drivers = {output: netlist.aliases.get(output, output) for output in netlist.outputs}
    return netlist.inputs, netlist.outputs, cells, drivers


def check_mapping(inputs, outputs, cells, drivers, description, liberty):
    """Runs the mapped cells on the change finder's words and compares every output."""
    blocks = description["blocks"]
    mask = (1 << (64 * blocks)) - 1
    values = {"1'b0": 0, "1'b1": mask}
    for leaf in description["leaves"]:
        values[leaf["port"]] = int(leaf["word"], 16)
    missing = [name for name in inputs if name not in values]
    if missing:
        raise MappingError(f"the mapped module has inputs that the patch does not: {missing}")
    pending = list(cells)
    while pending:
        progress = False
        for item in list(pending):
            name, master, pins = item
            if master in TIES:
                values[pins[next(iter(pins))]] = mask if TIES[master] else 0
                pending.remove(item)
                progress = True
                continue
            cell = liberty.get(master)
            if cell is None or not cell.combinational():
                raise MappingError(f"{name} is a {master}, which no spare kind provides")
            if all(pins.get(pin, "1'b0") in values for pin in cell.inputs):
                scope = {pin: values[pins.get(pin, "1'b0")] for pin in cell.inputs}
                for pin, function in cell.outputs.items():
                    if pin in pins:
                        values[pins[pin]] = nl.evaluate(function, scope, mask)
                pending.remove(item)
                progress = True
        if not progress:
            raise MappingError(f"the mapped cells form a loop or read an undriven net: {[item[0] for item in pending][:5]}")
    for output in description["outputs"]:
        driver = drivers.get(output["port"])
        if driver not in values:
            raise MappingError(f"output {output['port']} is not driven in the mapping")
        if values[driver] != int(output["word"], 16):
            raise MappingError(f"the mapping of {output['port']} differs from the patch on the change finder's words")


def kinds_needed(cells):
    counts = {}
    for name, master, pins in cells:
        if master in TIES:
            continue
        kind = KIND_OF.get(master)
        if kind not in LOGIC_KINDS:
            raise MappingError(f"{name} is a {master}, which no spare kind provides")
        counts[kind] = counts.get(kind, 0) + 1
    return counts


def barred(lib):
    """Every cell of a library but the spare kinds' logic masters and the tie cells."""
    allowed = {KINDS[kind] for kind in LOGIC_KINDS} | set(TIES)
    return sorted(name for name in nl.read_liberty([lib]) if name not in allowed)


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "--barred":
        print(" ".join(barred(sys.argv[2])))
        return
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True, help="directory with patch.v and patch.json")
    parser.add_argument("--mapped", help="the patch module mapped by synthesis; without it the own mapping is taken")
    parser.add_argument("--lib", required=True)
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()
    description = json.load(open(os.path.join(arguments.patch, "patch.json")))
    liberty = nl.read_liberty([arguments.lib])
    try:
        if arguments.mapped:
            inputs, outputs, cells, drivers = read_mapped(arguments.mapped)
            source = "synthesis"
        else:
            inputs, outputs, cells, drivers = own_mapping(os.path.join(arguments.patch, "patch.v"))
            source = "own mapping"
        check_mapping(inputs, outputs, cells, drivers, description, liberty)
        counts = kinds_needed(cells)
    except (MappingError, ValueError) as error:
        sys.exit(f"ECO FAIL: {error}")
    with open(arguments.output, "w") as handle:
        json.dump({"source": source, "cells": cells, "drivers": drivers, "kinds": counts}, handle, indent=1)
    print(f"mapping ({source}): {sum(counts.values())} cells, "
          + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())))
    print(f"mapping: every output equals the patch on {64 * description['blocks']} vectors")


if __name__ == "__main__":
    main()
