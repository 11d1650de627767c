# Repair on the routed database with extracted parasitics, then route what changed
set input_db 6_2_route.odb
source $::env(FLOW_DIR)/load.tcl

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set ::clock_tree_built 1

# The flow SDC, and the level's test-mode hold for the routed repair if it has one
set routed_sdc [file join [file dirname $::env(SDC)] routed.sdc]
proc read_constraints { } {
  global routed_sdc
  read_sdc $::env(SDC)
  if { [file exists $routed_sdc] } { read_sdc $routed_sdc }
}
read_constraints
set stage $::env(STAGE)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# Options of the extraction from the hooks, if any
set extract_options {}
if { [file exists $::env(FLOW_HOOKS)/extract_options.tcl] } { source $::env(FLOW_HOOKS)/extract_options.tcl }

# Timing reads the extraction only through SPEF
proc extract_and_read { name } {
  global rules level_dir extract_options
  extract_parasitics -ext_model_file $rules {*}$extract_options
  write_spef $level_dir/$name.spef
  read_spef $level_dir/$name.spef
}

extract_and_read 6_2_route
# The port budgets' reference register again, on the routed parasitics
if { $reread_constraints } { read_constraints }
set setup_before [sta::worst_slack_cmd max]
set hold_before [sta::worst_slack_cmd min]
puts [format "eco: routed, setup %.1f ps, hold %.1f ps" [expr { 1e12 * $setup_before }] [expr { 1e12 * $hold_before }]]

if { $setup_before < 0 || $hold_before < 0 } {
  with_hold_cells { source $::env(FLOW_HOOKS)/routed_repair.tcl }
  extract_and_read 6_3_eco
}

# Hold that the repair leaves: its rounds stop where the cells that make room for hold buffers
# would cost setup elsewhere. A buffer goes before each endpoint pin whose hold slack is under
# the patch threshold, which covers sign-off's extraction reading hold a few ps worse than the
# flow's. Only the new buffers move; their nets are routed again.
# Endpoints whose setup slack could not carry a buffer keep their hold slack, and are counted.
proc hold_misses { threshold setup_room } {
  global hold_patch_setup_exempt
  set pins {}
  set tight 0
  foreach path [find_timing_paths -path_delay min -slack_max $threshold -group_path_count 5000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set exempt 0
    if { ![info exists hold_patch_setup_exempt] } { set hold_patch_setup_exempt {} }
    foreach pattern $hold_patch_setup_exempt {
      if { [string match $pattern [get_full_name $pin]] } { set exempt 1 }
    }
    if { !$exempt && [get_property $pin slack_max] < $setup_room } {
      incr tight
      continue
    }
    lappend pins [get_full_name $pin]
  }
  puts "eco: $tight endpoints under the hold threshold have under $setup_room ps of setup slack and get no buffer"
  lsort -unique $pins
}

# Those tight endpoints whose single driver can take a slower threshold voltage of the same cell
# get it instead, if their setup slack keeps swap_room: the twin's pins lie where the cell's do, so
# the wires stay. P10's port input wr_slot[3] met hold by 5.3 ps in the flow with 85 ps of setup
# slack, and sign-off read it 1.2 ps short.
proc slower_drivers { threshold setup_room swap_room } {
  set swaps {}
  foreach path [find_timing_paths -path_delay min -slack_max $threshold -group_path_count 5000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set setup [get_property $pin slack_max]
    if { $setup >= $setup_room || $setup < $swap_room } { continue }
    set net [get_nets -of_objects $pin]
    if { [llength [get_pins -of_objects $net -filter "direction == input"]] != 1 } { continue }
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if { [llength $driver] != 1 } { continue }
    set inst [get_cells -of_objects $driver]
    set master [get_property $inst ref_name]
    if { [regexp {^(.*)_ASAP7_75t_SL$} $master -> base] } {
      set twin ${base}_ASAP7_75t_L
    } elseif { [regexp {^(.*)_ASAP7_75t_L$} $master -> base] } {
      set twin ${base}_ASAP7_75t_R
    } else {
      continue
    }
    dict set swaps [get_full_name $inst] $twin
  }
  return $swaps
}
# Early-clocked port registers that sign-off's port skew limit cannot take: those whose clock
# arrives more than skew_patch_ps ahead of the register nearest the mean arrival get a buffer
# of their own on the net above their leaf, one for each such net. The paths they launch then
# lose that buffer's delay, and the hold buffers below are chosen after it.
# A clock pin's arrival as sign-off takes it for port skew: the mean of its early and late
# arrival of clk_core in one corner
proc mean_arrival { pin scene } {
  sta::redirect_string_begin
  report_arrival -scene $scene $pin
  set text [sta::redirect_string_end]
  if { ![regexp {\(clk_core \^\) r ([-\d.]+):([-\d.]+)} $text -> early late] } {
    error "eco: no clk_core arrival at [get_full_name $pin]"
  }
  expr { ($early + $late) / 2.0 }
}

proc early_port_registers { } {
  global early_clock_registers skew_patch_ps
  set groups {}
  if { ![info exists skew_patch_ps] || $early_clock_registers eq "" } { return $groups }
  set reference [dict get [at_mean_arrival clk_core] -reference_pin]
  foreach scene {slow fast} {
    set mean($scene) [mean_arrival $reference $scene]
  }
  foreach pin [get_pins -hierarchical */CLK] {
    set name [get_full_name $pin]
    if { ![string match $early_clock_registers $name] } { continue }
    set early [tcl::mathfunc::max {*}[lmap scene {slow fast} { expr { $mean($scene) - [mean_arrival $pin $scene] } }]]
    if { $early > $skew_patch_ps } {
      puts [format "eco: %s %.1f ps ahead of %s" $name $early [get_full_name $reference]]
      dict lappend groups [get_full_name [get_nets -of_objects $pin]] $name
    }
  }
  return $groups
}
set early_groups [early_port_registers]
set misses {}
if { [dict size $early_groups] == 0 } {
  set misses [hold_misses $hold_patch_slack $hold_patch_setup_room]
}
if { [dict size $early_groups] > 0 || [llength $misses] > 0 } {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" } { $inst setPlacementStatus LOCKED }
  }
  global_route -start_incremental
  set touched {}

  # Port skew
  set skew_index 0
  dict for {net pins} $early_groups {
    set buffer [insert_buffer -load_pins [get_pins $pins] -buffer_cell $skew_patch_cell \
      -buffer_name skew_patch_$skew_index -net_name skew_patch_net_$skew_index]
    set buffer [$block findInst [get_full_name $buffer]]
    foreach iterm [$buffer getITerms] {
      if { [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK} } { lappend touched [$iterm getNet] }
    }
    incr skew_index
  }
  if { $skew_index > 0 } {
    puts "eco: $skew_index skew buffers on the nets above early port registers"
    set misses [hold_misses $hold_patch_slack $hold_patch_setup_room]
  }

  # Hold
  puts [format "eco: %d endpoints with hold slack under %.1f ps get a buffer" [llength $misses] $hold_patch_slack]
  set index 0
  foreach pin $misses {
    set buffer [insert_buffer -load_pins [get_pins $pin] -buffer_cell $hold_patch_cell \
      -buffer_name hold_patch_$index -net_name hold_patch_net_$index]
    set buffer [$block findInst [get_full_name $buffer]]
    foreach iterm [$buffer getITerms] {
      if { [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL" } { lappend touched [$iterm getNet] }
    }
    incr index
  }
  # Hold at tight endpoints, by a slower twin of the driving cell
  set swap_count 0
  if { [info exists hold_patch_swap_room] } {
    dict for {name twin} [slower_drivers $hold_patch_slack $hold_patch_setup_room $hold_patch_swap_room] {
      set inst [$block findInst $name]
      puts "eco: $name [[$inst getMaster] getName] to $twin"
      $inst swapMaster [[ord::get_db] findMaster $twin]
      incr swap_count
    }
  }
  global_connect
  detailed_placement
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "LOCKED" } { $inst setPlacementStatus PLACED }
  }
  foreach net [lsort -unique $touched] {
    set wire [$net getWire]
    if { $wire ne "NULL" } { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end] \
    -droute_end_iter 24 -verbose 1
  extract_and_read 6_3_eco
  puts [format "eco: %d skew and %d hold buffers patched in, %d drivers slowed, setup %.1f ps, hold %.1f ps" \
    $skew_index $index $swap_count \
    [expr { 1e12 * [sta::worst_slack_cmd max] }] [expr { 1e12 * [sta::worst_slack_cmd min] }]]
}

write_db $level_dir/6_3_eco.odb
source $::env(FLOW_DIR)/report.tcl
