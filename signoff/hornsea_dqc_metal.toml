include = ["signoff/hornsea_dqc.limits.toml", "signoff/hornsea_dqc_common.toml", "signoff/hornsea_dqc_modes.toml"]
design = "build/metal/design.json"

# RELEASE 1.3
# The patched sources and their netlist come from make metal-synth, the layout from make metal-final, which
# rewires the routed layout of release 1.2 from eco/alpha_order.edits.
[vars]
layout = "build/metal/layout"
base = "build/spare/layout"

[files]
synth = "build/metal/synth/hornsea_dqc.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Every cell, fill cell and power shape of release 1.2 stays, and so do the M8, M9, V7 and V8 shapes.
[frozen]
start = "$base/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# FAULTS OF THE FIX
[[fault]]
patch = "eco/faults/alpha_order_pair_high_ignored.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/alpha_order_clear_ignored.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/alpha_order_staging_kept.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/revision_04_bit1_high.patch"
fails = "bench"
