# Utilization, plain channel and spine of one level
set check_name [file rootname [file tail [info script]]]
source [file join [file dirname [info script]] common.tcl]

set target_utilization 66.0
set utilization_tolerance 1.5
set max_plain_channel 10.0
set scan_inserted [expr { [info exists ::env(SCAN_INSERTED)] && $::env(SCAN_INSERTED) }]

set die [$block getDieArea]
set macros {}
set partitions {}
set std_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    if { [$master getName] eq "bqu_partition" } { lappend partitions $inst } else { lappend macros $inst }
    continue
  }
  set name [$master getName]
  if { [string match "FILLER*" $name] || [string match "DECAP*" $name] } { continue }
  set std_area [expr { $std_area + [cell_area $master] }]
}

# Utilization as the plan defines it: cells and taps over the logic regions less the macros.
# At the top the plain channel (soft blockages) and the partitions are no logic region.
set region_area [expr { [um [$die dx]] * [um [$die dy]] }]
foreach inst [concat $macros $partitions] {
  set box [$inst getBBox]
  set region_area [expr { $region_area - [um [$box getDX]] * [um [$box getDY]] }]
}
set plain_area 0.0
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } { continue }
  set box [$blockage getBBox]
  set plain_area [expr { $plain_area + [um [$box getDX]] * [um [$box getDY]] }]
}
set region_area [expr { $region_area - $plain_area }]
set ratio [expr { 100.0 * $std_area / $region_area }]
if { $scan_inserted } {
  item utilization [expr { abs($ratio - $target_utilization) <= $utilization_tolerance }] \
    [format "%.2f%% (%.1f um2 of cells and taps over %.1f um2 of logic region; target %.1f%% +- %.1f)" \
      $ratio $std_area $region_area $target_utilization $utilization_tolerance]
} else {
  item cell_density 1 [format "%.2f%% (%.1f um2 of cells and taps over %.1f um2 of logic region; reported only, the utilization target applies to the scan-inserted netlist)" \
    $ratio $std_area $region_area]
}
set figures [dict create cell_area_um2 [format %.1f $std_area] region_area_um2 [format %.1f $region_area]]

if { $level eq "bqu_top" } {
  set west {}
  set east {}
  set south {}
  set north {}
  set die_middle_y [expr { ([$die yMin] + [$die yMax]) / 2 }]
  set die_middle_x [expr { ([$die xMin] + [$die xMax]) / 2 }]
  foreach part $partitions {
    set box [$part getBBox]
    if { [$box yMin] < $die_middle_y } { lappend south $part } else { lappend north $part }
    if { [$box xMin] < $die_middle_x } { lappend west $part } else { lappend east $part }
  }
  if { [llength $partitions] != 4 || [llength $south] != 2 || [llength $west] != 2 } {
    item partitions 0 "[llength $partitions] partitions, [llength $south] south and [llength $west] west (4, 2 and 2 expected)"
    finish
  }

  # Horizontal channel: from the north edge of the south row to the south edge of the north row
  set south_top [tcl::mathfunc::max {*}[lmap part $south { [$part getBBox] yMax }]]
  set north_bottom [tcl::mathfunc::min {*}[lmap part $north { [$part getBBox] yMin }]]
  set channel [um [expr { $north_bottom - $south_top }]]
  set mouths 0.0
  set blocked 0.0
  foreach blockage [$block getBlockages] {
    if { ![$blockage isSoft] } { continue }
    set box [$blockage getBBox]
    if { [$box yMin] >= $south_top && [$box yMax] <= $north_bottom } {
      set blocked [expr { $blocked + [um [$box getDX]] }]
    }
  }
  set west_edge [tcl::mathfunc::max {*}[lmap part $west { [$part getBBox] xMax }]]
  set east_edge [tcl::mathfunc::min {*}[lmap part $east { [$part getBBox] xMin }]]
  set spine [um [expr { $east_edge - $west_edge }]]
  set channel_length [expr { 2 * [um [expr { $west_edge - [$die xMin] }]] }]
  item plain_channel [expr { $channel > 0 && $channel <= $max_plain_channel }] \
    [format "%.3f um between the partition rows, %.1f of its %.1f um along the partitions kept plain (at most %.1f um wide)" \
      $channel $blocked $channel_length $max_plain_channel]

  # Spine: logic region, so the plain-channel limit does not bind it; its free width is what the
  # table macros and their halos leave
  set regfile_halo 1.0
  set settings_file [file join [file dirname [info script]] .. .. flow settings bqu_top.tcl]
  if { [file exists $settings_file] } {
    source $settings_file
  }
  set column_width 0.0
  set columns {}
  foreach macro $macros {
    set box [$macro getBBox]
    if { [$box xMin] < $west_edge || [$box xMax] > $east_edge } { continue }
    dict set columns [$box xMin] [um [$box getDX]]
  }
  foreach { x width } $columns { set column_width [expr { $column_width + $width + 2 * $regfile_halo }] }
  set spine_free [expr { $spine - $column_width }]
  set spine_plain 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if { [$blockage isSoft] && [$box xMin] >= $west_edge && [$box xMax] <= $east_edge } { incr spine_plain }
  }
  item spine [expr { $spine_free > 0 && $spine_plain == 0 }] \
    [format "%.3f um wide, %.3f um free beside %d macro columns with %.1f um halos; logic region, %d soft blockages in it" \
      $spine $spine_free [dict size $columns] $regfile_halo $spine_plain]
  dict set figures channel_um [format %.3f $channel]
  dict set figures spine_um [format %.3f $spine]
  dict set figures spine_free_um [format %.3f $spine_free]
}

write_figures $figures
finish
