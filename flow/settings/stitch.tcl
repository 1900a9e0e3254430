# Scan stitching
set scan_chains 8
set scan_lockup_cell DLLx1_ASAP7_75t_$primary_tag
set scan_clock_mux u_fab_clock_mux.u_mux

# scan_en tree
# Two delay cells at the root give shift-mode hold about 60 ps at FF over what the tree itself
# takes (derived in the scan enable run record). HB4xp67 is on the repair dont_use list, but here
# it only drives the next cell of the chain. Logic columns narrower than the minimum, such as the
# seams between neighbouring keep-outs, get no buffer.
set scan_enable_delay_cell HB4xp67_ASAP7_75t_$primary_tag
set scan_enable_delay_count 2
set scan_enable_column_minimum 2
set scan_enable_trunk_cell BUFx16f_ASAP7_75t_$primary_tag
# Column buffers stand about this far apart (um), and a bin buffer drives at most this many pins.
set scan_enable_column_width 16
set scan_enable_column_cell BUFx12_ASAP7_75t_$primary_tag
set scan_enable_bin_loads 32
set scan_enable_bin_cell BUFx12_ASAP7_75t_$primary_tag

# test_mode repeaters, one in each logic column on the way to the clock mux
set test_mode_repeater_cell BUFx8_ASAP7_75t_$primary_tag

# Tree protection
# Repair, resizing and rewiring leave dont_touch cells and nets alone, and the flag stays in the
# database for every later stage. The stitching stage sets it after global_connect, which skips
# dont_touch cells. The clock tree stage moves clock gates to their registers and copies some,
# which leaves their SE pins up to 150 um from the bin buffer that they were given, so it calls
# this again once the gates stand: each gate then takes its SE from the nearest bin buffer.
# OpenROAD's clock_tree_synthesis also clones gates, and stops on a dont_touch scan_en net
# (ODB-0373) unless the flag is cleared around it.
proc keep_test_trees {} {
  set block [ord::get_db_block]

  # Clock gates
  set bins {}
  foreach inst [$block getInsts] {
    if {[string match scan_enable_bin_* [$inst getName]]} {
      lappend bins $inst
    }
  }
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set nearest NULL
    set best inf
    foreach bin $bins {
      lassign [$bin getLocation] bin_x bin_y
      set distance [expr {abs($bin_x - $x) + abs($bin_y - $y)}]
      if {$distance < $best} {
        set best $distance
        set nearest [[$bin findITerm Y] getNet]
      }
    }
    set enable [$inst findITerm SE]
    if {$nearest ne "NULL" && [$enable getNet] ne $nearest} {
      [$enable getNet] setDoNotTouch 0
      $nearest setDoNotTouch 0
      $enable disconnect
      $enable connect $nearest
    }
  }

  # Flags
  set kept 0
  foreach port {scan_en test_mode} {
    set port_net [[$block findBTerm $port] getNet]
    $port_net setDoNotTouch 1
    foreach iterm [$port_net getITerms] {
      [$iterm getInst] setDoNotTouch 1
      [[[$iterm getInst] findITerm Y] getNet] setDoNotTouch 1
      incr kept
    }
  }
  foreach inst [$block getInsts] {
    if {[string match scan_enable_* [$inst getName]] || [string match test_mode_repeater_* [$inst getName]]} {
      $inst setDoNotTouch 1
      [[$inst findITerm Y] getNet] setDoNotTouch 1
      incr kept
    }
  }
  return $kept
}
