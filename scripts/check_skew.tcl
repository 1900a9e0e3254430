# clk_pix skew and clock-tree slew on the routed database, by mode and corner
# Usage: ODB=build/cashew_pol/6_final.odb SPEF_SS=... SPEF_FF=... SPEF_TT=... \
#          [CORNERS="SS FF TT"] [MODES="func shift"] openroad -exit scripts/check_skew.tcl
# Run from the project root with FLOW_HOME set. SDC_<mode> replaces constraints/cashew_pol.<mode>.sdc.

# A Tcl error still ends in a verdict
if {![info exists skew_checking]} {
  set skew_checking 1
  if {[catch {source [info script]} message]} {
    puts "error: $message"
    puts [expr {[info exists ::env(SKEW_SESSION)] ? "SESSION FAIL" : "SKEW FAIL"}]
    exit 1
  }
  exit 0
}

set skew_clock clk_pix
set skew_limit_ps 80.0
set slew_limit_ps 60.0
set slew_corners {TT}
set example_limit 20
foreach {name setting} {SKEW_CLOCK skew_clock SLEW_CORNERS slew_corners} {
  if {[info exists ::env($name)]} {
    set $setting $::env($name)
  }
}

# Session lines start with a marker, so that the caller can tell them from the tool's messages.
proc report {line} {
  puts "SKEW_ITEM $line"
}

# Sessions
# Each mode and corner is timed in an openroad session of its own, so that no clock latency or
# slew mixes corners. Skew is judged in the first mode, slew in every mode.
if {![info exists ::env(SKEW_SESSION)]} {
  set corners {SS FF TT}
  if {[info exists ::env(CORNERS)]} {
    set corners $::env(CORNERS)
  }
  set modes {func shift}
  if {[info exists ::env(MODES)]} {
    set modes $::env(MODES)
  }
  set failed {}
  foreach mode $modes {
    foreach corner $corners {
      set ::env(SKEW_SESSION) [list $mode $corner [expr {$mode eq [lindex $modes 0]}]]
      set status [catch {exec openroad -exit -no_splash -threads 4 [info script] 2>@1} output]
      set verdict FAIL
      foreach line [split $output \n] {
        if {[regexp {^SESSION (PASS|FAIL)$} $line -> verdict]} {
          continue
        }
        if {[regexp {^SKEW_ITEM (.*)$} $line -> item]} {
          puts $item
        } elseif {[regexp {^error} $line]} {
          puts "  $line"
        }
      }
      if {$status || $verdict ne "PASS"} {
        lappend failed "$mode/$corner"
        if {$status && ![regexp {SESSION FAIL} $output]} {
          puts "error: the $mode/$corner session stopped: [lindex [split [string trim $output] \n] end]"
        }
      }
    }
  }
  if {[llength $failed]} {
    puts "failed: $failed"
    puts "SKEW FAIL"
    exit 1
  }
  puts "SKEW PASS"
  exit 0
}

# Design, Liberty, constraints and parasitics
# The settings loop over corners, so the session's own corner is read after them.
source flow/settings.tcl
lassign $::env(SKEW_SESSION) mode corner judge_skew
report "mode $mode corner $corner"
if {![info exists cell_libs($corner)]} {
  error "no Liberty list for corner $corner"
}
set sdc constraints/cashew_pol.$mode.sdc
if {[info exists ::env(SDC_$mode)]} {
  set sdc $::env(SDC_$mode)
}
if {![info exists ::env(SPEF_$corner)]} {
  error "SPEF_$corner is not set"
}
set spef $::env(SPEF_$corner)
foreach file [list $::env(ODB) $sdc $spef] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}
report "  database $::env(ODB)"
report "  constraints $sdc"
report "  parasitics $spef"

foreach lib [concat $cell_libs($corner) $macro_libs] {
  read_liberty $lib
}
read_db $::env(ODB)
set clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

# Clock network
# A pin is in the tree when it carries a clock. A tree cell passes a clock to an output, and
# every other clocked input (register, latch or macro clock pin) is a sink.
set tree_cells {}
set network {}
foreach pin [get_pins -hierarchical *] {
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} {
    continue
  }
  lappend network $pin
  if {[get_property $pin direction] eq "output"} {
    dict set tree_cells [get_full_name [get_cells -of_objects $pin]] 1
  }
}
if {![llength $network]} {
  error "no pin carries a clock"
}

with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set unannotated 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pins [get_pins -quiet $name]
  if {[llength $pins] && [llength [get_property $pins clocks]]} {
    set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pins] -filter "direction == input"]
    if {[llength $loads]} {
      report "  unannotated clock net at $name"
      incr unannotated
    }
  }
}
report "  unannotated clock nets: $unannotated"

set verdict PASS
if {$unannotated > 0} {
  set verdict FAIL
}

# Skew
# Arrivals are the late arrivals of the rising clock edge at each sink, with the SDC's derates.
if {$judge_skew} {
  if {![llength [get_clocks -quiet $skew_clock]]} {
    error "no clock $skew_clock in mode $mode"
  }
  set sinks {}
  set kinds {}
  foreach pin $network {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set instance [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $tree_cells $instance]} {
      continue
    }
    if {$skew_clock ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "no arrival at sink [get_full_name $pin]"
    }
    lappend sinks [list [get_full_name $pin] $arrival]
    if {[get_property $pin is_register_clock]} {
      dict incr kinds "register clock pins"
    } else {
      dict incr kinds [get_property [get_cells -of_objects $pin] ref_name]
    }
  }
  if {![llength $sinks]} {
    error "no sink of $skew_clock"
  }
  set sinks [lsort -real -index 1 $sinks]
  lassign [lindex $sinks 0] earliest_pin earliest
  lassign [lindex $sinks end] latest_pin latest
  set skew [expr {$latest - $earliest}]
  set kind_list {}
  dict for {kind count} $kinds {
    lappend kind_list "$kind $count"
  }
  report "  $skew_clock sinks: [llength $sinks] ([join $kind_list {, }])"
  report [format "  earliest sink: %s %.1f ps" $earliest_pin $earliest]
  report [format "  latest sink: %s %.1f ps" $latest_pin $latest]
  set skew_verdict [expr {$skew <= $skew_limit_ps ? "PASS" : "FAIL"}]
  report [format "  %s skew_ps %.1f (limit %.0f) %s" $skew_clock $skew $skew_limit_ps $skew_verdict]
  if {$skew_verdict eq "FAIL"} {
    set verdict FAIL
  }
}

# Slew at every tree pin
set slews {}
foreach pin $network {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    error "no slew at [get_full_name $pin]"
  }
  lappend slews [list [get_full_name $pin] $slew]
}
set slews [lsort -real -decreasing -index 1 $slews]
lassign [lindex $slews 0] worst_pin worst
set judged [expr {$corner in $slew_corners}]
set over {}
foreach entry $slews {
  if {[lindex $entry 1] > $slew_limit_ps} {
    lappend over $entry
  }
}
report "  clock tree pins: [llength $slews]"
if {$judged} {
  set slew_verdict [expr {[llength $over] ? "FAIL" : "PASS"}]
  report [format "  clock slew_ps %.1f at %s (limit %.0f) %s" $worst $worst_pin $slew_limit_ps $slew_verdict]
} else {
  report [format "  clock slew_ps %.1f at %s (limit %.0f at %s, reported only)" $worst $worst_pin $slew_limit_ps $slew_corners]
}
report "  pins over [format %.0f $slew_limit_ps] ps: [llength $over]"
foreach entry [lrange $over 0 [expr {$example_limit - 1}]] {
  report [format "    %s %.1f ps" {*}$entry]
}
if {$judged && [llength $over]} {
  set verdict FAIL
}

puts "SESSION $verdict"
if {$verdict ne "PASS"} {
  exit 1
}
