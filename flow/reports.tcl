# Stage reports: slack by clock, TNS, area, utilization, cell count and SLVT share

proc stage_report {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set lines {}

  foreach clock [all_clocks] {
    set name [get_name $clock]
    set paths [find_timing_paths -path_delay max -path_group $name -group_path_count 1]
    if {[llength $paths] > 0} {
      set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
      lappend lines [format "setup_wns_%s_ps %.1f" $name $slack]
    }
    set paths [find_timing_paths -path_delay min -path_group $name -group_path_count 1]
    if {[llength $paths] > 0} {
      set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
      lappend lines [format "hold_wns_%s_ps %.1f" $name $slack]
    }
  }
  lappend lines [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  lappend lines [format "hold_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]

  set cells 0
  set slvt 0
  set taps 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    if {[$master getType] eq "CORE_WELLTAP"} {
      incr taps
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  lappend lines "cells $cells"
  lappend lines "tap_cells $taps"
  lappend lines [format "cell_area_um2 %.1f" $cell_area]
  lappend lines [format "macro_area_um2 %.1f" $macro_area]
  lappend lines [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  lappend lines [format "slvt_share_pct %.2f" [expr {100.0 * $slvt / $cells}]]

  set file [open $::report_dir/$stage.txt w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
}
