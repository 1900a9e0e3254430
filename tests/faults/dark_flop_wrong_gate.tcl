# deliberate test bug: a flag flop of lane 1 moved to a leaf of the register file's gate
read_db build/eco/8_dark.odb
set block [ord::get_db_block]

set flop [$block findInst {g_lane\[1\].u_cordic.dark\[3\]$_DFF_P_}]
set reference [$block findInst {u_ingress.cal_enable$_SDFFE_PP0P_}]
if {$flop eq "NULL" || $reference eq "NULL"} {
  error "flag flop or register file flop not found"
}
set clock [$flop findITerm CLK]
$clock disconnect
$clock connect [[$reference findITerm CLK] getNet]
puts "[$flop getName] now on [[$clock getNet] getName]"

write_db build/eco/8_dark.odb
