# Floorplan and manufacturability check on a placed database: openroad -exit scripts/check_floorplan.tcl
source flow/settings.tcl

set database $build_dir/3_place.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $database

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}
proc result {item ok detail} {
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  if {!$ok} {
    incr ::failures
  }
}

# Utilization
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
result utilization [expr {$core_area > 0}] [format "%.2f%% of the core (start %.0f%%, padding not counted)" \
  $utilization [expr {100.0 * $start_utilization}]]

# Macros
set ok [expr {[llength $macros] == 10}]
set detail "[llength $macros] macros"
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  set orient [$inst getOrient]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] \
    && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  set north [expr {[$box yMax] == [$core yMax]}]
  set south [expr {[$box yMin] == [$core yMin]}]
  if {!$inside || !($north && $orient eq "R90" || $south && $orient eq "R270")} {
    set ok 0
    append detail ", $name $orient at [um [$box xMin]] [um [$box yMin]]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    set ok 0
    append detail ", $name not fixed"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      set ok 0
      append detail ", $name overlaps [$other getName]"
    }
  }
}
result macros $ok "$detail (north row R90 flush with the core's north edge, south row R270 flush with its south edge)"

# Keep-outs
# Each macro has a hard blockage of its halo, deeper on the pin side, and no row under it.
set ok 1
set detail ""
foreach inst $macros {
  set box [$inst getBBox]
  set pin_depth [expr {round($macro_pin_blockage * $dbu)}]
  set halo [expr {round($macro_halo * $dbu)}]
  set need_y0 [expr {[$box yMin] - ([$inst getOrient] eq "R90" ? $pin_depth : $halo)}]
  set need_y1 [expr {[$box yMax] + ([$inst getOrient] eq "R270" ? $pin_depth : $halo)}]
  set covered 0
  foreach blockage [$block getBlockages] {
    set keep [$blockage getBBox]
    if {[$keep xMin] <= [$box xMin] - $halo && [$keep xMax] >= [$box xMax] + $halo \
        && [$keep yMin] <= max($need_y0, [$core yMin]) && [$keep yMax] >= min($need_y1, [$core yMax])} {
      set covered 1
    }
  }
  if {!$covered} {
    set ok 0
    append detail " [$inst getName]: no keep-out;"
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] > [$box xMin] - $halo && [$row_box xMin] < [$box xMax] + $halo \
        && [$row_box yMax] > $need_y0 && [$row_box yMin] < $need_y1} {
      set ok 0
      append detail " [$inst getName]: row [$row getName] inside the keep-out;"
    }
  }
}
result keep-outs $ok [expr {$ok ? "halo [format %.2f $macro_halo] um, [format %.2f $macro_pin_blockage] um on the pin side, no rows" : $detail}]

# Reserved M7 tracks
# An obstruction of the reserved wire's own footprint over the whole die height on every fifth
# track, and no supply shape on M7 within the kit's spacing of one.
set layer [[$db getTech] findLayer $reserved_layer]
set obstructions {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $layer} {
    dict set obstructions [$box xMin] [list [$box xMax] [$box yMin] [$box yMax]]
  }
}
set ok 1
set detail ""
set tracks 0
for {set track 0} {1} {incr track $reserved_every} {
  set center [expr {round(($reserved_offset + $track * $reserved_pitch) * $dbu)}]
  if {$center >= [$die xMax]} {
    break
  }
  incr tracks
  set x0 [expr {$center - round($reserved_half_width * $dbu)}]
  set x1 [expr {$center + round($reserved_half_width * $dbu)}]
  if {![dict exists $obstructions $x0] \
      || [dict get $obstructions $x0] ne [list $x1 [$die yMin] [$die yMax]]} {
    set ok 0
    append detail " track $track missing;"
  }
  set reserved_box($track) [list $x0 $x1]
}
set minimum_width [$layer getWidth]
set shapes 0
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} {
        continue
      }
      incr shapes
      set spacing [expr {[$box getDX] > $minimum_width ? round(0.072 * $dbu) : round(0.032 * $dbu)}]
      set track [expr {int(round(([$box xMin] / double($dbu) - $reserved_offset) / $reserved_pitch))}]
      set nearest [expr {$track - $track % $reserved_every}]
      foreach candidate [list $nearest [expr {$nearest + $reserved_every}]] {
        if {![info exists reserved_box($candidate)]} {
          continue
        }
        lassign $reserved_box($candidate) x0 x1
        if {[$box xMax] + $spacing > $x0 && [$box xMin] - $spacing < $x1} {
          set ok 0
          append detail " [$net getName] M7 shape at [um [$box xMin]] near track $candidate;"
        }
      }
    }
  }
}
result reserved-tracks $ok [expr {$ok ? "$tracks tracks blocked over the die height, $shapes M7 supply shapes clear" : $detail}]

# Pins
set west_ports {clk_pix rst_pix_n rst_fab_n pix_valid pix_type* pix_data* scan_en test_mode scan_in*}
set east_ports {clk_fab out_valid out_first out_last out_data* out_ready stat_err* scan_out*}
set ok 1
set detail ""
set count 0
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set side ""
  foreach pattern $west_ports {
    if {[string match $pattern $name]} {
      set side west
    }
  }
  foreach pattern $east_ports {
    if {[string match $pattern $name]} {
      set side east
    }
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      incr count
      set layer_name [[$box getTechLayer] getName]
      set direction [[$box getTechLayer] getDirection]
      set at_west [expr {[$box xMin] == [$die xMin]}]
      set at_east [expr {[$box xMax] == [$die xMax]}]
      if {$side eq "" || $direction ne "HORIZONTAL" || [$box getTechLayer] eq "NULL" \
          || ($side eq "west" && !$at_west) || ($side eq "east" && !$at_east)} {
        set ok 0
        append detail " $name on $layer_name at [um [$box xMin]] [um [$box yMin]];"
      }
    }
  }
  if {[llength [$term getBPins]] == 0} {
    set ok 0
    append detail " $name has no pin;"
  }
}
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
foreach clock {clk_pix clk_fab} {
  set box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  if {abs(([$box yMin] + [$box yMax]) / 2 - $middle) > round(0.1 * $dbu)} {
    set ok 0
    append detail " $clock not at mid-height;"
  }
}
result pins $ok [expr {$ok ? "$count signal pins, west and east edges only, on horizontal layers" : $detail}]

# Routing layers
set top_signal [[$db getTech] findLayer M7]
set ok 1
set detail ""
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [$top_signal getRoutingLevel]} {
        set ok 0
        append detail " pin [$term getName] on [[$box getTechLayer] getName];"
      }
    }
  }
}
set wired 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr wired
  set decoder [odb::dbWireShapeItr]
  $decoder begin $wire
  while {[$decoder next shape]} {
    set layer [$shape getTechLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > [$top_signal getRoutingLevel]} {
      set ok 0
      append detail " [$net getName] on [$layer getName];"
      break
    }
  }
}
result signal-layers $ok [expr {$ok ? "signal pins and $wired routed nets within M1 to M7" : $detail}]

# Placement padding
# Scan flops, full adders and cells with five or more signal pins keep one site free on each
# side: no other cell but filler within one site.
set padded [padded_masters]
foreach name $padded {
  set is_padded($name) 1
}
set site [expr {round($site_width * $dbu)}]
set rows {}
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  incr placed
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName] \
    [info exists is_padded([$master getName])] [string match FILLER* [$master getName]]]
}
set ok 1
set detail ""
set checked 0
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  for {set i 1} {$i < [llength $cells]} {incr i} {
    lassign [lindex $cells [expr {$i - 1}]] left_x0 left_x1 left_name left_padded left_filler
    lassign [lindex $cells $i] right_x0 right_x1 right_name right_padded right_filler
    if {$left_filler || $right_filler || !($left_padded || $right_padded)} {
      continue
    }
    incr checked
    if {$right_x0 - $left_x1 < $site} {
      set ok 0
      if {[string length $detail] < 400} {
        append detail " $left_name and $right_name at y [um $y];"
      }
    }
  }
}
if {$checked == 0} {
  set ok 0
  set detail " no placed neighbours to check"
}
result padding $ok [expr {$ok ? "[llength $padded] masters padded, $checked neighbours of padded cells at least one site apart" : $detail}]

if {$failures > 0} {
  puts "check_floorplan: $failures item(s) failed"
  exit 1
}
puts "check_floorplan: all items passed"
