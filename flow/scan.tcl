# Scan flops: swap every DFFHQN for the SDFH of the same drive, keeping instance names
source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $build_dir/1_synth.v
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]

# SE goes to scan_en now. SI loops back from the flop's own QN until the chains are stitched,
# so that every scan pin carries its final load and no tie cell is added per flop.
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx[0-9]+)_ASAP7_75t_(\w+)$} $master_name -> flop vt]} {
    continue
  }
  set scan_master [$db findMaster [dict get $scan_swap $flop]_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  incr swapped
}
puts "scan: $swapped flops swapped to SDFH"

set leftover 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    puts "scan: flop without a scan twin: [$inst getName] ([[$inst getMaster] getName])"
    incr leftover
  }
}
if {$leftover > 0} {
  error "scan: $leftover flops left without a scan twin"
}

write_db $build_dir/1_synth_scan.odb
write_verilog $build_dir/1_synth_scan.v
