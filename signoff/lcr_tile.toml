include = ["signoff/lcr_tile.limits.toml", "signoff/lcr_tile_common.toml"]
design = "designs/lcr_tile.json"
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/lcr_tile_func.sdc"]
vars = { CORE_PERIOD = "8.695" }

[[mode]]
name = "shift"
sdc = ["constraints/lcr_tile_shift.sdc"]
