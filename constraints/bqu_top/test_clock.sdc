# TAP clock
create_clock -name tck -period 20000 [get_ports tck]
