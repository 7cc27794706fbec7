# Pisolite-NPU slice-width-4 derivative sign-off limits: the block's requirements at SLICE_WIDTH = 4
kind = "block"
kit = "asap7"

# planned size, as a ceiling of twice the 66,000 cells that the first synthesis counted at S = 4
cells = 132000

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
max_delay_ns = 0.943

# clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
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

# port budgets in func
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

# throughput: a full 8x8 tile of a 16-96-16 layer, at a slice width of 4
[[goal]]
figure = "tile_cycles_at_slice_width_4"
value = "bench_tile_cycles * bench_slice_width / 4"
max = 10500

# the derivative's own throughput: half the block's 11,001 cycles at S = 2, with the
# longer load phase of S = 4 and some margin
[[goal]]
figure = "bench_tile_cycles"
max = 5800

# the bench must run at the derivative's own slice width
[[goal]]
figure = "bench_slice_width"
min = 4
max = 4

# outline: 54% starting utilization at 1.6:1, long side east-west, about 33,300 um² for
# the cell area expected at S = 4; the derivative's own trial synthesis fixes it
[[goal]]
figure = "die_area_um2"
min = 31800
max = 34800

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.55
max = 1.65

# power on the sustained workload at 943 ps, with 4 mW in every macro
[[goal]]
figure = "power_mw"
max = 130
