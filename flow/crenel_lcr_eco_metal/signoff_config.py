import argparse
import json
import tomllib

# The layers that the sign-off command's frozen check takes, in its own spelling.
LAYERS = ["Cont", "Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1",
          "TopMetal1", "TopVia2", "TopMetal2"]

TEMPLATE = """# Written by flow/crenel_lcr_eco_metal/signoff_config.py for the metal-only ECO {name} at {period} ns.
include = ["signoff/crenel_lcr.limits.toml", "signoff/crenel_lcr_common.toml"]
design = "{design}"
patience = 4

[files]
synth = "{synth}"
def = "{eco}/final.def"
gds = "{eco}/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/crenel_lcr_func.sdc"]
vars = {{ CORE_PERIOD = "{period}" }}

[[mode]]
name = "shift"
sdc = ["constraints/crenel_lcr_shift.sdc"]
{goal}{power}
[[macro]]
name = "lcr_tile"
lef = "{tile_views}/lcr_tile.lef"
gds = "{tile_gds}"
lib = {{ slow = "{tile_views}/lcr_tile_slow.lib", typical = "{tile_views}/lcr_tile_typ.lib", fast = "{tile_views}/lcr_tile_fast.lib" }}
report = "{tile_run}/report.json"

[frozen]
start = "{start}"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "outline"]
layers = [{layers}]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
"""

GRADE_GOAL = """
[[goal]]
figure = "period_ns"
max = 8.0
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--period", required=True)
    parser.add_argument("--design", required=True, help="design file of the patched RTL")
    parser.add_argument("--synth", required=True, help="synthesis of the patched RTL, which equiv proves the ECO against")
    parser.add_argument("--eco", required=True, help="folder of the ECO's final DEF and GDS")
    parser.add_argument("--start", required=True, help="DEF of the routed top that the ECO starts from")
    parser.add_argument("--layers-report", action="append", required=True, help="a layer report of the ECO")
    parser.add_argument("--tile-views", required=True)
    parser.add_argument("--tile-gds", required=True)
    parser.add_argument("--tile-run", required=True, help="sign-off folder of the tile at the same period")
    parser.add_argument("--power-from", required=True,
                        help="the top's configuration at the same period, whose power window and workload the ECO keeps")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()
    changed = set()
    for report in arguments.layers_report:
        lines = [line for line in open(report) if line.startswith("layers changed")]
        if not lines:
            raise SystemExit(f"{report} has no line of changed layers")
        changed |= {name.split("/")[0] for name in lines[0].split()[2:]}
    kept = [layer for layer in LAYERS if layer not in changed]
    with open(arguments.power_from, "rb") as handle:
        window = tomllib.load(handle).get("power")
    if not window:
        raise SystemExit(f"{arguments.power_from} has no [power] table")
    power = "\n[power]\n" + "".join(f"{key} = {json.dumps(value)}\n" for key, value in window.items())
    text = TEMPLATE.format(name=arguments.name, period=arguments.period, design=arguments.design,
                           synth=arguments.synth, eco=arguments.eco, start=arguments.start,
                           layers=", ".join(f'"{layer}"' for layer in kept), tile_views=arguments.tile_views,
                           tile_gds=arguments.tile_gds, tile_run=arguments.tile_run,
                           goal=GRADE_GOAL if float(arguments.period) < 8.695 else "", power=power)
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"{arguments.output}: frozen layers {' '.join(kept)}")


if __name__ == "__main__":
    main()
