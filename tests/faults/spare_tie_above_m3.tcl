# deliberate test bug: one tie net given a wire on M4, above the tie nets' layers M1 to M3
read_db build/spare/9_spare.odb
set block [ord::get_db_block]

foreach net [$block getNets] {
  if {[string match spare_*_tie [$net getName]] && [$net getWire] ne "NULL"} {
    set tie $net
    break
  }
}
if {![info exists tie]} {
  error "no routed spare tie net found"
}
set box [[lindex [$tie getITerms] 0] getBBox]
set y [expr {([$box yMin] + [$box yMax]) / 2}]
set encoder [odb::dbWireEncoder]
$encoder append [$tie getWire]
$encoder newPath [[ord::get_db_tech] findLayer M4] ROUTED
$encoder addPoint [$box xMin] $y
$encoder addPoint [expr {[$box xMin] + 1000}] $y
$encoder end
puts "[$tie getName] given an M4 wire at ([$box xMin], $y)"

write_db build/spare/9_spare.odb
