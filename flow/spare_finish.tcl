# Spare cells, second part: tie nets held to their layers, fill and outputs, on the routed
# database of flow/spare_eco.tcl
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
read_db ${eco_out}_routed.odb

# The constraints take the input and output ports' latency from the tree as loaded, so release
# 2.2's parasitics are read first, as in the first part; the stage's own extraction follows.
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

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The leaves that took spare flops, with their counts
set clock_leaves [dict create]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    dict incr clock_leaves [[[$inst findITerm CLK] getNet] getName]
  }
}

# Tie nets above their layers
# The router takes M4 or M5 for a short way where M2 and M3 are crowded. Each tie net that did is
# routed again alone, globally on M2 and M3, and in detail with the free M4 and M5 tracks over its
# cluster covered and the nets with M4 and M5 wires there held FIXED, so that it stays on M1 to M3.
set high [ties_above $block $spare_tie_layers]
puts "spare_eco: [llength $high] tie nets have wires above $spare_tie_layers"
if {[llength $high]} {
  global_route -start_incremental
  foreach net $high {
    odb::dbWire_destroy [$net getWire]
  }
  set_routing_layers -signal $spare_route_layers -clock $clock_layers
  global_route -end_incremental
  set_routing_layers -signal $signal_layers -clock $clock_layers
  lassign [tie_covers $block $high $spare_cover_layers [expr {round($spare_cover_margin_um * $dbu)}] \
    [expr {round($spare_cover_clearance_um * $dbu)}]] covers held
  foreach net $held {
    typed_copy $net FIXED
  }
  puts "spare_eco: [llength $covers] covers on $spare_cover_layers over [llength $high] clusters,\
    [llength $held] nets held FIXED"
  set output [detailed_route_checked $block $report_dir/${eco_name}_ties_drc.rpt]
  foreach cover $covers {
    odb::dbObstruction_destroy $cover
  }
  foreach net $held {
    typed_copy $net ROUTED
  }
  check_fixed_wires $block
  set high [ties_above $block $spare_tie_layers]
  if {[llength $high]} {
    error "spare_eco: [llength $high] tie nets still have wires above $spare_tie_layers: [lmap net $high {$net getName}]"
  }
}

set clock_names {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWireType] eq "FIXED"} {
    lappend clock_names [$net getName]
  }
}
check_used_access_pads $block $clock_names $report_dir/${eco_name}_access.txt ${eco_out}_rejected.odb

# Filler, so that a later metal-only change keeps every cell and filler in place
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

# Chains as the netlist has them: the spare flops stay outside, so they equal release 2.2's.
set lengths [write_scan_reports $block $scan_chains $report_dir]
foreach report {scan_chains.txt scan_order.txt} {
  if {[exec cat $report_dir/$report] ne [exec cat [file dirname $start]/reports/$report]} {
    error "spare_eco: $report differs from release 2.2's"
  }
}
puts "spare_eco: chain lengths $lengths, as in release 2.2"

lassign [worst_clock_slew $block] slew net
puts [format "spare_eco: worst clock slew %.1f ps at SS on %s (limit %.1f ps)" $slew $net $eco_clock_slew_limit_ps]
if {$slew > $eco_clock_slew_limit_ps} {
  error "spare_eco: clock slew over the limit on $net"
}
set file [open $report_dir/${eco_name}_leaves.txt w]
dict for {name count} $clock_leaves {
  set leaf [$block findNet $name]
  puts $file [format "leaf %s sinks %d spare %d slew_ss_ps %.1f" $name [leaf_sinks $leaf] $count [leaf_slew_ps $leaf]]
}
close $file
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
