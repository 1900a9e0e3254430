# Clock pass of detailed routing
# Read by flow/clock_route.tcl alone, so that the stages before it keep their stamps.
# Windows in the blockages on M2 to M5 around the pins of the clock nets above the final buffer
# level: 0.35 um around every pin in the first pass, the nets' own pins only in a later pass.
# There the wires already routed are opened by 0.1 um. The router keeps 0.072 um from a wide
# blockage, so this is about the least clearance that leaves their ends legal.
set clock_blocked_layers {M2 M3 M4 M5}
set clock_window_um 0.35
set clock_repair_window_um 0.35
set clock_repair_region_um 3.0
set clock_keep_clearance_um 0.1
