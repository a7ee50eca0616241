import argparse
import os

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--gds", action="append", required=True, help="drawn cells, macros and blocks")
parser.add_argument("--block", action="append", default=[], help="a macro or block that the DEF must place")
parser.add_argument("--top", required=True)
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

# ROUTED DEF WITH DRAWN CELLS
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(os.path.dirname(os.path.abspath(args.tech)), config.map_file)
config.lef_files = [os.path.abspath(lef) for lef in args.lef]
config.read_lef_with_def = False
config.macro_layout_files = [os.path.abspath(gds) for gds in args.gds]
config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    raise SystemExit(f"no cell {args.top} in {args.def_file}")

# Every cell, SRAM and block that the DEF places must have taken its drawn layout, not an outline
# from its LEF. Cells inside a macro's own GDS are left as they are drawn.
used = {}
for instance in top.each_inst():
    used[instance.cell.name] = instance.cell
hollow = [name for name, cell in used.items() if not name.startswith("VIA") and (cell.is_empty() or cell.bbox().empty())]
if hollow:
    raise SystemExit(f"cells with no layout: {' '.join(sorted(hollow))}")
for block in args.block:
    if block not in used:
        raise SystemExit(f"{block} is not placed in {args.top}")

# PIN SHAPES
# The platform's map puts the DEF's pins on datatype 2. Each must also be drawn metal (datatype 0),
# so that the deck, the extraction and the next level's router see the ports as metal.
added = 0
for info in list(layout.layer_infos()):
    if info.datatype != 2:
        continue
    pins = db.Region(top.shapes(layout.layer(info)))
    drawn = db.Region(top.begin_shapes_rec(layout.layer(info.layer, 0)))
    uncovered = pins - drawn
    if not uncovered.is_empty():
        added += uncovered.count()
        top.shapes(layout.layer(info.layer, 0)).insert(uncovered)
print(f"pin shapes added to the drawn metal: {added}")

for orphan in [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
    orphan.prune_cell()

# No time stamps, so that an unchanged layout writes the same bytes.
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(args.output, options)
print(f"wrote {args.output}: {layout.cells()} cells")
