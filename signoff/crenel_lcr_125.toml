include = ["signoff/crenel_lcr.limits.toml", "signoff/crenel_lcr_common.toml"]
design = "design.json"
patience = 4

[vars]
tile_run = "build/signoff/lcr_tile_125"

[files]
synth = "build/crenel_lcr/synth.v"
def = "build/crenel_lcr/final.def"
gds = "build/crenel_lcr/final.gds"

# SPEED GRADE
# The same layout as the 115 MHz top, timed with core_clk at 125 MHz.
[[mode]]
name = "func"
sdc = ["constraints/crenel_lcr_func.sdc"]
vars = { CORE_PERIOD = "8.0" }

[[mode]]
name = "shift"
sdc = ["constraints/crenel_lcr_shift.sdc"]

[[goal]]
figure = "period_ns"
max = 8.0

[[macro]]
name = "lcr_tile"
lef = "build/lcr_tile/views/lcr_tile.lef"
gds = "build/lcr_tile/final.gds"
lib = { slow = "build/lcr_tile/views/lcr_tile_slow.lib", typical = "build/lcr_tile/views/lcr_tile_typ.lib", fast = "build/lcr_tile/views/lcr_tile_fast.lib" }
report = "$tile_run/report.json"

# POWER
# The workload runs with core_clk at the grade's 8.000 ns. Its 1,000-chip span lies at 833.8 us to
# 1,158.3 us, 103 us earlier than at 8.695 ns, where the table load's APB writes take longer. About half
# a microsecond is kept on each side. The table load before the span leaves the core idle and must not count.
[power]
workload = "test=workload +period_ns=8.0"
from_ns = 833000
to_ns = 1159000
