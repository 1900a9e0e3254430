# Dark-site ECO: its added logic mapped to kit cells as synthesis maps the block
source flow/settings.tcl
yosys -import

set eco_dir $::env(ECO_DIR)

foreach lib $cell_libs(SS) {
  read_liberty -lib $lib
}
read_slang --top dark_site_logic eco/dark_site_logic.sv
hierarchy -check -top dark_site_logic

synth -top dark_site_logic -flatten -noabc
opt -purge
splitnets
yosys rename -wire t:*DFF*

set dont_use_args {}
foreach cell $dont_use_synth {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $seq_lib_primary {*}$dont_use_args
opt

# Same mapping as the block's synthesis, without its buffering and sizing steps: the new nets are
# buffered and sized on the routed block, where their lengths are known.
setundef -zero
set constraint_file $eco_dir/dark_abc.constr
set constraint [open $constraint_file w]
puts $constraint "set_driving_cell BUFx2_ASAP7_75t_$primary_tag"
puts $constraint "set_load 3.898"
close $constraint
set liberty_args {}
foreach lib $cell_libs(SS) {
  foreach vt $synth_vt_flavours {
    if {[string match *_${vt}_* [file tail $lib]]} {
      lappend liberty_args -liberty $lib
    }
  }
}
abc -D $synth_clock_period_ps -constr $constraint_file {*}$liberty_args {*}$dont_use_args \
  -script "+strash;dch;map -B 0.9;topo;stime -c"
splitnets
opt_clean -purge

set stat_args {}
foreach lib $cell_libs(SS) {
  lappend stat_args -liberty $lib
}
tee -o $eco_dir/dark_cells_check.txt check -assert -mapped
tee -o $eco_dir/dark_cells_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $eco_dir/dark_cells.v
write_json $eco_dir/dark_cells.json
