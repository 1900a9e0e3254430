# Power grid
# M7 carries minimum-width connectors on free tracks only: VDD on track 2 and VSS on track 3
# of every group of five, which keeps both clear of the reserved tracks 0 and 5.
set m7_connector_width 0.032
set m7_connector_pitch 10.24
set m7_supply_track 2
set m7_ground_track 3
set m8_strap_width 1.600
set m8_strap_pitch 10.80
# M9 carries only supply, so each rail repeats every 6.4 um and a 16 um bump pad covers two or
# three straps of its rail wherever the chip's bumps fall.
set m9_strap_width 1.600
set m9_strap_pitch 6.40
