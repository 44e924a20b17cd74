include = ["signoff/hornsea_dqc_lp.limits.toml", "signoff/hornsea_dqc_common.toml", "signoff/hornsea_dqc_modes.toml"]
design = "build/lp/design.json"

# RELEASE 1.4, THE POWER-RECOVERED 1.06 GHZ BUILD
# The patched sources and their netlist come from make lp-synth, the layout from make lp-final.
[vars]
layout = "build/lp/layout"
base = "build/metal/layout"

[files]
synth = "build/lp/synth/hornsea_dqc.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# The build takes the place of release 1.3 on the chip: the same die, pin shapes and pin order.
[frozen]
start = "$base/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "drop-in for the release 1.3 block: die, pin shapes and pin order are the chip's"

# FAULTS OF THE BUILD
[[fault]]
patch = "eco/faults/revision_06_bit1_low.patch"
fails = "bench"
