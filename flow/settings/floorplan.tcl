# Floorplan
set site_name asap7sc7p5t
set site_width 0.054
set row_height 0.270
# Outline, fixed at RTL freeze: 6:1 at 52% starting utilization of the frozen scan netlist
# (9,287.1 um2 of cells and 14,044.8 um2 of macros), padding not counted. The floorplan stage
# stops if the netlist drifts more than a point away from that figure. The width is a multiple
# of 0.32 um, the step at which the chip places the block on its reserved M7 tracks.
set die_width 523.200
set die_height 87.210
set start_utilization 0.52
set start_utilization_tolerance 0.01
set core_margin_x 1.080
set core_margin_y 0.540
set macro_gap_x 2.160
set macro_halo 1.080
set macro_pin_blockage 2.160
set tap_cell TAPCELL_ASAP7_75t_$primary_tag
set tap_distance 25
set pin_layer M4
set pin_pitch_tracks 6
set reserved_layer M7
set reserved_offset 0.016
set reserved_pitch 0.064
set reserved_every 5
set reserved_half_width 0.016
