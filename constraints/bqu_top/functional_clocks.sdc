# Core and ring clocks
create_clock -name clk_core -period 666.7 [get_ports clk_core]
create_clock -name clk_ring -period 5000 [get_ports clk_ring]
