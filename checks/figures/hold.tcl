# Share of cell area in hold buffers
set check_name [file rootname [file tail [info script]]]
source [file join [file dirname [info script]] common.tcl]

set hold_limit 7.0
# Hold repair names its buffers hold<N>
set hold_pattern [expr { [info exists ::env(HOLD_PATTERN)] ? $::env(HOLD_PATTERN) : "hold*" }]

set area 0.0
set hold_area 0.0
set hold_cells 0
set hold_masters {}
set odd {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![is_logic_cell $master] } { continue }
  set area [expr { $area + [cell_area $master] }]
  if { ![string match $hold_pattern [$inst getName]] } { continue }
  incr hold_cells
  set hold_area [expr { $hold_area + [cell_area $master] }]
  set name [$master getName]
  dict incr hold_masters [regsub {_ASAP7_75t_.*$} $name {}]
  # A match that is no buffer or delay cell means the pattern catches other cells
  if { ![regexp {^(BUF|HB|DLY)} $name] } { lappend odd "[$inst getName]:$name" }
}

lassign [clock_network_fanout] fanout fanout_net clock_nets
item clock_tree [expr { $clock_nets > 0 && $fanout <= $tree_max_fanout }] \
  "largest clock net $fanout_net drives $fanout sinks (a built tree keeps each at $tree_max_fanout or fewer); hold repair follows the tree"
item hold_names [expr { [llength $odd] == 0 }] \
  "[llength $odd] cells named $hold_pattern that are no buffer or delay cell [lrange $odd 0 3]"
set share [expr { $area > 0 ? 100.0 * $hold_area / $area : 100.0 }]
item hold_buffers [expr { $area > 0 && $share < $hold_limit }] \
  [format "%d cells named %s, %.1f of %.1f um2, %.3f%% of cell area (under %.1f%%)" \
    $hold_cells $hold_pattern $hold_area $area $share $hold_limit]
item hold_masters 1 "by cell: [lsort -stride 2 -index 1 -integer -decreasing $hold_masters]"
write_figures [dict create hold_cells $hold_cells hold_area_um2 [format %.1f $hold_area] area_um2 [format %.1f $area]]

if { $level eq "bqu_top" } {
  set partition [read_figures [expr { [info exists ::env(PARTITION_FIGURES)] ? $::env(PARTITION_FIGURES) : "" }]]
  if { ![dict exists $partition hold_area_um2] } {
    item hold_design 0 "no partition figures (the partition's run writes them first)"
  } else {
    set all_area [expr { $area + 4 * [dict get $partition area_um2] }]
    set all_hold [expr { $hold_area + 4 * [dict get $partition hold_area_um2] }]
    item hold_design [expr { 100.0 * $all_hold / $all_area < $hold_limit }] \
      [format "top and four partitions: %.1f of %.1f um2, %.3f%% (under %.1f%%)" \
        $all_hold $all_area [expr { 100.0 * $all_hold / $all_area }] $hold_limit]
  }
}

finish
