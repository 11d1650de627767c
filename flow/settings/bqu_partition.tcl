# Partition settings by stage

# Hardened blocks inside this level
set blocks {}

# Floorplan
set utilization 0.66
set aspect_ratio 1.44
set sram_master fakeram_256x64
set sram_channel 10.0
set sram_halo 1.0
set hold_strip 2.0
set tap_distance 25
set min_east_strip 8.0
# M1 holds the cells' pins, so signals route from M2 up
set signal_layers {M2 M6}
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5}

# Scan: stage flops of synchronizers stay plain
set scan_exclude {*stage1_q* *stage2_q*}
set scan_exclude_clocks {}
set scan_domain_clocks {clk_core}
set scan_port_edge east
set scan_lane_width 5.0
set scan_chain_count 6
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en
set scan_first_chain 0
set scan_end_lockup 1

# Supply layers above the platform's resistance table
set supply_layer_rc {}

# Placement
set place_density 0.72
set setup_margin 0
