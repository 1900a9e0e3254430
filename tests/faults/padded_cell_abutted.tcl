# deliberate test bug: a scan flop moved against its right-hand neighbour, with no padding site
read_db build/cashew_pol/7_eco.odb
set block [ord::get_db_block]

proc is_filler {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match FILLER* $name] || [string match DECAP* $name]}]
}

# cells by row
set rows {}
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  dict lappend rows [[$inst getBBox] yMin] $inst
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# The first flop in the middle of the list that has a cell to its right in the same row
foreach flop [lrange $flops [expr {[llength $flops] / 2}] end] {
  set box [$flop getBBox]
  set neighbour ""
  set fillers {}
  foreach inst [dict get $rows [$box yMin]] {
    set other [$inst getBBox]
    if {$inst eq $flop || [$other xMin] < [$box xMax]} {
      continue
    }
    if {[is_filler $inst]} {
      lappend fillers $inst
    } elseif {$neighbour eq "" || [$other xMin] < [[$neighbour getBBox] xMin]} {
      set neighbour $inst
    }
  }
  if {$neighbour ne ""} {
    break
  }
}
if {$neighbour eq ""} {
  error "no scan flop with a right-hand neighbour"
}

# Fill between the two goes, and the flop moves right until it touches the neighbour.
set gap_end [[$neighbour getBBox] xMin]
foreach filler $fillers {
  if {[[$filler getBBox] xMin] < $gap_end} {
    odb::dbInst_destroy $filler
  }
}
set shift [expr {$gap_end - [$box xMax]}]
lassign [$flop getLocation] x y
$flop setLocation [expr {$x + $shift}] $y
puts "[$flop getName] moved [expr {double($shift) / [$block getDbUnitsPerMicron]}] um against [$neighbour getName]"

write_db build/cashew_pol/7_eco.odb
