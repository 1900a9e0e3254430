# deliberate test bug: a spare flop stitched into chain 0 between scan_in[0] and the chain's first load
read_db build/spare/9_spare.odb
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[string match spare_*_flop_* [$inst getName]]} {
    set flop $inst
    break
  }
}
if {![info exists flop]} {
  error "no spare flop found"
}
set port [$block findBTerm {scan_in[0]}]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  error "no net on scan_in\[0\]"
}
set input [$port getNet]

# The port's loads move to the spare flop's QN, and its SI takes the port.
set link [odb::dbNet_create $block fault_spare_link]
foreach iterm [$input getITerms] {
  $iterm disconnect
  $iterm connect $link
  puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] now reads [$flop getName]/QN"
}
set scan_output [$flop findITerm QN]
if {[$scan_output getNet] ne "NULL"} {
  $scan_output disconnect
}
$scan_output connect $link
set scan_input [$flop findITerm SI]
$scan_input disconnect
$scan_input connect $input
puts "[$flop getName]/SI now on [$input getName]"

write_db build/spare/9_spare.odb
