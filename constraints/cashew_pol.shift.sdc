# Cashew-POL scan shift mode (ps, fF)

# Clock
# Only clk_pix runs. Through the clock mux it also drives the clk_fab tree, so shift and
# capture paths between the two trees are timed on one clock, hold included.
create_clock -name clk_pix -period 10000 [get_ports clk_pix]
set_clock_uncertainty -setup 30 [get_clocks clk_pix]
set_clock_uncertainty -hold 8 [get_clocks clk_pix]

# Clock slew: sign-off's 60 ps at the typical corner, held at every corner
set_max_transition -clock_path 60 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# test_mode selects clk_pix at the clock mux for the clk_fab tree. scan_en is left free, so
# that both shift and capture paths are timed.
set_case_analysis 1 [get_ports test_mode]

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set pix_edge [at_mean_arrival clk_pix]

# Inputs at 40% and outputs at 50% of the shift period
set shift_inputs [get_ports {scan_en scan_in* pix_valid pix_type* pix_data* out_ready}]
set_input_delay {*}$pix_edge -max 4000 $shift_inputs
set_input_delay {*}$pix_edge -min 0 $shift_inputs
set shift_outputs [get_ports {scan_out* out_valid out_first out_last out_data* stat_err*}]
set_output_delay {*}$pix_edge -max 5000 $shift_outputs
set_output_delay {*}$pix_edge -min 0 $shift_outputs

# Asynchronous resets
# Both resets are asynchronous inputs that only reach their two-flop reset synchronizers, so
# each is bounded to one clk_pix period from the pin and has no hold check. The input delay
# only gives the path a launching clock, at the ideal edge, so that the bound counts from the pin
# and not from a register's clock arrival.
set resets [get_ports {rst_pix_n rst_fab_n}]
set_input_delay 0 -clock clk_pix $resets
set_max_delay 1000 -ignore_clock_latency -from $resets
# See above: the reset synchronizers take any arrival.
set_false_path -hold -from $resets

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
