# Sign-off configuration of the saturating-accumulate ECO
include = "signoff/pisolite_npu.common.toml"
design = "build/eco/src/design.json"

[files]
synth = "build/eco/synth/pisolite_npu.v"
def = "build/eco/layout/final.def"
gds = "build/eco/layout/final.gds"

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
model = ["build/eco/src/sim/fakeregfile_128x64.sv"]

# Start of the ECO
# The change adds no register, so the clock tree stays as it was.
[frozen]
start = "build/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the late change keeps ports, pins, outline and clock tree, and adds logic only"

# At most 1,000 instances added or moved
[[goal]]
figure = "eco_instances"
value = "cells_added + cells_moved"
max = 1000
