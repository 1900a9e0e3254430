# Spare cells of release 2.3 on the ECO database
# Usage: env ODB=build/spare/9_spare.odb SPEF=build/spare/9_spare.spef BUILD_DIR=build/spare \
#          [SPARE_ITEMS="leaf chain"] openroad -no_init -exit scripts/check_spares.tcl

# A Tcl error still ends in a verdict
if {![info exists spares_checking]} {
  set spares_checking 1
  if {[catch {source [info script]} message]} {
    puts "spares: FAIL run: $message"
    puts "spares: FAIL"
    exit 1
  }
  exit 0
}

# Inputs
# BUILD_DIR is required, so that the reports never land in the base's build folder.
foreach name {ODB SPEF BUILD_DIR} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
source flow/settings.tcl
source flow/settings/spare_eco.tcl
source scripts/dark_eco_procs.tcl
source scripts/wire_shapes.tcl
set chain_report $report_dir/scan_chains.txt
foreach file [list $::env(ODB) $::env(SPEF) $sdc_file $chain_report] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}
puts "spares: database $::env(ODB), parasitics $::env(SPEF), chain report $chain_report"

foreach lib [concat $cell_libs(SS) $macro_libs] {
  read_liberty $lib
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SPARE_ITEMS limits the verdict to the items named, so that a planted fault shows under its own
# item while another item still fails on the clean database. Every item is still printed.
set judged {}
if {[info exists ::env(SPARE_ITEMS)]} {
  set judged $::env(SPARE_ITEMS)
  foreach item $judged {
    if {$item ni {mix floating_input functional_net chain leaf leaf_room reach_full reach_gate tie_layers}} {
      error "SPARE_ITEMS names no item $item"
    }
  }
}
set failed {}
proc verdict {item problems summary} {
  if {[llength $::judged] && $item ni $::judged} {
    puts "spares: not judged $item: [expr {[llength $problems] ? "[llength $problems] cases" : $summary}]"
    return
  }
  if {![llength $problems]} {
    puts "spares: PASS $item: $summary"
    return
  }
  lappend ::failed $item
  if {[llength $problems] == 1} {
    puts "spares: FAIL $item: [lindex $problems 0]"
    return
  }
  puts "spares: FAIL $item: [llength $problems] cases, [join [lrange $problems 0 2] {; }]"
  foreach problem [lrange $problems 3 19] {
    puts "  $problem"
  }
  if {[llength $problems] > 20} {
    puts "  and [expr {[llength $problems] - 20}] more"
  }
}

proc center_um {inst} {
  lassign [inst_center $inst] x y
  list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]
}
proc signal_iterms {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend iterms $iterm
    }
  }
  return $iterms
}
proc has_source {net} {
  if {[net_driver $net] ne "NULL"} {
    return 1
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return 1
    }
  }
  return 0
}

# Spare cells and registers
# Registers are every other flop and latch, the ECO's own flops and the lockup latches included.
set clusters [dict create]
set kind_of [dict create]
set cluster_of [dict create]
set registers {}
set spare_count 0
set mix_problems {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![string match spare_* $name]} {
    if {[string match SDFH* $master] || [string match DFF* $master] || [string match DLL* $master]} {
      lappend registers $inst
    }
    continue
  }
  incr spare_count
  if {![regexp {^spare_([fg][0-9]+)_([a-z0-9]+)_([0-9]+)$} $name -> cluster kind index]} {
    lappend mix_problems "$name is not spare_<cluster>_<kind>_<index>"
    continue
  }
  if {![dict exists $spare_masters $kind]} {
    lappend mix_problems "$name has no kind $kind in the mix"
  } elseif {$master ne [dict get $spare_masters $kind]} {
    lappend mix_problems "$name is $master, not [dict get $spare_masters $kind]"
  }
  dict lappend clusters $cluster $inst
  dict set kind_of $inst $kind
  dict set cluster_of $inst $cluster
}
if {!$spare_count} {
  puts "spares: FAIL cells: no spare cells in $::env(ODB)"
  puts "spares: FAIL"
  exit 1
}
if {![llength $registers]} {
  error "no register in $::env(ODB)"
}
set cluster_names [lsort -dictionary [dict keys $clusters]]

# Count by type
set count [dict create]
set area [dict create]
foreach inst [dict keys $kind_of] {
  set key [list [dict get $kind_of $inst] [[$inst getMaster] getName]]
  set master [$inst getMaster]
  dict incr count $key
  dict set area $key [expr {([dict exists $area $key] ? [dict get $area $key] : 0.0)
    + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set full_count [llength [lsearch -all $cluster_names f*]]
set gate_count [llength [lsearch -all $cluster_names g*]]
puts ""
puts "Spare cells by type ($spare_count cells, $full_count full and $gate_count gate clusters)"
puts [format "  %-6s %-26s %6s %9s" kind master cells area_um2]
set total_area 0.0
foreach key [lsort -dictionary [dict keys $count]] {
  puts [format "  %-6s %-26s %6d %9.2f" {*}$key [dict get $count $key] [dict get $area $key]]
  set total_area [expr {$total_area + [dict get $area $key]}]
}
puts [format "  %-33s %6d %9.2f" total [dict size $kind_of] $total_area]

# Mix of each cluster
foreach cluster $cluster_names {
  set mix [expr {[string index $cluster 0] eq "f" ? $spare_full_mix : $spare_gate_mix}]
  set kinds [dict create]
  foreach inst [dict get $clusters $cluster] {
    dict incr kinds [dict get $kind_of $inst]
  }
  foreach kind [lsort -unique [concat [dict keys $mix] [dict keys $kinds]]] {
    set planned [expr {[dict exists $mix $kind] ? [dict get $mix $kind] : 0}]
    set placed [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
    if {$planned != $placed} {
      lappend mix_problems "$cluster has $placed $kind, its mix $planned"
    }
  }
}

# Pins of each cluster
# A spare flop's clock pin is judged with its leaf, every other input must sit on the cluster's
# own tie net, and every output but the tie's is open.
set floating_problems {}
set functional_problems {}
set chain_problems {}
set cluster_rows {}
set spare_flops {}
set cells_file [open $report_dir/spare_cells.txt w]
puts $cells_file "# cluster cell master x_um y_um pin=net ... (open: no net)"
foreach cluster $cluster_names {
  set tie_name spare_${cluster}_tie
  set inputs 0
  set tied 0
  set outputs 0
  set open 0
  set sum_x 0.0
  set sum_y 0.0
  set insts [lmap pair [lsort -dictionary -index 0 [lmap inst [dict get $clusters $cluster] {
    list [$inst getName] $inst
  }]] {lindex $pair 1}]
  foreach inst $insts {
    set name [$inst getName]
    set kind [dict get $kind_of $inst]
    lassign [center_um $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    if {$kind eq "flop"} {
      lappend spare_flops $inst
    }
    set pins {}
    foreach iterm [signal_iterms $inst] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      set net_name [expr {$net eq "NULL" ? "open" : [$net getName]}]
      lappend pins $pin=$net_name
      if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
        if {$net eq "NULL"} {
          lappend floating_problems "$name/$pin has no net"
        } elseif {![has_source $net]} {
          lappend floating_problems "$name/$pin is on $net_name, which has no driver"
        }
        if {$kind eq "flop" && $pin eq "CLK"} {
          continue
        }
        incr inputs
        if {$net_name eq $tie_name} {
          incr tied
        } elseif {$net ne "NULL"} {
          lappend functional_problems "$name/$pin is on $net_name, not $tie_name"
        }
        if {$kind eq "flop" && $net_name ne $tie_name} {
          lappend chain_problems "$name/$pin is on $net_name, not its tie"
        }
        continue
      }
      if {$kind eq "tie"} {
        if {$net_name ne $tie_name} {
          lappend functional_problems "$name/$pin drives $net_name, not $tie_name"
        }
        continue
      }
      incr outputs
      if {$net eq "NULL"} {
        incr open
        continue
      }
      set others [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      if {$others} {
        lappend functional_problems "$name/$pin drives $net_name, which has $others other [expr {$others == 1 ? "pin" : "pins"}]"
      } else {
        incr open
      }
      if {$kind eq "flop"} {
        lappend chain_problems "$name/$pin is connected ($net_name)"
      }
    }
    puts $cells_file [format "%s %s %s %.3f %.3f %s" $cluster $name [[$inst getMaster] getName] $x $y [join $pins]]
  }

  # The tie net reaches its own cluster alone
  set tie_net [$block findNet $tie_name]
  if {$tie_net ne "NULL"} {
    foreach iterm [$tie_net getITerms] {
      set inst [$iterm getInst]
      if {![dict exists $cluster_of $inst] || [dict get $cluster_of $inst] ne $cluster} {
        lappend functional_problems "$tie_name reaches [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
    foreach bterm [$tie_net getBTerms] {
      lappend functional_problems "$tie_name reaches the port [$bterm getName]"
    }
  }
  set cells [llength $insts]
  set center_x [expr {$sum_x / $cells}]
  set center_y [expr {$sum_y / $cells}]
  set spread 0.0
  foreach inst $insts {
    lassign [center_um $inst] x y
    set spread [expr {max($spread, abs($x - $center_x) + abs($y - $center_y))}]
  }
  lappend cluster_rows [list $cluster $cells $center_x $center_y $spread \
    [expr {$tie_net eq "NULL" ? "none" : $tie_name}] $tied $inputs $open $outputs]
}
close $cells_file

puts ""
puts "Clusters (cells by pin in [file tail $report_dir]/spare_cells.txt)"
puts [format "  %-7s %5s %9s %8s %9s  %-16s %12s %13s" cluster cells x_um y_um spread_um "tie net" "inputs tied" \
  "outputs open"]
foreach row $cluster_rows {
  lassign $row cluster cells x y spread tie tied inputs open outputs
  puts [format "  %-7s %5d %9.2f %8.2f %9.2f  %-16s %12s %13s" $cluster $cells $x $y $spread $tie "$tied/$inputs" \
    "$open/$outputs"]
}

# Scan chains
# A spare flop stays out of the eight chains, both as the ECO reported them and as the netlist
# has them.
set handle [open $chain_report]
set reported [dict create]
while {[gets $handle line] >= 0} {
  if {![regexp {^chain ([0-9]+) length ([0-9]+) lockups ([0-9]+) first (\S+) last (\S+)$} $line \
        -> chain length lockups first last]} {
    close $handle
    error "unparsed line in $chain_report: $line"
  }
  dict set reported $chain $length
  foreach flop [list $first $last] {
    if {[string match spare_* $flop]} {
      lappend chain_problems "$flop is named in the chain report (chain $chain)"
    }
  }
}
close $handle
if {![dict size $reported]} {
  error "no chain in $chain_report"
}
set chain_text {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  if {[catch {trace_chain $block $chain} result]} {
    lappend chain_problems "chain $chain not traced: $result"
    continue
  }
  set flops [lindex $result 0]
  lappend chain_text "$chain:[llength $flops]/[expr {[dict exists $reported $chain] ? [dict get $reported $chain] : "none"}]"
  foreach flop $flops {
    if {[string match spare_* [$flop getName]]} {
      lappend chain_problems "[$flop getName] is in chain $chain"
    }
  }
}

# Leaves of the spare flops
set clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
set to_ps [expr {[sta::unit_scale time] / 1e-12}]

# Every cell between the leaf and clk_pix must be a buffer, an inverter or a clock gate, so that
# the scan clock mux (an AO22) and the clk_fab tree behind it are told apart.
proc clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      set ports [lmap bterm [$net getBTerms] {$bterm getName}]
      return [expr {[llength $ports] ? [join $ports ,] : "no driver"}]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|ICG)} $master]} {
      return "[$inst getName] ($master)"
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"
          && [[$iterm getNet] getSigType] eq "CLOCK"} {
        lappend inputs [$iterm getNet]
      }
    }
    if {[llength $inputs] != 1} {
      return "[$inst getName] with [llength $inputs] clock inputs"
    }
    set net [lindex $inputs 0]
  }
  return "a path deeper than 64 cells"
}

# Leaves whose parasitics the SPEF leaves out would show an optimistic slew.
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set unannotated [dict create]
foreach line [split $annotation \n] {
  dict set unannotated [string trim $line] 1
}

set leaf_problems {}
set room_problems {}
set flop_rows {}
set leaves [dict create]
foreach flop $spare_flops {
  set name [$flop getName]
  set clock [$flop findITerm CLK]
  set net [expr {$clock eq "NULL" ? "NULL" : [$clock getNet]}]
  if {$net eq "NULL"} {
    lappend leaf_problems "$name/CLK has no net"
    lappend flop_rows [list $name - - - - - - -]
    continue
  }
  set leaf [$net getName]
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    lappend leaf_problems "$name/CLK is on $leaf, which no cell drives"
    lappend flop_rows [list $name $leaf - - - - - -]
    continue
  }
  set buffer [$driver getInst]
  set master [[$buffer getMaster] getName]
  if {[catch {clock_gate_of $net} gate]} {
    set gate "?"
  }
  set source [clock_source $net]
  if {[$net getSigType] ne "CLOCK"} {
    lappend leaf_problems "$name/CLK is on $leaf, not a clock net"
  }
  set drive ""
  if {![regexp {^BUFx([0-9]+)f?_} $master -> drive]} {
    lappend leaf_problems "$name is on $leaf, driven by [$buffer getName] ($master), not a buffer"
  }
  if {$source ne "clk_pix"} {
    lappend leaf_problems "$name is on $leaf, which reaches $source, not clk_pix"
  } elseif {$gate eq "?" || [string match mux:* $gate]} {
    lappend leaf_problems "$name is on $leaf under $gate"
  }
  lassign [center_um $flop] x y
  lassign [center_um $buffer] buffer_x buffer_y
  set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
  if {$distance > $spare_flop_leaf_um} {
    lappend leaf_problems [format "%s is %.1f um from its leaf buffer %s" $name $distance [$buffer getName]]
  }

  set sinks [leaf_sinks $net]
  set slew [expr {[leaf_slew_ps $net] * $to_ps}]
  if {![dict exists $leaves $leaf]} {
    if {$drive ne "" && $drive < $spare_leaf_drive_min} {
      lappend room_problems "$leaf of $name is driven by $master, weaker than BUFx$spare_leaf_drive_min"
    }
    if {$sinks > $spare_leaf_sinks_max} {
      lappend room_problems "$leaf of $name has $sinks sinks"
    }
    if {$slew > $spare_leaf_slew_max_ps} {
      lappend room_problems [format "%s of %s has %.1f ps of slew at SS" $leaf $name $slew]
    }
    if {[dict exists $unannotated "[$buffer getName]/[[$driver getMTerm] getName]"]} {
      lappend room_problems "$leaf of $name has no parasitics in the SPEF"
    }
  }
  dict lappend leaves $leaf $name
  lappend flop_rows [list $name $leaf [$buffer getName] $master $gate $sinks [format %.1f $slew] \
    [format %.1f $distance]]
}
puts ""
puts "Spare flops on clk_pix leaves (room: BUFx$spare_leaf_drive_min or stronger, $spare_leaf_sinks_max sinks,\
  $spare_leaf_slew_max_ps ps at SS, $spare_flop_leaf_um um)"
puts [format "  %-18s %-22s %-18s %-20s %-34s %5s %8s %8s" flop leaf driver master gate sinks slew_ps dist_um]
foreach row $flop_rows {
  puts [format "  %-18s %-22s %-18s %-20s %-34s %5s %8s %8s" {*}$row]
}
puts ""
puts "Scan chains traced (length/reported): [join $chain_text {, }]"

# Reach of every register
set full_points {}
set gate_points {}
foreach row $cluster_rows {
  lassign $row cluster cells x y
  if {[string index $cluster 0] eq "f"} {
    lappend full_points $cluster $x $y
  } else {
    lappend gate_points $cluster $x $y
  }
}
proc nearest {points x y} {
  set best 1e9
  set where none
  foreach {cluster cluster_x cluster_y} $points {
    set distance [expr {abs($x - $cluster_x) + abs($y - $cluster_y)}]
    if {$distance < $best} {
      set best $distance
      set where $cluster
    }
  }
  list $where $best
}
proc unit_of {name} {
  set parts [split [string map {\\ ""} $name] .]
  if {[llength $parts] == 1} {
    return top
  }
  if {[string match g_* [lindex $parts 0]] && [llength $parts] > 2} {
    return [join [lrange $parts 0 1] .]
  }
  return [lindex $parts 0]
}

set full_problems {}
set gate_problems {}
set units [dict create]
set worst_full {none 0.0}
set worst_gate {none 0.0}
set reach_file [open $report_dir/spare_reach.txt w]
puts $reach_file "# register unit master x_um y_um full_cluster full_um gate_cluster gate_um verdict\
  (reach: full $spare_full_reach_um um, gate $spare_gate_reach_um um, Manhattan between cell centres)"
foreach inst $registers {
  set name [$inst getName]
  lassign [center_um $inst] x y
  lassign [nearest $full_points $x $y] full full_um
  lassign [nearest $gate_points $x $y] gate gate_um
  set out {}
  if {$full_um > $spare_full_reach_um} {
    lappend out full
  }
  if {$gate_um > $spare_gate_reach_um} {
    lappend out gate
  }
  if {"full" in $out} {
    lappend full_problems [format "%s is %.1f um from full cluster %s" $name $full_um $full]
  }
  if {"gate" in $out} {
    lappend gate_problems [format "%s is %.1f um from gate cluster %s" $name $gate_um $gate]
  }
  if {$full_um > [lindex $worst_full 1]} {
    set worst_full [list $name $full_um $full]
  }
  if {$gate_um > [lindex $worst_gate 1]} {
    set worst_gate [list $name $gate_um $gate]
  }
  set unit [unit_of $name]
  if {![dict exists $units $unit]} {
    dict set units $unit {0 0.0 0.0 0}
  }
  lassign [dict get $units $unit] registers_in_unit unit_full unit_gate unit_out
  dict set units $unit [list [incr registers_in_unit] [expr {max($unit_full, $full_um)}] \
    [expr {max($unit_gate, $gate_um)}] [expr {$unit_out + ([llength $out] > 0)}]]
  puts $reach_file [format "%s %s %s %.3f %.3f %s %.2f %s %.2f %s" $name $unit [[$inst getMaster] getName] \
    $x $y $full $full_um $gate $gate_um [expr {[llength $out] ? "out:[join $out ,]" : "ok"}]]
}
close $reach_file

puts ""
puts "Reach of [llength $registers] registers (full $spare_full_reach_um um, gate $spare_gate_reach_um um;\
  each register in [file tail $report_dir]/spare_reach.txt)"
puts [format "  %-22s %9s %12s %12s %7s" unit registers worst_full worst_gate out]
foreach unit [lsort -dictionary [dict keys $units]] {
  lassign [dict get $units $unit] registers_in_unit unit_full unit_gate unit_out
  puts [format "  %-22s %9d %12.1f %12.1f %7d" $unit $registers_in_unit $unit_full $unit_gate $unit_out]
}
puts [format "  worst to a full cluster: %.1f um, %s (%s)" [lindex $worst_full 1] [lindex $worst_full 0] \
  [lindex $worst_full 2]]
puts [format "  worst to a gate cluster: %.1f um, %s (%s)" [lindex $worst_gate 1] [lindex $worst_gate 0] \
  [lindex $worst_gate 2]]

# Layers of the tie nets
lassign [split $spare_tie_layers -] lowest highest
set tech [ord::get_db_tech]
set lowest_level [[$tech findLayer $lowest] getRoutingLevel]
set highest_level [[$tech findLayer $highest] getRoutingLevel]
set tie_problems {}
set layer_shapes [dict create]
foreach cluster $cluster_names {
  set tie_name spare_${cluster}_tie
  set net [$block findNet $tie_name]
  if {$net eq "NULL"} {
    lappend tie_problems "$tie_name does not exist"
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend tie_problems "$tie_name has no wire"
    continue
  }
  set wrong ""
  foreach shape [wire_shapes [$net getWire]] {
    lassign $shape layer x0 y0
    dict incr layer_shapes $layer
    set level [[$tech findLayer $layer] getRoutingLevel]
    if {$wrong eq "" && ($level < $lowest_level || $level > $highest_level)} {
      set wrong [format "%s has a wire on %s at (%.3f, %.3f) um" $tie_name $layer \
        [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]
    }
  }
  if {$wrong ne ""} {
    lappend tie_problems $wrong
  }
}
set layer_text [lmap layer [lsort -dictionary [dict keys $layer_shapes]] {
  string cat $layer " " [dict get $layer_shapes $layer]
}]
puts ""
puts "Tie nets: [llength $cluster_names], shapes by layer: [join $layer_text {, }]"

# Verdicts
puts ""
verdict mix $mix_problems "[llength $cluster_names] clusters as their mixes, masters as planned"
verdict floating_input $floating_problems "every spare input on a driven net"
verdict functional_net $functional_problems "every spare input on its own tie net, every output open"
verdict chain $chain_problems "[llength $spare_flops] spare flops outside the $scan_chains chains, tied low, QN open"
verdict leaf $leaf_problems "[llength $spare_flops] spare flops on buffered clk_pix leaves within $spare_flop_leaf_um um"
verdict leaf_room $room_problems "[dict size $leaves] leaves of spare flops, each within its room"
verdict reach_full $full_problems [format "worst %.1f um to a full cluster" [lindex $worst_full 1]]
verdict reach_gate $gate_problems [format "worst %.1f um to a gate cluster" [lindex $worst_gate 1]]
verdict tie_layers $tie_problems "every tie net on $spare_tie_layers"
if {[llength $failed]} {
  puts "spares: FAIL"
  exit 1
}
puts "spares: PASS"
exit 0
