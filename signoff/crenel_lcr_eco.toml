include = ["signoff/crenel_lcr.limits.toml", "signoff/crenel_lcr_common.toml"]
design = "build/crenel_lcr_eco/design.json"
patience = 4

[files]
synth = "build/crenel_lcr_eco/synth.v"
def = "build/crenel_lcr_eco/final.def"
gds = "build/crenel_lcr_eco/final.gds"

[frozen]
start = "build/crenel_lcr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The first names are the gates and buffers of the old cones of u_regs.irq_level and u_regs.rdata[5] that drive
# nothing once those registers read their new cones, swept by the ECO (placement counts them as
# removed). The two registers are the new HANDOVER bits, which join the core_clk tree at an existing
# leaf (clock_tree counts them as added).
except = [
    "_20719_",
    "_20720_",
    "_20721_",
    "_20722_",
    "_20723_",
    "_20725_",
    "_20726_",
    "_20728_",
    "_20729_",
    "_20730_",
    "_20731_",
    "_20732_",
    "_20733_",
    "_24820_",
    "_24821_",
    "_24822_",
    "_24823_",
    "rebuffer13772",
    "rebuffer13773",
    "rebuffer13774",
    "rebuffer2577",
    "rebuffer2578",
    "rebuffer2579",
    "rebuffer2580",
    "rebuffer2581",
    "rebuffer2582",
    "rebuffer8039",
    "u_regs.irq_enable[5]$_DFF_PP0_",
    "u_regs.irq_status[5]$_DFF_PP0_"
]
reason = "the dead gates of the two changed cones are swept, and the two new HANDOVER flops join an existing core_clk leaf"

# ECO TARGETS
# The ECO stays a small change of the routed top: no start cell moves, and the cells that it adds and
# the nets that it reroutes stay under 1.5% of the top's own 23,800 cells and 2.5% of its 24,000 nets.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 350

[[goal]]
figure = "cells_removed"
max = 30

[[goal]]
figure = "nets_rerouted"
max = 600
