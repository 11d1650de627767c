# Scan chain description of one level, walked in its final database
set input_db 6_final.odb
source $::env(FLOW_DIR)/load.tcl

set block [ord::get_db_block]
set out_dir $::env(DESCRIPTION_DIR)
file mkdir $out_dir

proc plain_name { name } { string map {\\ {}} $name }

# Functional clock of every register, as the stitcher took it
set clock_of {}
foreach clock $scan_domain_clocks {
  foreach cell [all_registers -clock $clock -cells] {
    set name [plain_name [get_full_name $cell]]
    if { ![dict exists $clock_of $name] } { dict set clock_of $name $clock }
  }
}

# Loads of a scan net that continue the chain: a scan flop's SI, a lockup latch's D, a block's
# scan input, a chain output port, or a buffer or inverter whose output leads on to one of them.
# Repair shares these buffers with the flop's functional loads, so other loads are passed by.
proc chain_loads { net } {
  set found {}
  foreach bterm [$net getBTerms] {
    if { [string match "$::scan_out_port\\\[*" [$bterm getName]] } { lappend found [list port $bterm] }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if { [string match SDF* $master] && $pin eq "SI" } {
      lappend found [list flop $inst]
    } elseif { [string match DLL* $master] && $pin eq "D" } {
      lappend found [list lockup $inst]
    } elseif { [[$inst getMaster] isBlock] && [string match "$::scan_in_port\\\[*" $pin] } {
      lappend found [list partition $inst $pin]
    } elseif { [regexp {^(BUF|HB|INV)} $master] && $pin eq "A" } {
      if { [leads_on [[$inst findITerm Y] getNet] 16] } {
        lappend found [list [expr { [string match INV* $master] ? "inverter" : "buffer" }] $inst]
      }
    }
  }
  return $found
}

proc leads_on { net depth } {
  if { $net eq "NULL" || $depth == 0 } { return 0 }
  foreach load [chain_loads_direct $net] { return 1 }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set inst [$iterm getInst]
    if { [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A" } {
      if { [leads_on [[$inst findITerm Y] getNet] [expr { $depth - 1 }]] } { return 1 }
    }
  }
  return 0
}

proc chain_loads_direct { net } {
  set found {}
  foreach bterm [$net getBTerms] {
    if { [string match "$::scan_out_port\\\[*" [$bterm getName]] } { lappend found $bterm }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if { ([string match SDF* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")
         || ([[$inst getMaster] isBlock] && [string match "$::scan_in_port\\\[*" $pin]) } {
      lappend found $iterm
    }
  }
  return $found
}

# Partition chains, read back from the partition's own description
set partition_rows {}
if { [llength $blocks] > 0 } {
  set table [open $out_dir/bqu_partition.tsv]
  gets $table
  while { [gets $table line] >= 0 } {
    dict lappend partition_rows [lindex [split $line \t] 0] [lrange [split $line \t] 2 end]
  }
  close $table
}

# Walk every chain of this level from its scan input to its scan output
set chains {}
foreach bterm [$block getBTerms] {
  if { [regexp "^$scan_in_port\\\[(\\d+)\\\]$" [$bterm getName] -> index] } { lappend chains $index }
}
set chains [lsort -integer $chains]

set rows [open $out_dir/$level.tsv w]
puts $rows "chain\tstep\tkind\tflop\tinstance\tcell\tclock"
set summary {}
set faults {}
foreach chain $chains {
  set net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
  set step 0
  set flops 0
  set lockups 0
  set inverters 0
  set segments {}
  set end ""
  set first ""
  set last ""
  set elements 0
  while { $end eq "" } {
    set loads [chain_loads $net]
    if { [llength $loads] != 1 } {
      lappend faults "chain $chain: [llength $loads] ways on from net [$net getName]"
      set end open
      break
    }
    lassign [lindex $loads 0] kind item pin
    incr elements
    if { $elements > 200000 } {
      lappend faults "chain $chain loops"
      set end open
      break
    }
    switch $kind {
      port {
        set end [$item getName]
        break
      }
      buffer {
        set net [[$item findITerm Y] getNet]
        continue
      }
      inverter {
        set name [plain_name [$item getName]]
        puts $rows "$chain\t$step\tinverter\t-\t$name\t[[$item getMaster] getName]\t-"
        incr inverters
        set net [[$item findITerm Y] getNet]
      }
      lockup {
        set name [plain_name [$item getName]]
        set clock [expr { [dict exists $clock_of $name] ? [dict get $clock_of $name] : "none" }]
        puts $rows "$chain\t$step\tlockup\t-\t$name\t[[$item getMaster] getName]\t$clock"
        incr lockups
        set net [[$item findITerm Q] getNet]
      }
      flop {
        set name [plain_name [$item getName]]
        set clock [expr { [dict exists $clock_of $name] ? [dict get $clock_of $name] : "none" }]
        puts $rows "$chain\t$step\tflop\t$flops\t$name\t[[$item getMaster] getName]\t$clock"
        if { [llength $segments] == 0 || [lindex $segments end 0] ne $clock } {
          lappend segments [list $clock $flops $flops]
        } else {
          lset segments end 2 $flops
        }
        if { $first eq "" } { set first $name }
        set last $name
        incr flops
        set net [[$item findITerm QN] getNet]
      }
      partition {
        # The partition's chain, as its own description lists it, under this instance
        set instance [plain_name [$item getName]]
        regexp {\[(\d+)\]} $pin -> inner
        if { ![dict exists $partition_rows $inner] } {
          lappend faults "chain $chain: no description of partition chain $inner"
          set end open
          break
        }
        foreach element [dict get $partition_rows $inner] {
          lassign $element inner_kind inner_flop name cell clock
          set name $instance/$name
          if { $inner_kind eq "flop" } {
            puts $rows "$chain\t$step\tflop\t$flops\t$name\t$cell\t$clock"
            if { [llength $segments] == 0 || [lindex $segments end 0] ne "$instance/$clock" } {
              lappend segments [list $instance/$clock $flops $flops]
            } else {
              lset segments end 2 $flops
            }
            if { $first eq "" } { set first $name }
            set last $name
            incr flops
          } else {
            puts $rows "$chain\t$step\t$inner_kind\t-\t$name\t$cell\t$clock"
            if { $inner_kind eq "lockup" } { incr lockups }
            if { $inner_kind eq "inverter" } { incr inverters }
          }
          incr step
        }
        incr step -1
        regsub $scan_in_port $pin $scan_out_port out_pin
        set net [[$item findITerm $out_pin] getNet]
      }
    }
    incr step
  }
  if { $end ne "$scan_out_port\[$chain\]" } { lappend faults "chain $chain ends at $end" }
  set inverting [expr { ($flops + $inverters) % 2 }]
  set clocks [join [lmap segment $segments { format "%s:%d-%d" {*}$segment }] " "]
  lappend summary [list $chain "$scan_in_port\[$chain\]" $end $flops $lockups $inverters $inverting $clocks $first $last]
}
close $rows

set table [open $out_dir/${level}_summary.tsv w]
puts $table "chain\tscan_in\tscan_out\tflops\tlockups\tinverters\tinverting\tsegments\tfirst\tlast"
foreach line $summary { puts $table [join $line \t] }
close $table

# Registers left out of the chains, with the reason
set left_out [open $out_dir/${level}_unscanned.tsv w]
puts $left_out "instance\tcell\treason"
set tck_registers {}
foreach clock $scan_exclude_clocks {
  foreach cell [all_registers -clock $clock -cells] { dict set tck_registers [plain_name [get_full_name $cell]] $clock }
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^(DFF|DHL|DLL|SDF)} $master] || [string match SDF* $master] } { continue }
  set name [plain_name [$inst getName]]
  if { [string match scan_lockup_* $name] } { continue }
  if { [dict exists $tck_registers $name] } {
    set reason "TAP register in [dict get $tck_registers $name], which selects test mode"
  } elseif { [regexp {stage[12]_q} $name] } {
    set reason "synchronizer stage"
  } else {
    set reason "not swapped"
    lappend faults "$name ($master) is neither scanned nor excluded"
  }
  puts $left_out "$name\t$master\t$reason"
}
close $left_out

# Test-mode settings, from the TAP's instruction code and the shift mode's constraints
if { [llength $blocks] > 0 } {
  set source [open $::env(FLOW_DIR)/../rtl/bqu_tap.sv]
  set found [regexp {INSTR_SCAN\s*=\s*4'b([01]{4})} [read $source] -> scan_code]
  close $source
  if { !$found } { lappend faults "no SCAN instruction code in the TAP's RTL" }
  set source [open [file dirname $::env(SDC)]/shift.sdc]
  set found [regexp "set_case_analysis (\[01\]) \\\[get_ports $scan_enable_port\\\]" [read $source] -> shift_enable]
  close $source
  if { !$found } { lappend faults "no case analysis on $scan_enable_port in the shift constraints" }
  set table [open $out_dir/test_modes.tsv w]
  puts $table "signal\tshift\tcapture\tnote"
  puts $table "instruction\t$scan_code\t$scan_code\tSCAN, loaded through the TAP and held in Run-Test/Idle"
  puts $table "trst_n\t1\t1\t"
  puts $table "tms\t0\t0\tTAP stays in Run-Test/Idle"
  puts $table "test_mode\t1\t1\tinternal, from the TAP: scan_clk drives both clock roots"
  puts $table "$scan_enable_port\t$shift_enable\t[expr { !$shift_enable }]\t"
  puts $table "scan_clk\tclock\tpulses\t10 ns period at most, chains shift on the rising edge"
  puts $table "rst_core_n\t1\tpattern\tsynchronizer bypassed, acts directly in test mode"
  puts $table "rst_ring_n\t1\tpattern\tsynchronizer bypassed, acts directly in test mode"
  puts $table "clk_core\tunused\tunused\tmuxed out at the root"
  puts $table "clk_ring\tunused\tunused\tmuxed out at the root"
  close $table
}

foreach fault $faults { puts "scan description: $fault" }
puts "scan description: $level, [llength $summary] chains, [llength $faults] faults"
if { [llength $faults] > 0 } { exit 1 }
