# deliberate test bug: a signal wire on a reserved M7 track
read_db build/cashew_pol/7_eco.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Track 1000 is reserved (a multiple of five), 64.016 um from the die's west edge.
set x [expr {[$die xMin] + round((0.016 + 0.064 * 1000) * $dbu)}]
set y [expr {([$die yMin] + [$die yMax]) / 2}]

set net [odb::dbNet_create $block fault_reserved_track]
set encoder [odb::new_dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [[ord::get_db_tech] findLayer M7] ROUTED
$encoder addPoint $x $y
$encoder addPoint $x [expr {$y + 4 * $dbu}]
$encoder end
puts "M7 wire of [$net getName] at x [expr {double($x) / $dbu}] um"

write_db build/cashew_pol/7_eco.odb
