# Pisolite-NPU 1.2 GHz grade sign-off limits: the block's requirements at an 833 ps core period
kind = "block"
kit = "asap7"

# planned size, as a ceiling of twice the 50,000-cell estimate
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# each SRAM macro counts 4 mW beyond its view's own power, so that the power and the
# static IR drop assume at least the requirements' 4 mW per macro whether or not its
# clock is gated (a gated view gives little more than its 0.13 mW of leakage)
[power.macro_mw]
fakeram_256x64 = 4.0
fakeram_256x128 = 4.0
fakeregfile_128x64 = 4.0

# crossings between clk and ring_clk, and asynchronous resets, within one core period
[timing]
max_delay_ns = 0.833

# clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# drivers and loads at every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# port budgets in func, the same absolute delays as the 943 ps block, since the
# chip-level flight times they stand for do not shrink with the period
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
against = "mean"
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
against = "mean"
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "cam_in_*"
modes = ["func"]
against = "mean"
input_ns = [0.0, 0.470]

[[timing.port]]
name = "cam_out_*"
modes = ["func"]
against = "mean"
output_ns = [0.0, 0.425]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
against = "mean"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
against = "mean"
output_ns = [0.0, 4.0]

# port budgets in shift
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
against = "mean"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
against = "mean"
output_ns = [0.0, 4.0]

# throughput: a full 8x8 tile of a 16-96-16 layer, scaled to a slice width of 4
[[goal]]
figure = "tile_cycles_at_slice_width_4"
value = "bench_tile_cycles * bench_slice_width / 4"
max = 10500

# outline of the 943 ps block, so that the grade is a drop-in replacement
[[goal]]
figure = "die_area_um2"
min = 27500
max = 27600

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.55
max = 1.65

# power on the sustained workload at 833 ps, with 4 mW in every macro
[[goal]]
figure = "power_mw"
max = 115
