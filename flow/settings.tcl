# Flow settings

set design_top pisolite_npu
set site_name asap7sc7p5t
set row_height 0.27
set site_width 0.054

# Setup
set signal_layers M2-M7
set clock_layers M4-M7
# The platform leaves M8 and M9 without resistance; these are the extraction rules' values.
set upper_layer_rc {M8 8.4e-3 M9 8.9e-3}

# Floorplan
set core_utilization 0.54
set core_aspect 1.6
# The outline is held from RTL freeze on, where 54% at 1.6:1 gave this die.
set frozen_outline {209.952 131.220}
# The rails of the outermost rows, the cells' wells and labels and the straps' vias onto
# those rails reach up to 63 nm past the row edge. A row of margin at the north and south
# edges keeps every shape inside the die.
set core_margin 0.27
set aspect_range {1.55 1.65}
set band_density_limit 0.62
set channel_density_target 0.40
set slvt_share_limit 0.25
# Columns of the macro wall from west to east: name, master, instance pattern, the side
# that its pins face, whether the column stands on the south edge or hangs from the wall
# top, and which of the sorted matches it takes.
set wall_columns {
    {ibuf_a fakeram_256x64     u_ibuf/u_ram_a*/u_macro        east bottom {0 end}}
    {ibuf_b fakeram_256x64     u_ibuf/u_ram_b*/u_macro        west bottom {0 end}}
    {exp_0  fakeram_256x128    u_exp_tables/u_ram0/u_macro    east bottom {0 end}}
    {exp_1  fakeram_256x128    u_exp_tables/u_ram1/u_macro    west bottom {0 end}}
    {dw_0   fakeram_256x128    u_dw_tables/u_ram0/u_macro     east bottom {0 end}}
    {dw_1   fakeram_256x128    u_dw_tables/u_ram1/u_macro     west bottom {0 end}}
    {proj_0 fakeram_256x128    u_proj_tables/u_ram0/u_macro   east bottom {0 end}}
    {proj_1 fakeram_256x128    u_proj_tables/u_ram1/u_macro   west bottom {0 end}}
    {psum_a fakeregfile_128x64 u_psum/*                       east top    {0 1}}
    {psum_b fakeregfile_128x64 u_psum/*                       west top    {2 3}}
    {obuf   fakeram_256x64     u_obuf/u_ram*/u_macro          west bottom {0 end}}
}
set macro_masters {fakeram_256x64 fakeram_256x128 fakeregfile_128x64}
# Share of the free wall width given to each pin channel, west to east.
set channel_weights {1.0 1.0 1.0 1.0 1.2 0.8}
set macro_halo_x 0.432
# Leave a gap between stacked macros. Flush, the upper macro's lowest M4 pin sits
# 48 nm from the lower macro's M4 obstruction, under the M4 spacing rule. The gap is
# six M4 pitches (eight M2 pitches), so that the upper macro's pins stay on tracks.
set macro_stack_gap 0.288
set macro_halo_y 0.27
set tap_distance 25

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_pitch 0.192
set north_west_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tready}
set north_east_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tready}
set west_ports {cam_in_data[*] cam_in_strb[*] cam_in_addr[*] ring_in_data[*] ring_in_valid ring_in_frame}
set east_ports {cam_out_data[*] cam_out_strb[*] cam_out_addr[*] ring_out_data[*] ring_out_valid ring_out_frame}
# South ports by channel mouth, counted from west; scan ports follow their chains.
set south_channel_ports {
    0 {ring_clk ring_rst_n}
    2 {clk rst_n scan_en}
}

# Power grid
set rail_width 0.018
set strap_m5 {0.12 0.072 2.16 1.50}
set strap_m6 {0.288 0.096 4.32 1.504}
set strap_m7 {0.544 0.192 10.8 2.0}
set strap_m8 {1.6 1.0 21.6 4.0}
set strap_m9 {1.6 1.0 21.6 4.0}
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114

# Placement
# The channel blockages act on top of the placement density. They let the placer fill the
# channels a little past their start density, because the buffers that placement adds
# would otherwise all go to the band.
set place_density 0.61
set channel_place_density 0.44
# The repair keeps 100 ps of setup free at the partial-sum write ports, on top of the
# clock's own 28 ps of uncertainty.
set setup_uncertainty 28
set accumulate_margin 100

# Scan
set scan_chain_count 16
set ring_scan_chain 15
set unscanned_cells {u_core_reset_sync/* u_ring_reset_sync/* u_ring_reset_in_core/* u_core_reset_in_ring/*}

# Spare cells
# One group holds what a small metal-only fix needs: two NAND2, two NOR2, two inverters,
# an AOI22 and an OAI22 for logic, a buffer to drive a long net, and a flop without scan
# for a new state bit, in RVT, the block's main flavour. One tie cell holds every input
# low. Groups stand wherever they leave no flop more than spare_reach um (Manhattan,
# flop origin to group centre) from one. They are chosen for spare_cover um on the
# globally placed flops, because legalization and repair still move flops by a few um.
set spare_group {
    nand2_0 NAND2x1_ASAP7_75t_R
    nand2_1 NAND2x1_ASAP7_75t_R
    nor2_0  NOR2x1_ASAP7_75t_R
    nor2_1  NOR2x1_ASAP7_75t_R
    inv_0   INVx1_ASAP7_75t_R
    inv_1   INVx1_ASAP7_75t_R
    aoi22   AOI22x1_ASAP7_75t_R
    oai22   OAI22x1_ASAP7_75t_R
    buf     BUFx4_ASAP7_75t_R
    tie     TIELOx1_ASAP7_75t_R
    dff     DFFHQNx1_ASAP7_75t_R
}
set spare_reach 30
set spare_cover 26
set spare_grid 2.16

# Clock tree
# Clock wires are estimated on M5, where the tree is routed. The platform's default of
# 51 ohm/um is nearly three times M5's 19.
set clock_wire_layer M5
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_max_skew 20
set scan_enable_port scan_en
set port_buffer BUFx4f_ASAP7_75t_R
# Each SRAM clock pin has a clock gate of its own, which hangs on the register tree and
# drives the pin through delay cells and a driver. The pin's clock arrives this many ps
# (least, most) ahead of the mean register arrival at every corner. The taps tried are
# the nearest twelve and the parents of the nearest two, within 160 um, and the first
# delay cell listed is the fastest. The driver keeps 3 um clear of the pin edge, where
# the macro's signal pins need the channel's tracks.
# Delay cells by macro: the gate adds about one cell's delay, so one delay cell serves
# the macros in the middle of the wall. The partial-sum and output macros at its east
# end are reached only from the tree's first leaf, and even one delay cell leaves them
# late, so their gates drive the drivers directly. The depthwise tables stand beside
# the clock root and need a long hang from that leaf. Slow cells give that delay
# mostly at SS, which leaves the lead 20 ps lower at SS than at FF, so they get three
# delay cells that can be fast ones. The hold delay cells come last: a macro beside
# the clock root needs their delay on its early taps.
set macro_clock_pin_names {clk rclk wclk}
set macro_clock_buffer BUFx12f_ASAP7_75t_SL
set macro_clock_buffer_gap 1.5
set macro_clock_delay_stages {u_dw_tables/* 3 u_psum/* 0 u_obuf/* 0 * 1}
set macro_clock_pin_clearance 3.0
set macro_clock_tap_count 12
set macro_clock_tap_reach 160
# Price of the wire to a tap, in ps of lead error per um, so that near taps win a tie.
set macro_clock_wire_price 0.05
set macro_clock_delay_cells {BUFx2_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R}
# Gates by drive and threshold flavour, the fastest first.
set macro_clock_gate_cells {ICGx3_ASAP7_75t_SL ICGx2_ASAP7_75t_SL ICGx1_ASAP7_75t_SL ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_R}
# Strong gates, only for a hang without delay cells that the gates above leave under its
# window, less the guard; such a gate drives the whole wire to its driver. On run 20's
# frozen clock tree they brought u_ibuf/u_ram_a0's clock 5 to 8 ps sooner at SS and 2 to
# 3 ps sooner at FF than ICGx3 did, where ICGx4 and ICGx5 brought it no sooner at FF.
# Their clock pins take 5.9 fF against ICGx3's 2.2 fF, a load on the tap and so on the
# register tree.
set macro_clock_strong_gate_cells {ICGx4DC_ASAP7_75t_SL ICGx5p33DC_ASAP7_75t_SL ICGx6p67DC_ASAP7_75t_SL}
set macro_clock_lead {20 40}
# Pins with a window of their own, as pattern and window pairs; the first match counts.
set macro_clock_lead_by_pin {}
set macro_clock_lead_guard 4
# After routing, a hang whose lead is this close to the window's edge is trimmed.
set macro_clock_trim_guard 3
# Registers at ports stay within this many ps of the mean arrival, the tighter of the
# two bounds that sign-off gives (5% of 943 ps is 47 ps). The resets and the scan enable
# have no port budget, so their registers are not counted.
set port_register_skew_limit 30
set unbudgeted_ports {rst_n ring_rst_n scan_en}
# Clock pin slew at the typical corner, in ps.
set clock_slew_limit 60

# Repair after the tree
# Hold is repaired at both corners with this much in hand, in ps.
set hold_margin 10
# The scan chains are restitched once the tree stands, and each shift hop keeps this
# much hold slack in ps beyond the repair's margin. It is counted after the clock
# pessimism below the last clock driver that the two flops share is charged a second
# time. The arrivals move by several ps between the placement estimate and the routed
# wires, so a hop with less is taken only where none else fits.
set scan_restitch_guard 5
# Setup is repaired with this much in hand, in ps, so that sign-off keeps 25 ps at SS
# for a later change. Without it the same flow ended 25 to 37 ps above zero.
set setup_margin 15
# The delay cells pad a port register's hold with fewer and smaller cells than buffers.
# They fall under the bar on fractional drives, so hold repair lifts it for them.
set hold_delay_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Routing
# Capacity kept back on every signal layer at global route, as the platform gives it.
set global_route_adjustment 0.25
# V4 keep-out along each macro pin edge while the router runs, in um outside and inside.
set macro_pin_via_keepout {0.2 0.1}
# Each threshold flavour has its own implant, so every flavour gets its own fill.
set filler_cells {}
foreach flavor {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend filler_cells ${cell}_ASAP7_75t_$flavor
    }
}

# Grade
# A speed grade's own settings, in the file that GRADE_SETTINGS names, come last and
# override the values above. The released block names none.
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
    source $::env(GRADE_SETTINGS)
}
