# deliberate test bug: the lane 0 aligner memory turned to R0, its pins facing west
read_db build/cashew_pol/7_eco.odb
set block [ord::get_db_block]

set macro [$block findInst {g_lane\[0\].u_align.u_sram.u_macro}]
if {$macro eq "NULL"} {
  error "lane 0 aligner memory not found"
}
set status [$macro getPlacementStatus]
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setLocation $x $y
$macro setPlacementStatus $status
puts "[$macro getName] now [$macro getOrient] at [$macro getLocation]"

write_db build/cashew_pol/7_eco.odb
