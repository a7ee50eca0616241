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

# POWER
# The workload runs with core_clk at the grade's 8.000 ns. Its 1,000-chip span lies at 833.8 us to
# 1,158.3 us, 103 us earlier than at 8.695 ns, where the table load's APB writes take longer. About half
# a microsecond is kept on each side. The table load before the span leaves the core idle and must not count.
[power]
workload = "test=workload +period_ns=8.0"
from_ns = 833000
to_ns = 1159000
