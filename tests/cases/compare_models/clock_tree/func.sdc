# Pisolite-NPU planted functional constraints
create_clock -name clk -period 833.0000 [get_ports {clk}]
create_clock -name ring_clk -period 10000.0000 [get_ports {ring_clk}]
