# deliberate test bug: the leaf buffer of a spare flop swapped for BUFx2, below the leaf's room
read_db build/spare/9_spare.odb
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {![string match spare_*_flop_* [$inst getName]] || [[$inst findITerm CLK] getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"
        && [regexp {^BUFx[0-9]+f?_ASAP7_75t_(.*)$} [$master getName] -> flavour]} {
      set buffer [$iterm getInst]
      break
    }
  }
  if {[info exists buffer]} {
    break
  }
}
if {![info exists buffer]} {
  error "no spare flop on a buffered leaf found"
}
set weak [[ord::get_db] findMaster BUFx2_ASAP7_75t_$flavour]
puts "[$buffer getName] [[$buffer getMaster] getName] swapped for [$weak getName]"
$buffer swapMaster $weak

write_db build/spare/9_spare.odb
