include = ["signoff/tsmux_p64.limits.toml", "signoff/tsmux_common.toml"]
design = "build/tsmux_p64/design.json"

[files]
synth = "build/tsmux_p64/synth.v"
def = "build/tsmux_p64/final.def"
gds = "build/tsmux_p64/final.gds"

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
