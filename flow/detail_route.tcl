# Detailed route of the signals around the clock nets of the clock pass
source flow/settings.tcl
source flow/clock_access.tcl
set_thread_count $thread_count

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $build_dir/5_2_clock.odb
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Guides of every net but the clock nets above the final buffer level, whose wires are kept
set clock_nets {}
foreach net [upper_clock_nets $block {clk_pix clk_fab}] {
  if {[$net getWire] eq "NULL"} {
    error "detail route: [$net getName] has no wire from the clock pass"
  }
  dict set clock_nets [$net getName] 1
}
set in [open $build_dir/5_1_grt.guide]
set out [open $build_dir/5_2_signal.guide w]
set keep 0
while {[gets $in line] >= 0} {
  if {$line ni {( )} && [llength $line] == 1} {
    set keep [expr {![dict exists $clock_nets $line]}]
  }
  if {$keep} {
    puts $out $line
  }
  if {$line eq ")"} {
    set keep 0
  }
}
close $in
close $out
read_guides $build_dir/5_2_signal.guide

detailed_route -no_pin_access -output_drc $report_dir/5_2_route_drc.rpt -verbose 1
write_db $build_dir/5_2_route.odb
