# Timing ECO on the routed block
# Read by flow/eco.tcl alone, after the stage settings, so that the stages before it keep their stamps.
set eco_setup_margin_ps 5
set eco_hold_margin_ps 8
