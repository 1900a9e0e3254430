# Clock tree: trees for clk_pix and clk_fab, SRAM clocks on their own leaf buffers, repair at SS and FF
source flow/settings.tcl
source flow/reports.tcl
set_thread_count $thread_count

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
define_corners SS FF
foreach corner {SS FF} {
  foreach lib [concat $cell_libs($corner) $macro_libs] {
    read_liberty -corner $corner $lib
  }
}
read_db $build_dir/3_scan.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# Constraints, ideal clocks
read_sdc $sdc_file
set_platform_rc
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_repair
apply_padding

# SRAM clock pins
# The tree builder would put the ten macros on a tree of their own, clocked well ahead of the
# registers, so their clock pins are taken off the net until the register tree stands.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "cts: [$inst getName] has no clock net"
  }
  lappend sram_clocks [list $inst [$net getName]]
  $pin disconnect
}
puts "cts: [llength $sram_clocks] SRAM clock pins disconnected"

# Clock gates beside their registers
# Global placement leaves some clock gates at a macro's far side from their registers, and the
# gated subtree then crosses the macro at the leaf level. Each gate is moved to the median of its
# registers, which are placed on one side of a macro column in nearly every case.
proc is_register_pin {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![string match ICG* [$master getName]]
    && ![$master isBlock]}]
}
proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}
set moved_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {![llength $xs]} {
    continue
  }
  $inst setLocation [median $xs] [median $ys]
  incr moved_gates
}
detailed_placement
puts "cts: $moved_gates clock gates moved to their registers"

# Tree
set buffer_list {}
foreach size $cts_buffer_sizes {
  lappend buffer_list BUFx${size}_ASAP7_75t_$primary_tag
}
clock_tree_synthesis -buf_list $buffer_list -root_buf BUFx${cts_root_size}_ASAP7_75t_$primary_tag \
  -sink_clustering_enable -apply_ndr none
repair_clock_nets -max_wire_length $cts_max_wire_um

# Leaf nets by macro column
# The tree builder puts some leaf buffers where a branch point falls on a macro, and the legalizer
# then moves them to the macro's edge, so their registers lie tens of microns away or on both sides
# of the macro. Each leaf net is split by the logic column between macros that its registers sit
# in: the driver stays with the largest group, each other group gets a copy of the driver fed from
# the same net, and every driver is moved to the median of its registers.
set macro_columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_columns [list [$box xMin] [$box xMax]]
  }
}
proc logic_column {x} {
  set column 0
  foreach span $::macro_columns {
    if {$x >= [lindex $span 1]} {
      incr column
    }
  }
  return $column
}
proc place_at_median {inst iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  $inst setLocation [median $xs] [median $ys]
  $inst setPlacementStatus PLACED
}
set leaf_nets 0
set leaf_copies 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver NULL
  set groups {}
  set dummies {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
      continue
    }
    if {[is_register_pin $iterm]} {
      set box [[$iterm getInst] getBBox]
      dict lappend groups [logic_column [$box xMin]] $iterm
      continue
    }
    # A tree cell below makes the net a branch. Dummy loads have no output net.
    set dummy 1
    foreach output [[$iterm getInst] getITerms] {
      if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
        set dummy 0
        set leaf 0
      }
    }
    if {$dummy} {
      lappend dummies [$iterm getInst]
    }
  }
  if {!$leaf || $driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]
      || ![dict size $groups]} {
    continue
  }
  incr leaf_nets
  set order [lsort -integer -decreasing -stride 2 -index 1 [concat {*}[lmap {column iterms} $groups \
    {list $column [llength $iterms]}]]]
  set input [[$driver findITerm A] getNet]
  foreach {column count} [lrange $order 2 end] {
    set copy [odb::dbInst_create $block [$driver getMaster] leaf_copy_$leaf_copies]
    set copy_net [odb::dbNet_create $block leaf_copy_net_$leaf_copies]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $input
    [$copy findITerm Y] connect $copy_net
    foreach iterm [dict get $groups $column] {
      $iterm disconnect
      $iterm connect $copy_net
    }
    place_at_median $copy [dict get $groups $column]
    incr leaf_copies
  }
  place_at_median $driver [dict get $groups [lindex $order 0]]
  # The tree builder's dummy loads follow the driver, or they would stretch the net back.
  foreach dummy $dummies {
    $dummy setLocation {*}[$driver getLocation]
    $dummy setPlacementStatus PLACED
  }
}
detailed_placement
puts "cts: $leaf_nets leaf nets placed at their registers, $leaf_copies drivers copied across macro columns"

# SRAM leaf buffers
# Each macro gets a buffer of its own beside its clock pin, fed from the net that feeds the
# nearest leaf buffer of the register tree below the same clock net, so that it sits at the
# depth of the registers. Only buffers are followed, never a clock gate.
proc leaf_buffers {root} {
  set leaves {}
  set queue [list $root]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getIoType] ne "INPUT" || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      set drives_registers 0
      foreach load [$output getITerms] {
        if {[is_register_pin $load]} {
          set drives_registers 1
          break
        }
      }
      if {$drives_registers} {
        lappend leaves $inst
      }
      lappend queue $output
    }
  }
  return $leaves
}
set index 0
foreach entry $sram_clocks {
  lassign $entry macro net_name
  set leaves [leaf_buffers [$block findNet $net_name]]
  if {![llength $leaves]} {
    error "cts: no leaf buffer below $net_name for [$macro getName]"
  }
  set pin_box [[$macro findITerm clk] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nearest NULL
  set best inf
  foreach leaf $leaves {
    set box [$leaf getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  set feed [[$nearest findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$nearest getMaster] sram_clock_buffer_$index]
  set clock_net [odb::dbNet_create $block sram_clock_$index]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $clock_net
  [$macro findITerm clk] connect $clock_net
  # Dropped on the clock pin, the buffer is legalized to the nearest free site outside the keep-out.
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s on %s (beside leaf %s, %.1f um away)" [$macro getName] [$buffer getName] \
    [$nearest getName] [expr {$best / double($dbu)}]]
  incr index
}

# Long clock wires
# Moved leaf drivers, their copies and the SRAM buffers stretch the nets above them. The wire
# length is held below what the tool derives at the slow corner, so that the 60 ps clock slew
# limit at the typical corner holds on the long branches across macro columns.
repair_clock_nets -max_wire_length $cts_max_wire_um
detailed_placement

# Propagated clocks
# The SDC is read again with the tree in place, so that the port budgets count from the mean
# arrival at the registers.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
report_clock_skew > $report_dir/4_cts_skew_tree.txt

# Subtree balancing
# The tree builder gives the clock gates a tree of their own and builds each gated subtree apart,
# so gated and ungated registers end up hundreds of picoseconds apart. Each group of sinks (those
# under one clock gate, and the ungated ones) is delayed by a chain of buffers at its head until
# its mean arrival meets the latest group's.
proc pin_arrival {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set arrival [get_property [get_pins $name] arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    error "cts: no clock arrival at $name"
  }
  return $arrival
}
proc is_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    return 1
  }
  return [expr {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![string match ICG* [$master getName]]}]
}
# Returns {head_kind head sinks} groups below a clock root: the head of a gated group is the
# clock gate, and the ungated group's head is the register tree's root net.
proc sink_groups {root_net register_net} {
  set groups {}
  set queue [list [list $root_net ungated]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net group
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[is_sink $iterm]} {
        dict lappend groups $group $iterm
      } elseif {[string match ICG* $name]} {
        lappend queue [list [[$inst findITerm GCLK] getNet] $inst]
      } elseif {[string match BUF* $name]} {
        lappend queue [list [[$inst findITerm Y] getNet] $group]
      }
    }
  }
  return $groups
}
proc group_means {groups} {
  set means {}
  dict for {group sinks} $groups {
    set total 0.0
    foreach iterm $sinks {
      set total [expr {$total + [pin_arrival $iterm]}]
    }
    dict set means $group [expr {$total / [llength $sinks]}]
  }
  return $means
}
proc report_groups {clock means} {
  set values [dict values $means]
  puts [format "cts: %s, %d sink groups, mean arrivals %.1f to %.1f ps" $clock [dict size $means] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
proc delay_group {group register_net count tag} {
  global block balance_buffer balance_index
  if {$group eq "ungated"} {
    set net $register_net
    set loads {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
        lappend loads $iterm
      }
    }
  } else {
    set loads [list [$group findITerm CLK]]
    set net [[lindex $loads 0] getNet]
  }
  set box [[[lindex $loads 0] getInst] getBBox]
  set location [list [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}]]
  set pins {}
  foreach iterm $loads {
    lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  for {set i 0} {$i < $count} {incr i} {
    set name clock_balance_$balance_index
    incr balance_index
    insert_buffer -buffer_cell $balance_buffer -net [get_nets [$net getName]] -load_pins $pins \
      -location $location -buffer_name $name -net_name ${name}_out
    set net [[lindex $loads 0] getNet]
    $net setSigType CLOCK
  }
}
set balance_buffer BUFx4_ASAP7_75t_$primary_tag
set balance_index 0
foreach {clock root register_name} [list clk_pix [[$block findBTerm clk_pix] getNet] clk_pix_regs \
    clk_fab [[[$block findInst $scan_clock_mux] findITerm Y] getNet] clk_fab_tree_regs] {
  set register_net [$block findNet $register_name]
  if {$register_net eq "NULL"} {
    error "cts: no register tree net $register_name"
  }
  set unit $cts_balance_step_ps
  for {set pass 0} {$pass < 2} {incr pass} {
    set groups [sink_groups $root $register_net]
    set means [group_means $groups]
    report_groups $clock $means
    set target [tcl::mathfunc::max {*}[dict values $means]]
    set added 0
    set shift 0.0
    dict for {group mean} $means {
      set count [expr {round(($target - $mean) / $unit)}]
      if {$count > 0} {
        delay_group $group $register_net $count $clock
        incr added $count
      }
    }
    puts "cts: $clock pass $pass, $added balance buffers at $unit ps each"
    estimate_parasitics -placement
    if {$added == 0} {
      break
    }
    # The second pass uses the delay that one buffer gave on average.
    set after [group_means [sink_groups $root $register_net]]
    set moved 0.0
    set moved_count 0
    dict for {group mean} $means {
      set count [expr {round(($target - $mean) / $unit)}]
      if {$count > 0 && [dict exists $after $group]} {
        set moved [expr {$moved + ([dict get $after $group] - $mean) / $count}]
        incr moved_count
      }
    }
    if {$moved_count > 0 && $moved > 0} {
      set unit [expr {$moved / $moved_count}]
    }
  }
  report_groups $clock [group_means [sink_groups $root $register_net]]
}

# Leaf balancing
# Within a gated subtree the branches that cross a macro column arrive up to 50 ps after the
# others, which group balancing cannot see. Every clk_pix leaf driver whose registers arrive
# early is given small buffers at its input until its mean arrival meets the latest leaf's.
proc leaf_drivers {root} {
  set leaves {}
  set queue [list $root]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[string match ICG* $name]} {
        lappend queue [[$inst findITerm GCLK] getNet]
      } elseif {[string match BUF* $name]} {
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} {
          continue
        }
        # Only a driver with nothing but sinks below it is a leaf, so that no delay counts twice.
        set sinks {}
        set branch 0
        foreach load [$output getITerms] {
          if {[[$load getMTerm] getIoType] ne "INPUT"} {
            continue
          }
          if {[is_sink $load]} {
            lappend sinks $load
          } else {
            foreach pin [[$load getInst] getITerms] {
              if {[[$pin getMTerm] getIoType] eq "OUTPUT" && [$pin getNet] ne "NULL"} {
                set branch 1
              }
            }
          }
        }
        if {[llength $sinks] && !$branch} {
          lappend leaves [list $inst $sinks]
        }
        lappend queue $output
      }
    }
  }
  return $leaves
}
proc ungated_and_gated_buffers {root} {
  set buffers {}
  set queue [list $root]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[string match ICG* $name]} {
        lappend queue [[$inst findITerm GCLK] getNet]
      } elseif {[string match BUF* $name] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend buffers $inst
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $buffers
}
proc leaf_means {root} {
  set means {}
  foreach entry [leaf_drivers $root] {
    lassign $entry inst sinks
    set total 0.0
    foreach iterm $sinks {
      set total [expr {$total + [pin_arrival $iterm]}]
    }
    dict set means $inst [expr {$total / [llength $sinks]}]
  }
  return $means
}
proc percentile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}
set pix_root [[$block findBTerm clk_pix] getNet]

# Registers on a net that also feeds tree cells get a leaf buffer of their own, so that they
# can be balanced with the other leaves.
set mixed 0
foreach inst [ungated_and_gated_buffers $pix_root] {
  set output [[$inst findITerm Y] getNet]
  set sinks {}
  set branch 0
  foreach load [$output getITerms] {
    if {[[$load getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    if {[is_sink $load]} {
      lappend sinks [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      set sink_iterm $load
      continue
    }
    foreach pin [[$load getInst] getITerms] {
      if {[[$pin getMTerm] getIoType] eq "OUTPUT" && [$pin getNet] ne "NULL"} {
        set branch 1
      }
    }
  }
  if {!$branch || ![llength $sinks]} {
    continue
  }
  set name clock_leaf_split_$mixed
  insert_buffer -buffer_cell $balance_buffer -net [get_nets [$output getName]] -load_pins $sinks \
    -buffer_name $name -net_name ${name}_out
  [$sink_iterm getNet] setSigType CLOCK
  incr mixed
}
detailed_placement
estimate_parasitics -placement
puts "cts: clk_pix, $mixed registers groups split from branch nets"

# A few leaves, such as SRAM buffers fed across a macro column, arrive well after the rest.
# Each such leaf is moved up the tree, one buffer at a time, onto the net that feeds its driver.
for {set pass 0} {$pass < 3} {incr pass} {
  set means [leaf_means $pix_root]
  set limit [expr {[percentile [dict values $means] 0.99] + $cts_leaf_late_ps}]
  set moved_up 0
  dict for {leaf mean} $means {
    if {$mean <= $limit} {
      continue
    }
    set input [$leaf findITerm A]
    set driver NULL
    foreach iterm [[$input getNet] getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set upstream [[$driver findITerm A] getNet]
    $input disconnect
    $input connect $upstream
    incr moved_up
  }
  estimate_parasitics -placement
  puts [format "cts: clk_pix late leaves over %.1f ps, %d moved up one buffer" $limit $moved_up]
  if {$moved_up == 0} {
    break
  }
}

set leaf_buffer BUFx2_ASAP7_75t_$primary_tag
set leaf_index 0
set unit $cts_leaf_step_ps
for {set pass 0} {$pass < 2} {incr pass} {
  set means [leaf_means $pix_root]
  set values [dict values $means]
  set target [expr {min([tcl::mathfunc::max {*}$values], [percentile $values 0.99] + $cts_leaf_late_ps)}]
  puts [format "cts: clk_pix, %d leaf drivers, mean arrivals %.1f to %.1f ps" [llength $values] \
    [tcl::mathfunc::min {*}$values] $target]
  set added 0
  set delayed {}
  dict for {leaf mean} $means {
    set count [expr {round(($target - $mean) / $unit)}]
    if {$count <= 0} {
      continue
    }
    set input [$leaf findITerm A]
    set pin [get_pins "[$leaf getName]/A"]
    set box [$leaf getBBox]
    set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    for {set i 0} {$i < $count} {incr i} {
      set name clock_leaf_delay_$leaf_index
      incr leaf_index
      insert_buffer -buffer_cell $leaf_buffer -net [get_nets [[$input getNet] getName]] -load_pins $pin \
        -location $location -buffer_name $name -net_name ${name}_out
      [$input getNet] setSigType CLOCK
    }
    dict set delayed $leaf $count
    incr added $count
  }
  detailed_placement
  estimate_parasitics -placement
  puts "cts: clk_pix leaf pass $pass, $added buffers at $unit ps each"
  if {$added == 0} {
    break
  }
  # The second pass uses the delay that one buffer gave on average.
  set after [leaf_means $pix_root]
  set moved 0.0
  set moved_count 0
  dict for {leaf count} $delayed {
    if {[dict exists $after $leaf]} {
      set moved [expr {$moved + ([dict get $after $leaf] - [dict get $means $leaf]) / $count}]
      incr moved_count
    }
  }
  if {$moved_count > 0 && $moved > 0} {
    set unit [expr {$moved / $moved_count}]
  }
}
set values [dict values [leaf_means $pix_root]]
puts [format "cts: clk_pix leaves balanced, mean arrivals %.1f to %.1f ps" [tcl::mathfunc::min {*}$values] \
  [tcl::mathfunc::max {*}$values]]

# Scan clock for the clk_fab tree
# In shift mode the clock mux passes clk_pix to the clk_fab tree. Taken from the clk_pix pin, it
# would reach the east end hundreds of picoseconds after the clk_pix registers there. The mux
# takes it instead from the clk_pix tree net near it whose arrival, plus a buffer and the clk_fab
# tree, comes closest to the clk_pix registers' mean arrival.
set mux [$block findInst $scan_clock_mux]
set mux_box [$mux getBBox]
set pix_means [group_means [sink_groups [[$block findBTerm clk_pix] getNet] [$block findNet clk_pix_regs]]]
set pix_target [expr {[tcl::mathfunc::max {*}[dict values $pix_means]]}]
set fab_means [group_means [sink_groups [[$mux findITerm Y] getNet] [$block findNet clk_fab_tree_regs]]]
set fab_latency [expr {[tcl::mathfunc::max {*}[dict values $fab_means]]}]
set wanted [expr {$pix_target - $fab_latency - $cts_balance_step_ps}]
proc ungated_buffers {root} {
  set buffers {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getIoType] eq "INPUT" && [string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $buffers
}
set best NULL
set best_cost inf
foreach inst [ungated_buffers [[$block findBTerm clk_pix] getNet]] {
  if {$inst eq $mux} {
    continue
  }
  set box [$inst getBBox]
  set distance [expr {(abs([$box xMin] - [$mux_box xMin]) + abs([$box yMin] - [$mux_box yMin])) / double($dbu)}]
  if {$distance > $cts_mux_reach_um} {
    continue
  }
  if {[catch {pin_arrival [$inst findITerm Y]} arrival]} {
    continue
  }
  set cost [expr {abs($arrival - $wanted)}]
  if {$cost < $best_cost} {
    set best_cost $cost
    set best $inst
    set best_arrival $arrival
  }
}
if {$best eq "NULL"} {
  error "cts: no clk_pix tree buffer within $cts_mux_reach_um um of the clock mux"
}
set test_pin [$mux findITerm A1]
$test_pin disconnect
set scan_buffer [odb::dbInst_create $block [$db findMaster $balance_buffer] scan_clock_buffer]
set scan_net [odb::dbNet_create $block scan_clock]
$scan_net setSigType CLOCK
[$scan_buffer findITerm A] connect [[$best findITerm Y] getNet]
[$scan_buffer findITerm Y] connect $scan_net
$test_pin connect $scan_net
$scan_buffer setLocation [$mux_box xMin] [$mux_box yMin]
$scan_buffer setPlacementStatus PLACED
puts [format "cts: clock mux test input on %s (arrival %.1f ps, wanted %.1f: clk_pix sinks %.1f, clk_fab tree %.1f)" \
  [[[$best findITerm Y] getNet] getName] $best_arrival $wanted $pix_target $fab_latency]

detailed_placement
estimate_parasitics -placement
report_clock_skew > $report_dir/4_cts_skew_balanced.txt
stage_report 4_cts_tree

# Repair at SS and FF
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $cts_setup_margin_ps -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
repair_timing -hold -hold_margin $cts_hold_margin_ps

# Shift-mode hold
# The scan paths and the clk_pix paths into the clk_fab tree are only seen when scan_en is free
# and test_mode routes clk_pix through the clock mux. Hold does not depend on the period, so
# the functional clock stands in for the shift clock while hold is repaired. Its 1 ns setup check
# keeps the repair within the crossings' 1 ns bound too.
unset_case_analysis [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
repair_timing -hold -hold_margin $cts_hold_margin_ps
report_checks -path_delay min -group_path_count 5 > $report_dir/4_cts_shift_hold.txt
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

repair_timing -setup -setup_margin $cts_setup_margin_ps -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
repair_timing -hold -hold_margin $cts_hold_margin_ps

# Legalization
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# Reports and a placement-estimate SPEF for the first skew measurement
stage_report 4_cts
report_clock_skew > $report_dir/4_cts_skew.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > $report_dir/4_cts_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report_dir/4_cts_hold.txt
write_db $build_dir/4_cts.odb
estimate_parasitics -placement -spef_file $build_dir/4_cts.spef
