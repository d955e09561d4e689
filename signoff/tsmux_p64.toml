include = ["signoff/tsmux_p64.limits.toml", "signoff/tsmux_common.toml"]
design = "build/tsmux_p64/design.json"

[files]
synth = "build/tsmux_p64/synth.v"
def = "build/tsmux_p64/final.def"
gds = "build/tsmux_p64/final.gds"
