#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# TARGETS
TILE_UTILIZATION_PCT = 52.0
TILE_UTILIZATION_TOLERANCE = 4.0    # points either side
TILE_ASPECT = 2.0
TILE_ASPECT_TOLERANCE = 0.02        # share of the target
TOP_ASPECT = 2.0
TOP_ASPECT_TOLERANCE = 0.10         # "about 2:1"
CHANNEL_MAX_UM = 40.0
CHANNEL_MIN_FACING_UM = 50.0        # shorter overlaps are corners of open floor, not channels

# Fill and decap cells take room but hold no logic, so they are left out of the utilization.
NOT_LOGIC = re.compile(r"sg13g2_(fill|decap)_")
SWAPPED = {"E", "W", "FE", "FW"}


class Failure(Exception):
    pass


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise Failure(f"cannot read {path}: {error.strerror}")
        for name, body in re.findall(r"^\s*(?:MACRO|SITE)\s+(\S+)\s*$(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                raise Failure(f"{path}: macro {name} has no SIZE")
            kind = re.search(r"\bCLASS\s+(\w+)", body)
            sizes[name] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "")
    return sizes


def sections(text):
    found = {}
    for name, body in re.findall(r"^\s*(COMPONENTS|PINS)\s+\d+\s*;(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        found[name] = [statement.strip() for statement in body.split(";") if statement.strip()]
    return found


def read_def(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M)
    if not units or not die:
        raise Failure(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) != 2:
        raise Failure(f"{path}: the die is not a rectangle ({len(points)} points)")

    rows = []
    for line in re.findall(r"^\s*ROW\s+(.*?);", text, re.M):
        row = re.match(r"\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", line)
        if not row:
            raise Failure(f"{path}: cannot read ROW {line}")
        rows.append((row.group(1), int(row.group(2)) / scale, int(row.group(3)) / scale,
                     int(row.group(4)), int(row.group(5)), int(row.group(6)) / scale, int(row.group(7)) / scale))

    parts = sections(text)
    if "COMPONENTS" not in parts:
        raise Failure(f"{path}: no COMPONENTS section")
    components = []
    for statement in parts["COMPONENTS"]:
        head = re.match(r"-\s+(\S+)\s+(\S+)", statement)
        if not head:
            raise Failure(f"{path}: cannot read component {statement[:80]}")
        placed = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        if not placed:
            raise Failure(f"{path}: component {head.group(1)} is not placed")
        components.append((head.group(1), head.group(2), int(placed.group(1)) / scale, int(placed.group(2)) / scale,
                           placed.group(3)))

    pins = []
    for statement in parts.get("PINS", []):
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", statement):
            continue
        placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        name = re.match(r"-\s+(\S+)", statement)
        if placed and name:
            pins.append((name.group(1), int(placed.group(1)) / scale, int(placed.group(2)) / scale))
    return {"die": points, "rows": rows, "components": components, "pins": pins}


def pin_edge(layout):
    (x0, y0), (x1, y1) = layout["die"]
    edges = set()
    for _, x, y in layout["pins"]:
        distances = {"north": y1 - y, "south": y - y0, "east": x1 - x, "west": x - x0}
        edges.add(min(distances, key=lambda edge: abs(distances[edge])))
    return edges.pop() if len(edges) == 1 else None


def flipped_edge(edge, orientation):
    if edge is None:
        return None
    if orientation in ("S", "FS"):
        edge = {"north": "south", "south": "north"}.get(edge, edge)
    if orientation in ("S", "FN"):
        edge = {"east": "west", "west": "east"}.get(edge, edge)
    return edge


def check_tile(layout, sizes, findings):
    (x0, y0), (x1, y1) = layout["die"]
    width, height = x1 - x0, y1 - y0
    aspect = width / height
    aspect_ok = abs(aspect / TILE_ASPECT - 1) <= TILE_ASPECT_TOLERANCE
    findings.append((aspect_ok, f"tile die {width:.2f} x {height:.2f} um, width:height {aspect:.3f} "
                                f"(target {TILE_ASPECT} within {TILE_ASPECT_TOLERANCE:.0%})"))

    if not layout["rows"]:
        raise Failure("the tile has no rows")
    core = 0.0
    for site, _, _, count_x, count_y, step_x, step_y in layout["rows"]:
        site_width, site_height, _ = sizes.get(site, (None, None, None))
        if site_width is None:
            raise Failure(f"no LEF gives the size of site {site}")
        core += count_x * site_width * count_y * site_height

    logic, missing = 0.0, set()
    for _, master, _, _, _ in layout["components"]:
        if master not in sizes:
            missing.add(master)
            continue
        if NOT_LOGIC.match(master):
            continue
        logic += sizes[master][0] * sizes[master][1]
    if missing:
        raise Failure(f"no LEF gives the size of {', '.join(sorted(missing)[:5])}")
    utilization = 100 * logic / core
    low, high = TILE_UTILIZATION_PCT - TILE_UTILIZATION_TOLERANCE, TILE_UTILIZATION_PCT + TILE_UTILIZATION_TOLERANCE
    findings.append((low <= utilization <= high,
                     f"tile utilization {utilization:.1f}% ({logic:.0f} um2 of cells in {core:.0f} um2 of rows, "
                     f"fill and decap aside; target {low:.0f} to {high:.0f}%)"))


def footprints(layout, sizes, block, block_size, block_edge):
    blocks = []
    for name, master, x, y, orientation in layout["components"]:
        if master == block:
            width, height = block_size
            kind, edge = "tile", flipped_edge(block_edge, orientation)
        elif sizes.get(master, (0, 0, ""))[2] == "BLOCK":
            width, height, _ = sizes[master]
            kind, edge = "sram", None
        else:
            continue
        if orientation in SWAPPED:
            width, height = height, width
        blocks.append({"name": name, "kind": kind, "edge": edge, "box": (x, y, x + width, y + height)})
    return blocks


def channels(blocks):
    """Gaps between blocks that face each other along 50 um or more with no block between them."""
    found = []
    for first in blocks:
        for second in blocks:
            a, b = first["box"], second["box"]
            if first is second:
                continue
            # second to the east of first, or above it
            for axis in (0, 1):
                other = 1 - axis
                overlap = min(a[other + 2], b[other + 2]) - max(a[other], b[other])
                gap = b[axis] - a[axis + 2]
                if overlap < CHANNEL_MIN_FACING_UM or gap < 0:
                    continue
                low, high = max(a[other], b[other]), min(a[other + 2], b[other + 2])
                blocked = False
                for third in blocks:
                    c = third["box"]
                    if third is first or third is second:
                        continue
                    if c[axis + 2] > a[axis + 2] and c[axis] < b[axis] and c[other + 2] > low and c[other] < high:
                        blocked = True
                if not blocked:
                    found.append((first, second, "east" if axis == 0 else "north", gap))
    return found


def check_top(layout, sizes, block, block_size, block_edge, findings):
    (x0, y0), (x1, y1) = layout["die"]
    width, height = x1 - x0, y1 - y0
    aspect = width / height
    findings.append((abs(aspect / TOP_ASPECT - 1) <= TOP_ASPECT_TOLERANCE,
                     f"top die {width:.2f} x {height:.2f} um, width:height {aspect:.3f} "
                     f"(target {TOP_ASPECT} within {TOP_ASPECT_TOLERANCE:.0%})"))

    blocks = footprints(layout, sizes, block, block_size, block_edge)
    tiles = [entry for entry in blocks if entry["kind"] == "tile"]
    if len(tiles) != 4:
        raise Failure(f"the top holds {len(tiles)} instances of {block}, not 4")

    for first, second, direction, gap in channels(blocks):
        if "tile" not in (first["kind"], second["kind"]):
            continue
        pair = f"{first['name']} to {second['name']} ({direction})"
        # The tile rows face each other across the spine, whose height the floorplan sets on its own.
        facing = direction == "north" and first["edge"] == "north" and second["edge"] == "south"
        if first["kind"] == second["kind"] == "tile" and facing:
            findings.append((True, f"spine {gap:.2f} um, {pair}, pin edges facing (not a channel)"))
            continue
        findings.append((gap <= CHANNEL_MAX_UM, f"channel {gap:.2f} um, {pair} (at most {CHANNEL_MAX_UM:g})"))


def main():
    parser = argparse.ArgumentParser(description="Outline of the tile and the top, from their final DEF files.")
    parser.add_argument("--tile", required=True, help="the tile's final DEF")
    parser.add_argument("--top", required=True, help="the top's final DEF")
    parser.add_argument("--lef", action="append", default=[], help="technology, cell and SRAM LEF files")
    parser.add_argument("--block", default="lcr_tile")
    arguments = parser.parse_args()

    findings = []
    try:
        sizes = read_lef_sizes(arguments.lef)
        tile = read_def(arguments.tile)
        check_tile(tile, sizes, findings)
        (x0, y0), (x1, y1) = tile["die"]
        edge = pin_edge(tile)
        findings.append((edge is not None, f"tile pins on the {edge or 'several'} edge"))
        top = read_def(arguments.top)
        check_top(top, sizes, arguments.block, (x1 - x0, y1 - y0), edge, findings)
    except Failure as failure:
        findings.append((False, str(failure)))
    except (IndexError, ValueError, KeyError) as error:
        findings.append((False, f"an input could not be read ({type(error).__name__}: {error})"))

    for ok, text in findings:
        print(f"{'ok  ' if ok else 'FAIL'} {text}")
    failed = [text for ok, text in findings if not ok]
    print(f"OUTLINE {'FAIL' if failed else 'PASS'}: {len(findings) - len(failed)} of {len(findings)} hold")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
