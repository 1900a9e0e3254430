# deliberate test bug: every RVT cell swapped to its SLVT twin, far over the SLVT share
read_db build/cashew_pol/7_eco.odb
set block [ord::get_db_block]
set db [ord::get_db]

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_R$} $name _SL twin]} {
    continue
  }
  set master [$db findMaster $twin]
  if {$master ne "NULL" && [$inst swapMaster $master]} {
    incr swapped
  }
}
puts "$swapped cells swapped from RVT to SLVT"

write_db build/cashew_pol/7_eco.odb
