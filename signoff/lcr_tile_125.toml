include = ["signoff/lcr_tile.limits.toml", "signoff/lcr_tile_common.toml"]
design = "designs/lcr_tile.json"
patience = 3

# SPEED GRADE
# The same layout as the 115 MHz tile, timed with core_clk at 125 MHz.
[[mode]]
name = "func"
sdc = ["constraints/lcr_tile_func.sdc"]
vars = { CORE_PERIOD = "8.0" }

[[mode]]
name = "shift"
sdc = ["constraints/lcr_tile_shift.sdc"]

[[goal]]
figure = "period_ns"
max = 8.0
