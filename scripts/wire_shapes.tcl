# Metal shapes of routed wires, for the rule check and the clock pass of detailed routing
# The Tcl interface has no shape iterator, so each wire is decoded path by path: segments
# get the layer or rule width and a half-width end extension unless the point gives one.
# Patches (RECT) are read from the raw wire data, which the decoder does not return.
foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
  set opcode([set odb::dbWireDecoder_$name]) $name
}
set decoder [odb::new_dbWireDecoder]

proc segment_box {from to width} {
  lassign $from x0 y0 e0
  lassign $to x1 y1 e1
  set half [expr {$width / 2}]
  if {$y0 == $y1} {
    if {$x0 > $x1} {
      lassign [list $x1 $e1 $x0 $e0] x0 e0 x1 e1
    }
    return [list [expr {$x0 - $e0}] [expr {$y0 - $half}] [expr {$x1 + $e1}] [expr {$y0 + $half}]]
  }
  if {$y0 > $y1} {
    lassign [list $y1 $e1 $y0 $e0] y0 e0 y1 e1
  }
  return [list [expr {$x0 - $half}] [expr {$y0 - $e0}] [expr {$x0 + $half}] [expr {$y1 + $e1}]]
}

proc layer_width {layer rule} {
  if {$rule ne "NULL"} {
    set layer_rule [[$rule getNonDefaultRule] getLayerRule $layer]
    if {$layer_rule ne "NULL"} {
      return [$layer_rule getWidth]
    }
  }
  return [$layer getWidth]
}

# Returns {layer x0 y0 x1 y1} for every metal shape of a net's routed wire.
proc wire_shapes {wire} {
  set decoder $::decoder
  $decoder begin $wire
  set shapes {}
  set layer NULL
  set rule NULL
  set point {}
  set virtual 0
  set raw 0
  while {1} {
    set op $::opcode([$decoder next])
    switch -- $op {
      PATH - JUNCTION - SHORT - VWIRE {
        set layer [$decoder getLayer]
        set rule NULL
        set point {}
        set virtual [expr {$op eq "VWIRE"}]
      }
      RULE {
        set rule [$decoder getRule]
      }
      POINT - POINT_EXT {
        set width [layer_width $layer $rule]
        if {$op eq "POINT"} {
          set next [concat [$decoder getPoint] [expr {$width / 2}]]
        } else {
          set next [$decoder getPoint_ext]
        }
        if {[llength $point] && !$virtual && [lrange $point 0 1] ne [lrange $next 0 1]} {
          lappend shapes [list [$layer getName] {*}[segment_box $point $next $width]]
        }
        set point $next
      }
      VIA - TECH_VIA {
        if {![llength $point]} {
          error "via without a point in [[$wire getNet] getName]"
        }
        set via [expr {$op eq "VIA" ? [$decoder getVia] : [$decoder getTechVia]}]
        lassign $point x y
        foreach box [$via getBoxes] {
          set via_layer [$box getTechLayer]
          if {[$via_layer getType] eq "ROUTING"} {
            lappend shapes [list [$via_layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          }
        }
        set layer [$decoder getLayer]
        set point [list $x $y [expr {[layer_width $layer $rule] / 2}]]
      }
      RECT {
        if {![llength $point]} {
          error "patch without a point in [[$wire getNet] getName]"
        }
        while {$raw < [$wire length] && ([$wire getOpcode $raw] & 0x1f) != 14} {
          incr raw
        }
        if {$raw + 3 >= [$wire length]} {
          error "patch data not found in [[$wire getNet] getName]"
        }
        lassign $point x y
        lappend shapes [list [$layer getName] \
          [expr {$x + [$wire getData $raw]}] [expr {$y + [$wire getData [expr {$raw + 1}]]}] \
          [expr {$x + [$wire getData [expr {$raw + 2}]]}] [expr {$y + [$wire getData [expr {$raw + 3}]]}]]
        incr raw 4
      }
      ITERM - BTERM {}
      END_DECODE {
        break
      }
    }
  }
  return $shapes
}

