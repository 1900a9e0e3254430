# deliberate test bug: a segment of the clk_pix root net on M4, far from its pins
read_db build/cashew_pol/7_eco.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set net [[$block findBTerm clk_pix] getNet]
set x [expr {([$die xMin] + [$die xMax]) / 2}]
set y [expr {([$die yMin] + [$die yMax]) / 2}]
foreach iterm [$net getITerms] {
  set box [$iterm getBBox]
  if {abs([$box xMin] - $x) < 20 * $dbu} {
    error "[$net getName] has a pin near the planted segment"
  }
}

# The segment goes on a wire of its own, appended to the net's routed wire.
set scratch [odb::dbNet_create $block fault_scratch]
set wire [odb::dbWire_create $scratch]
set encoder [odb::new_dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer M4] ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 3 * $dbu}] $y
$encoder end
[$net getWire] append $wire
odb::dbNet_destroy $scratch
puts "M4 segment on [$net getName] at ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}]) um"

write_db build/cashew_pol/7_eco.odb
