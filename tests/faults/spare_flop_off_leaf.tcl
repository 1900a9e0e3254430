# deliberate test bug: a spare flop's clock pin moved to the leaf of the register farthest from it
read_db build/spare/9_spare.odb
set block [ord::get_db_block]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

foreach inst [$block getInsts] {
  if {[string match spare_*_flop_* [$inst getName]]} {
    set flop $inst
    break
  }
}
if {![info exists flop]} {
  error "no spare flop found"
}
lassign [center $flop] x y
set farthest -1
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]
      || [[$inst findITerm CLK] getNet] eq "NULL"} {
    continue
  }
  lassign [center $inst] other_x other_y
  set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
  if {$distance > $farthest} {
    set farthest $distance
    set leaf [[$inst findITerm CLK] getNet]
  }
}
set clock [$flop findITerm CLK]
$clock disconnect
$clock connect $leaf
puts "[$flop getName]/CLK now on [$leaf getName]"

write_db build/spare/9_spare.odb
