# Detailed route on the global routes, eight threads
source flow/settings.tcl
set_thread_count $thread_count

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $build_dir/5_1_grt.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# Guides come with the database, and the layer range from set_routing_layers.
detailed_route -output_drc $report_dir/5_2_route_drc.rpt -verbose 1
write_db $build_dir/5_2_route.odb
