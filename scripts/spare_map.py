#!/usr/bin/env python3
import argparse
import csv
import hashlib
import re
import sys
from collections import Counter, defaultdict
from decimal import Decimal
from pathlib import Path

GENERATOR = "scripts/spare_map.py"
COLUMNS = ["instance", "cell", "cluster", "kind", "x_um", "y_um", "orientation", "status", "inputs", "chain",
           "chain_position"]
# A spare that a change has taken is listed apart, with the net on each of its pins.
USED_COLUMNS = ["instance", "cell", "cluster", "kind", "x_um", "y_um", "orientation", "status", "pins", "chain",
                "chain_position"]
SPARE = re.compile(r"^spare_([A-Za-z0-9]+)_([a-z0-9]+)_(\d+)$")
TIE_LOADS = 8

# Each kind with its masters, the inputs that hang on a tie, and its output. A flop's clock, reset and
# scan enable are listed by net, and its scan input belongs to the chain.
KINDS = {
    "sdfrbpq": (r"sg13g2_sdfrbpq_\d+", ("D",), "Q"),
    "nand2": (r"sg13g2_nand2_\d+", ("A", "B"), "Y"),
    "nor2": (r"sg13g2_nor2_\d+", ("A", "B"), "Y"),
    "inv": (r"sg13g2_inv_\d+", ("A",), "Y"),
    "a21oi": (r"sg13g2_a21oi_\d+", ("A1", "A2", "B1"), "Y"),
    "o21ai": (r"sg13g2_o21ai_\d+", ("A1", "A2", "B1"), "Y"),
    "mux2": (r"sg13g2_mux2_\d+", ("A0", "A1", "S"), "X"),
    "xor2": (r"sg13g2_xor2_\d+", ("A", "B"), "X"),
    "buf": (r"sg13g2_buf_\d+", ("A",), "X"),
    "dlygate": (r"sg13g2_dlygate4sd\d_\d+", ("A",), "X"),
    "diode": (r"sg13g2_antennanp", (), None),
    "tie": (r"sg13g2_tielo", (), "L_LO"),
}
FLOP_NETS = ("CLK", "RESET_B", "SCE")
SUPPLY_PINS = {"VDD", "VSS"}

# The kit's output pin names. Pins of blocks and SRAMs have no known direction here.
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "Z", "GCLK", "L_HI", "L_LO"}
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+")
PASS_CELL = re.compile(r"sg13g2_(buf|inv|dlygate4sd\d)_\d+")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class Failure(Exception):
    pass


# DEF
def read_def(path):
    try:
        data = Path(path).read_bytes()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    design = {"name": None, "units": None, "cells": {}, "pins": {}, "nets": {}, "pin_net": {},
              "sha256": hashlib.sha256(data).hexdigest()}
    announced = {}
    section = None
    statement, start = None, 0
    net = None

    for number, line in enumerate(data.decode(errors="replace").splitlines(), 1):
        text = line.strip()
        if section is None:
            words = text.split()
            if words[:1] == ["DESIGN"] and len(words) == 3:
                design["name"] = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                if len(words) != 5 or not words[3].isdigit():
                    raise Failure(f"{path} line {number}: cannot read '{text}'")
                design["units"] = int(words[3])
            elif words[:1] in (["COMPONENTS"], ["PINS"], ["NETS"], ["SPECIALNETS"]) and words[-1:] == [";"]:
                section = words[0]
                if len(words) != 3 or not words[1].isdigit():
                    raise Failure(f"{path} line {number}: cannot read '{text}'")
                announced[section] = int(words[1])
            continue
        if text == f"END {section}":
            section = None
            continue
        if section == "SPECIALNETS":
            continue

        # nets: the connections come before the first option
        if section == "NETS":
            if net is None:
                if not text.startswith("- "):
                    raise Failure(f"{path} line {number}: cannot read '{text[:80]}'")
                words = text.split(None, 2)
                net = {"name": words[1], "line": number, "text": "", "open": True}
                design["nets"][net["name"]] = net
                text = words[2] if len(words) > 2 else ""
            if net["open"]:
                head = re.split(r"(?:^|\s)\+(?:\s|$)", text, maxsplit=1)
                net["text"] += " " + head[0].rstrip(";")
                net["open"] = len(head) == 1 and not text.endswith(";")
            if text.endswith(";"):
                read_connections(path, design, net)
                net = None
            continue

        # components and pins, one statement each up to its semicolon
        if statement is None:
            statement, start = text, number
        else:
            statement += " " + text
        if not statement.endswith(";"):
            continue
        if section == "COMPONENTS":
            read_component(path, design, statement, start)
        else:
            read_pin(path, design, statement, start)
        statement = None

    if section is not None or statement is not None or net is not None:
        raise Failure(f"{path}: ends inside {section or 'a statement'}")
    if design["name"] is None or design["units"] is None:
        raise Failure(f"{path}: no DESIGN or UNITS")
    found = {"COMPONENTS": len(design["cells"]), "PINS": len(design["pins"]), "NETS": len(design["nets"])}
    for section, count in found.items():
        if section not in announced:
            raise Failure(f"{path}: no {section} section")
        if announced[section] != count:
            raise Failure(f"{path}: {section} announces {announced[section]} and holds {count}")
    return design


def read_component(path, design, statement, line):
    parts = re.split(r"\s\+\s", statement[:-1].strip())
    words = parts[0].split()
    if len(words) != 3 or words[0] != "-":
        raise Failure(f"{path} line {line}: cannot read component '{statement[:80]}'")
    name = words[1]
    cell = {"master": words[2], "status": "UNPLACED", "x": None, "y": None, "orientation": "", "line": line}
    for option in parts[1:]:
        words = option.split()
        if words[0] in ("PLACED", "FIXED", "COVER"):
            if len(words) != 6 or words[1] != "(" or words[4] != ")" or words[5] not in ORIENTATIONS:
                raise Failure(f"{path} line {line}: cannot read the place of '{statement[:80]}'")
            try:
                cell["x"], cell["y"] = int(words[2]), int(words[3])
            except ValueError:
                raise Failure(f"{path} line {line}: cannot read the place of '{statement[:80]}'")
            cell["status"], cell["orientation"] = words[0], words[5]
    design["cells"][name] = cell


def read_pin(path, design, statement, line):
    name = re.match(r"-\s+(\S+)", statement)
    direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
    if not name or not direction:
        raise Failure(f"{path} line {line}: cannot read pin '{statement[:80]}'")
    design["pins"][name.group(1)] = direction.group(1)


CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_connections(path, design, net):
    text = net.pop("text").strip()
    connections = CONNECTION.findall(text)
    if CONNECTION.sub("", text).strip():
        raise Failure(f"{path} line {net['line']}: cannot read the connections of net {net['name']}")
    net["connections"] = connections
    for inst, pin in connections:
        design["pin_net"][(inst, pin)] = net["name"]


def plain(name):
    return name.replace("\\", "")


# DRIVERS
def drivers(design, net):
    found = []
    for inst, pin in design["nets"][net]["connections"]:
        if inst == "PIN":
            if design["pins"].get(pin) == "INPUT":
                found.append((inst, pin))
        elif pin in OUTPUT_PINS and design["cells"].get(inst, {}).get("master", "").startswith("sg13g2_"):
            found.append((inst, pin))
    return found


def describe(design, net):
    found = drivers(design, net)
    if len(found) == 1:
        inst, pin = found[0]
        return f"port {plain(pin)}" if inst == "PIN" else f"{plain(inst)} {pin}"
    if found:
        return "several drivers"
    others = [f"{plain(inst)} {pin}" for inst, pin in design["nets"][net]["connections"]
              if inst != "PIN" and not design["cells"].get(inst, {}).get("master", "").startswith("sg13g2_")]
    return f"a pin of a block ({others[0]})" if others else "no driver"


# CHAINS
# Each chain is traced back from its scan_out port, one driver a net, through buffers, inverters and
# delay cells and from each scan flop's output to its scan input, to the scan_in port it starts at.
def trace_chains(design):
    chains, broken = {}, {}
    ports = sorted((pin for pin, direction in design["pins"].items()
                    if direction == "OUTPUT" and re.fullmatch(r"scan_out\[\d+\]", pin)),
                   key=lambda pin: int(pin[9:-1]))
    for port in ports:
        scan_in = "scan_in" + port[8:]
        net = design["pin_net"].get(("PIN", port))
        flops, seen = [], set()
        while True:
            if net is None or net in seen:
                broken[scan_in] = "an open or looped path"
                break
            seen.add(net)
            found = drivers(design, net)
            if len(found) != 1:
                broken[scan_in] = f"net {plain(net)} driven by {describe(design, net)}"
                break
            inst, pin = found[0]
            if inst == "PIN":
                if pin == scan_in:
                    chains[scan_in] = flops[::-1]
                else:
                    broken[scan_in] = f"starts at port {pin}"
                break
            master = design["cells"][inst]["master"]
            if SCAN_FLOP.fullmatch(master) and pin in ("Q", "Q_N"):
                flops.append(inst)
                net = design["pin_net"].get((inst, "SCD"))
            elif PASS_CELL.fullmatch(master):
                net = design["pin_net"].get((inst, "A"))
            else:
                broken[scan_in] = f"reaches {plain(inst)} ({master}) {pin}"
                break
    return chains, broken


def scan_path_load(design, inst, pin):
    if inst == "PIN":
        return design["pins"].get(pin) == "OUTPUT" and pin.startswith("scan_out[")
    master = design["cells"].get(inst, {}).get("master", "")
    return (SCAN_FLOP.fullmatch(master) and pin == "SCD") or (PASS_CELL.fullmatch(master) and pin == "A")


# MAP
def um(value, units):
    digits = len(str(Decimal(1) / Decimal(units)).split(".")[1]) if units > 1 else 0
    return f"{Decimal(value) / Decimal(units):.{digits}f}"


def pin_value(design, spares, net):
    ties = [inst for inst, other in design["nets"][net]["connections"]
            if other == "L_LO" and inst in spares and spares[inst][1] == "tie"]
    return ties[0] if len(ties) == 1 else plain(net)


# A spare is taken when an input has left its cluster's tie, its output drives a net (a flop's beside
# its chain), or a pin that stays open is connected. Without a change allowed, each of these fails.
def spare_map(design, allow_used=False):
    problems = []
    spares = {}
    for name, cell in design["cells"].items():
        if not name.startswith("spare_"):
            continue
        parsed = SPARE.match(name)
        if not parsed or parsed.group(2) not in KINDS:
            problems.append(f"spare name {plain(name)} does not parse as spare_<cluster>_<kind>_<n>")
            continue
        cluster, kind, index = parsed.group(1), parsed.group(2), int(parsed.group(3))
        if not re.fullmatch(KINDS[kind][0], cell["master"]):
            problems.append(f"{name} is a {cell['master']}, which is no {kind}")
        # The database's FIRM (and LOCKED) are written FIXED in a DEF.
        if cell["status"] != "FIXED":
            problems.append(f"{name} is {cell['status']}, not FIRM (FIXED in the DEF)")
        spares[name] = (cluster, kind, index, cell)
    if not spares and not problems:
        problems.append("no spare cell in the design")

    connected = defaultdict(dict)
    for (inst, pin), net in design["pin_net"].items():
        if inst in spares and pin not in SUPPLY_PINS:
            connected[inst][pin] = net

    # ties and their loads
    loads = {}
    for name, (cluster, kind, _, _) in spares.items():
        if kind != "tie":
            continue
        net = connected[name].get("L_LO")
        loads[name] = [] if net is None else [(inst, pin) for inst, pin in design["nets"][net]["connections"]
                                                if (inst, pin) != (name, "L_LO")]
        if len(loads[name]) > TIE_LOADS:
            problems.append(f"{name} drives {len(loads[name])} inputs, more than {TIE_LOADS}")
        strangers = [f"{plain(inst)} {pin}" for inst, pin in loads[name]
                     if inst not in spares or spares[inst][0] != cluster]
        if strangers:
            problems.append(f"{name} drives {', '.join(strangers[:3])}, outside the spares of cluster {cluster}")

    chains, broken = trace_chains(design)
    positions = {inst: (scan_in, position) for scan_in, flops in chains.items()
                 for position, inst in enumerate(flops, 1)}

    rows, used = [], []
    for name, (cluster, kind, index, cell) in spares.items():
        _, tied, output = KINDS[kind]
        pins = connected[name]
        inputs = []
        uses = []
        for pin in tied:
            net = pins.get(pin)
            if net is None:
                problems.append(f"{name} {pin} is unconnected")
                continue
            ties = [inst for inst, other in design["nets"][net]["connections"]
                    if other == "L_LO" and inst in spares and spares[inst][1] == "tie"]
            if len(ties) != 1 or spares[ties[0]][0] != cluster or len(drivers(design, net)) != 1:
                uses.append(f"{name} {pin} is on net {plain(net)}, driven by {describe(design, net)}, "
                            f"not by a tie of cluster {cluster}")
                continue
            inputs.append(f"{pin}={ties[0]}")
        expected = set(tied) | ({output} if output else set())
        chain, position = "", ""
        if kind == "sdfrbpq":
            for pin in FLOP_NETS:
                if pin in pins:
                    inputs.append(f"{pin}={plain(pins[pin])}")
                else:
                    problems.append(f"{name} {pin} is unconnected")
            expected |= set(FLOP_NETS) | {"SCD"}
            if name in positions:
                chain, position = positions[name]
                strays = [f"{plain(inst)} {pin}" for inst, pin in design["nets"][pins["Q"]]["connections"]
                          if (inst, pin) != (name, "Q") and not scan_path_load(design, inst, pin)]
                if strays:
                    uses.append(f"{name} Q drives {', '.join(strays[:3])} beside its chain")
            else:
                problems.append(f"{name} is on no scan chain")
        elif output in pins and kind != "tie":
            uses.append(f"{name} {output} drives net {plain(pins[output])}, where a spare output stays open")
        extra = sorted(set(pins) - expected)
        if extra:
            uses.append(f"{name} has {', '.join(extra)} connected, where the pin stays open")
        if uses and kind == "tie":
            problems.extend(uses)
            continue
        if uses and not allow_used:
            problems.extend(uses)
            continue
        if uses:
            used.append({"instance": name, "cell": cell["master"], "cluster": cluster, "kind": kind,
                         "x_um": um(cell["x"], design["units"]) if cell["x"] is not None else "",
                         "y_um": um(cell["y"], design["units"]) if cell["y"] is not None else "",
                         "orientation": cell["orientation"], "status": cell["status"],
                         "pins": " ".join(f"{pin}={pin_value(design, spares, net)}" for pin, net in sorted(pins.items())),
                         "chain": chain, "chain_position": position,
                         "order": (cluster, list(KINDS).index(kind), index)})
            continue
        rows.append({"instance": name, "cell": cell["master"], "cluster": cluster, "kind": kind,
                     "x_um": um(cell["x"], design["units"]) if cell["x"] is not None else "",
                     "y_um": um(cell["y"], design["units"]) if cell["y"] is not None else "",
                     "orientation": cell["orientation"], "status": cell["status"], "inputs": " ".join(inputs),
                     "chain": chain, "chain_position": position, "order": (cluster, list(KINDS).index(kind), index)})
    rows.sort(key=lambda row: row["order"])
    used.sort(key=lambda row: row["order"])
    return rows, used, problems, chains, broken


def write_map(path, design, source, rows, columns=COLUMNS, what="Spare cells"):
    target = Path(path)
    temporary = target.with_name(target.name + ".new")
    with open(temporary, "w", newline="") as handle:
        handle.write(f"# {what} of {design['name']}. Generated by {GENERATOR} from {source} "
                     f"(sha256 {design['sha256']}); do not edit.\n")
        writer = csv.DictWriter(handle, columns, extrasaction="ignore", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    temporary.replace(target)


def summary(design, rows, chains, broken, used=()):
    kinds = [kind for kind in KINDS if any(row["kind"] == kind for row in rows)]
    counts = Counter((row["cluster"], row["kind"]) for row in rows)
    clusters = sorted({row["cluster"] for row in rows})
    width = max(len("cluster"), *(len(cluster) for cluster in clusters))
    print(f"{design['name']}: {len(rows)} spare cells in {len(clusters)} clusters" +
          (f", and {len(used)} taken by a change" if used else ""))
    print(f"{'cluster':<{width}} " + " ".join(f"{kind:>7}" for kind in kinds) + "   total")
    for cluster in clusters + ["total"]:
        values = [sum(counts[(other, kind)] for other in clusters) if cluster == "total" else counts[(cluster, kind)]
                  for kind in kinds]
        print(f"{cluster:<{width}} " + " ".join(f"{value:>7}" for value in values) + f" {sum(values):>7}")
    spare_flops = {row["instance"] for row in list(rows) + list(used) if row["chain"]}
    for scan_in, flops in sorted(chains.items(), key=lambda item: int(item[0][8:-1])):
        held = [f"{inst} at {position}" for position, inst in enumerate(flops, 1) if inst in spare_flops]
        print(f"chain {scan_in}: {len(flops)} flops" + (f", spares {', '.join(held)}" if held else ""))
    for scan_in, reason in sorted(broken.items(), key=lambda item: int(item[0][8:-1])):
        print(f"chain {scan_in}: not traced in this DEF ({reason})")


def main():
    parser = argparse.ArgumentParser(description="Writes the map of a level's spare cells from its final DEF.")
    parser.add_argument("def_file", help="the level's final DEF")
    parser.add_argument("-o", "--output", required=True, help="the spare map (CSV)")
    parser.add_argument("--used", help="list here the spares that a change has taken (CSV); without it, a taken "
                        "spare fails")
    arguments = parser.parse_args()

    try:
        design = read_def(arguments.def_file)
        rows, used, problems, chains, broken = spare_map(design, allow_used=bool(arguments.used))
    except Failure as failure:
        print(f"SPARE MAP FAIL: {failure}")
        return 1
    if problems:
        for scan_in, reason in sorted(broken.items(), key=lambda item: int(item[0][8:-1])):
            print(f"chain {scan_in}: not traced in this DEF ({reason})")
        for problem in problems:
            print(f"SPARE MAP FAIL: {problem}")
        return 1
    write_map(arguments.output, design, arguments.def_file, rows)
    if arguments.used:
        write_map(arguments.used, design, arguments.def_file, used, USED_COLUMNS, "Spare cells taken by a change")
    summary(design, rows, chains, broken, used)
    for row in used:
        print(f"taken: {row['instance']} {row['pins']}")
    print(f"SPARE MAP WRITTEN: {arguments.output}" + (f" and {arguments.used}" if arguments.used else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
