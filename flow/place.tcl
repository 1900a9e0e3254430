# Placement: global placement, port buffers, repair at SS and FF, detailed placement
source flow/settings.tcl
source flow/reports.tcl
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
read_db $build_dir/2_pdn.odb
set block [ord::get_db_block]

# Constraints
# A name in the SDC that matches nothing stops the flow. with_output_to_variable runs its body in
# a scope of its own and drops errors, so the body names globals and the clocks are counted.
with_output_to_variable sdc_log {
  read_sdc $::sdc_file
}
puts $sdc_log
if {[regexp -line {^\[?(Warning|WARNING|Error|ERROR).*} $sdc_log line]} {
  error "place: the SDC does not read cleanly: $line"
}
if {[llength [all_clocks]] == 0} {
  error "place: no clock after reading $sdc_file"
}
set_platform_rc
set_dont_use $dont_use_repair
apply_padding

# Synthesis buffers and shared tie cells
remove_buffers
repair_tie_fanout -separation 2 $tie_lo_cell/L
repair_tie_fanout -separation 2 $tie_hi_cell/H

# Global placement
# At the stock density the placer packs each unit towards its neighbours and leaves whole
# channels nearly empty. The floorplan sized every channel for the same density, so the target
# is that density (padded cells over the free rows) with a fifth more for repair, and the cells
# spread over every channel.
set dbu [$block getDbUnitsPerMicron]
set padded [padded_masters]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set width [$master getWidth]
  if {[$master getName] in $padded} {
    incr width [expr {2 * $padding_sites * round($site_width * $dbu)}]
  }
  set cell_area [expr {$cell_area + double($width) * [$master getHeight] / $dbu / $dbu}]
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set density [expr {min($place_density, 1.2 * $cell_area / $row_area)}]
puts [format "place: %.0f um2 of padded cells on %.0f um2 of rows, target density %.3f" \
  $cell_area $row_area $density]
global_placement -timing_driven -density $density
estimate_parasitics -placement

# Ports
# buffer_ports skips inputs under case analysis, so scan_en and test_mode get theirs by hand.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_$primary_tag
foreach port {scan_en test_mode} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_$primary_tag -net $port -buffer_name ${port}_input
}

# Repair
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ps -sequence "unbuffer,sizeup,swap,buffer,vt_swap"

# Legalization
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Checks
# An endpoint without a constraint, or a cell off the supply nets, stops the flow. The placed
# database is kept under its own name for a look at what failed. check_setup finds several
# clocks on the clk_fab tree whatever the case analysis says, so that item is left out here.
write_db $build_dir/3_place_unchecked.odb
with_output_to_variable setup_log {
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
}
puts $setup_log
if {[string trim $setup_log] ne ""} {
  error "place: check_setup is not clean"
}
global_connect
foreach net [list $supply_net $ground_net] {
  check_power_grid -net $net
}
set unpowered 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unpowered
    }
  }
}
if {$unpowered > 0} {
  error "place: $unpowered supply pins are not connected"
}

stage_report 3_place
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > $report_dir/3_place_setup.txt
write_db $build_dir/3_place.odb
