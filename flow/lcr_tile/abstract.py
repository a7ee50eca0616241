import argparse
import re

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
PIN_LAYER = "Metal4"
PIN_SPACING = 0.21  # Metal4 spacing beside a pin of minimum width
SUPPLY_LAYER = "TopMetal1"
SUPPLY_GAP = 2.0  # TopMetal1 obstruction kept this far from a supply strap

parser = argparse.ArgumentParser()
parser.add_argument("abstract", help="abstract LEF as the router writes it")
parser.add_argument("--open-bands", nargs=4, metavar=("LAYER", "PITCH", "LOW", "HIGH"), required=True,
                    help="close LAYER too, but for horizontal bands LOW to HIGH um above the lower edge every PITCH um")
parser.add_argument("--layout-copy", required=True,
                    help="the same abstract with LAYER left open, for the top's own layout")
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

text = open(args.abstract).read()
width, height = map(float, re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text).groups())

# PINS
holes = []
straps = []
for name, body in re.findall(r"^  PIN (\S+)\n(.*?)\n  END \1$", text, re.S | re.M):
    for layer, rects in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT [^;]+;\n?)+)", body):
        for rect in re.findall(r"RECT\s+([^;]+);", rects):
            x0, y0, x1, y1 = map(float, rect.split())
            if layer == PIN_LAYER:
                holes.append((x0 - PIN_SPACING, y0 - PIN_SPACING, x1 + PIN_SPACING, y1 + PIN_SPACING))
            if layer == SUPPLY_LAYER and name in ("VDD", "VSS"):
                straps.append((x0, x1))
if not holes or not straps:
    raise SystemExit(f"{args.abstract}: no {PIN_LAYER} signal pins or no {SUPPLY_LAYER} supply straps")
if any(y1 < height for _, _, _, y1 in holes):
    raise SystemExit(f"{args.abstract}: a {PIN_LAYER} pin stands off the north edge")

# OBSTRUCTIONS
# Signal layers are closed whole, and the pin layer too but for each pin and its spacing, where the
# top's wires come in from the north. A strip opened along the whole pin edge would take in the
# tile's own Via4 pads that reach into it. TopMetal1 is closed between the supply straps, so the top
# joins them only from TopMetal2.
strip = min(y0 for _, y0, _, _ in holes)
obs = ["  OBS"]
for layer in SIGNAL_LAYERS:
    obs.append(f"    LAYER {layer} ;")
    if layer != PIN_LAYER:
        obs.append(f"      RECT 0.000 0.000 {width:.3f} {height:.3f} ;")
        continue
    obs.append(f"      RECT 0.000 0.000 {width:.3f} {strip:.3f} ;")
    left = 0.0
    for x0, _, x1, _ in sorted(holes):
        if x0 > left:
            obs.append(f"      RECT {left:.3f} {strip:.3f} {x0:.3f} {height:.3f} ;")
        left = max(left, x1)
    if left < width:
        obs.append(f"      RECT {left:.3f} {strip:.3f} {width:.3f} {height:.3f} ;")
edges = [0.0] + [edge for x0, x1 in sorted(straps) for edge in (x0 - SUPPLY_GAP, x1 + SUPPLY_GAP)] + [width]
obs.append(f"    LAYER {SUPPLY_LAYER} ;")
obs += [f"      RECT {left:.3f} 0.000 {right:.3f} {height:.3f} ;"
        for left, right in zip(edges[0::2], edges[1::2]) if right > left]

# The tile's TopMetal2 fill lies between the bands where the top's supply straps cross it, so the
# hand-off abstract closes that layer but for those bands.
layer = args.open_bands[0]
pitch, low, high = (float(value) for value in args.open_bands[1:])
if not 0 <= low < high <= low + pitch:
    raise SystemExit(f"--open-bands needs 0 <= LOW < HIGH <= LOW + PITCH, not {low}, {high}, {pitch}")
bands = [f"    LAYER {layer} ;"]
bottom = 0.0
band = low - pitch * ((low // pitch) + 1)
while band < height:
    if band > bottom:
        bands.append(f"      RECT 0.000 {bottom:.3f} {width:.3f} {min(band, height):.3f} ;")
    bottom = max(bottom, band + high - low)
    band += pitch
if bottom < height:
    bands.append(f"      RECT 0.000 {bottom:.3f} {width:.3f} {height:.3f} ;")

# The top's grid builder drops its straps over an instance that obstructs their layer at all, gaps
# or not, so the top's own layout reads a copy that differs only in leaving that layer open. The
# top routes no signal on it, and its DRC checks the straps against the tile's fill.
def finish(obstructions):
    result, count = re.subn(r"\n  OBS\n.*?\n  END\n", "\n" + "\n".join(obstructions + ["  END"]) + "\n",
                            text, flags=re.S)
    if count != 1:
        raise SystemExit(f"{args.abstract}: expected one OBS section, found {count}")
    # The clock pin is marked as such, and the tile may be mirrored.
    result = re.sub(r"(\n  PIN core_clk\n    DIRECTION INPUT ;\n    USE )SIGNAL", r"\1CLOCK", result)
    return re.sub(r"(\n  SIZE [^;]+;\n)", r"\1  SYMMETRY X Y ;\n", result, count=1)

with open(args.output, "w") as stream:
    stream.write(finish(obs + bands))
with open(args.layout_copy, "w") as stream:
    stream.write(finish(obs))
