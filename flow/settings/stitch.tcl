# Scan stitching
set scan_chains 8
set scan_lockup_cell DLLx1_ASAP7_75t_$primary_tag
set scan_clock_mux u_fab_clock_mux.u_mux
