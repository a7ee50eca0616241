import argparse
import csv
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_compare
import netlist as nl
from mapping import KINDS, KIND_OF, TIES

DATA_PINS = {"sdfrbpq": ["D"], "diode": [], "dlygate": ["A"]}


class ChoiceError(Exception):
    pass

# INVENTORY

def read_table(path):
    """Rows of an inventory table, with the database's escapes taken out of the names."""
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    for row in rows:
        for field in ("name", "pins"):
            if field in row and row[field]:
                row[field] = row[field].replace("\\", "")
    return rows


class Spare:
    def __init__(self, row, prefix):
        self.name = row["name"]
        self.master = row["master"]
        self.x, self.y = float(row["x"]), float(row["y"])
        self.pins = dict(item.split("=", 1) for item in row["pins"].split()) if row["pins"] else {}
        self.kind = KIND_OF.get(self.master, "tie" if self.master in TIES else None)
        match = re.match(re.escape(prefix) + r"(.+)_(" + "|".join(list(KINDS) + ["tie"]) + r")_(\d+)$", self.name)
        if not match or match.group(2) != self.kind:
            raise ChoiceError(f"spare {self.name} ({self.master}) does not follow {prefix}<cluster>_<kind>_<n>")
        self.cluster = match.group(1)


def unused(spare, tie_nets):
    """A spare is free while its data inputs sit on tie nets and its output drives nothing."""
    if spare.kind == "diode":
        return not spare.pins.get("A")
    if spare.kind == "sdfrbpq":
        return spare.pins.get("D") in tie_nets
    master_inputs = [pin for pin in spare.pins if pin not in ("X", "Y")]
    outputs = [spare.pins[pin] for pin in ("X", "Y") if pin in spare.pins]
    return all(spare.pins[pin] in tie_nets for pin in master_inputs) and not any(outputs)

# CHOICE

def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def centroid(points):
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


class Choice:
    def __init__(self, description, mapping, cells, spares, routed, prefix, net_layers=None):
        self.net_layers = net_layers or {}
        self.description = description
        self.mapping = mapping
        self.where = {row["name"]: (float(row["x"]), float(row["y"])) for row in cells}
        self.routed = routed
        self.spares = [Spare(row, prefix) for row in spares]
        tie_nets = {spare.pins.get("L_LO") for spare in self.spares if spare.kind == "tie"} - {None, ""}
        self.tie_nets = tie_nets
        self.free = {}
        for spare in self.spares:
            if spare.kind not in ("tie", None) and unused(spare, tie_nets):
                self.free.setdefault(spare.kind, []).append(spare)
        self.by_name = {spare.name: spare for spare in self.spares}

    def net_points(self, net):
        points = []
        driver = self.routed.driver.get(net)
        members = ([driver] if driver else []) + self.routed.loads.get(net, [])
        for member in members:
            name = member[1]
            if member[0] == "port":
                continue
            if name in self.where:
                points.append(self.where[name])
        return points

    def endpoint_point(self, endpoint):
        if "instance" in endpoint:
            if endpoint["instance"] not in self.where:
                raise ChoiceError(f"endpoint {endpoint['instance']} is not placed in the routed top")
            return self.where[endpoint["instance"]]
        points = self.net_points(self.routed.resolve(endpoint["port"]))
        if not points:
            raise ChoiceError(f"output port {endpoint['port']} has no placed driver")
        return centroid(points)

    def check_supply(self, counts, registers):
        short = []
        for kind, count in sorted(counts.items()):
            if count > len(self.free.get(kind, [])):
                short.append(f"{count} {kind} and the top holds {len(self.free.get(kind, []))} unused")
        wanted = {}
        for register in registers:
            fitting = [name for name in register["spares"] if self.by_name.get(name) in self.free.get("sdfrbpq", [])]
            key = (register["clock"], register["branch"])
            wanted.setdefault(key, [set(), 0])
            wanted[key][0].update(fitting)
            wanted[key][1] += 1
        for (clock, branch), (fitting, count) in sorted(wanted.items()):
            if count > len(fitting):
                short.append(f"{count} flops on {clock} (branch {branch}) with their reset, and the clusters hold "
                             f"{len(fitting)} unused")
        if short:
            raise ChoiceError("the patch needs " + ", ".join(short))

    def choose(self):
        description = self.description
        cells = {name: (master, pins) for name, master, pins in self.mapping["cells"] if master not in TIES}
        ties = {pins[next(iter(pins))]: TIES[master] for name, master, pins in self.mapping["cells"] if master in TIES}
        drivers = self.mapping["drivers"]
        counts = {}
        for master, pins in cells.values():
            counts[KIND_OF[master]] = counts.get(KIND_OF[master], 0) + 1
        self.check_supply(counts, description["registers"])

        leaves = {leaf["port"]: leaf for leaf in description["leaves"]}
        registers = {register["name"]: register for register in description["registers"]}
        q_of = {register["q"]: register["name"] for register in description["registers"] if register["q"]}

        # Nets of the mapped patch, each with its pins: mapped cells, new flops, fixed points and leaves.
        nets = {}
        for name, (master, pins) in cells.items():
            for pin, net in pins.items():
                nets.setdefault(net, []).append(("cell", name, pin))
        fixed = []
        for output in description["outputs"]:
            net = drivers[output["port"]]
            for endpoint in output["endpoints"]:
                point = self.endpoint_point(endpoint)
                nets.setdefault(net, []).append(("fixed", point, endpoint))
                fixed.append(point)
            if output.get("register"):
                nets.setdefault(net, []).append(("flop", output["register"], "D"))
        for port, register in q_of.items():
            nets.setdefault(port, []).append(("flop", register, "Q"))
        for register in registers.values():
            if register["gate"]:
                fixed.append(self.where[register["gate"]])
        for port, leaf in leaves.items():
            if leaf["nets"]:
                for routed_net in leaf["nets"]:
                    fixed.extend(self.net_points(routed_net)[:1])
        if not fixed:
            raise ChoiceError("the patch touches no placed pin")
        centre = centroid(fixed)

        # A leaf's nets that have no wire above the ECO's layers come first, since a branch joins an
        # existing wire where it lies nearest, and that may be on any of its layers.
        for leaf in leaves.values():
            within = [net for net in leaf["nets"] if self.net_layers.get(net, True)]
            if within:
                leaf["nets"] = within

        # Leaves start at their candidate nearest the patch's centre.
        self.leaf_choice = {}
        for port, leaf in leaves.items():
            if leaf["nets"]:
                self.leaf_choice[port] = min(((routed_net, point) for routed_net in leaf["nets"]
                                              for point in self.net_points(routed_net)),
                                             key=lambda item: manhattan(item[1], centre), default=(leaf["nets"][0], centre))

        # Flops first: the nearest fitting free flop to the register's gate and readers.
        self.place = {}
        self.registers_by_name = {}
        taken = set()
        for name, register in sorted(registers.items()):
            points = [self.where[register["gate"]]] if register["gate"] else []
            for net, members in nets.items():
                if ("flop", name, "Q") in members or ("flop", name, "D") in members:
                    points += [member[1] for member in members if member[0] == "fixed"]
            target = centroid(points) if points else centre
            fitting = [self.by_name[spare] for spare in register["spares"]
                       if self.by_name.get(spare) in self.free["sdfrbpq"] and spare not in taken]
            spare = min(fitting, key=lambda spare: manhattan((spare.x, spare.y), target))
            self.place[("flop", name)] = spare
            taken.add(spare.name)
            self.registers_by_name[name] = fitting

        # Cells next, most connected to known places first, then moves and swaps while the wire shrinks.
        self.nets = nets
        pending = set(cells)
        while pending:
            def known(name):
                return [point for net in cells[name][1].values() for point in self.points(net, ("cell", name))]
            name = max(sorted(pending), key=lambda name: len(known(name)))
            points = known(name)
            target = centroid(points) if points else centre
            kind = KIND_OF[cells[name][0]]
            spare = min((spare for spare in self.free[kind] if spare.name not in taken),
                        key=lambda spare: manhattan((spare.x, spare.y), target))
            self.place[("cell", name)] = spare
            taken.add(spare.name)
            pending.remove(name)
        for _ in range(8):
            improved = self.improve(cells, taken)
            self.pick_leaves(leaves)
            if not improved:
                break
        self.cells = cells
        self.ties = ties
        self.leaves = leaves
        self.registers = registers
        self.q_of = q_of
        self.counts = counts

    def points(self, net, exclude=None, weighted=False):
        """Places of a net's other pins; with weights, a wire between two spares counts three times, so
        that a chain of patch cells stays together and a long hop falls on an existing net instead."""
        found = []
        for member in self.nets.get(net, []):
            if member[0] == "fixed":
                found.append((member[1], 1.0))
            elif (member[0], member[1]) != exclude and (member[0], member[1]) in self.place:
                spare = self.place[(member[0], member[1])]
                found.append(((spare.x, spare.y), 3.0))
        if net in getattr(self, "leaf_choice", {}):
            found.append((self.leaf_choice[net][1], 1.0))
        return found if weighted else [point for point, weight in found]

    def cost(self, name, cells):
        total = 0.0
        spare = self.place[("cell", name)]
        for net in cells[name][1].values():
            for point, weight in self.points(net, ("cell", name), weighted=True):
                total += weight * manhattan(point, (spare.x, spare.y))
        return total

    def where_of(self, member):
        if member[0] == "fixed":
            return member[1]
        spare = self.place.get((member[0], member[1]))
        return (spare.x, spare.y) if spare else None

    def longest(self, cells):
        """The longest chain of hops from a leaf or a new flop to an endpoint, in um, which stands in for
        the slowest path through the patch: a weak spare gate pays most for a long wire."""
        outputs = {"X", "Y", "Q"}
        drivers = {}
        for net, members in self.nets.items():
            for member in members:
                if member[0] in ("cell", "flop") and member[2] in outputs:
                    drivers[net] = member
        arrival = {}

        def arrive(node):
            if node in arrival:
                return arrival[node]
            arrival[node] = 0.0
            here = self.where_of(node + ("",))
            if node[0] == "flop":
                return 0.0
            best = 0.0
            for net in cells[node[1]][1].values():
                driver = drivers.get(net)
                if driver is None or (driver[0], driver[1]) == node:
                    if net in self.leaf_choice:
                        best = max(best, manhattan(self.leaf_choice[net][1], here))
                    continue
                source = (driver[0], driver[1])
                best = max(best, arrive(source) + manhattan(self.where_of(driver), here))
            arrival[node] = best
            return best

        worst = 0.0
        for net, members in self.nets.items():
            driver = drivers.get(net)
            for member in members:
                if member[0] == "fixed" or (member[0] == "flop" and member[2] == "D"):
                    if driver is None:
                        continue
                    worst = max(worst, arrive((driver[0], driver[1])) + manhattan(self.where_of(driver), self.where_of(member)))
        return worst

    def objective(self, cells):
        total = sum(self.cost(name, cells) for name in cells)
        return self.longest(cells) + 0.1 * total

    def improve(self, cells, taken):
        """Moves of a cell to a free spare of its kind and swaps of two cells of a kind, while the longest
        chain, and then the wire, shrink."""
        improved = False
        current_objective = self.objective(cells)
        for name in sorted(cells):
            kind = KIND_OF[cells[name][0]]
            key = ("cell", name)
            for spare in self.free[kind]:
                if spare.name in taken:
                    continue
                before = self.place[key]
                self.place[key] = spare
                value = self.objective(cells)
                if value < current_objective - 1e-6:
                    taken.discard(before.name)
                    taken.add(spare.name)
                    current_objective = value
                    improved = True
                else:
                    self.place[key] = before
            for other in sorted(cells):
                if other == name or KIND_OF[cells[other][0]] != kind:
                    continue
                first, second = self.place[key], self.place[("cell", other)]
                self.place[key], self.place[("cell", other)] = second, first
                value = self.objective(cells)
                if value < current_objective - 1e-6:
                    current_objective = value
                    improved = True
                else:
                    self.place[key], self.place[("cell", other)] = first, second
        for name, register in sorted(self.registers_by_name.items()):
            key = ("flop", name)
            for spare in register:
                if spare.name in taken:
                    continue
                before = self.place[key]
                self.place[key] = spare
                value = self.objective(cells)
                if value < current_objective - 1e-6:
                    taken.discard(before.name)
                    taken.add(spare.name)
                    current_objective = value
                    improved = True
                else:
                    self.place[key] = before
        return improved

    def pick_leaves(self, leaves):
        for port, leaf in leaves.items():
            if not leaf["nets"]:
                continue
            saved = self.leaf_choice.pop(port)
            loads = self.points(port)
            self.leaf_choice[port] = saved
            if not loads:
                continue
            self.leaf_choice[port] = min(((routed_net, point) for routed_net in leaf["nets"]
                                          for point in self.net_points(routed_net)),
                                         key=lambda item: sum(manhattan(item[1], load) for load in loads), default=saved)

    # EDITS

    def edits(self, eco_name):
        connections = []
        ports = []
        new_nets = []
        names = {}

        def net_for(net):
            if net in names:
                return names[net]
            if net.startswith("1'b"):
                value = int(net[-1])
            elif net in self.ties:
                value = self.ties[net]
            else:
                value = None
            if value is not None:
                names[net] = ("const", value)
            elif net in self.leaf_choice:
                names[net] = self.leaf_choice[net][0]
            elif net in self.q_of:
                spare = self.place[("flop", self.q_of[net])]
                names[net] = spare.pins["Q"]
            elif net in self.leaves and self.leaves[net]["nets"] == []:
                raise ChoiceError(f"leaf {net} has no proved net in the routed top")
            else:
                names[net] = f"{eco_name}_n{len(new_nets)}"
                new_nets.append(names[net])
            return names[net]

        def attach(instance, pin, net, spare=None):
            target = net_for(net)
            if isinstance(target, tuple):
                if target[1] == 0 and spare is not None:
                    return
                target = self.constant_net(target[1], instance)
            connections.append((instance, pin, target))

        for name, (master, pins) in sorted(self.cells.items()):
            spare = self.place[("cell", name)]
            for pin, net in sorted(pins.items()):
                attach(spare.name, pin, net, spare)
        for register in self.registers.values():
            spare = self.place[("flop", register["name"])]
            attach(spare.name, "D", self.mapping["drivers"][register["d"]], spare)
        for output in self.description["outputs"]:
            net = self.mapping["drivers"][output["port"]]
            for endpoint in output["endpoints"]:
                if "instance" in endpoint:
                    attach(endpoint["instance"], endpoint["pin"], net)
                else:
                    target = net_for(net)
                    ports.append((endpoint["port"], self.constant_net(target[1], None) if isinstance(target, tuple) else target))
        return new_nets, connections, ports

    def constant_net(self, value, near):
        if value == 0:
            return sorted(self.tie_nets)[0]
        found = [net for net, driver in self.routed.driver.items()
                 if driver[0] == "cell" and self.routed.netlist.instances[driver[1]].master == "sg13g2_tiehi"]
        if not found:
            raise ChoiceError("the patch needs a constant 1, and the routed top has no tie-high net")
        return found[0]

    # REPORT

    def report(self):
        lines = []
        used = sorted(self.place.items(), key=lambda item: item[1].name)
        by_kind = {}
        for key, spare in used:
            by_kind.setdefault((spare.kind, spare.cluster), 0)
            by_kind[(spare.kind, spare.cluster)] += 1
        lines.append("spares used, by kind and cluster")
        for (kind, cluster), count in sorted(by_kind.items()):
            lines.append(f"  {kind:8s} {cluster:10s} {count}")
        lines.append(f"  total {len(used)} of {sum(len(spares) for spares in self.free.values())} unused spares")
        lines.append(f"  longest chain of hops through the patch {self.longest(self.cells):.1f} um")
        lines.append("")
        lines.append(f"{'patch cell':18s} {'spare':28s} {'x um':>9s} {'y um':>9s} {'farthest pin um':>16s} {'mean um':>8s}")
        distances = []
        for (kind, name), spare in used:
            pins = []
            if kind == "cell":
                for net in self.cells[name][1].values():
                    pins += self.points(net, ("cell", name))
            else:
                for net, members in self.nets.items():
                    if any(member[:2] == ("flop", name) for member in members):
                        pins += self.points(net, ("flop", name))
                register = self.registers[name]
                if register["gate"]:
                    pins.append(self.where[register["gate"]])
            far = max((manhattan(point, (spare.x, spare.y)) for point in pins), default=0.0)
            mean = sum(manhattan(point, (spare.x, spare.y)) for point in pins) / len(pins) if pins else 0.0
            distances.append(far)
            lines.append(f"{name:18s} {spare.name:28s} {spare.x:9.2f} {spare.y:9.2f} {far:16.1f} {mean:8.1f}")
        lines.append("")
        if distances:
            lines.append(f"distance to the farthest pin: at most {max(distances):.1f} um, "
                         f"median {sorted(distances)[len(distances) // 2]:.1f} um")
        return "\n".join(lines)


def tcl_list(items):
    return "\n".join("    {" + " ".join("{" + str(part) + "}" for part in item) + "}" for item in items)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True, help="patch.json of the change finder")
    parser.add_argument("--mapping", required=True, help="mapping.json")
    parser.add_argument("--cells", required=True, help="cells.tsv of the inventory")
    parser.add_argument("--spares", required=True, help="spares.tsv of the inventory")
    parser.add_argument("--routed", required=True, help="netlist of the routed top")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--name", required=True, help="the ECO's name, which prefixes its new nets")
    parser.add_argument("-o", "--output", required=True, help="edits for the layout")
    parser.add_argument("--report", required=True)
    parser.add_argument("--def", dest="def_file", help="DEF of the routed top, for the layers of each net's wire")
    parser.add_argument("--layers", help="the ECO's routing layers, LOW-HIGH")
    arguments = parser.parse_args()
    description = json.load(open(arguments.patch))
    mapping = json.load(open(arguments.mapping))
    routed = nl.Design(nl.read_netlist(arguments.routed), nl.read_liberty(arguments.lib))
    net_layers = {}
    if arguments.def_file and arguments.layers:
        allowed = set(def_compare.mask_layers([arguments.layers]))
        wanted = {net for leaf in description["leaves"] for net in leaf["nets"]}
        for (section, name), net in def_compare.read_def(arguments.def_file)[1].items():
            name = name.replace("\\", "")
            if section == "NETS" and name in wanted:
                layers = set()
                for text in net["wires"]:
                    layers |= def_compare.statement_layers(text)
                net_layers[name] = layers <= allowed
    try:
        choice = Choice(description, mapping, read_table(arguments.cells), read_table(arguments.spares), routed,
                        arguments.prefix, net_layers)
        choice.choose()
        new_nets, connections, ports = choice.edits(arguments.name)
    except ChoiceError as error:
        sys.exit(f"ECO FAIL: {error}")
    used = sorted(spare.name for spare in choice.place.values())
    with open(arguments.output, "w") as handle:
        handle.write(f"# Written by flow/crenel_lcr_eco_metal/spares.py for ECO {arguments.name}.\n")
        handle.write("set eco_spares {\n" + "\n".join(f"    {name}" for name in used) + "\n}\n")
        handle.write("set eco_new_nets {\n" + "\n".join(f"    {name}" for name in new_nets) + "\n}\n")
        handle.write("set eco_connections {\n" + tcl_list(connections) + "\n}\n")
        handle.write("set eco_ports {\n" + tcl_list(ports) + "\n}\n")
    report = choice.report()
    with open(arguments.report, "w") as handle:
        handle.write(report + "\n")
    print(report)
    print(f"edits: {len(used)} spares, {len(new_nets)} new nets, {len(connections)} pins, {len(ports)} ports")


if __name__ == "__main__":
    main()
