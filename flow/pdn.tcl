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
# Upright, the macros' M4 supply stripes run along the strip, VDD and VSS alternating. M5 straps
# over each macro cross all of them and meet the core grid's M6 straps. The straps are centred on
# the macro, so that a mirrored macro gets the same clearance at its pin edge.
set master [[ord::get_db] findMaster $macro_name]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_strap_width 0.120
set macro_strap_pitch 2.160
set macro_strap_step [expr {$macro_strap_pitch / 2.0}]
set macro_strap_pairs [expr {int(($macro_width - 2.0 - $macro_strap_width) / $macro_strap_pitch + 0.5)}]
set macro_strap_offset [expr {($macro_width - (2 * $macro_strap_pairs - 1) * $macro_strap_step) / 2.0}]
define_pdn_grid -name macro -voltage_domains CORE -macro -cells $macro_name -orient {R0 MY}
add_pdn_stripe -grid macro -layer M5 -width $macro_strap_width \
  -spacing [expr {$macro_strap_step - $macro_strap_width}] -pitch $macro_strap_pitch \
  -offset $macro_strap_offset -number_of_straps $macro_strap_pairs -starts_with GROUND
add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M6}

pdngen

write_db $build_dir/2_pdn.odb
