# Hand-off views of the signed block, one view (and corner or mode) a session
source flow/settings.tcl

# The corners run side by side, so each session takes two threads.
set_thread_count 2

set view $::env(VIEW)
set signed $build_dir/7_eco
set views_dir $build_dir/views
file mkdir $views_dir

if {$view eq "abstract"} {
  read_db $signed.odb

  # The floorplan blocks every reserved M7 track for the block's own router. Those tracks belong
  # to the chip, so their blockages are removed in this session and stay out of the abstract.
  foreach obstruction [[ord::get_db_block] getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq $reserved_layer} {
      odb::dbObstruction_destroy $obstruction
    }
  }

  # Abstract
  # M1 to M6 are covered by one rectangle each. The chip's own nets cross the strip on the
  # reserved M7 tracks, which a whole-block M7 obstruction would close, so M7, M8 and M9 are
  # written shape for shape from a second, exact abstract.
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.occupied.lef
  write_abstract_lef -bloat_factor 0 $views_dir/$design.exact.lef
  set exact_layers {M7 M8 M9}

  set shapes [dict create]
  set layer ""
  set obstructions 0
  set file [open $views_dir/$design.exact.lef]
  while {[gets $file line] >= 0} {
    if {$line eq "  OBS"} {
      set obstructions 1
    } elseif {!$obstructions} {
      continue
    } elseif {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
      continue
    } elseif {$layer in $exact_layers && [string match "*RECT*" $line]} {
      dict lappend shapes $layer $line
    }
  }
  close $file

  set input [open $views_dir/$design.occupied.lef]
  set output [open $views_dir/$design.lef w]
  set layer ""
  set obstructions 0
  while {[gets $input line] >= 0} {
    if {$line eq "  OBS"} {
      set obstructions 1
    } elseif {$obstructions && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
      if {$layer in $exact_layers} {
        puts $output $line
        if {[dict exists $shapes $layer]} {
          puts $output [join [dict get $shapes $layer] \n]
        }
        continue
      }
    } elseif {$obstructions && $layer in $exact_layers && [string match "*RECT*" $line]} {
      continue
    }
    puts $output $line
  }
  close $input
  close $output
  file delete $views_dir/$design.occupied.lef $views_dir/$design.exact.lef
  dict for {layer rectangles} $shapes {
    puts "abstract: $layer [llength $rectangles] obstruction shapes"
  }

} elseif {$view eq "liberty"} {
  set corner $::env(CORNER)
  foreach lib [concat $cell_libs($corner) $macro_libs] {
    read_liberty $lib
  }
  read_db $signed.odb

  # ASAP7 has one RC set, so the one extracted SPEF serves every corner.
  read_spef $signed.spef

  # Functional constraints without the port environment
  # write_timing_model counts a port's driving cell into every arc from that port, and the clock
  # ports' into every arc of the model, and it adds an input's external load to the pin's
  # capacitance. The chip times its own drivers and wires, so both commands are stubbed out for
  # this session and every port sees an ideal edge.
  proc set_driving_cell {args} {}
  proc set_load {args} {}
  set ::clock_tree_built 1
  read_sdc constraints/$design.func.sdc

  set model $views_dir/${design}_$corner.lib
  write_timing_model -library_name ${design}_$corner -cell_name $design $model

  # Supply pins
  # The model lists the block's VDD and VSS as plain inputs, so they are rewritten as supply
  # pins at the library's own voltage.
  set file [open $model]
  set text [read $file]
  close $file
  regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage
  set count [regsub {\n(  nom_voltage[^\n]*)\n} $text "\n\\1\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0);\n" text]
  foreach {pin type} {VDD primary_power VSS primary_ground} {
    incr count [regsub "pin\\(\"$pin\"\\) \\{\[^\}\]*\\}" $text \
      "pg_pin ($pin) \{\n      voltage_name : $pin;\n      pg_type : $type;\n    \}" text]
  }
  if {$count != 3} {
    error "views: $model has no nominal voltage or no single VDD and VSS pin"
  }
  set file [open $model w]
  puts -nonewline $file $text
  close $file

} elseif {$view eq "sdc"} {
  # Each input and output budget refers to the register nearest the mean clock arrival, chosen
  # here over all three corners so that the written file serves each of them.
  define_corners SS TT FF
  foreach corner {SS TT FF} {
    foreach lib [concat $cell_libs($corner) $macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $signed.odb
  foreach corner {SS TT FF} {
    read_spef -corner $corner $signed.spef
  }

  # The written file is plain SDC for the signed netlist, with propagated clocks and the
  # reference pins resolved, and it no longer needs the sign-off command's helper procedures.
  set mode $::env(MODE)
  set ::clock_tree_built 1
  read_sdc constraints/$design.$mode.sdc
  write_sdc -no_timestamp $views_dir/$design.$mode.sdc

} elseif {$view eq "check"} {
  # Every check prints its figures, and any failure ends the session with an error status.
  set failures 0

  # Timing models parse
  # A warning while reading counts as a failure, as an error does.
  foreach corner {SS TT FF} {
    utl::teeStringBegin
    set status [catch {read_liberty $views_dir/${design}_$corner.lib} message]
    set log [utl::teeStringEnd]
    set warnings [regexp -all {\[WARNING} $log]
    puts "check: $corner model read, status $status, $warnings warnings"
    if {$status || $warnings} {
      puts "check: FAIL $corner model does not read cleanly: $message"
      incr failures
    }
  }

  # Hand-off netlist and its ports
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib [concat $cell_libs(SS) $macro_libs] {
    read_liberty $lib
  }
  read_verilog $views_dir/$design.v
  link_design $design
  # Bus ports of the netlist and of a model are compared bit by bit.
  proc port_bits {port} {
    if {![$port is_bus]} {
      return [list $port]
    }
    set bits {}
    set members [$port member_iterator]
    while {[$members has_next]} {
      lappend bits [$members next]
    }
    $members finish
    return $bits
  }
  set block_ports [dict create]
  foreach port [get_ports *] {
    foreach bit [port_bits $port] {
      dict set block_ports [get_full_name $bit] [get_property $bit direction]
    }
  }
  puts "check: netlist has [dict size $block_ports] ports"

  # Ports of each timing model, by name and direction
  foreach corner {SS TT FF} {
    set cell [get_lib_cells -quiet ${design}_$corner/$design]
    if {$cell eq ""} {
      puts "check: FAIL $corner model has no cell $design"
      incr failures
      continue
    }
    set model_ports [dict create]
    foreach port [get_lib_pins -quiet ${design}_$corner/$design/*] {
      foreach bit [port_bits $port] {
        dict set model_ports [get_name $bit] [sta::liberty_port_direction $bit]
      }
    }
    foreach supply {VDD VSS} {
      set port [$cell find_liberty_port $supply]
      if {$port eq "NULL" || ![$port is_pwr_gnd]} {
        puts "check: FAIL $corner model has no supply pin $supply"
        incr failures
      }
    }
    set mismatches 0
    dict for {name direction} $block_ports {
      if {![dict exists $model_ports $name]} {
        puts "check: FAIL $corner model has no port $name"
        incr mismatches
      } elseif {[dict get $model_ports $name] ne $direction} {
        puts "check: FAIL $corner port $name is [dict get $model_ports $name], netlist $direction"
        incr mismatches
      }
    }
    foreach name [dict keys $model_ports] {
      if {![dict exists $block_ports $name]} {
        puts "check: FAIL $corner model port $name is not in the netlist"
        incr mismatches
      }
    }
    puts "check: $corner model has [dict size $model_ports] ports, $mismatches mismatches"
    incr failures $mismatches
  }

  # Pins of the abstract
  set lef_ports [dict create]
  set file [open $views_dir/$design.lef]
  while {[gets $file line] >= 0} {
    if {[regexp {^  PIN (\S+)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^    DIRECTION (\w+) ;} $line -> direction]} {
      dict set lef_ports $pin [string tolower $direction]
    }
  }
  close $file
  set mismatches 0
  dict for {name direction} $block_ports {
    if {![dict exists $lef_ports $name] || [dict get $lef_ports $name] ne $direction} {
      puts "check: FAIL abstract pin $name missing or not $direction"
      incr mismatches
    }
  }
  foreach supply {VDD VSS} {
    if {![dict exists $lef_ports $supply]} {
      puts "check: FAIL abstract has no $supply pin"
      incr mismatches
    }
  }
  puts "check: abstract has [dict size $lef_ports] pins, $mismatches mismatches"
  incr failures $mismatches

  # Reserved M7 tracks
  # The chip's minimum-width wire on each reserved track must keep the kit's spacing to every
  # obstruction, which depends on the obstruction's width. Coordinates are in nanometres.
  set tech_layer [[ord::get_db_tech] findLayer $reserved_layer]
  set nm [expr {[[ord::get_db_tech] getDbUnitsPerMicron] / 1000}]
  set half [expr {round(1000 * $reserved_half_width)}]
  set offset [expr {round(1000 * $reserved_offset)}]
  set step [expr {round(1000 * $reserved_pitch) * $reserved_every}]
  set blocked [dict create]
  set layer ""
  set obstructions 0
  set file [open $views_dir/$design.lef]
  while {[gets $file line] >= 0} {
    if {[regexp {^  SIZE (\S+) BY} $line -> width]} {
      set tracks [expr {(round(1000 * $width) - $offset) / $step + 1}]
    } elseif {$line eq "  OBS"} {
      set obstructions 1
    } elseif {$obstructions && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
      continue
    } elseif {$obstructions && $layer eq $reserved_layer
              && [regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
      set x0 [expr {round(1000 * $x0)}]
      set x1 [expr {round(1000 * $x1)}]
      set length [expr {round(1000 * ($y1 - $y0))}]
      set reach [expr {$half + [$tech_layer getSpacing [expr {($x1 - $x0) * $nm}] [expr {$length * $nm}]] / $nm}]
      for {set k [expr {max(0, ($x0 - $reach - $offset) / $step)}]} \
          {$k < $tracks && $offset + $k * $step - $reach < $x1} {incr k} {
        set center [expr {$offset + $k * $step}]
        if {$x0 < $center + $reach && $x1 > $center - $reach} {
          dict set blocked $k $line
        }
      }
    }
  }
  close $file
  puts "check: abstract leaves [expr {$tracks - [dict size $blocked]}] of $tracks reserved $reserved_layer tracks open"
  if {[dict size $blocked]} {
    set track [lindex [dict keys $blocked] 0]
    puts "check: FAIL reserved track $track is covered by [string trim [dict get $blocked $track]]"
    incr failures
  }

  # Constraints read against the netlist
  foreach mode {func shift} {
    utl::teeStringBegin
    set status [catch {read_sdc $views_dir/$design.$mode.sdc} message]
    set log [utl::teeStringEnd]
    set warnings [regexp -all {\[WARNING} $log]
    puts "check: $mode constraints read, status $status, $warnings warnings"
    if {$status || $warnings} {
      puts "check: FAIL $mode constraints do not read cleanly: $message"
      incr failures
    }
  }

  # Clock to output
  # The largest delay of any clock-to-output arc at the smallest load of its table
  foreach corner {SS TT FF} {
    set clock_to_output($corner) 0.0
    set slowest($corner) none
    set file [open $views_dir/${design}_$corner.lib]
    set pin ""
    set table ""
    set clocked 0
    while {[gets $file line] >= 0} {
      if {[regexp {^\s+pin\("(\S+)"\)} $line -> pin]} {
        continue
      } elseif {[string match "*timing_type*" $line]} {
        set clocked [string match "*rising_edge*" $line]
      } elseif {[regexp {^\s+(\w+)\(.*\{$} $line -> table]} {
        continue
      } elseif {$clocked && $table in {cell_rise cell_fall} && [regexp {values\("([^,"]+)} $line -> value]} {
        if {$value > $clock_to_output($corner)} {
          set clock_to_output($corner) $value
          set slowest($corner) $pin
        }
      }
    }
    close $file
    puts [format "check: %s clock to output %.1f ps (%s)" $corner $clock_to_output($corner) $slowest($corner)]
  }
  if {!(0 < $clock_to_output(FF) && $clock_to_output(FF) < $clock_to_output(TT)
        && $clock_to_output(TT) < $clock_to_output(SS))} {
    puts "check: FAIL clock to output does not fall from SS to TT to FF"
    incr failures
  }

  if {$failures} {
    puts "check: FAIL, $failures failures"
    exit 1
  }
  puts "check: PASS"
}
