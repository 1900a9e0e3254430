# Procedures of the spare-cell stage, shared with its check

# Clock ports that a clock net is reached from, through buffers, gates and muxes. A leaf of the
# clk_fab tree reaches clk_fab and, through the test mux, clk_pix as well.
proc clock_roots {net} {
  set roots {}
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    foreach bterm [$net getBTerms] {
      lappend roots [$bterm getName]
    }
    return [lsort -unique $roots]
  }
  foreach iterm [[$driver getInst] getITerms] {
    set input [$iterm getNet]
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && $input ne "NULL" && [$input getSigType] eq "CLOCK"} {
      lappend roots {*}[clock_roots $input]
    }
  }
  if {![llength $roots]} {
    error "spare: clock net [$net getName] reaches no clock port"
  }
  return [lsort -unique $roots]
}

# Covers of the free M4 and M5 tracks over the tie nets' clusters
# The detailed router reaches a layer above its guides where a pin or a turn is crowded, and no
# layer range can be given to one net. So, for a route of the tie nets alone, each free stretch of
# a track of the given layers inside a tie's cluster box (the box of its cells, grown by the given
# margin) gets a routing obstruction of the layer's width. A stretch keeps the given clearance
# along the track from every shape that comes within the layer's spacing of the track: wires and
# vias of routed nets, power wires and macros. Returns the
# obstructions, which the caller removes after the route, and the routed nets that are not FIXED
# with M4 or M5 shapes over the clusters, which the caller holds FIXED for the route, so that the
# router cannot move one of them off a track and leave that track to a tie net uncovered.
proc tie_covers {block ties layers margin clearance} {
  set tech [ord::get_db_tech]
  set boxes {}
  foreach net $ties {
    set x0 {}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      if {$x0 eq ""} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      }
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
    if {$x0 eq ""} {
      error "tie covers: [$net getName] has no pins"
    }
    lappend boxes [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  }
  # Shapes near the boxes, by layer; a via of a power wire counts with its box on its two metal
  # layers
  set reach [expr {$margin + 20 * [$block getDbUnitsPerMicron]}]
  set near [lmap box $boxes {
    lassign $box x0 y0 x1 y1
    list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]
  }]
  set shapes [dict create]
  foreach layer $layers {
    dict set shapes $layer {}
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] NULL]
          if {[$box isVia]} {
            set via [$box getTechVia]
            if {$via eq "NULL"} {
              set via [$box getBlockVia]
            }
            foreach end [list [$via getBottomLayer] [$via getTopLayer]] {
              if {[$end getName] in $layers} {
                dict lappend shapes [$end getName] $rect
              }
            }
          } elseif {[[$box getTechLayer] getName] in $layers} {
            dict lappend shapes [[$box getTechLayer] getName] $rect
          }
        }
      }
      continue
    }
    if {[$net getWire] eq "NULL"} {
      continue
    }
    set inside 0
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      foreach area $near {
        lassign $area x0 y0 x1 y1
        if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
          set inside 1
          break
        }
      }
      if {$inside} {
        break
      }
    }
    if {!$inside && ![llength [$net getBTerms]]} {
      continue
    }
    foreach shape [wire_shapes [$net getWire]] {
      set layer [lindex $shape 0]
      if {$layer in $layers} {
        dict lappend shapes $layer [list {*}[lrange $shape 1 4] $net]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      foreach layer $layers {
        dict lappend shapes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] NULL]
      }
    }
  }
  set covers {}
  set held [dict create]
  foreach layer $layers {
    set tech_layer [$tech findLayer $layer]
    set half [expr {[$tech_layer getWidth] / 2}]
    set spacing [$tech_layer getSpacing]
    set grid [$block findTrackGrid $tech_layer]
    set horizontal [expr {[$tech_layer getDirection] eq "HORIZONTAL"}]
    set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$horizontal} {
        lassign [list $by0 $by1 $bx0 $bx1] across0 across1 along0 along1
      } else {
        lassign [list $bx0 $bx1 $by0 $by1] across0 across1 along0 along1
      }
      set local {}
      foreach rect [dict get $shapes $layer] {
        lassign $rect x0 y0 x1 y1 owner
        if {$x1 + $clearance > $bx0 && $x0 - $clearance < $bx1 && $y1 + $clearance > $by0 && $y0 - $clearance < $by1} {
          lappend local $rect
          if {$owner ne "NULL" && [$owner getWireType] ne "FIXED"} {
            dict set held $owner 1
          }
        }
      }
      foreach track $tracks {
        if {$track - $half < $across0 || $track + $half > $across1} {
          continue
        }
        # Stretches of the track blocked by shapes within the clearance
        set taken {}
        foreach rect $local {
          lassign $rect x0 y0 x1 y1
          if {$horizontal} {
            lassign [list $y0 $y1 $x0 $x1] c0 c1 a0 a1
          } else {
            lassign [list $x0 $x1 $y0 $y1] c0 c1 a0 a1
          }
          if {$c1 + $spacing <= $track - $half || $c0 - $spacing >= $track + $half} {
            continue
          }
          if {$a1 + $clearance <= $along0 || $a0 - $clearance >= $along1} {
            continue
          }
          lappend taken [list [expr {$a0 - $clearance}] [expr {$a1 + $clearance}]]
        }
        set from $along0
        foreach stretch [lsort -integer -index 0 $taken] {
          lassign $stretch t0 t1
          if {$t0 - $from >= 4 * $half} {
            lappend covers [list $tech_layer $horizontal $track $half $from $t0]
          }
          set from [expr {max($from, $t1)}]
        }
        if {$along1 - $from >= 4 * $half} {
          lappend covers [list $tech_layer $horizontal $track $half $from $along1]
        }
      }
    }
  }
  set obstructions {}
  foreach cover $covers {
    lassign $cover tech_layer horizontal track half from to
    if {$horizontal} {
      set rect [list $from [expr {$track - $half}] $to [expr {$track + $half}]]
    } else {
      set rect [list [expr {$track - $half}] $from [expr {$track + $half}] $to]
    }
    lappend obstructions [odb::dbObstruction_create $block $tech_layer {*}$rect]
  }
  return [list $obstructions [dict keys $held]]
}

# Tie nets of the spare cells with a wire outside the given layers (M1-M3)
proc ties_above {block layers} {
  set tech [ord::get_db_tech]
  lassign [split $layers -] lowest highest
  set lowest [[$tech findLayer $lowest] getRoutingLevel]
  set highest [[$tech findLayer $highest] getRoutingLevel]
  set nets {}
  foreach net [$block getNets] {
    if {![string match spare_*_tie [$net getName]] || [$net getWire] eq "NULL"} {
      continue
    }
    foreach shape [wire_shapes [$net getWire]] {
      set level [[$tech findLayer [lindex $shape 0]] getRoutingLevel]
      if {$level < $lowest || $level > $highest} {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}

# A net's wire written again path by path with the given wire type (FIXED or ROUTED)
# The router never changes a net whose wire is FIXED, so the nets whose M4 and M5 wires run over
# the covered clusters are held FIXED for the tie route and given back their ROUTED type after it.
# This is the clock pass's FIXED copy of the detailed route stage (flow/detail_route.tcl) with the
# type as an argument; that stage keeps its own copy, so that release 2.1.1's stages and their
# stamps stay as they were signed.
proc typed_copy {net type} {
  set wire [$net getWire]
  set shapes [lsort [wire_shapes $wire]]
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
        while {$raw < [$wire length] && ([$wire getOpcode $raw] & 0x1f) != 14} {
          incr raw
        }
        if {$raw + 3 >= [$wire length]} {
          error "spare: patch data not found in [$net getName]"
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
        error "spare: [$net getName] has a $op in its wire"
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
        $encoder newPath [lindex $args 0] $type
      }
      JUNCTION {
        $encoder newPath [dict get $ids [lindex $args 0]] $type
      }
      SHORT {
        $encoder newPathShort [dict get $ids [lindex $args 0]] [lindex $args 1] $type
      }
      VWIRE {
        $encoder newPathVirtualWire [dict get $ids [lindex $args 0]] [lindex $args 1] $type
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
  $net setWireType $type
  if {[lsort [wire_shapes [$net getWire]]] ne $shapes} {
    error "spare: the $type copy of [$net getName] differs from its wire"
  }
}
