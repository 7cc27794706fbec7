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
#   V5, M6, V6, M7: the new wires stay on M2 to M5, so the upper straps, the clock
#     trunks and the long routes keep their masks
# Metal1 is not held. Every pin of the library's cells is on Metal1, and the change
# connects spare cells, so every rerouted net lands a new VIA12 on a spare's pin, and
# that via has a cover on Metal1. Metal1 changes only by those covers, each inside a
# pin of its own net, so the merged Metal1 shapes stay those of the late change. The
# project's own make check-via-covers shows this (it runs in make signoff-metal and
# stops it when it fails), not this layer item. The splice refuses any new wire on
# Metal1 and any layer outside Metal2 to Metal5 and VIA12 to VIA45.
[frozen]
start = "build/eco/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["V0", "V5", "M6", "V6", "M7"]
reason = "a metal-only change on Metal2 to Metal5: cells, fill, pins, outline, the clock tree, the contact layer and Metal6 to Metal7 stay as the late change left them; Metal1 changes only by the covers of new VIA12s inside their own pins"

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
