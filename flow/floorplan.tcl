# Floorplan: outline from the scan netlist, upright macro pairs, taps, reserved M7 tracks, pins
source flow/settings.tcl
set_thread_count $thread_count

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $build_dir/1_synth_scan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# Outline
# The die is fixed in the settings. The core keeps the margins and whole rows and sites.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set row_count [expr {int(($die_height - 2.0 * $core_margin_y) / $row_height + 1e-6)}]
set core_height [expr {$row_count * $row_height}]
set site_count [expr {int(($die_width - 2.0 * $core_margin_x) / $site_width + 1e-6)}]
set core_width [expr {$site_count * $site_width}]
set core_box [list $core_margin_x $core_margin_y \
  [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_box -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]

# Headroom
# The cell area that the netlist may still gain before it leaves the utilization window. A
# netlist change is judged against this figure before the build.
set headroom [expr {($start_utilization + $start_utilization_tolerance) * $core_width * $core_height \
  - $cell_area - $macro_area}]
set report [open $report_dir/floorplan.txt w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "die_um %.3f x %.3f" $die_width $die_height]
puts $report [format "core_um %.3f %.3f %.3f %.3f" {*}$core_box]
puts $report [format "start_utilization_pct %.2f" $utilization]
puts $report [format "utilization_headroom_um2 %.1f" $headroom]
close $report
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.2f%%, %.1f um2 of headroom" \
  $die_width $die_height $core_width $core_height $utilization $headroom]
if {abs($utilization / 100.0 - $start_utilization) > $start_utilization_tolerance} {
  error [format "floorplan: the netlist fills %.2f%% of the fixed core, not %.0f%%" $utilization \
    [expr {100.0 * $start_utilization}]]
}

# Macros
# Five facing pairs west to east. The west macro of a pair is mirrored (MY) so that its pins face
# east, the east one stays R0 with its pins facing west, and both face the channel between them.
set pairs {{align 0 {}} {align 1 {}} {calib 0 0} {calib 0 1} {calib 0 2} {calib 0 3}
  {calib 1 0} {calib 1 1} {calib 1 2} {calib 1 3}}
set placed {}
foreach inst $macros {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {g_lane\[(\d+)\]\.u_align\.u_sram\.u_macro$} $name -> lane]} {
    dict set placed "align $lane {}" $inst
  } elseif {[regexp {g_lane\[(\d+)\]\.u_calib\.g_bank\[(\d+)\]\.u_sram\.u_macro$} $name -> lane bank]} {
    dict set placed "calib $lane $bank" $inst
  } else {
    error "floorplan: macro $name has no slot"
  }
}
if {[llength $macros] != 10 || [dict size $placed] != 10} {
  error "floorplan: expected ten macros in ten slots, found [llength $macros]"
}

# Cell area by region
# Regions run west to east: the west end, the five channels and the east end. Cell area here
# includes placement padding, which the flop-dense regions need more of. Named cells go by
# their unit. The netlist's unnamed gates take the region of the cells that they drive, found by
# walking back from the named ones, and the rest the region of their drivers.
set region_patterns {
  0 {{^u_ingress\.} {^u_pix_reset\.} {^cal_} {^delay_two}}
  1 {{^g_lane\[\d+\]\.u_align\.} {^u_interp\.} {^aligned_}}
  2 {{^g_lane\[0\]\.u_calib\.}}
  3 {{^g_lane\[0\]\.u_cordic\.} {^g_lane\[0\]\.u_divide\.}}
  4 {{^g_lane\[1\]\.u_calib\.}}
  5 {{^g_lane\[1\]\.u_cordic\.} {^g_lane\[1\]\.u_divide\.}}
  6 {{^u_pack\.} {^u_fifo\.} {^u_egress\.} {^u_fab_} {^beat_} {^out_} {^rst_fab} {^fifo_}}
}
set region_count 7
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  dict for {region patterns} $region_patterns {
    foreach pattern $patterns {
      if {[regexp $pattern $name]} {
        set region_of($inst) $region
        break
      }
    }
    if {[info exists region_of($inst)]} {
      break
    }
  }
  lappend cells $inst
}

proc net_neighbours {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}
        || [$iterm getIoType] ne $direction} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getIoType] ne $direction} {
        lappend found [$other getInst]
      }
    }
  }
  return $found
}
foreach direction {OUTPUT INPUT} {
  set open {}
  foreach inst $cells {
    if {![info exists region_of($inst)]} {
      lappend open [list $inst [net_neighbours $inst $direction]]
    }
  }
  while {[llength $open] > 0} {
    set still_open {}
    set resolved 0
    foreach entry $open {
      lassign $entry inst neighbours
      set votes {}
      foreach other $neighbours {
        if {[info exists region_of($other)]} {
          dict incr votes $region_of($other)
        }
      }
      if {[dict size $votes] == 0} {
        lappend still_open $entry
        continue
      }
      set region_of($inst) [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
      incr resolved
    }
    set open $still_open
    if {$resolved == 0} {
      break
    }
  }
}

for {set region 0} {$region < $region_count} {incr region} {
  set region_area($region) 0.0
}
foreach name [padded_masters] {
  set is_padded($name) 1
}
set unplaced_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set width [um [$master getWidth]]
  if {[info exists is_padded([$master getName])]} {
    set width [expr {$width + 2 * $padding_sites * $site_width}]
  }
  set area [expr {$width * [um [$master getHeight]]}]
  if {[info exists region_of($inst)]} {
    set region_area($region_of($inst)) [expr {$region_area($region_of($inst)) + $area}]
  } else {
    set unplaced_area [expr {$unplaced_area + $area}]
  }
}

# Channel widths
# Every macro keeps its pin-side keep-out inside its channel and half the back-to-back gap on
# its back. What is left of the core width is shared out in proportion to each region's cells,
# so every region starts at the same density.
set macro_master [[lindex $macros 0] getMaster]
set macro_width [um [$macro_master getWidth]]
set macro_height [um [$macro_master getHeight]]
set back_keep [expr {$macro_gap_x / 2.0}]
set fixed_width [expr {10 * ($macro_width + $macro_pin_blockage + $back_keep)}]
set free_width [expr {$core_width - $fixed_width}]
set assigned_area 0.0
for {set region 0} {$region < $region_count} {incr region} {
  set assigned_area [expr {$assigned_area + $region_area($region)}]
}
set report [open $report_dir/floorplan.txt a]
puts $report [format "unassigned_cell_area_um2 %.1f" $unplaced_area]
for {set region 0} {$region < $region_count} {incr region} {
  set region_width($region) [expr {$free_width * $region_area($region) / $assigned_area}]
  puts $report [format "region %d padded_cell_area_um2 %.1f free_width_um %.2f" \
    $region $region_area($region) $region_width($region)]
}
close $report

# Macro positions
# Every macro pin sits on an M4 track, so the router leaves it along the track. The bottom edge
# is the M4 track nearest to centring the macro in the core, and x is on the site grid.
set m4_offset 0.012
set m4_pitch 0.048
set pin [[$macro_master findMTerm clk] getBBox]
set pin_phase [expr {fmod(([um [$pin yMin]] + [um [$pin yMax]]) / 2.0, $m4_pitch)}]
set centred_y [expr {[lindex $core_box 1] + ($core_height - $macro_height) / 2.0}]
set macro_y [expr {$m4_offset - $pin_phase + round(($centred_y - $m4_offset + $pin_phase) / $m4_pitch) * $m4_pitch}]

set x [expr {[lindex $core_box 0] + $region_width(0)}]
for {set pair 0} {$pair < 5} {incr pair} {
  set west [dict get $placed [lindex $pairs [expr {2 * $pair}]]]
  set east [dict get $placed [lindex $pairs [expr {2 * $pair + 1}]]]
  set x [expr {$x + $back_keep}]
  set x [expr {[lindex $core_box 0] + round(($x - [lindex $core_box 0]) / $site_width) * $site_width}]
  $west setOrient MY
  $west setLocation [dbu $x] [dbu $macro_y]
  set channel [expr {$pair + 1}]
  set x [expr {$x + $macro_width + 2.0 * $macro_pin_blockage + $region_width($channel)}]
  set x [expr {[lindex $core_box 0] + round(($x - [lindex $core_box 0]) / $site_width) * $site_width}]
  $east setOrient R0
  $east setLocation [dbu $x] [dbu $macro_y]
  set x [expr {$x + $macro_width + $back_keep}]
  foreach inst [list $west $east] {
    $inst setPlacementStatus FIRM
  }
}
puts [format "floorplan: macros at y %.3f um, %.2f um below and %.2f um above in the core" $macro_y \
  [expr {$macro_y - [lindex $core_box 1]}] [expr {[lindex $core_box 3] - $macro_y - $macro_height}]]

# Keep-outs
# A hard blockage runs over the full core height at each macro, so that nothing lands in the
# thin strips above and below it, and reaches the pin-side keep-out into the channel and half
# the back-to-back gap behind. Rows are cut to match.
foreach inst $macros {
  set box [$inst getBBox]
  set pin_east [expr {[$inst getOrient] eq "MY"}]
  set x0 [expr {[$box xMin] - [dbu [expr {$pin_east ? $back_keep : $macro_pin_blockage}]]}]
  set x1 [expr {[$box xMax] + [dbu [expr {$pin_east ? $macro_pin_blockage : $back_keep}]]}]
  set core [$block getCoreArea]
  odb::dbBlockage_create $block $x0 [$core yMin] $x1 [$core yMax] $inst
}
cut_rows -halo_width_x $macro_pin_blockage -halo_width_y $macro_halo

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_pin_blockage -halo_width_y $macro_halo

# Reserved M7 tracks
# Every fifth M7 track from the die's west edge carries the chip's nets across the strip. Each
# is blocked by the footprint of a minimum-width wire on it, over the whole die height.
set reserved_tech_layer [[$db getTech] findLayer $reserved_layer]
set die [$block getDieArea]
set track 0
while {[set center [expr {$reserved_offset + $track * $reserved_pitch}]] < [um [$die xMax]]} {
  odb::dbObstruction_create $block $reserved_tech_layer \
    [dbu [expr {$center - $reserved_half_width}]] [$die yMin] \
    [dbu [expr {$center + $reserved_half_width}]] [$die yMax]
  incr track $reserved_every
}

# Pins
# West and east edges only, in the order of the registers that they meet: clk_pix and clk_fab
# at mid-height on M6, where their trunks run, and the rest on M4, lane 0 and sites 0 and 1 to
# the north, lane 1 and sites 2 and 3 south.
proc bus {name first last} {
  set bits {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}
set west_north [concat rst_pix_n rst_fab_n pix_valid [bus pix_type 0 1] [bus pix_data 0 23]]
set west_south [concat [bus pix_data 24 47] scan_en test_mode [bus scan_in 0 7]]
set east_north [concat out_valid out_first out_last [bus out_data 0 79]]
set east_south [concat [bus out_data 80 159] out_ready [bus stat_err 0 2] [bus scan_out 0 7]]

set pin_length 0.240
set pin_width 0.024
set m4_offset 0.012
set m4_pitch 0.048
set middle [expr {$m4_offset + round(($die_height / 2.0 - $m4_offset) / $m4_pitch) * $m4_pitch}]
set clock_pin_layer M6
set clock_pin_width 0.032
set m6_offset 0.016
set m6_pitch 0.064
set clock_middle [expr {$m6_offset + round(($die_height / 2.0 - $m6_offset) / $m6_pitch) * $m6_pitch}]
proc place_edge {x clock north south pitch_tracks} {
  set pitch [expr {$pitch_tracks * $::m4_pitch}]
  place_pin -pin_name $clock -layer $::clock_pin_layer -location [list $x $::clock_middle] \
    -pin_size [list $::pin_length $::clock_pin_width] -force_to_die_boundary -placed_status
  set pins {}
  set y $::middle
  foreach pin $north {
    set y [expr {$y + $pitch}]
    lappend pins [list $pin $y]
  }
  set y $::middle
  foreach pin $south {
    set y [expr {$y - $pitch}]
    lappend pins [list $pin $y]
  }
  foreach entry $pins {
    lassign $entry pin y
    if {[$::block findBTerm $pin] eq "NULL"} {
      error "floorplan: no port $pin"
    }
    place_pin -pin_name $pin -layer $::pin_layer -location [list $x $y] \
      -pin_size [list $::pin_length $::pin_width] -force_to_die_boundary -placed_status
  }
}
place_edge [expr {$pin_length / 2.0}] clk_pix $west_north $west_south 12
place_edge [expr {$die_width - $pin_length / 2.0}] clk_fab $east_north $east_south 8

foreach term [$block getBTerms] {
  if {[llength [$term getBPins]] == 0} {
    error "floorplan: port [$term getName] has no pin"
  }
}

# Placement padding
apply_padding

write_db $build_dir/2_floorplan.odb
