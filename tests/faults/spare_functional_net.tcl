# deliberate test bug: one input of a spare NAND2 moved from its tie net to a register's output
read_db build/spare/9_spare.odb
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[string match spare_*_nand_* [$inst getName]]} {
    set spare $inst
    break
  }
}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]
      && [[$inst findITerm QN] getNet] ne "NULL"} {
    set net [[$inst findITerm QN] getNet]
    break
  }
}
if {![info exists spare] || ![info exists net]} {
  error "no spare NAND2 or no register with a QN net found"
}
set pin [$spare findITerm B]
$pin disconnect
$pin connect $net
puts "[$spare getName]/B now on [$net getName]"

write_db build/spare/9_spare.odb
