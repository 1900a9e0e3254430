# Finish: filler, supplies, the routed database, DEF and netlist, then timing on extracted parasitics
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
read_db $build_dir/5_2_route.odb

# Filler
# Plain filler only: decap cells added after routing can break spacing to the wires.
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

# Deliverables
# The database and DEF are written before extraction, which drops the router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
set physical_cells {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {[$cell getType] in {CORE_SPACER CORE_WELLTAP} || [string match FILLER* [$cell getName]]} {
      lappend physical_cells [$cell getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $build_dir/6_final.v

# Timing on extracted parasitics
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_platform_rc
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
# Each corner reads the SPEF again, or the fast corner keeps the first one's annotation.
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/6_final.spef
}
stage_report 6_final
set file [open $report_dir/6_final_corners.txt w]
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
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > $report_dir/6_final_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report_dir/6_final_hold.txt
