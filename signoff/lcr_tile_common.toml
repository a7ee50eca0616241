[files]
synth = "build/lcr_tile/synth.v"
def = "build/lcr_tile/final.def"
gds = "build/lcr_tile/final.gds"

# The bench is the top's, so the top's SRAMs are named for it.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# The tile's pins are registered on both sides, so each direction gets half the period.
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the tile has no reset synchronizer to bypass; the port keeps the tile's pins equal to the top's scan plan"

# The density rules run on the GDS with its fill.
[decks]
density = true

[[goal]]
figure = "power_mw"
max = 5.0
