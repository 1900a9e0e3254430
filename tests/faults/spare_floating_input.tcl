# deliberate test bug: one input of a spare NAND2 cut from its tie net and left floating
read_db build/spare/9_spare.odb
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[string match spare_*_nand_* [$inst getName]]} {
    set pin [$inst findITerm A]
    puts "[$inst getName]/A taken off [[$pin getNet] getName]"
    $pin disconnect
    break
  }
}
if {![info exists pin]} {
  error "no spare NAND2 found"
}

write_db build/spare/9_spare.odb
