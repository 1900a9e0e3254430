# SLVT share of the final database
# Usage: ODB=build/cashew_pol/6_final.odb openroad -exit scripts/check_vt.tcl
#    or: openroad -exit -db build/cashew_pol/6_final.odb scripts/check_vt.tcl

# A Tcl error still ends in a verdict
if {![info exists vt_checking]} {
  set vt_checking 1
  if {[catch {source [info script]} message]} {
    puts "error: $message"
    puts "VT FAIL"
    exit 1
  }
  exit 0
}

if {[ord::get_db_block] eq "NULL"} {
  if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
    puts "error: no database (set ODB or pass -db)"
    puts "VT FAIL"
    exit 1
  }
  read_db $::env(ODB)
}
set block [ord::get_db_block]
set slvt_limit_pct 25.0

# Count by master suffix
# Fill, decap and tap cells are physical only and stay out of the share. Macros and any cell
# without a Vt suffix count as other.
set counts [dict create SLVT 0 LVT 0 RVT 0 other 0 fill 0 tap 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if {$type eq "CORE_SPACER" || [string match FILLER* $name] || [string match DECAP* $name]} {
    dict incr counts fill
  } elseif {$type eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
    dict incr counts tap
  } elseif {[string match *_SL $name]} {
    dict incr counts SLVT
  } elseif {[string match *_L $name]} {
    dict incr counts LVT
  } elseif {[string match *_R $name]} {
    dict incr counts RVT
  } else {
    dict incr counts other
  }
}

set counted 0
foreach flavour {SLVT LVT RVT other} {
  incr counted [dict get $counts $flavour]
}
puts "counting rule: share of all instances except fill, decap and tap cells; macros count as other"
puts "counted instances: $counted"
foreach flavour {SLVT LVT RVT other} {
  set count [dict get $counts $flavour]
  set share [expr {$counted ? 100.0 * $count / $counted : 0.0}]
  puts [format "%-6s %7d %6.2f%%" $flavour $count $share]
}
puts "fill and decap (excluded): [dict get $counts fill]"
puts "tap (excluded): [dict get $counts tap]"

if {$counted == 0} {
  puts "error: no instances to count"
  puts "VT FAIL"
  exit 1
}
set slvt_pct [expr {100.0 * [dict get $counts SLVT] / $counted}]
puts [format "slvt_share_pct %.2f (limit %.1f)" $slvt_pct $slvt_limit_pct]
if {$slvt_pct > $slvt_limit_pct} {
  puts "VT FAIL"
  exit 1
}
puts "VT PASS"
