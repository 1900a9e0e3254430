# Detailed route of the signals around the clock nets of the clock pass
source flow/settings.tcl
source flow/clock_access.tcl
source flow/access_landings.tcl
source scripts/wire_shapes.tcl
set_thread_count $thread_count

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $build_dir/5_2_clock.odb
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Clock wires kept
# The router may rip up a routed net to clear a violation and route it again off M6 and M7, but
# it never changes a net whose wire is FIXED. So each clock wire of the clock pass is written
# again as FIXED, path by path, and must decode to the same shapes.
proc fixed_copy {net} {
  set wire [$net getWire]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set steps {}
  set raw 0
  while {1} {
    set op $::opcode([$decoder next])
    switch -- $op {
      PATH {
        lappend steps [list PATH [$decoder getLayer]]
      }
      JUNCTION - SHORT - VWIRE {
        lappend steps [list $op [$decoder getJunctionValue] [$decoder getLayer]]
      }
      POINT {
        lappend steps [list POINT [$decoder getJunctionId] {*}[$decoder getPoint]]
      }
      POINT_EXT {
        lappend steps [list POINT [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
      }
      VIA {
        lappend steps [list VIA [$decoder getJunctionId] [$decoder getVia]]
      }
      TECH_VIA {
        lappend steps [list TECH_VIA [$decoder getJunctionId] [$decoder getTechVia]]
      }
      RECT {
        # The decoder returns a patch only through output arguments, so it is read from the
        # raw wire data, as in the rule check.
        while {$raw < [$wire length] && ([$wire getOpcode $raw] & 0x1f) != 14} {
          incr raw
        }
        if {$raw + 3 >= [$wire length]} {
          error "detail route: patch data not found in [$net getName]"
        }
        lappend steps [list RECT [$wire getData $raw] [$wire getData [expr {$raw + 1}]] \
          [$wire getData [expr {$raw + 2}]] [$wire getData [expr {$raw + 3}]]]
        incr raw 4
      }
      ITERM {
        lappend steps [list ITERM [$decoder getITerm]]
      }
      BTERM {
        lappend steps [list BTERM [$decoder getBTerm]]
      }
      END_DECODE {
        break
      }
      default {
        error "detail route: [$net getName] has a $op in its wire"
      }
    }
  }
  odb::dbWire_destroy $wire
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set ids {}
  foreach step $steps {
    set args [lassign $step op]
    switch -- $op {
      PATH {
        $encoder newPath [lindex $args 0] FIXED
      }
      JUNCTION {
        $encoder newPath [dict get $ids [lindex $args 0]] FIXED
      }
      SHORT {
        $encoder newPathShort [dict get $ids [lindex $args 0]] [lindex $args 1] FIXED
      }
      VWIRE {
        $encoder newPathVirtualWire [dict get $ids [lindex $args 0]] [lindex $args 1] FIXED
      }
      POINT {
        dict set ids [lindex $args 0] [$encoder addPoint {*}[lrange $args 1 end]]
      }
      VIA {
        dict set ids [lindex $args 0] [$encoder addVia [lindex $args 1]]
      }
      TECH_VIA {
        dict set ids [lindex $args 0] [$encoder addTechVia [lindex $args 1]]
      }
      RECT {
        $encoder addRect {*}$args
      }
      ITERM {
        $encoder addITerm [lindex $args 0]
      }
      BTERM {
        $encoder addBTerm [lindex $args 0]
      }
    }
  }
  $encoder end
  $net setWireType FIXED
}

set clock_nets {}
foreach net [upper_clock_nets $block {clk_pix clk_fab}] {
  if {[$net getWire] eq "NULL"} {
    error "detail route: [$net getName] has no wire from the clock pass"
  }
  set shapes [lsort [wire_shapes [$net getWire]]]
  fixed_copy $net
  if {[lsort [wire_shapes [$net getWire]]] ne $shapes || [$net getWireType] ne "FIXED"} {
    error "detail route: the FIXED copy of [$net getName] differs from its wire"
  }
  dict set clock_nets [$net getName] 1
}
puts "detail route: [dict size $clock_nets] clock wires kept as FIXED"

# Every access pad of a signal pin must keep spacing from the kept clock wires, since the router
# can neither reach the pin otherwise nor move the clock wire.
check_access_pads $block [dict keys $clock_nets] $report_dir/5_2_route_access.txt

# Guides of every net but those
set in [open $build_dir/5_1_grt.guide]
set out [open $build_dir/5_2_signal.guide w]
set keep 0
while {[gets $in line] >= 0} {
  if {$line ni {( )} && [llength $line] == 1} {
    set keep [expr {![dict exists $clock_nets $line]}]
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
read_guides $build_dir/5_2_signal.guide

detailed_route -no_pin_access -output_drc $report_dir/5_2_route_drc.rpt -verbose 1
write_db $build_dir/5_2_route.odb
