#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_scan_chains import Failure, parse_liberty  # noqa: E402

TOLERANCE_UM = 0.0005
BIT = re.compile(r"^(.*)\[(\d+)\]$")
LEF_DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout", "OUTPUT TRISTATE": "output"}


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")


# DATABASE
def read_def(path):
    text = read(path)
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M)
    pins = re.search(r"^\s*PINS\s+(\d+)\s*;(.*?)^\s*END\s+PINS\b", text, re.M | re.S)
    if not design or not units or not die or not pins:
        raise Failure(f"{path}: no DESIGN, UNITS, DIEAREA or PINS section")
    scale = float(units.group(1))
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) != 2:
        raise Failure(f"{path}: the die is not a rectangle")

    found = {}
    statements = [statement.strip() for statement in pins.group(2).split(";") if statement.strip()]
    if len(statements) != int(pins.group(1)):
        raise Failure(f"{path}: PINS announces {pins.group(1)} pins and holds {len(statements)}")
    for statement in statements:
        head = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
        if not head or not direction:
            raise Failure(f"{path}: cannot read pin {statement[:80]}")
        name = head.group(1).replace("\\", "")
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        shapes = []
        for port in re.split(r"\+\s+PORT\b", statement)[1:] or [statement]:
            layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            placed = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
            if not layer or not placed:
                continue
            if placed.group(3) != "N":
                raise Failure(f"{path}: pin {name} is placed {placed.group(3)}, and only N is read")
            x, y = int(placed.group(1)), int(placed.group(2))
            x0, y0, x1, y1 = (int(value) for value in layer.groups()[1:])
            shapes.append((layer.group(1), (x + x0) / scale, (y + y0) / scale, (x + x1) / scale, (y + y1) / scale))
        found[name] = {"direction": direction.group(1).lower(), "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    return {"name": design.group(1), "die": points, "pins": found}


# ABSTRACT
def read_lef(path, cell):
    text = read(path)
    macro = re.search(rf"^MACRO\s+{re.escape(cell)}\s*$(.*?)^END\s+{re.escape(cell)}\s*$", text, re.M | re.S)
    if not macro:
        raise Failure(f"{path}: no MACRO {cell}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
    origin = re.search(r"^\s*ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", body, re.M)
    if not size or not kind:
        raise Failure(f"{path}: {cell} has no SIZE or CLASS")
    found = {}
    for name, pin in re.findall(r"^  PIN (\S+)\s*\n(.*?)^  END \1\s*$", body, re.M | re.S):
        direction = re.search(r"^\s*DIRECTION\s+(\w+(?: TRISTATE)?)\s*;", pin, re.M)
        use = re.search(r"^\s*USE\s+(\w+)\s*;", pin, re.M)
        if not direction:
            raise Failure(f"{path}: pin {name} has no DIRECTION")
        shapes = []
        for port in re.findall(r"^\s*PORT\s*$(.*?)^\s*END\s*$", pin, re.M | re.S):
            layer = None
            for line in port.splitlines():
                words = line.replace(";", " ").split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    if layer is None or len(words) != 5:
                        raise Failure(f"{path}: pin {name} has a RECT without layer or with {len(words) - 1} numbers")
                    shapes.append((layer, *map(float, words[1:])))
                elif words:
                    raise Failure(f"{path}: pin {name}: cannot read '{line.strip()}'")
        found[name] = {"direction": LEF_DIRECTIONS.get(direction.group(1)), "use": use.group(1) if use else "SIGNAL",
                       "shapes": shapes}
    obstructions = {}
    for section in re.findall(r"^  OBS\s*$(.*?)^  END\s*$", body, re.M | re.S):
        layer = None
        for line in section.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer is not None and len(words) == 5:
                obstructions.setdefault(layer, []).append(tuple(map(float, words[1:])))
            elif words:
                raise Failure(f"{path}: obstruction: cannot read '{line.strip()}'")
    pin_count = len(re.findall(r"^  PIN ", body, re.M))
    if pin_count != len(found):
        raise Failure(f"{path}: {pin_count} PIN statements, {len(found)} read")
    return {"size": (float(size.group(1)), float(size.group(2))), "class": kind.group(1),
            "origin": (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0), "pins": found,
            "obstructions": obstructions}


# TIMING VIEW
def read_lib(path, cell):
    groups = parse_liberty(read(path))
    types = {}
    for kind, arguments, attributes, _ in groups:
        if kind == "type":
            types[arguments[0]] = attributes
    cells = [(attributes, children) for kind, arguments, attributes, children in groups
             if kind == "cell" and arguments[0] == cell]
    if len(cells) != 1:
        raise Failure(f"{path}: {len(cells)} cells named {cell}")
    if "area" not in cells[0][0]:
        raise Failure(f"{path}: {cell} has no area")
    pins, buses, supplies = {}, {}, {}
    for kind, arguments, attributes, children in cells[0][1]:
        if kind == "pin":
            for name in arguments:
                pins[name] = {"direction": attributes.get("direction"), "clock": attributes.get("clock") == "true"}
        elif kind == "bus":
            bus_type = types.get(attributes.get("bus_type"))
            if bus_type is None:
                raise Failure(f"{path}: bus {arguments[0]} has no type")
            buses[arguments[0]] = (int(bus_type["bit_from"]), int(bus_type["bit_to"]), int(bus_type["bit_width"]))
            for inner_kind, inner_arguments, inner_attributes, _ in children:
                if inner_kind == "pin":
                    for name in inner_arguments:
                        pins[name] = {"direction": inner_attributes.get("direction", attributes.get("direction")),
                                      "clock": False}
        elif kind == "pg_pin":
            supplies[arguments[0]] = attributes.get("pg_type")
    return {"area": float(cells[0][0]["area"]), "pins": pins, "buses": buses, "supplies": supplies}


# LAYOUT
# Where the abstract leaves a layer open, the GDS may hold only the metal of the pin there. Drawn
# and fill shapes count, in the kit's layer numbers.
GDS_LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
GDS_PURPOSES = (0, 22)


def check_gds(path, cell, lef):
    try:
        import klayout.db as db
    except ImportError:
        raise Failure("the klayout module is missing, which the GDS comparison needs")
    if not Path(path).is_file():
        raise Failure(f"cannot read {path}")
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(cell)
    if top is None:
        raise Failure(f"{path}: no cell {cell}")
    scale = 1 / layout.dbu
    width, height = lef["size"]

    def box(rect):
        return db.Box(*(round(value * scale) for value in rect))

    foreign, undrawn = [], []
    for layer, number in GDS_LAYERS.items():
        closed = db.Region([box(rect) for rect in lef["obstructions"].get(layer, [])])
        open_area = db.Region(box((0.0, 0.0, width, height))) - closed
        pins = db.Region([box(shape[1:]) for pin in lef["pins"].values() for shape in pin["shapes"] if shape[0] == layer])
        metal = db.Region()
        for purpose in GDS_PURPOSES:
            index = layout.find_layer(number, purpose)
            if index is None:
                continue
            for piece in open_area.each():
                metal.insert(db.Region(top.begin_shapes_rec_touching(index, piece.bbox())))
        metal.merge()
        if not (pins - metal).is_empty():
            undrawn.append(layer)
        stray = (metal & open_area).merged() - (metal & open_area).merged().interacting(pins)
        for polygon in stray.each():
            center = polygon.bbox().center()
            foreign.append(f"{layer} at ({center.x / scale:.2f}, {center.y / scale:.2f})")
    return foreign, undrawn


# CHECKS
def bus_ranges(names):
    found = {}
    for name in names:
        bit = BIT.match(name)
        if bit:
            found.setdefault(bit.group(1), set()).add(int(bit.group(2)))
    return found


def compare(design, lef, libs, gds=None):
    results = []

    def check(label, ok, detail=""):
        results.append((label, ok, detail))

    signals = {name for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = {name: pin["use"] for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")}

    # outline
    (x0, y0), (x1, y1) = design["die"]
    width, height = lef["size"]
    same = abs(width - (x1 - x0)) < TOLERANCE_UM and abs(height - (y1 - y0)) < TOLERANCE_UM
    check("outline", same and lef["class"] == "BLOCK",
          f"LEF {width:.3f} x {height:.3f} um CLASS {lef['class']}, database {x1 - x0:.3f} x {y1 - y0:.3f} um")

    # abstract pins
    lef_signals = {name for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    check("LEF pin names", lef_signals == signals, difference(signals, lef_signals))
    wrong = sorted(name for name in signals & lef_signals if lef["pins"][name]["direction"] != design["pins"][name]["direction"])
    check("LEF pin directions", not wrong, ", ".join(wrong[:5]))
    lef_supplies = {name: pin["use"] for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    check("LEF supply pins", lef_supplies == supplies and bool(supplies), f"LEF {lef_supplies}, database {supplies}")
    check("LEF bus widths", bus_ranges(lef_signals) == bus_ranges(signals), "")

    # pin shapes, against the database with the LEF's origin
    (origin_x, origin_y) = lef["origin"]
    moved = []
    for name in sorted(signals & lef_signals):
        placed = {(layer, *(round(value - x0 - origin_x if index % 2 == 0 else value - y0 - origin_y, 3)
                            for index, value in enumerate(rect)))
                  for layer, *rect in design["pins"][name]["shapes"]}
        drawn = {(layer, *(round(value, 3) for value in rect)) for layer, *rect in lef["pins"][name]["shapes"]}
        if not placed or placed != drawn:
            moved.append(name)
    check("LEF pin shapes", not moved, f"{len(moved)} differ, first {', '.join(moved[:3])}")
    outside = []
    for name in sorted(lef_signals):
        for layer, left, bottom, right, top in lef["pins"][name]["shapes"]:
            on_edge = min(left, bottom) < TOLERANCE_UM or right > width - TOLERANCE_UM or top > height - TOLERANCE_UM
            inside = left > -TOLERANCE_UM and bottom > -TOLERANCE_UM and right < width + TOLERANCE_UM and top < height + TOLERANCE_UM
            if not (on_edge and inside):
                outside.append(name)
    check("LEF pins on the outline", not outside, ", ".join(sorted(set(outside))[:5]))
    lef_clocks = {name for name, pin in lef["pins"].items() if pin["use"] == "CLOCK"}
    if gds:
        foreign, undrawn = check_gds(gds, design["name"], lef)
        check("GDS pins under the LEF pins", not undrawn, f"pin shapes not drawn on {', '.join(undrawn)}")
        check("GDS metal where the LEF leaves the layers open", not foreign,
              f"{len(foreign)} shapes, first {', '.join(foreign[:3])}")

    # timing views
    for path, lib in libs:
        label = Path(path).name
        area = (x1 - x0) * (y1 - y0)
        check(f"{label} area", abs(lib["area"] - area) < 0.01, f"Liberty {lib['area']:.3f} um2, outline {area:.3f} um2")
        check(f"{label} pin names", set(lib["pins"]) == signals, difference(signals, set(lib["pins"])))
        wrong = sorted(name for name in signals & set(lib["pins"])
                       if lib["pins"][name]["direction"] != design["pins"][name]["direction"])
        check(f"{label} pin directions", not wrong, ", ".join(wrong[:5]))
        ranges = bus_ranges(signals)
        wrong = [name for name, (first, last, bits) in lib["buses"].items()
                 if ranges.get(name) != set(range(min(first, last), max(first, last) + 1)) or bits != abs(first - last) + 1]
        wrong += [name for name in ranges if name not in lib["buses"]]
        check(f"{label} bus widths", not wrong, ", ".join(sorted(wrong)[:5]))
        clocks = {name for name, pin in lib["pins"].items() if pin["clock"]}
        check(f"{label} clock pins", clocks == lef_clocks and bool(clocks), f"Liberty {sorted(clocks)}, LEF {sorted(lef_clocks)}")
        kinds = {"POWER": "primary_power", "GROUND": "primary_ground"}
        check(f"{label} supply pins", lib["supplies"] == {name: kinds[use] for name, use in supplies.items()},
              f"Liberty {lib['supplies']}")
    return results


def difference(wanted, found):
    missing, extra = sorted(wanted - found), sorted(found - wanted)
    parts = []
    if missing:
        parts.append(f"{len(missing)} missing, first {', '.join(missing[:3])}")
    if extra:
        parts.append(f"{len(extra)} extra, first {', '.join(extra[:3])}")
    return "; ".join(parts)


def main():
    parser = argparse.ArgumentParser(description="Compares a block's LEF abstract and Liberty views with its database.")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF written from the final database")
    parser.add_argument("--lef", required=True, help="the block's abstract")
    parser.add_argument("--lib", action="append", required=True, help="a timing view of the block, once a corner")
    parser.add_argument("--gds", help="the block's GDS, for the metal where the abstract leaves the layers open")
    arguments = parser.parse_args()

    try:
        design = read_def(arguments.def_file)
        lef = read_lef(arguments.lef, design["name"])
        libs = [(path, read_lib(path, design["name"])) for path in arguments.lib]
        results = compare(design, lef, libs, arguments.gds)
    except Failure as failure:
        print(f"VIEWS FAIL: {failure}")
        return 1
    except (IndexError, ValueError, KeyError) as error:
        print(f"VIEWS FAIL: an input could not be read ({type(error).__name__}: {error})")
        return 1

    signals = sum(1 for pin in design["pins"].values() if pin["use"] not in ("POWER", "GROUND"))
    print(f"{design['name']}: {signals} signal pins in the database")
    for label, ok, detail in results:
        print(f"{'pass' if ok else 'FAIL'} {label}" + (f": {detail}" if detail and (not ok or label == 'outline') else ""))
    failed = [label for label, ok, _ in results if not ok]
    print(f"VIEWS FAIL: {len(failed)} of {len(results)} checks" if failed else f"VIEWS PASS: {len(results)} checks")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
