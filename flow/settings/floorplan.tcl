# Floorplan
set site_name asap7sc7p5t
set site_width 0.054
set row_height 0.270
# Outline on the chip's grids: both sides are multiples of 8.64 um, the least common multiple of
# the row height, every routing pitch, the site and the 0.32 um step of the reserved M7 tracks,
# so every copy in the stack has its pins and rails on the same tracks. 518.4 x 86.4 um is the
# 6:1 outline on that grid nearest to 52% starting utilization of the frozen scan netlist
# (9,287.1 um2 of cells and 14,044.8 um2 of macros), padding not counted. The floorplan stage
# stops if the netlist fills more than a point away from 52%.
set die_width 518.400
set die_height 86.400
set start_utilization 0.52
set start_utilization_tolerance 0.01
set core_margin_x 1.080
set core_margin_y 0.540
set macro_gap_x 2.160
# An 84 um macro in the 85.32 um core leaves 0.66 um above and below it, and the halo takes
# all of it, since the macro's pins face the channels.
set macro_halo 0.660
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
