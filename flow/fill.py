import argparse
import fnmatch
import time

import klayout.db as db

# LAYERS AND RULES
# Numbers are the kit's layout rules for each filler (widths, spaces and clearances in um, and the
# global density bounds). The grid and the margin are this flow's own choice.
FILL_PURPOSE = 22
NOFILL_PURPOSE = 23
NO_METAL_FILL = (160, 0)
LAYERS = {
    "Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0), "Metal2": (10, 0),
    "Metal3": (30, 0), "Metal4": (50, 0), "Metal5": (67, 0), "TopMetal1": (126, 0), "TopMetal2": (134, 0),
    "NWell": (31, 0), "nBuLay": (32, 0), "PWell_block": (46, 21), "TRANS": (26, 0), "Activ_mask": (1, 20),
}


class Rule:
    def __init__(self, min_width, max_width, space, clearance, density, pitch, slot, wide_slot, margin, direction=None):
        self.min_width = min_width  # MFil.a1, TM1Fil.a, AFil.a1
        self.max_width = max_width  # MFil.a2, TM1Fil.a1, AFil.a
        self.space = space          # MFil.b, TM1Fil.b, AFil.b
        self.clearance = clearance  # {layer: space of the filler to it}
        self.density = density      # global (min, max)
        self.pitch = pitch          # slot pitch, both ways
        self.slot = slot            # slots across the routing direction
        self.wide_slot = wide_slot  # slots along it, only through parts still too wide
        self.margin = margin        # added to every clearance
        self.direction = direction  # preferred routing direction of the technology LEF


# The free area between wires runs along the routing direction. Slots across it cut it to length, and
# only parts still over the maximum width are cut again along it, by wider slots, so that a free
# window ends up 68% filled, under the local bound of 75%.
def metal_rule(name, direction):
    return Rule(1.0, 5.0, 0.42, {name: 0.42, "TRANS": 1.0}, (0.35, 0.60), 5.4, 0.45, 1.4, 0.0, direction)


RULES = {"Metal1": metal_rule("Metal1", "horizontal"), "Metal2": metal_rule("Metal2", "vertical"),
         "Metal3": metal_rule("Metal3", "horizontal"), "Metal4": metal_rule("Metal4", "vertical"),
         "Metal5": metal_rule("Metal5", "horizontal")}
RULES["TopMetal1"] = Rule(5.0, 10.0, 3.0, {"TopMetal1": 3.0, "TRANS": 4.9}, (0.25, 0.70), 13.0, 3.2, 3.2, 0.2)
RULES["TopMetal2"] = Rule(5.0, 10.0, 3.0, {"TopMetal2": 3.0, "TRANS": 4.9}, (0.25, 0.70), 13.0, 3.2, 3.2, 0.2)
RULES["Activ"] = Rule(1.0, 5.0, 0.42, {"Activ": 0.42, "GatPoly": 1.1, "Cont": 1.1, "NWell": 1.0, "nBuLay": 1.0,
                                       "TRANS": 1.0, "PWell_block": 1.5}, (0.35, 0.55), 5.42, 0.42, 0.42, 0.0)
METALS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", required=True)
parser.add_argument("--layers", nargs="+", required=True, choices=sorted(RULES))
parser.add_argument("--block", action="append", default=[], help="name pattern of a block to keep clear of")
parser.add_argument("--macro", action="append", default=[], help="name pattern of a macro to keep clear of where it draws")
parser.add_argument("--halo", type=float, default=0.0, help="keep-out around each macro, um")
parser.add_argument("--pin-band", help="keep metal fill out of the band that this layer's pins span along the die edge")
parser.add_argument("--edge", type=float, default=1.0, help="distance of metal and Activ fill from the die edge, um")
parser.add_argument("--top-edge", type=float, default=5.0, help="distance of TopMetal fill from the die edge, um")
parser.add_argument("--reserve", nargs=4, metavar=("LAYER", "PITCH", "LOW", "HIGH"),
                    help="keep fill of a layer out of the horizontal bands LOW to HIGH um above the die's lower edge, "
                         "repeated every PITCH um, where the level above runs its own wires")
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    raise SystemExit(f"no cell {args.top} in {args.gds}")
dbu = layout.dbu
die = top.bbox()


def units(value):
    return round(value / dbu)


def layer_index(number, purpose):
    return layout.find_layer(number, purpose)


for name in args.layers:
    index = layer_index(LAYERS[name][0], FILL_PURPOSE)
    if index is not None and not top.shapes(index).is_empty():
        raise SystemExit(f"{args.gds} already holds {name} fill")

# MACRO KEEP-OUTS
# A block carries its own fill and is kept clear of on every layer. A macro is kept clear of on the
# layers that it draws, so that fill passes over an SRAM on the metals above its own.
keep_outs = {name: db.Region() for name in args.layers}
macro_cells = set()
for pattern, everywhere in [(pattern, True) for pattern in args.block] + [(pattern, False) for pattern in args.macro]:
    found = [instance for instance in top.each_inst() if fnmatch.fnmatchcase(instance.cell.name, pattern)]
    if not found:
        raise SystemExit(f"no macro matching {pattern} is placed in {args.top}: its keep-out cannot be read")
    for instance in found:
        cell = instance.cell
        macro_cells.add(cell.cell_index())
        drawn = {info.layer for index, info in zip(layout.layer_indexes(), layout.layer_infos()) if not cell.bbox(index).empty()}
        for name in args.layers:
            if everywhere or LAYERS[name][0] in drawn:
                keep_outs[name].insert(instance.bbox())
for name, region in keep_outs.items():
    region.merge()
    print(f"{name}: {region.count()} macros kept clear of, with a halo of {args.halo} um")

# Cells inside the macros are not read: fill keeps clear of each macro by its halo, which must be wider
# than every clearance to a layer that the layout holds.
widest = max([space + RULES[name].margin for name in args.layers for other, space in RULES[name].clearance.items()
              if layer_index(*LAYERS[other]) is not None], default=0.0)
if macro_cells and args.halo < widest:
    raise SystemExit(f"a halo of {args.halo} um is narrower than the widest fill clearance, {widest} um")


def flat(name, purposes=None):
    """Shapes of a layer below the top cell, macros left out; metals with their pin shapes."""
    number, drawn = LAYERS[name]
    region = db.Region()
    for purpose in purposes or ((drawn, 2) if name in RULES else (drawn,)):
        index = layer_index(number, purpose)
        if index is None:
            continue
        shapes = top.begin_shapes_rec(index)
        if macro_cells:
            shapes.unselect_cells(list(macro_cells))
        region.insert(shapes)
    return region


# PIN BAND
# The level above reaches this block's pins through a strip along the pin edge. Metal fill stays out of
# the band that the pins span, edge to edge, so that the wires that come in there meet no fill.
band = db.Region()
if args.pin_band:
    pins = flat(args.pin_band, (2,))
    if pins.is_empty():
        raise SystemExit(f"no {args.pin_band} pins in {args.top}: the pin band cannot be read")
    span = pins.bbox()
    if span.width() >= span.height():
        box = db.Box(die.left, span.bottom, die.right, span.top)
    else:
        box = db.Box(span.left, die.bottom, span.right, die.top)
    band.insert(box)
    print(f"{args.pin_band} pin band kept clear: {box.to_dtype(dbu)}")

# RESERVED BANDS
reserved = db.Region()
if args.reserve:
    reserved_layer = args.reserve[0]
    if reserved_layer not in args.layers:
        raise SystemExit(f"--reserve names {reserved_layer}, which is not filled here")
    pitch, low, high = (float(value) for value in args.reserve[1:])
    if not 0 <= low < high <= low + pitch:
        raise SystemExit(f"--reserve needs 0 <= LOW < HIGH <= LOW + PITCH, not {low}, {high}, {pitch}")
    start = die.bottom + units(low) - units(pitch) * ((units(low) + units(pitch) - 1) // units(pitch))
    for y in range(start, die.top, units(pitch)):
        reserved.insert(db.Box(die.left, y, die.right, y + units(high - low)))
    reserved &= db.Region(die)
    print(f"{reserved_layer} kept clear in {reserved.count()} bands from {low} to {high} um every {pitch} um")

# CELL OUTLINES
# Activ fill is a device layer, so it keeps out of every cell, fill cells included.
outlines = db.Region()
for instance in top.each_inst():
    if not instance.cell.name.startswith("VIA"):
        outlines.insert(instance.bbox())
outlines.merge()

# FILL
added = {}
for name in args.layers:
    started = time.time()
    rule = RULES[name]
    number = LAYERS[name][0]
    edge = args.top_edge if name.startswith("Top") else args.edge
    allowed = db.Region(die.enlarged(-units(edge), -units(edge)))
    allowed -= keep_outs[name].sized(units(args.halo))
    for other, space in rule.clearance.items():
        near = flat(other)
        if not near.is_empty():
            allowed -= near.sized(units(space + rule.margin))
    nofill = flat(name, [NOFILL_PURPOSE])
    if name in METALS or name.startswith("Top"):
        nofill += db.Region(top.begin_shapes_rec(layout.layer(*NO_METAL_FILL)))
    if name in METALS:
        allowed -= band.sized(units(edge))
    if args.reserve and name == args.reserve[0]:
        allowed -= reserved.sized(0, units(rule.clearance[name] + rule.margin), 2)
    if name == "Activ":
        allowed -= outlines.sized(units(rule.margin))
        allowed -= flat("Activ_mask").sized(units(0.42 + rule.margin))
    allowed -= nofill
    allowed.merge()

    # Slots on a grid from the die corner cut the free area into parts of at most the maximum width.
    # Parts narrower than the minimum width are dropped, and so is each part that then sits closer
    # than the fill space to another.
    def slots(vertical, width):
        if vertical:
            return db.Region([db.Box(x, die.bottom, x + units(width), die.top) for x in range(die.left, die.right, units(rule.pitch))])
        return db.Region([db.Box(die.left, y, die.right, y + units(width)) for y in range(die.bottom, die.top, units(rule.pitch))])

    if rule.direction:
        across = slots(rule.direction == "horizontal", rule.slot)
        along = slots(rule.direction == "vertical", rule.wide_slot)
    elif args.reserve and name == args.reserve[0]:
        # Between two reserved bands, and between the die's lower edge and the first band, rows of fill
        # of the maximum width are cut from the lower edge of the free space on, so that they fit where
        # the grid from the die corner would leave one row and a part.
        rows = db.Region()
        starts = [die.bottom] + [box.bbox().top + units(rule.clearance[name] + rule.margin) for box in reserved.each()]
        ends = sorted(box.bbox().bottom for box in reserved.each()) + [die.top]
        for free in starts:
            end = min([edge for edge in ends if edge > free] or [die.top])
            cut = free + units(rule.max_width)
            while cut < end:
                rows.insert(db.Box(die.left, cut, die.right, cut + units(rule.slot)))
                cut += units(rule.max_width) + units(rule.slot)
        across = slots(True, rule.slot) + rows
        along = db.Region()
    else:
        across = slots(True, rule.slot) + slots(False, rule.slot)
        along = db.Region()
    fill = (allowed - across).merged()
    wide = fill.with_bbox_max(units(rule.max_width) + 1, None, False)
    fill = (fill - wide) + (wide - along)
    half = units(rule.min_width / 2)
    fill = (fill.sized(-half).sized(half) & fill).merged()
    crowded = fill.space_check(units(rule.space)).edges() + fill.width_check(units(rule.min_width)).edges()
    if not crowded.is_empty():
        fill = fill.not_interacting(crowded)
    added[name] = fill
    print(f"{name}: {fill.count()} fill shapes in {time.time() - started:.0f} s")

# SELF-CHECK
# Each filler is held to the kit's rules by plain width and space checks, apart from the construction above.
faults = []
for name, fill in added.items():
    rule = RULES[name]
    merged = fill.merged()
    if not merged.width_check(units(rule.min_width)).is_empty():
        faults.append(f"{name} fill narrower than {rule.min_width} um")
    if not merged.with_bbox_max(units(rule.max_width) + 1, None, False).is_empty():
        faults.append(f"{name} fill wider than {rule.max_width} um")
    if not merged.space_check(units(rule.space)).is_empty():
        faults.append(f"{name} fill closer than {rule.space} um to other fill")
    for other, space in rule.clearance.items():
        near = flat(other)
        if not (near & merged).is_empty() or not near.separation_check(merged, units(space)).is_empty():
            faults.append(f"{name} fill closer than {space} um to {other}")
    if not (merged & keep_outs[name].sized(units(rule.clearance[name]))).is_empty():
        faults.append(f"{name} fill over or beside a macro")
    if args.reserve and name == args.reserve[0] and not (merged & reserved.sized(0, units(rule.clearance[name]), 2)).is_empty():
        faults.append(f"{name} fill in or beside a reserved band")
    if name == "Activ" and not (merged & outlines).is_empty():
        faults.append("Activ fill over a cell")
if faults:
    raise SystemExit("fill breaks its rules: " + "; ".join(faults))

for name, fill in added.items():
    top.shapes(layout.layer(LAYERS[name][0], FILL_PURPOSE)).insert(fill)

# DENSITY
# Drawn shapes and fill over the die, blocks' own fill included, as the kit's density deck counts them.
die_area = die.area()
print(f"{'layer':10s} {'before %':>9s} {'after %':>8s}  bounds")
over = []
for name in args.layers:
    rule = RULES[name]
    number = LAYERS[name][0]
    total = db.Region(top.begin_shapes_rec(layout.layer(number, 0)))
    total.insert(top.begin_shapes_rec(layout.layer(number, FILL_PURPOSE)))
    if name == "Activ":
        total.insert(top.begin_shapes_rec(layout.layer(*LAYERS["Activ_mask"])))
    after = total.merged().area() / die_area
    before = after - added[name].area() / die_area
    low, high = rule.density
    print(f"{name:10s} {100 * before:9.2f} {100 * after:8.2f}  {100 * low:.0f} to {100 * high:.0f}"
          + ("  below" if after < low else ""))
    if after > high:
        over.append(name)
if over:
    raise SystemExit(f"fill takes {', '.join(over)} over the kit's global density bound")

# No time stamps, so that an unchanged layout writes the same bytes.
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(args.output, options)
print(f"wrote {args.output}")
