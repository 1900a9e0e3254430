# Spare cells for metal-only changes (release 2.3) on the signed block of release 2.2
# Read by the spare-cell stage and its check alone, so that no stage of releases 2.1 and 2.2
# changes its stamp.

set spare_thread_count 4

# Cluster mixes: kind, master and count
# Each cell is named spare_<cluster>_<kind>_<index>, the cluster being f<N> (full) or g<N> (gate).
set spare_masters [dict create \
  flop SDFHx1_ASAP7_75t_$primary_tag \
  inv INVx1_ASAP7_75t_$primary_tag \
  nand NAND2x1_ASAP7_75t_$primary_tag \
  nor NOR2x1_ASAP7_75t_$primary_tag \
  aoi AOI22x1_ASAP7_75t_$primary_tag \
  oai OAI22x1_ASAP7_75t_$primary_tag \
  xor XOR2x1_ASAP7_75t_$primary_tag \
  xnor XNOR2x1_ASAP7_75t_$primary_tag \
  ao AO22x1_ASAP7_75t_$primary_tag \
  buf BUFx2_ASAP7_75t_$primary_tag \
  bufx4 BUFx4_ASAP7_75t_$primary_tag \
  tie TIELOx1_ASAP7_75t_$primary_tag]
set spare_full_mix {flop 2 inv 4 nand 3 nor 3 aoi 2 oai 2 xor 1 xnor 1 ao 1 buf 4 bufx4 2 tie 1}
set spare_gate_mix {inv 2 nand 2 nor 2 ao 1 buf 1 tie 1}

# Reach: Manhattan distance from a register's centre to the mean centre of a cluster's cells
set spare_full_reach_um 25
set spare_gate_reach_um 12
# The plan covers each channel to these smaller radii, so that the spread of a cluster's cells
# around its planned point keeps every register within the reach above.
set spare_full_plan_um 22
set spare_gate_plan_um 10.5
# More gate clusters where registers are dense: no gate cluster is the nearest of more registers
set spare_gate_registers_max 64

# Spare flops on clk_pix leaves, with the room rules of release 2.2's ECO
set spare_leaf_drive_min 4
set spare_leaf_sinks_max 10
set spare_leaf_slew_max_ps 40
# A leaf is taken only if its slew before the edit leaves room for the spare flops' load: two
# SDFHx1 clock pins (0.46 fF each) and about 2.5 um of wire each come to about 1.9 fF, which is
# about 5 ps on a BUFx4 at SS, and one more picosecond is kept.
set spare_leaf_slew_plan_ps 34
set spare_flop_leaf_um 3
set spare_leaf_partner_um 8

# Sites kept free of spare cells: under the wires of nets within these margins of the worst
# setup and hold slack, and under any clock net
set spare_setup_keep_ps 10
set spare_hold_keep_ps 10

# Layers of the tie nets, of the global route of the ties and changed leaves, and of the nets that
# the spare flops cut, which release 2.2's ECO routed on the same layers
set spare_tie_layers M1-M3
set spare_route_layers M2-M3
set spare_cut_layers M2-M5
# Tie nets that the router took above M3 are routed again with the free tracks of these layers
# covered over their clusters (the box of their cells grown by the margin), each cover keeping the
# clearance from the shapes on its track
set spare_cover_layers {M4 M5}
set spare_cover_margin_um 1.0
set spare_cover_clearance_um 0.1
