include = ["signoff/hornsea_dqc.limits.toml", "signoff/hornsea_dqc_common.toml", "signoff/hornsea_dqc_modes.toml"]
design = "design.json"

# A layout built in another folder is judged with -D layout=FOLDER.
[vars]
layout = "build/layout"

[files]
synth = "build/synth/hornsea_dqc.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

