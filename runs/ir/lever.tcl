# Static drop estimate of a supply-grid lever on a placed top (design exploration, not a
# sign-off check). grid_levers.tcl lays the grid again with the levers of the environment;
# each instance takes its power from POWER_TSV (instance and watts), each partition PART_W
# watts, and the bumps feed the grid at the points of VSRC_VDD and VSRC_VSS.
# Environment: PLACED_DB PARTITION_LEF POWER_TSV PART_W VSRC_VDD VSRC_VSS OUT FLOW_DIR
set plat /opt/orfs/flow/platforms/asap7
read_lef $plat/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $plat/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $plat/lef/fakeregfile_128x64.lef
read_lef $::env(PARTITION_LEF)
foreach f [glob $plat/lib/NLDM/*_RVT_TT*] { read_liberty $f }
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Resistances that the sign-off drop analysis logged (ohm a square, ohm a cut)
foreach {l r} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
    M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401} {
  [$tech findLayer $l] setResistance $r
}

source $::env(FLOW_DIR)/settings/bqu_top.tcl
source [file dirname [info script]]/grid_levers.tcl

set f [open $::env(POWER_TSV)]
set n 0
while {[gets $f line] >= 0} {
  lassign [split $line \t] name w
  if {[$block findInst $name] eq "NULL"} { continue }
  set_pdnsim_inst_power -inst $name -power $w
  incr n
}
close $f
foreach p {u_part0 u_part1 u_part2 u_part3} { set_pdnsim_inst_power -inst $p -power $::env(PART_W) }
puts "powers set on $n instances"
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
analyze_power_grid -net VDD -vsrc $::env(VSRC_VDD) -voltage_file $::env(OUT)_VDD.csv
analyze_power_grid -net VSS -vsrc $::env(VSRC_VSS) -voltage_file $::env(OUT)_VSS.csv
