# Pin access trial: detailed route of one facing macro pair (MY and R0) on the placed floorplan,
# with every other signal net removed
source flow/settings.tcl
set_thread_count $thread_count

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $build_dir/3_place.odb
set block [ord::get_db_block]

set trial_macros {g_lane[0].u_calib.g_bank[0].u_sram.u_macro g_lane[0].u_calib.g_bank[1].u_sram.u_macro}
set keep {}
set signal_pins 0
set lone_pins 0
foreach name $trial_macros {
  set inst [$block findInst [string map [list \[ \\\[ \] \\\]] $name]]
  if {$inst eq "NULL"} {
    error "pin_access_trial: no macro $name"
  }
  puts "pin_access_trial: $name [$inst getOrient]"
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    incr signal_pins
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "pin_access_trial_$signal_pins"]
      $iterm connect $net
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
      incr lone_pins
    }
    dict set keep [$net getName] 1
  }
}

# Unused macro outputs keep a net of their own pin only. The router still needs an access point
# on every connected pin, so such nets are kept: their pins are checked though nothing is routed.
set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $keep [$net getName]]} {
    continue
  }
  odb::dbNet_destroy $net
  incr removed
}
puts "pin_access_trial: $signal_pins macro signal pins ($lone_pins unused), [dict size $keep] nets kept, $removed other nets removed"

set_routing_layers -signal M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion
detailed_route -output_drc $report_dir/pin_access_trial_drc.rpt -verbose 1

# Routed nets
# The router stops with DRT-0073 on any connected pin without an access point, so reaching this
# point means every macro signal pin has one. Every kept net with a sink must also carry a wire.
set unrouted {}
set routed 0
dict for {name flag} $keep {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted $name
  } else {
    incr routed
  }
}
if {[llength $unrouted] > 0} {
  error "pin_access_trial: [llength $unrouted] macro nets without a route: [lrange $unrouted 0 9]"
}
puts "pin_access_trial: access points on all $signal_pins macro signal pins, $routed nets routed"
