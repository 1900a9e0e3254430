# IR feed points for the sign-off configuration: openroad -exit scripts/power_sources.tcl
source flow/settings.tcl

set database $build_dir/2_pdn.odb
if {[info exists ::env(SOURCES_DB)]} {
  set database $::env(SOURCES_DB)
}
set config signoff/cashew_pol.common.toml
if {[info exists ::env(SOURCES_CONFIG)]} {
  set config $::env(SOURCES_CONFIG)
}
read_db $database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x [expr {double([$die xMax]) / $dbu}]
set die_y [expr {double([$die yMax]) / $dbu}]

# Assumed bumps
# The chip's bump map is not known yet. Each rail has a square array of pads at this pitch, the
# ground array shifted by half a pitch in x and y. The origin is the centre of one power bump, from
# the die's south-west corner. The eight strips see the array at different heights, so we use the
# worst origin that we found on this grid.
set bump_pitch 50.0
set bump_pad 16.0
set bump_origin {10.0 20.0}
if {[info exists ::env(BUMP_ORIGIN)]} {
  set bump_origin $::env(BUMP_ORIGIN)
}
set half_pad [expr {$bump_pad / 2.0}]

# Bump array of each rail
set rail_shift [dict create $supply_net 0.0 $ground_net [expr {$bump_pitch / 2.0}]]
set lines {}
foreach rail [list $supply_net $ground_net] {
  set shift [dict get $rail_shift $rail]
  set first_x [expr {[lindex $bump_origin 0] + $shift}]
  set first_y [expr {[lindex $bump_origin 1] + $shift}]
  set first_x [expr {$first_x - $bump_pitch * floor(($first_x + $half_pad) / $bump_pitch)}]
  set first_y [expr {$first_y - $bump_pitch * floor(($first_y + $half_pad) / $bump_pitch)}]

  set straps {}
  foreach swire [[$block findNet $rail] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
          expr {double($value) / $dbu}
        }]
      }
    }
  }
  if {[llength $straps] == 0} {
    error "power_sources: $rail has no M9 straps in $database"
  }
  set reach_x0 [tcl::mathfunc::min {*}[lmap strap $straps {lindex $strap 0}]]
  set reach_y0 [tcl::mathfunc::min {*}[lmap strap $straps {lindex $strap 1}]]
  set reach_x1 [tcl::mathfunc::max {*}[lmap strap $straps {lindex $strap 2}]]
  set reach_y1 [tcl::mathfunc::max {*}[lmap strap $straps {lindex $strap 3}]]

  # Points under each pad
  # The check makes each point a square as wide as the strap, so the points step along the strap
  # by its width and cover the pad's whole overlap with it. A pad that lies within the straps'
  # reach and covers none of its rail's straps means that the grid does not suit the bumps.
  set points {}
  set bumps 0
  set fed_bumps 0
  set missed {}
  for {set bump_x $first_x} {$bump_x - $half_pad < $die_x} {set bump_x [expr {$bump_x + $bump_pitch}]} {
    for {set bump_y $first_y} {$bump_y - $half_pad < $die_y} {set bump_y [expr {$bump_y + $bump_pitch}]} {
      set fed 0
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        set center_x [expr {($x0 + $x1) / 2.0}]
        set width [expr {$x1 - $x0}]
        set low [expr {max($y0, $bump_y - $half_pad)}]
        set high [expr {min($y1, $bump_y + $half_pad)}]
        if {abs($center_x - $bump_x) > $half_pad || $high <= $low} {
          continue
        }
        set count [expr {max(1, int(ceil(($high - $low) / $width - 1e-6)))}]
        set step [expr {$count > 1 ? ($high - $low - $width) / ($count - 1) : 0.0}]
        set start [expr {$count > 1 ? $low + $width / 2.0 : ($low + $high) / 2.0}]
        for {set i 0} {$i < $count} {incr i} {
          lappend points [format {["M9", %.3f, %.3f]} $center_x [expr {$start + $i * $step}]]
        }
        set fed 1
      }
      incr bumps
      incr fed_bumps $fed
      if {!$fed && $bump_x - $half_pad >= $reach_x0 && $bump_x + $half_pad <= $reach_x1
          && $bump_y - $half_pad >= $reach_y0 && $bump_y + $half_pad <= $reach_y1} {
        lappend missed [format "(%.1f, %.1f)" $bump_x $bump_y]
      }
    }
  }
  puts [format "%s: %d bumps, %d of them over straps, %d points" $rail $bumps $fed_bumps [llength $points]]
  if {[llength $missed] > 0} {
    error "power_sources: [llength $missed] $rail bumps cover no $rail strap, at [join $missed {, }]"
  }
  lappend lines "sources.$rail = \[[join $points {, }]\]"
}

# Sign-off configuration
set stream [open $config r]
set text [read $stream]
close $stream
foreach line $lines {
  set key [string trim [lindex [split $line =] 0]]
  if {![regsub -line "^[string map {. \\.} $key] = .*$" $text $line text]} {
    error "power_sources: $config has no line for $key"
  }
}
set stream [open $config w]
puts -nonewline $stream $text
close $stream
