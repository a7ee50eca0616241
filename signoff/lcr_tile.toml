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

# POWER
# Power in operation is taken over the workload's 1,000-chip span, from its first sample at the
# broadcast (937.0 us into the run) to its last (1,261.6 us), with about half a microsecond on each
# side. The table load before the span leaves the core idle and must not count.
[power]
from_ns = 936500
to_ns = 1262100
