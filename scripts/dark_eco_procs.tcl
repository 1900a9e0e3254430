# Procedures of the dark-site ECO, shared by the stage and its check

# Places and pins
proc footprint {master} {
  if {![info exists ::footprints($master)]} {
    set shapes {}
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set ::footprints($master) [list [$master getWidth] [$master getHeight] [lsort $shapes]]
  }
  return $::footprints($master)
}
proc placement {inst} {
  list [footprint [$inst getMaster]] [$inst getLocation] [$inst getOrient]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc new_cells {block placed_before} {
  set cells {}
  foreach inst [$block getInsts] {
    if {![dict exists $placed_before [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

# Names of the added logic in the block's own form, brackets escaped as the database has them
proc register_name {label} {
  foreach {short long} $::dark_register_names {
    if {[string first $short $label] == 0} {
      set rest [string range $label [string length $short] end]
      if {$rest eq "" || [string index $rest 0] in {[ $}} {
        return $long[string map {[ \\[ ] \\]} $rest]
      }
    }
  }
  return [string map {[ \\[ ] \\]} $label]
}

# Positions of the movable cells, each moved in turn to the weighted mean of the cells that share
# a signal net with it. Cells neither movable nor anchored stand where the database has them.
proc spread_cells {movable position anchored passes anchor_weight} {
  for {set pass 0} {$pass < $passes} {incr pass} {
    foreach inst $movable {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
          continue
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst} {
            continue
          }
          if {[dict exists $anchored $other_inst]} {
            lassign [dict get $position $other_inst] x y
            set weight $anchor_weight
          } elseif {[dict exists $position $other_inst]} {
            lassign [dict get $position $other_inst] x y
            set weight 1
          } else {
            lassign [inst_center $other_inst] x y
            set weight $anchor_weight
          }
          set sum_x [expr {$sum_x + $weight * $x}]
          set sum_y [expr {$sum_y + $weight * $y}]
          incr count $weight
        }
      }
      if {$count} {
        dict set position $inst [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
      }
    }
  }
  return $position
}

# Legalization of the new cells alone: every cell that kept its place is locked meanwhile
proc legalize_new_cells {block placed_before} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed_before $name]
        && [dict get $placed_before $name] eq [placement $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed_before $name] && [dict get $placed_before $name] ne [placement $inst]} {
      error "dark_eco: legalization moved the frozen cell $name"
    }
  }
}

# Clock leaves
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}
proc leaf_sinks {net} {
  set sinks 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && ([string match SDFH* [$master getName]]
        || [string match DLL* [$master getName]] || [$master isBlock])} {
      incr sinks
    }
  }
  return $sinks
}
proc leaf_driver {net} {
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    error "dark_eco: clock net [$net getName] has no driver"
  }
  return [$driver getInst]
}

# Worst slew at the sinks of a clock net, as the loaded parasitics give it at the slow corner
proc leaf_slew_ps {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}

# Worst slew at any input pin of a clock net, and where
proc worst_clock_slew {block} {
  set worst 0.0
  set where ""
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set slew [leaf_slew_ps $net]
    if {$slew > $worst} {
      set worst $slew
      set where [$net getName]
    }
  }
  return [list $worst $where]
}

# The gate that a clock net sits under, "none" for the ungated clk_pix tree. Copies that the tree
# stage made of a gate count as the gate.
proc clock_gate_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      if {[llength [$net getBTerms]] == 1 && [[lindex [$net getBTerms] 0] getName] eq "clk_pix"} {
        return none
      }
      error "dark_eco: clock net [$net getName] is driven by neither a cell nor clk_pix"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [regsub {\.u_icg(_copy[0-9]+)?$} [$inst getName] ""]
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"
          && [[$iterm getNet] getSigType] eq "CLOCK"} {
        lappend inputs [$iterm getNet]
      }
    }
    if {[llength $inputs] != 1} {
      return "mux:[$inst getName]"
    }
    set net [lindex $inputs 0]
  }
  error "dark_eco: clock net [$net getName] is deeper than 64 cells"
}

# Scan chains
proc read_scan_order {block file} {
  set chains [dict create]
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {![regexp {^([0-9]+) (\S+)$} $line -> chain name]} {
      error "dark_eco: unparsed line in $file: $line"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "dark_eco: no flop $name of $file"
    }
    dict lappend chains $chain $inst
  }
  close $handle
  if {[dict size $chains] == 0} {
    error "dark_eco: no chain in $file"
  }
  return $chains
}

# A chain traced from its scan_out port back to scan_in through its flops, lockup latch and
# buffers. Returns the flops in shift order and the number of lockup latches.
proc trace_chain {block chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set flops {}
  set lockups 0
  set steps 0
  while 1 {
    if {[incr steps] > 100000} {
      error "chain $chain: no end found"
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      set ports [lmap bterm [$net getBTerms] {$bterm getName}]
      if {$ports ne [list "scan_in\[$chain\]"]} {
        error "chain $chain: net [$net getName] reaches $ports instead of scan_in\[$chain\]"
      }
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend flops $inst
      set net [[$inst findITerm SI] getNet]
    } elseif {[string match DLL* $master]} {
      incr lockups
      set net [[$inst findITerm D] getNet]
    } else {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"
            && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
          lappend inputs [$iterm getNet]
        }
      }
      if {[llength $inputs] != 1} {
        error "chain $chain: [$inst getName] ($master) on the scan path has [llength $inputs] inputs"
      }
      set net [lindex $inputs 0]
    }
    if {$net eq "NULL"} {
      error "chain $chain: [$inst getName] has an open input on the scan path"
    }
  }
  return [list [lreverse $flops] $lockups]
}
proc write_scan_reports {block chain_count report_dir} {
  set summary [open $report_dir/scan_chains.txt w]
  set order [open $report_dir/scan_order.txt w]
  set lengths {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [trace_chain $block $chain] flops lockups
    lappend lengths [llength $flops]
    puts $summary "chain $chain length [llength $flops] lockups $lockups first [[lindex $flops 0] getName]\
      last [[lindex $flops end] getName]"
    foreach inst $flops {
      puts $order "$chain [$inst getName]"
    }
  }
  close $summary
  close $order
  return $lengths
}

# Nets whose pins differ from the start, and new nets
proc changed_nets {block pins_before} {
  set changed [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
      dict set changed $name 1
    }
  }
  return $changed
}

# Cut ends of kept wires
# A worker of the router writes its part of a wire back cut at the edge of its route box, and
# leaves a truncated end there. Where that cut lies on a pin of the same net, a later worker with
# the same edge takes the cut end for a connection to that pin and stops with DRT-1231 when none of
# the pin's access points lies in its box. Such a wire is routed again, as in the timing ECO.
proc wire_cuts {decoder wire} {
  $decoder begin $wire
  set ends [dict create]
  set vias [dict create]
  set layer ""
  set previous ""
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                  $odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set previous ""
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      if {$op == $odb::dbWireDecoder_POINT} {
        set point [$decoder getPoint]
      } else {
        set point [lrange [$decoder getPoint_ext] 0 1]
      }
      if {$previous ne "" && $point ne $previous} {
        set direction [expr {[lindex $point 0] == [lindex $previous 0] ? "V" : "H"}]
        dict lappend ends [list $layer {*}$previous] $direction
        dict lappend ends [list $layer {*}$point] $direction
      }
      set previous $point
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
      if {$op == $odb::dbWireDecoder_TECH_VIA} {
        set via [$decoder getTechVia]
      } else {
        set via [$decoder getVia]
      }
      set bottom [[$via getBottomLayer] getName]
      set top [[$via getTopLayer] getName]
      dict set vias [list $bottom {*}$previous] 1
      dict set vias [list $top {*}$previous] 1
      set layer [expr {$layer eq $bottom ? $top : $bottom}]
    }
  }
  set cuts {}
  dict for {key directions} $ends {
    if {[llength $directions] == 2 && [lindex $directions 0] eq [lindex $directions 1]
        && ![dict exists $vias $key]} {
      lappend cuts $key
    }
  }
  return $cuts
}
proc pin_at {net layer x y} {
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]/[[$iterm getMTerm] getName]
    lassign [$inst getOrigin] origin_x origin_y
    switch [$inst getOrient] {
      R0 {set u [expr {$x - $origin_x}]; set v [expr {$y - $origin_y}]}
      MX {set u [expr {$x - $origin_x}]; set v [expr {$origin_y - $y}]}
      MY {set u [expr {$origin_x - $x}]; set v [expr {$y - $origin_y}]}
      R180 {set u [expr {$origin_x - $x}]; set v [expr {$origin_y - $y}]}
      default {return $name}
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] eq $layer && $u >= [$shape xMin] && $u <= [$shape xMax]
            && $v >= [$shape yMin] && $v <= [$shape yMax]} {
          return $name
        }
      }
    }
  }
  return ""
}

# FIXED wires of the clock pass
proc check_fixed_wires {block} {
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net getWireType] eq "FIXED" && [$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  if {[llength $unrouted]} {
    error "dark_eco: FIXED nets without a wire: [join $unrouted]"
  }
}

# Worst setup at SS and hold at FF through the given cells, with the worst path of each
proc report_dark_paths {insts file} {
  set pins {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
        lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  sta::redirect_file_begin $file
  foreach {corner delay} {SS max FF min} {
    report_checks -through $pins -path_delay $delay -corner $corner -format full_clock_expanded \
      -fields {slew cap} -digits 1
  }
  sta::redirect_file_end
  set worst {}
  foreach {corner delay} {SS max FF min} {
    set paths [find_timing_paths -through $pins -path_delay $delay -corner $corner -group_path_count 1]
    set slack [expr {[llength $paths] ? [sta::time_sta_ui [[lindex $paths 0] slack]] : "none"}]
    lappend worst "$corner $delay $slack"
    puts "dark_eco: through the new cells, worst [expr {$delay eq "max" ? "setup" : "hold"}] at\
      $corner [expr {$slack eq "none" ? $slack : [format %.1f $slack]}] ps ([file tail $file])"
  }
  return $worst
}

# Detailed route of the nets without wires
proc detailed_route_checked {block drc_file} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $drc_file -verbose 1} message]
  set output [utl::teeStringEnd]
  if {$failed} {
    error "dark_eco: detailed route stopped: $message"
  }
  return $output
}

# Pin access beside FIXED clock wires: a listed pad counts only where the pin's own wire covers it
proc check_used_access_pads {block clock_names access_report rejected_odb} {
  if {![catch {check_access_pads $block $clock_names $access_report} message]} {
    return
  }
  if {![string match "access landings: *" $message]} {
    error $message
  }
  set dbu [$block getDbUnitsPerMicron]
  set pad_size {}
  foreach pad [landing_pads [ord::get_db_tech]] {
    lassign $pad layer x0 y0 x1 y1
    dict set pad_size $layer [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  }
  set file [open $access_report]
  set listed [split [string trim [read $file]] "\n"]
  close $file
  set used {}
  foreach line $listed {
    if {![regexp {^(\S+) (M[23]) at \(([-0-9.]+), ([-0-9.]+)\) um by (\S+)$} $line -> name layer x y clock]} {
      error "dark_eco: unparsed line in $access_report: $line"
    }
    set x0 [expr {round($x * $dbu)}]
    set y0 [expr {round($y * $dbu)}]
    lassign [dict get $pad_size $layer] width height
    set pad [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      error "dark_eco: no routed net $name for a pad in $access_report"
    }
    foreach shape [wire_shapes [$net getWire]] {
      if {[lindex $shape 0] eq $layer && [boxes_overlap $pad [lrange $shape 1 4]]} {
        lappend used $line
        break
      }
    }
  }
  if {[llength $used]} {
    write_db $rejected_odb
    error "dark_eco: [llength $used] access pads used by their pins' wires lie within spacing of clock wires"
  }
  puts "dark_eco: [llength $listed] access pads near clock wires, none of them used by the pin's wire"
}
