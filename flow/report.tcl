# Reports of a stage: timing at both corners, limits, area by threshold voltage, congestion
set stage $::env(STAGE)
set prefix $level_dir/reports/$stage

estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
  -fields {fanout cap slew input_pins} -digits 1 > ${prefix}_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > ${prefix}_hold_paths.txt
report_checks -path_delay max -corner slow -group_path_count 1 -format end > ${prefix}_setup_groups.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_limits.txt

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cells 0
set area 0.0
set flavors {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] eq "CORE_WELLTAP" } { continue }
  incr cells
  set area [expr { $area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  if { [regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor] } { dict incr flavors $flavor }
}

set summary [open ${prefix}_summary.txt w]
puts $summary [format "setup_wns_ps %.1f" [expr { 1e12 * [sta::worst_slack_cmd max] }]]
puts $summary [format "setup_tns_ps %.1f" [expr { 1e12 * [sta::total_negative_slack_cmd max] }]]
puts $summary [format "hold_wns_ps %.1f" [expr { 1e12 * [sta::worst_slack_cmd min] }]]
puts $summary "cells $cells"
puts $summary [format "cell_area_um2 %.1f" $area]
dict for { flavor count } $flavors {
  puts $summary [format "cells_%s %d (%.1f%%)" $flavor $count [expr { 100.0 * $count / $cells }]]
}
close $summary
report_design_area >> ${prefix}_summary.txt

# Congestion from a trial global route, which the saved database does not keep
global_route -verbose -allow_congestion -congestion_report_file ${prefix}_congestion.rpt
