# Partition power grid: M1 and M2 rails, M5 and M6 straps, supply pins on M6
set input_db 2_floorplan.odb
source $::env(FLOW_DIR)/load.tcl

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Standard cell grid
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The SRAMs' supply runs on M4 across each macro: M5 straps over them pick it up
define_pdn_grid -name sram -macro -cells $sram_master -halo [lrepeat 4 $sram_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.2
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Options of the grid builder from the hooks, if any
set pdngen_options {}
if { [file exists $::env(FLOW_HOOKS)/pdngen_options.tcl] } { source $::env(FLOW_HOOKS)/pdngen_options.tcl }
pdngen {*}$pdngen_options

# Every M6 strap becomes part of its supply pin, so that the top can drop vias on it
set block [ord::get_db_block]
foreach name { VDD VSS } {
  set net [$block findNet $name]
  set pin [odb::dbBPin_create [$block findBTerm $name]]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] ne "M6" } { continue }
      odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  $pin setPlacementStatus FIRM
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $level_dir/3_pdn.odb
write_def $level_dir/3_pdn.def
