# Scan chains by location, after global placement. The flops of a level are cut into
# bands of equal count along the port edge, and each band is walked in an even number of
# lanes so that a chain starts and ends near its ports. Where a chain passes from one
# clock to another, and at the end of every partition chain, a DLLx1 lockup latch is
# clocked by the flop before it. SDFH has only QN, so every chain inverts at each flop.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

proc centre { inst } {
  set box [$inst getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

proc net_of { iterm name } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc new_cell { master name near } {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation {*}[centre $near]
  $inst setPlacementStatus PLACED
  lappend ::scan_cells $inst
  return $inst
}
set scan_cells {}

# Free a port net of the tie cell that the RTL left on it
proc free_port_net { port } {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set inst [$iterm getInst]
      $iterm disconnect
      if { [[$inst getMaster] getType] eq "CORE_TIEHIGH" || [[$inst getMaster] getType] eq "CORE_TIELOW"
           || [string match TIE* [[$inst getMaster] getName]] } {
        odb::dbInst_destroy $inst
      }
    }
  }
  return $net
}

# Scan flops and their clocks; a flop that several clocks reach takes the first listed
set domain {}
foreach clock $scan_domain_clocks {
  foreach cell [all_registers -clock $clock -cells] {
    set name [string map {\\ {}} [get_full_name $cell]]
    if { ![dict exists $domain $name] } { dict set domain $name $clock }
  }
}
set flops {}
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    set name [string map {\\ {}} [$inst getName]]
    lassign [centre $inst] x y
    set clock [expr { [dict exists $domain $name] ? [dict get $domain $name] : "none" }]
    lappend flops [list $inst $x $y [lsearch $scan_domain_clocks $clock]]
  }
}

# Middle of a chain's scan-in and scan-out pins
proc chain_pins { index } {
  global scan_in_port scan_out_port
  set block [ord::get_db_block]
  set xs {}
  set ys {}
  foreach name [list "$scan_in_port\[$index\]" "$scan_out_port\[$index\]"] {
    set bterm [$block findBTerm $name]
    if { $bterm eq "NULL" } { continue }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
        lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
      }
    }
  }
  if { [llength $xs] == 0 } { error "scan: no pins for chain $index" }
  list [expr { round([tcl::mathop::+ {*}$xs] / double([llength $xs])) }] \
    [expr { round([tcl::mathop::+ {*}$ys] / double([llength $ys])) }]
}
if { ![info exists scan_chain_loop] } { set scan_chain_loop 0 }

# Bands across the port edge; lanes within a band run along the port edge's normal
if { $scan_port_edge eq "east" } {
  set across 2
  set along 1
  set outward [$die xMax]
} else {
  set across 1
  set along 2
  set outward [$die yMax]
}
set flops [lsort -integer -index $across $flops]
set total [llength $flops]
set chains {}
for { set chain 0 } { $chain < $scan_chain_count } { incr chain } {
  set first [expr { $chain * $total / $scan_chain_count }]
  set last [expr { ($chain + 1) * $total / $scan_chain_count - 1 }]
  set band [lrange $flops $first $last]
  set low [lindex $band 0 $across]
  set high [lindex $band end $across]
  set lanes [expr { max(2, 2 * int(($high - $low) / (2.0 * $scan_lane_width * $dbu))) }]
  # A serpentine visits the lanes in order. A loop goes out on the even lanes and back on the
  # odd ones, and is then cut beside the chain's pins, so that both ends lie there even where
  # the band reaches far from the pins.
  if { $scan_chain_loop } {
    set visits {}
    for { set lane 0 } { $lane < $lanes } { incr lane 2 } { lappend visits $lane }
    for { set lane [expr { $lanes - 1 }] } { $lane > 0 } { incr lane -2 } { lappend visits $lane }
  } else {
    set visits {}
    for { set lane 0 } { $lane < $lanes } { incr lane } { lappend visits $lane }
  }
  lassign [chain_pins [expr { $scan_first_chain + $chain }]] pin_x pin_y
  set ordered {}
  foreach group [lsort -integer -unique [lmap flop $band { lindex $flop 3 }]] {
    set walk {}
    set step 0
    foreach lane $visits {
      set members {}
      foreach flop $band {
        if { [lindex $flop 3] != $group } { continue }
        set index [expr { min($lanes - 1, int(($lanes * ([lindex $flop $across] - $low)) / max(1, $high - $low + 1))) }]
        if { $index == $lane } { lappend members $flop }
      }
      # Lanes are walked away from the port edge and back towards it in turn
      set direction [expr { $step % 2 ? "-increasing" : "-decreasing" }]
      lappend walk {*}[lsort -integer $direction -index $along $members]
      incr step
    }
    if { $scan_chain_loop && [llength $walk] > 1 } {
      set cut 0
      set best 1e30
      set position 0
      foreach flop $walk {
        set distance [expr { abs([lindex $flop 1] - $pin_x) + abs([lindex $flop 2] - $pin_y) }]
        if { $distance < $best } {
          set best $distance
          set cut $position
        }
        incr position
      }
      set walk [concat [lrange $walk $cut end] [lrange $walk 0 [expr { $cut - 1 }]]]
    }
    lappend ordered {*}$walk
  }
  lappend chains $ordered
}

set report [open $level_dir/reports/scan_chains.txt w]
set order [open $level_dir/scan_chains.tsv w]
puts $order "chain\tposition\tinstance\tclock"
set lockups 0
set chain_index 0
foreach chain $chains {
  set port_index [expr { $scan_first_chain + $chain_index }]
  set previous ""
  set position 0
  foreach flop $chain {
    lassign $flop inst x y group
    set clock [lindex $scan_domain_clocks $group]
    if { $previous eq "" } {
      set source [[$block findBTerm "$scan_in_port\[$port_index\]"] getNet]
    } else {
      lassign $previous before before_group
      set source [net_of [$before findITerm QN] [$before getName]__qn]
      if { $before_group != $group } {
        set latch [new_cell $lockup_master scan_lockup_${port_index}_$position $before]
        [$latch findITerm D] connect $source
        [$latch findITerm CLK] connect [[$before findITerm CLK] getNet]
        set source [odb::dbNet_create $block scan_lockup_${port_index}_${position}_q]
        [$latch findITerm Q] connect $source
        incr lockups
      }
    }
    [$inst findITerm SI] connect $source
    puts $order "$port_index\t$position\t[$inst getName]\t$clock"
    set previous [list $inst $group]
    incr position
  }

  lassign $previous last
  set tail [net_of [$last findITerm QN] [$last getName]__qn]
  set output [free_port_net "$scan_out_port\[$port_index\]"]
  if { $scan_end_lockup } {
    set end_cell [new_cell $lockup_master scan_lockup_${port_index}_end $last]
    [$end_cell findITerm CLK] connect [[$last findITerm CLK] getNet]
    [$end_cell findITerm D] connect $tail
    set latch_q [odb::dbNet_create $block scan_lockup_${port_index}_end_q]
    [$end_cell findITerm Q] connect $latch_q
    set port_buffer [new_cell $buffer_master scan_out_buffer_$port_index $last]
    [$port_buffer findITerm A] connect $latch_q
    [$port_buffer findITerm Y] connect $output
    incr lockups
  } else {
    set end_cell [new_cell $buffer_master scan_out_buffer_$port_index $last]
    [$end_cell findITerm A] connect $tail
    [$end_cell findITerm Y] connect $output
  }
  puts $report "chain $port_index length [llength $chain] first [[lindex $chain 0 0] getName] last [$last getName]"
  incr chain_index
}
# Repair would resize the lockup latches; they stay as made. The port buffers are left to
# repair, which sizes them and buffers a long wire to the pin: held as made, one drove
# 438 ps of slew into its pin on run T14. Cells made here join the supplies only through the
# global connections.
foreach inst $scan_cells {
  if { [string match scan_lockup_* [$inst getName]] } { $inst setDoNotTouch 1 }
}
global_connect

set lengths [lmap chain $chains { llength $chain }]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts $report "flops $total chains [llength $chains] longest $longest shortest $shortest lockups $lockups"
puts $report [format "imbalance_pct %.3f" [expr { 100.0 * ($longest - $shortest) / $longest }]]
close $report
close $order
puts "Scan: [llength $chains] chains of $shortest to $longest flops, $lockups lockup latches"
