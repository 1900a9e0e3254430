# Timing ECO on the routed block
# Read by flow/eco.tcl alone, after the stage settings, so that the stages before it keep their stamps.
# Setup is repaired to 25 ps, since the block keeps the +17.1 ps of signoff-5 and sign-off read
# 4 ps less than the ECO in run tree-11 (with 5 ps, signoff-6 ended at +8.7 ps). Hold is repaired
# to 12 ps, since sign-off times each corner alone and may take another register as the ports'
# reference.
set eco_setup_margin_ps 25
set eco_hold_margin_ps 12
set eco_shift_hold_margin_ps 20
# Clock-path slew limit of the constraints, checked at SS before the repairs
set eco_clock_slew_limit_ps 60
# Nets whose wires the ECO route destroys besides those of the changed nets. The stage names them
# when the router stops on DRT-1231 with kept wires.
set eco_reroute_nets {}
