# Scan stitching: eight chains by placement, west to east, with a lockup latch into the clk_fab tree
source flow/settings.tcl
set_thread_count $thread_count

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $build_dir/3_place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock trees
# A register belongs to the clk_fab tree when its clock comes through the clock mux, and to the
# clk_pix tree otherwise. Both are traced from their roots through clock gates and buffers.
proc tree_registers {root_net stop_inst} {
  set registers {}
  set queue [list $root_net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {$inst eq $stop_inst || [$master isBlock] || [[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      if {[string match SDFH* [$master getName]]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend registers $inst
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $registers
}
set clock_mux [$block findInst $scan_clock_mux]
if {$clock_mux eq "NULL"} {
  error "scan_stitch: no clock mux $scan_clock_mux"
}
set fab_root [[$clock_mux findITerm Y] getNet]
set pix_root [[$block findBTerm clk_pix] getNet]
set fab_registers [tree_registers $fab_root NULL]
set pix_registers [tree_registers $pix_root $clock_mux]

set tree {}
foreach inst $pix_registers {
  dict set tree $inst pix
}
foreach inst $fab_registers {
  if {[dict exists $tree $inst]} {
    error "scan_stitch: [$inst getName] is on both clock trees"
  }
  dict set tree $inst fab
}
set scan_count 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_count
    if {![dict exists $tree $inst]} {
      error "scan_stitch: [$inst getName] is on neither clock tree"
    }
  }
}
puts "scan_stitch: $scan_count scan flops, [llength $pix_registers] on the clk_pix tree,\
  [llength $fab_registers] on the clk_fab tree"

# Units
# A synchronizer's two stages form one unit, stage1 then stage2, so that the first stage feeds
# only the second and no chain ends on it. Synthesis names a second stage after the net that it
# drives, so it is found as the one register whose D its first stage reaches through gates.
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc next_stages {inst} {
  set stages {}
  set queue [list [list [[$inst findITerm QN] getNet] 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net depth
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[[$iterm getMTerm] getIoType] ne "INPUT" || [[$load getMaster] isBlock]} {
        continue
      }
      if {[string match SDFH* [[$load getMaster] getName]]} {
        if {$pin eq "D"} {
          lappend stages $load
        }
        continue
      }
      if {$depth < 3} {
        foreach output [$load getITerms] {
          if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [expr {$depth + 1}]]
          }
        }
      }
    }
  }
  return [lsort -unique $stages]
}
set second_stages {}
dict for {inst domain} $tree {
  set name [$inst getName]
  if {![regexp {\.stage1\$} $name]} {
    continue
  }
  set stages [next_stages $inst]
  if {[llength $stages] != 1} {
    error "scan_stitch: $name reaches [llength $stages] registers, not one second stage"
  }
  set second [lindex $stages 0]
  if {[dict get $tree $second] ne $domain} {
    error "scan_stitch: the stages of $name are on different clock trees"
  }
  dict set second_stages $inst $second
  dict set is_second $second 1
}
set units(pix) {}
set units(fab) {}
dict for {inst domain} $tree {
  if {[info exists is_second] && [dict exists $is_second $inst]} {
    continue
  }
  set members [list $inst]
  if {[dict exists $second_stages $inst]} {
    lappend members [dict get $second_stages $inst]
  }
  lappend units($domain) [list {*}[center $inst] $members]
}
puts "scan_stitch: [dict size $second_stages] synchronizers chained stage by stage"

# Chains
# Each tree's units are cut into eight bands by height, north first, so that chain k runs from
# scan_in[k] to scan_out[k], whose pins are ordered the same way. The targets are recomputed for
# every chain from what is left, which keeps the lengths within one flop of each other.
proc unit_size {unit} {
  return [llength [lindex $unit 2]]
}
foreach domain {pix fab} {
  set units($domain) [lsort -integer -decreasing -index 1 $units($domain)]
}
set fab_left [llength $fab_registers]
set pix_left [llength $pix_registers]
set fab_units $units(fab)
set pix_units $units(pix)
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set chains_left [expr {$scan_chains - $chain}]
  set band(fab) {}
  set fab_target [expr {round(double($fab_left) / $chains_left)}]
  set count 0
  while {$count < $fab_target && [llength $fab_units]} {
    set fab_units [lassign $fab_units unit]
    lappend band(fab) $unit
    incr count [unit_size $unit]
  }
  set fab_length $count
  set fab_left [expr {$fab_left - $count}]
  set target [expr {round(double($pix_left + $fab_left + $fab_length) / $chains_left)}]
  set pix_target [expr {$target - $fab_length}]
  set band(pix) {}
  set count 0
  while {$count < $pix_target && [llength $pix_units]} {
    set pix_units [lassign $pix_units unit]
    lappend band(pix) $unit
    incr count [unit_size $unit]
  }
  set pix_left [expr {$pix_left - $count}]
  set order($chain) {}
  foreach domain {pix fab} {
    foreach unit [lsort -integer -index 0 $band($domain)] {
      foreach inst [lindex $unit 2] {
        lappend order($chain) [list $inst $domain]
      }
    }
  }
}
if {[llength $fab_units] || [llength $pix_units]} {
  error "scan_stitch: flops left after the last chain"
}

# Port buffers
# The scan ports had no load and a tie cell, so buffer_ports left them alone. Each gets a BUFx4
# by its pin: the RTL's tie on scan_out is removed and the port is driven from the chain.
set port_buffer [$db findMaster BUFx4_ASAP7_75t_$primary_tag]
proc place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
proc port_center {name} {
  set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set core [$block getCoreArea]

# Stitching
set lockup_master [$db findMaster $scan_lockup_cell]
set lengths {}
set report [open $report_dir/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set in_port "scan_in\[$chain\]"
  set out_port "scan_out\[$chain\]"

  set in_net [[$block findBTerm $in_port] getNet]
  if {[llength [$in_net getITerms]] > 0} {
    error "scan_stitch: $in_port already has loads"
  }
  lassign [port_center $in_port] x y
  set buffer [odb::dbInst_create $block $port_buffer scan_in_${chain}_input]
  place_near $buffer [$core xMin] $y
  [$buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block scan_in_${chain}_buffered]
  [$buffer findITerm Y] connect $previous

  set previous_domain pix
  set previous_inst NULL
  set lockups 0
  foreach entry $order($chain) {
    lassign $entry inst domain
    if {$domain ne $previous_domain} {
      if {$previous_domain ne "pix" || $previous_inst eq "NULL"} {
        error "scan_stitch: chain $chain does not pass from clk_pix to clk_fab exactly once"
      }
      # The latch is open while the clk_pix register's clock is low, so the clk_fab register
      # takes the bit that was shifted on the same clk_pix edge, whatever the skew between trees.
      set latch [odb::dbInst_create $block $lockup_master scan_lockup_$chain]
      lassign [center $previous_inst] x y
      place_near $latch $x $y
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm D] connect $previous
      set previous [odb::dbNet_create $block scan_lockup_${chain}_out]
      [$latch findITerm Q] connect $previous
      set previous_domain $domain
      incr lockups
    }
    set scan_in [$inst findITerm SI]
    $scan_in disconnect
    $scan_in connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      error "scan_stitch: [$inst getName] has no QN net"
    }
    set previous_inst $inst
  }

  set out_net [[$block findBTerm $out_port] getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    if {![string match TIELO* [[$tie getMaster] getName]]} {
      error "scan_stitch: $out_port is driven by [$tie getName], not by a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  lassign [port_center $out_port] x y
  set buffer [odb::dbInst_create $block $port_buffer scan_out_${chain}_output]
  place_near $buffer [expr {[$core xMax] - [$port_buffer getWidth]}] $y
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net

  set length [llength $order($chain)]
  lappend lengths $length
  set first [[lindex $order($chain) 0 0] getName]
  set last [[lindex $order($chain) end 0] getName]
  puts $report "chain $chain length $length lockups $lockups first $first last $last"
  puts "scan_stitch: chain $chain, $length flops, $lockups lockup latch, $in_port to $out_port"
}
close $report
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
if {$spread > 1} {
  error "scan_stitch: chain lengths $lengths differ by $spread"
}

# Chain order for the scan shift simulation
set order_file [open $report_dir/scan_order.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  foreach entry $order($chain) {
    puts $order_file "$chain [[lindex $entry 0] getName]"
  }
}
close $order_file

# Scan enable tree
# Repair leaves scan_en alone while the functional constraints hold it, and later built a chain
# of slew buffers 40 deep that missed the shift budget. The stage builds the tree itself: the
# strip is cut into bins, each with one buffer at the centre of its loads, fed by one buffer for
# each column of bins.
set enable_port_net [[$block findBTerm scan_en] getNet]
set enable_net NULL
foreach iterm [$enable_port_net getITerms] {
  if {[[$iterm getMTerm] getIoType] eq "INPUT" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set enable_net [[[$iterm getInst] findITerm Y] getNet]
  }
}
if {$enable_net eq "NULL"} {
  error "scan_stitch: no input buffer on scan_en"
}
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set enable_loads {}
foreach iterm [$enable_net getITerms] {
  if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
    continue
  }
  lassign [center [$iterm getInst]] x y
  set column [expr {min($scan_enable_columns - 1, ($x - [$core xMin]) * $scan_enable_columns / $core_width)}]
  set row [expr {min($scan_enable_rows - 1, ($y - [$core yMin]) * $scan_enable_rows / $core_height)}]
  dict lappend enable_loads "$column $row" [list $iterm $x $y]
}
set column_buffer [$db findMaster $scan_enable_column_cell]
set bin_buffer [$db findMaster $scan_enable_bin_cell]
set bins 0
for {set column 0} {$column < $scan_enable_columns} {incr column} {
  set column_net NULL
  for {set row 0} {$row < $scan_enable_rows} {incr row} {
    if {![dict exists $enable_loads "$column $row"]} {
      continue
    }
    if {$column_net eq "NULL"} {
      set x [expr {[$core xMin] + ($column + 0.5) * $core_width / $scan_enable_columns}]
      set y [expr {[$core yMin] + $core_height / 2}]
      set buffer [odb::dbInst_create $block $column_buffer scan_enable_column_$column]
      place_near $buffer [expr {round($x)}] [expr {round($y)}]
      [$buffer findITerm A] connect $enable_net
      set column_net [odb::dbNet_create $block scan_enable_column_$column]
      [$buffer findITerm Y] connect $column_net
    }
    set loads [dict get $enable_loads "$column $row"]
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      lassign $load iterm x y
      incr sum_x $x
      incr sum_y $y
    }
    set buffer [odb::dbInst_create $block $bin_buffer scan_enable_${column}_$row]
    place_near $buffer [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
    [$buffer findITerm A] connect $column_net
    set bin_net [odb::dbNet_create $block scan_enable_${column}_$row]
    [$buffer findITerm Y] connect $bin_net
    foreach load $loads {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $bin_net
    }
    incr bins
  }
}
puts "scan_stitch: scan_en tree of $scan_enable_columns column buffers and $bins bin buffers\
  for [llength [join [dict values $enable_loads]]] loads"

# Legalization
global_connect
apply_padding
detailed_placement
check_placement -verbose

write_db $build_dir/3_scan.odb
