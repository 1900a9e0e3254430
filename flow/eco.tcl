# Timing ECO on the routed block: hold and setup repair on extracted parasitics, incremental routing
source flow/settings.tcl
source flow/settings/eco.tcl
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
read_db $build_dir/6_final.odb

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_platform_rc
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/6_final.spef
}
set_dont_use $dont_use_repair
apply_padding
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
stage_report 7_eco_before

# Repair
# The filler comes out so that new buffers can be placed, and goes back after routing.
remove_fillers
global_route -start_incremental

# Names
# The stitching stage names each buffer of the scan_en tree after the net that it drives, which a
# Verilog reader cannot take, so the buffers are renamed.
set renamed 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string match scan_enable_* $name] && [[ord::get_db_block] findNet $name] ne "NULL"} {
    $inst rename ${name}_buffer
    incr renamed
  }
}
puts "eco: $renamed scan_en tree buffers renamed"

# Clock mux output
# The clock mux's AO22 drives the clk_fab tree's root buffers with about 71 ps of slew at TT,
# over the 60 ps limit on clock pins, so a buffer beside the mux takes over its loads.
set db [ord::get_db]
set block [ord::get_db_block]
set mux [$block findInst $scan_clock_mux]
set mux_loads {}
foreach iterm [[[$mux findITerm Y] getNet] getITerms] {
  if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
    lappend mux_loads $iterm
  }
}
set mux_box [$mux getBBox]
set dbu [$block getDbUnitsPerMicron]
insert_buffer -buffer_cell $eco_mux_buffer -net [get_nets [[[$mux findITerm Y] getNet] getName]] \
  -load_pins [lmap iterm $mux_loads {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}] \
  -location [list [expr {double([$mux_box xMin]) / $dbu}] [expr {double([$mux_box yMin]) / $dbu}]] \
  -buffer_name clock_mux_buffer -net_name clock_mux_buffer_out
[[lindex $mux_loads 0] getNet] setSigType CLOCK

# Clock slew
# Some clock nets cross a macro column from a buffer that the legalizer left on the far side, and
# their load pins see up to 92 ps of slew at TT. Every clock buffer with a load pin over the limit
# here, at SS, takes the strongest LVT buffer.
set strong_buffer [$db findMaster $eco_clock_buffer]
set upsized 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match BUF* $master] || $master eq [$strong_buffer getName]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
    continue
  }
  set worst 0.0
  foreach iterm [$output getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max_rise]
    set worst [expr {max($worst, $slew)}]
  }
  if {$worst > $eco_clock_slew_ps} {
    $inst swapMaster $strong_buffer
    incr upsized
  }
}
puts "eco: $upsized clock buffers upsized"

# Mode controls
# scan_en and test_mode are held by case analysis in functional repair, so their nets are repaired
# with both free, and hold on scan_en as in shift mode, timed from the mean clk_pix arrival.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 1 [get_ports test_mode]
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival clk_pix] -min 0 [get_ports scan_en]
# The functional constraints count the west inputs from the clk_pix registers' mean arrival with
# test_mode low. In shift mode the clk_fab tree's registers join that mean and move it by a few
# picoseconds, so this repair keeps a larger margin (signoff-4: -0.2 ps on pix_data[36] at FF).
repair_timing -hold -hold_margin $eco_shift_hold_margin_ps
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

repair_timing -setup -setup_margin $eco_setup_margin_ps -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
repair_timing -hold -hold_margin $eco_hold_margin_ps
detailed_placement

global_route -end_incremental

# A detailed route of only the changed nets stopped on a pin of an untouched net whose access
# the new cells had blocked (DRT-1231), so every signal wire is routed again on the new guides.
set rerouted 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: $rerouted nets to route again"
detailed_route -output_drc $report_dir/7_eco_drc.rpt -verbose 1

# Filler, deliverables and timing, as in the finish stage
set fillers {}
foreach lib [[ord::get_db] getLibs] {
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
write_db $build_dir/7_eco.odb
write_def $build_dir/7_eco.def
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach cell [$lib getMasters] {
    if {[$cell getType] in {CORE_SPACER CORE_WELLTAP} || [string match FILLER* [$cell getName]]} {
      lappend physical_cells [$cell getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $build_dir/7_eco.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/7_eco.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/7_eco.spef
}
stage_report 7_eco
