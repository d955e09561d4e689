include = ["signoff/tsmux.limits.toml", "signoff/tsmux_common.toml"]
design = "design.json"

[files]
synth = "build/tsmux/synth.v"
def = "build/tsmux/final.def"
gds = "build/tsmux/final.gds"

# Structure
[[allow]]
what = "constant_output"
names = ["ing_space[48]", "ing_space[49]", "ing_space[5*]", "ing_space[6*]"]
reason = "With 48 programs the space bits of programs 48 to 63 have no ring behind them and stay low."
