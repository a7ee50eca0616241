#!/usr/bin/env python3
import argparse
import re
import sys
import tempfile
from pathlib import Path

try:
    import klayout.db as db
except ImportError:
    db = None

# RULE
WIDE_UM = 5.0          # a line wider than this
SPACE_UM = 5.0         # keeps at least this from its neighbour
RUN_UM = 50.0          # where the two run side by side for more than this

GDS_LAYER = (134, 0)   # TopMetal2 drawing
DEF_LAYER = "TopMetal2"
NOT_METAL = (".LABEL", ".OBS", ".BLK", ".BLOCKAGE")


def load(path, lefs):
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    if path.suffix.lower() == ".def":
        if not lefs:
            raise RuntimeError("a DEF needs the technology LEF (--lef)")
        options.lefdef_config.lef_files = [str(Path(lef).resolve()) for lef in lefs]
        # Cells hold no TopMetal2, so the components are dropped to keep the reader from
        # asking for every cell's LEF.
        text = re.sub(r"^COMPONENTS\b.*?^END COMPONENTS\s*$", "", path.read_text(), flags=re.M | re.S)
        with tempfile.TemporaryDirectory() as folder:
            copy = Path(folder) / path.name
            copy.write_text(text)
            layout.read(str(copy), options)
    else:
        layout.read(str(path), options)
    if layout.top_cell() is None:
        raise RuntimeError(f"{path} holds no top cell")
    return layout


def metal(layout, path):
    region = db.Region()
    top = layout.top_cell()
    found = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if path.suffix.lower() == ".def":
            name = info.name or ""
            if name != DEF_LAYER and not (name.startswith(DEF_LAYER + ".") and not name.endswith(NOT_METAL)):
                continue
        elif (info.layer, info.datatype) != GDS_LAYER:
            continue
        found.append(str(info))
        region.insert(top.begin_shapes_rec(index))
    return region.merged(), found


def violations(region, dbu):
    wide = region.sized(-round(WIDE_UM / 2 / dbu)).sized(round(WIDE_UM / 2 / dbu))
    near = region.space_check(round(SPACE_UM / dbu), False, db.Metrics.Projection, None,
                              round(RUN_UM / dbu) + 1, None)
    touch = wide.sized(2)
    found = []
    for pair in near.each():
        run = [(db.Edges([edge]) & touch).length() for edge in (pair.first, pair.second)]
        if max(run) > RUN_UM / dbu:
            found.append(pair)
    return wide, found


def main():
    parser = argparse.ArgumentParser(description="TopMetal2 spacing beside lines wider than 5 um.")
    parser.add_argument("layout", help="GDS or DEF of the level")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF, for a DEF")
    parser.add_argument("--allow-empty", action="store_true", help="pass a level that has no TopMetal2 by design")
    arguments = parser.parse_args()

    if db is None:
        print("TM2 SPACING FAIL: the klayout module is missing (run with the kit's Python)")
        return 1
    path = Path(arguments.layout)
    if not path.is_file():
        print(f"TM2 SPACING FAIL: cannot read {path}")
        return 1
    try:
        layout = load(path, arguments.lef)
    except RuntimeError as error:
        print(f"TM2 SPACING FAIL: {error}")
        return 1

    dbu = layout.dbu
    region, layers = metal(layout, path)
    if region.is_empty():
        verdict = "PASS" if arguments.allow_empty else "FAIL"
        print(f"TM2 SPACING {verdict}: no TopMetal2 in {path} (layers read: {', '.join(layers) or 'none'})")
        return 0 if arguments.allow_empty else 1

    wide, found = violations(region, dbu)
    print(f"{path}: {region.count()} TopMetal2 shapes, {wide.count()} wider than {WIDE_UM:g} um")
    for pair in found:
        box = pair.bbox()
        gap = pair.distance() * dbu
        print(f"  space {gap:.3f} um over {min(pair.first.length(), pair.second.length()) * dbu:.2f} um "
              f"at ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, {box.top * dbu:.3f})")
    print(f"TM2 SPACING {'FAIL' if found else 'PASS'}: {len(found)} places closer than {SPACE_UM:g} um "
          f"beside a line wider than {WIDE_UM:g} um over more than {RUN_UM:g} um")
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
