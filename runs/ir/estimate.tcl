# Static drop estimate of a supply-grid variant on a placed top (design exploration, not a
# sign-off check). The variant's grid commands (GRID) replace the placed database's grid; every
# instance takes its power from a sign-off power report (POWER_TSV: instance and watts), each
# partition PART_W watts, and the bumps feed the grid as sources (VSRC_VDD, VSRC_VSS).
# Environment: PLACED_DB PARTITION_LEF POWER_TSV GRID PART_W VSRC_VDD VSRC_VSS OUT
set plat /opt/orfs/flow/platforms/asap7
read_lef $plat/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $plat/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $plat/lef/fakeregfile_128x64.lef
read_lef $::env(PARTITION_LEF)
foreach f [glob $plat/lib/NLDM/*_RVT_TT*] { read_liberty $f }
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
# The technology LEF gives M8 and M9 no resistance: they take 0.401 ohm a square, the value
# that the sign-off drop analysis logged for M7 to M9 on run T14
foreach {l r} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
    M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401} {
  [$tech findLayer $l] setResistance $r
}
# An empty GRID keeps the database's own grid
if { $::env(GRID) ne "" } {
  pdngen -ripup
  pdngen -reset
  source $::env(GRID)
  pdngen
}
set part_w $::env(PART_W)
set f [open $::env(POWER_TSV)]
set n 0
while {[gets $f line] >= 0} {
  lassign [split $line \t] name w
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { continue }
  set_pdnsim_inst_power -inst $name -power $w
  incr n
}
close $f
foreach p {u_part0 u_part1 u_part2 u_part3} { set_pdnsim_inst_power -inst $p -power $part_w }
puts "powers set on $n instances"
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
analyze_power_grid -net VDD -vsrc $::env(VSRC_VDD) -voltage_file $::env(OUT)_VDD.csv
analyze_power_grid -net VSS -vsrc $::env(VSRC_VSS) -voltage_file $::env(OUT)_VSS.csv
