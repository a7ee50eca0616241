"""Write a stand-in LEF of lcr_tile for the top's floorplan until the tile's own abstract exists."""

import argparse
import re

SIGNAL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
PIN_LAYER = "Metal4"
SUPPLY_LAYER = "TopMetal1"
SUPPLY_GAP = 2.0      # TopMetal1 obstruction kept this far from a supply strap


class Pin:
    def __init__(self, name, direction, layer, rects):
        self.name, self.direction, self.layer, self.rects = name, direction, layer, rects


def pins_from_def(path):
    """Die size and pins of the tile's own floorplan (DEF), supply straps included once the grid is in."""
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    width, height = int(die.group(3)) / scale, int(die.group(4)) / scale
    section = text[text.index("\nPINS "):text.index("END PINS")]
    pins = {}
    for entry in section.split("\n    - ")[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry).group(1)
        for port in entry.split("+ PORT")[1:]:
            x, y = (int(value) for value in re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N", port).groups())
            for shape in re.finditer(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                x0, y0, x1, y1 = (int(value) for value in shape.groups()[1:])
                rect = ((x + x0) / scale, (y + y0) / scale, (x + x1) / scale, (y + y1) / scale)
                pins.setdefault(name, Pin(name, direction, shape.group(1), [])).rects.append(rect)
    return width, height, list(pins.values())


def pins_from_interface(path, width, height):
    """Pins of the tile's port table in doc/interface.rst, spread over the middle 90% of the north edge."""
    text = open(path).read()
    start = text.index("Tile ports (``lcr_tile``)")
    names = []
    for match in re.finditer(r"^``([a-z_]+)(?:\[(\d+):(\d+)\])?``\s+(in|out)\s", text[start:], re.M):
        name, high, low, direction = match.groups()
        bits = [name] if high is None else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
        names += [(bit, "INPUT" if direction == "in" else "OUTPUT") for bit in bits]
    pitch = 0.9 * width / (len(names) - 1)
    pins = []
    for index, (name, direction) in enumerate(names):
        x = round((0.05 * width + index * pitch) / 0.48) * 0.48
        pins.append(Pin(name, direction, PIN_LAYER, [(x - 0.1, height - 0.8, x + 0.1, height)]))
    straps = []
    x = 12.6
    while x + 4.0 < width:
        straps.append((x - 2.0, 0.0, x + 2.0, height))
        x += 25.2
    pins.append(Pin("VSS", "INOUT", SUPPLY_LAYER, straps[0::2]))
    pins.append(Pin("VDD", "INOUT", SUPPLY_LAYER, straps[1::2]))
    return pins


def write_lef(width, height, pins, stream):
    out = stream.write
    out('VERSION 5.8 ;\nBUSBITCHARS "[]" ;\nDIVIDERCHAR "/" ;\n\n')
    out(f"MACRO lcr_tile\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE {width:.3f} BY {height:.3f} ;\n  SYMMETRY X Y ;\n")
    for pin in pins:
        use = {"VDD": "POWER", "VSS": "GROUND", "core_clk": "CLOCK"}.get(pin.name, "SIGNAL")
        out(f"  PIN {pin.name}\n    DIRECTION {pin.direction} ;\n    USE {use} ;\n")
        for x0, y0, x1, y1 in pin.rects:
            out(f"    PORT\n      LAYER {pin.layer} ;\n        RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;\n    END\n")
        out(f"  END {pin.name}\n")

    # OBSTRUCTIONS
    # Signal layers are closed but for a strip along the pin edge on the pin layer, and TopMetal1 between
    # the supply straps, so the top reaches the straps only from TopMetal2.
    pin_depth = max(y1 - y0 for pin in pins if pin.layer == PIN_LAYER for x0, y0, x1, y1 in pin.rects)
    out("  OBS\n")
    for layer in SIGNAL_LAYERS:
        top = height - 2 * pin_depth if layer == PIN_LAYER else height
        out(f"    LAYER {layer} ;\n      RECT 0.000 0.000 {width:.3f} {top:.3f} ;\n")
    straps = sorted((x0, x1) for pin in pins if pin.layer == SUPPLY_LAYER for x0, y0, x1, y1 in pin.rects)
    edges = [0.0] + [edge for x0, x1 in straps for edge in (x0 - SUPPLY_GAP, x1 + SUPPLY_GAP)] + [width]
    out(f"    LAYER {SUPPLY_LAYER} ;\n")
    for left, right in zip(edges[0::2], edges[1::2]):
        if right > left:
            out(f"      RECT {left:.3f} 0.000 {right:.3f} {height:.3f} ;\n")
    out("  END\nEND lcr_tile\n\nEND LIBRARY\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", help="the tile's floorplan or grid DEF")
    parser.add_argument("--interface", default="doc/interface.rst", help="used where no DEF is given")
    parser.add_argument("--width", type=float, default=880.32, help="used where no DEF is given")
    parser.add_argument("--height", type=float, default=438.48, help="used where no DEF is given")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    if args.def_file:
        width, height, pins = pins_from_def(args.def_file)
        if not any(pin.layer == SUPPLY_LAYER for pin in pins):
            pins += [pin for pin in pins_from_interface(args.interface, width, height) if pin.layer == SUPPLY_LAYER]
        source = args.def_file
    else:
        width, height = args.width, args.height
        pins = pins_from_interface(args.interface, width, height)
        source = args.interface
    with open(args.output, "w") as stream:
        stream.write(f"# Generated by flow/crenel_lcr/tile_stand_in.py from {source}; do not edit.\n")
        write_lef(width, height, pins, stream)


if __name__ == "__main__":
    main()
