# Manufacturability rule check on a routed database
# Usage: ODB=build/cashew_pol/6_final.odb openroad -exit scripts/check_rules.tcl
#    or: openroad -exit -db build/cashew_pol/6_final.odb scripts/check_rules.tcl

# A Tcl error still ends in a verdict
if {![info exists rules_checking]} {
  set rules_checking 1
  if {[catch {source [info script]} message]} {
    puts "error: $message"
    puts "RULES FAIL"
    exit 1
  }
  exit 0
}

if {[ord::get_db_block] eq "NULL"} {
  if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
    puts "error: no database (set ODB or pass -db)"
    puts "RULES FAIL"
    exit 1
  }
  read_db $::env(ODB)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}
proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}
proc box_text {box} {
  lassign $box x0 y0 x1 y1
  return "([um $x0], [um $y0])-([um $x1], [um $y1])"
}

set clock_ports {clk_pix clk_fab}
if {[info exists ::env(RULES_CLOCK_PORTS)]} {
  set clock_ports $::env(RULES_CLOCK_PORTS)
}
set pin_reach [dbu 1.0]
set example_limit 20
set errors {}

# Wire shapes
source [file join [file dirname [info script]] wire_shapes.tcl]

# Returns {layer x0 y0 x1 y1} for every metal shape of a net's special wires.
proc special_shapes {net} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        lappend shapes [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        continue
      }
      set via [$sbox getTechVia]
      if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
      }
      lassign [$sbox getViaXY] x y
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] eq "ROUTING"} {
          lappend shapes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
    }
  }
  return $shapes
}

proc is_filler {master} {
  set name [$master getName]
  return [expr {[$master getType] eq "CORE_SPACER" || [string match FILLER* $name] || [string match DECAP* $name]}]
}

proc distance {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {max(0, max($bx0 - $ax1, $ax0 - $bx1))}]
  set dy [expr {max(0, max($by0 - $ay1, $ay0 - $by1))}]
  return [expr {hypot($dx, $dy)}]
}

# Rule 1: clock nets above the final buffer level on M6 and M7
# The tree is traced from the clock ports through every cell that is not a sink. A sink pin is
# a macro pin or the clock pin of a register (LEF USE CLOCK on any master but an ICG). A net
# with any other load, and every root net, is above the final buffer level.
puts "rule clock_layers: clock nets above the final buffer level use M6 and M7 only"
puts "  a lower-layer or M8/M9 shape is allowed only within [um $pin_reach] um of a pin of its net"
set queue {}
set root_nets {}
foreach port $clock_ports {
  set term [$block findBTerm $port]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    lappend errors "clock port $port not found"
    continue
  }
  lappend queue [$term getNet]
  lappend root_nets [$term getNet]
}
set traced {}
set upper_nets {}
set leaf_count 0
set dummy_loads 0
set tree_cells {}
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $traced $net]} {
    continue
  }
  dict set traced $net 1
  set upper [expr {$net in $root_nets}]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set clock_pin [expr {[[$iterm getMTerm] getSigType] eq "CLOCK"}]
    if {[$master isBlock] || ($clock_pin && ![string match ICG* [$master getName]])} {
      continue
    }
    set outputs {}
    foreach output [$inst getITerms] {
      if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
        lappend outputs [$output getNet]
      }
    }
    if {![llength $outputs]} {
      incr dummy_loads
      continue
    }
    set upper 1
    dict incr tree_cells [$master getName]
    lappend queue {*}$outputs
  }
  if {$upper} {
    lappend upper_nets $net
  } else {
    incr leaf_count
  }
}
puts "  clock ports traced: $clock_ports"
puts "  clock nets: [dict size $traced] (above the final buffer level [llength $upper_nets], leaf $leaf_count)"
set tree_summary {}
foreach name [lsort [dict keys $tree_cells]] {
  lappend tree_summary "$name [dict get $tree_cells $name]"
}
puts "  dummy loads (no output connected), counted as sinks: $dummy_loads"
puts "  tree cell loads by master: [expr {[llength $tree_summary] ? [join $tree_summary {, }] : {none}}]"

set clock_violations {}
set clock_shapes 0
foreach net $upper_nets {
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach term [$net getBTerms] {
    foreach bpin [$term getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend clock_violations "[$net getName]: not routed"
    continue
  }
  if {[catch {wire_shapes $wire} shapes]} {
    lappend errors "cannot decode the wire of [$net getName]: $shapes"
    continue
  }
  foreach shape [concat $shapes [special_shapes $net]] {
    incr clock_shapes
    set layer [lindex $shape 0]
    if {$layer in {M6 M7}} {
      continue
    }
    set box [lrange $shape 1 4]
    set nearest inf
    foreach pin $pins {
      set nearest [expr {min($nearest, [distance $box $pin])}]
    }
    set allowed 0
    foreach pin $pins {
      lassign $pin px0 py0 px1 py1
      lassign $box x0 y0 x1 y1
      if {$x0 >= $px0 - $pin_reach && $y0 >= $py0 - $pin_reach
          && $x1 <= $px1 + $pin_reach && $y1 <= $py1 + $pin_reach} {
        set allowed 1
        break
      }
    }
    if {!$allowed} {
      set reach [expr {$nearest eq "inf" ? "no pin" : "[um $nearest] um from the nearest pin"}]
      lappend clock_violations "[$net getName]: $layer [box_text $box], $reach"
    }
  }
}
# The clock pass of detailed routing routes these nets again.
if {[info exists ::env(RULES_NETS_FILE)]} {
  set file [open $::env(RULES_NETS_FILE) w]
  foreach line [lsort -unique [lmap line $clock_violations {lindex [split $line :] 0}]] {
    puts $file $line
  }
  close $file
}
puts "  shapes checked on those nets: $clock_shapes"
puts "  violations: [llength $clock_violations]"
foreach line [lrange $clock_violations 0 [expr {$example_limit - 1}]] {
  puts "    $line"
}

# Rule 2: one site of padding beside scan flops, full adders and cells with five or more signal pins
set rows [$block getRows]
if {![llength $rows]} {
  lappend errors "the database has no rows"
  set site_width [dbu 0.054]
  set row_height [dbu 0.270]
} else {
  set site [[lindex $rows 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
}
puts "rule padding: no instance but filler within one site ([um $site_width] um) beside SDF*, FA* or a cell with five or more signal pins"
set row_bottoms {}
foreach row $rows {
  dict set row_bottoms [[$row getBBox] yMin] 1
}
set row_bottoms [lsort -integer [dict keys $row_bottoms]]
set first_row [lindex $row_bottoms 0]

set padded {}
set padded_count {}
set by_row {}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_filler $master]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  if {![dict exists $padded $master]} {
    set name [$master getName]
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    set reason {}
    if {[$master isCore]} {
      if {[string match SDF* $name]} {
        set reason "scan flop"
      } elseif {[string match FA* $name]} {
        set reason "full adder"
      } elseif {$signal_pins >= 5} {
        set reason "five or more signal pins"
      }
    }
    dict set padded $master $reason
  }
  set reason [dict get $padded $master]
  if {$reason ne ""} {
    dict incr padded_count $reason
  }
  set box [$inst getBBox]
  set y0 [$box yMin]
  set y1 [$box yMax]
  set first [expr {max(0, ($y0 - $first_row) / $row_height)}]
  set last [expr {($y1 - $first_row - 1) / $row_height}]
  for {set index $first} {$index <= $last} {incr index} {
    set bottom [expr {$first_row + $index * $row_height}]
    if {$bottom < $y1 && $bottom + $row_height > $y0} {
      dict lappend by_row $bottom [list [$box xMin] [$box xMax] $inst $reason]
    }
  }
}
if {$unplaced > 0} {
  lappend errors "$unplaced instances are not placed"
}
foreach reason {"scan flop" "full adder" "five or more signal pins"} {
  set count [expr {[dict exists $padded_count $reason] ? [dict get $padded_count $reason] : 0}]
  puts "  padded instances ($reason): $count"
}

set padding_violations {}
set seen {}
dict for {bottom cells} $by_row {
  set cells [lsort -integer -index 0 $cells]
  set count [llength $cells]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $cells $i] x0 x1 inst reason
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $cells $j] other_x0 other_x1 other other_reason
      if {$other_x0 >= $x1 + $site_width} {
        break
      }
      if {$reason eq "" && $other_reason eq ""} {
        continue
      }
      set key "$inst $other"
      if {[dict exists $seen $key]} {
        continue
      }
      dict set seen $key 1
      set gap [expr {$other_x0 - $x1}]
      lappend padding_violations [format "%s (%s) and %s (%s) at (%s, %s): gap %s um" \
        [$inst getName] [[$inst getMaster] getName] [$other getName] [[$other getMaster] getName] \
        [um $x1] [um $bottom] [um $gap]]
    }
  }
}
puts "  violations: [llength $padding_violations]"
foreach line [lrange $padding_violations 0 [expr {$example_limit - 1}]] {
  puts "    $line"
}

# Rule 3: reserved M7 tracks
# Track k is reserved when k is a multiple of five. A minimum-width shape keeps 0.032 um from the
# reserved wire's edge and a wider one 0.072 um. The floorplan's blockages, which have exactly the
# reserved wire's footprint, are the router's and not block shapes.
set reserved_offset [dbu 0.016]
set reserved_pitch [dbu 0.064]
set reserved_every 5
set reserved_half [dbu 0.016]
set min_width [dbu 0.032]
set min_spacing [dbu 0.032]
set wide_spacing [dbu 0.072]
set die [$block getDieArea]
set die_x0 [$die xMin]
set die_x1 [$die xMax]
set track_count [expr {($die_x1 - $die_x0 - $reserved_offset) / $reserved_pitch + 1}]
set reserved_count [expr {($track_count + $reserved_every - 1) / $reserved_every}]
puts "rule reserved_tracks: M7 track k reserved for k a multiple of $reserved_every, x = die x + [um $reserved_offset] + [um $reserved_pitch] k um"
puts "  reserved tracks in the die: $reserved_count of $track_count"
puts "  spacing to the reserved wire's edge: [um $min_spacing] um (width <= [um $min_width] um), [um $wide_spacing] um (wider)"

# Returns the violation text for one M7 shape, or nothing.
proc reserved_conflict {box} {
  lassign $box x0 y0 x1 y1
  set width [expr {min($x1 - $x0, $y1 - $y0)}]
  set spacing [expr {$width <= $::min_width ? $::min_spacing : $::wide_spacing}]
  set reach [expr {$spacing + $::reserved_half}]
  set first [expr {int(floor(double($x0 - $reach - $::die_x0 - $::reserved_offset) / $::reserved_pitch))}]
  set last [expr {int(ceil(double($x1 + $reach - $::die_x0 - $::reserved_offset) / $::reserved_pitch))}]
  set first [expr {max(0, $first + (($::reserved_every - $first % $::reserved_every) % $::reserved_every))}]
  for {set track $first} {$track <= $last} {incr track $::reserved_every} {
    set center [expr {$::die_x0 + $::reserved_offset + $track * $::reserved_pitch}]
    if {$center > $::die_x1} {
      break
    }
    set gap [expr {max($x0 - ($center + $::reserved_half), ($center - $::reserved_half) - $x1)}]
    if {$gap < $spacing} {
      return "track $track (x [um $center]): [box_text $box], width [um $width], gap [um $gap] < [um $spacing]"
    }
  }
  return ""
}

set reserved_violations {}
set m7_shapes 0
set blockages_skipped 0
proc check_m7 {owner shapes} {
  foreach shape $shapes {
    if {[lindex $shape 0] ne "M7"} {
      continue
    }
    incr ::m7_shapes
    set conflict [reserved_conflict [lrange $shape 1 4]]
    if {$conflict ne ""} {
      lappend ::reserved_violations "$owner: $conflict"
    }
  }
}

foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    if {[catch {wire_shapes $wire} shapes]} {
      lappend errors "cannot decode the wire of [$net getName]: $shapes"
    } else {
      check_m7 "net [$net getName]" $shapes
    }
  }
  check_m7 "special net [$net getName]" [special_shapes $net]
}
foreach term [$block getBTerms] {
  foreach bpin [$term getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL"} {
        check_m7 "pin [$term getName]" [list [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
    }
  }
}

set master_m7 {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $master_m7 $master]} {
    set boxes {}
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M7"} {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M7"} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set master_m7 $master $boxes
  }
  set boxes [dict get $master_m7 $master]
  if {![llength $boxes]} {
    continue
  }
  set transform [$inst getTransform]
  set shapes {}
  foreach box $boxes {
    set rect [odb::new_Rect {*}$box]
    $transform apply $rect
    lappend shapes [list M7 [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
  check_m7 "instance [$inst getName] ([$master getName])" $shapes
}

foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M7"} {
    continue
  }
  set x0 [$box xMin]
  set x1 [$box xMax]
  set center [expr {($x0 + $x1) / 2}]
  set track [expr {double($center - $die_x0 - $reserved_offset) / $reserved_pitch}]
  if {[$obstruction getInstance] eq "NULL"
      && $track == round($track) && round($track) % $reserved_every == 0
      && $x1 - $x0 == 2 * $reserved_half} {
    incr blockages_skipped
    continue
  }
  set owner [expr {[$obstruction getInstance] eq "NULL" ? "obstruction" : "obstruction of [[$obstruction getInstance] getName]"}]
  check_m7 $owner [list [list M7 $x0 [$box yMin] $x1 [$box yMax]]]
}
foreach fill [$block getFills] {
  set rect [odb::new_Rect]
  $fill getRect $rect
  if {[[$fill getTechLayer] getName] eq "M7"} {
    check_m7 "fill" [list [list M7 [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]
  }
}
puts "  M7 shapes checked: $m7_shapes"
puts "  reserved-track blockages skipped: $blockages_skipped"
puts "  violations: [llength $reserved_violations]"
foreach line [lrange $reserved_violations 0 [expr {$example_limit - 1}]] {
  puts "    $line"
}

# Summary
foreach error $errors {
  puts "error: $error"
}
set total [expr {[llength $clock_violations] + [llength $padding_violations] + [llength $reserved_violations]}]
puts "rule clock_layers [llength $clock_violations]"
puts "rule padding [llength $padding_violations]"
puts "rule reserved_tracks [llength $reserved_violations]"
if {$total == 0 && ![llength $errors]} {
  puts "RULES PASS"
} else {
  puts "RULES FAIL"
  exit 1
}
