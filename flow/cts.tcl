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

# Tree
set buffer_list {}
foreach size $cts_buffer_sizes {
  lappend buffer_list BUFx${size}_ASAP7_75t_$primary_tag
}
clock_tree_synthesis -buf_list $buffer_list -root_buf BUFx${cts_root_size}_ASAP7_75t_$primary_tag \
  -sink_clustering_enable -apply_ndr none
repair_clock_nets

# SRAM leaf buffers
# Each macro gets a buffer of its own beside its clock pin, fed from the net that feeds the
# nearest leaf buffer of the register tree below the same clock net, so that it sits at the
# depth of the registers. Only buffers are followed, never a clock gate.
proc is_register_pin {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![string match ICG* [$master getName]]
    && ![$master isBlock]}]
}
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
