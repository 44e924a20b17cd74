# MODES
# The constraints run at the 1.06 GHz block's core period of 943 ps unless CORE_PERIOD_PS says otherwise.
[[mode]]
name = "func"
sdc = ["constraints/hornsea_dqc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hornsea_dqc_shift.sdc"]
