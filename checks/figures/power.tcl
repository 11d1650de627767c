# Power in the query window against power during MBIST, from the testbench's activity
set check_name [file rootname [file tail [info script]]]
source [file join [file dirname [info script]] common.tcl]

set min_annotated 95.0
set report_dir [file dirname $::env(FIGURES)]
if { $level eq "bqu_partition" } {
  set macro_master fakeram_256x64
  set macro_mw 3.0
} else {
  set macro_master fakeregfile_128x64
  set macro_mw 2.0
}

read_sdc $::env(MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
if { [info exists ::env(SPEF)] && [file exists $::env(SPEF)] } {
  read_spef $::env(SPEF)
  set parasitics "SPEF [file tail $::env(SPEF)]"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set macros 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $macro_master } { incr macros }
}
set macro_charge [expr { $macros * $macro_mw }]

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}

# Activity file lines: kind, name pattern, toggles a clk_core period, duty
proc annotate { path } {
  puts "annotate [clock format [clock seconds] -format %T]"
  set in [open $path]
  set registers 0
  set found 0
  set pins 0
  set missing 0
  foreach line [split [read $in] \n] {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      registers { lassign $fields - registers found }
      pin {
        lassign $fields - name toggles duty
        set pin [get_pins -quiet $name]
        if { [llength $pin] == 0 } {
          incr missing
          continue
        }
        set_power_activity -pins $pin -activity $toggles -duty $duty -clock clk_core
        incr pins
      }
      blockpin {
        # Nets of the block's own scope that are no pins of it are passed over
        lassign $fields - name toggles duty
        set pin [get_pins -quiet $name]
        if { [llength $pin] == 0 || [get_property $pin direction] ne "output" } { continue }
        set_power_activity -pins $pin -activity $toggles -duty $duty -clock clk_core
        incr pins
      }
      port {
        lassign $fields - name toggles duty
        set port [get_ports -quiet $name]
        if { [llength $port] == 0 || [get_property $port direction] ne "input" } { continue }
        if { [get_full_name $port] in $::clock_ports } { continue }
        set_power_activity -input_ports $port -activity $toggles -duty $duty -clock clk_core
      }
    }
  }
  close $in
  return [list $registers $found $pins $missing]
}

# Report lines: Group Internal Switching Leakage Total, in watts
proc power_groups { path } {
  set in [open $path]
  set groups {}
  foreach line [split [read $in] \n] {
    if { [regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total] } {
      dict set groups $group [expr { 1000.0 * $total }]
    }
  }
  close $in
  return $groups
}

set figures {}
foreach window { query mbist } {
  set activity_file $::env([string toupper $window]_ACTIVITY)
  if { ![file exists $activity_file] } {
    item ${window}_activity 0 "no activity file $activity_file"
    continue
  }
  lassign [annotate $activity_file] registers found pins missing
  set share [expr { $registers ? 100.0 * $found / $registers : 0.0 }]
  item ${window}_activity [expr { $share >= $min_annotated && $missing == 0 }] \
    [format "%d of %d registers found in the simulation (%.1f%%, at least %.0f%%), %d pins set, %d names not in the netlist" \
      $found $registers $share $min_annotated $pins $missing]
  set report_file $report_dir/${level}_power_$window.txt
  puts "report [clock format [clock seconds] -format %T]"
  report_power -digits 6 > $report_file
  set groups [power_groups $report_file]
  if { ![dict exists $groups Total] } {
    item ${window}_power 0 "no Total line in $report_file"
    continue
  }
  set macro_report [expr { [dict exists $groups Macro] ? [dict get $groups Macro] : 0.0 }]
  set logic [expr { [dict get $groups Total] - $macro_report }]
  set total [expr { $logic + $macro_charge }]
  dict set figures ${window}_logic_mw [format %.4f $logic]
  dict set figures ${window}_total_mw [format %.4f $total]
  item ${window}_power 1 [format "%.3f mW of logic (sequential %.3f, combinational %.3f, clock %.3f) and %.1f mW charged to %d macros, %.3f mW" \
    $logic [dict get $groups Sequential] [dict get $groups Combinational] [dict get $groups Clock] $macro_charge $macros $total]
}

if { [dict exists $figures query_total_mw] && [dict exists $figures mbist_total_mw] } {
  set ratio [expr { [dict get $figures mbist_total_mw] / [dict get $figures query_total_mw] }]
  item mbist_below_query [expr { $ratio < 1.0 }] \
    [format "MBIST %.3f mW against query %.3f mW, ratio %.3f (below 1)" \
      [dict get $figures mbist_total_mw] [dict get $figures query_total_mw] $ratio]
  dict set figures ratio [format %.4f $ratio]
}

# Whole design: the top with four partitions, each at partition 0's activity
if { $level eq "bqu_top" } {
  set partition [read_figures [expr { [info exists ::env(PARTITION_FIGURES)] ? $::env(PARTITION_FIGURES) : "" }]]
  if { ![dict exists $partition mbist_total_mw] || ![dict exists $figures mbist_total_mw] } {
    item design_power 0 "no partition figures (the partition's run writes them first)"
  } else {
    set query [expr { [dict get $figures query_total_mw] + 4 * [dict get $partition query_total_mw] }]
    set mbist [expr { [dict get $figures mbist_total_mw] + 4 * [dict get $partition mbist_total_mw] }]
    item design_power [expr { $mbist < $query }] \
      [format "top and four partitions: MBIST %.3f mW against query %.3f mW, ratio %.3f (below 1)" $mbist $query [expr { $mbist / $query }]]
  }
}
item corner 1 "typical libraries, $parasitics, activity at registers, macro outputs and inputs, propagated through the logic by the timer"

write_figures $figures
finish
