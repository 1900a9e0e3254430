# Clock pass of detailed routing: the nets above the final buffer level, before the signals
source flow/settings.tcl
source flow/settings/clock_route.tcl
source flow/clock_access.tcl
source flow/access_landings.tcl
source scripts/wire_shapes.tcl
set_thread_count $thread_count

# The detailed router leaves M6 and M7 for short doglegs on M4 and M5 wherever another clock
# net's via stack takes the track, and no option of the router keeps a net to its layer range.
# So these nets are routed in a session of their own, with M2 to M5 blocked except in windows
# around their pins. The blockages must be in the database before the router reads it, which is
# why the access points are found in an earlier session. A first pass routes every such net with
# a window at each of their pins. A net that still leaves M6 and M7 away from its pins, by a
# dogleg in the window of another net's pin, is routed again in a later pass with windows at
# its own pins only, around the wires already routed.
#
# Inputs from the environment: CLOCK_ROUTE_IN and CLOCK_ROUTE_OUT (databases), CLOCK_ROUTE_GUIDES
# (global-route guides) and, for a later pass, CLOCK_ROUTE_NETS (a file of net names).
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $::env(CLOCK_ROUTE_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Nets of this pass
set upper [upper_clock_nets $block {clk_pix clk_fab}]
set repair [info exists ::env(CLOCK_ROUTE_NETS)]
if {$repair} {
  set file [open $::env(CLOCK_ROUTE_NETS)]
  set listed [split [string trim [read $file]] "\n"]
  close $file
  set nets {}
  foreach net $upper {
    if {[$net getName] in $listed} {
      lappend nets $net
    }
  }
  if {[llength $nets] != [llength $listed]} {
    error "clock route: [llength $listed] nets listed, [llength $nets] of them above the final buffer level"
  }
  set reach [expr {round($clock_repair_window_um * $dbu)}]
} else {
  set nets $upper
  set reach [expr {round($clock_window_um * $dbu)}]
}
set names {}
foreach net $nets {
  dict set names [$net getName] 1
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Windows
# A window is a pin's box widened by the reach, on every blocked layer. In a later pass the
# wires of all other nets are opened too, widened by the clearance that the router keeps from a
# wide blockage.
set pin_windows {}
set regions {}
foreach net $nets {
  set net_box {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set pin [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend pin_windows [widen_box $pin $reach]
    if {![llength $net_box]} {
      set net_box $pin
    }
    lassign $net_box x0 y0 x1 y1
    set net_box [list [expr {min($x0, [lindex $pin 0])}] [expr {min($y0, [lindex $pin 1])}] \
      [expr {max($x1, [lindex $pin 2])}] [expr {max($y1, [lindex $pin 3])}]]
  }
  if {$repair} {
    lappend regions [widen_box $net_box [expr {round($clock_repair_region_um * $dbu)}]]
  }
}
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
if {!$repair} {
  set regions [list $die_box]
}
foreach layer $clock_blocked_layers {
  dict set windows $layer $pin_windows
}

# Signal access kept clear
# The access pads of signal pins inside the windows are blocked as well, except where one comes
# within spacing of a pad of this pass's own pins, which must stay reachable.
set bin [expr {2 * $dbu}]
set window_bins {}
foreach window $pin_windows {
  foreach key [box_bins $window $bin] {
    dict lappend window_bins $key $window
  }
}
set spacing [expr {round($landing_spacing_um * $dbu)}]
set pads [landing_pads $tech]
set own_bins {}
foreach net $nets {
  foreach iterm [$net getITerms] {
    foreach landing [pin_landings $iterm $pads] {
      foreach key [box_bins [lrange $landing 1 4] $bin] {
        dict lappend own_bins $key $landing
      }
    }
  }
}
set upper_names {}
foreach net $upper {
  dict set upper_names [$net getName] 1
}
set landing_blocks {}
set shared 0
foreach landing [access_landings $block $window_bins $bin $upper_names] {
  set layer [lindex $landing 1]
  set box [lrange $landing 2 5]
  set inside 0
  set clash 0
  foreach key [box_bins $box $bin] {
    if {[dict exists $window_bins $key]} {
      foreach window [dict get $window_bins $key] {
        if {[boxes_overlap $box $window]} {
          set inside 1
        }
      }
    }
    if {[dict exists $own_bins $key]} {
      foreach own [dict get $own_bins $key] {
        if {[lindex $own 0] eq $layer && [boxes_overlap [widen_box $box $spacing] [lrange $own 1 4]]} {
          set clash 1
        }
      }
    }
  }
  if {$inside && $clash} {
    incr shared
  } elseif {$inside} {
    lappend landing_blocks [list $layer {*}$box]
  }
}
puts "clock route: [llength $landing_blocks] signal access pads blocked, $shared left open beside the pads of clock pins"

# Guides
# The pass reads the guides of its own nets. In a later pass the guides also tell which other
# nets may have wires in its regions, so that only those are decoded.
set region_bins {}
foreach region $regions {
  lassign [widen_box $region $dbu] x0 y0 x1 y1
  for {set x [expr {$x0 / $bin}]} {$x <= $x1 / $bin} {incr x} {
    for {set y [expr {$y0 / $bin}]} {$y <= $y1 / $bin} {incr y} {
      dict set region_bins $x,$y 1
    }
  }
}
set guide_file $::env(CLOCK_ROUTE_OUT).guide
set out [open $guide_file w]
set guided {}
set nearby {}
set in [open $::env(CLOCK_ROUTE_GUIDES)]
set keep 0
while {[gets $in line] >= 0} {
  if {$line in {( )}} {
  } elseif {[llength $line] == 1} {
    set name $line
    set keep [expr {[dict exists $names $name] && ![dict exists $guided $name]}]
    if {$keep} {
      dict set guided $name 1
    }
  } elseif {$repair && ![dict exists $nearby $name]} {
    lassign $line x0 y0 x1 y1
    for {set x [expr {$x0 / $bin}]} {$x <= $x1 / $bin && ![dict exists $nearby $name]} {incr x} {
      for {set y [expr {$y0 / $bin}]} {$y <= $y1 / $bin} {incr y} {
        if {[dict exists $region_bins $x,$y]} {
          dict set nearby $name 1
          break
        }
      }
    }
  }
  if {$keep} {
    puts $out $line
  }
  if {$line eq ")"} {
    set keep 0
  }
}
close $in
close $out
foreach name [dict keys $names] {
  if {![dict exists $guided $name]} {
    error "clock route: no guides for $name"
  }
}

# Wires kept in a later pass
set opened 0
if {$repair} {
  set clearance [expr {round($clock_keep_clearance_um * $dbu)}]
  foreach name [dict keys $nearby] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "clock route: no net $name from the guides"
    }
    if {[dict exists $names $name] || [$net getWire] eq "NULL"} {
      continue
    }
    foreach shape [wire_shapes [$net getWire]] {
      set layer [lindex $shape 0]
      if {[dict exists $windows $layer]} {
        dict lappend windows $layer [widen_box [lrange $shape 1 4] $clearance]
        incr opened
      }
    }
  }
}

# Blockages
# Each region minus its windows is cut into strips between the windows' edges in y.
set obstructions {}
foreach layer_name $clock_blocked_layers {
  set layer [$tech findLayer $layer_name]
  foreach region $regions {
    lassign $region rx0 ry0 rx1 ry1
    set rx0 [expr {max($rx0, [lindex $die_box 0])}]
    set ry0 [expr {max($ry0, [lindex $die_box 1])}]
    set rx1 [expr {min($rx1, [lindex $die_box 2])}]
    set ry1 [expr {min($ry1, [lindex $die_box 3])}]
    set inside {}
    set edges [list $ry0 $ry1]
    foreach window [dict get $windows $layer_name] {
      lassign $window x0 y0 x1 y1
      if {$x0 < $rx1 && $x1 > $rx0 && $y0 < $ry1 && $y1 > $ry0} {
        lappend inside $window
        lappend edges [expr {max($ry0, $y0)}] [expr {min($ry1, $y1)}]
      }
    }
    set edges [lsort -integer -unique $edges]
    foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
      set spans {}
      foreach window $inside {
        if {[lindex $window 1] < $high && [lindex $window 3] > $low} {
          lappend spans [list [lindex $window 0] [lindex $window 2]]
        }
      }
      set x $rx0
      foreach span [lsort -integer -index 0 $spans] {
        lassign $span left right
        if {$left > $x} {
          lappend obstructions [odb::dbObstruction_create $block $layer $x $low [expr {min($left, $rx1)}] $high]
        }
        set x [expr {max($x, $right)}]
      }
      if {$x < $rx1} {
        lappend obstructions [odb::dbObstruction_create $block $layer $x $low $rx1 $high]
      }
    }
  }
}
foreach block_box $landing_blocks {
  lassign $block_box layer_name x0 y0 x1 y1
  lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer_name] $x0 $y0 $x1 $y1]
}
puts "clock route: [llength $nets] nets, [llength $pin_windows] pin windows, $opened wire shapes of [dict size $nearby] nearby nets opened, [llength $obstructions] blockages on $clock_blocked_layers"

read_guides $guide_file

set drc_report $::env(CLOCK_ROUTE_OUT).drc.rpt
file delete $drc_report
detailed_route -no_pin_access -output_drc $drc_report -verbose 1
if {![file exists $drc_report] || [file size $drc_report] > 0} {
  error "clock route: violations left, see $drc_report"
}
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
write_db $::env(CLOCK_ROUTE_OUT)
