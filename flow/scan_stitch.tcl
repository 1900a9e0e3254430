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

# Logic columns
# The macros stand across the full height of the strip, so both trees run east through the logic
# columns between the macro keep-outs, with one trunk buffer in each column.
set spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend spans [list [$box xMin] [$box xMax]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend spans [list [$box xMin] [$box xMax]]
  }
}
set logic_columns {}
set left [$core xMin]
foreach span [lsort -integer -index 0 $spans] {
  lassign $span span_left span_right
  if {$span_left - $left >= $scan_enable_column_minimum * $dbu} {
    lappend logic_columns [list $left $span_left]
  }
  set left [expr {max($left, $span_right)}]
}
if {[$core xMax] - $left >= $scan_enable_column_minimum * $dbu} {
  lappend logic_columns [list $left [$core xMax]]
}
proc logic_column {x} {
  set best 0
  set best_distance inf
  set index 0
  foreach column $::logic_columns {
    lassign $column left right
    set distance [expr {$x < $left ? $left - $x : ($x > $right ? $x - $right : 0)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}
proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]

proc tree_cell {master name input x y} {
  set inst [odb::dbInst_create $::block $master $name]
  place_near $inst [expr {round($x)}] [expr {round($y)}]
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $::block ${name}_out]
  [$inst findITerm Y] connect $net
  return $net
}
proc port_buffer_net {port} {
  set port_net [[$::block findBTerm $port] getNet]
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && [string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  error "scan_stitch: no input buffer on $port"
}

# Scan enable tree
# Hold in shift mode needs scan_en to reach every SE pin some time after the clock, so the delay
# is built once at the root (a chain of delay cells by the west pin) rather than by hold repair at
# 8,609 leaves. The trunk then runs east with one buffer per logic column, each feeding column
# buffers at mid-height, and each column buffer feeds bin buffers that sit among their loads.
set enable_net [port_buffer_net scan_en]
set enable_loads {}
foreach iterm [$enable_net getITerms] {
  if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
    lassign [center [$iterm getInst]] x y
    dict lappend enable_loads [logic_column $x] [list $iterm $x $y]
  }
}
set load_count [llength [join [dict values $enable_loads]]]
foreach iterm [$enable_net getITerms] {
  if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
    $iterm disconnect
  }
}

set driver_box [[[lindex [$enable_net getITerms] 0] getInst] getBBox]
set net $enable_net
set delay_master [$db findMaster $scan_enable_delay_cell]
for {set i 0} {$i < $scan_enable_delay_count} {incr i} {
  set net [tree_cell $delay_master scan_enable_delay_$i $net [$driver_box xMax] [$driver_box yMin]]
}

set trunk_master [$db findMaster $scan_enable_trunk_cell]
set column_master [$db findMaster $scan_enable_column_cell]
set bin_master [$db findMaster $scan_enable_bin_cell]
set trunk_net $net
set columns 0
set bins 0
set largest_bin 0
foreach region [lsort -integer [dict keys $enable_loads]] {
  set loads [lsort -integer -index 1 [dict get $enable_loads $region]]
  set trunk_net [tree_cell $trunk_master scan_enable_trunk_$region $trunk_net \
    [median [lmap load $loads {lindex $load 1}]] $middle_y]
  lassign [lindex $logic_columns $region] left right
  set column_count [expr {max(1, int(ceil(double($right - $left) / ($scan_enable_column_width * $dbu))))}]
  set column_count [expr {min($column_count, [llength $loads])}]
  for {set column 0} {$column < $column_count} {incr column} {
    set first [expr {$column * [llength $loads] / $column_count}]
    set last [expr {($column + 1) * [llength $loads] / $column_count - 1}]
    set column_loads [lsort -integer -index 2 [lrange $loads $first $last]]
    set column_net [tree_cell $column_master scan_enable_column_$columns $trunk_net \
      [median [lmap load $column_loads {lindex $load 1}]] $middle_y]
    set bin_count [expr {int(ceil(double([llength $column_loads]) / $scan_enable_bin_loads))}]
    for {set bin 0} {$bin < $bin_count} {incr bin} {
      set first [expr {$bin * [llength $column_loads] / $bin_count}]
      set last [expr {($bin + 1) * [llength $column_loads] / $bin_count - 1}]
      set bin_loads [lrange $column_loads $first $last]
      set sum_x 0
      set sum_y 0
      foreach load $bin_loads {
        incr sum_x [lindex $load 1]
        incr sum_y [lindex $load 2]
      }
      set bin_net [tree_cell $bin_master scan_enable_bin_${columns}_$bin $column_net \
        [expr {$sum_x / [llength $bin_loads]}] [expr {$sum_y / [llength $bin_loads]}]]
      foreach load $bin_loads {
        [lindex $load 0] connect $bin_net
      }
      set largest_bin [expr {max($largest_bin, [llength $bin_loads])}]
      incr bins
    }
    incr columns
  }
}
puts "scan_stitch: scan_en tree of $scan_enable_delay_count delay cells, [dict size $enable_loads] trunk,\
  $columns column and $bins bin buffers for $load_count loads, at most $largest_bin a bin"

# Test mode line
# test_mode only selects the clock mux at the east end. It is static in both modes, so it needs
# nothing but repeaters for slew: one in each logic column between its pin and its loads.
set test_net [port_buffer_net test_mode]
set test_loads {}
set far_x 0
foreach iterm [$test_net getITerms] {
  if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
    lappend test_loads $iterm
    set far_x [expr {max($far_x, [lindex [center [$iterm getInst]] 0])}]
  }
}
foreach iterm $test_loads {
  $iterm disconnect
}
set repeater_master [$db findMaster $test_mode_repeater_cell]
set repeaters 0
set net $test_net
foreach column [lrange $logic_columns 1 end] {
  set x [expr {([lindex $column 0] + [lindex $column 1]) / 2}]
  if {$x < $far_x} {
    set net [tree_cell $repeater_master test_mode_repeater_$repeaters $net $x $middle_y]
    incr repeaters
  }
}
foreach iterm $test_loads {
  $iterm connect $net
}
puts "scan_stitch: test_mode line of $repeaters repeaters to [llength $test_loads] loads"

# Legalization
global_connect
apply_padding
detailed_placement
check_placement -verbose
puts "scan_stitch: [keep_test_trees] scan_en and test_mode tree cells kept from repair"

write_db $build_dir/3_scan.odb
