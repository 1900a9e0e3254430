# Spare cells: clusters in free sites of the signed block of release 2.2, tied off, with the spare
# flops on clk_pix leaves
source flow/settings.tcl
source flow/settings/eco.tcl
source flow/settings/dark_eco.tcl
source flow/settings/spare_eco.tcl
source flow/reports.tcl
source flow/access_landings.tcl
source scripts/wire_shapes.tcl
source scripts/dark_eco_procs.tcl
source scripts/spare_procs.tcl
set_thread_count $spare_thread_count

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
set start $::env(SPARE_START)
set spare_dir $::env(SPARE_DIR)
set eco_name 9_spare
set eco_out $spare_dir/$eco_name
set report_dir $spare_dir/reports
file mkdir $report_dir
read_db $start.odb

set_platform_rc
foreach corner {SS FF} {
  read_spef -corner $corner $start.spef
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_dont_use $dont_use_repair
set padded [apply_padding]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
stage_report ${eco_name}_before

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
remove_fillers
global_route -start_incremental

set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [placement $inst]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Nets near the worst slack
# Every net on a path within the keep margins of the worst setup slack at SS or the worst hold
# slack at FF, in functional mode, keeps its M2 wires clear of spare cells.
set critical [dict create]
foreach {delay corner keep} [list max SS $spare_setup_keep_ps min FF $spare_hold_keep_ps] {
  set worst [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack -group_path_count 1]
  set limit [expr {[sta::time_sta_ui [[lindex $worst 0] slack]] + $keep}]
  set paths [find_timing_paths -path_delay $delay -corner $corner -slack_max $limit \
    -group_path_count 1000000 -endpoint_path_count 1]
  set before [dict size $critical]
  foreach path $paths {
    foreach point [get_property $path points] {
      set iterm [sta::sta_to_db_pin [get_property $point pin]]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        dict set critical [[$iterm getNet] getName] 1
      }
    }
  }
  puts [format "spare_eco: %d paths within %.1f ps of the worst %s slack at %s, %d nets" [llength $paths] \
    $keep [expr {$delay eq "max" ? "setup" : "hold"}] $corner [expr {[dict size $critical] - $before}]]
}

# Dump for the plan
set dump_file $spare_dir/spare_dump.txt
set dump [open $dump_file w]
puts $dump "setting dbu $dbu"
foreach name {full_plan_um gate_plan_um full_reach_um gate_reach_um gate_registers_max leaf_drive_min
              leaf_sinks_max leaf_slew_plan_ps flop_leaf_um leaf_partner_um} {
  puts $dump "setting $name [set spare_$name]"
}
puts $dump "setting full_mix $spare_full_mix"
puts $dump "setting gate_mix $spare_gate_mix"
puts $dump "setting masters $spare_masters"
set padded_names [padded_masters]
dict for {kind name} $spare_masters {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spare_eco: no master $name for $kind"
  }
  puts $dump "master $name [$master getWidth] [$master getHeight] [expr {$name in $padded_names}]"
}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set site [$row getSite]
  puts $dump "row $x $y [$site getWidth] [$row getSiteCount] [$row getOrient]"
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $dump "block [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
set registers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    puts $dump "block [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    continue
  }
  set name [$master getName]
  puts $dump "cell [$inst getName] $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]\
    [expr {$name in $padded_names}]"
  if {[string match SDFH* $name] || [string match DFF* $name] || [string match DLL* $name]} {
    set clock [[$inst findITerm CLK] getNet]
    set gate [expr {$clock eq "NULL" ? "-" : [clock_gate_of $clock]}]
    lassign [inst_center $inst] x y
    puts $dump "register [$inst getName] $x $y $gate"
    incr registers
  }
}
set leaf_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [leaf_sinks $net] == 0} {
    continue
  }
  set driver [leaf_driver $net]
  set master [[$driver getMaster] getName]
  set strength 0
  regexp {^BUFx([0-9]+)} $master -> strength
  lassign [inst_center $driver] x y
  puts $dump [format "leaf %s %s %s %d %d %d %d %.2f %s %s" [$net getName] [$driver getName] $master $strength \
    $x $y [leaf_sinks $net] [leaf_slew_ps $net] [clock_gate_of $net] [join [clock_roots $net] +]]
  incr leaf_count
}
set shape_count 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  if {[$net getSigType] eq "CLOCK"} {
    set flag clock
  } elseif {[dict exists $critical [$net getName]]} {
    set flag critical
  } else {
    set flag other
  }
  foreach shape [wire_shapes [$net getWire]] {
    if {[lindex $shape 0] eq "M2"} {
      puts $dump "m2 $flag [$net getName] [lrange $shape 1 4]"
      incr shape_count
    }
  }
}
puts $dump "end"
close $dump
puts "spare_eco: dump of $registers registers, $leaf_count clock leaves and $shape_count M2 shapes"

# Plan
set plan_file $spare_dir/spare_plan.txt
if {[catch {exec python3 scripts/spare_plan.py $dump_file $plan_file $report_dir/spare_plan.txt} output]} {
  puts $output
  error "spare_eco: the plan failed"
}
puts $output

# Cells
set new_insts {}
set ties [dict create]
set file [open $plan_file]
set lines [split [string trim [read $file]] "\n"]
close $file
set cut_nets {}
foreach line $lines {
  if {[string index $line 0] eq "#"} {
    continue
  }
  set fields [regexp -all -inline {\S+} $line]
  if {[lindex $fields 0] eq "cut"} {
    lappend cut_nets [lindex $fields 1]
    continue
  }
  lassign $fields record name master_name x y orient leaf
  set master [$db findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "spare_eco: could not create $name"
  }
  $inst setSourceType NETLIST
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend new_insts [list $inst $leaf]
  if {![regexp {^spare_([fg][0-9]+)_([a-z0-9]+)_[0-9]+$} $name -> cluster kind]} {
    error "spare_eco: $name is not a spare cell name"
  }
  if {$kind eq "tie"} {
    set net [odb::dbNet_create $block spare_${cluster}_tie]
    [$inst findITerm L] connect $net
    dict set ties $cluster $net
  }
}

# Ties and clock pins
# Every input but a flop's clock goes to its cluster's tie net, and every output stays open.
set clock_leaves [dict create]
foreach entry $new_insts {
  lassign $entry inst leaf
  regexp {^spare_([fg][0-9]+)_} [$inst getName] -> cluster
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
      continue
    }
    if {[$mterm getName] eq "CLK"} {
      set net [$block findNet $leaf]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        error "spare_eco: no clock leaf $leaf for [$inst getName]"
      }
      $iterm connect $net
      dict incr clock_leaves $leaf
    } else {
      $iterm connect [dict get $ties $cluster]
    }
  }
}
puts "spare_eco: [llength $new_insts] spare cells in [dict size $ties] clusters,\
  [dict size $clock_leaves] clock leaves take spare flops"

# The plan's sites are legal, so legalization with every start cell locked must move none.
set planned [dict create]
foreach entry $new_insts {
  set inst [lindex $entry 0]
  dict set planned [$inst getName] [$inst getLocation]
}
legalize_new_cells $block $placed_before
set moved 0
foreach entry $new_insts {
  set inst [lindex $entry 0]
  if {[$inst getLocation] ne [dict get $planned [$inst getName]]} {
    incr moved
    puts "spare_eco: legalization moved [$inst getName] from [dict get $planned [$inst getName]] to [$inst getLocation]"
    # The plan's cut nets are those over the flops' planned sites.
    if {[$inst findITerm CLK] ne "NULL"} {
      error "spare_eco: legalization moved the spare flop [$inst getName]"
    }
  }
}
puts "spare_eco: legalization moved $moved spare cells"

# Each spare flop must stand by its leaf buffer.
set farthest 0
foreach entry $new_insts {
  set inst [lindex $entry 0]
  if {[$inst findITerm CLK] eq "NULL"} {
    continue
  }
  lassign [inst_center $inst] x y
  lassign [inst_center [leaf_driver [[$inst findITerm CLK] getNet]]] leaf_x leaf_y
  set farthest [expr {max($farthest, abs($leaf_x - $x) + abs($leaf_y - $y))}]
}
set farthest_um [expr {double($farthest) / $dbu}]
puts [format "spare_eco: spare flops lie at most %.2f um from their leaf buffers" $farthest_um]
if {$farthest_um > $spare_flop_leaf_um} {
  error "spare_eco: a spare flop lies [format %.2f $farthest_um] um from its leaf buffer"
}

# Estimate before the route
# Placement estimates on every net, since the extracted parasitics would give the changed leaves
# their old wires
estimate_parasitics -placement
set file [open $report_dir/${eco_name}_leaves_estimate.txt w]
set worst_leaf 0.0
dict for {name count} $clock_leaves {
  set net [$block findNet $name]
  set slew [leaf_slew_ps $net]
  set worst_leaf [expr {max($worst_leaf, $slew)}]
  puts $file [format "leaf %s sinks %d spare %d slew_ss_ps %.1f" $name [leaf_sinks $net] $count $slew]
}
close $file
puts [format "spare_eco: worst slew on a leaf with spare flops %.1f ps at SS on the estimate" $worst_leaf]
stage_report ${eco_name}_estimate
write_db ${eco_out}_placed.odb
if {[info exists ::env(SPARE_STOP)] && $::env(SPARE_STOP) eq "placed"} {
  exit
}

# Route
# The changed leaves lose their wires. The tie nets and leaves are routed globally on M2 and M3,
# so that the ties stay inside their clusters.
set changed_nets [changed_nets $block $pins_before]
set rerouted 0
dict for {name value} $changed_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    if {[$net getWireType] eq "FIXED"} {
      error "spare_eco: the edit changed the FIXED net $name"
    }
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "spare_eco: [dict size $changed_nets] nets changed, $rerouted wires destroyed"
set_routing_layers -signal $spare_route_layers -clock $clock_layers
global_route -end_incremental

# Nets whose M2 wires run over a spare flop's M2 pins are routed again, with the kept wires that a
# router worker left cut on a pin, on the ECO's signal layers of release 2.2. The router starts
# on the block's own range, which reaches every macro pin.
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental
set decoder [odb::dbWireDecoder]
set cut_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getWireType] eq "FIXED"} {
    continue
  }
  foreach cut [wire_cuts $decoder [$net getWire]] {
    set pin [pin_at $net {*}$cut]
    if {$pin ne ""} {
      puts "spare_eco: [$net getName] is cut at $cut on $pin"
      odb::dbWire_destroy [$net getWire]
      incr cut_wires
      break
    }
  }
}
set cut_count 0
foreach name $cut_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net getWireType] eq "FIXED"} {
    error "spare_eco: the plan cuts $name, which is not a routed signal net"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cut_count
  }
}
puts "spare_eco: [llength $cut_nets] nets cut by spare flops, $cut_count of their wires and $cut_wires wires cut on a pin destroyed"
set_routing_layers -signal $spare_cut_layers -clock $clock_layers
global_route -end_incremental
set_routing_layers -signal $signal_layers -clock $clock_layers
check_fixed_wires $block

set output [detailed_route_checked $block $report_dir/${eco_name}_drc.rpt]
check_fixed_wires $block

# The routed database. The tie nets are finished in a new process (flow/spare_finish.tcl), since a
# second detailed route in this process left every tie net above M3 with the same covers with which
# a new process left none.
write_db ${eco_out}_routed.odb
