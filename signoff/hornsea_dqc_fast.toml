include = ["signoff/hornsea_dqc_fast.limits.toml", "signoff/hornsea_dqc_common.toml"]
design = "build/fast/design.json"

# RELEASE 2.0, THE 1.2 GHZ GRADE
# The patched sources and their netlist come from make fast-synth, the layout from make fast-final. The grade's
# constraints are the base grade's at a core period of 833 ps.
[vars]
layout = "build/fast/layout"
base = "build/metal/layout"

[files]
synth = "build/fast/synth/hornsea_dqc.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/hornsea_dqc_func.sdc"]
vars = { CORE_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/hornsea_dqc_shift.sdc"]
vars = { CORE_PERIOD_PS = "833" }

# The grade takes the place of release 1.3 on the chip: the same die, pin shapes and pin order.
[frozen]
start = "$base/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "drop-in for the release 1.3 block: die, pin shapes and pin order are the chip's"

# FAULTS OF THE GRADE
[[fault]]
patch = "eco/faults/revision_05_bit0_low.patch"
fails = "bench"
