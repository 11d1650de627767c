# Reports of a stage: timing at both corners, limits, area by threshold voltage, congestion
set stage $::env(STAGE)
set prefix $level_dir/reports/$stage
set placed_stage [expr { $stage in {place cts} }]

# Routed stages come with their parasitics set, placed ones are estimated here
if { $placed_stage } { estimate_parasitics -placement }
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
  -fields {fanout cap slew input_pins} -digits 1 > ${prefix}_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > ${prefix}_hold_paths.txt
report_checks -path_delay max -corner slow -group_path_count 1 -format end > ${prefix}_setup_groups.txt
report_checks -path_delay min -corner fast -group_path_count 1 -format end > ${prefix}_hold_groups.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_limits.txt
if { [info exists ::clock_tree_built] } {
  report_clock_skew -setup -corner slow > ${prefix}_clock_skew.txt
  report_clock_skew -hold -corner fast >> ${prefix}_clock_skew.txt
  report_clock_min_period >> ${prefix}_clock_skew.txt
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cells 0
set area 0.0
set flavors {R 0 L 0 SL 0}
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] ne "CORE" } { continue }
  incr cells
  set cell_area [expr { [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  set area [expr { $area + $cell_area }]
  if { [regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor] } { dict incr flavors $flavor }
  if { [string match hold* [$inst getName]] } { set hold_area [expr { $hold_area + $cell_area }] }
}

set summary [open ${prefix}_summary.txt w]
puts $summary [format "setup_wns_ps %.1f" [expr { 1e12 * [sta::worst_slack_cmd max] }]]
puts $summary [format "setup_tns_ps %.1f" [expr { 1e12 * [sta::total_negative_slack_cmd max] }]]
puts $summary [format "hold_wns_ps %.1f" [expr { 1e12 * [sta::worst_slack_cmd min] }]]
puts $summary "cells $cells"
puts $summary [format "cell_area_um2 %.1f" $area]
puts $summary [format "hold_buffer_area_um2 %.1f (%.2f%%)" $hold_area [expr { 100.0 * $hold_area / $area }]]
dict for { flavor count } $flavors {
  puts $summary [format "cells_%s %d (%.1f%%)" $flavor $count [expr { 100.0 * $count / $cells }]]
}
close $summary
report_design_area >> ${prefix}_summary.txt

# Congestion from a trial global route, which the saved database does not keep
if { $placed_stage } {
  global_route -verbose -allow_congestion -congestion_report_file ${prefix}_congestion.rpt
}
