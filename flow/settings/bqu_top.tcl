# Top settings by stage

# Hardened blocks inside this level
set blocks {bqu_partition}

# Floorplan
set utilization 0.66
# The frozen outline is kept (release 1.0, run T40). The clock gates of the binning unit and the
# dispatcher took about 2,900 enable multiplexers out of the netlist after the freeze; sized at
# 66% the spine would narrow to 52.7 um and the die's aspect fall to 1.589, under its 1.592.
set spine_width 54.432
set die_aspect 1.6
set partition_channel 9.984
set regfile_master fakeregfile_128x64
set regfile_halo 1.0
set hold_strip 2.0
set regfile_gap 12.0
# A corridor between each partition's port edge and the table macros, so that the partition
# pins behind a macro reach M5 and go over it: abutting with a 1 um halo, the first route
# left about 9,000 faults there
set regfile_corridor 4.32
set tap_distance 25
# Fenced into the channel's mouths, the whole slices crowded the channel: the west ones
# missed by 200 ps with repeaters, and the east one alone took global routing to 700% at its
# mouth, because its three 258-bit registers do not fit a 10 um strip. The mouths now hold
# only the port stages, whose registers take the pins' inputs and drive the handshakes, with
# the gates between them and the pins. Sides listed here are fenced.
set slice_fences {west east}
# A mouth holds at least a few tap spans, so that a small port stage still finds free rows.
# Its own cells fill it to 25% at most, because the hold buffers of its inputs land there
# too: at 40% the west mouth held 308 hold buffers beside its 233 cells and asked global
# routing for 144% of its tracks.
set mouth_min_width 4.32
set mouth_utilization 0.25
# M1 holds the cells' pins, so signals route from M2 up
set signal_layers {M2 M7}
set pin_layers_horizontal {M4 M6}
# North pins on M3, which carries no straps: on M5 two of them met the M5 straps
set pin_layers_vertical {M3}

# Scan: synchronizer stages and the test clock's registers stay plain
set scan_exclude {*stage1_q* *stage2_q*}
set scan_exclude_clocks {tck}
set scan_domain_clocks {clk_core clk_ring}
set scan_port_edge north
set scan_lane_width 5.0
# Each chain is a loop cut beside its pins: a serpentine across the east band ended chain 31
# at the east mouth, 250 um from its pin, and missed the scan-out budget by 149 ps (run T14)
set scan_chain_loop 1
set scan_chain_count 8
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en
set scan_first_chain 24
set scan_end_lockup 0

# Power grid: bumps on a 50 um pitch in a checkerboard of VDD and VSS, the array centred on
# the die. Pads are taken as 20 um square: the drop analysis feeds each bump at points under its
# pad on the M9 straps of its net.
set bump_pitch 50.0
set bump_pad 20.0
# M9 straps of VDD and VSS alternate on a pitch of an eighth of the bump pitch, so that every
# column of bumps sees the same straps: three of each net under every pad
set m9_width 2.0
set m9_pitch 6.25
# M7 pairs twice as dense as run T17's: the partitions' pins and the spine's cells reach the top
# grid through M7 (estimates d4 and e1). Pairs on 2.7 um (T22, T23) and M6 pairs on 5.4 um (T21)
# overflowed global routing at the table macros, where the partitions' wires cross them.
set m7_pitch 5.4
# With the table macros' write clocks gated, M6 pairs on 10.8 um left the table macros at 2.18%
# and the spine's logic at 2.07% (estimate on the placed top of run T41), and pairs on 5.4 um
# 1.46% and 1.35%. M6 on 5.4 um overflowed in T21 together with M7 on 2.7 um in the spine.
set m6_pitch 5.4
# M7 pairs of the partitions' own grids: on the core's 5.4 um the partitions' pins read 1.83%,
# on 2.7 um 1.38% (same estimate)
set partition_m7_pitch 2.7
# M5 straps over the table macros on T17's 5.4 um. On 0.54 and 1.08 um (T24, T27), which the
# estimates favoured, detailed routing did not converge in the spine of the five-beat merge.
set regfile_m5_pitch 5.4
# M5 straps of the logic: pitch, width and spacing of each VSS and VDD pair. North pins keep
# clear of them, whose vias reach M3 at the top row's rail. Straps of 0.216 um, whose via
# stacks take more M4 tracks, left over 200 router faults at the channel's west mouth.
set core_m5_pitch 5.4
set core_m5_width 0.12
set core_m5_spacing 0.072
# The pairs are centred on the die with at least 1 um to each edge: on a die of 432.432 um the
# old offset of 0.3 um put a VSS strap on the east edge, whose vias met the result pins there.
proc core_m5_offset { die_width } {
  global core_m5_pitch core_m5_width core_m5_spacing
  set pair [expr { 2 * $core_m5_width + $core_m5_spacing }]
  set count [expr { int(floor(($die_width - 2.0 - $pair) / $core_m5_pitch)) + 1 }]
  expr { ($die_width - ($count - 1) * $core_m5_pitch - $pair) / 2 }
}

# Strip at each mouth's inner edge that takes no M5 straps: its width inside the mouth and
# outside it (um). At 1.8 inside, the pair 2.3 um inside the west mouth's edge stayed, and the
# router left 40 faults beside it on M2 to M5 (run T41). At 3.0 on both sides the channel's next
# pair went too, and a clock buffer 1.1 um outside the edge dropped 2.01% on VDD (T45b).
set mouth_strap_clearance {3.0 1.8}

# Supply layers above the platform's resistance table
set supply_layer_rc {M8 8.4e-3 M9 8.9e-3}

# Placement
set place_density 0.70
# Sign-off's extraction read a port input 3.3 ps worse than the flow's (pts_tdata[32], +0.2 ps
# in the flow and -3.1 ps at sign-off, run T15). With 5 ps the narrower spine of run T25a ended
# 76 ps short; 25 ps left 12 ps (T26).
set setup_margin 25
# The routed repair's price of the period, in percent of area for 1% of the period. At its own
# price it stopped 21.9 ps short on T45b with 41.7% of the rows free.
set routed_area_per_period 20

# Clock tree: estimated on M5 and routed from M4 up, SLVT buffers for a short insertion
set clock_layer M5
set clock_layers {M4 M7}
set clock_root_cell BUFx12f_ASAP7_75t_SL
set clock_cells {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set sram_clock_terms {fakeregfile_128x64 {rclk wclk}}
set sram_clock_cell BUFx4_ASAP7_75t_SL
# The macro pins' buffers and gates hang on the net above the nearest leaf. Leaves include the
# high nets that feed the binning unit's clock gates and the partitions, which clocked five table
# macros 40 to 210 ps ahead of their neighbours (run T41). Counting only nets that clock registers
# (1 here) brought them back, but hold repair then took 2,440 buffers at global routing and the
# ECO stage's routing did not converge (run T42).
set clock_leaf_registers_only 0
# The table macros' write-clock gates take the buffer's place beside the write pin, in a cell
# that drives the pin's 25 fF like the buffer: the x4 gate in the buffer's threshold voltage
# gives 53 ps and an 80 ps edge (the buffer 61 and 82 ps, slow corner, from the Liberty tables),
# where the x1 gate of the RTL took 216 ps and 427 ps
set sram_gate_cell ICGx4_ASAP7_75t_SL
# The result select drives the result bus to the east pins over 185 um of repeated wire, and
# the output budget left it 12 ps short on a leaf (run T26)
set early_clock_registers {u_res_port.select*}
# Sign-off holds each register on a port path within 33.3 ps of the mean arrival, at each corner
# and with each arrival taken midway between early and late. The ECO stage takes the arrivals the
# same way and gives the registers over 31.3 ps ahead (2 ps for the extraction's difference) a
# buffer of their own on the net above. A BUFx2 there took them 37 ps later and left the outputs
# 12 ps short (T39); a BUFx6f takes about 20 ps (T40).
set skew_patch_ps 31.3
set skew_patch_cell BUFx6f_ASAP7_75t_SL
# Constraints read again once global routing's and the extraction's parasitics are in, so that
# the port budgets count from the register nearest the mean arrival on them (grt, eco, final)
set reread_constraints 1
set hold_margin 5
# Endpoints left under this hold slack after the routed repair get a buffer each in the ECO
# stage (ps); sign-off's extraction read hold 5.5 ps worse than the flow's on run P5
set hold_patch_slack 6
set hold_patch_cell BUFx2_ASAP7_75t_R
# Setup slack that an endpoint must have to take the buffer: a patched port input of P6 took
# 79 ps with the slew of its weak driver and missed setup by 38 ps
set hold_patch_setup_room 100
# Endpoints that take the buffer whatever their setup slack here. The flow SDC times the reset
# pins' one-period maximum delay from scan_clk's mean arrival, the input delay of test mode,
# where sign-off's functional mode counts it from the pin and left 459 ps on run T47. On run T49's
# tree the ring reset's first stage missed hold by 6.4 ps in shift mode with 10.6 ps of setup left
# here.
set hold_patch_setup_exempt {u_clock_reset.u_*_reset_sync.stage1_q*/D}
# Delay cells for hold repair: with buffers alone, about 400 hold buffers on the stream inputs
# crowded the west mouth, where the router left 5 of its faults (run T14)
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Routing
set route_adjustments {}
# Side, layer and adjustment of the table macros' bands. The partitions' pins behind the east
# macros are reached over them on M6 alone, where the result slice's wires also cross. Global
# routing overflowed there on runs T47 and T48, and T48's router left its 55 shorts on M6 within
# 6 um of the corridor. A band at 0.3 on T48's tree took global routing's worst slack from
# -104.4 to -1.4 ps with no edge short of tracks.
set corridor_route_adjustments {east M6 0.3}

# Fill
# Fillers of each threshold voltage, so that every gap matches the implant beside it
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
