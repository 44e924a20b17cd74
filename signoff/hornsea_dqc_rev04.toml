include = ["signoff/hornsea_dqc.limits.toml", "signoff/hornsea_dqc_common.toml"]
design = "build/rev04/design.json"

# METAL-ONLY TRIAL ON RELEASE 1.2
# The revision raised to 0x04 by wiring alone, from make trial-final. It is recorded, not released.
[vars]
layout = "build/rev04/layout"
base = "build/spare/layout"

[files]
synth = "build/rev04/synth/hornsea_dqc.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[frozen]
start = "$base/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

[[fault]]
patch = "eco/faults/revision_04_bit1_high.patch"
fails = "bench"
