import argparse
import os

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--cells", action="append", required=True, help="GDS of the standard cells")
parser.add_argument("--top", required=True)
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

# ROUTED DEF WITH THE KIT'S CELLS
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(os.path.dirname(os.path.abspath(args.tech)), config.map_file)
config.lef_files = [os.path.abspath(lef) for lef in args.lef]
config.read_lef_with_def = False
config.macro_layout_files = [os.path.abspath(gds) for gds in args.cells]
config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    raise SystemExit(f"no cell {args.top} in {args.def_file}")

# Every instance must have taken its cell's drawn layout, not the LEF's outline.
hollow = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
        continue
    if cell.is_empty() or cell.bbox().empty():
        hollow.append(cell.name)
if hollow:
    raise SystemExit(f"cells with no layout: {' '.join(sorted(hollow))}")

# PIN SHAPES
# The DEF's pins land on the pin datatype (2). Each must also stand on the drawn metal (datatype 0),
# so that the deck and the top's router see it as metal.
missing = 0
for info in list(layout.layer_infos()):
    if info.datatype != 2:
        continue
    pins = db.Region(top.begin_shapes_rec(layout.layer(info)))
    drawn = db.Region(top.begin_shapes_rec(layout.layer(info.layer, 0)))
    uncovered = pins - drawn
    if not uncovered.is_empty():
        missing += uncovered.count()
        top.shapes(layout.layer(info.layer, 0)).insert(uncovered)
print(f"pin shapes added to the drawn metal: {missing}")

for orphan in [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
    orphan.prune_cell()

layout.write(args.output)
print(f"wrote {args.output}: {layout.cells()} cells")
