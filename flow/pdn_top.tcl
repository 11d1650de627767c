# Top power grid: rails and M5/M6 straps in the top logic, M7 across the partitions,
# M8 and M9 from the bump array
set input_db 2_floorplan.odb
source $::env(FLOW_DIR)/load.tcl

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Standard cell grid, and the straps above it that cover the whole die
define_pdn_grid -name core
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 12.0 -offset 3.0

# M9 lies under the bump columns: VDD under even columns, VSS under odd ones
set bump_offset [expr { $bump_pitch / 2 }]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing [expr { $bump_pitch - 1.6 }] -pitch [expr { 2 * $bump_pitch }] \
  -offset [expr { $bump_offset - 0.8 }]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays above M6 break the cut spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions: their M6 supply pins meet the M7 straps
define_pdn_grid -name partition -macro -cells bqu_partition
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.078 0.078}

# Table macros: supply on M4 across each macro, picked up by M5 straps over it
define_pdn_grid -name regfile -macro -cells $regfile_master -halo [lrepeat 4 $regfile_halo]
add_pdn_stripe -grid regfile -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.2
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# Bump sites for the drop analysis, on the M9 strap of their net
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDefUnits]
set bumps [open $level_dir/reports/bumps.txt w]
puts $bumps "net layer x_um y_um"
for { set x $bump_offset } { $x < [$die xMax] / double($dbu) } { set x [expr { $x + $bump_pitch }] } {
  set column [expr { int($x / $bump_pitch) }]
  for { set y $bump_offset } { $y < [$die yMax] / double($dbu) } { set y [expr { $y + $bump_pitch }] } {
    puts $bumps "[expr { $column % 2 ? "VSS" : "VDD" }] M9 $x $y"
  }
}
close $bumps

write_db $level_dir/3_pdn.odb
write_def $level_dir/3_pdn.def
