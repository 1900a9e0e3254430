# deliberate test bug: one new flop taken out of its chain, whose successor then reads its scan input
read_db build/eco/8_dark.odb
set block [ord::get_db_block]

set flop [$block findInst {u_ingress.dark_level\[0\]$_SDFFE_PN0P_}]
if {$flop eq "NULL"} {
  error "dark_level flop not found"
}
set link [[$flop findITerm SI] getNet]
set output [[$flop findITerm QN] getNet]
foreach iterm [$output getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
    $iterm connect $link
    puts "[[$iterm getInst] getName] now reads [$link getName]"
  }
}

write_db build/eco/8_dark.odb
