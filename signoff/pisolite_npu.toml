# Sign-off configuration of pisolite_npu
include = "signoff/pisolite_npu.common.toml"
design = "design.json"

[files]
synth = "build/synth/pisolite_npu.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

# Macros with the project's own simulation models
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# Power of the frozen block with the SRAM clocks gated, at most 110 mW, where the same
# limits give release 1.0 143.8 mW
[[goal]]
figure = "power_mw"
max = 110
