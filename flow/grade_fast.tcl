# Settings of the 1.2 GHz grade
# Sourced after settings.tcl when GRADE_SETTINGS names this file. The clock period
# itself comes from the constraints (CORE_PERIOD_PS); what follows is what the layout
# does differently at 833 ps.

# The saturating accumulate is already in the grade's RTL, so the repair holds back no
# setup room on the partial-sum write ports.
set accumulate_margin 0

# Partial-sum write clock
# The write data comes from the accumulate adders, not from a register, so a write clock
# that leads the registers takes its lead from the accumulate's one cycle. The write
# clocks arrive at or after the mean register arrival, up to 20 ps later; the read
# clocks and every other macro keep the released lead. The write pins' hold is met by
# hold buffers.
set macro_clock_lead_by_pin {u_psum/*/u_macro/wclk {-20 0}}

# Channel density
# The 833 ps netlist leaves the band at 63.0% of its rows when the channels start at
# 40%. The logic beside the macros by its data flow (the read-data and input registers,
# the accumulate and the output stage's sum_in registers, which the placer already puts
# in the partial-sum channel) takes three points more of the channels. With the
# channels held to the block's 44% while the cells spread, the placer still left 62.4%
# of the band's rows to synthesized cells, so the grade holds them to 46%.
set channel_density_target 0.43
set channel_place_density 0.46
