# Timing ECO on the routed block: hold and setup repair on extracted parasitics, incremental routing
source flow/settings.tcl
source flow/settings/eco.tcl
source flow/reports.tcl
source flow/access_landings.tcl
source scripts/wire_shapes.tcl
set_thread_count $thread_count

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
define_corners SS FF
foreach corner {SS FF} {
  foreach lib [concat $cell_libs($corner) $macro_libs] {
    read_liberty -corner $corner $lib
  }
}
# Rounds
# The stage runs twice. The second round repairs again on the first round's routed and extracted
# database, since routing the nets that the first round changed cost up to 20 ps of setup on its
# worst paths (signoff-12).
set eco_in $build_dir/$::env(ECO_IN)
set eco_name $::env(ECO_OUT)
set eco_out $build_dir/$eco_name
read_db $eco_in.odb

# The parasitics come before the constraints: the port budgets take as reference the register
# nearest the mean clock arrival when the SDC is read, and sign-off picks it on extracted wires.
# Read before them, the choice fell on another register, and an input hold path that the ECO
# saw at +14 ps missed by 3.6 ps at sign-off (run tree-11).
set_platform_rc
foreach corner {SS FF} {
  read_spef -corner $corner $eco_in.spef
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_dont_use $dont_use_repair
apply_padding
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
stage_report ${eco_name}_before

# Repair
# The filler comes out so that new buffers can be placed, and goes back after routing.
remove_fillers
global_route -start_incremental
set block [ord::get_db_block]

# Placement and connections before the repairs
# Only the nets whose pins the repairs add, remove, move or reshape are routed again. A Vt swap
# keeps the cell's layout, so it changes no pin.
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
    foreach box [$master getObstructions] {
      lappend shapes [list OBS [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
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
set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [placement $inst]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Clock slew
# Clock tree cells keep their size here. Their nets above the leaves carry the clock pass's FIXED
# wires, which the router leaves alone, so a cell with a new footprint would leave those nets
# unrouted. A load pin over the clock-path limit at SS stops the stage, and the tree stage must
# be mended instead.
set clock_slew_worst 0.0
set clock_slew_pin ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins $name]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $clock_slew_worst} {
      set clock_slew_worst $slew
      set clock_slew_pin $name
    }
  }
}
puts [format "eco: worst clock slew %.1f ps at SS at %s (limit %.1f ps)" $clock_slew_worst $clock_slew_pin \
  $eco_clock_slew_limit_ps]
if {$clock_slew_worst > $eco_clock_slew_limit_ps} {
  error "eco: clock slew over the limit at $clock_slew_pin"
}

# Mode controls
# scan_en and test_mode are held by case analysis in functional repair, so this repair runs with
# both free and scan_en timed as in shift mode. Their trees are dont_touch from the stitching stage
# on and keep their own hold margin, so only the scan paths between flops get buffers here.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 1 [get_ports test_mode]
source /opt/signoff/sdc.tcl
set shift_edge [at_mean_arrival clk_pix]
set_input_delay {*}$shift_edge -min 0 [get_ports scan_en]
# The shift constraints count the inputs from the mean with the clk_fab registers included, so
# their shift budgets are added to the functional ones, and hold is repaired against both.
# out_ready is among them: its functional budget is on clk_fab, which clocks nothing while
# test_mode is high, so without its own shift budget this repair never saw its hold path
# (signoff-8: +6.1 ps at FF into out_valid, the worst hold of the run).
set_input_delay {*}$shift_edge -min 0 -add_delay [get_ports {scan_in* pix_valid pix_type* pix_data* out_ready}]
# The functional constraints count the west inputs from the clk_pix registers' mean arrival with
# test_mode low. In shift mode the clk_fab tree's registers join that mean and move it by a few
# picoseconds, so this repair keeps a larger margin (signoff-4: -0.2 ps on pix_data[36] at FF).
repair_timing -hold -hold_margin $eco_shift_hold_margin_ps
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

repair_timing -setup -setup_margin $eco_setup_margin_ps -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
repair_timing -hold -hold_margin $eco_hold_margin_ps

# Legalization
# Every cell that the repairs left as it was is locked, so only new and resized cells move.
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

# Changed nets
# The repair commands remove the wires of the nets whose pins they edit. This also catches a net
# that keeps its wire but lost a pin to a cell that legalization moved.
set moved [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed_before $name] || [dict get $placed_before $name] ne [placement $inst]} {
    dict set moved $name 1
  }
}
set rerouted 0
set kept 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $moved [[$iterm getInst] getName]]} {
      set changed 1
    }
  }
  if {$changed} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  } else {
    incr kept
  }
}

# Nets named in the ECO settings
foreach name $eco_reroute_nets {
  set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  if {$net eq "NULL"} {
    error "eco: no net $name in eco_reroute_nets"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
    incr kept -1
  }
}

# Cuts on pins
# A worker of the router writes its part of a wire back cut at the edge of its route box, and
# leaves a truncated end there. Where that cut lies on a pin of the same net, a later worker with
# the same edge takes the cut end for a connection to that pin, and stops with DRT-1231 when none
# of the pin's access points lies in its box (eco-10). The router's third pass uses the tiling of
# the block's own third pass, so such a kept wire is routed again.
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
set decoder [odb::dbWireDecoder]
set cut_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  foreach cut [wire_cuts $decoder [$net getWire]] {
    set pin [pin_at $net {*}$cut]
    if {$pin ne ""} {
      puts "eco: [$net getName] is cut at $cut on $pin"
      odb::dbWire_destroy [$net getWire]
      incr cut_wires
      incr rerouted
      incr kept -1
      break
    }
  }
}
set to_route 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr to_route
  }
}
puts "eco: [dict size $moved] cells new, moved or resized, $rerouted wires destroyed ($cut_wires cut on a pin), $kept wires kept, $to_route nets to route"

global_route -end_incremental

# FIXED clock nets
# The router leaves FIXED nets alone, so each must still have its wire.
set unrouted {}
foreach net [$block getNets] {
  if {[$net getWireType] eq "FIXED" && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "eco: FIXED nets without a wire, which the router would leave open: [join $unrouted]"
}

# Detailed route
# A route started again in the same session after DRT-1231 kept 431 violations to the last pass
# (eco-12), so the stage stops instead and names the nets to list in eco_reroute_nets.
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $report_dir/${eco_name}_drc.rpt -verbose 1} message]
set output [utl::teeStringEnd]
if {$failed} {
  set nets {}
  foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $output] {
    set iterm [$block findITerm $pin]
    if {$iterm ne "NULL"} {
      lappend nets [string map {\\[ [ \\] ]} [[$iterm getNet] getName]]
    }
  }
  if {[llength $nets] == 0} {
    error $message
  }
  error "eco: DRT-1231 on kept wires; add [join [lsort -unique $nets]] to eco_reroute_nets and run the stage again"
}

# Access beside the clock wires
# A new or moved cell may have its pin access under a clock wire, which stays FIXED. On the
# routed block a pad listed by the check counts only where the pin's own wire covers it, since
# the router may leave an access point along M2 without the via to M3.
set clock_names {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWireType] eq "FIXED"} {
    lappend clock_names [$net getName]
  }
}
set access_report $report_dir/${eco_name}_access.txt
if {[catch {check_access_pads $block $clock_names $access_report} message]} {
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
      error "eco: unparsed line in $access_report: $line"
    }
    set x0 [expr {round($x * $dbu)}]
    set y0 [expr {round($y * $dbu)}]
    lassign [dict get $pad_size $layer] width height
    set pad [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      error "eco: no routed net $name for a pad in $access_report"
    }
    foreach shape [wire_shapes [$net getWire]] {
      if {[lindex $shape 0] eq $layer && [boxes_overlap $pad [lrange $shape 1 4]]} {
        lappend used $line
        break
      }
    }
  }
  set file [open $access_report a]
  puts $file "used by the pin's wire: [llength $used] of [llength $listed]"
  close $file
  if {[llength $used]} {
    write_db ${eco_out}_rejected.odb
    error "eco: [llength $used] access pads used by their pins' wires lie within spacing of clock wires: [join $used {; }]"
  }
  puts "eco: [llength $listed] access pads near clock wires, none of them used by the pin's wire"
}

# Filler, deliverables and timing, as in the finish stage
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    foreach pattern $filler_cells {
      if {[string match $pattern [$master getName]]} {
        lappend fillers [$master getName]
      }
    }
  }
}
filler_placement [lsort -unique $fillers]
global_connect
check_placement -verbose
write_db $eco_out.odb
write_def $eco_out.def
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach cell [$lib getMasters] {
    if {[$cell getType] in {CORE_SPACER CORE_WELLTAP} || [string match FILLER* [$cell getName]]} {
      lappend physical_cells [$cell getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $eco_out.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_out.spef
foreach corner {SS FF} {
  read_spef -corner $corner $eco_out.spef
}
stage_report $eco_name
set file [open $report_dir/${eco_name}_corners.txt w]
foreach corner {SS FF} {
  foreach {kind delay} {setup max hold min} {
    foreach clock [all_clocks] {
      set paths [find_timing_paths -path_delay $delay -corner $corner -path_group [get_name $clock] \
        -group_path_count 1]
      if {[llength $paths]} {
        puts $file [format "%s_%s_%s_ps %.1f" $kind [get_name $clock] $corner \
          [sta::time_sta_ui [[lindex $paths 0] slack]]]
      }
    }
  }
}
close $file
