# Scan clock, which the top's root mux puts on the clk_core pin in test mode
create_clock -name scan_clk -period 10000 [get_ports clk_core]
