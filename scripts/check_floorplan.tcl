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
  } elseif {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
result utilization [expr {$core_area > 0}] [format "%.2f%% of the core (start %.0f%%, padding not counted)" \
  $utilization [expr {100.0 * $start_utilization}]]

# Core height
# An upright macro and one free row above and below it need 314 rows.
set row_count [expr {int(round(double([$core dy]) / round($row_height * $dbu)))}]
result core-rows [expr {$row_count >= 314}] "$row_count rows of [format %.2f $row_height] um (at least 314)"

# Macros
# Five facing pairs west to east: ALN0 ALN1, CAL0.0 CAL0.1, CAL0.2 CAL0.3, CAL1.0 CAL1.1,
# CAL1.2 CAL1.3. The west macro of each pair is MY with its pins on its east edge, the east one
# R0 with its pins on its west edge. Every macro stands upright inside the core, fixed, with at
# least one row free above and below it.
set slot_order {{align 0 {}} {align 1 {}} {calib 0 0} {calib 0 1} {calib 0 2} {calib 0 3}
  {calib 1 0} {calib 1 1} {calib 1 2} {calib 1 3}}
set ok [expr {[llength $macros] == 10}]
set detail "[llength $macros] macros"
set slots {}
foreach inst $macros {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {g_lane\[(\d+)\]\.u_align\.u_sram\.u_macro$} $name -> lane]} {
    dict set slots "align $lane {}" $inst
  } elseif {[regexp {g_lane\[(\d+)\]\.u_calib\.g_bank\[(\d+)\]\.u_sram\.u_macro$} $name -> lane bank]} {
    dict set slots "calib $lane $bank" $inst
  } else {
    set ok 0
    append detail ", $name has no slot"
  }
}
set row [expr {round($row_height * $dbu)}]
set previous_x -1
foreach slot $slot_order {
  if {![dict exists $slots $slot]} {
    set ok 0
    append detail ", no macro for $slot"
    continue
  }
  set inst [dict get $slots $slot]
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set index [lsearch -exact $slot_order $slot]
  set pins_east [expr {$index % 2 == 0}]
  set want [expr {$pins_east ? "MY" : "R0"}]
  set pin [[$inst findITerm clk] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_side [expr {abs($pin_x - [$box xMax]) < abs($pin_x - [$box xMin]) ? "east" : "west"}]
  set upright [expr {[$box getDY] > [$box getDX]}]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] \
    && [$box yMin] - [$core yMin] >= $row && [$core yMax] - [$box yMax] >= $row}]
  set faults {}
  if {$orient ne $want} {
    lappend faults "$orient where $want is required"
  }
  if {!$upright} {
    lappend faults "not upright"
  }
  if {$pin_side ne ($pins_east ? "east" : "west")} {
    lappend faults "pins facing $pin_side"
  }
  if {!$inside} {
    lappend faults "not inside the core with a row free above and below"
  }
  if {[llength $faults] > 0} {
    set ok 0
    append detail ", $name at [um [$box xMin]] [um [$box yMin]]: [join $faults {, }]"
  }
  if {[$box xMin] <= $previous_x} {
    set ok 0
    append detail ", $name out of order"
  }
  set previous_x [$box xMax]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    set ok 0
    append detail ", $name not fixed"
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      set ok 0
      append detail ", [$inst getName] overlaps [$other getName]"
    }
  }
}
result macros $ok "$detail (five facing pairs MY and R0, upright, pins on the channel, a row free above and below)"

# Keep-outs
# Each macro has a hard blockage over the full core height, reaching the pin-side keep-out into
# its channel and half the back-to-back gap behind it, and no row within either.
set ok 1
set detail ""
set pin_depth [expr {round($macro_pin_blockage * $dbu)}]
set back_depth [expr {round($macro_gap_x / 2.0 * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set pins_east [expr {[$inst getOrient] eq "MY"}]
  set need_x0 [expr {[$box xMin] - ($pins_east ? $back_depth : $pin_depth)}]
  set need_x1 [expr {[$box xMax] + ($pins_east ? $pin_depth : $back_depth)}]
  set covered 0
  foreach blockage [$block getBlockages] {
    set keep [$blockage getBBox]
    if {[$keep xMin] <= $need_x0 && [$keep xMax] >= $need_x1 \
        && [$keep yMin] <= [$core yMin] && [$keep yMax] >= [$core yMax]} {
      set covered 1
    }
  }
  if {!$covered} {
    set ok 0
    append detail " [$inst getName]: no full-height keep-out;"
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] > $need_x0 && [$row_box xMin] < $need_x1} {
      set ok 0
      append detail " [$inst getName]: row [$row getName] inside the keep-out;"
      break
    }
  }
}
result keep-outs $ok [expr {$ok ? "full core height, [format %.2f $macro_pin_blockage] um on the pin side, [format %.2f [expr {$macro_gap_x / 2.0}]] um behind, no rows" : $detail}]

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
# The Tcl interface has no shape iterator, so each wire is decoded: paths, junctions, shorts and
# virtual wires name the layer of the segments that follow.
set decoder [odb::new_dbWireDecoder]
set layer_ops [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
  $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr wired
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in $layer_ops} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > [$top_signal getRoutingLevel]} {
        set ok 0
        append detail " [$net getName] on [$layer getName];"
        break
      }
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
  # Filler may stand in a padding gap, so it is left out of the neighbour pairs
  if {[$master isBlock] || ![$inst isPlaced] || [string match FILLER* [$master getName]]} {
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
