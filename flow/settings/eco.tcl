# Timing ECO on the routed block
# Read by flow/eco.tcl alone, after the stage settings, so that the stages before it keep their stamps.
set eco_setup_margin_ps 5
set eco_hold_margin_ps 8
set eco_shift_hold_margin_ps 20
# Clock tree cells whose load pins see more slew than this at SS are upsized (limit 60 ps).
set eco_clock_slew_ps 55
