# Dark-site ECO: the added logic as new cells on the signed block of release 2.1
source flow/settings.tcl
source flow/settings/eco.tcl
source flow/settings/dark_eco.tcl
source flow/reports.tcl
source flow/access_landings.tcl
source scripts/wire_shapes.tcl
source scripts/dark_eco_procs.tcl
set_thread_count $dark_thread_count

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
set start $::env(DARK_START)
set eco_dir $::env(ECO_DIR)
set eco_name 8_dark
set eco_out $eco_dir/$eco_name
set report_dir $eco_dir/reports
file mkdir $report_dir
read_db $start.odb

# Parasitics before the constraints, as in the timing ECO
set_platform_rc
foreach corner {SS FF} {
  read_spef -corner $corner $start.spef
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_dont_use $dont_use_repair
apply_padding
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
stage_report ${eco_name}_before

set db [ord::get_db]
set block [ord::get_db_block]
remove_fillers
global_route -start_incremental

# State before the edit
set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [placement $inst]
}
set pins_before [dict create]
set dont_touch_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
  if {[$net isDoNotTouch]} {
    dict set dont_touch_before [$net getName] 1
  }
}

# Taps on the frozen netlist
source $eco_dir/dark_cells.tcl
set tapped [dict create]
set anchors [dict create]
set driven [dict create]
foreach {port kind register} $dark_taps {
  set inst [$block findInst $register]
  if {$inst eq "NULL"} {
    error "dark_eco: no register $register for port $port"
  }
  switch $kind {
    qn {
      set net [[$inst findITerm QN] getNet]
    }
    d {
      set net [[$inst findITerm D] getNet]
    }
    d_pin {
      dict set driven $port [$inst findITerm D]
      dict set anchors $port [inst_center $inst]
      continue
    }
    default {
      error "dark_eco: tap kind $kind of $port"
    }
  }
  if {$net eq "NULL"} {
    error "dark_eco: $register has no net at its $kind pin"
  }
  dict set tapped $port $net
  dict set anchors $port [inst_center $inst]
}

# Tap buffers
# Each tapped net gets one buffer by its register, which drives every new load, so that a frozen
# net takes one small pin and no long wire. Without them the reset register's net took the reset
# of 32 new flops and the first trial lost 12 ps of setup on the reset path into a memory gate.
set tap_master [$db findMaster $dark_tap_buffer]
set tap_buffers {}
set tap_count 0
dict for {port net} $tapped {
  set buffer [odb::dbInst_create $block $tap_master dark_eco_tap_$tap_count]
  incr tap_count
  $buffer setSourceType NETLIST
  [$buffer findITerm A] connect $net
  set buffered [odb::dbNet_create $block dark_eco.tap.[string map {[ \[ ] \]} $port]]
  [$buffer findITerm Y] connect $buffered
  dict set tapped $port $buffered
  dict set tap_buffers $buffer [dict get $anchors $port]
}

# Nets of the added logic
set clock_ports [dict keys $dark_clock_gates]
set net_of_bit [dict create]
set port_of_bit [dict create]
foreach entry $dark_ports {
  lassign $entry bit name direction
  dict set port_of_bit $bit $name
  if {$name in $clock_ports} {
    continue
  }
  if {$direction eq "input"} {
    if {![dict exists $tapped $name]} {
      error "dark_eco: input $name of the added logic has no tap"
    }
    dict set net_of_bit $bit [dict get $tapped $name]
  } else {
    if {![dict exists $driven $name]} {
      error "dark_eco: output $name of the added logic drives no register"
    }
    # Brackets are escaped as the frozen netlist has them, so that a written netlist names each
    # net as one identifier and not as a bit of a bus.
    set net [odb::dbNet_create $block dark_eco.[string map {[ \\[ ] \\]} $name]]
    dict set net_of_bit $bit $net
  }
}
foreach {bit name} $dark_net_names {
  if {![dict exists $net_of_bit $bit]} {
    dict set net_of_bit $bit [odb::dbNet_create $block dark_eco.[register_name $name]]
  }
}

# Cells
# Flops come as scan flops. Their clock, scan input and scan enable are connected below.
set scan_master [$db findMaster $dark_scan_flop]
set new_insts {}
set new_flops {}
set clock_port_of [dict create]
foreach entry $dark_cells {
  lassign $entry label master_name pins
  if {[string match DFFHQN* $master_name]} {
    set master $scan_master
    set name [register_name $label]
  } else {
    set master [$db findMaster $master_name]
    set name $label
  }
  if {$master eq "NULL"} {
    error "dark_eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "dark_eco: could not create $name"
  }
  $inst setSourceType NETLIST
  lappend new_insts $inst
  foreach {pin direction bit} $pins {
    if {[dict exists $port_of_bit $bit] && [dict get $port_of_bit $bit] in $clock_ports} {
      dict set clock_port_of $inst [dict get $port_of_bit $bit]
      continue
    }
    if {![dict exists $net_of_bit $bit]} {
      dict set net_of_bit $bit [odb::dbNet_create $block dark_eco.net_$bit]
    }
    [$inst findITerm $pin] connect [dict get $net_of_bit $bit]
  }
  if {$master eq $scan_master} {
    if {![dict exists $clock_port_of $inst]} {
      error "dark_eco: flop $name has no clock port"
    }
    lappend new_flops $inst
  }
}

# Frozen registers driven by the added logic
foreach entry $dark_ports {
  lassign $entry bit name direction
  if {$direction eq "output"} {
    set iterm [dict get $driven $name]
    $iterm disconnect
    $iterm connect [dict get $net_of_bit $bit]
  }
}
puts "dark_eco: [llength $new_insts] cells of the added logic, [llength $new_flops] of them flops,\
  and [dict size $tap_buffers] tap buffers"

# Placement
# Each new cell goes to the mean position of the pins that it connects to, frozen registers and tap
# buffers where they stand and new cells where the last pass put them. A frozen pin weighs more
# than a new one, so that logic stays by the registers that it taps and the long wires fall on the
# new nets. Each flop then takes a clock leaf near that position and moves to the leaf, the logic
# is spread again around the flops, and legalization moves every new cell into the nearest free
# sites. No frozen cell moves.
set position [dict create]
set core [$block getCoreArea]
set middle [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
foreach inst $new_insts {
  dict set position $inst $middle
}
set anchored [dict create]
dict for {buffer anchor} $tap_buffers {
  dict set position $buffer $anchor
  dict set anchored $buffer 1
}
set position [spread_cells $new_insts $position $anchored $dark_placement_passes $dark_anchor_weight]

# Clock leaves by gate
# A flop takes the nearest leaf of its gate that has room, counted in sinks of that leaf. The leaf
# must also have drive to spare: a buffer of at least x4 whose sinks see no more than the slew
# limit of the settings at SS. A light leaf on a small buffer went from 45 to 106 ps with two more
# flops, and a flop 240 um from its leaf gave 219 ps, in the first trials of this stage.
set leaves [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [leaf_sinks $net] == 0} {
    continue
  }
  set driver [[leaf_driver $net] getMaster]
  if {![regexp {^BUFx([0-9]+)} [$driver getName] -> strength] || $strength < $dark_leaf_drive_min} {
    continue
  }
  if {[leaf_slew_ps $net] > $dark_leaf_slew_max_ps} {
    continue
  }
  dict lappend leaves [clock_gate_of $net] $net
}
set added_sinks [dict create]
foreach inst $new_flops {
  set port [dict get $clock_port_of $inst]
  set gate [dict get $dark_clock_gates $port]
  if {![dict exists $leaves $gate]} {
    error "dark_eco: no clock leaf under gate $gate for $port"
  }
  lassign [dict get $position $inst] x y
  set best NULL
  set best_distance 0
  foreach net [dict get $leaves $gate] {
    set added [expr {[dict exists $added_sinks $net] ? [dict get $added_sinks $net] : 0}]
    if {[leaf_sinks $net] + $added >= $dark_leaf_sinks_max || $added >= $dark_leaf_added_max} {
      continue
    }
    lassign [inst_center [leaf_driver $net]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "dark_eco: every leaf under gate $gate is full"
  }
  [$inst findITerm CLK] connect $best
  dict incr added_sinks $best
  dict set position $inst [inst_center [leaf_driver $best]]
  dict set anchored $inst 1
}
puts "dark_eco: [dict size $added_sinks] clock leaves take new flops"

set logic {}
foreach inst $new_insts {
  if {![dict exists $anchored $inst]} {
    lappend logic $inst
  }
}
set position [spread_cells $logic $position $anchored $dark_placement_passes $dark_anchor_weight]
foreach inst [concat $new_insts [dict keys $tap_buffers]] {
  lassign [dict get $position $inst] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
legalize_new_cells $block $placed_before

# Every new flop must end up near its leaf, or its clock wire would spoil the leaf's slew.
set farthest 0
foreach inst $new_flops {
  lassign [inst_center $inst] x y
  lassign [inst_center [leaf_driver [[$inst findITerm CLK] getNet]]] leaf_x leaf_y
  set farthest [expr {max($farthest, abs($leaf_x - $x) + abs($leaf_y - $y))}]
}
set farthest_um [expr {double($farthest) / [$block getDbUnitsPerMicron]}]
puts [format "dark_eco: new flops lie at most %.1f um from their leaf buffers" $farthest_um]
if {$farthest_um > $dark_leaf_distance_max_um} {
  error "dark_eco: a new flop lies [format %.1f $farthest_um] um from its leaf buffer"
}

# Scan chains
# Each new flop goes between two neighbours of one chain on its clk_pix part, where the detour is
# shortest, and takes the scan enable of the flop after it. No flop goes after a synchronizer's
# first stage, so the stages stay in order.
set chains [read_scan_order $block [file dirname $start]/reports/scan_order.txt]
set candidates {}
foreach inst $new_flops {
  lassign [inst_center $inst] x y
  dict for {chain order} $chains {
    set lockup_net [$block findNet scan_lockup_${chain}_out]
    if {$lockup_net eq "NULL"} {
      error "dark_eco: chain $chain has no lockup latch output"
    }
    set best ""
    for {set index 0} {$index < [llength $order] - 1} {incr index} {
      set previous [lindex $order $index]
      set next [lindex $order [expr {$index + 1}]]
      if {[[$next findITerm SI] getNet] eq $lockup_net} {
        break
      }
      if {[regexp {\.stage1\$} [$previous getName]]} {
        continue
      }
      lassign [inst_center $previous] previous_x previous_y
      lassign [inst_center $next] next_x next_y
      set cost [expr {abs($previous_x - $x) + abs($previous_y - $y) + abs($next_x - $x) + abs($next_y - $y)
        - abs($previous_x - $next_x) - abs($previous_y - $next_y)}]
      lappend candidates [list $cost $inst $chain $index]
    }
  }
}
set chain_added [dict create]
set flop_done [dict create]
set link_used [dict create]
set insertions {}
foreach candidate [lsort -integer -index 0 $candidates] {
  lassign $candidate cost inst chain index
  if {[dict exists $flop_done $inst] || [dict exists $link_used "$chain $index"]} {
    continue
  }
  if {[dict exists $chain_added $chain] && [dict get $chain_added $chain] >= $dark_chain_added_max} {
    continue
  }
  dict set flop_done $inst 1
  dict set link_used "$chain $index" 1
  dict incr chain_added $chain
  lappend insertions [list $chain $index $inst $cost]
}
if {[dict size $flop_done] != [llength $new_flops]} {
  error "dark_eco: [expr {[llength $new_flops] - [dict size $flop_done]}] new flops found no place in a chain"
}
foreach insertion [lsort -integer -decreasing -index 1 $insertions] {
  lassign $insertion chain index inst cost
  set order [dict get $chains $chain]
  set next [lindex $order [expr {$index + 1}]]
  # The link into the next flop often is the previous flop's functional output. It keeps its
  # length and ends on a buffer by the next flop, which drives the new flop's scan input, so that
  # no functional net takes the detour. Without it a calibration register's output took a scan
  # input 73 um away, and its path lost 23 ps of setup in the trial dark-4.
  set next_scan_in [$next findITerm SI]
  set link [$next_scan_in getNet]
  set buffer [odb::dbInst_create $block $tap_master dark_eco_scan_${chain}_$index]
  $buffer setSourceType NETLIST
  lassign [inst_center $next] x y
  $buffer setLocation [expr {$x - [$tap_master getWidth] / 2}] [expr {$y - [$tap_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  $next_scan_in disconnect
  $next_scan_in connect [[$inst findITerm QN] getNet]
  [$buffer findITerm A] connect $link
  set buffered [odb::dbNet_create $block dark_eco.scan_${chain}_$index]
  [$buffer findITerm Y] connect $buffered
  [$inst findITerm SI] connect $buffered
  # The scan enable trees are dont_touch from the stitching stage on, and are opened only to
  # take the new load.
  set scan_enable [[$next findITerm SE] getNet]
  set held [$scan_enable isDoNotTouch]
  $scan_enable setDoNotTouch 0
  [$inst findITerm SE] connect $scan_enable
  $scan_enable setDoNotTouch $held
  dict set chains $chain [linsert $order [expr {$index + 1}] $inst]
}
puts "dark_eco: new flops by chain: [lsort -integer -index 0 -stride 2 $chain_added]"

legalize_new_cells $block $placed_before

# The chains as the netlist now has them, traced from scan_out to scan_in, for the scan checks
set lengths [write_scan_reports $block $scan_chains $report_dir]
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
set expected [expr {[llength [concat {*}[dict values [read_scan_order $block [file dirname $start]/reports/scan_order.txt]]]] + [llength $new_flops]}]
if {$spread > 1 || [tcl::mathop::+ {*}$lengths] != $expected} {
  error "dark_eco: chain lengths $lengths, spread $spread, [tcl::mathop::+ {*}$lengths] flops of $expected"
}
puts "dark_eco: chain lengths $lengths"

# Repair of the changed nets
# Every frozen cell and every net that the edit did not touch is held, so repair may size the new
# cells and buffer their nets only.
# A frozen cell on a changed net stays free, since the repair can place a buffer before a load pin
# only where that cell is free. Any change of its size is reported and counted at sign-off.
set changed_nets [changed_nets $block $pins_before]
set masters_before [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed_before $name]} {
    continue
  }
  dict set masters_before $name [[$inst getMaster] getName]
  set free 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $changed_nets [$net getName]] && [$net getSigType] ne "CLOCK"
        && ![dict exists $dont_touch_before [$net getName]]} {
      set free 1
      break
    }
  }
  $inst setDoNotTouch [expr {!$free}]
}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $changed_nets [$net getName]]} {
    $net setDoNotTouch 1
  }
}
# The scan enable trees stay as the stitching stage left them, new loads and all.
dict for {name value} $dont_touch_before {
  [$block findNet $name] setDoNotTouch 1
}
# Placement estimates for the new and changed nets, extracted parasitics for the rest
# The start's parasitics name pins that the edit moved to new nets, one warning each.
estimate_parasitics -placement
suppress_message STA 1651
foreach corner {SS FF} {
  read_spef -corner $corner $start.spef
}
unsuppress_message STA 1651
report_dark_paths $new_insts $report_dir/${eco_name}_estimate.txt

# The new nets are repaired on placement estimates, which in run dark-5 left a hold multiplexer
# 155 um from its flop at 320.6 ps of slew after routing, over the 320 ps of the Liberty. The
# margins make up for wires that the route makes longer than the estimate.
repair_design -slew_margin $dark_slew_margin_pct -cap_margin $dark_cap_margin_pct
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_case_analysis 1 [get_ports test_mode]
source /opt/signoff/sdc.tcl
set shift_edge [at_mean_arrival clk_pix]
set_input_delay {*}$shift_edge -min 0 [get_ports scan_en]
set_input_delay {*}$shift_edge -min 0 -add_delay [get_ports {scan_in* pix_valid pix_type* pix_data* out_ready}]
repair_timing -hold -hold_margin $dark_shift_hold_margin_ps
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Setup is repaired only where a path through the new cells needs it. A frozen path a little under
# the margin in this estimate is signed at release 2.1 and has no free cell to work on.
lassign [report_dark_paths [new_cells $block $placed_before] $report_dir/${eco_name}_hold_repaired.txt] \
  setup_worst hold_worst
if {[lindex $setup_worst 2] ne "none" && [lindex $setup_worst 2] < $dark_setup_margin_ps} {
  repair_timing -setup -setup_margin $dark_setup_margin_ps -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
}
repair_timing -hold -hold_margin $dark_hold_margin_ps

# A frozen cell keeps its footprint: a size that the repair changed goes back, and a Vt swap stays.
set resized 0
set restored 0
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    continue
  }
  set before [$db findMaster [dict get $masters_before $name]]
  set after [$inst getMaster]
  if {$after eq $before} {
    continue
  }
  if {[footprint $after] eq [footprint $before]} {
    puts "dark_eco: Vt swap of $name from [$before getName] to [$after getName]"
    incr resized
  } else {
    puts "dark_eco: size of $name restored to [$before getName] from [$after getName]"
    $inst swapMaster $before
    incr restored
  }
}
puts "dark_eco: $resized frozen cells swapped in Vt, $restored restored to their size"
foreach net [$block getNets] {
  $net setDoNotTouch [dict exists $dont_touch_before [$net getName]]
}
legalize_new_cells $block $placed_before
report_dark_paths [new_cells $block $placed_before] $report_dir/${eco_name}_repaired.txt
write_db ${eco_out}_placed.odb
if {[info exists ::env(DARK_STOP)] && $::env(DARK_STOP) eq "placed"} {
  exit
}

# Changed nets lose their wires and are routed again
set changed_nets [changed_nets $block $pins_before]
set rerouted 0
dict for {name value} $changed_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    if {[$net getWireType] eq "FIXED"} {
      error "dark_eco: the edit changed the FIXED net $name"
    }
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
set decoder [odb::dbWireDecoder]
set cut_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getWireType] eq "FIXED"} {
    continue
  }
  foreach cut [wire_cuts $decoder [$net getWire]] {
    set pin [pin_at $net {*}$cut]
    if {$pin ne ""} {
      puts "dark_eco: [$net getName] is cut at $cut on $pin"
      odb::dbWire_destroy [$net getWire]
      incr cut_wires
      incr rerouted
      break
    }
  }
}
puts "dark_eco: [llength [new_cells $block $placed_before]] cells new after repair,\
  [dict size $changed_nets] nets changed, $rerouted wires destroyed ($cut_wires cut on a pin)"
# The ECO's nets keep below the clock trunks and spines on M6 and M7. New wires beside them in
# the trial dark-4 raised the slew on a level-1 clock net from 58.7 to 61.2 ps at SS.
# Only the global route takes the lower range. The detailed router follows its guides and keeps
# the block's range, so that it reads the kept wires above as it did before.
set_routing_layers -signal $dark_signal_layers -clock $clock_layers
global_route -end_incremental
set_routing_layers -signal $signal_layers -clock $clock_layers
check_fixed_wires $block

set output [detailed_route_checked $block $report_dir/${eco_name}_drc.rpt]
check_fixed_wires $block

# Access beside the clock wires, as in the timing ECO
set clock_names {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWireType] eq "FIXED"} {
    lappend clock_names [$net getName]
  }
}
check_used_access_pads $block $clock_names $report_dir/${eco_name}_access.txt ${eco_out}_rejected.odb

# Filler and deliverables
set fillers {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    foreach pattern $filler_cells {
      if {[string match $pattern [$master getName]]} {
        lappend fillers [$master getName]
      }
    }
  }
}
filler_placement [lsort -unique $fillers]
global_connect
check_placement -verbose
write_db $eco_out.odb
write_def $eco_out.def
set physical_cells {}
foreach lib [$db getLibs] {
  foreach cell [$lib getMasters] {
    if {[$cell getType] in {CORE_SPACER CORE_WELLTAP} || [string match FILLER* [$cell getName]]} {
      lappend physical_cells [$cell getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $eco_out.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_out.spef
foreach corner {SS FF} {
  read_spef -corner $corner $eco_out.spef
}
stage_report $eco_name

# Clock slew at SS on the extracted wires, as the timing ECO checks it before its repairs
lassign [worst_clock_slew $block] slew net
puts [format "dark_eco: worst clock slew %.1f ps at SS on %s (limit %.1f ps)" $slew $net $eco_clock_slew_limit_ps]
if {$slew > $eco_clock_slew_limit_ps} {
  error "dark_eco: clock slew over the limit on $net"
}
report_dark_paths [new_cells $block $placed_before] $report_dir/${eco_name}_routed.txt
set file [open $report_dir/${eco_name}_corners.txt w]
foreach corner {SS FF} {
  foreach {kind delay} {setup max hold min} {
    foreach clock [all_clocks] {
      set paths [find_timing_paths -path_delay $delay -corner $corner -path_group [get_name $clock] \
        -group_path_count 1]
      if {[llength $paths]} {
        puts $file [format "%s_%s_%s_ps %.1f" $kind [get_name $clock] $corner \
          [sta::time_sta_ui [[lindex $paths 0] slack]]]
      }
    }
  }
}
close $file
