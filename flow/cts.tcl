# Clock tree: registers first, SRAM clock pins hung on the leaves after, then repair
set input_db 4_place.odb
source $::env(FLOW_DIR)/load.tcl

set_routing_layers -signal [join $signal_layers -]
set_wire_rc -clock -layer $clock_layer
set block [ord::get_db_block]

# SRAM clock pins off the tree while it is built. Left on it, the tree gives them a macro
# branch that clocks them well ahead of the registers around them, which costs hold buffers.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![dict exists $sram_clock_terms $master] } { continue }
  foreach term [dict get $sram_clock_terms $master] {
    set iterm [$inst findITerm $term]
    set net [$iterm getNet]
    if { $net eq "NULL" } { continue }
    lappend sram_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "clock: [llength $sram_clock_pins] SRAM clock pins held off the tree"

clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_cells

# Clock buffers below a net, as a list of {buffer output net}
proc clock_leaves { net_name } {
  set block [ord::get_db_block]
  set leaves {}
  set queue [list [$block findNet $net_name]]
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] && ![$iterm isClocked] } { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match BUF* $master] && [$iterm isInputSignal] } {
        set out [$inst findITerm Y]
        if { [$out getNet] ne "NULL" } { lappend queue [$out getNet] }
      } else {
        incr sinks
      }
    }
    if { $sinks > 0 } { lappend leaves $net }
  }
  return $leaves
}

# Each SRAM clock pin gets a buffer of its own beside the pin, fed from the net above the
# nearest leaf, so that it is clocked with the registers around it. Hung on a leaf, the
# pin's long wire took the leaf's slew to 190 ps.
set sram_buffer_master [[ord::get_db] findMaster $sram_clock_cell]
set count 0
foreach pin $sram_clock_pins {
  lassign $pin iterm net_name
  set pin_box [$iterm getBBox]
  set x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  set y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  set feed ""
  set best_distance 1e30
  foreach leaf [clock_leaves $net_name] {
    foreach driver [$leaf getITerms] {
      if { ![$driver isOutputSignal] } { continue }
      set leaf_buffer [$driver getInst]
      lassign [$leaf_buffer getLocation] dx dy
      set distance [expr { abs($dx - $x) + abs($dy - $y) }]
      set input_net [[$leaf_buffer findITerm A] getNet]
      if { $distance < $best_distance && $input_net ne "NULL" } {
        set feed $input_net
        set best_distance $distance
      }
    }
  }
  if { $feed eq "" } { set feed [$block findNet $net_name] }

  set buffer [odb::dbInst_create $block $sram_buffer_master clkbuf_sram_$count]
  set sram_net [odb::dbNet_create $block clknet_sram_$count]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $sram_net
  $iterm connect $sram_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr count
}
puts "clock: $count SRAM clock pins on buffers of their own"

# Registers that launch long paths to output pins take their clock from the net above their
# leaf, a leaf buffer earlier than their neighbours (useful skew)
set moved 0
if { ![info exists early_clock_registers] } { set early_clock_registers {} }
foreach inst [$block getInsts] {
  if { $early_clock_registers eq "" || ![string match $early_clock_registers [$inst getName]] } { continue }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isClocked] } { continue }
    set leaf_net [$iterm getNet]
    foreach driver [$leaf_net getITerms] {
      if { ![$driver isOutputSignal] } { continue }
      set above [[[$driver getInst] findITerm A] getNet]
      if { $above ne "NULL" } {
        $iterm disconnect
        $iterm connect $above
        incr moved
      }
    }
  }
}
puts "clock: $moved registers clocked from the net above their leaf"
global_connect
detailed_placement

# Timing with the tree: the constraints again, then repair
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
repair_clock_nets
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

write_db $level_dir/5_cts.odb
write_def $level_dir/5_cts.def

source $::env(FLOW_DIR)/report.tcl
