# Placed design and flow settings against the floorplan and scan targets of the specification
# Run in OpenROAD: LEVEL=bqu_partition|bqu_top DEF=design.def MODE=floorplan|placed
#   [BLOCK_LEF=...] [REPORT=...] [PARTITION_TARGETS=...]
# MODE floorplan judges the utilization of the scan-inserted netlist; MODE placed judges the rest.
#   openroad -exit checks/placed_targets.tcl
# Prints one line per item, "pass|FAIL ITEM FIGURE (BOUND) text", and ends in "targets PASS" or
# "targets FAIL"; exits 1 on a failure.

set level $::env(LEVEL)
set def_file $::env(DEF)
set mode [expr { [info exists ::env(MODE)] ? $::env(MODE) : "placed" }]
set report_file [expr { [info exists ::env(REPORT)] ? $::env(REPORT) : "" }]
set failures 0
set lines {}

proc item { name ok figure text } {
  global failures lines
  set verdict [expr { $ok ? "pass" : "FAIL" }]
  if { !$ok } { incr failures }
  lappend lines [format "%-4s %-28s %s %s" $verdict $name $figure $text]
}

# Specification targets
set target_utilization 66.0
set utilization_tolerance 1.5
set max_plain_channel 10.0
set balance_limit 1.0
if { $level eq "bqu_partition" } {
  set top_layer M6
  set chain_count 6
} else {
  set top_layer M7
  set chain_count 8
}

# Views
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach flavor { R L SL } { read_lef $platform/asap7sc7p5t_28_${flavor}_1x_220121a.lef }
read_lef $platform/fakeram_256x64.lef
read_lef $platform/fakeregfile_128x64.lef
if { [info exists ::env(BLOCK_LEF)] } { read_lef $::env(BLOCK_LEF) }
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]

proc um { value } {
  global dbu
  return [expr { double($value) / $dbu }]
}

# Flow settings
set settings_file [file join [file dirname [info script]] .. flow settings $level.tcl]
source $settings_file
set settings_percent [expr { $utilization * 100.0 }]
item settings_utilization [expr { abs($settings_percent - $target_utilization) < 0.01 }] \
  "[format %.2f $settings_percent]% (exactly $target_utilization)" "utilization the flow sizes the outline for"
# The figure is the layer's number (7 for M7)
set settings_layer [string range [lindex $signal_layers end] 1 end]
item settings_top_layer [expr { [lindex $signal_layers end] eq $top_layer }] \
  "$settings_layer (exactly [string range $top_layer 1 end])" "top layer of the signal layers $signal_layers"
item settings_chains [expr { $scan_chain_count == $chain_count }] \
  "$scan_chain_count (exactly $chain_count)" "chains the flow stitches"

# Instances by kind
set macros {}
set blocks_placed {}
set std_area 0.0
set std_boxes {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isBlock] } {
    if { $name eq "bqu_partition" } {
      lappend blocks_placed $inst
    } else {
      lappend macros $inst
    }
    continue
  }
  if { [string match "FILLER*" $name] || [string match "DECAP*" $name] } { continue }
  set std_area [expr { $std_area + [um [$master getWidth]] * [um [$master getHeight]] }]
  lappend std_boxes [$inst getBBox]
  if { [string match "SDFH*" $name] } { lappend scan_flops $inst }
}

# Utilization as the plan defines it: cells and taps over the logic regions less the macros.
# At the top the plain channel (soft placement blockages) and the partitions are not logic region.
set region_area [expr { [um [expr { $die_x1 - $die_x0 }]] * [um [expr { $die_y1 - $die_y0 }]] }]
foreach inst [concat $macros $blocks_placed] {
  set box [$inst getBBox]
  set region_area [expr { $region_area - [um [$box getDX]] * [um [$box getDY]] }]
}
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } { continue }
  set box [$blockage getBBox]
  set region_area [expr { $region_area - [um [$box getDX]] * [um [$box getDY]] }]
}
set utilization_pct [expr { 100.0 * $std_area / $region_area }]
if { $mode eq "floorplan" } {
  item utilization [expr { abs($utilization_pct - $target_utilization) <= $utilization_tolerance }] \
    [format "%.2f%% (%.2f to %.2f)" $utilization_pct [expr { $target_utilization - $utilization_tolerance }] \
      [expr { $target_utilization + $utilization_tolerance }]] \
    [format "of %.1f um2 of logic region, scan-inserted netlist" $region_area]
} else {
  item placed_density 1 [format "%.2f%%" $utilization_pct] "of the logic region after placement and repair (reported only)"
}

if { $mode eq "floorplan" } {
  foreach line $lines { puts $line }
  if { $failures } {
    puts "targets FAIL ($failures items)"
    exit 1
  }
  puts "targets PASS"
  exit 0
}

# Keep-outs: no cell inside a macro or its halo
set halo [expr { $level eq "bqu_partition" ? $sram_halo : $regfile_halo }]
set halo_dbu [expr { round($halo * $dbu) }]
set intruders 0
foreach macro [concat $macros $blocks_placed] {
  set mbox [$macro getBBox]
  set margin [expr { [lsearch $blocks_placed $macro] >= 0 ? 0 : $halo_dbu }]
  set x0 [expr { [$mbox xMin] - $margin }]
  set y0 [expr { [$mbox yMin] - $margin }]
  set x1 [expr { [$mbox xMax] + $margin }]
  set y1 [expr { [$mbox yMax] + $margin }]
  foreach box $std_boxes {
    if { [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0 } { incr intruders }
  }
}
item keepouts [expr { $intruders == 0 }] "$intruders (at most 0)" "cells inside a macro, block or macro halo of $halo um"

# Pin edges and layers
proc pin_edge { bterm } {
  global die_x0 die_y0 die_x1 die_y1
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      set distances [list [expr { $x - $die_x0 }] west [expr { $die_x1 - $x }] east \
        [expr { $y - $die_y0 }] south [expr { $die_y1 - $y }] north]
      set best [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
      return [list $best $layer]
    }
  }
  return [list none none]
}

proc expected_edge { level name } {
  if { $level eq "bqu_partition" } { return east }
  if { [string match "pts_*" $name] || [string match "qry_*" $name] } { return west }
  if { [string match "res_*" $name] } { return east }
  return north
}

set wrong_edges {}
set high_pins {}
set result_layers {}
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } { continue }
  lassign [pin_edge $bterm] edge layer
  if { $edge ne [expected_edge $level $name] } { lappend wrong_edges "$name:$edge" }
  if { [lsearch $layer_order $layer] > [lsearch $layer_order $top_layer] } { lappend high_pins "$name:$layer" }
  if { [string match "res_*" $name] } { dict incr result_layers $layer }
}
item pin_edges [expr { [llength $wrong_edges] == 0 }] \
  "[llength $wrong_edges] (at most 0)" "pins off their edge [lrange $wrong_edges 0 4]"
item pin_layers [expr { [llength $high_pins] == 0 }] \
  "[llength $high_pins] (at most 0)" "pins above $top_layer [lrange $high_pins 0 4]"
if { $level eq "bqu_top" } {
  set missing_layers {}
  foreach layer {M4 M6} {
    if { ![dict exists $result_layers $layer] } { lappend missing_layers $layer }
  }
  item result_pin_layers [expr { [llength $missing_layers] == 0 }] \
    "[llength $missing_layers] (at most 0)" "of M4 and M6 without result pins; result pins by layer: $result_layers"
}

# Macro placement
proc pin_side_x { inst } {
  # The macros' pins sit on their left edge; a flip about y moves them to the right
  set box [$inst getBBox]
  if { [$inst getOrient] in {MY R180} } { return [$box xMax] }
  return [$box xMin]
}

if { $level eq "bqu_partition" } {
  set unpaired {}
  set off_edge {}
  foreach macro $macros {
    set box [$macro getBBox]
    # Within one M4 track pitch of the edge: the floorplan moves each macro that far at most
    # so that its pins sit on M4 tracks
    set track [expr { round(0.048 * $dbu) }]
    set north [expr { $die_y1 - [$box yMax] >= 0 && $die_y1 - [$box yMax] < $track }]
    set south [expr { [$box yMin] - $die_y0 >= 0 && [$box yMin] - $die_y0 < $track }]
    if { !$north && !$south } { lappend off_edge [$macro getName] }
    set side [pin_side_x $macro]
    set partner 0
    foreach other $macros {
      if { $other eq $macro } { continue }
      set obox [$other getBBox]
      if { [$obox yMin] != [$box yMin] } { continue }
      set gap [expr { abs([pin_side_x $other] - $side) }]
      if { $gap > 0 && $gap <= round($max_plain_channel * $dbu) } { set partner 1 }
    }
    if { !$partner } { lappend unpaired [$macro getName] }
  }
  item macro_count [expr { [llength $macros] == 16 }] "[llength $macros] (exactly 16)" "SRAM macros"
  item macro_edges [expr { [llength $off_edge] == 0 }] "[llength $off_edge] (at most 0)" \
    "macros not within a track of the north or south edge"
  item macro_pairs [expr { [llength $unpaired] == 0 }] "[llength $unpaired] (at most 0)" \
    "macros without a mirrored partner facing them across a channel of $max_plain_channel um or less"
} else {
  set orient_faults {}
  foreach part $blocks_placed {
    set name [$part getName]
    set want [expr { $name in {u_part1 u_part3} ? "MY" : "R0" }]
    if { [$part getOrient] ne $want } { lappend orient_faults "$name:[$part getOrient]" }
  }
  item partition_count [expr { [llength $blocks_placed] == 4 }] "[llength $blocks_placed] (exactly 4)" "partitions placed"
  item partition_orient [expr { [llength $orient_faults] == 0 }] "[llength $orient_faults] (at most 0)" \
    "orientation faults $orient_faults (0 and 2 as drawn, 1 and 3 mirrored about y)"
  set lows {}
  set highs {}
  foreach part $blocks_placed {
    set box [$part getBBox]
    if { [$box yMin] == $die_y0 } { lappend lows [$box yMax] } else { lappend highs [$box yMin] }
  }
  set channel [expr { [llength $lows] && [llength $highs] ? [um [expr { [tcl::mathfunc::min {*}$highs] - [tcl::mathfunc::max {*}$lows] }]] : -1 }]
  # A channel of 0 um fails too, since the rows must not abut
  item plain_channel [expr { $channel > 0 && $channel <= $max_plain_channel }] \
    [format "%.3f um (0 to %.1f)" $channel $max_plain_channel] "between the partition rows"
  set north_group 0
  set south_group 0
  set middle [expr { ([tcl::mathfunc::max {*}$lows] + [tcl::mathfunc::min {*}$highs]) / 2 }]
  foreach macro $macros {
    set box [$macro getBBox]
    if { [$box yMin] >= $middle } { incr north_group } else { incr south_group }
  }
  set misplaced [expr { abs($north_group - 4) + abs($south_group - 4) }]
  item regfile_groups [expr { $misplaced == 0 }] "$misplaced (at most 0)" \
    "two-port macros off their group: $north_group north and $south_group south of the channel crossing (4 and 4)"
}

# Scan chains, traced from each scan input through SI pins, lockup latches and buffers
proc chain_sink { net } {
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if { [string match "SDFH*" $master] && $pin eq "SI" } { return [list $inst flop QN] }
    if { [string match "DLL*" $master] && $pin eq "D" } { return [list $inst lockup Q] }
    if { [[$inst getMaster] isBlock] && [string match "scan_in*" $pin] } {
      regsub {scan_in} $pin {scan_out} out_pin
      return [list $inst block $out_pin]
    }
  }
  return {}
}

# Repair can put a buffer between a flop and the next scan input, shared with its functional loads
proc leads_to_chain { net depth } {
  if { [chain_sink $net] ne "" } { return 1 }
  foreach other [$net getBTerms] {
    if { [string match "scan_out*" [$other getName]] } { return 1 }
  }
  if { $depth == 0 } { return 0 }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set inst [$iterm getInst]
    if { ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] } { continue }
    if { [leads_to_chain [[$inst findITerm Y] getNet] [expr { $depth - 1 }]] } { return 1 }
  }
  return 0
}

proc next_stage { net } {
  set direct [chain_sink $net]
  if { $direct ne "" } { return $direct }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set inst [$iterm getInst]
    if { ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] } { continue }
    if { [leads_to_chain [[$inst findITerm Y] getNet] 16] } { return [list $inst buffer Y] }
  }
  return {}
}

proc trace_chain { bterm } {
  global block
  set net [$bterm getNet]
  set flops 0
  set blocks {}
  set last_kind none
  set steps 0
  while { $net ne "NULL" && $steps < 100000 } {
    incr steps
    foreach other [$net getBTerms] {
      if { [string match "scan_out*" [$other getName]] } { return [list $flops $last_kind [$other getName] $blocks] }
    }
    set stage [next_stage $net]
    if { $stage eq "" } { return [list $flops $last_kind open $blocks] }
    lassign $stage inst kind out_pin
    if { $kind eq "flop" } { incr flops }
    if { $kind eq "block" } { lappend blocks "[$inst getName]:$out_pin" }
    if { $kind ne "buffer" } { set last_kind $kind }
    set net [[$inst findITerm $out_pin] getNet]
  }
  return [list $flops $last_kind open $blocks]
}

set lengths {}
set chained 0
set chain_faults {}
set first [expr { $level eq "bqu_partition" ? 0 : 24 }]
for { set chain 0 } { $chain < 32 } { incr chain } {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if { $bterm eq "NULL" } { continue }
  lassign [trace_chain $bterm] flops last_kind end blocks
  if { $chain < $first } {
    # Partition chains at the top: the right copy and index
    set part [expr { $chain / 6 }]
    set want "u_part$part:scan_out\[[expr { $chain % 6 }]\]"
    if { $end ne "scan_out\[$chain\]" || $blocks ne [list $want] } {
      lappend chain_faults "chain $chain: through $blocks to $end"
    }
    continue
  }
  if { $flops == 0 } { continue }
  lappend lengths $flops
  incr chained $flops
  if { $end ne "scan_out\[$chain\]" } { lappend chain_faults "chain $chain ends at $end" }
  if { $level eq "bqu_partition" && $last_kind ne "lockup" } { lappend chain_faults "chain $chain has no lockup latch at its end" }
}
set longest [expr { [llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0 }]
set shortest [expr { [llength $lengths] ? [tcl::mathfunc::min {*}$lengths] : 0 }]
item chain_count [expr { [llength $lengths] == $chain_count }] "[llength $lengths] (exactly $chain_count)" "chains, lengths $lengths"
item chain_faults [expr { [llength $chain_faults] == 0 }] "[llength $chain_faults] (at most 0)" "faults [lrange $chain_faults 0 3]"
item chained_flops [expr { $chained == [llength $scan_flops] }] "[expr { [llength $scan_flops] - $chained }] (exactly 0)" \
  "scan flops outside a chain, $chained of [llength $scan_flops] chained"
if { $level eq "bqu_partition" } {
  set spread [expr { $longest ? 100.0 * ($longest - $shortest) / $longest : 100.0 }]
  item chain_balance [expr { $spread <= $balance_limit }] [format "%.2f%% (at most %.1f)" $spread $balance_limit] \
    "difference between the longest and shortest chain"
  if { $report_file ne "" } {
    set out [open $report_file w]
    puts $out "shortest_chain $shortest"
    close $out
  }
} else {
  set partition_shortest -1
  if { [info exists ::env(PARTITION_TARGETS)] && [file exists $::env(PARTITION_TARGETS)] } {
    set in [open $::env(PARTITION_TARGETS)]
    regexp {shortest_chain (\d+)} [read $in] -> partition_shortest
    close $in
  }
  if { $partition_shortest > 0 } {
    item chain_vs_partition [expr { $longest <= $partition_shortest }] "$longest (at most $partition_shortest)" \
      "flops in the longest top chain, against the shortest partition chain"
  } else {
    item chain_vs_partition 0 "" "no shortest partition chain in PARTITION_TARGETS"
  }
}

foreach line $lines { puts $line }
if { $failures } {
  puts "targets FAIL ($failures items)"
  exit 1
}
puts "targets PASS"
