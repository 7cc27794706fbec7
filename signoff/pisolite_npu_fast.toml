# Sign-off configuration of the 1.2 GHz grade
# The released block with the late change and the metal-only change in its RTL and
# the grade's own timing patches, laid out anew at an 833 ps core period in the
# released outline, pins and port budgets.
include = ["signoff/pisolite_npu_fast.limits.toml", "signoff/pisolite_npu.shared.toml"]
design = "build/fast/src/design.json"

[files]
synth = "build/fast/synth/pisolite_npu.v"
def = "build/fast/layout/final.def"
gds = "build/fast/layout/final.gds"

# Modes
# The released constraints, with the core period as their input. It sets the clock in
# func and the bound of one core period on the crossings and reset pins in both modes.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "833" }

# Macros with the project's own simulation models
# The register file's model of the patched copy can preset a partial sum.
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/fast/src/sim/fakeregfile_128x64.sv"]

# Run of the clearing write
# The grade behaves as the metal-only change. The design's bench already lists twelve
# runs, the most it may hold, so the copy's testbench runs the clearing-write test as
# an extra bench, as the metal-only change's configuration does.
[[extra_bench]]
top = "pisolite_npu_tb"
files = ["build/fast/src/tb/pisolite_npu_tb.sv"]
plusargs = ["+test=clear_overrun"]
timescale = "1ns/1ps"
