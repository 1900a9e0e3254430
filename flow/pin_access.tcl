# Pin access for detailed routing, in a session of its own so that the clock pass can add its
# blockages after the access points are found and before the router reads the design
source flow/settings.tcl
set_thread_count $thread_count

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $build_dir/5_1_grt.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
pin_access
write_db $build_dir/5_2_access.odb
