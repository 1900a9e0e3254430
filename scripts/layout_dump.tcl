# Placement summary for the layout pictures: die, macros, pins, cells by unit, clock tree edges
# Usage: ODB=build/cashew_pol/7_eco.odb OUT=build/cashew_pol/reports/layout.txt openroad -no_init -exit scripts/layout_dump.tcl
# (MARK_START=START.odb marks the cells that START lacks)

foreach name {ODB OUT} {
  if {![info exists ::env($name)]} {
    puts "layout_dump: $name is not set"
    exit 1
  }
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}
proc box {rect} {
  return "[um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]"
}
proc centre {rect} {
  return "[um [expr {([$rect xMin] + [$rect xMax]) / 2}]] [um [expr {([$rect yMin] + [$rect yMax]) / 2}]]"
}
set out [open $::env(OUT) w]
puts $out "die [box [$block getDieArea]]"

# Units are the first level of the instance name, lanes kept apart.
proc unit_of {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^(g_lane\[[0-9]\]\.u_[a-z]+)} $name -> unit]} {
    return $unit
  }
  if {[regexp {^(u_[a-z_]+?)\.} $name -> unit]} {
    return $unit
  }
  return other
}
# With MARK_START, the cells that the start database lacks are marked by kind and the rest are grey.
set start_names {}
if {[info exists ::env(MARK_START)]} {
  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db $::env(MARK_START)
  foreach inst [[[$start_db getChip] getBlock] getInsts] {
    dict set start_names [$inst getName] 1
  }
}
proc kind_of {inst} {
  set name [$inst getName]
  if {[dict exists $::start_names $name]} {
    return other
  }
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    return new_flop
  }
  if {[string match dark_eco_tap_* $name]} {
    return new_tap_buffer
  }
  if {[string match dark_eco_* $name]} {
    return new_logic
  }
  return new_repair_buffer
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $out "macro [box [$inst getBBox]] [string map {\\ {}} [$inst getName]]"
  } elseif {![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
    set unit [expr {[dict size $start_names] ? [kind_of $inst] : [unit_of [$inst getName]]}]
    puts $out "cell [box [$inst getBBox]] $unit"
  }
}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$term getBPins] {
    puts $out "pin [box [$bpin getBBox]] [$term getName]"
  }
}

# Clock tree: every net from the clock ports through buffers, gates and the mux, as edges from
# the driver to each load, with the depth of the driver.
set queue {}
foreach port {clk_pix clk_fab} {
  lappend queue [list [[$block findBTerm $port] getNet] 0 [centre [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]]]
}
set seen {}
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net depth from_x from_y
  if {[dict exists $seen [$net getId]]} {
    continue
  }
  dict set seen [$net getId] 1
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set to [centre [$inst getBBox]]
    puts $out "edge $depth $from_x $from_y $to"
    foreach output [$inst getITerms] {
      if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"
          && [[$output getNet] getSigType] eq "CLOCK"} {
        lappend queue [list [$output getNet] [expr {$depth + 1}] {*}$to]
      }
    }
  }
}
close $out
puts "layout_dump: written $::env(OUT)"
