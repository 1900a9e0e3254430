# deliberate test bug: the gate clusters within reach of one register left out, as a stage that
# skipped a stretch of a channel would leave them
set ::env(BUILD_DIR) build/spare
source flow/settings.tcl
source flow/settings/spare_eco.tcl
read_db build/spare/9_spare.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Gate clusters and their centres
set clusters [dict create]
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(g[0-9]+)_} [$inst getName] -> cluster]} {
    dict lappend clusters $cluster $inst
  } elseif {![string match spare_* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    lappend registers $inst
  }
}
set centers [dict create]
dict for {cluster insts} $clusters {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [center $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  dict set centers $cluster [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# The first register with a gate cluster in reach loses every gate cluster in its reach
set removed {}
foreach register $registers {
  lassign [center $register] x y
  dict for {cluster center} $centers {
    lassign $center cluster_x cluster_y
    set distance [expr {abs($x - $cluster_x) + abs($y - $cluster_y)}]
    if {$distance <= $spare_gate_reach_um} {
      lappend removed $cluster
      puts [format "gate cluster %s removed, %.1f um from %s" $cluster $distance [$register getName]]
    }
  }
  if {[llength $removed]} {
    break
  }
}
if {![llength $removed]} {
  error "no register has a gate cluster within $spare_gate_reach_um um"
}
foreach cluster $removed {
  foreach inst [dict get $clusters $cluster] {
    odb::dbInst_destroy $inst
  }
  set tie [$block findNet spare_${cluster}_tie]
  if {$tie ne "NULL"} {
    odb::dbNet_destroy $tie
  }
}

write_db build/spare/9_spare.odb
