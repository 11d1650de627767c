# Clock tree: registers first, SRAM clock pins hung on the leaves after, then repair
set input_db 4_place.odb
source $::env(FLOW_DIR)/load.tcl

set_routing_layers -signal [join $signal_layers -]
set_wire_rc -clock -layer $clock_layer
set block [ord::get_db_block]

# SRAM clock pins off the tree while it is built. Left on it, the tree gives them a macro
# branch that clocks them well ahead of the registers around them, which costs hold buffers.
# Where a clock gate drives the pin alone, the gate's clock input is held off instead, and
# the gate later takes the place of the pin's own buffer.
set sram_clock_pins {}
set sram_clock_gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![dict exists $sram_clock_terms $master] } { continue }
  foreach term [dict get $sram_clock_terms $master] {
    set iterm [$inst findITerm $term]
    set net [$iterm getNet]
    if { $net eq "NULL" } { continue }
    set gate ""
    foreach driver [$net getITerms] {
      if { [$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]] } {
        set gate [$driver getInst]
      }
    }
    if { $gate ne "" && [llength [$net getITerms]] == 2 } {
      set gate_clock [$gate findITerm CLK]
      lappend sram_clock_pins [list $gate_clock [[$gate_clock getNet] getName] $iterm]
      $gate_clock disconnect
      incr sram_clock_gates
    } else {
      lappend sram_clock_pins [list $iterm [$net getName] $iterm]
      $iterm disconnect
    }
  }
}
puts "clock: [llength $sram_clock_pins] SRAM clock pins held off the tree, $sram_clock_gates of them behind a clock gate"

clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_cells \
  {*}[expr { [info exists clock_balance_levels] && $clock_balance_levels ? "-balance_levels" : "" }]

# Clock buffers below a net, as a list of {buffer output net}. Clock gates and blocks hang high
# in the tree, so where the settings ask for it a net that feeds only them is no leaf.
if { ![info exists clock_leaf_registers_only] } { set clock_leaf_registers_only 0 }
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
      } elseif { !$::clock_leaf_registers_only || (![string match ICG* $master] && ![[$inst getMaster] isBlock]) } {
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
set sram_gate_master [expr { [info exists sram_gate_cell] ? [[ord::get_db] findMaster $sram_gate_cell] : "NULL" }]
set count 0
foreach pin $sram_clock_pins {
  lassign $pin iterm net_name sram_pin
  set pin_box [$sram_pin getBBox]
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

  # A clock gate takes the buffer's place beside the pin, in the buffer's threshold voltage, so
  # that the gated pin and the free-running one are clocked together
  if { $iterm ne $sram_pin } {
    set gate [$iterm getInst]
    if { $sram_gate_master ne "NULL" } { $gate swapMaster $sram_gate_master }
    $iterm connect $feed
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    continue
  }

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
puts "clock: $count SRAM clock pins on buffers of their own, $sram_clock_gates on their clock gates"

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
with_hold_cells { repair_timing -hold -hold_margin $hold_margin }
detailed_placement
check_placement

write_db $level_dir/5_cts.odb
write_def $level_dir/5_cts.def

source $::env(FLOW_DIR)/report.tcl
