# Sign-off configuration of the derivative at slice width 4
# The released RTL with the late change and the metal-only change at SLICE_WIDTH = 4,
# and the derivative's own timing patches, laid out at 943 ps in an outline of its own
# with the block's edges, pin order, port names, port budgets, macros and clocking.
include = ["signoff/pisolite_npu_wide.limits.toml", "signoff/pisolite_npu.shared.toml"]
design = "build/wide/src/design.json"

[files]
synth = "build/wide/synth/pisolite_npu.v"
def = "build/wide/layout/final.def"
gds = "build/wide/layout/final.gds"

# Modes
# The released constraints, with the core period as their input.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "943" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "943" }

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
model = ["build/wide/src/sim/fakeregfile_128x64.sv"]

# Run of the clearing write
# The derivative behaves as the metal-only change. The design's bench already lists
# twelve runs, the most it may hold, so the copy's testbench runs the clearing-write test
# as an extra bench, as the metal-only change's configuration does.
[[extra_bench]]
top = "pisolite_npu_tb"
files = ["build/wide/src/tb/pisolite_npu_tb.sv"]
plusargs = ["+test=clear_overrun"]
timescale = "1ns/1ps"
