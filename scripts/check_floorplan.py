#!/usr/bin/env python3
import argparse
import glob
import re
import sys
from collections import defaultdict

# LEVEL TARGETS
# The tile's core is sized for its scan netlist at 52%. Port buffers, repair and the scan-out buffers
# are added after that, so the placed utilization may lie up to 6 points above it and 2 below.
LEVELS = {
    "lcr_tile": {
        "utilization": (0.50, 0.58),
        "aspect": (2.0, 0.02),
        "sides": [("*", "north")],
        "macros": {},
        "own_chains": 5,
        "max_chain": 400,
        "signal_layers": ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"],
        "grid_layers": ["Metal1", "Metal5", "TopMetal1"],
        "supply_pin_layer": "TopMetal1",
        "tile_channel_um": None,
        "settings": [
            ("floorplan.tcl", r"^set utilization (\S+)", "0.52"),
            ("floorplan.tcl", r"^set_routing_layers -signal (\S+)", "signal layers"),
            ("power.tcl", r"-pins (\S+)", "TopMetal1"),
            ("scan_stitch.tcl", r"^set chains (\S+)", "5"),
            ("scan_stitch.tcl", r"^set max_length (\S+)", "400"),
        ],
    },
    "crenel_lcr": {
        "utilization": None,
        "aspect": (2.0, 0.05),
        "sides": [("trk_*", "west"), ("core_clk", "west"), ("core_rst_n", "west"),
                  ("apb_*", "north"), ("irq", "north"),
                  ("scan_*", "south"), ("bist_*", "south")],
        "macros": {"u_tile0": ["N"], "u_tile1": ["N"], "u_tile2": ["FS"], "u_tile3": ["FS"], "*": ["N", "FS"]},
        "own_chains": 9,
        "max_chain": 400,
        "signal_layers": ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"],
        "grid_layers": ["Metal1", "Metal5", "TopMetal1", "TopMetal2"],
        "supply_pin_layer": "TopMetal2",
        "tile_channel_um": 40.0,
        "settings": [
            ("*.tcl", r"^\s*set_routing_layers -signal (\S+)", "signal layers"),
        ],
    },
}

BUFFERS = {"sg13g2_buf_": ("A", "X"), "sg13g2_dlygate": ("A", "X"), "sg13g2_inv_": ("A", "Y")}


class CheckError(Exception):
    pass


# LEF
def read_lefs(paths):
    masters, sites = {}, {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([A-Z]+(?:\s+[A-Z]+)?)\s*;", body)
            if not size or not kind:
                raise CheckError(f"LEF macro {match.group(1)} in {path} has no SIZE or CLASS")
            masters[match.group(1)] = {"size": (float(size.group(1)), float(size.group(2))),
                                       "class": kind.group(1)}
    if not masters:
        raise CheckError("no LEF macros read")
    return masters, sites


# DEF
def statements(section):
    return [s.strip() for s in section.split(";") if s.strip()]


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {"die": tuple(int(v) / scale for v in die.groups()), "rows": [], "components": {},
              "pins": {}, "nets": {}, "special": [], "blockages": []}

    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, across, up, step_x, step_y = match.groups()
        design["rows"].append((site, int(x) / scale, int(y) / scale, int(across), int(up),
                               int(step_x) / scale, int(step_y) / scale))

    for item in statements(section(text, "COMPONENTS")):
        words = item.split()
        if words[0] != "-":
            raise CheckError(f"unparsed component: {item[:80]}")
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item)
        design["components"][words[1]] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "at": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
            "orient": place.group(4) if place else None}

    for item in statements(section(text, "PINS")):
        words = item.split()
        if words[0] != "-":
            raise CheckError(f"unparsed pin: {item[:80]}")
        use = re.search(r"\+\s+USE\s+(\S+)", item)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item)
        design["pins"][words[1]] = {
            "net": re.search(r"\+\s+NET\s+(\S+)", item).group(1),
            "use": use.group(1) if use else "SIGNAL",
            "layers": re.findall(r"\+\s+LAYER\s+(\S+)", item),
            "at": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None}

    for item in statements(section(text, "NETS")):
        words = item.split()
        if words[0] != "-":
            raise CheckError(f"unparsed net: {item[:80]}")
        head = item.split("+")[0]
        design["nets"][words[1]] = {
            "pins": re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head),
            "wires": re.findall(r"(?:ROUTED|NEW)\s+(\S+)", item)}

    for item in statements(section(text, "SPECIALNETS")):
        for layer, width, shape, rest, _ in re.findall(
                r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+(\S+)((?:\s*\([^)]*\))+)(\s+\w+)?", item):
            points = re.findall(r"\(", rest)
            if int(width) > 0 and shape != "DRCFILL" and len(points) >= 2:
                design["special"].append(layer)

    for item in statements(section(text, "BLOCKAGES")):
        if "PLACEMENT" in item:
            for box in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item):
                design["blockages"].append(tuple(int(v) / scale for v in box))
    if not design["components"] or not design["rows"]:
        raise CheckError(f"{path}: no components or rows")
    return design


# CHECKS
class Report:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name:<14} {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def core_box(design, sites):
    boxes = []
    for site, x, y, across, up, step_x, step_y in design["rows"]:
        width, height = sites[site]
        boxes.append((x, y, x + (across - 1) * step_x + width, y + (up - 1) * step_y + height))
    # Rows are cut around macros, so the core is the outline of all rows.
    core = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    return core, (core[2] - core[0]) * (core[3] - core[1])


def component_box(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + width, y + height)


def pin_side(at, die):
    x, y = at
    gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(gaps, key=gaps.get)


def matches(name, pattern):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def trace_chains(design, masters):
    loads = defaultdict(list)
    drivers = {}
    for net, info in design["nets"].items():
        for component, pin in info["pins"]:
            loads[net].append((component, pin))
    pin_net = {}
    for net, info in design["nets"].items():
        for component, pin in info["pins"]:
            pin_net[(component, pin)] = net

    def follow(net, seen):
        # The next scan flop, block pin or scan output behind a net, through buffers and inverters.
        found = []
        for component, pin in loads[net]:
            if component == "PIN" and pin.startswith("scan_out"):
                found.append(("port", pin))
                continue
            if component not in design["components"]:
                continue
            master = design["components"][component]["master"]
            if master.startswith("sg13g2_sdf") and pin == "SCD":
                found.append(("flop", component))
            elif masters.get(master, {}).get("class") == "BLOCK" and pin.startswith("scan_in"):
                found.append(("block", f"{component}/{pin}"))
            else:
                for prefix, (input_pin, output_pin) in BUFFERS.items():
                    if master.startswith(prefix) and pin == input_pin:
                        out = pin_net.get((component, output_pin))
                        if out and out not in seen:
                            seen.add(out)
                            found.extend(follow(out, seen))
        return found

    chains = {}
    for name, pin in design["pins"].items():
        if not name.startswith("scan_in"):
            continue
        net, flops, seen = pin["net"], [], set()
        end = "open"
        while True:
            found = follow(net, seen)
            if len(found) != 1:
                end = "open" if not found else "fork at " + ", ".join(f[1] for f in found[:3])
                break
            kind, what = found[0]
            if kind != "flop":
                end = what
                break
            if what in flops:
                end = "loop"
                break
            flops.append(what)
            net = pin_net.get((what, "Q"))
            if net is None:
                end = f"{what} has no Q net"
                break
        chains[name] = (flops, end)
    return chains


def run(level, def_path, lef_paths, flow_dir):
    targets = LEVELS[level]
    masters, sites = read_lefs(lef_paths)
    design = read_def(def_path)
    report = Report()
    die = design["die"]
    (core, core_area) = core_box(design, sites)

    missing = sorted({c["master"] for c in design["components"].values()} - set(masters))
    if missing:
        raise CheckError(f"masters missing from the LEFs: {', '.join(missing[:5])}")

    # utilization
    cells = [c for c in design["components"].values() if masters[c["master"]]["class"] == "CORE"
             and not re.search(r"fill|decap|tap", c["master"])]
    cell_area = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1] for c in cells)
    macro_area = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1]
                     for c in design["components"].values() if masters[c["master"]]["class"] == "BLOCK")
    utilization = (cell_area + macro_area) / core_area
    if targets["utilization"]:
        low, high = targets["utilization"]
        report.check("utilization", low <= utilization <= high,
                     f"{100 * utilization:.1f}% of the core, allowed {100 * low:.0f} to {100 * high:.0f}%")
    else:
        report.check("utilization", utilization < 1.0, f"{100 * utilization:.1f}% of the core")

    # outline
    ratio, tolerance = targets["aspect"]
    for name, box in (("die", die), ("core", core)):
        aspect = (box[2] - box[0]) / (box[3] - box[1])
        report.check(f"{name} outline", abs(aspect / ratio - 1) <= tolerance,
                     f"{box[2] - box[0]:.2f} x {box[3] - box[1]:.2f} um, {aspect:.3f}:1 against "
                     f"{ratio}:1 within {100 * tolerance:.0f}%")

    # pins
    wrong, unplaced = [], []
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["at"] is None:
            unplaced.append(name)
            continue
        wanted = next((side for pattern, side in targets["sides"] if matches(name, pattern)), None)
        side = pin_side(pin["at"], die)
        if wanted is None or side != wanted:
            wrong.append(f"{name} on the {side} edge")
    report.check("pin sides", not wrong and not unplaced,
                 "every signal pin on its edge" if not wrong and not unplaced
                 else "; ".join((wrong + [f"{n} unplaced" for n in unplaced])[:6]))

    # keep-outs
    outside, blocked = [], []
    macros = {n: c for n, c in design["components"].items() if masters[c["master"]]["class"] == "BLOCK"}
    macro_boxes = [component_box(c, masters) for c in macros.values() if c["at"]]
    for name, component in design["components"].items():
        if component["at"] is None or name in macros:
            continue
        box = component_box(component, masters)
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            outside.append(name)
        for other in macro_boxes + design["blockages"]:
            if box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]:
                blocked.append(name)
                break
    unplaced_cells = [n for n, c in design["components"].items() if c["at"] is None]
    report.check("keep-outs", not outside and not blocked and not unplaced_cells,
                 f"{len(outside)} cells outside the core, {len(blocked)} on macros or blockages, "
                 f"{len(unplaced_cells)} unplaced")

    # macros
    bad_orient = []
    for name, component in sorted(macros.items()):
        allowed = targets["macros"].get(name, targets["macros"].get("*"))
        if not allowed or component["orient"] not in allowed:
            bad_orient.append(f"{name} {component['orient']}")
    report.check("macros", not bad_orient, f"{len(macros)} macros" + (
        ", wrong orientation or not allowed: " + ", ".join(bad_orient[:6]) if bad_orient else ", orientations as planned"))

    if targets["tile_channel_um"] is not None:
        tiles = [component_box(c, masters) for c in macros.values() if c["master"] == "lcr_tile" and c["at"]]
        channels, spine = [], []
        for i, a in enumerate(tiles):
            for b in tiles[i + 1:]:
                if a[1] < b[3] and b[1] < a[3]:
                    channels.append(max(b[0] - a[2], a[0] - b[2]))
                elif a[0] < b[2] and b[0] < a[2]:
                    spine.append(max(b[1] - a[3], a[1] - b[3]))
        widest = max(channels) if channels else 0.0
        report.check("tile channels", len(tiles) == 4 and len(channels) == 2 and widest <= targets["tile_channel_um"],
                     f"{len(tiles)} tiles, widest channel beside a tile {widest:.2f} um, limit "
                     f"{targets['tile_channel_um']:.0f} um; spine between the rows "
                     f"{min(spine) if spine else 0.0:.2f} um")

    # chains
    chains = trace_chains(design, masters)
    own = {name: flops for name, (flops, end) in chains.items() if end.startswith("scan_out")}
    through = [name for name, (flops, end) in chains.items() if "/" in end and not flops]
    broken = [f"{name} ends {end}" for name, (flops, end) in chains.items()
              if not end.startswith("scan_out") and name not in through]
    longest = max((len(f) for f in own.values()), default=0)
    scan_flops = {n for n, c in design["components"].items() if c["master"].startswith("sg13g2_sdf")}
    chained = [f for flops in own.values() for f in flops]
    report.check("scan chains",
                 len(own) == targets["own_chains"] and longest <= targets["max_chain"] and not broken
                 and set(chained) == scan_flops and len(chained) == len(set(chained)),
                 f"{len(own)} chains of {targets['own_chains']}, longest {longest} of at most "
                 f"{targets['max_chain']}, {len(set(chained))} of {len(scan_flops)} scan flops chained"
                 + (f", {len(through)} through blocks" if through else "")
                 + ("; " + "; ".join(broken[:4]) if broken else ""))

    # routing layers
    signal = set(targets["signal_layers"])
    off_pins = sorted({l for p in design["pins"].values() if p["use"] not in ("POWER", "GROUND")
                       for l in p["layers"]} - signal)
    off_wires = sorted({l for n in design["nets"].values() for l in n["wires"]} - signal)
    off_grid = sorted(set(design["special"]) - set(targets["grid_layers"]))
    supply_layers = sorted({l for p in design["pins"].values() if p["use"] in ("POWER", "GROUND")
                            for l in p["layers"]})
    report.check("layers", not off_pins and not off_wires and not off_grid
                 and supply_layers == [targets["supply_pin_layer"]],
                 f"signals {', '.join(off_pins + off_wires) or 'on ' + targets['signal_layers'][0] + '..' + targets['signal_layers'][-1]}; "
                 f"grid {', '.join(off_grid) + ' not allowed' if off_grid else 'on ' + ', '.join(sorted(set(design['special'])))}; "
                 f"supply pins on {', '.join(supply_layers) or 'no layer'}")

    # flow settings
    for pattern, regex, wanted in targets["settings"]:
        files = sorted(glob.glob(f"{flow_dir}/{level}/{pattern}"))
        found = [m for path in files for m in re.findall(regex, open(path).read(), re.M)]
        if wanted == "signal layers":
            # A routing range passes when both its ends are signal layers of the level.
            ok = bool(found) and all(set(f.split("-")) <= signal for f in found)
            wanted = "within " + "-".join(targets["signal_layers"][::len(targets["signal_layers"]) - 1])
        else:
            ok = bool(found) and all(f == wanted for f in found)
        report.check("flow setting", ok,
                     f"{pattern}: {regex.split('(')[0].replace(chr(92) + 's*', '').strip('^ ')} {', '.join(found) or 'not found'}, wanted {wanted}")
    return report


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of a placed level.")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--flow-dir", default="flow")
    args = parser.parse_args()
    try:
        report = run(args.level, args.def_path, args.lef, args.flow_dir)
    except (CheckError, OSError, KeyError, ValueError, AttributeError) as error:
        print(f"FLOORPLAN CHECK ERROR: {error}")
        return 1
    verdict = "PASS" if not report.failed else "FAIL"
    print(f"FLOORPLAN CHECK {verdict}: {report.passed} passed, {report.failed} failed")
    return 0 if not report.failed else 1


if __name__ == "__main__":
    sys.exit(main())
