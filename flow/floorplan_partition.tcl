# Partition floorplan: SRAM rows on the north and south edges, logic between them, ports east
set input_db ""
source $::env(FLOW_DIR)/load.tcl

# The outline is sized for the scan-inserted netlist, so the flops are swapped first
source $::env(FLOW_DIR)/scan_swap.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set site_width 0.054
set row_height 0.27

set cell_area 0.0
set rams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getName] eq $sram_master } {
    lappend rams $inst
  } else {
    set cell_area [expr { $cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  }
}
set rams [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } $rams]
set ram_master [[ord::get_db] findMaster $sram_master]
set ram_width [expr { [$ram_master getWidth] / double($dbu) }]
set ram_height [expr { [$ram_master getHeight] / double($dbu) }]
set ram_area [expr { [llength $rams] * $ram_width * $ram_height }]

# Macros stand in mirrored pairs whose pin edges face each other across a channel.
# Half the pairs line the north edge and half the south edge, read data towards the middle.
set pairs_per_row [expr { [llength $rams] / 4 }]
set pair_width [expr { 2 * $ram_width + $sram_channel }]
set row_width [expr { $pairs_per_row * $pair_width }]

proc snap_up { value step } { expr { ceil($value / $step - 1e-9) * $step } }

# Macro pins are as wide as an M4 wire, so the router reaches them only on a track: the
# macro moves by less than a track pitch until its pins' centres sit on M4 tracks
proc on_pin_tracks { inst y orientation direction } {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set master [$inst getMaster]
  set pitch [expr { round(0.048 * $dbu) }]
  set offset [expr { round(0.012 * $dbu) }]
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] eq "SIGNAL" } { break }
  }
  set box [$mterm getBBox]
  set centre [expr { ([$box yMin] + [$box yMax]) / 2 }]
  if { $orientation in {R180 MX} } { set centre [expr { [$master getHeight] - $centre }] }
  set position [expr { round($y * $dbu) + $centre - $offset }]
  set tracks [expr { $direction eq "up" ? ceil(double($position) / $pitch) : floor(double($position) / $pitch) }]
  return [expr { (int($tracks) * $pitch - $centre + $offset) / double($dbu) }]
}

# Rows, tracks, macros and taps for one outline; run once to measure the taps, then for good
proc lay_out { width height } {
  global rams ram_width ram_height pairs_per_row pair_width sram_channel sram_halo tap_distance
  initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site asap7sc7p5t
  source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

  set index 0
  foreach inst $rams {
    set row [expr { $index / (2 * $pairs_per_row) }]
    set pair [expr { ($index / 2) % $pairs_per_row }]
    set side [expr { $index % 2 }]
    set x [expr { $pair * $pair_width + $side * ($ram_width + $sram_channel) }]
    if { $row == 0 } {
      set orientation [lindex {MY R0} $side]
      set y [on_pin_tracks $inst [expr { $height - $ram_height }] $orientation down]
    } else {
      set orientation [lindex {R180 MX} $side]
      set y [on_pin_tracks $inst 0 $orientation up]
    }
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    incr index
  }

  tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $sram_halo -halo_width_y $sram_halo
}

proc tap_area {} {
  set dbu [[ord::get_db_block] getDefUnits]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master getType] eq "CORE_WELLTAP" } {
      set area [expr { $area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
    }
  }
  return $area
}

proc outline { std_area } {
  global utilization ram_area aspect_ratio row_width min_east_strip row_height
  set total [expr { $std_area / $utilization + $ram_area }]
  set width [expr { sqrt($total * $aspect_ratio) }]
  if { $width < $row_width + $min_east_strip } { set width [expr { $row_width + $min_east_strip }] }
  set width [snap_up $width 0.432]
  set height [snap_up [expr { $total / $width }] $row_height]
  return [list $width $height]
}

# First pass without taps, second with the taps that the first outline needed
lassign [outline $cell_area] width height
lay_out $width $height
set taps [tap_area]
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getType] eq "CORE_WELLTAP" } { odb::dbInst_destroy $inst }
}
lassign [outline [expr { $cell_area + $taps }]] width height
lay_out $width $height
set taps [tap_area]
foreach inst $rams { $inst setPlacementStatus FIRM }

# Room for hold buffers at the macro pins: a strip along each pin edge is filled to half at
# most. It starts past the halo and the row-end caps, which may not lie under a blockage.
foreach inst $rams {
  set box [$inst getBBox]
  set pin_x [[[lindex [$inst getITerms] 0] getBBox] xMin]
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] eq "SIGNAL" } {
      set pin_x [[$iterm getBBox] xMin]
      break
    }
  }
  set strip [expr { round($hold_strip * $dbu) }]
  set gap [expr { round(($sram_halo + 0.5) * $dbu) }]
  if { $pin_x < ([$box xMin] + [$box xMax]) / 2 } {
    set x0 [expr { [$box xMin] - $gap - $strip }]
    set x1 [expr { [$box xMin] - $gap }]
  } else {
    set x0 [expr { [$box xMax] + $gap }]
    set x1 [expr { [$box xMax] + $gap + $strip }]
  }
  set blockage [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
  $blockage setMaxDensity 50
}

# Ports: every pin on the east edge, which faces the spine
set_io_pin_constraint -pin_names [get_ports *] -region right:*
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance 2 -min_distance_in_tracks

# Utilization as the plan defines it: standard cells and taps over the core less the macros
set core [expr { $width * $height }]
set free [expr { $core - $ram_area }]
set used [expr { $cell_area + $taps }]
set report [open $level_dir/reports/floorplan.txt w]
puts $report [format "die_um %.3f x %.3f" $width $height]
puts $report [format "core_area_um2 %.1f" $core]
puts $report [format "macro_area_um2 %.1f (%d x %s)" $ram_area [llength $rams] $sram_master]
puts $report [format "std_cell_area_um2 %.1f" $cell_area]
puts $report [format "tap_area_um2 %.1f" $taps]
puts $report [format "utilization_pct %.2f" [expr { 100.0 * $used / $free }]]
puts $report [format "macro_row_width_um %.3f" $row_width]
close $report

write_db $level_dir/2_floorplan.odb
write_def $level_dir/2_floorplan.def
