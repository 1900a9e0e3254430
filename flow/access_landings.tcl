# Landings of signal pin access beside the clock wires of the clock pass
# A signal pin is reached by a via from M1 at its access point, found by pin access before the
# clock pass. If a clock wire of the pass runs over that via's M2 pad, or over the M3 pad of the
# via above it, the pin has no legal access once the clock wire is FIXED, and the signal route
# ends with a short that its own count does not show. So the clock pass blocks these pads inside
# its windows, and the signal route checks them free of clock wires before it starts.

set landing_vias {M2 VIA12 M3 VIA23}
set landing_spacing_um 0.018

# Pads of the default vias up from an access point on M1, as {layer x0 y0 x1 y1} relative to it,
# lowest first
proc landing_pads {tech} {
  set pads {}
  foreach {layer name} $::landing_vias {
    set via [$tech findVia $name]
    if {$via eq "NULL"} {
      error "access landings: no via $name in the technology"
    }
    set found 0
    foreach box [$via getBoxes] {
      if {[[$box getTechLayer] getName] eq $layer} {
        lappend pads [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set found 1
      }
    }
    if {!$found} {
      error "access landings: via $name has no $layer shape"
    }
  }
  return $pads
}

# Bins of 2 um touched by a box
proc box_bins {box bin} {
  lassign $box x0 y0 x1 y1
  set bins {}
  for {set x [expr {$x0 / $bin}]} {$x <= $x1 / $bin} {incr x} {
    for {set y [expr {$y0 / $bin}]} {$y <= $y1 / $bin} {incr y} {
      lappend bins $x,$y
    }
  }
  return $bins
}

proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Pads of the preferred access points of one pin, as {layer x0 y0 x1 y1}: both pads for a point
# on M1, the M3 pad for a point on M2 (a pin with an M2 shape)
proc pin_landings {iterm pads} {
  lassign [[$iterm getInst] getLocation] origin_x origin_y
  set landings {}
  foreach point [$iterm getPrefAccessPoints] {
    set level [lsearch {M1 M2} [[$point getLayer] getName]]
    if {$level < 0} {
      error "access landings: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has access on [[$point getLayer] getName]"
    }
    lassign [$point getPoint] x y
    set x [expr {$origin_x + $x}]
    set y [expr {$origin_y + $y}]
    foreach pad [lrange $pads $level end] {
      lassign $pad layer x0 y0 x1 y1
      lappend landings [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
    }
  }
  return $landings
}

# Pads of the signal pins of the instances that touch the given bins. Nets named in skip are left
# out, and so are supply pins. Returns {net layer x0 y0 x1 y1} lists.
proc access_landings {block bins bin skip} {
  set pads [landing_pads [ord::get_db_tech]]
  set landings {}
  set macros 0
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      incr macros
      continue
    }
    set box [$inst getBBox]
    set near 0
    foreach key [box_bins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $bin] {
      if {[dict exists $bins $key]} {
        set near 1
        break
      }
    }
    if {!$near} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $skip [$net getName]]} {
        continue
      }
      foreach landing [pin_landings $iterm $pads] {
        lappend landings [list [$net getName] {*}$landing]
      }
    }
  }
  puts "access landings: [llength $landings] pads, the pins of $macros macros left out since the halo keeps tree cells 1 um and more from them"
  return $landings
}

proc widen_box {box margin} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

# Access pads of signal pins within spacing of the wires of the given clock nets on the pad
# layers are listed in the report, and any such pad stops the stage.
proc check_access_pads {block clock_names report} {
  set dbu [$block getDbUnitsPerMicron]
  set bin [expr {2 * $dbu}]
  set spacing [expr {round($::landing_spacing_um * $dbu)}]
  set shape_bins {}
  set skip {}
  foreach name $clock_names {
    set net [$block findNet $name]
    dict set skip $name 1
    foreach shape [wire_shapes [$net getWire]] {
      if {[lindex $shape 0] in [dict keys $::landing_vias]} {
        foreach key [box_bins [lrange $shape 1 4] $bin] {
          dict lappend shape_bins $key [list $name {*}$shape]
        }
      }
    }
  }
  set landings [access_landings $block $shape_bins $bin $skip]
  set covered {}
  foreach landing $landings {
    lassign $landing name layer
    set box [widen_box [lrange $landing 2 5] $spacing]
    foreach key [box_bins $box $bin] {
      if {![dict exists $shape_bins $key]} {
        continue
      }
      foreach shape [dict get $shape_bins $key] {
        if {[lindex $shape 1] eq $layer && [boxes_overlap $box [lrange $shape 2 5]]} {
          dict set covered [format "%s %s at (%.3f, %.3f) um by %s" $name $layer \
            [expr {[lindex $landing 2] / double($dbu)}] [expr {[lindex $landing 3] / double($dbu)}] [lindex $shape 0]] 1
        }
      }
    }
  }
  set out [open $report w]
  puts $out [join [dict keys $covered] "\n"]
  close $out
  if {[dict size $covered]} {
    error "access landings: [dict size $covered] signal access pads within spacing of clock wires, listed in $report"
  }
  puts "access landings: [llength $landings] signal access pads near the clock wires, all clear of them"
}
