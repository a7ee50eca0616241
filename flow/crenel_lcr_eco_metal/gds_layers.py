import argparse
import sys

import klayout.db as db

# The kit's GDS layer numbers, drawn on datatype 0, pins on 2 and fill on 22.
NAMES = {
    1: "Activ", 5: "GatPoly", 6: "Cont", 8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3",
    49: "Via3", 50: "Metal4", 66: "Via4", 67: "Metal5", 125: "TopVia1", 126: "TopMetal1", 133: "TopVia2",
    134: "TopMetal2", 31: "NWell", 14: "pSD", 25: "TEXT", 63: "SalBlock", 16: "nSD", 189: "prBoundary",
}
FILL = 22
BASE_LAYERS = ("Activ", "GatPoly", "Cont", "NWell", "pSD", "nSD", "SalBlock")


def layer_name(info):
    name = NAMES.get(info.layer, str(info.layer))
    return name if info.datatype == 0 else f"{name}/{info.datatype}"


def read(path, top_name):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        raise SystemExit(f"no cell {top_name} in {path}")
    return layout, top


def top_shapes(layout, top, info):
    """The top cell's own shapes on a layer, vias included, but none inside a cell, macro or block."""
    index = layout.find_layer(info)
    if index is None:
        return db.Region()
    iterator = top.begin_shapes_rec(index)
    iterator.unselect_cells([instance.cell_index for instance in top.each_inst() if not instance.cell.name.startswith("VIA")])
    return db.Region(iterator)


def placements(top):
    return {(instance.cell.name, str(instance.trans)) for instance in top.each_inst() if not instance.cell.name.startswith("VIA")}


def compare(arguments):
    base_layout, base_top = read(arguments.base, arguments.top)
    eco_layout, eco_top = read(arguments.eco, arguments.top)
    lines = []
    faults = []
    before, after = placements(base_top), placements(eco_top)
    if before != after:
        faults.append(f"{len(before ^ after)} cell placements differ")
    lines.append(f"cell placements: {len(after)}, {len(before ^ after)} differ")
    infos = {(info.layer, info.datatype) for info in base_layout.layer_infos()} | \
            {(info.layer, info.datatype) for info in eco_layout.layer_infos()}
    changed = []
    for layer, datatype in sorted(infos):
        info = db.LayerInfo(layer, datatype)
        difference = top_shapes(base_layout, base_top, info) ^ top_shapes(eco_layout, eco_top, info)
        if difference.is_empty():
            continue
        name = layer_name(info)
        changed.append(name)
        lines.append(f"  {name}: {difference.count()} shapes differ")
        if NAMES.get(layer) in BASE_LAYERS or NAMES.get(layer) in arguments.frozen:
            faults.append(f"{name} differs")
    lines.insert(1, "layers changed " + " ".join(changed))
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if faults:
        sys.exit("ECO FAIL: " + "; ".join(faults))


def keep_fill(arguments):
    """Copies the start's fill of every layer that is not filled anew into the ECO's GDS."""
    base_layout, base_top = read(arguments.base, arguments.top)
    eco_layout, eco_top = read(arguments.gds, arguments.top)
    refilled = {number for number, name in NAMES.items() if name in arguments.refill}
    kept = []
    for info in base_layout.layer_infos():
        if info.datatype != FILL or info.layer in refilled:
            continue
        shapes = base_top.shapes(base_layout.find_layer(info))
        if shapes.is_empty():
            continue
        target = eco_top.shapes(eco_layout.layer(info.layer, info.datatype))
        if not target.is_empty():
            raise SystemExit(f"{arguments.gds} already holds fill on {layer_name(info)}")
        target.insert(shapes)
        kept.append(f"{layer_name(info)} {shapes.size()}")
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    eco_layout.write(arguments.output, options)
    print("fill kept from the start: " + ", ".join(kept))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("compare", help="lists the layers on which two GDS files differ")
    check.add_argument("base")
    check.add_argument("eco")
    check.add_argument("--top", required=True)
    check.add_argument("--frozen", nargs="*", default=[], help="layers that must not change, besides the base layers")
    check.add_argument("-o", "--output", required=True)
    fill = commands.add_parser("keep-fill", help="takes the start's fill of the layers that are not filled anew")
    fill.add_argument("base")
    fill.add_argument("gds")
    fill.add_argument("--top", required=True)
    fill.add_argument("--refill", nargs="*", default=[], help="layers that get new fill")
    fill.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()
    compare(arguments) if arguments.command == "compare" else keep_fill(arguments)


if __name__ == "__main__":
    main()
