# Dark-site ECO on the signed block of release 2.1
# Read by flow/dark_eco.tcl alone, so that no stage of release 2.1 changes its stamp.

set dark_thread_count 4
set dark_scan_flop SDFHx1_ASAP7_75t_$primary_tag
set dark_tap_buffer BUFx2_ASAP7_75t_$primary_tag
set dark_placement_passes 30
set dark_anchor_weight 4
set dark_flop_count 48

# Ports of the added logic and the frozen registers that they meet
# qn: the register's QN net, d: the net at the register's D pin, d_pin: the register's D pin,
# which the port drives from then on. Synthesis names a register after the net that it drives, so
# the ingress's site stream registers carry the names of lane 0's aligner inputs.
set dark_taps [list \
  rst_n qn {g_lane\[0\].u_align.rst$_DFF_P_} \
  port_valid_n qn {u_ingress.port_valid$_DFF_P_} \
  site_valid_n qn {g_lane\[0\].u_align.in_valid$_DFF_P_} \
  site_last_n qn {g_lane\[0\].u_align.in_last$_DFF_P_} \
  site_first_n qn {g_lane\[0\].u_align.in_first$_DFF_P_} \
  site_emit_n qn {g_lane\[0\].u_align.in_emit$_SDFFE_PP0P_}]
for {set bit 0} {$bit < 2} {incr bit} {
  lappend dark_taps "port_type_n\[$bit\]" qn "u_ingress.port_type\\\[$bit\\\]\$_DFF_P_"
}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend dark_taps "opcode_n\[$bit\]" qn "u_ingress.opcode\\\[$bit\\\]\$_DFF_P_"
  lappend dark_taps "address_n\[$bit\]" qn "u_ingress.port_data\\\[[expr {40 + $bit}]\\\]\$_DFF_P_"
}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend dark_taps "data_n\[$bit\]" qn "u_ingress.port_data\\\[$bit\\\]\$_DFF_P_"
}
foreach lane {0 1} {
  set prefix "g_lane\\\[$lane\\\]"
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend dark_taps "lane${lane}_s0\[$bit\]" d "$prefix.u_cordic.s0\\\[0\\\]\\\[$bit\\\]\$_DFF_P_"
  }
  lappend dark_taps lane${lane}_s0_zero d "$prefix.u_divide.s0_zero\\\[0\\\]\$_DFF_P_"
  lappend dark_taps lane${lane}_s0_zero_masked d_pin "$prefix.u_divide.s0_zero\\\[0\\\]\$_DFF_P_"
  for {set bit 0} {$bit < 12} {incr bit} {
    lappend dark_taps "lane${lane}_aop\[$bit\]" d "$prefix.u_divide.aop\\\[0\\\]\\\[$bit\\\]\$_SDFF_PP0_"
    lappend dark_taps "lane${lane}_aop_masked\[$bit\]" d_pin "$prefix.u_divide.aop\\\[0\\\]\\\[$bit\\\]\$_SDFF_PP0_"
  }
}

# Clock leaves by gate
# Each clock port of the added logic takes leaves under one gate, "none" for ungated leaves, with
# no more sinks on a leaf than the tree stage gave any (12).
set dark_clock_gates [list \
  clk_pix none \
  clk_cordic0 {g_lane\[0\].u_cordic.u_gate} \
  clk_cordic1 {g_lane\[1\].u_cordic.u_gate}]
set dark_leaf_sinks_max 12
set dark_leaf_added_max 3
set dark_leaf_distance_max_um 15
set dark_leaf_drive_min 4
set dark_leaf_slew_max_ps 40

# Names of the added registers, as the patched RTL has them
set dark_register_names {
  dark_level u_ingress.dark_level
  dark_line u_ingress.dark_line
  lane0_dark {g_lane\[0\].u_cordic.dark}
  lane1_dark {g_lane\[1\].u_cordic.dark}
}

# Scan chains
# The added flops join the eight chains on their clk_pix part, the same number each, so the
# lengths stay within one flop of each other.
set dark_chain_added_max 6

# Layers of the nets that the ECO routes
set dark_signal_layers M2-M5

# Slew and capacitance margins of the design repair, in percent of the Liberty limits
set dark_slew_margin_pct 20
set dark_cap_margin_pct 20

# Repair margins, as in the timing ECO of release 2.1
set dark_setup_margin_ps 25
set dark_hold_margin_ps 12
set dark_shift_hold_margin_ps 20
