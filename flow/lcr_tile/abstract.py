import argparse
import re

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
PIN_LAYER = "Metal4"
PIN_SPACING = 0.21  # Metal4 spacing beside a pin of minimum width
SUPPLY_LAYER = "TopMetal1"
SUPPLY_GAP = 2.0  # TopMetal1 obstruction kept this far from a supply strap

parser = argparse.ArgumentParser()
parser.add_argument("abstract", help="abstract LEF as the router writes it")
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
obs.append("  END")

text, count = re.subn(r"\n  OBS\n.*?\n  END\n", "\n" + "\n".join(obs) + "\n", text, flags=re.S)
if count != 1:
    raise SystemExit(f"{args.abstract}: expected one OBS section, found {count}")

# The clock pin is marked as such, and the tile may be mirrored.
text = re.sub(r"(\n  PIN core_clk\n    DIRECTION INPUT ;\n    USE )SIGNAL", r"\1CLOCK", text)
text = re.sub(r"(\n  SIZE [^;]+;\n)", r"\1  SYMMETRY X Y ;\n", text, count=1)

with open(args.output, "w") as stream:
    stream.write(text)
