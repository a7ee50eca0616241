include = ["signoff/crenel_lcr.limits.toml", "signoff/crenel_lcr_common.toml"]
design = "design.json"
patience = 4

[vars]
tile_run = "build/signoff/lcr_tile"

[files]
synth = "build/crenel_lcr/synth.v"
def = "build/crenel_lcr/final.def"
gds = "build/crenel_lcr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/crenel_lcr_func.sdc"]
vars = { CORE_PERIOD = "8.695" }

[[mode]]
name = "shift"
sdc = ["constraints/crenel_lcr_shift.sdc"]

# The 115 MHz top reads the 115 MHz tile run. Both tile configurations judge one GDS, so the report is named.
[[macro]]
name = "lcr_tile"
lef = "build/lcr_tile/views/lcr_tile.lef"
gds = "build/lcr_tile/final.gds"
lib = { slow = "build/lcr_tile/views/lcr_tile_slow.lib", typical = "build/lcr_tile/views/lcr_tile_typ.lib", fast = "build/lcr_tile/views/lcr_tile_fast.lib" }
report = "$tile_run/report.json"

# POWER
# Power in operation is taken over the workload's 1,000-chip span, from its first sample at the
# broadcast (937.0 us into the run) to its last (1,261.6 us), with about half a microsecond on each
# side. The table load before the span leaves the core idle and must not count.
[power]
from_ns = 936500
to_ns = 1262100
