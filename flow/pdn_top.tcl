# Top power grid: rails and M5/M6 straps in the top logic, M7 across the partitions,
# M8 and M9 from the bump array
set input_db 2_floorplan.odb
source $::env(FLOW_DIR)/load.tcl

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Standard cell grid, and the straps above it that cover the whole die. The bump columns of
# run T17 (VDD and VSS alternating by column, M9 in one-net bands) left VSS fed sideways over M8
# alone; the checkerboard with interleaved M9 feeds each point from its net's nearest bumps in
# both directions (estimates d0 to d6 of the run records).
define_pdn_grid -name core
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
set die_width [expr { [[[ord::get_db_block] getDieArea] xMax] / double([[ord::get_db_block] getDefUnits]) }]
add_pdn_stripe -grid core -layer M5 -width $core_m5_width -spacing $core_m5_spacing -pitch $core_m5_pitch \
  -offset [core_m5_offset $die_width]
# M6 pairs, placed so that none runs along either edge of the channel: the stream pins there are
# on M4 and M6, and straps between them left shorts the router could not clear. Pairs of 0.544 um
# put one across the channel's top edge and left shorts with the stream wires at both mouths. On
# the pitch of 5.4 um one pair runs along the channel's middle, where the grid builder's channel
# repair laid one on the old pitch of 10.8 um.
set partition_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] eq "bqu_partition" } { lappend partition_boxes [$inst getBBox] }
}
set dbu [[ord::get_db_block] getDefUnits]
set channel_bottom [expr { [tcl::mathfunc::min {*}[lmap box $partition_boxes { $box yMax }]] / double($dbu) }]
set channel_top [expr { [tcl::mathfunc::max {*}[lmap box $partition_boxes { $box yMin }]] / double($dbu) }]
set m6_width 0.288
set m6_pair [expr { 2 * $m6_width + 0.096 }]
set m6_offset [expr { fmod($channel_bottom - $m6_pair - 0.1, $m6_pitch) }]
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $m7_pitch -offset 2.0
# M8 as dense as its width and long-wire spacing allow
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0

# Bump array centred on the die, at least half a pad from each edge
set die_height [expr { [[[ord::get_db_block] getDieArea] yMax] / double([[ord::get_db_block] getDefUnits]) }]
set bump_columns [expr { int(($die_width - $bump_pad) / $bump_pitch) + 1 }]
set bump_rows [expr { int(($die_height - $bump_pad) / $bump_pitch) + 1 }]
set bump_offset_x [expr { ($die_width - ($bump_columns - 1) * $bump_pitch) / 2 }]
set bump_offset_y [expr { ($die_height - ($bump_rows - 1) * $bump_pitch) / 2 }]

# M9 pairs centred on every bump column: a VDD strap just west of it and a VSS strap just east
set m9_offset [expr { fmod($bump_offset_x - $m9_pitch / 4 - $m9_width / 2, $m9_pitch) }]
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr { $m9_pitch / 2 - $m9_width }] \
  -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays above M6 break the cut spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions: their M6 supply pins meet M7 pairs of each partition's own grid, in step with the
# core's pairs, which stop over a macro whose grid lays M7. The top's wires hardly use M7 over
# the partitions (under 100 um in each 25 um column on T40); in the layout of run T15, straps of
# this kind led global routing round the partitions.
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] ne "bqu_partition" } { continue }
  set name [$inst getName]
  set x0 [expr { [[$inst getBBox] xMin] / double($dbu) }]
  set offset [expr { fmod(2.0 - $x0 + 1000 * $partition_m7_pitch, $partition_m7_pitch) }]
  define_pdn_grid -name partition_$name -macro -instances $name
  add_pdn_stripe -grid partition_$name -layer M7 -width 0.544 -spacing 0.544 -pitch $partition_m7_pitch \
    -offset $offset
  add_pdn_connect -grid partition_$name -layers {M6 M7} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid partition_$name -layers {M7 M8}
}

# Table macros: supply on M4 across each macro, picked up by M5 straps over it that meet every
# rail along its length. M6 and M7 straps of their own over the macros halved their drop in an
# estimate of run T14, but the router then left about 300 faults around the macros, on the
# tracks where the partitions' wires cross them.
define_pdn_grid -name regfile -macro -cells $regfile_master -halo [lrepeat 4 $regfile_halo]
add_pdn_stripe -grid regfile -layer M5 -width 0.12 -spacing 0.072 -pitch $regfile_m5_pitch -offset 0.3
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M6}

# No M5 strap pair at a fenced mouth's inner edge, where the port stages' wires leave the
# mouth along the channel: the pair 1.6 um inside the west mouth's edge took M2 to M4 tracks
# there with its via stacks, and the router's last 5 shorts lay between it and the edge
# (run T15). An M5 obstruction keeps the grid builder off the strip while it runs; the rails
# there are fed by the next pairs on either side.
set strap_obstructions {}
set die [[ord::get_db_block] getDieArea]
# No M7 straps in the corridors between the partitions' port edges and the table macros: the
# partitions' wires behind a macro climb to M7 there, and the dense M7 pairs of run T22 left
# global routing 46% over its tracks in the east corridor
set m7 [[ord::get_db_tech] findLayer M7]
foreach box $partition_boxes {
  if { [$box xMin] == [$die xMin] } {
    set x0 [$box xMax]
    set x1 [expr { [$box xMax] + round($regfile_corridor * $dbu) }]
  } else {
    set x0 [expr { [$box xMin] - round($regfile_corridor * $dbu) }]
    set x1 [$box xMin]
  }
  lappend strap_obstructions [odb::dbObstruction_create [ord::get_db_block] $m7 $x0 [$box yMin] $x1 [$box yMax]]
}
set m5 [[ord::get_db_tech] findLayer M5]
foreach region [[ord::get_db_block] getRegions] {
  if { ![string match *_mouth [$region getName]] } { continue }
  foreach box [$region getBoundaries] {
    set die [[ord::get_db_block] getDieArea]
    set west [expr { [$box xMin] == [$die xMin] }]
    set edge [expr { $west ? [$box xMax] : [$box xMin] }]
    lassign $mouth_strap_clearance inside outside
    set inside [expr { round($inside * $dbu) }]
    set outside [expr { round($outside * $dbu) }]
    set x0 [expr { $west ? $edge - $inside : $edge - $outside }]
    set x1 [expr { $west ? $edge + $outside : $edge + $inside }]
    lappend strap_obstructions [odb::dbObstruction_create [ord::get_db_block] $m5 $x0 [$box yMin] $x1 [$box yMax]]
    puts [format "pdn: no M5 straps from x %.3f to %.3f um about the %s edge" [expr { $x0 / double($dbu) }] \
      [expr { $x1 / double($dbu) }] [$region getName]]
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
for { set column 0 } { $column < $bump_columns } { incr column } {
  for { set row 0 } { $row < $bump_rows } { incr row } {
    set x [expr { $bump_offset_x + $column * $bump_pitch }]
    set y [expr { $bump_offset_y + $row * $bump_pitch }]
    puts $bumps [format "%s M9 %.3f %.3f" [expr { ($column + $row) % 2 ? "VSS" : "VDD" }] $x $y]
  }
}
close $bumps

write_db $level_dir/3_pdn.odb
write_def $level_dir/3_pdn.def
