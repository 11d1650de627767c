# Static drop of a supply-grid lever on the database that a sign-off run laid out
# (layout/final.odb) or on a placed stage, fed and charged the way that run's drop analysis feeds and charges it:
# the layers' resistances it logged, the powers of POWER_TSV (instance and watts, partitions
# included) and 2 um sources at the points of SOURCES (lines of net, x and y in um). With GRID=1
# the grid is laid again by grid_levers.tcl with the levers of the environment.
# With DEF and LEFS set, a layout written as DEF (a placed stage, say) stands in for the database.
# Environment: SIGNOFF_ODB or DEF and LEFS, POWER_TSV SOURCES NET OUT FLOW_DIR GRID
if { [info exists ::env(DEF)] && $::env(DEF) ne "" } {
  foreach lef $::env(LEFS) { read_lef $lef }
  read_def $::env(DEF)
} else {
  read_db $::env(SIGNOFF_ODB)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
foreach {l r} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
    M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3 Pad 0.401} {
  [$tech findLayer $l] setResistance $r
}
if { $::env(GRID) } {
  source $::env(FLOW_DIR)/settings/bqu_top.tcl
  source [file dirname [info script]]/grid_levers.tcl
}

set watts [dict create]
set f [open $::env(POWER_TSV)]
while {[gets $f line] >= 0} {
  lassign [split $line \t] name w
  dict set watts [string map {\\ {}} $name] $w
}
close $f
set charged 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $name]} {
    if { [info commands psm::set_inst_power] ne "" } {
      psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name]
    } else {
      set_pdnsim_inst_power -inst [$inst getName] -power [dict get $watts $name]
    }
    incr charged
  }
}
puts "powers set on $charged instances"
foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0.7 }
  if {[$other getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
}

# The supply pins become plain wires, so that the bumps alone feed the grid
set net [$block findNet $::env(NET)]
set dbu [$block getDefUnits]
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} { set port [odb::dbBTerm_create $net lever_source] }
set pin [odb::dbBPin_create $port]
set f [open $::env(SOURCES)]
set fed 0
while {[gets $f line] >= 0} {
  lassign $line source_net x y
  if { $source_net ne $::env(NET) } { continue }
  set x [expr { round($x * $dbu) }]
  set y [expr { round($y * $dbu) }]
  odb::dbBox_create $pin [$tech findLayer M9] [expr { $x - $dbu }] [expr { $y - $dbu }] [expr { $x + $dbu }] [expr { $y + $dbu }]
  incr fed
}
close $f
$pin setPlacementStatus FIRM
puts "$fed sources on $::env(NET)"
analyze_power_grid -net $::env(NET) -voltage_file $::env(OUT)_$::env(NET).csv
