# Clock tree
# Clock wires are estimated on M6, where the trunk and branches run. The tree's root nets get no
# non-default rule, since repair after the tree can stop on one (ODB-0445).
set clock_wire_layer M6
set cts_buffer_sizes {4 8 12}
set cts_root_size 12
set cts_setup_margin_ps 10
set cts_hold_margin_ps 15
# Subtree balancing adds buffers of about this delay at the slow corner; the clock mux takes its
# shift clock from a tree buffer within this reach.
set cts_balance_step_ps 20
set cts_mux_reach_um 60
# Leaf balancing steps by BUFx2, about this delay at the slow corner. Clock wires are buffered
# at this length.
set cts_leaf_step_ps 20
# Leaves later than the 99th percentile by more than this are moved up the tree.
set cts_leaf_late_ps 10
set cts_max_wire_um 50
