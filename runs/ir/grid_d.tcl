# Grid variants of the checkerboard study. The core of T17's grid, with these changes taken
# from the environment: M9 interleaved on D_M9_PITCH (pairs of D_M9_WIDTH), M7 on D_M7_PITCH,
# and M5 straps over the table macros on D_RF_M5_PITCH (D_RF_M5_WIDTH wide); D_RF_M7=1 adds M7
# straps of their own over the table macros on D_RF_M7_PITCH.
source $::env(FLOW_DIR)/settings/bqu_top.tcl
proc env_or { name default } { expr { [info exists ::env($name)] ? $::env($name) : $default } }
set m9_pitch [env_or D_M9_PITCH 6.25]
set m9_width [env_or D_M9_WIDTH 2.0]
set m9_offset [env_or D_M9_OFFSET 0]
set m7_pitch [env_or D_M7_PITCH 10.8]
set rf_m5_pitch [env_or D_RF_M5_PITCH 5.4]
set rf_m5_width [env_or D_RF_M5_WIDTH 0.12]
set core_m5_pitch [env_or D_M5_PITCH $core_m5_pitch]

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die_width [expr { [[$block getDieArea] xMax] / double($dbu) }]
add_pdn_stripe -grid core -layer M5 -width $core_m5_width -spacing $core_m5_spacing -pitch $core_m5_pitch \
  -offset [core_m5_offset $die_width]
set partition_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "bqu_partition" } { lappend partition_boxes [$inst getBBox] }
}
set channel_bottom [expr { [tcl::mathfunc::min {*}[lmap box $partition_boxes { $box yMax }]] / double($dbu) }]
set m6_pitch [env_or D_M6_PITCH 10.8]
set m6_width 0.288
set m6_pair [expr { 2 * $m6_width + 0.096 }]
set m6_offset [expr { fmod($channel_bottom - $m6_pair - 0.1, $m6_pitch) }]
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $m7_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
if { [env_or D_M9_BANDS 0] } {
  for { set k 0 } { $k < $m9_band_straps } { incr k } {
    set offset [expr { $bump_offset_x - ($m9_band_straps * $m9_band_step - ($m9_band_step - $m9_band_width)) / 2 \
      + $k * $m9_band_step }]
    add_pdn_stripe -grid core -layer M9 -width $m9_band_width -pitch [expr { 2 * $bump_pitch }] -offset $offset -nets VDD
    add_pdn_stripe -grid core -layer M9 -width $m9_band_width -pitch [expr { 2 * $bump_pitch }] \
      -offset [expr { $offset + $bump_pitch }] -nets VSS
  }
} else {
  add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr { $m9_pitch / 2 - $m9_width }] \
    -pitch $m9_pitch -offset $m9_offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

define_pdn_grid -name partition -macro -cells bqu_partition
if { [env_or D_PART_M7_PITCH 0] > 0 } {
  add_pdn_stripe -grid partition -layer M7 -width 0.544 -spacing 0.544 -pitch $::env(D_PART_M7_PITCH) -offset 2.0
  add_pdn_connect -grid partition -layers {M7 M8}
}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.078 0.078}

define_pdn_grid -name regfile -macro -cells $regfile_master -halo [lrepeat 4 [env_or D_RF_HALO $regfile_halo]]
add_pdn_stripe -grid regfile -layer M5 -width $rf_m5_width -spacing 0.072 -pitch $rf_m5_pitch -offset 0.6
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M6}
if { [env_or D_RF_M7 0] } {
  add_pdn_stripe -grid regfile -layer M7 -width 0.544 -spacing 0.544 -pitch [env_or D_RF_M7_PITCH 2.7] -offset 0.5
  add_pdn_connect -grid regfile -layers {M6 M7} -cut_pitch {0.078 0.078}
  if { [env_or D_RF_M7_UP 0] } { add_pdn_connect -grid regfile -layers {M7 M8} }
}
