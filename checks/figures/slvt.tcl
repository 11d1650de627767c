# Share of SLVT cells, by count and by area
set check_name [file rootname [file tail [info script]]]
source [file join [file dirname [info script]] common.tcl]

set slvt_limit 35.0

set cells 0
set area 0.0
set slvt_cells 0
set slvt_area 0.0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![is_logic_cell $master] } { continue }
  if { ![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor] } {
    lappend unknown [$master getName]
    continue
  }
  incr cells
  set area [expr { $area + [cell_area $master] }]
  if { $flavor eq "SL" } {
    incr slvt_cells
    set slvt_area [expr { $slvt_area + [cell_area $master] }]
  }
}

# A cell of no known flavor is a parse fault, never left out quietly
item flavors [expr { [llength $unknown] == 0 && $cells > 0 }] \
  "$cells logic cells, [llength $unknown] of no known threshold voltage [lrange [lsort -unique $unknown] 0 3]"
set count_share [expr { $cells ? 100.0 * $slvt_cells / $cells : 100.0 }]
set area_share [expr { $area > 0 ? 100.0 * $slvt_area / $area : 100.0 }]
item slvt_cells [expr { $count_share < $slvt_limit }] \
  [format "%d of %d cells, %.2f%% (under %.1f%%)" $slvt_cells $cells $count_share $slvt_limit]
item slvt_area 1 [format "%.1f of %.1f um2, %.2f%% (reported only)" $slvt_area $area $area_share]
write_figures [dict create cells $cells slvt_cells $slvt_cells area_um2 [format %.1f $area] slvt_area_um2 [format %.1f $slvt_area]]

# Whole design: the top with its four partition copies
if { $level eq "bqu_top" } {
  set partition [read_figures [expr { [info exists ::env(PARTITION_FIGURES)] ? $::env(PARTITION_FIGURES) : "" }]]
  if { ![dict exists $partition slvt_cells] } {
    item slvt_design 0 "no partition figures (the partition's run writes them first)"
  } else {
    set all_cells [expr { $cells + 4 * [dict get $partition cells] }]
    set all_slvt [expr { $slvt_cells + 4 * [dict get $partition slvt_cells] }]
    set all_area [expr { $area + 4 * [dict get $partition area_um2] }]
    set all_slvt_area [expr { $slvt_area + 4 * [dict get $partition slvt_area_um2] }]
    item slvt_design [expr { 100.0 * $all_slvt / $all_cells < $slvt_limit }] \
      [format "top and four partitions: %d of %d cells, %.2f%%, and %.2f%% of the area (under %.1f%% of cells)" \
        $all_slvt $all_cells [expr { 100.0 * $all_slvt / $all_cells }] [expr { 100.0 * $all_slvt_area / $all_area }] $slvt_limit]
  }
}

finish
