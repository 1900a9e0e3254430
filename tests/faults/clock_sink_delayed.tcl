# deliberate test bug: the leaf clock buffer of the lane 0 aligner memory swapped for a delay cell
read_db build/cashew_pol/7_eco.odb
set block [ord::get_db_block]

set macro [$block findInst {g_lane\[0\].u_align.u_sram.u_macro}]
if {$macro eq "NULL"} {
  error "lane 0 aligner memory not found"
}
set pin [$macro findITerm clk]
set buffer ""
foreach iterm [[$pin getNet] getITerms] {
  if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
    set buffer [$iterm getInst]
  }
}
if {$buffer eq ""} {
  error "no driver on the memory's clock net"
}
set old [[$buffer getMaster] getName]
if {![$buffer swapMaster [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]]} {
  error "cannot swap [$buffer getName]"
}
puts "[$buffer getName]: $old swapped for HB4xp67_ASAP7_75t_R"

write_db build/cashew_pol/7_eco.odb
