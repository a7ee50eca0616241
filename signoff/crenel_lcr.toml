include = "signoff/crenel_lcr.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/crenel_lcr/synth.v"
def = "build/crenel_lcr/final.def"
gds = "build/crenel_lcr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/crenel_lcr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/crenel_lcr_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "lcr_tile"
lef = "build/lcr_tile/views/lcr_tile.lef"
gds = "build/lcr_tile/final.gds"
lib = { slow = "build/lcr_tile/views/lcr_tile_slow.lib", typical = "build/lcr_tile/views/lcr_tile_typ.lib", fast = "build/lcr_tile/views/lcr_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# Ports that the specification leaves without a budget: scan outputs and the BIST levels are
# read by the tester, so they get the tile boundary's half period in the functional mode.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.35]
output_ns = [0.0, 4.35]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "bist_*"
modes = ["func"]
input_ns = [0.0, 4.35]
output_ns = [0.0, 4.35]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10
