set core_m5_pitch 5.4
set core_m5_offset 0.3
set bump_pitch 50.0
set regfile_master fakeregfile_128x64
set regfile_halo 1.0
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Standard cell grid, and the straps above it that cover the whole die
define_pdn_grid -name core
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch $core_m5_pitch -offset $core_m5_offset
# M6 pairs on twice the partition's pitch, placed so that none runs along the channel: the
# stream pins there are on M4 and M6, and straps between them left shorts the router
# could not clear
set partition_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] eq "bqu_partition" } { lappend partition_boxes [$inst getBBox] }
}
set dbu [[ord::get_db_block] getDefUnits]
set channel_bottom [expr { [tcl::mathfunc::min {*}[lmap box $partition_boxes { $box yMax }]] / double($dbu) }]
set m6_pitch 10.8
set m6_pair [expr { 2 * 0.544 + 0.096 }]
set m6_offset [expr { fmod($channel_bottom - $m6_pair - 0.1, $m6_pitch) }]
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0

# M9 bands under the bump columns: VDD under even columns, VSS under odd ones
set band_straps 15
set band_width 2.0
set band_step 3.0
for {set k 0} {$k < $band_straps} {incr k} {
  set off [expr { $bump_pitch / 2 - ($band_straps * $band_step - ($band_step - $band_width)) / 2 + $k * $band_step }]
  add_pdn_stripe -grid core -layer M9 -width $band_width -pitch [expr { 2 * $bump_pitch }] -offset $off -nets VDD
  add_pdn_stripe -grid core -layer M9 -width $band_width -pitch [expr { 2 * $bump_pitch }] -offset [expr { $off + $bump_pitch }] -nets VSS
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays above M6 break the cut spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions: their M6 supply pins meet the M7 straps
define_pdn_grid -name partition -macro -cells bqu_partition
add_pdn_stripe -grid partition -layer M7 -width 0.544 -spacing 0.544 -pitch 2.7 -offset 0.5
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid partition -layers {M7 M8}

# Table macros: supply on M4 across each macro, picked up by M5 straps over it
define_pdn_grid -name regfile -macro -cells $regfile_master -halo [lrepeat 4 $regfile_halo]
add_pdn_stripe -grid regfile -layer M5 -width 0.312 -spacing 0.072 -pitch 5.4 -offset 1.2
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_stripe -grid regfile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid regfile -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 1.0
add_pdn_connect -grid regfile -layers {M5 M6}
add_pdn_connect -grid regfile -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid regfile -layers {M7 M8}

