# Top power grid: rails and M5/M6 straps in the top logic, M7 across the partitions,
# M8 and M9 from the bump array
set input_db 2_floorplan.odb
source $::env(FLOW_DIR)/load.tcl

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Standard cell grid, and the straps above it that cover the whole die. With the M8 and M9
# straps of run T14 (one 1.6 um M9 strap per bump column, 1.6 um M8 straps on a 12 um pitch)
# and the partitions drawing their power, an estimate on that placement read a static drop of
# 16% on VDD and 31% on VSS; this grid (with M7 over the partitions as in T14) is estimate c3
# of the run records, over the limit of 1.6%.
define_pdn_grid -name core
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
set die_width [expr { [[[ord::get_db_block] getDieArea] xMax] / double([[ord::get_db_block] getDefUnits]) }]
add_pdn_stripe -grid core -layer M5 -width $core_m5_width -spacing $core_m5_spacing -pitch $core_m5_pitch \
  -offset [core_m5_offset $die_width]
# M6 pairs on twice the partition's pitch, placed so that none runs along the channel: the
# stream pins there are on M4 and M6, and straps between them left shorts the router
# could not clear
set partition_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] eq "bqu_partition" } { lappend partition_boxes [$inst getBBox] }
}
set dbu [[ord::get_db_block] getDefUnits]
set channel_bottom [expr { [tcl::mathfunc::min {*}[lmap box $partition_boxes { $box yMax }]] / double($dbu) }]
# Pairs of 0.288 um leave a gap of 10.128 um, which clears the channel's 9.804 um; pairs of
# 0.544 um put one across its top edge and left shorts with the stream wires at both mouths
set m6_pitch 10.8
set m6_width 0.288
set m6_pair [expr { 2 * $m6_width + 0.096 }]
set m6_offset [expr { fmod($channel_bottom - $m6_pair - 0.1, $m6_pitch) }]
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
# M8 as dense as its width and long-wire spacing allow
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0

# M9 in bands under the bump columns, each of the column's net: VDD under even columns, VSS
# under odd ones. The bands fill most of a column, so that M8 carries the current sideways
# over less than half a column pitch between them.
for { set k 0 } { $k < $m9_band_straps } { incr k } {
  set offset [expr { $bump_offset_x - ($m9_band_straps * $m9_band_step - ($m9_band_step - $m9_band_width)) / 2 \
    + $k * $m9_band_step }]
  add_pdn_stripe -grid core -layer M9 -width $m9_band_width -pitch [expr { 2 * $bump_pitch }] -offset $offset -nets VDD
  add_pdn_stripe -grid core -layer M9 -width $m9_band_width -pitch [expr { 2 * $bump_pitch }] \
    -offset [expr { $offset + $bump_pitch }] -nets VSS
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays above M6 break the cut spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions: their M6 supply pins meet the M7 straps. M7 straps of their own over the
# partitions on a 2.7 um pitch lowered the partitions' drop in the estimate, but took the M7
# tracks over them: global routing led the top's wires round, and setup missed by 343 ps there.
define_pdn_grid -name partition -macro -cells bqu_partition
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.078 0.078}

# Table macros: supply on M4 across each macro, picked up by M5 straps over it. Wider M5
# straps and M6 and M7 straps of their own over the macros more than halved their drop in the
# estimate, but the router then left about 300 faults around the macros, on the tracks where
# the partitions' wires cross them.
define_pdn_grid -name regfile -macro -cells $regfile_master -halo [lrepeat 4 $regfile_halo]
add_pdn_stripe -grid regfile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M6}

# No M5 strap pair at a fenced mouth's inner edge, where the port stages' wires leave the
# mouth along the channel: the pair 1.6 um inside the west mouth's edge took M2 to M4 tracks
# there with its via stacks, and the router's last 5 shorts lay between it and the edge
# (run T15). An M5 obstruction keeps the grid builder off the strip while it runs; the rails
# there are fed by the next pairs, 5.4 um away on either side.
set strap_obstructions {}
set m5 [[ord::get_db_tech] findLayer M5]
foreach region [[ord::get_db_block] getRegions] {
  if { ![string match *_mouth [$region getName]] } { continue }
  foreach box [$region getBoundaries] {
    set die [[ord::get_db_block] getDieArea]
    set edge [expr { [$box xMin] == [$die xMin] ? [$box xMax] : [$box xMin] }]
    set clearance [expr { round($mouth_strap_clearance * $dbu) }]
    lappend strap_obstructions [odb::dbObstruction_create [ord::get_db_block] $m5 \
      [expr { $edge - $clearance }] [$box yMin] [expr { $edge + $clearance }] [$box yMax]]
    puts [format "pdn: no M5 straps within %.2f um of the %s edge at x %.3f um" $mouth_strap_clearance \
      [$region getName] [expr { $edge / double($dbu) }]]
  }
}

# The grid builder runs without the hooks' options here: the short straps that feed rail ends
# would take M5 tracks beside the table macros, which the partitions' wires use
pdngen
foreach obstruction $strap_obstructions { odb::dbObstruction_destroy $obstruction }
check_power_grid -net VDD
check_power_grid -net VSS

# Bump sites, each with its net and the feed points under its pad on the M9 straps of the
# band: the sign-off configuration's power sources are made from this file
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDefUnits]
set bumps [open $level_dir/reports/bumps.txt w]
puts $bumps "net layer x_um y_um"
set column 0
for { set x $bump_offset_x } { $x < [$die xMax] / double($dbu) } { set x [expr { $x + $bump_pitch }] } {
  for { set y $bump_offset_y } { $y < [$die yMax] / double($dbu) } { set y [expr { $y + $bump_pitch }] } {
    puts $bumps "[expr { $column % 2 ? "VSS" : "VDD" }] M9 $x $y"
  }
  incr column
}
close $bumps

write_db $level_dir/3_pdn.odb
write_def $level_dir/3_pdn.def
