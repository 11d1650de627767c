# Scan clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
