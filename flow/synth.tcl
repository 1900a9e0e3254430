# Synthesis: yosys -c flow/synth.tcl, with RTL_FILES from design.json
source flow/settings.tcl
yosys -import

set lanes 2
if {[info exists ::env(LANES)]} {
  set lanes $::env(LANES)
}

# Kit cells and the macro as black boxes
foreach lib [concat $cell_libs(SS) $macro_libs] {
  read_liberty -lib $lib
}

read_slang --top $design -G LANES=$lanes --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Kit cells placed by the wrappers (clock gates, clock mux) stay as written
select -set kit_cells t:*_ASAP7_75t_*
setattr -set keep 1 @kit_cells
select -clear

# Generic synthesis, flat, without the adder map and without the generic ABC pass
synth -top $design -flatten -noabc
opt -purge

# Registers take the names of the signals they drive
splitnets
yosys rename -wire t:*DFF*

# Flops: DFFHQN only, so every flop has a scan twin
set dont_use_args {}
foreach cell $dont_use_synth {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $seq_lib_primary {*}$dont_use_args
opt

# Gates: ABC maps for delay over all three Vt flavours
setundef -zero
set constraint_file $build_dir/abc.constr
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
  -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_hi_cell H -locell {*}$tie_lo_cell L
insbuf -buf BUFx2_ASAP7_75t_$primary_tag A Y

# Reports
set stat_args {}
foreach lib [concat $cell_libs(SS) $macro_libs] {
  lappend stat_args -liberty $lib
}
tee -o $report_dir/synth_check.txt check -assert -mapped
tee -o $report_dir/synth_stat.txt stat {*}$stat_args

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
