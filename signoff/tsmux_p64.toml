include = ["signoff/tsmux_p64.limits.toml", "signoff/tsmux_common.toml"]
design = "build/tsmux_p64/design.json"

[files]
synth = "build/tsmux_p64/synth.v"
def = "build/tsmux_p64/final.def"
gds = "build/tsmux_p64/final.gds"

# Metal revision 1 on the routed layout of release 1.3
[frozen]
start = "build/base-1.3/src/build/tsmux_p64/final.def"
keep = ["base_layers", "pins", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "Metal revision 1 changes only the M1 to M4 and V0 to V3 masks of release 1.3."
