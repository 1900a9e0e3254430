# Power grid: M1/M2 rails, M5/M6 straps, M7 connectors, M8 along the strip, M9 across it (pins)
source flow/settings.tcl
set_thread_count $thread_count

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $build_dir/2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {double([[$block getCoreArea] xMin]) / $dbu}]

add_global_connection -net $supply_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $supply_net -ground $ground_net

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40 -offset 0.513

# M7 connectors are placed by track number counted from the die's west edge. The offset is
# that of the first stripe's centre from the core's west edge.
set m7_supply_x [expr {$reserved_offset + $m7_supply_track * $reserved_pitch}]
set m7_offset [expr {fmod($m7_supply_x - $core_x + 100.0 * $m7_connector_pitch, $m7_connector_pitch)}]
set m7_spacing [expr {($m7_ground_track - $m7_supply_track) * $reserved_pitch - $m7_connector_width}]
add_pdn_stripe -grid core -layer M7 -width $m7_connector_width -spacing $m7_spacing \
  -pitch $m7_connector_pitch -offset $m7_offset -starts_with POWER
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -spacing $m8_strap_width \
  -pitch $m8_strap_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -spacing $m9_strap_width \
  -pitch $m9_strap_pitch -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 and V8 arrays at pdngen's own pitch break the cut spacing of the kit's deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macros
# Turned, the macros' M4 supply stripes run across the strip. Each stripe gets an M5 strap right
# over it, which the M6 straps cross. pdngen finds no M4 to M6 stack on a turned macro.
set master [[ord::get_db] findMaster $macro_name]
set macro_height [expr {double([$master getHeight]) / $dbu}]
foreach net [list $ground_net $supply_net] {
  set stripes {}
  foreach mpin [[$master findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend stripes [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
  }
  set stripes [lsort -real $stripes]
  set stripe_center($net) [lindex $stripes 0]
  set stripe_pitch [expr {[lindex $stripes 1] - [lindex $stripes 0]}]
}
set macro_strap_width 0.120
foreach {grid orient} {macro_north R90 macro_south R270} {
  foreach net [list $ground_net $supply_net] {
    if {$orient eq "R90"} {
      set center($net) [expr {fmod($macro_height - $stripe_center($net), $stripe_pitch)}]
    } else {
      set center($net) $stripe_center($net)
    }
  }
  lassign [lsort -real [list $center($ground_net) $center($supply_net)]] first second
  define_pdn_grid -name $grid -voltage_domains CORE -macro -cells $macro_name -orient $orient \
    -grid_over_boundary
  add_pdn_stripe -grid $grid -layer M5 -width $macro_strap_width \
    -spacing [expr {$second - $first - $macro_strap_width}] -pitch $stripe_pitch -offset $first \
    -starts_with [expr {$first == $center($ground_net) ? "GROUND" : "POWER"}]
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
}

# Pin edges
# The turned macros' signal pins are reached from M5 straight over them, so no supply strap may
# end near a pin. A temporary M5 obstruction along each pin edge, from inside the macro across
# its keep-out, makes pdngen cut the straps there.
set pin_edge_obstructions {}
set m5 [[[ord::get_db] getTech] findLayer M5]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set inside [expr {round($macro_pin_clearance * $dbu)}]
  set outside [expr {round($macro_pin_blockage * $dbu)}]
  if {[$inst getOrient] eq "R90"} {
    set y0 [expr {[$box yMin] - $outside}]
    set y1 [expr {[$box yMin] + $inside}]
  } else {
    set y0 [expr {[$box yMax] - $inside}]
    set y1 [expr {[$box yMax] + $outside}]
  }
  lappend pin_edge_obstructions [odb::dbObstruction_create $block $m5 [$box xMin] $y0 [$box xMax] $y1]
}

pdngen

foreach obstruction $pin_edge_obstructions {
  odb::dbObstruction_destroy $obstruction
}

write_db $build_dir/2_pdn.odb
