# Floorplan: outline from the scan netlist, turned macros in two rows, taps, reserved M7 tracks, pins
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
# The core holds the scan netlist's cells and the macros at the starting utilization, padding
# not counted. The die is six times as wide as it is tall.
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
set core_target [expr {($cell_area + $macro_area) / $start_utilization}]
set a [expr {$aspect_ratio}]
set b [expr {-(2.0 * $core_margin_x + 2.0 * $aspect_ratio * $core_margin_y)}]
set c [expr {4.0 * $core_margin_x * $core_margin_y - $core_target}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

set row_count [expr {round(($die_height - 2.0 * $core_margin_y) / $row_height)}]
set core_height [expr {$row_count * $row_height}]
set die_height [expr {$core_height + 2.0 * $core_margin_y}]
set die_width [expr {round($aspect_ratio * $die_height / $die_x_grid) * $die_x_grid}]
set site_count [expr {int(($die_width - 2.0 * $core_margin_x) / $site_width)}]
set core_width [expr {$site_count * $site_width}]
set core_box [list $core_margin_x $core_margin_y \
  [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_box -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set report [open $report_dir/floorplan.txt w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "die_um %.3f x %.3f" $die_width $die_height]
puts $report [format "core_um %.3f %.3f %.3f %.3f" {*}$core_box]
puts $report [format "start_utilization_pct %.2f" $utilization]
close $report
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.2f%%" \
  $die_width $die_height $core_width $core_height $utilization]

# Macros
# Two rows along the long edges, turned 90 degrees so that every macro's pins face the channel:
# R90 in the north row (pins facing south), R270 in the south row (pins facing north).
set slots {
  north {{align 0 {}} {calib 0 0} {calib 0 1} {calib 1 0} {calib 1 1}}
  south {{align 1 {}} {calib 0 2} {calib 0 3} {calib 1 2} {calib 1 3}}
}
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

set macro_master [[lindex $macros 0] getMaster]
set macro_long [um [$macro_master getHeight]]
set macro_short [um [$macro_master getWidth]]
set row_width [expr {5 * $macro_long + 4 * $macro_gap_x}]
set west_space [expr {0.35 * ($core_width - $row_width)}]
set row_x [expr {[lindex $core_box 0] + round($west_space / $site_width) * $site_width}]

# Turned pins sit on M5 tracks, so the router reaches each pin straight down or up.
set m5_offset 0.012
set m5_pitch 0.048
foreach {row orient y} [list \
    north R90 [expr {[lindex $core_box 3] - $macro_short}] \
    south R270 [lindex $core_box 1]] {
  set x $row_x
  foreach slot [dict get $slots $row] {
    set inst [dict get $placed $slot]
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    set pin [[$inst findITerm clk] getBBox]
    set center [um [expr {([$pin xMin] + [$pin xMax]) / 2}]]
    set shift [expr {fmod($center - $m5_offset, $m5_pitch)}]
    if {$shift > 0.0005} {
      $inst setLocation [dbu [expr {$x + $m5_pitch - $shift}]] [dbu $y]
    }
    $inst setPlacementStatus FIRM
    set x [expr {$x + $macro_long + $macro_gap_x}]
  }
}

# Keep-outs
# Rows are cut around each macro, wider on the pin side to leave room for pin access and for
# the hold buffers on the macro inputs, and a hard blockage records the same keep-out.
foreach inst $macros {
  set box [$inst getBBox]
  set pin_side [expr {[$inst getOrient] eq "R90" ? "south" : "north"}]
  set x0 [expr {[$box xMin] - [dbu $macro_halo]}]
  set x1 [expr {[$box xMax] + [dbu $macro_halo]}]
  set y0 [expr {[$box yMin] - [dbu [expr {$pin_side eq "south" ? $macro_pin_blockage : $macro_halo}]]}]
  set y1 [expr {[$box yMax] + [dbu [expr {$pin_side eq "north" ? $macro_pin_blockage : $macro_halo}]]}]
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1 $inst
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_pin_blockage

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_pin_blockage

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
# West and east edges only, on M4, in the order of the registers that they meet: clk_pix and
# clk_fab at mid-height, lane 0 and sites 0 and 1 to the north, lane 1 and sites 2 and 3 south.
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
proc place_edge {x clock north south pitch_tracks} {
  set pitch [expr {$pitch_tracks * $::m4_pitch}]
  set pins [list [list $clock $::middle]]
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
