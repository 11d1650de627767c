# Partition settings by stage

# Hardened blocks inside this level
set blocks {}

# Floorplan
set utilization 0.66
# The partition's aspect sets the top's: with the spine of the five-beat merge, 1.445 gives
# the top 1.597 (the specification's 1.6:1 within 0.5%), where 1.44 gave 1.590
set aspect_ratio 1.445
set sram_master fakeram_256x64
set sram_channel 10.0
set sram_halo 1.0
set hold_strip 2.0
set tap_distance 25
set min_east_strip 8.0
# M1 holds the cells' pins, so signals route from M2 up
set signal_layers {M2 M6}
# Ports on M4 alone: the M6 straps reach the east edge, and pins between them left 72
# shorts and spacing faults that the router could not clear
set pin_layers_horizontal {M4}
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

# Clock tree: estimated on M5 and routed from M4 up, SLVT buffers for a short insertion
set clock_layer M5
set clock_layers {M4 M6}
set clock_root_cell BUFx12f_ASAP7_75t_SL
set clock_cells {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set sram_clock_terms {fakeram_256x64 clk}
set sram_clock_cell BUFx4_ASAP7_75t_SL
# Run P9 was signed off with the constraints read once a stage
set reread_constraints 0
set hold_margin 5
# Endpoints left under this hold slack after the routed repair get a buffer each in the ECO
# stage (ps); sign-off's extraction read hold 5.5 ps worse than the flow's on run P5
set hold_patch_slack 6
set hold_patch_cell BUFx2_ASAP7_75t_R
# Setup slack that an endpoint must have to take the buffer: a patched port input of P6 took
# 79 ps with the slew of its weak driver and missed setup by 38 ps
set hold_patch_setup_room 100
# Below that room, an endpoint's single driver may take its slower threshold voltage instead,
# while the endpoint keeps this much setup slack (ps)
set hold_patch_swap_room 20

# Routing
set route_adjustments {}

# Fill
# Fillers of each threshold voltage, so that every gap matches the implant beside it
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
