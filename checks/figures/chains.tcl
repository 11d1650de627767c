# Scan chain lengths and balance, traced through the netlist from scan_in[i] to scan_out[i]
set check_name [file rootname [file tail [info script]]]
source [file join [file dirname [info script]] common.tcl]

set balance_limit 1.0
if { $level eq "bqu_partition" } {
  set chain_count 6
  set first_chain 0
} else {
  set chain_count 8
  set first_chain 24
}

# Next element of a chain on a net: a scan flop's SI, a lockup latch's D, or a block's scan input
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

# Repair can put buffers or inverters between a flop and the next scan input, shared with its
# functional loads
proc leads_to_chain { net depth } {
  if { [chain_sink $net] ne "" } { return 1 }
  foreach bterm [$net getBTerms] {
    if { [string match "scan_out*" [$bterm getName]] } { return 1 }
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
  set net [$bterm getNet]
  set flops 0
  set lockups 0
  set blocks {}
  set last_kind none
  set steps 0
  while { $net ne "NULL" && $steps < 100000 } {
    incr steps
    foreach other [$net getBTerms] {
      if { [string match "scan_out*" [$other getName]] } {
        return [list $flops $lockups $last_kind [$other getName] $blocks]
      }
    }
    set stage [next_stage $net]
    if { $stage eq "" } { return [list $flops $lockups $last_kind open $blocks] }
    lassign $stage inst kind out_pin
    if { $kind eq "flop" } { incr flops }
    if { $kind eq "lockup" } { incr lockups }
    if { $kind eq "block" } { lappend blocks "[$inst getName]:$out_pin" }
    if { $kind ne "buffer" } { set last_kind $kind }
    set net [[$inst findITerm $out_pin] getNet]
  }
  return [list $flops $lockups $last_kind open $blocks]
}

set scan_flops 0
foreach inst [$block getInsts] {
  if { [string match "SDFH*" [[$inst getMaster] getName]] } { incr scan_flops }
}

set lengths {}
set chained 0
set faults {}
set table {}
for { set chain 0 } { $chain < 32 } { incr chain } {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if { $bterm eq "NULL" } { continue }
  lassign [trace_chain $bterm] flops lockups last_kind end blocks

  # Partition chains at the top pass through the right copy and index
  if { $chain < $first_chain } {
    set want "u_part[expr { $chain / 6 }]:scan_out\[[expr { $chain % 6 }]\]"
    if { $end ne "scan_out\[$chain\]" || $blocks ne [list $want] || $flops != 0 } {
      lappend faults "chain $chain passes $blocks and $flops top flops to $end"
    }
    continue
  }
  if { $chain >= $first_chain + $chain_count } {
    lappend faults "chain $chain is not one of this level's"
    continue
  }
  lappend lengths $flops
  incr chained $flops
  lappend table "$chain:$flops"
  if { $end ne "scan_out\[$chain\]" } { lappend faults "chain $chain ends at $end" }
  if { $level eq "bqu_partition" && $last_kind ne "lockup" } { lappend faults "chain $chain has no lockup latch at its end" }
}

set longest [expr { [llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0 }]
set shortest [expr { [llength $lengths] ? [tcl::mathfunc::min {*}$lengths] : 0 }]
item chain_count [expr { [llength $lengths] == $chain_count }] "[llength $lengths] chains of $chain_count, chain:flops $table"
item chain_ends [expr { [llength $faults] == 0 }] "[llength $faults] faults [lrange $faults 0 3]"
item chained_flops [expr { $chained == $scan_flops && $scan_flops > 0 }] "$chained of $scan_flops scan flops in this level's chains"
set spread [expr { $longest ? 100.0 * ($longest - $shortest) / $longest : 100.0 }]
item chain_balance [expr { $longest > 0 && $spread <= $balance_limit }] \
  [format "%d to %d flops, %.3f%% apart (at most %.1f%%)" $shortest $longest $spread $balance_limit]
write_figures [dict create chains [llength $lengths] shortest $shortest longest $longest]

if { $level eq "bqu_top" } {
  set partition [read_figures [expr { [info exists ::env(PARTITION_FIGURES)] ? $::env(PARTITION_FIGURES) : "" }]]
  set partition_shortest [expr { [dict exists $partition shortest] ? [dict get $partition shortest] : 0 }]
  item chain_vs_partition [expr { $partition_shortest > 0 && $longest <= $partition_shortest }] \
    "longest top chain $longest, shortest partition chain [expr { $partition_shortest ? $partition_shortest : {unknown (the partition's run writes it first)} }]"
}

finish
