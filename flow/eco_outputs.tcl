# Deliverables and timing of the ECO database, after any clock pass on its changed clock nets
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
read_db $build_dir/7_eco.odb
set_platform_rc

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

# Constraints after the parasitics, as in the ECO stage
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
stage_report 7_eco
set file [open $report_dir/7_eco_corners.txt w]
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
