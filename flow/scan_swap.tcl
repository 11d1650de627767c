# Scan flops in place of plain ones: DFFHQN becomes SDFH and DFFLQN becomes SDFL, of the
# same drive and threshold voltage. SE joins the scan enable now, SI is joined when the
# chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]

set plain {}
foreach clock $scan_exclude_clocks {
  foreach cell [all_registers -clock $clock -cells] { dict set plain [string map {\\ {}} [get_full_name $cell]] 1 }
}

set enable [$block findNet $scan_enable_port]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^DFF([HL])QNx([123])_(ASAP7_75t_\w+)$} $master -> edge drive flavor] } { continue }
  set name [$inst getName]
  set excluded [dict exists $plain [string map {\\ {}} $name]]
  foreach pattern $scan_exclude {
    if { [string match $pattern $name] } { set excluded 1 }
  }
  if { $excluded } {
    lappend kept $name
    continue
  }
  # The scan twin has more pins, so it is a new instance under the old name
  set scan [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_$flavor] ${name}__scan]
  foreach pin { D CLK QN } {
    set net [[$inst findITerm $pin] getNet]
    if { $net ne "NULL" } { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $enable
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}

set report [open $level_dir/reports/scan_swap.txt w]
puts $report "swapped $swapped"
puts $report "kept_plain [llength $kept]"
foreach name [lsort $kept] { puts $report "  $name" }
close $report
puts "Scan: $swapped flops swapped, [llength $kept] kept plain"
