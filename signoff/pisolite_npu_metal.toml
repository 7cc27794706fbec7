# Sign-off configuration of the metal-only change
include = "signoff/pisolite_npu.common.toml"
design = "build/metal/src/design.json"

[files]
synth = "build/metal/synth/pisolite_npu.v"
def = "build/metal/layout/final.def"
gds = "build/metal/layout/final.gds"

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
model = ["build/metal/src/sim/fakeregfile_128x64.sv"]

# Start of the metal-only change
# Spare gates take the new logic, so no cell is added, removed or moved, and the base
# layers stay as they are. The layers held, each for its reason:
#   V0: contacts lie inside the cells, which don't change
#   M1: the cells' pins and rails; a new V1 lands on a pin inside it
#   V5, M6, V6, M7: the new wires stay on M2 to M5, so the upper straps, the clock
#     trunks and the long routes keep their masks
[frozen]
start = "build/eco/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["V0", "M1", "V5", "M6", "V6", "M7"]
reason = "a metal-only change on Metal2 to Metal5: cells, fill, pins, outline, the clock tree, the contact layer, Metal1 and Metal6 to Metal7 stay as the late change left them"

# No cell added, removed, moved or resized
[[goal]]
figure = "metal_cells_added"
value = "cells_added"
max = 0

[[goal]]
figure = "metal_cells_removed"
value = "cells_removed"
max = 0

[[goal]]
figure = "metal_cells_moved"
value = "cells_moved"
max = 0

[[goal]]
figure = "metal_cells_resized"
value = "cells_resized"
max = 0

# Run of the clearing write
# The design's bench already lists twelve runs, the most it may hold, so the
# copy's testbench runs its clearing-write test as an extra bench.
[[extra_bench]]
top = "pisolite_npu_tb"
files = ["build/metal/src/tb/pisolite_npu_tb.sv"]
plusargs = ["+test=clear_overrun"]
timescale = "1ns/1ps"

# Nets rerouted: exactly those that the change connects or disconnects, 28 routed
# again (the new nets, the tie nets of the used spares and the register's old input)
# and 20 register nets that gain a branch. flow/metal_eco.tcl lists them in
# build/metal/layout/metal_changes.txt.
[[goal]]
figure = "metal_nets_rerouted"
value = "nets_rerouted"
min = 48
max = 48
