# Cashew-POL functional mode (ps, fF)

# Clocks
create_clock -name clk_pix -period 1000 [get_ports clk_pix]
set_clock_uncertainty -setup 30 [get_clocks clk_pix]
set_clock_uncertainty -hold 8 [get_clocks clk_pix]

create_clock -name clk_fab -period 1600 [get_ports clk_fab]
set_clock_uncertainty -setup 50 [get_clocks clk_fab]
set_clock_uncertainty -hold 8 [get_clocks clk_fab]

# Clock slew: sign-off's 60 ps at the typical corner, held at every corner
set_max_transition -clock_path 60 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# Scan shift and the test clock are off in functional use: the scan flops capture D, the
# clock gates follow their enables, and the clk_fab tree is driven from clk_fab.
set_case_analysis 0 [get_ports scan_en]
# See above: test_mode selects clk_fab at the clock mux.
set_case_analysis 0 [get_ports test_mode]

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set pix_edge [at_mean_arrival clk_pix]
set fab_edge [at_mean_arrival clk_fab]

# West edge on clk_pix
set pix_inputs [get_ports {pix_valid pix_type* pix_data* scan_in*}]
set_input_delay {*}$pix_edge -max 400 $pix_inputs
set_input_delay {*}$pix_edge -min 0 $pix_inputs

# East edge on clk_fab
set_input_delay {*}$fab_edge -max 800 [get_ports out_ready]
set_input_delay {*}$fab_edge -min 0 [get_ports out_ready]
set fab_outputs [get_ports {out_valid out_first out_last out_data* stat_err*}]
set_output_delay {*}$fab_edge -max 800 $fab_outputs
set_output_delay {*}$fab_edge -min 0 $fab_outputs

# Scan output on clk_pix
set_output_delay {*}$pix_edge -max 800 [get_ports scan_out*]
set_output_delay {*}$pix_edge -min 0 [get_ports scan_out*]

# Asynchronous resets
# Both resets are asynchronous inputs that only reach their two-flop reset synchronizers, so
# each is bounded to one clk_pix period from the pin and has no hold check. The input delay
# only gives the path a launching clock, at the ideal edge, so that the bound counts from the pin
# and not from a register's clock arrival.
set resets [get_ports {rst_pix_n rst_fab_n}]
set_input_delay 0 -clock clk_pix [get_ports rst_pix_n]
set_input_delay 0 -clock clk_fab [get_ports rst_fab_n]
set_max_delay 1000 -ignore_clock_latency -from $resets
# See above: the reset synchronizers take any arrival.
set_false_path -hold -from $resets

# Clock domain crossings
# clk_pix and clk_fab are asynchronous. Every path between them is a Gray pointer or a status or
# FIFO-clear flag into a two-flop synchronizer, or a FIFO entry that is read only after its
# write pointer has been synchronized, so each is bounded to one clk_pix period with the clock
# latencies left out.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_pix] -to [get_clocks clk_fab]
# See above: the synchronizers and the Gray pointer protocol take any arrival.
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks clk_fab]
# The read pointer and the clear acknowledge cross back into clk_pix in the same way.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_pix]
# See above: the write side takes the read pointer at any arrival.
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_pix]

# Derates
# Every corner is timed with 5% on-chip variation, and the SRAMs, which have only a typical
# view, with 10%. Their setup and hold checks are only made longer.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram_256x128]
