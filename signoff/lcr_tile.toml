include = "signoff/lcr_tile.limits.toml"
design = "designs/lcr_tile.json"
patience = 3

[files]
synth = "build/lcr_tile/synth.v"
def = "build/lcr_tile/final.def"
gds = "build/lcr_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lcr_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lcr_tile_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"
