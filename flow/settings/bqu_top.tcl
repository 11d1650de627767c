# Top settings by stage

# Hardened blocks inside this level
set blocks {bqu_partition}

# Floorplan
set utilization 0.66
set die_aspect 1.6
set partition_channel 9.984
set regfile_master fakeregfile_128x64
set regfile_halo 1.0
set hold_strip 2.0
set regfile_gap 12.0
set tap_distance 25
# Fenced into the channel's mouths, the slices crowd the channel: the west ones missed by
# 200 ps with repeaters, and the east one alone took global routing to 700% at its mouth,
# because its three 258-bit registers do not fit a 10 um strip. Sides listed here are fenced.
set slice_fences {}
# M1 holds the cells' pins, so signals route from M2 up
set signal_layers {M2 M7}
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5}

# Scan: synchronizer stages and the test clock's registers stay plain
set scan_exclude {*stage1_q* *stage2_q*}
set scan_exclude_clocks {tck}
set scan_domain_clocks {clk_core clk_ring}
set scan_port_edge north
set scan_lane_width 5.0
set scan_chain_count 8
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en
set scan_first_chain 24
set scan_end_lockup 0

# Power grid: bumps on a 50 um pitch, VDD and VSS in alternate columns
set bump_pitch 50.0

# Supply layers above the platform's resistance table
set supply_layer_rc {M8 8.4e-3 M9 8.9e-3}

# Placement
set place_density 0.70
set setup_margin 0
