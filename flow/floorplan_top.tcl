# Top floorplan: four partitions in a 2x2 around a vertical spine, a plain channel between
# the partition rows, and the table macros in two groups either side of the crossing
set input_db ""
source $::env(FLOW_DIR)/load.tcl

# The outline is sized for the scan-inserted netlist, so the flops are swapped first
source $::env(FLOW_DIR)/scan_swap.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set row_height 0.27
set track_step 0.192

proc area_of { master } {
  set dbu [[ord::get_db_block] getDefUnits]
  expr { [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }
}

proc port_cone { ports } {
  set block [ord::get_db_block]
  set cone {}
  foreach bterm $ports {
    set net [$bterm getNet]
    set frontier [list $net]
    set depth 0
    while { [llength $frontier] > 0 && $depth < 8 } {
      set next {}
      foreach net $frontier {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if { [$bterm getIoType] eq "INPUT" && ![$iterm isInputSignal] } { continue }
          if { [$bterm getIoType] eq "OUTPUT" && ![$iterm isOutputSignal] } { continue }
          if { [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] } { continue }
          if { [dict exists $cone [$inst getName]] } { continue }
          dict set cone [$inst getName] $inst
          foreach other [$inst getITerms] {
            set forward [expr { [$bterm getIoType] eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal] }]
            if { $forward && [$other getNet] ne "NULL" } { lappend next [$other getNet] }
          }
        }
      }
      set frontier $next
      incr depth
    }
  }
  dict values $cone
}

# Gates that feed a port stage's registers from the spine's registers, so that the spine's
# long wire ends at the mouth and the logic behind it sits beside the register it feeds
proc register_cone { registers } {
  set cone {}
  set frontier {}
  foreach inst $registers {
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && ![$iterm isClocked] && [$iterm getNet] ne "NULL" } {
        lappend frontier [$iterm getNet]
      }
    }
  }
  set depth 0
  while { [llength $frontier] > 0 && $depth < 8 } {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if { ![$iterm isOutputSignal] } { continue }
        set inst [$iterm getInst]
        if { [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] } { continue }
        if { [dict exists $cone [$inst getName]] } { continue }
        dict set cone [$inst getName] $inst
        foreach input [$inst getITerms] {
          if { [$input isInputSignal] && [$input getNet] ne "NULL" } { lappend next [$input getNet] }
        }
      }
    }
    set frontier $next
    incr depth
  }
  dict values $cone
}

# Port-stage cells of a mouth; the result select stays by its entries in the spine
proc mouth_member { side name } {
  if { $side eq "west" } { return [expr { [string match u_pts_port.* $name] || [string match u_qry_port.* $name] }] }
  expr { [string match u_res_port.* $name] && ![string match u_res_port.select* $name] }
}

set partitions {}
set regfiles {}
set cell_area 0.0
set slice_area {west 0.0 east 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if { [$master getName] eq "bqu_partition" } {
    lappend partitions $inst
  } elseif { [$master getName] eq $regfile_master } {
    lappend regfiles $inst
  } else {
    set cell_area [expr { $cell_area + [area_of $master] }]
    if { [string match u_res_port.* $name] && ![string match u_res_port.select* $name] } {
      dict set slice_area east [expr { [dict get $slice_area east] + [area_of $master] }]
    } elseif { [string match u_pts_port.* $name] || [string match u_qry_port.* $name] } {
      dict set slice_area west [expr { [dict get $slice_area west] + [area_of $master] }]
    }
  }
}
foreach { side port_names } { west {pts_* qry_*} east {res_tready res_tvalid} } {
  if { $side ni $slice_fences } { continue }
  set ports {}
  foreach name $port_names {
    foreach bterm [$block getBTerms] {
      if { [string match $name [$bterm getName]] } { lappend ports $bterm }
    }
  }
  set registers {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isSequential] && [mouth_member $side [$inst getName]] } { lappend registers $inst }
  }
  set gates [dict create]
  foreach inst [concat [port_cone $ports] [register_cone $registers]] { dict set gates [$inst getName] $inst }
  foreach inst [dict values $gates] {
    dict set slice_area $side [expr { [dict get $slice_area $side] + [area_of [$inst getMaster]] }]
  }
}
set by_name { apply { { a b } { string compare [$a getName] [$b getName] } } }
set partitions [lsort -command $by_name $partitions]
set regfiles [lsort -command $by_name $regfiles]

set partition_master [$db findMaster bqu_partition]
set partition_width [expr { [$partition_master getWidth] / double($dbu) }]
set partition_height [expr { [$partition_master getHeight] / double($dbu) }]
set regfile_master_object [$db findMaster $regfile_master]
set regfile_width [expr { [$regfile_master_object getWidth] / double($dbu) }]
set regfile_height [expr { [$regfile_master_object getHeight] / double($dbu) }]
set regfile_area [expr { [llength $regfiles] * $regfile_width * $regfile_height }]

# The north partitions start on a pitch of M4 and M6 tracks, so that their pins stay on
# the top's tracks. That keeps the channel just under its nominal width.
set channel_bottom $partition_height
set channel_top [expr { floor(($partition_height + $partition_channel) / $track_step + 1e-9) * $track_step }]
set channel [expr { $channel_top - $channel_bottom }]
proc snap_up { value step } { expr { ceil($value / $step - 1e-9) * $step } }
proc snap_nearest { value step } { expr { round($value / $step) * $step } }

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
set die_height [snap_up [expr { 2 * $partition_height + $channel }] $row_height]

# The west port stages and the result slice sit in the channel's mouths, the rest of the top
# logic in the spine
proc logic_regions { std_area } {
  global utilization slice_area channel regfile_area die_height
  global mouth_min_width mouth_utilization
  set west [snap_up [expr { max([dict get $slice_area west] / $mouth_utilization / $channel, $mouth_min_width) }] 0.432]
  set east [snap_up [expr { max([dict get $slice_area east] / $mouth_utilization / $channel, $mouth_min_width) }] 0.432]
  set spine_logic [expr { $std_area - [dict get $slice_area west] - [dict get $slice_area east] }]
  # The nearest step: snapped up, the spine of the five-beat merge came out at 54.864 um for
  # about 54.6, and the top at 64.32% against 66% +- 1.5 (run T31)
  set spine [snap_nearest [expr { ($spine_logic / $utilization + $regfile_area) / $die_height }] 0.432]
  if { [info exists ::spine_width] } { set spine $::spine_width }
  list $spine $west $east
}

proc lay_out { spine } {
  global partitions regfiles partition_width partition_height channel_top channel_bottom die_height
  global regfile_width regfile_height regfile_gap tap_distance regfile_halo regfile_corridor
  set die_width [expr { 2 * $partition_width + $spine }]
  initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] \
    -site asap7sc7p5t
  source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

  # Partitions 0 and 2 as drawn on the west, 1 and 3 mirrored on the east: ports face the spine
  set east_x [expr { $partition_width + $spine }]
  foreach inst $partitions {
    set index [string index [$inst getName] end]
    set x [expr { $index % 2 ? $east_x : 0 }]
    set y [expr { $index < 2 ? $channel_top : 0 }]
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [expr { $index % 2 ? "MY" : "R0" }] -exact
  }

  # Table macros: a 2x2 group north and one south of the crossing, on the spine's edges,
  # pin edges turned inwards to the dispatch and binning logic between the columns
  set index 0
  foreach inst $regfiles {
    set group [expr { $index / 4 }]
    set column [expr { $index % 2 }]
    set level [expr { ($index / 2) % 2 }]
    set x [expr { $column ? $east_x - $regfile_width - $regfile_corridor : $partition_width + $regfile_corridor }]
    set orientation [expr { $column ? "R0" : "MY" }]
    if { $group == 0 } {
      set y [on_pin_tracks $inst [expr { $channel_top + $regfile_gap + $level * $regfile_height }] $orientation up]
    } else {
      set y [on_pin_tracks $inst [expr { $channel_bottom - $regfile_gap - (2 - $level) * $regfile_height }] $orientation down]
    }
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    incr index
  }

  tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $regfile_halo -halo_width_y $regfile_halo
}

proc remove_taps {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getType] eq "CORE_WELLTAP" } { odb::dbInst_destroy $inst }
  }
}

# Taps inside the logic regions, which the utilization counts
proc tap_area { regions } {
  set dbu [[ord::get_db_block] getDefUnits]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master getType] ne "CORE_WELLTAP" } { continue }
    lassign [$inst getLocation] x y
    foreach region $regions {
      lassign $region x0 y0 x1 y1
      if { $x >= $x0 * $dbu && $x < $x1 * $dbu && $y >= $y0 * $dbu && $y < $y1 * $dbu } {
        set area [expr { $area + [area_of $master] }]
        break
      }
    }
  }
  return $area
}

proc regions { spine west east } {
  global partition_width channel_bottom channel_top die_height
  set die_width [expr { 2 * $partition_width + $spine }]
  list [list $partition_width 0 [expr { $partition_width + $spine }] $die_height] \
    [list 0 $channel_bottom $west $channel_top] \
    [list [expr { $die_width - $east }] $channel_bottom $die_width $channel_top]
}

# First pass without taps, second with the taps that the first outline needed
lassign [logic_regions $cell_area] spine west east
lay_out $spine
set taps [tap_area [regions $spine $west $east]]
remove_taps
lassign [logic_regions [expr { $cell_area + $taps }]] spine west east
lay_out $spine
set taps [tap_area [regions $spine $west $east]]
foreach inst [concat $partitions $regfiles] { $inst setPlacementStatus FIRM }
set die_width [expr { 2 * $partition_width + $spine }]

# The channel outside its mouths is plain: soft blockages leave it to wires and repeaters
set blockage [odb::dbBlockage_create $block [expr { round($west * $dbu) }] [expr { round($channel_bottom * $dbu) }] \
  [expr { round($partition_width * $dbu) }] [expr { round($channel_top * $dbu) }]]
$blockage setSoft
set blockage [odb::dbBlockage_create $block [expr { round(($partition_width + $spine) * $dbu) }] \
  [expr { round($channel_bottom * $dbu) }] [expr { round(($die_width - $east) * $dbu) }] [expr { round($channel_top * $dbu) }]]
$blockage setSoft

# Room for hold buffers at the macro pins: a strip along each pin edge is filled to half at
# most. It starts past the halo and the row-end caps, which may not lie under a blockage.
set hold_strips {}
foreach inst $regfiles {
  set box [$inst getBBox]
  set pin_x [[[lindex [$inst getITerms] 0] getBBox] xMin]
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] eq "SIGNAL" } {
      set pin_x [[$iterm getBBox] xMin]
      break
    }
  }
  set strip [expr { round($hold_strip * $dbu) }]
  set gap [expr { round(($regfile_halo + 0.5) * $dbu) }]
  if { $pin_x < ([$box xMin] + [$box xMax]) / 2 } {
    set x0 [expr { [$box xMin] - $gap - $strip }]
    set x1 [expr { [$box xMin] - $gap }]
  } else {
    set x0 [expr { [$box xMax] + $gap }]
    set x1 [expr { [$box xMax] + $gap + $strip }]
  }
  set blockage [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
  $blockage setMaxDensity 50
  lappend hold_strips [list $x0 [$box yMin] $x1 [$box yMax]]
}

# A tap column that falls into a hold strip moves to the strip's outer edge: the detailed
# placer refuses fixed cells under a blockage (run T21's outline put one column there)
set site [expr { round(0.054 * $dbu) }]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "CORE_WELLTAP" } { continue }
  set box [$inst getBBox]
  foreach strip $hold_strips {
    lassign $strip x0 y0 x1 y1
    if { [$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1 } { continue }
    set width [expr { [$box xMax] - [$box xMin] }]
    set x [expr { (($x0 - $width) / $site) * $site }]
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus $status
    puts [format "floorplan: tap %s moved out of a hold strip to x %.3f um" [$inst getName] [expr { $x / double($dbu) }]]
    break
  }
}

# The port stages can be fenced into the mouths, at the pins they serve. The gates between
# a mouth's pins and its registers join the fence too, because left free they spread towards
# the spine and the pins' paths took a long wire before their register.
set mouths {}
if { "west" in $slice_fences } {
  lappend mouths west 0 $west {u_pts_port.* u_qry_port.*} {pts_* qry_*}
}
if { "east" in $slice_fences } {
  # The result select and its pointer copies stay by the entries in the spine, so that one
  # bus of 258 wires runs along the channel and not both entries
  lappend mouths east [expr { $die_width - $east }] $die_width {u_res_port.*} {res_tready res_tvalid}
}
foreach { side x0 x1 patterns port_names } $mouths {
  set region [odb::dbRegion_create $block ${side}_mouth]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr { round($x0 * $dbu) }] [expr { round($channel_bottom * $dbu) }] \
    [expr { round($x1 * $dbu) }] [expr { round($channel_top * $dbu) }]
  set group [odb::dbGroup_create $region ${side}_mouth]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if { [string match $pattern [$inst getName]] && ![string match u_res_port.select* [$inst getName]] } {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  set ports {}
  foreach name $port_names {
    foreach bterm [$block getBTerms] {
      if { [string match $name [$bterm getName]] && [$bterm getIoType] in {INPUT OUTPUT} } { lappend ports $bterm }
    }
  }
  set registers {}
  foreach inst [$group getInsts] {
    if { [[$inst getMaster] isSequential] } { lappend registers $inst }
  }
  set gates 0
  foreach inst [concat [port_cone $ports] [register_cone $registers]] {
    if { [$inst getGroup] eq "NULL" } {
      $group addInst $inst
      incr gates
    }
  }
  puts "floorplan: $side mouth fence holds $members port-stage cells and $gates gates at its pins"
}

# Ports: streams in at the west mouth, results out at the east mouth, the rest at the
# north end of the spine
set west_ports [get_ports {pts_* qry_*}]
set east_ports [get_ports res_*]
set north_ports [delete_from_list [get_ports *] [concat $west_ports $east_ports]]
set_io_pin_constraint -pin_names $west_ports -region left:$channel_bottom-$channel_top
set_io_pin_constraint -pin_names $east_ports -region right:$channel_bottom-$channel_top
set_io_pin_constraint -pin_names $north_ports -region top:$partition_width-[expr { $partition_width + $spine }]
# The power grid lays one M6 pair along the middle of the channel, to tie its short M5 straps
# together, and the stream pins keep clear of it
set strap_middle [expr { ($channel_bottom + $channel_top) / 2 }]
set strap_band [list [expr { $strap_middle - 0.8 }] [expr { $strap_middle + 0.8 }]]
# North pins keep clear of the M5 straps, whose vias to the top row's rail reach M3 at the
# die's edge: pins beside them left 3 shorts to VDD (run T14)
set strap_excludes {}
set m5_offset [core_m5_offset $die_width]
set first [expr { int(floor(($partition_width - $m5_offset) / $core_m5_pitch)) }]
set last [expr { int(ceil(($partition_width + $spine - $m5_offset) / $core_m5_pitch)) }]
for { set k $first } { $k <= $last } { incr k } {
  # pdngen's offset is the VSS strap's centre line; VDD lies one width and spacing east
  set x0 [expr { $m5_offset + $k * $core_m5_pitch - $core_m5_width / 2 - 0.25 }]
  set x1 [expr { $m5_offset + $k * $core_m5_pitch + 1.5 * $core_m5_width + $core_m5_spacing + 0.25 }]
  lappend strap_excludes -exclude top:[format %.3f $x0]-[format %.3f $x1]
}
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance 1 -min_distance_in_tracks \
  -exclude left:[join $strap_band -] -exclude right:[join $strap_band -] {*}$strap_excludes

# Utilization as the plan defines it: cells and taps over the logic regions less the macros
set spine_area [expr { $spine * $die_height }]
set mouth_area [expr { ($west + $east) * $channel }]
set free [expr { $spine_area + $mouth_area - $regfile_area }]
set report [open $level_dir/reports/floorplan.txt w]
puts $report [format "die_um %.3f x %.3f (aspect %.3f)" $die_width $die_height [expr { $die_width / $die_height }]]
puts $report [format "partition_um %.3f x %.3f" $partition_width $partition_height]
puts $report [format "spine_width_um %.3f" $spine]
puts $report [format "channel_um %.3f" $channel]
puts $report [format "mouth_west_um %.3f mouth_east_um %.3f" $west $east]
puts $report [format "macro_area_um2 %.1f (%d x %s)" $regfile_area [llength $regfiles] $regfile_master]
puts $report [format "std_cell_area_um2 %.1f" $cell_area]
puts $report [format "tap_area_um2 %.1f" $taps]
puts $report [format "logic_region_area_um2 %.1f" [expr { $spine_area + $mouth_area }]]
puts $report [format "utilization_pct %.2f" [expr { 100.0 * ($cell_area + $taps) / $free }]]
close $report

write_db $level_dir/2_floorplan.odb
write_def $level_dir/2_floorplan.def
