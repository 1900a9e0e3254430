# Pin access trial: detailed route of one turned macro in each row on the placed floorplan, with
# every other signal net removed
source flow/settings.tcl
set_thread_count $thread_count

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $build_dir/3_place.odb
set block [ord::get_db_block]

set trial_macros {g_lane[0].u_calib.g_bank[0].u_sram.u_macro g_lane[0].u_calib.g_bank[2].u_sram.u_macro}
set keep {}
foreach name $trial_macros {
  set inst [$block findInst [string map [list \[ \\\[ \] \\\]] $name]]
  if {$inst eq "NULL"} {
    error "pin_access_trial: no macro $name"
  }
  puts "pin_access_trial: $name [$inst getOrient]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      dict set keep [$net getName] 1
    }
  }
}
set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $keep [$net getName]]} {
    continue
  }
  odb::dbNet_destroy $net
  incr removed
}
puts "pin_access_trial: [dict size $keep] macro nets kept, $removed other nets removed"

set_routing_layers -signal M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion
detailed_route -output_drc $report_dir/pin_access_trial_drc.rpt -verbose 1
