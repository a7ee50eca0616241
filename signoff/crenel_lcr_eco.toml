include = ["signoff/crenel_lcr.limits.toml", "signoff/crenel_lcr_common.toml"]
design = "build/crenel_lcr_eco/design.json"
patience = 4

[files]
synth = "build/crenel_lcr_eco/synth.v"
def = "build/crenel_lcr_eco/final.def"
gds = "build/crenel_lcr_eco/final.gds"
