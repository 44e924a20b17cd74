include = ["signoff/hornsea_dqc_lp.limits.toml", "signoff/hornsea_dqc_common.toml", "signoff/hornsea_dqc_modes.toml"]
design = "build/metal/design.json"

# RELEASE 1.3 UNDER THE LIMITS OF THE POWER-RECOVERED BUILD
# The layout of release 1.3 (make metal-final), judged with the power window and goal of hornsea_dqc_lp. Its
# power and drop checks over the steady window are the starting point of release 1.4; the goal is not met here.
[vars]
layout = "build/metal/layout"

[files]
synth = "build/metal/synth/hornsea_dqc.v"
def = "$layout/final.def"
gds = "$layout/final.gds"
