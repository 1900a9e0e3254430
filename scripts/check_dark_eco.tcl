# Dark-site ECO checks on its database: FIXED clock wires, scan chains and the gates of the new flops
# Usage: env ODB=build/eco/8_dark.odb openroad -no_init -exit scripts/check_dark_eco.tcl
source flow/settings.tcl
source flow/settings/dark_eco.tcl
source scripts/dark_eco_procs.tcl

set failures 0
proc verdict {item ok text} {
  puts "[expr {$ok ? {PASS} : {FAIL}}] $item: $text"
  if {!$ok} {
    incr ::failures
  }
}

if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
  puts "cannot read the database (ODB)"
  puts "DARK ECO FAIL"
  exit 1
}
set chain_report [file dirname $::env(ODB)]/reports/scan_chains.txt
if {![file readable $chain_report]} {
  puts "cannot read $chain_report"
  puts "DARK ECO FAIL"
  exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]

# FIXED wires
# The clock pass's wires above the leaves are FIXED, and the router never restores one that an
# edit destroyed.
set fixed 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net getWireType] eq "FIXED"} {
    incr fixed
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
}
verdict fixed_wires [expr {$fixed > 0 && [llength $unrouted] == 0}] \
  "$fixed FIXED nets, [llength $unrouted] without a wire [lrange $unrouted 0 4]"

# Scan chains, traced in the netlist and compared with the ECO's chain report
set reported [dict create]
set handle [open $chain_report]
while {[gets $handle line] >= 0} {
  if {![regexp {^chain ([0-9]+) length ([0-9]+) lockups ([0-9]+) } $line -> chain length lockups]} {
    puts "unparsed line in $chain_report: $line"
    puts "DARK ECO FAIL"
    exit 1
  }
  dict set reported $chain [list $length $lockups]
}
close $handle
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  if {[catch {trace_chain $block $chain} result]} {
    verdict chain_$chain 0 $result
    continue
  }
  lassign $result flops lockups
  set length [llength $flops]
  lappend lengths $length
  set expected [expr {[dict exists $reported $chain] ? [dict get $reported $chain] : "none"}]
  verdict chain_$chain [expr {$lockups == 1 && $expected eq [list $length $lockups]}] \
    "$length flops, $lockups lockup latch, report $expected"
}
if {[llength $lengths] == $scan_chains} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  verdict chain_balance [expr {$spread <= 1}] "lengths $lengths, spread $spread"
} else {
  verdict chain_balance 0 "[llength $lengths] of $scan_chains chains traced"
}

# Gates of the new flops
# The ECO's registers are found by the names that the patched RTL gives them, and each must sit on
# a leaf of the gate that its clock port of the added logic names.
set gate_of_prefix [dict create]
foreach {short long} $dark_register_names {
  switch -glob $short {
    lane0_* {set port clk_cordic0}
    lane1_* {set port clk_cordic1}
    default {set port clk_pix}
  }
  dict set gate_of_prefix $long [dict get $dark_clock_gates $port]
}
set found 0
set wrong {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict for {prefix gate} $gate_of_prefix {
    if {[string first "$prefix\\\[" $name] != 0} {
      continue
    }
    incr found
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
      lappend wrong "$name (no clock)"
    } elseif {[set actual [clock_gate_of $net]] ne $gate} {
      lappend wrong "$name ($actual, not $gate)"
    }
  }
}
verdict flop_gates [expr {$found == $dark_flop_count && [llength $wrong] == 0}] \
  "$found of $dark_flop_count new flops found, [llength $wrong] under another gate [lrange $wrong 0 2]"

puts [expr {$failures ? "DARK ECO FAIL" : "DARK ECO PASS"}]
exit [expr {$failures ? 1 : 0}]
