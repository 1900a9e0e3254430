# deliberate test bug: a spare inverter swapped for INVx2, a master that is not the mix's
read_db build/spare/9_spare.odb
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[string match spare_*_inv_* [$inst getName]]
      && [regexp {^INVx1_ASAP7_75t_(.*)$} [[$inst getMaster] getName] -> flavour]} {
    set inverter $inst
    break
  }
}
if {![info exists inverter]} {
  error "no spare INVx1 found"
}
set master [[ord::get_db] findMaster INVx2_ASAP7_75t_$flavour]
puts "[$inverter getName] [[$inverter getMaster] getName] swapped for [$master getName]"
$inverter swapMaster $master

write_db build/spare/9_spare.odb
