# Pisolite-NPU scan shift mode

# Core period in ps
# The period is an input: CORE_PERIOD_PS in the environment, which the 1.2 GHz grade's
# make targets and sign-off configuration set to 833. Without it the period is the
# released block's 943 ps. One core period also bounds the crossings and the reset
# pins, in this mode and the other.
if {[info exists ::env(CORE_PERIOD_PS)]} {
    set core_period $::env(CORE_PERIOD_PS)
} else {
    set core_period 943
}

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# Scan enable is held high, so every scan flop shifts and every clock gate passes its clock.
set_case_analysis 1 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views are typical only, so their arcs carry 10% in place of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_* */fakeregfile_*}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_* */fakeregfile_*}]
# Their setup and hold times grow by 10% too. The early derate scales the hold check,
# so it is above 1 as well.
set_timing_derate -cell_check -early 1.10 [get_lib_cells {*/fakeram_* */fakeregfile_*}]
set_timing_derate -cell_check -late 1.10 [get_lib_cells {*/fakeram_* */fakeregfile_*}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port timing reference
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Scan chains
# Chains 0 to 14 shift on clk, chain 15 on ring_clk.
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set core_scan_in [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set core_scan_out [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set_input_delay {*}$core_outside -max 4000 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 4000 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$ring_outside -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[15]}]

# Input stream
# The functional ports keep their budgets, so that no port is left without a delay.
set_input_delay {*}$core_outside -max 380 [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$core_outside -min 0 [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_output_delay {*}$core_outside -max 380 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_tready]

# Output stream
set_input_delay {*}$core_outside -max 380 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_tready]
set_output_delay {*}$core_outside -max 380 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core_outside -min 0 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]

# Camera bus
set_input_delay {*}$core_outside -max 470 [get_ports {cam_in_data[*] cam_in_strb[*] cam_in_addr[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {cam_in_data[*] cam_in_strb[*] cam_in_addr[*]}]
set_output_delay {*}$core_outside -max 425 [get_ports {cam_out_data[*] cam_out_strb[*] cam_out_addr[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {cam_out_data[*] cam_out_strb[*] cam_out_addr[*]}]

# Ring
set_input_delay {*}$ring_outside -max 4000 [get_ports {ring_in_data[*] ring_in_valid ring_in_frame}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_data[*] ring_in_valid ring_in_frame}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {ring_out_data[*] ring_out_valid ring_out_frame}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_data[*] ring_out_valid ring_out_frame}]

# Resets
# rst_n and ring_rst_n clear the first two stages of npu_reset_sync in both clock
# domains, and the reset that the logic sees, assertion and release alike, comes out
# of the two-stage synchronizer behind them. The pins are asynchronous, so only a bound
# of one core period is kept on the wire to those clear pins, four for each pin.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_n ring_rst_n}]
# Hold has no meaning on an asynchronous pin.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Crossings
# The two clocks stay asynchronous in shift and no chain mixes them, so the functional
# crossings keep their bound of one core period.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks ring_clk]
# The same bound applies from the ring side, for the same reason.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold between unrelated clocks has no meaning, because the synchronizers take the metastability.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Likewise from the ring side.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
