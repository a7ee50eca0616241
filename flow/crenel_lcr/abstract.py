import argparse
import re

CLOSED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
SUPPLY_LAYER = "TopMetal2"
PIN_SPACING = 0.21  # Metal2 and Metal3 spacing beside a pin of minimum width
SUPPLY_SPACING = 2.0  # TopMetal2 spacing
CLOCKS = ["core_clk", "apb_clk"]

parser = argparse.ArgumentParser()
parser.add_argument("abstract", help="abstract LEF as the router writes it")
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

text = open(args.abstract).read()
width, height = map(float, re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text).groups())

# PINS
holes = {}
straps = []
for name, body in re.findall(r"^  PIN (\S+)\n(.*?)\n  END \1$", text, re.S | re.M):
    for layer, rects in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT [^;]+;\n?)+)", body):
        for rect in re.findall(r"RECT\s+([^;]+);", rects):
            x0, y0, x1, y1 = map(float, rect.split())
            if name in ("VDD", "VSS"):
                if layer != SUPPLY_LAYER:
                    raise SystemExit(f"{args.abstract}: supply pin {name} on {layer}")
                straps.append((y0, y1))
            elif layer in CLOSED_LAYERS:
                holes.setdefault(layer, []).append((x0 - PIN_SPACING, y0 - PIN_SPACING, x1 + PIN_SPACING, y1 + PIN_SPACING))
if not holes or not straps:
    raise SystemExit(f"{args.abstract}: no signal pins or no {SUPPLY_LAYER} supply straps")


def clip(box):
    x0, y0, x1, y1 = box
    return max(x0, 0.0), max(y0, 0.0), min(x1, width), min(y1, height)


def cut(box, holes):
    """The box less the holes, as rectangles split along y and then along x."""
    holes = [clip(hole) for hole in holes if hole[0] < box[2] and box[0] < hole[2] and hole[1] < box[3] and box[1] < hole[3]]
    if not holes:
        return [box]
    ys = sorted({box[1], box[3], *(y for hole in holes for y in (hole[1], hole[3]) if box[1] < y < box[3])})
    pieces = []
    for bottom, top in zip(ys, ys[1:]):
        inside = sorted((hole[0], hole[2]) for hole in holes if hole[1] < top and bottom < hole[3])
        left = box[0]
        for hole_left, hole_right in inside:
            if hole_left > left:
                pieces.append((left, bottom, hole_left, top))
            left = max(left, hole_right)
        if left < box[2]:
            pieces.append((left, bottom, box[2], top))
    return pieces


# OBSTRUCTIONS
# Every layer is closed over the whole block but for the signal pins and their spacing, so that the
# chip reaches each pin only from outside the outline. TopMetal2 stays open along each supply strap,
# from edge to edge, so that the chip joins the straps at their ends or by straps laid over them.
die = (0.0, 0.0, width, height)
obs = ["  OBS"]
for layer in CLOSED_LAYERS:
    obs.append(f"    LAYER {layer} ;")
    obs += [f"      RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;" for x0, y0, x1, y1 in cut(die, holes.get(layer, []))]
obs.append(f"    LAYER {SUPPLY_LAYER} ;")
strap_holes = [(0.0, y0 - SUPPLY_SPACING, width, y1 + SUPPLY_SPACING) for y0, y1 in straps]
obs += [f"      RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;" for x0, y0, x1, y1 in cut(die, strap_holes)]
obs.append("  END")

text, count = re.subn(r"\n  OBS\n.*?\n  END\n", "\n" + "\n".join(obs) + "\n", text, flags=re.S)
if count != 1:
    raise SystemExit(f"{args.abstract}: expected one OBS section, found {count}")

# The clock pins are marked as such, and the block may be mirrored.
for clock in CLOCKS:
    text, count = re.subn(rf"(\n  PIN {clock}\n    DIRECTION INPUT ;\n    USE )SIGNAL", r"\1CLOCK", text)
    if count != 1:
        raise SystemExit(f"{args.abstract}: no input pin {clock}")
text = re.sub(r"(\n  SIZE [^;]+;\n)", r"\1  SYMMETRY X Y ;\n", text, count=1)

with open(args.output, "w") as stream:
    stream.write(text)
