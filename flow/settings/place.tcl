# Placement
set place_density 0.65
set setup_margin_ps 0
