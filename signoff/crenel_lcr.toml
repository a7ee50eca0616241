include = ["signoff/crenel_lcr.limits.toml", "signoff/crenel_lcr_common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/crenel_lcr/synth.v"
def = "build/crenel_lcr/final.def"
gds = "build/crenel_lcr/final.gds"
