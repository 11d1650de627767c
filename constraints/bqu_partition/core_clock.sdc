# Core clock
create_clock -name clk_core -period 666.7 [get_ports clk_core]
