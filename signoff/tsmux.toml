include = ["signoff/tsmux.limits.toml", "signoff/tsmux_common.toml"]
design = "design.json"

[files]
synth = "build/tsmux/synth.v"
def = "build/tsmux/final.def"
gds = "build/tsmux/final.gds"

# Modes
# The mode's variables reach the constraints, the flow and the project's own
# clock checks: the clock periods and the clock limits, in ps.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "1250", CORE_INSERTION_LIMIT_PS = "350", DIVIDED_INSERTION_LIMIT_PS = "420", CLOCK_SKEW_LIMIT_PS = "80", GRAY_SPREAD_LIMIT_PS = "2500" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { SHIFT_PERIOD_PS = "10000" }

# Structure
[[allow]]
what = "constant_output"
names = [
  "ing_space[48]", "ing_space[49]", "ing_space[50]", "ing_space[51]", "ing_space[52]", "ing_space[53]",
  "ing_space[54]", "ing_space[55]", "ing_space[56]", "ing_space[57]", "ing_space[58]", "ing_space[59]",
  "ing_space[60]", "ing_space[61]", "ing_space[62]", "ing_space[63]",
]
reason = "With 48 programs the space bits of programs 48 to 63 have no ring behind them and stay low."
