# Sign-off settings shared by the frozen block, its ECO and the metal-only change
include = ["signoff/pisolite_npu.limits.toml", "signoff/pisolite_npu.shared.toml"]

# Modes
# The constraints take the released 943 ps core period, since no mode sets CORE_PERIOD_PS.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
